============================================
Top T12: the flow changes after release 1.0
============================================

T12 is the top built with three changes to the flow made after release 1.0, from the release top's stages up to
detailed placement, which the changes leave alone. Its stages up to the detailed route read the release's slice
(S7), whose abstract S8 keeps byte for byte; its ECO and every stage after it read S8's views (runs/m4_pads.rst).
It has been built to GDS. Sign-off's timing and deck checks ran on it alone first (below), and then its whole
recorded sign-off run, which fails on one routing marker: a wire that the gate branch round drew 0.032 um from the
clock input's trunk wire on M6 (last section).

Changes
=======

- Each level's make now starts without the other level's settings. ``make signoff`` and the CI flow ran the top's
  make from a make whose level is the slice, which exports the slice's settings, so the top inherited the 20 that its
  own file leaves unset (``PLACE_DENSITY`` and others). No script of the top reads them, but they entered the
  checksums of the top's stages, so a top built by ``make LEVEL=rob_top`` was built again by ``make signoff``
  from its clock tree stage (found in R1). Checked by printing ``PLACE_DENSITY`` and its origin in a top make started
  both ways: inherited from the environment (0.62) before, unset after.
- The ECO stage names every pin without access in a stopped route, not only the first, as the rounds after it do
  since R1 (R1's ECO stopped on two pins in its first attempt and took four attempts).
- The clock tree stage places the gate branches' buffers again after the tree builder has moved the clock gates to
  their registers: each cluster buffer at the centre of the gates it drives, then each root at the centre of its
  loads, ahead of legalization. Before, they stayed where the gates had been, which the gate branch round corrected on
  the routed database (see the record of run R1).

Clock tree stage
================

T12's clock tree stage moved the west branch's eight cluster buffers by 13.8 to 23.7 um and its root by 5.5 um, and
the east root by 35.3 um, the distances that R1's gate branch round moved them on the routed database::

    flow: gate branch west_gates placed again at its loads, moves in um: 21.4 23.7 19.0 16.2 13.8 17.5 17.5 14.9 5.5
    flow: gate branch east_gates placed again at its loads, moves in um: 35.3

The stage's own report (placement parasitics, 4_1_cts.clock_latency.txt), T11 against T12, in ps at SS:

=============================== ===================== =====================
Clock tree stage, SS (ps)       T11 (release 1.0)     T12
=============================== ===================== =====================
west_gates, mean                577.2                 575.4
east, mean                      587.1                 582.8
east_gates, mean (max)          601.4 (608.7)         581.1 (588.7)
gated (register clock), mean    567.3                 563.2
Flat insertion estimate         542.6 to 608.7        542.6 to 594.1
Skew estimate                   66.1                  51.5
=============================== ===================== =====================

The estimate's latest sink falls by 14.6 ps, from the release FIFO's gated entries, which are now no longer the
latest sinks.

Global and detailed route
=========================

At global route the one-corner sessions read, against T11:

=============================== ===================== =====================
Global route (ps)               T11 (release 1.0)     T12
=============================== ===================== =====================
Setup WNS, SS (slow session)    +29.6                 +30.6
Setup WNS, FF (fast session)    +207.9                +206.0
Hold WNS, FF (fast session)     +8.2                  +8.1
Shift hold WNS, FF              +8.1                  +7.9
Hold buffers, after shift       5,987 (3.78%)         5,483 (3.47%)
=============================== ===================== =====================

The stage's two-corner session reads setup +6.5 ps at SS against T11's +29.8 ps, and its one-corner slow session
+30.6 ps. Traced after the route: the slow session's log reads +6.5 ps before its own repair as well, on the same
endpoint (``u_rel_fifo/g_entry[5].u_gate.u_icg/ENA``, a clock gate's enable), and its repair then resized three
cells and added two buffers on five endpoints (+30.6 ps). The two figures are of the database before and after
that repair, not two corners mixed. The session of the shift mode runs after it and added 19 hold buffers; a trial
session on the stage's written database (scripts/trials/grt_corners.tcl) reads the functional setup at SS
-8.4 ps with the slow corner alone and -6.7 ps with both (S8's views loaded; they differ from S7's by at most
0.012 ps). The slow session's worst path runs from ``rel_tready`` through one of those buffers
(``u_rel_fifo/hold18378``, 45.5 ps, the first of the last 19 hold buffers by number) into the same gate. The shift session repairs hold against the shift mode's
constraints only, so it cannot see what its buffers cost the functional mode; the miss is reported only by the next
stage's sessions. The routed stages report every mode and corner after their last edit, and the ECO's first
reading on the extracted route was -8.4 ps (TNS -29.8 ps), which its repair took to +10.6 ps.
Detailed route ended with 0 violations in 61 minutes (T11: 72).

ECO on S8's views
=================

The slice's final stage changed after T12's route (the M4.W.3 pads, runs/m4_pads.rst), so T12's ECO and every stage
after it ran again on S8's views, at commit c14ef32, which names ahead the three pins without access that T12's
first ECO attempts had stopped on. The ECO's repair step, on the extracted route::

    flow: 5_4_eco_before slow setup WNS -8.4 ps TNS -29.8 ps, hold WNS 23.4 ps
    flow: 5_4_eco_before fast setup WNS 187.3 ps TNS 0.0 ps, hold WNS 2.0 ps
    flow: 5_4_eco_before slow 128 pins over 300.0 ps, worst 1082.1 ps at u_slice_4/scan_in[1]
    flow: stage_ring\[2\] split, its load 430.2 um away behind 4 repeaters
    flow: stage_ring\[6\] split, its load 256.4 um away behind 2 repeaters
    flow: 5_4_eco_repaired slow setup WNS 10.6 ps TNS 0.0 ps, hold WNS 27.8 ps
    flow: 5_4_eco_repaired fast setup WNS 192.6 ps TNS 0.0 ps, hold WNS 10.0 ps

Its route stopped once more on a pin without access (DRT-1231 in the second iteration, 31 minutes in, on the SI pin
of ``u_ar_arb/g_queue[0].g_entry[7].value[28]``), and the second attempt, with that flop's nets routed again too
(2,314 nets), ended with 0 violations in 41 minutes. The routed ECO, one session a corner and mode::

    flow: 5_4_eco fast fast setup WNS 194.6 ps, hold WNS 7.6 ps TNS 0.0 ps
    flow: 5_4_eco slow slow setup WNS 11.9 ps, hold WNS 28.1 ps TNS 0.0 ps
    flow: 5_4_eco shift slow setup WNS 2013.6 ps, hold WNS 29.7 ps TNS 0.0 ps
    flow: 5_4_eco shift fast setup WNS 2325.8 ps, hold WNS 8.6 ps TNS 0.0 ps
    flow: 5979 hold buffers of 435.9 um2, 3.75% of 11607.8 um2 of cells

The gate branch round moved its ten buffers by 0.0 to 0.9 um (R1's round moved them up to 35 um; the clock tree
stage now places them), and its 12 nets routed with 0 violations in 29 minutes.

The hold round on the gate branch round, on its extracted route::

    flow: 5_5_hold_before slow setup WNS 11.9 ps TNS 0.0 ps, hold WNS 26.9 ps
    flow: 5_5_hold_before fast setup WNS 190.3 ps TNS 0.0 ps, hold WNS 7.3 ps
    flow: 5_5_hold_before slow 1 pins over the slew limit, worst 305.3 ps at u_rel_fifo/out_data_q[96]$_DFFE_PP_/SI
    flow: hold repaired with 74 new cells at 492 s
    flow: 5_5_hold_edit_before shift fast setup WNS 2321.1 ps, hold WNS 8.4 ps TNS 0.0 ps
    flow: hold repaired with 34 new cells at 188 s

149 instances new, resized or moved, 286 nets routed again with 0 violations in 32 minutes. The routed round, one
session a corner and mode::

    flow: 5_5_hold slow no pin over the slew limit
    flow: 5_5_hold fast fast setup WNS 190.2 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 12.1 ps, hold WNS 29.3 ps TNS 0.0 ps
    flow: 5_5_hold shift slow setup WNS 2009.6 ps, hold WNS 29.8 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2321.1 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 6087 hold buffers of 443.7 um2, 3.82% of 11618.6 um2 of cells

T11's routed hold round read +13.3 ps at SS and +10.0 ps at FF in the same sessions, with 6,588 hold buffers (4.12%;
see the record of run R1): T12 has 501 fewer.

Final stage
===========

The final stage read the hold round's database and S8's views and merged S8's GDS. Both corners in one session (its
hold figures carry the false ``reg_clk`` latency of a two-corner session, as in T7 to T11; the one-corner sessions
above and sign-off are the hold figures)::

    flow: 6_final slow setup WNS 12.1 ps TNS 0.0 ps, hold WNS -29.2 ps
    flow: 6087 hold buffers of 443.7 um2, 3.82% of 11618.6 um2 of cells
    flow: clock arrival slow   flop   11168    556.4    531.7    572.7     41.1      7.8
    flow: clock arrival slow   sram       8    379.7    377.1    385.1      8.0      3.1
    flow: clock arrival fast   flop   11168    407.4    375.6    522.0    146.4     27.1
    flow: 77623 cells of 11917.4 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

