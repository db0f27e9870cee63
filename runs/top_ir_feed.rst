=====================================
Top IR drop against the bumps' feed
=====================================

The specification (Power) feeds the block from the SoC's bumps: VDD and VSS each on a 50 um grid, each bump over
its pad footprint of about 16 um on the M9 straps. The top's sign-off configuration named no sources until commit
3fbddd3, so sign-off's ``ir`` check fed each rail over every point of every M9 strap, which are the top's block
pins. T12's recorded 1.39% (VDD) and 1.43% (VSS), and the summed 1.74% and 1.80% of F7, are figures of that feed,
not of the bumps'.

Since commit 3fbddd3 the configuration includes signoff/rob_top.power.toml, the feed points that the top's grid
stage writes (scripts/ir_sources.tcl: VDD bumps at (25 + 50i, 25 + 50j) um, VSS bumps at (50 + 50i, 50 + 50j) um,
points 4 um apart on the centre line of each M9 strap of the bump's rail under its 16 um pad), and the grid stage
fails where its output differs from that file (seen once, before the file was committed)::

    flow: VDD 76 bumps, 816 feed points on M9
    flow: VSS 54 bumps, 576 feed points on M9
    flow: the bumps' feed points differ from sign-off's (signoff/rob_top.power.toml); copy build/flow/rob_top/ir_sources.toml there if the grid change is meant

Trial estimates
===============

No routed top of the old grid exists on this machine, and sign-off's ``power`` and ``ir`` checks stop on a
database without routed nets ("extraction found no routed net", tried on the grid stage's database). The grid was
therefore judged with OpenROAD's own grid analysis on the grid stage's database (scripts/trials/ir_feed.tcl),
fed first at points 4 um apart along every M9 strap and then at the bumps' points. The loads are the eight slices
alone, each at its sign-off power (53.9 mW) scaled by 471.9 / 431.2 for the top logic, and the sheet resistances
are the platform's per-micron figures at minimum width (the kit's LEF gives none). These are estimates, not
sign-off figures. On T12's grid and slice view the estimate fed at every strap reads 1.51% and 1.57% where T12's
recorded sign-off read 1.39% and 1.43%.

Each row is one grid stage built from the same synthesis and slice (S9, S8's layout rebuilt), in
/var/cache folders outside the build, with ``make LEVEL=rob_top openroad-script`` on the stage's scripts and the
settings shown; rows (a) and (b) used the abstract writer of commit e535884 (one shape a strap) or of 3fbddd3
(segments). Worst drop, percent of 0.7 V, VDD / VSS:

========================================================= ============== ===============
Grid and slice supply pins                                Every M9 strap Bumps' points
========================================================= ============== ===============
(a) M8, M9 1.6 um at 8.0 um, one pin shape a M6 strap      1.51 / 1.57    4.13 / 5.24
(b) M8, M9 1.6 um at 8.0 um, pins in 4.352 um segments     0.04 / 0.04    0.24 / 0.77
(c) M8, M9 1.96 um at 6.0 um, pins in 4.352 um segments    0.03 / 0.03    0.19 / 0.20
========================================================= ============== ===============

A hand-run of the same analysis on a grid of 2.0 um straps at 6.0 um with one pin shape a strap read 1.26% and
1.24% fed at every strap and 2.85% and 3.15% at the bumps. The worst pins in (a) were the VSS pins of the
slices of the lower row (u_slice_6 36.7 mV, u_slice_0 36.1 mV), whose nearest VSS bump row is at y = 50 um, near
their upper edge.

With one shape a strap, both sign-off and OpenROAD's analysis draw a hardened block's current at the centre of
each of its supply pin shapes: each slice's ten M6 straps of a rail run 199.3 um across it, so its 77 mA a rail
was drawn on its vertical centre line, up to 100 um from where the slice's cells draw it, and the top's M8 straps
and the slice's M6 straps carried it there. Trial runs with one layer made almost ideal on (a), fed at the bumps
(VSS): M8 2.19%, M9 2.92%, M7 3.89%; on a 2.0 um grid at 6.0 um: M6 0.48%, M8 1.40%, M9 2.11%, M7 2.43%.

Changes, commit 3fbddd3:

- The slice's abstract writes each M6 supply strap as abutting segments 4.352 um long (two pitches of the top's
  M7 strap pairs), centred on the slice's middle, so that the current is drawn along each strap, where the top's
  920 M6 to M7 via stacks a rail and slice take it. The segments cover the same metal; the slice's layout and its
  own sign-off are unchanged (its ``ir`` check feeds its ten pin shapes a rail from its own database).
- The top's M8 and M9 straps are 1.96 um wide and 1.04 um apart, a third of each layer a rail, the most that the
  deck allows (2.0 um widest, 1.0 um beside a long edge): row (b) to row (c), VSS at the bumps 0.77% to 0.20%.

Recorded sign-off
=================

T14 (runs/top_t14.rst), the top of that flow on S9, was signed off within ``make signoff`` in a clean checkout of
commit 62f5634, with the bumps' feed from signoff/rob_top.power.toml. Its ``ir`` check, and the project's IR sum
on it and on S9's recorded sign-off (``check-ir-sum``, part of F8)::

    PASS  ir           2 of 2 items passed, 3954 s
            note: static, with ideal supplies: VDD at the 816 points of power.sources; VSS at the 576 points of power.sources
    drop/VDD  0.49629 % (at most 2.5), 3.47 mV at clock_tap_pair2_1 (561.276, 93.69)
    drop/VSS  0.60729 % (at most 2.5), 4.25 mV at hold12279 (3.375, 135)

    check_ir_sum: rail  rob_slice_%  rob_top_%    sum_%   sum_mV  limit_%
    check_ir_sum: VDD       0.3421     0.4963   0.8384     5.86     3.00
    check_ir_sum: VSS       0.3701     0.6073   0.9774     6.84     3.00
    check_ir_sum: PASS

An earlier run of the ``ir`` check alone on the same database (``--only ir``, its own folder, not recorded) read
0.47% and 0.50%. That run had no power check beside it; the cause of the difference was not traced. The recorded
figures are those of the whole run, the higher ones.

Before and after, worst drop in percent of 0.7 V, VDD / VSS:

=============================================== ================== ================== ===========================
Run and feed                                    Top                Sum with the slice Source
=============================================== ================== ================== ===========================
T12, fed over every M9 strap                    1.39 / 1.43        1.74 / 1.80        T12 recorded sign-off, F7
T12's grid and view, fed at the bumps           4.13 / 5.24        not run            trial (a), estimate
T14, fed at the bumps                           0.50 / 0.61        0.84 / 0.98        T14 recorded sign-off, F8
=============================================== ================== ================== ===========================

The worst VSS point lies at the die's west edge (x = 3.4 um), which the bump grid's first VSS column at x = 50 um
feeds from 47 um away; the worst VDD point is a clock tap buffer in the spine band. Both rails meet the top's
2.5% and the summed 3% against the bumps' feed.
