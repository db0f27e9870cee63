===================================================================
M4.AUX.3 at the SRAMs' last supply bar: S11, T16 and their sign-off
===================================================================

The fault
=========

Sign-off's drc on the slice S10 (commit 257c4b3's flow) passes on its default draw of windows, and fails on three of
the draws that ``--seed`` gives, all on the rule M4.AUX.3 ("M4 may not bend"). Each marker sits at a top corner of
a grid via pad on the last M4 supply bar of an SRAM, at y = 34.61 um.

Cause
=====

The final stage (``flow/scripts/sram_pads.tcl``) grows each grid via pad on an SRAM's M4 supply bar to 0.120 um
for M4.W.3 (runs/m4_pads.rst). It grew a pad half a step (12 nm) north and south, and a whole step inward only where
the half step would leave the SRAM's outline. Sign-off's drc draws each SRAM's LEF pins into its windows as metal,
where a pad and its bar form a cross, and takes the markers inside the bounding box of the SRAM's pins on their
layer as the SRAM's own. The SRAM's M4 pins end at its last VDD bar (33.408 to 33.504 um in the macro), 96 nm below
its top edge (33.600 um), so a pad on that bar, grown 12 nm north, stayed inside the outline but stood 12 nm beyond
the pins' span, and its two top corners were counted. That is every pad on a last bar: 3 straps on each of the 4
SRAMs, 12 pads and 24 corners in a slice. The first bar lies on the SRAM's south edge, where outline and span
agree, so its pads were already grown inward.

Change
======

The final stage decides the growth from the span of the SRAM's M4 pin shapes, mirrored as the SRAM is placed, not
from its outline: a pad on the first or on the last bar grows a whole step inward and is widened for its V4 cuts
(V4.M4.EN.1, runs/via_enclosure.rst), and a pad that would leave the span stops the stage (commit 8776907). S11 is
S10's ECO database through that final stage::

    flow: 4 blocks with M4 pins, 1056 M4 pads grown to an odd multiple of 0.024 um, 1056 of them 0.096 um tall, 24 of them widened to enclose their V4 cuts by 0.011 um west and east
    flow: 6_final slow setup WNS 24.7 ps TNS 0.0 ps, hold WNS 25.4 ps
    flow: 6_final fast setup WNS 113.7 ps TNS 0.0 ps, hold WNS 1.1 ps

The final stage's timing figures equal S10's. The slice's Liberty views move by about 1 fs (409 lines of the slow
view, for example 19.29085 against 19.28969 ps on one arc), and the top's clock trunk stage and every stage after it
read those views, so the top T16 was rebuilt from its clock trunk stage on S11.

Sign-off's drc on the slice, before and after
=============================================

``signoff run signoff/rob_slice.toml --only drc --seed N`` (each run with its own ``--out``). Before: on S10, in a
separate checkout of commit 257c4b3 holding a copy of S10's build. After: on S11, in the checkout of commit 8776907.

Seed 14, before::

    FAIL  drc          3 of 4 items passed, 855 s
            fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (64.27, 34.61) in rob_slice, (64.48, 34.61) in rob_slice, (66.43, 34.61) in rob_slice and 3 more; stock blocks have none
            note: 14006 markers lie in 14 rules that stock blocks break too, and are not judged

The other three markers are at (62.11, 34.61), (62.32, 34.61) and (66.64, 34.61) um.

Seed 1, before::

    FAIL  drc          3 of 4 items passed, 851 s
            fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (64.27, 34.61) in rob_slice, (64.48, 34.61) in rob_slice, (66.43, 34.61) in rob_slice and 3 more; stock blocks have none
            note: 14730 markers lie in 13 rules that stock blocks break too, and are not judged

Seed 2, before::

    FAIL  drc          3 of 4 items passed, 841 s
            fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (40.07, 34.61) in rob_slice, (40.28, 34.61) in rob_slice, (161.77, 34.61) in rob_slice and 1 more; stock blocks have none
            note: 15184 markers lie in 14 rules that stock blocks break too, and are not judged

The fourth is at (161.98, 34.61) um.

Seed 14, after::

    PASS  drc          3 of 3 items passed, 1442 s
            note: 14006 markers lie in 14 rules that stock blocks break too, and are not judged