(Columns: count, mean, earliest, latest, spread, standard deviation, in ps; the ``sram`` rows are the slices'
clock pins.) T11's final stage read 569.2 ps for the latest top register at SS, a spread of 45.3 ps and the slices'
pins at 371.3 to 379.1 ps, with 6,588 hold buffers and 11,959.5 um2 of cells. T12's latest register is 3.5 ps later
and the spread 4.2 ps smaller; the tree stage's earlier estimate of a 14.6 ps gain (above) was T11's before its gate
branch round moved the same buffers on the routed database. T12's slice pins arrive 6 ps later (377.1 to 385.1 ps).
The picture is runs/rob_top_t12_routed.png.

Flat checks on T12 and S8 (F7t)
===============================

``make -k -j2 check-flat check-clock check-cells TOP_SIGNOFF=build/signoff_t12_timing`` read T12's final netlist and
parasitics from the timing group's run below and S8's from its recorded sign-off. ``check-ir-sum`` did not run, since
T12's drop has not been analysed (its ``ir`` check has not run). Every check that ran passed:

=================================== ===================== =====================
Flat check                          F6 (T11 and S7)       F7t (T12 and S8)
=================================== ===================== =====================
Func setup WNS, SS                  +13.8 (slices +28.1)  +12.1 (slices +28.1)
Func hold WNS, FF                   +1.1 (top +2.2)       +1.1 (top +5.0)
Shift setup WNS, SS                 +1559.3               +1539.8
Shift hold WNS, FF                  +1.1 (top +1.2)       +1.1 (top +3.9)
Core insertion, SS                  505.7 to 569.2        511.6 to 572.7
Core insertion, FF                  366.6 to 418.9        370.2 to 419.8
Core skew, SS / FF                  63.4 / 52.3           61.1 / 49.6
Register clock insertion, SS        624.0                 624.0
Instances under the budget, SS      7.2 to 10.7           7.1 to 10.6
Instances under the budget, FF      1.8 to 4.4            1.8 to 4.3
Hold buffers (chip, top, slice)     3.46%, 4.53%, 3.16%   3.38%, 4.19%, 3.16%
SLVT share of cells                 17.45%                17.45%
=================================== ===================== =====================

