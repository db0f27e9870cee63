======================================================
M4.W.3 over the SRAMs: the slice's via pads (S8 trial)
======================================================

The one item that keeps the top from SIGNOFF PASS since T8 is drc's M4.W.3: 572 markers, every one over an SRAM
inside a slice. Two earlier attempts drew the SRAMs' pins into the streams (the top's LVS broke in T7; in the slice,
M4.S.2 broke against the kit's abstract). This record is the third.

Cause
=====

The rule flags M4 edges running north-south that are 48, 96, ... 480 nm long, even multiples of M4's 24 nm minimum
width (the kit's deck, rule M4.W.3). The slice's grid joins M5 to the SRAMs' M4 supply bars with generated vias
``via4_5_216_96_2_1_250_58``, whose M4 pad is 0.216 x 0.096 um: the bars' own height in the kit's SRAM LEF
(0.096 um, itself an even multiple). Each marker is the west or east edge of such a pad, 96 nm long, two a pad. The
slice's drc takes the SRAMs as black boxes and does not read the pads; the top's drc reads the SRAMs inside the
slices as the kit's empty cells and reads the pads alone.

Trial on the top's drc windows
==============================

``scripts/trials/m4_pads_window.py`` grows every 0.216 x 0.096 um M4 pad that holds a V4 cut to 0.120 um (five
times the minimum) in one of the windows that T11's sign-off run wrote, and the kit's deck then runs on the result.
On all six windows that held M4.W.3 markers:

====== ========== ================= ===================================
Window Pads grown M4.W.3 markers     Other changes
====== ========== ================= ===================================
327    87         174 to 0          none
316    87         174 to 0          V4.M4.EN.1 3 to 0
354    58         116 to 0          none
318    29         58 to 0           V4.M4.EN.1 1 to 0
353    43         86 to 0           V4.M4.EN.1 1 to 0
341    29         58 to 0           V4.M4.EN.1 1 to 0
====== ========== ================= ===================================

No marker of any other rule appeared.

Change
======

The final stage (``flow/scripts/sram_pads.tcl``, called from ``final.tcl``) adds to every grid via over an SRAM whose
M4 pad is an even multiple of the minimum tall an M4 rectangle on the same net, of the pad's width and the next odd
multiple's height: 12 nm north and south, or 24 nm inward on a bar at the SRAM's edge. A first version grew the
edge bars' pads outward too, and the slice's drc then found two M4.AUX.3 markers ("M4 may not bend") where the pads
crossed the SRAM's edge; the inward growth removed them. The top has no SRAMs of its own and changes nothing.

S8 is R1's slice (S7) with this final stage, built from S7's ECO database::

    flow: 4 SRAMs, 1056 M4 pads grown to an odd multiple of 0.024 um, 1056 of them 0.096 um tall

Its netlist and abstract are S7's byte for byte. In its extraction 41 of 42,673 nets beside the pads change
capacitance, by at most 0.23 fF, and its timing views' values by at most 0.012 ps; the top's ECO, hold round and
final stage read the slice's views, so they run again on it.

``signoff run signoff/rob_slice.toml --only drc,lvs`` on S8: drc PASS (258 rules, no marker of a judged rule),
lvs PASS (0 shorts, 0 of 42,676 nets open).

The top with S8
===============

T11's final layout was streamed again with S8's GDS in place of S7's (the top's GDS stage alone, on T11's final
database and DEF), and ``signoff run signoff/rob_top.toml --only drc,lvs`` read it::

    PASS  lvs          7 of 7 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 4102 s
            note: the deck ran on 358 of the die's 1786 windows; --seed draws others
            note: 347287 markers lie in 18 rules that stock blocks break too, and are not judged
            note: nothing fails under the pending row rob_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

The deck ran on the same 358 windows as T11's sign-off, and the 572 M4.W.3 markers are gone; the markers of the
rules that sign-off does not judge are as many as in T11's run (347,287). The pending row is removed. This is a
trial on a hand-streamed GDS, not a sign-off: S8's whole sign-off run, and a top built on S8's views (T12) with its
own, are still to run.

S8's recorded sign-off
======================

S8 was built at commit bf5ce43, whose slice stages are those of the commits after it, so the slice's make at later
commits finds every stage up to date. ``signoff run signoff/rob_slice.toml -j 3 --record`` on it, beside the top's
ECO::

    PASS  drc          3 of 3 items passed, 2921 s
    PASS  lvs          7 of 7 items passed, 180 s
    figures: bench_cycles=27665 bench_release_gbps=248.76 bench_release_beat_pct=100 synth_cells=40404 die_area_um2=11315 core_area_um2=10763 cell_area_um2=5187.2 wire_length_um=2.9288e+05 power_mw=53.89 period_ns=0.8889 setup_slack_ns=0.023829 hold_slack_ns=0.001116 timed_endpoints=21236 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals S7's (runs/signoff.csv did not change): setup +23.8 ps at SS, hold +1.1 ps at FF,
power 53.9 mW at TT.
