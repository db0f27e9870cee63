==========================================
Slice clock tree beside the SRAMs (S7)
==========================================

Run S7 rebuilds the slice of S6 from its placement repair, with three fixes: repeaters on long wires before the
tree, tree buffers moved off the SRAM halos' edges, and the clock tree's cells held in place while the global-route
stage legalizes its repairs. Its floorplan, grid, global placement and scan chains are S6's. Each step below was
judged at global route; the runs that were stopped there are named S7a to S7c.

Cause
=====

S6's latest clock sinks (222.3 ps at SS against about 179 ps before routing) lay below three tree nets beside
SRAM 1, whose buffers the tree builder had put at the west edge of the SRAM's halo, on its pin side, under a strap
pair::

    clknet_5_6_0_clk   driver at x = 56.9 um, pin box 34.2 um, routed 164.9 um
    clknet_5_5_0_clk   driver at x = 56.9 um, pin box 53.6 um, routed 140.7 um
    clknet_5_7_0_clk   driver at x = 56.9 um, pin box 51.6 um, routed 138.1 um

Most of their loads lay east of the SRAM (SRAM 1 spans x = 59.9 to 68.3 um). The routes went west over SRAM 0, up
to the slice's north edge and back, and the global route's guides already had that shape. Over an SRAM only M6
runs east to west (M1 to M4 are the SRAM's), and SRAM 1's column carried 40 to 49 M6 routes in each 5 um of
height, against about 50 tracks after the 0.25 adjustment. The same congestion took the slot table's SI paths below
those nets to -9.3 ps at FF and three clock pins to 136.5 ps at TT.

S6's setup miss had a second cause: SRAM 0's read data ran to the aligner (x = 154 to 176 um) on one unbuffered
wire, 140 um of pin box routed to 307 um, whose wire took 335 ps of the path at SS.

Steps
=====

=========== ============================================================ ============ ========= =============== ==========================
Run         Change (cumulative)                                          Setup at GRT Hold, FF  Pins > 256 ps   Tree nets (guides)
=========== ============================================================ ============ ========= =============== ==========================
S6          (reference)                                                  +28.2 ps     -18.4 ps  0               up to 197.8 um (5_6_0)
S7a         42 tree buffers moved off halo edges; repeaters on wires     +7.4 ps      +9.2 ps   61 (389.9 ps)   not read
            over 80 um in every repair
S7b         repeaters in the placement repair only                       +14.6 ps     +9.8 ps   0               3_1_0: 192.7 um for 32.8
S7c         clock tree cells and registers held in the stage's           +18.8 ps     +9.9 ps   30 (339.3 ps)   at most 90.1 um
            legalizations
S7          global-route adjustment 0.15 on M5 and 0.05 on M6            +26.2 ps     +10.0 ps  0               at most 103.2 um
=========== ============================================================ ============ ========= =============== ==========================

S7a: repair_design with a maximum wire length of 80 um warned that lengths under 151 um add delay (RSZ-0065), put
521 buffers on long wires at global route, and left 61 pins over the stage's 256 ps target on the release pointer's
wide nets. The limit now applies before the tree only (258 buffers on 245 nets).

S7b: with the three buffers moved east of SRAM 1, the net above them (``clknet_3_1_0_clk``) crossed the SRAM
instead, and took the same detour. Its guides were 192.7 um for a 32.8 um box after the stage's repairs, while the
stage's first route had it within its box's reach: the detours come from the incremental routes after each repair,
which reroute every net whose cells the legalizer moved, on the tracks the repairs left.

S7c: the stage now locks the tree's buffers and the registers while it legalizes, so that no clock net goes back
to the router; the tree nets kept the first route's guides. The data nets across SRAM 1 then took the detours
(``net2583``, a BUFx3 with 24 loads on both sides of the SRAM: guides of 170.4 um for a 27 x 12 um box).

S7: the global route keeps more of M5 and M6 for itself. Before repair the stage read -52.4 ps at SS (S7c: -146.0
ps), and after repair +26.2 ps with no pin over 256 ps.

Routed result
=============

Detailed routing took 61 minutes on 8 threads (S6: 70) and left no violation. The final stage, on its own
extraction::

    flow: 6_final slow setup WNS -34.2 ps TNS -69.4 ps, hold WNS 20.2 ps
    flow: 6_final fast setup WNS 113.1 ps TNS 0.0 ps, hold WNS 6.7 ps
    flow: 2246 hold buffers of 163.7 um2, 3.16% of 5182.1 um2 of cells
    flow: clock arrival slow   flop    4970    168.7    150.3    195.2     44.9      8.7
    flow: 44010 cells of 5239.4 um2 and macros of 1123.6 um2 in a core of 10763.0 um2: 59.1% utilization

The ECO stage's report of the same input adds::

    flow: 5_4_eco_before slow 14 pins over 300.0 ps, worst 319.2 ps at u_release_ptr/_26090_/C
    flow: 5_4_eco_before typical 9 clock pins over 50 ps, worst 67.6 ps at u_slot_table/next_tag[5]$_DFFE_PP_/CLK

=========================== ===================== =====================
Figure (flow, extracted)    S6                    S7
=========================== ===================== =====================
Setup WNS / TNS at SS       -18.8 / -152.8 ps     -34.2 / -69.4 ps
Setup endpoints missing     24                    3
Hold WNS at FF              -9.3 ps               +6.7 ps
Latest sink at SS           222.3 ps              195.2 ps
Mean sink at SS             169.6 ps              168.7 ps
Clock pins over 50 ps, TT   12 (136.5 ps)         9 (67.6 ps)
Data pins over 300 ps, SS   13 (307.6 ps)         14 (319.2 ps)
Hold buffers                3.27%                 3.16%
=========================== ===================== =====================

The hold miss and the slow clock pins of S6 are gone with the detours, and SRAM 0's read paths now pass. The three
endpoints that still miss are the release pointer's ``nxt_flags[12]``, ``[16]`` and ``[17]``, launched from
``nxt_tag[12]`` on a leaf at 200.6 ps and captured at 144.0 ps, through a four-level buffer tree of fanout 10 to 33
whose last two wires take 139 and 134 ps. The routed ECO, now in the chain, takes them on.

Routed ECO
==========

The ECO stage, with hold repaired to 5 ps instead of 17 and the arrival target above S7's latest sink, changed 37
instances: it resized the drivers of the clock pins over 50 ps at TT (``clkbuf_leaf_27_clk`` and three SRAM clock
buffers, to BUFx16f), and timing repair mended the three setup endpoints; no hold buffer was added and no net was
split. It routed 95 nets again, those of the three flops named in the settings among them, in 26 minutes, with no
violation and no pin without access::

    flow: 5_4_eco_before slow setup WNS -34.2 ps TNS -69.4 ps, hold WNS 20.2 ps
    flow: 5_4_eco_repaired slow setup WNS 15.8 ps TNS 0.0 ps, hold WNS 22.4 ps
    flow: 5_4_eco_repaired fast setup WNS 109.9 ps TNS 0.0 ps, hold WNS 6.6 ps
    flow: 5_4_eco slow no pin over its slew limit
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 38.5 ps at g_sram[3].u_sram.u_macro/wclk

The final stage reads the ECO's database (FINAL_INPUT = 5_4_eco)::

    flow: 6_final slow setup WNS 24.7 ps TNS 0.0 ps, hold WNS 25.4 ps
    flow: 6_final fast setup WNS 113.7 ps TNS 0.0 ps, hold WNS 1.1 ps
    flow: 2246 hold buffers of 163.7 um2, 3.16% of 5187.2 um2 of cells
    flow: clock arrival slow   flop    4970    169.0    150.6    190.9     40.3      8.8
    flow: clock arrival slow   sram       8    153.2    143.7    168.9     25.1      9.4
    flow: clock arrival fast   flop    4970    109.4     93.2    125.5     32.3      7.0
    flow: 44035 cells of 5244.5 um2 and macros of 1123.6 um2 in a core of 10763.0 um2: 59.2% utilization

The hold slack at FF is thin: +1.1 ps on a scan path in the slot table (``next_tag[311]`` QN straight into the SI
pin of ``next_flags[206]``, captured 27.4 ps after launch). The SRAM clock buffers at BUFx16f clock the SRAMs
15.8 ps before the registers' mean at SS (S7 before the ECO: 4.1 ps).

Sign-off
========

The recorded sign-off run of S7 (the ECO's database, through the final stage) ends SIGNOFF PASS, 28 checks
passing::

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ===================== =====================
Figure (sign-off)           S6                    S7
=========================== ===================== =====================
Setup WNS at SS             -18.8 ps (24)         +23.8 ps
Hold WNS at FF / TT / SS    -9.3 / - / +22.7 ps   +1.1 / +10.8 / +25.4 ps
Clock pin slew, TT          136.5 ps (3 over 60)  33.5 ps
Mean clock arrival, SS / FF 169.6 / 111.4 ps      169.0 / 109.4 ps
Static IR drop              0.37%                 0.37% (2.6 mV)
Utilization                 59.0%                 59.2%
Cell area                   5,168 um2             5,187 um2
Clock skew                  (not in the record)   40.3 ps
Power                       54.0 mW               53.9 mW (SRAMs 40.8 mW)
Wire length                 309,069 um            292,876 um
Mutants (control)           96.7% (100%)          96.7% (100%)
=========================== ===================== =====================

Every check passes: DRC, LVS, routing, IR, power, equivalence, gate simulation, bench, coverage (lines and branches
100%), mutants, crossings, slack, clocks and electrical at SS, TT and FF in both modes, and the outline goal
(11,315 um2). The first attempt at this run was stopped after ten minutes: signoff/pending still held S6's slack
and clock rows, which nothing failed under.

Weaknesses that the run passes but that remain: hold at FF is +1.1 ps on the slot table's scan paths, with no
margin left for a difference between the slice alone and flat timing (F2 and F3 read each instance exactly as the
slice alone, but no flat run includes S7 yet); the mutants' survivor 17 (``u_release_ptr.nxt_tag[16]`` inverted in
the walker's select) still has no test that kills it.

Release bars
============

``signoff run signoff/rob_slice.toml --release -j 6`` on S7's build (its own output folder, 23 minutes) ends
SIGNOFF PASS: 29 checks pass, the recorded figures agree (``record``, 17 of 17), and nothing is open::

    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is S7's database as built at commit 7f6b096, not the release run, which builds both levels from a clean
checkout first.