(ps; limits: slack at least 0, core insertion 595 ps, register clock 714 ps, skew 100 ps, budget 15 ps, hold buffers
under 10%, SLVT at most 35%.) The top's hold on its input paths in shift mode, F6's thinnest top figure, rises from
+1.2 to +3.9 ps at FF; the slices' +1.1 ps at FF is the slice's own and unchanged. F7t is a trial: its top data
come from a run of sign-off's timing group alone, not from a recorded sign-off.

Sign-off's timing and deck groups on T12
========================================

``signoff run signoff/rob_top.toml --only timing -j 8 --out build/signoff_t12_timing`` and, beside it,
``--only decks -j 6 --out build/signoff_t12_decks``, at commit c14ef32 on T12's final data and S8's views::

    PASS  parasitics   3 of 3 items passed, 2202 s
    PASS  electrical   13 of 13 items passed, 2202 s
    PASS  slack        36 of 36 items passed, 2204 s
    PASS  corners      11 of 11 items passed, 2204 s
    PASS  exceptions   3 of 3 items passed, 3332 s
    PASS  constrained  19 of 19 items passed, 3332 s
    PASS  clocks       13 of 13 items passed, 3332 s
    PASS  sdc          20 of 20 items passed, 3333 s
    figures: period_ns=0.8889 setup_slack_ns=0.012123 hold_slack_ns=0.01003 timed_endpoints=51137 exceptions=9 excepted_endpoints=170 max_delays_ns=5.8889
    PASS  lvs          7 of 7 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 4587 s
            note: the deck ran on 358 of the die's 1786 windows; --seed draws others
            note: 347393 markers lie in 18 rules that stock blocks break too, and are not judged

=============================== ===================== =====================
Top sign-off figure (ps)        T11 (recorded, R1)    T12 (groups alone)
=============================== ===================== =====================
Setup WNS, func, SS             +13.3                 +12.1
Hold WNS, func, FF              +10.0                 +10.0
Hold WNS, func, SS              +32.9                 +29.3
Setup WNS, func, FF             +197.7                +190.2
Setup WNS, shift, SS / FF       +1970.0 / +2282.8     +2006.3 / +2314.0
Hold WNS, shift, FF             +10.0                 +10.0
Worst data pin slew             290.7                 246.6
Worst clock pin slew, TT        40.8                  39.3
drc                             open (572 M4.W.3)     PASS (0 M4.W.3)
lvs                             PASS                  PASS
=============================== ===================== =====================