Seed 1, after::

    PASS  drc          3 of 3 items passed, 1456 s
            note: 14730 markers lie in 13 rules that stock blocks break too, and are not judged

Seed 2, after::

    PASS  drc          3 of 3 items passed, 1482 s
            note: 15184 markers lie in 14 rules that stock blocks break too, and are not judged

Each draw's markers in the rules that stock blocks break are the same in number before and after; the runs after
hold no M4.AUX.3 marker at all. The default draw, in the recorded sign-off below, also passes drc (3 of 3 items,
14,421 markers in the rules that stock blocks break). Draws other than these four were not run.

The top T16
===========

``make signoff`` at commit 8776907 ran the stages whose inputs had changed. The top's clock trunk stage and every
stage after it read the slice's views, and ran again on S11's, except where a stage's input came out byte for byte
equal to T15's: global route wrote T15's database again, so detailed route and fill did not run, and so did the
ECO, so the gate branch round did not run. Each stage that ran printed T15's figures, for example::

    flow: tap west  buffer input arrival 416.7 ps
    flow: 5_4_eco slow setup WNS -22.4 ps TNS -145.9 ps, hold WNS 28.5 ps
    flow: 5_4_eco fast setup WNS 189.8 ps TNS 0.0 ps, hold WNS 8.7 ps
    flow: 6016 hold buffers of 438.6 um2, 3.78% of 11615.8 um2 of cells
    flow: 6_final slow setup WNS 12.2 ps TNS 0.0 ps, hold WNS -21.7 ps

(the final stage's hold figures carry the false ``reg_clk`` latency of a two-corner session, runs/top_t12.rst; the
hold round's one-corner sessions on its routed result read +9.3 ps at FF, as sign-off does). The ECO's route finished on its first attempt; the hold
round's stopped once on a pin without access (``u_rel_fifo/g_entry[6].value[156]$_DFF_P_/SE``, DRT-1231), as in
T14 and T15, and routed its 174 nets again on the second, with 0 violations. The final stage grows no pads at the
top (``0 blocks with M4 pins``: the slices' pins are not on M4), and the top's GDS takes S11's. The top's routed
picture is T14's byte for byte (runs/rob_top_t14_routed.png).

Sign-off and F10
================

One ``make signoff`` in the checkout of commit 8776907 (00:13 to 04:50 UTC, exit status 0) built S11 and T16 as
above, ran the slice's recorded sign-off beside the top's build and the top's after it, then the project's own
checks::

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1944 s
            note: the deck ran on 36 of the die's 126 windows; --seed draws others
            note: 14421 markers lie in 14 rules that stock blocks break too, and are not judged

    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 1792 s
            note: the deck ran on 358 of the die's 1786 windows; --seed draws others
            note: 462117 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 5347 s
    PASS  ir           2 of 2 items passed, 4522 s

Both recordings left runs/signoff.csv unchanged: every recorded figure equals S10's and T15's (slice setup
+23.8 ps at SS, hold +1.1 ps at FF; top setup +12.2 ps, hold +9.3 ps, 471.9 mW).

F10, the project's checks on the two recorded runs, all PASS: check-flat, check-clock, check-cells, check-ir-sum,
check-via-enclosure, latency, four-state, scan shift (8 slice chains, 69 top chains) and mutant 17. Flat timing
(worst slack in ps; the top's own paths in brackets)::

    func  SS  setup +12.2 (+12.2)   hold +25.4 (+28.5)
    func  FF  setup +208.3 (+208.3) hold +1.1 (+2.5)
    shift SS  setup +1560.5         hold +25.4 (+28.5)
    shift FF  setup +2005.5         hold +1.1 (+1.8)

These equal F9's but for the shift mode at FF, where F9 read setup +2005.6 and the top's hold +1.9 ps; that 0.1 ps
was not traced. The rest as F9: core insertion 505.2 to 574.2 ps at SS (365.9 to 419.5 at FF), skew 69.0 / 53.7
ps, register insertion 615.3 to 627.2 ps at SS, chip hold buffers 3.37%, SLVT 17.46%, IR sum 0.84% on VDD and
0.98% on VSS. The via enclosure check found 0 misses in both GDS (the slice: 30,179 V4 cuts; the top: 377,275).

Not run on S11 and T16: the release bars (``signoff run --release``) and ``make handoff``.
