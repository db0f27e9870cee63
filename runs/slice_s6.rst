=====================================
Slice slews and clock leaves (S6)
=====================================

Run S6 rebuilds the slice of S5 from its global route, with one fix in that stage, and then runs the routed ECO
with a new way of splitting long nets. Its floorplan, grid, placement and clock tree are S5's.

Data slews
==========

S5's sign-off found 136 data pins over the 320 ps limit at SS, all on 13 buffered nets of fanout 11 to 44 in the
slot table, the release pointer and the aligner. Their routed wires are 117 to 195 um long, mostly on M2 and M3.
The placement estimate of such a net is far below the route (``net2582``, a BUFx3 driving 25 loads)::

    placement estimate   slew 138.7 ps, wire 15.8 fF
    global route         slew 465.8 ps
    extracted (sign-off) slew 488.2 ps, wire 35.1 fF

The global route stage therefore saw the slews, and its first repair_design mended 73 of them. The timing repair
that follows it left 33 nets over the 20% margin again, and the stage ended there. Run again on S5's global-route
database, repair_design mended all 33 with 47 buffers. The stage now repairs slew and load a second time after
timing repair and reports the pins over 256 ps::

    flow: 5_1_grt slow 0 pins over 256.0 ps, worst 0.0 ps

After detailed routing and extraction the worst data pin of S6 is 307.6 ps at SS (13 pins over 300 ps, none over
320 ps), against 136 pins over 320 ps in S5.

Clock leaves
============

The fix did not move the clock leaves. S6's routed tree still has its latest sink at 222.3 ps at SS (S5: 221.8 ps,
about 179 ps before routing), and the final stage read setup -18.8 ps (TNS -152.8 ps) at SS and hold -9.3 ps at
FF, with 12 clock pins over 50 ps at TT (worst 136.5 ps at ``u_slot_table/next_tag[17]``). The routed ECO, which
resizes the drivers of slow clock pins and of late registers and moves the latter halfway to their loads, is back
in the chain.

The ECO's split of data nets, which copied the driver onto its own inputs, loaded a register's output with the
long wire on S5 (504 ps, setup -128.9 ps). It now inserts a buffer driven from the net for the far half of the
loads, and a repeater halfway for a single far load. On S6 no data net was over the limit after repair_design, so
no net was split.

ECO
===

The ECO's repair on S6's extracted wires::

    flow: 5_4_eco_before slow setup WNS -18.8 ps TNS -152.8 ps, hold WNS 22.7 ps
    flow: 5_4_eco_before fast setup WNS 128.9 ps TNS 0.0 ps, hold WNS -9.3 ps
    flow: 5_4_eco_before typical 12 clock pins over 50 ps, worst 136.5 ps at u_slot_table/next_tag[17]$_DFFE_PP_/CLK
    flow: 5_4_eco_repaired slow setup WNS 14.4 ps TNS 0.0 ps, hold WNS 38.7 ps
    flow: 5_4_eco_repaired fast setup WNS 137.4 ps TNS 0.0 ps, hold WNS 17.0 ps

The routed result of the ECO (its third run; see below)::

    flow: 5_4_eco slow setup WNS -18.4 ps TNS -42.9 ps, hold WNS 21.2 ps
    flow: 5_4_eco fast setup WNS 132.9 ps TNS 0.0 ps, hold WNS -13.7 ps
    flow: 5_4_eco slow 52 pins over 300.0 ps, worst 395.7 ps at u_slot_table/next_tag[76]$_DFFE_PP_/SE
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 37.0 ps at u_slot_table/next_flags[359]$_DFFE_PP_/CLK
    flow: 5501 hold buffers of 401.0 um2, 7.41% of 5410.1 um2 of cells
    flow: clock arrival slow   flop    4970    168.2    149.6    200.7     51.1      9.5

=========================== ===================== =====================
Figure (flow, extracted)    S6                    S6 with its ECO
=========================== ===================== =====================
Setup WNS / TNS at SS       -18.8 / -152.8 ps     -18.4 / -42.9 ps
Hold WNS at FF              -9.3 ps               -13.7 ps
Data pins over 300 ps, SS   13 (worst 307.6 ps)   52 (worst 395.7 ps)
Clock pins over 50 ps, TT   12 (worst 136.5 ps)   0 (worst 37.0 ps)
Latest sink at SS           222.3 ps              200.7 ps
Hold buffers                3.27%                 7.41%
=========================== ===================== =====================

The ECO mends the clock pins but repairs hold on estimates that the reroute then breaks, and the new cells bring
back long nets, so it is kept out of the chain again and S6's final database is the filled route. The clock
leaves' detours in the slot table beside SRAM 1 remain the open cause of the slice's setup and hold misses; a
placement change there (lower density in that column, or the column wider) is the next step, not tried.

The ECO took four runs. The first was stopped by the machine running out of memory while the top routed beside
it. The second and third stopped on pins without access (DRT-1231 at the scan pins of
``u_slot_table/next_flags[318]`` and ``[181]``), and the stage routed those instances' nets again. The third
routed without violations but stopped in its report, since its script was edited while it ran; its figures above
were printed before that. The three flops are now named in the slice's settings, so that a new run routes their
nets in its first attempt.

Sign-off
========

The recorded sign-off run of S6 (the filled route, without its ECO)::

    PASS  electrical   (no data pin over 320 ps at any corner)
    OPEN  slack        setup/func/SS: -0.018758 ns, g_sram[0].u_sram.u_macro/rdata_out[3] to
                       u_aligner/out_data[219]$_DFF_P_/D; 24 of 10259 endpoints miss, by 0.1528 ns in all
                       hold/func/FF and hold/shift/FF: -0.009306 ns, u_slot_table/offset[101]$_DFFE_PP_/QN to
                       u_slot_table/offset[149]$_DFFE_PP_/SI; 6 of 10259 endpoints miss
    OPEN  clocks       slew/func/TT: 136.49 ps (at most 60), u_slot_table/next_tag[17]$_DFFE_PP_/CLK; 3 of 4970 pins
    PASS  ir           0.372% (2.605 mV) against 0.5%

Every other check passes: DRC, LVS, equivalence, gate simulation, bench, coverage (lines and branches 100%),
mutants (96.7%, control 100%) and the outline goal (11,315 um2). Power is 54.0 mW, of which 40.8 mW is the four
SRAMs' Liberty power at the workload's activity.

=========================== ===================== =====================
Figure (sign-off)           S5                    S6
=========================== ===================== =====================
Setup WNS / TNS at SS       -23.1 / -79.1 ps      -18.8 / -152.8 ps
Setup endpoints missing     8                     24
Hold WNS at FF              -8.8 ps (6)           -9.3 ps (6)
Data pins over 320 ps, SS   136                   0
Clock pins over 60 ps, TT   3 (130.7 ps)          3 (136.5 ps)
IR drop                     0.37%                 0.37%
Utilization                 58.9%                 59.0%
=========================== ===================== =====================

A first run of the same database ended SIGNOFF FAIL only because signoff/pending still listed the S5 slew rows,
which nothing failed under; the run recorded in runs/signoff.csv is the second, with those rows removed.