T12's worst setup path at SS is ``u_drr/grant_q[0]`` to ``u_drr/grant_q[7]``; its worst hold at FF is a scan hop in
``u_rel_pad_3``, held at the hold round's 10 ps margin. Not run on T12: the source checks (lock, design, bench,
coverage, mutants), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
levels, goals and record; the recorded run runs them all.

Recorded sign-off of S8 and T12 (commit 0623844)
================================================

In this machine's build folder, which holds S8 and T12 with every stage up to date (``make LEVEL=rob_slice
all-stages`` and ``make LEVEL=rob_top all-stages`` each rebuilt nothing), ``make signoff``'s parts ran by hand at
commit 0623844, the two levels side by side rather than one after the other: ``signoff run signoff/rob_slice.toml
-j 3 --record`` (about 40 minutes) beside ``signoff run signoff/rob_top.toml -j 12 --record`` (2 h 16 min), then
the RTL checks, the flat checks and the IR sum (``make -k check-latency check-fourstate check-scan-shift
check-mutant-17``, ``make -k -j2 check-flat check-clock check-cells``, ``make check-ir-sum``). This is not a run
from a clean checkout.

The slice::

    figures: ... die_area_um2=11315 ... power_mw=53.89 period_ns=0.8889 setup_slack_ns=0.023829 hold_slack_ns=0.001116 timed_endpoints=21236 ...
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals S8's first recorded run and S7's (runs/signoff.csv is unchanged for the slice).

The top::

    PASS  ir           2 of 2 items passed, 4452 s
    PASS  slack        36 of 36 items passed, 4850 s
    PASS  drc          3 of 3 items passed, 4994 s
    PASS  clocks       13 of 13 items passed, 6220 s
    FAIL  routing      5 of 6 items passed, 8151 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: clock_tap_west_2_net and core_clk at 23.340 92.912 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=11619 wire_length_um=1.9262e+06 power_mw=471.88 period_ns=0.8889 setup_slack_ns=0.012123 hold_slack_ns=0.01003 timed_endpoints=51137 exceptions=9 excepted_endpoints=170 max_delays_ns=5.8889 die_aspect_ratio=4.9942
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, size, design, structure, equiv, bench, coverage, rtl, crossings, gatesim,
placement, mutants, power, grid, lvs, macros, ir, parasitics, electrical, slack, corners, drc, exceptions,
constrained, clocks, sdc, levels and goals. The figures of the timing checks equal those of the timing group run
above (setup +12.1 ps at SS, hold +10.0 ps at FF, hold +29.3 ps at SS, shift setup +2006.3 ps at SS, worst data slew
246.6 ps at FF, clock pin slew 39.3 ps at TT, port skew of core_clk 18.8 ps at SS against 44.4 ps); drc passes on
the same 358 windows with 0 M4.W.3 markers; IR drop 1.39% on VDD and 1.43% on VSS against 2.5%; power 471.9 mW at
TT on the workload (431.1 mW of it the eight slices).

Project checks (F7) and the RTL checks
--------------------------------------

F7 is ``make -k -j2 check-flat check-clock check-cells`` and ``make check-ir-sum`` on the two recorded runs' netlists,
parasitics and reports. Every figure of check-flat, check-clock and check-cells equals F7t's (table above: the top's
data are the same T12 final data), and every check passes. The IR sum::

    check_ir_sum: VDD       0.3421     1.3947   1.7368    12.15     3.00
    check_ir_sum: VSS       0.3701     1.4334   1.8035    12.59     3.00
    check_ir_sum: PASS

The RTL checks at commit 0623844 (``make -k check-latency check-fourstate check-scan-shift check-mutant-17``) all
pass: grant to first beat 7 cycles on every slice (limit 8); four-state check passes (no unknown control output in 430 cycles after reset, 0 unknown values at the slice boundaries); scan shift through the
slice's 8 chains (29 s) and the flat top's 69 chains (707 s) on S8's and T12's final netlists; mutant 17 proved
equivalent by PDR in 91 s.

The routing marker
------------------

