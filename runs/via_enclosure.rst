==============================================================
Via enclosure over the SRAMs' bars: S10, T15 and their sign-off
==============================================================

The fault
=========

The slice's GDS of commit ac1c000 breaks the kit's rule V4.M4.EN.1 ("Min. enclosure of V4 by M4 on at least two
opposite sides: 11nm"), first at (35.569, 1.123) um. Sign-off's drc did not show it: it runs the deck on 36 of the
slice's 126 windows of 10 um (358 of the top's 1,786), and at the slice it draws the SRAMs' LEF pins into those
windows as metal, while the GDS leaves the kit's SRAM cells empty.

The cuts are those of the grid's vias onto the SRAMs' M4 supply bars (``via4_5_216_96_2_1_250_58``): two V4 cuts of
216 x 24 nm across the M5 strap, 7 nm inside the 96 nm bar's north and south edges, and as wide as the via's M4
pad. The final stage grows each pad to 120 nm (M4.W.3, runs/m4_pads.rst): half a step north and south, which
encloses each cut by 19 nm there, but a whole step inward on the bar at the SRAM's edge, which left the outer cut
7 nm from the pad's edge and flush west and east. On the slice's grid stage with the final stage's pads, the
project's new check (below) measured::

    V4.M4.EN.1 V4 by M4 11 nm: 17712 cuts, 12 misses
        at (35.569, 1.123) um: west 0 east 0 south 7 north >=44 nm

one cut for each of the three SRAM straps on the first bar of each of the four SRAMs.

Change
======

``flow/scripts/sram_pads.tcl`` now widens a pad whose cuts it leaves short of 11 nm north or south by 11 nm west and
east of its cuts (commit d482ac6)::

    flow: 4 SRAMs, 1056 M4 pads grown to an odd multiple of 0.024 um, 1056 of them 0.096 um tall, 12 of them widened to enclose their V4 cuts by 0.011 um west and east

The check
=========

``make check-via-enclosure`` (``scripts/check_via_enclosure.py``, part of ``signoff-own``; the flat checks guide in
doc/ describes it) measures every cut of V2 to V5 in the slice's whole GDS and of V2 to V7 in the top's, slices
included, against the kit's two-opposite-sides rules. The kit deck's code of those rules passes a cut enclosed on
all four sides short of the figure; the check's test layout (``make check-via-enclosure-test``, in ``make ci``)
holds two such cases among 15, and the check flags exactly the 8 short ones on V4 and on V5, where the deck's rule,
run alone on the same layout, flags 6 of them.

S10 and T15
===========

S10 (the slice) and T15 (the top on S10) were built from an empty build folder with the flow of commit d482ac6,
the slice with 8 threads and the top with 12, beside other work. The slice's final stage::

    flow: 4 SRAMs, 1056 M4 pads grown to an odd multiple of 0.024 um, 1056 of them 0.096 um tall, 12 of them widened to enclose their V4 cuts by 0.011 um west and east
    flow: 6_final slow setup WNS 24.7 ps TNS 0.0 ps, hold WNS 25.4 ps
    flow: 6_final fast setup WNS 113.7 ps TNS 0.0 ps, hold WNS 1.1 ps

T15's stages gave T14's figures (runs/top_t14.rst): the ECO's route stopped once on a pin without access and
routed on its second attempt, as did the hold round's (``u_rel_fifo/g_entry[6].value[156]$_DFF_P_``, 174 nets made
anew, 0 routing violations)::

    flow: 5_5_hold fast fast setup WNS 199.0 ps, hold WNS 9.3 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 12.2 ps, hold WNS 28.5 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2275.7 ps, hold WNS 9.3 ps TNS 0.0 ps
    flow: 6016 hold buffers of 438.6 um2, 3.78% of 11615.8 um2 of cells
    flow: 77546 cells of 11914.5 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

