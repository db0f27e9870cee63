============================================
Top T12: the flow changes after release 1.0
============================================

T12 is the top built with three changes to the flow made after release 1.0, from the release's slice (S7) and from
the release top's stages up to detailed placement, which the changes leave alone. It is in progress: the figures
below reach the detailed route, and nothing of T12 is signed off.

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

The stage's two-corner session reads setup +6.5 ps at SS against T11's +29.8 ps; the one-corner slow session,
which loads the slow corner alone as sign-off does, reads +30.6 ps. That two-corner figure has not been traced yet.
Detailed route ended with 0 violations in 61 minutes (T11: 72).

The ECO stopped three times on a pin without access (DRT-1231), each time on one pin, each named for the next
attempt (``u_ar_arb/g_queue[5].g_entry[2].value[29]``, ``u_rel_fifo/g_entry[6].value[80]`` and ``[82]``, D pins);
its fourth attempt was running when this was written. Not run yet: the rest of the ECO, the gate branch round, the
hold round, the final stage and T12's sign-off. Since the slice's final stage changed after T12's route (the M4.W.3
pads), T12's ECO and later stages run again on the new slice's views. The release's
figures (T11) stand until T12 has been signed off.