The two wires, from the sign-off run's DEF of the nets (``routing/nets.def``; units of 1 nm): ``core_clk`` runs from
the clock port on M6 at y = 93.008 um, 0.160 um wide (the trunk's non-default rule, five times M6's width), to the
clock pad buffer at x = 90.6 um. ``clock_tap_west_2_net``, a tap net of the trunk with the same rule, runs along M4
at y = 92.4 to 92.9 um below it and, at x = 23.05 to 23.63 um, hops up to M6 and down again::

    NEW M5 ( 23052 92816 ) ( 23052 92892 )
    NEW M6 ( 23052 92816 80 ) ( 23628 92816 80 )
    NEW M5 ( 23628 92412 ) ( 23628 92816 )

That 0.160 um wide M6 piece ends at y = 92.896 um, and ``core_clk``'s wire begins at 92.928 um: 0.032 um apart,
where the LEF's spacing table asks 0.072 um between wires wider than 0.033 um (and the rule itself 0.064 um).

Which stage drew it: the M6 points of the two nets' wires in each stage's database (OpenROAD's wire decoder)::

    5_2_route  clock_tap_west_2_net  no M6
    5_3_fill   clock_tap_west_2_net  no M6
    5_4_eco    clock_tap_west_2_net  no M6 (the net was routed again: 197 -> 203 wire codes)
    5_4_gates  clock_tap_west_2_net  M6 (23052 92892) (23052 92816) (23628 92816)
    5_5_hold   clock_tap_west_2_net  the same (routed again: 233 -> 240 codes)
    6_final    clock_tap_west_2_net  the same

``core_clk``'s M6 wire is the same in every stage. The gate branch round drew the hop when it routed the tap net
again, since the round had moved the west gate branch's buffers by 0.0 to 0.9 um and so changed the pins of the
net; the hold round routed the net again and drew the same hop. Each round's detailed route ended with 0
violations, and the router's own check (``drt::check_drc`` over the box from (20, 90) to (27, 96) um of
6_final.odb) reports none there either: the router does not see this pair of wires as a spacing miss, so a round
that routes a trunk net again can leave one. T11's rounds, with other pins, left none.

Fix in the flow (the commit that adds this section): the gate branch round moves a buffer only when it stands more than
``GATE_MOVE_MIN_UM`` (2.0 um) from the centre of its loads, and a round in which no instance and no net's pins
changed writes its input again without routing anything. The clock tree stage places the buffers at their gates,
so T12's moves of at most 0.9 um changed each branch's wire by at most that length, and cost a route of the
trunk's tap net. On T12's ECO, the changed round (trial, 3 threads, in a folder of its own)::

    flow: clock_gates_west_0 with 8 loads stays, 0.8 um from the centre of its loads
    ...
    flow: clock_registers_east_gates with 7 loads stays, 0.9 um from the centre of its loads
    flow: 0 of 10 gate branch buffers moved at 49 s
    flow: 0 instances new, resized or moved
    flow: nothing changed; the input's wiring stands
    flow: 5_4_gates written at 169 s

Its database is byte for byte the ECO's (T12's round wrote its database at 1,893 s, after a route of 12 nets).

The hold round still routes the nets of every cell that it adds or changes, trunk nets among them when a clock pin
changes, so the weakness stays for it; it is listed in the README.

A stage for sign-off's routing markers (tried, withdrawn)
---------------------------------------------------------

So that a routing marker that sign-off finds after the rounds could be mended on the routed database in one stage,
commit 34585dc added a stage 5_6_markers between the hold round and the final stage: for each marker named in a
setting ("net layer x y"), it destroyed the net's wire, took the marker layer's global routing capacity away within
2 um of the marker (``set_global_routing_region_adjustment ... -adjustment 1.0``), and routed the net again
(incremental global route, then the detailed route with every other wire kept). Its trial on T12's hold round
(``clock_tap_west_2_net M6 23.340 92.912``, 3 threads, in a folder of its own)::

    flow: clock_tap_west_2_net routes again, off M6 within 2.0 um of (23.340, 92.912) um
    flow: clock_tap_west_2_net guides on M1 M2 M3 M4 M5
    flow: globally routed at 79 s
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.
    flow: 0 routing violations
    flow: clock_tap_west_2_net has 3 points on M6 within 2.0 um of the marker
    flow: 5_6_markers written at 6652 s

The new guides held no M6, yet the detailed route drew the same hop at the same points, (23052 92892), (23052
92816) and (23628 92816): the router leaves the guides' layers for this hop, so taking away global routing capacity
does not keep it off the layer. The stage was withdrawn in the next commit, since it does not do what it is for. A
stage that blocks the layer itself (an obstruction on M6 below the trunk wire, kept 0.078 um from it, during the
route) is the next thing to try if a later top carries such a marker; it has not been written or run.