The via enclosure check on both final GDS files (``make check-via-enclosure``)::

    # via enclosure on two opposite sides over all of build/flow/rob_slice/6_final.gds (rob_slice)
    V2.M2.EN.1 V2 by M2 5 nm: 282591 cuts, 0 misses
    V3.M3.EN.1 V3 by M3 5 nm: 82828 cuts, 0 misses
    V3.M4.EN.2 V3 by M4 11 nm: 82828 cuts, 0 misses
    V4.M4.EN.1 V4 by M4 11 nm: 30179 cuts, 0 misses
    V5.M5.EN.1 V5 by M5 11 nm: 7775 cuts, 0 misses
    # via enclosure on two opposite sides over all of build/flow/rob_top/6_final.gds (rob_top)
    V2.M2.EN.1 V2 by M2 5 nm: 2870362 cuts, 0 misses
    V3.M3.EN.1 V3 by M3 5 nm: 906107 cuts, 0 misses
    V3.M4.EN.2 V3 by M4 11 nm: 906107 cuts, 0 misses
    V4.M4.EN.1 V4 by M4 11 nm: 377275 cuts, 0 misses
    V5.M5.EN.1 V5 by M5 11 nm: 81769 cuts, 0 misses
    V6.M6.EN.1 V6 by M6 11 nm: 366911 cuts, 0 misses
    V7.M7.EN.1 V7 by M7 11 nm: 2911629 cuts, 0 misses
    check-via-enclosure: PASS

V1.M1.EN.1, the one-side rules V1.M2.EN.2 and V2.M3.EN.2, and the V8 and V9 rules were not measured.

Sign-off
========

The steps of ``make signoff`` ran one by one at commit d482ac6, in the checkout that built S10 and T15:
``signoff run signoff/rob_slice.toml -j 3 --record`` and ``signoff run signoff/rob_top.toml -j 12 --record``, the
flat checks (``check-flat``, ``check-clock``, ``check-cells``, ``check-ir-sum``) and ``check-via-enclosure`` on
their data (F9), and the RTL checks::

    SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-flat: PASS
    check-clock: PASS
    check-cells: PASS
    check_ir_sum: PASS
    check-via-enclosure: PASS
    PASS latency: grant to first beat at most 7 cycles on 11 rings (limit 8)
    PASS fourstate: no unknown control output in 430 cycles after reset
    SCAN SHIFT PASS   (8 slice chains; 69 chains of the flat top)
    check-mutant-17: PASS (pin A: no output of rob_release_ptr changes under any inputs from a start of zeros, proved by PDR in 60 s)

Both recordings left runs/signoff.csv unchanged: every recorded figure equals S9's and T14's. F9's figures equal
F8's (runs/top_t14.rst): functional setup +12.2 ps at SS, hold +1.1 ps at FF (top +2.5), shift hold +1.1 ps at FF
(top +1.9), core insertion 505.2 to 574.2 ps at SS (365.9 to 419.5 at FF), skew 69.0 / 53.7 ps, register insertion
615.3 to 627.2 ps at SS, chip hold buffers 3.37%, SLVT 17.46%, IR sum 0.84% on VDD and 0.98% on VSS fed at the bumps (top 0.50% and 0.61%). The release bars were not run on S10 or
T15, nor ``make handoff``.

The slice's drc in other windows
================================

``signoff run signoff/rob_slice.toml --only drc --seed 14`` (own folder) on S10, whose windows cover the first
place of the fault::

    FAIL  drc          3 of 4 items passed, 216 s
            fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (64.27, 34.61) in rob_slice, (64.48, 34.61) in rob_slice, (66.43, 34.61) in rob_slice and 3 more; stock blocks have none

No V4.M4.EN.1 marker is among them. The six markers are the top corners of the pads on the last supply bar of the
SRAM at x = 59.9 um. The drc draws each SRAM's LEF pins into its windows as metal, where a pad (0.120 um) and its
bar (0.096 um) form a cross at every pad, and it counts markers inside the bounding box of an SRAM's pins on their
layer as the abstract's own: of that window's 240 M4.AUX.3 markers, only the corners 12 nm above the last bar's
top edge lie outside it. The default windows hold none of these places; by the same geometry each of the 12 pads
on a last bar has two such corners. This was open at S10; S11 closes it (runs/m4_aux3.rst).

A final stage that grows the pads on both the first and the last bar a whole step inward, inside the span of the
SRAM's pins, and widens them for their V4 cuts (24 pads), was run on S10's ECO database in a scratch build: drc
with ``--seed 14`` passed (3 of 3 items, 14,006 markers in the rules that stock blocks break, as in S10's run), and
the via enclosure check passed. Its netlist was S10's byte for byte, 84 lines of its parasitics differed (for
example 0.0103911 against 0.0103909 pF on one net), and its Liberty views differed by about 1 fs (19.29085 against
19.28969 ps on one arc). The top's clock trunk, placement, ECO, hold round and final stage read those views, so
the top would rebuild from its clock trunk stage, about three hours before its sign-off. The change was not in
S10's flow; it is in S11's (commit 8776907, runs/m4_aux3.rst).
