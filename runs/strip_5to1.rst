======================================
The 5:1 strip and the slice grid (S5)
======================================

The first full pass left the top at 849.1 x 197.1 um, 4.31:1, because its floorplan script took the larger of the
band that its wiring needs and the band that the 5:1 aspect gives. The aspect is fixed by the SoC, so the band's
wiring is now paid for with a lower, wider slice. Run S5 rebuilds the slice at that outline, with a grid that keeps
dense straps only where the SRAMs and their columns draw current.

Outline
=======

The slice keeps 53% utilization of its synthesized cells and SRAMs, so its area is fixed at about 11,300 um2 and
only its height is free. Its core is set in rows, and 200 rows (54.0 um) make the strip 5:1. The top's floorplan
script then gives the band the height that the aspect leaves, and stops with an error if the band's wiring needs
more::

    flow: cells 4580.7 um2, macros 1123.6 um2, core 199.314 x 54.000 um (53.0% utilization)
    flow: west region 30.672 um for 1688.2 um2 at 30%, east region 58.158 um for 3219.4 um2
    flow: 1778 signals cross the band at x = 365.0 um, on 25.17 usable tracks per um: 70.740 um
    flow: band 72.360 um for 5.0:1, of which the wiring needs 70.740 um, channels 11.934 um
    flow: die 933.120 x 186.840 um with margins of 1.296 and 1.080 um, 4.994:1

With the S4 slice the script now stops, as it should::

    [ERROR FLW-0108] the spine band needs 70.740 um for its wiring, but 5.0:1 leaves 46.440 um: make the slice lower and wider

================================ ===================== =====================
Figure                           S4 / T6               S5 / T7 floorplan
================================ ===================== =====================
Slice die                        181.9 x 62.1 um       201.5 x 56.2 um
Slice area                       11,294 um2            11,315 um2
Top die                          849.1 x 197.1 um      933.1 x 186.8 um
Aspect                           4.31:1                4.994:1
Top area                         167,357 um2           174,344 um2
Band (wiring need)               70.7 um (70.7 um)     72.4 um (70.7 um)
Channels                         11.7 um               11.9 um
================================ ===================== =====================

The CI floorplan check of the top reads the limits' goals for aspect and area and checks pin sides and layers,
channels, slice rows, orientations and pin edges, halos, scan ports and layer settings. On the S4 floorplan it
fails on the aspect only::

    check_top_floorplan: FAIL die aspect 4.308:1 (849.096 x 197.100 um), goal at least 4.95 and at most 5.05

and on a copy with slice 3 turned and one pin on the north edge it fails on both (4 failures). The slice's abstract
is now written from its placed database with the whole outline obstructed, so the top's floorplan needs only the
placed slice, and CI builds and checks it. A first version wrote it from the grid stage, before global placement
places the pins, and the final stage's check caught it::

    flow: the final abstract differs from the grid stage's

Grid
====

S4 ran the M5 straps at 3.209 um across the whole slice. Its drop passed (0.30%), but 217 pins broke the slew limit
on 15 nets that the router took round the straps' via stacks on M3 and M4. S5 keeps the 3.2 um pitch over the
SRAMs and their logic columns, to a pitch beyond each halo, and every second pair over the rest of the logic. Each
trial was judged on the placed slice with the flow's own static analysis (vectorless activity at TT, each SRAM at
4 mW, sign-off's layer resistances, fed from the M6 supply pins). It reads about three times sign-off's figure
for the same layout (S4: 6.22 mV here against 2.1 mV in sign-off), so it compares grids, not limits.

=============================================================== ========= ===============================
Grid on the placed slice                                        VDD drop  Worst place
=============================================================== ========= ===============================
S4: 3.2 um everywhere, M6 pairs from the core edge              6.22 mV   output buffers at the pin edge
Dense only in the logic columns, M6 pairs centred               10.76 mV  row ends west of SRAM 2
Dense over the SRAMs and columns, first and last pairs kept     10.51 mV  row ends west of SRAM 2
No pair across a halo edge, a pair outside each outer edge      6.85 mV   output buffers at the pin edge
=============================================================== ========= ===============================

The second and third rows traced to one pair whose VDD strap crossed SRAM 2's halo edge by 0.06 um, where the SRAM's
macro grid cut it, so the rows that end at that edge, which hold the long nets' buffers, were fed 6 um from a VDD
strap::

    VSS M5 130.954 131.074 1.057 55.103
    VDD M5 131.146 131.266 34.807 54.833

The grid script now drops a pair that crosses a halo edge and puts one just outside each SRAM's outer halo edge.
The M6 pairs are centred, so that neither core edge lies more than half a pitch (2.7 um) from a pair: S4's worst
drop lay in the pin rows, 5 um from its last pair. S5 has 48 M5 pairs against 62 at the dense pitch.

Clock tree and hold margin
==========================

The slice's tree is built of SLVT buffers. After the tree its mean sink arrival at SS is 168.2 ps, against 202.2 ps
for S4's LVT tree, which leaves room for the longer trunk of the wider strip. The hold margin is 10 ps on capture
and shift paths alike, derived from S4 and F2 (see the settings): hold buffers after the tree fell from 6.99% to
2.80% of the cell area.

Route and ECO
=============

The slice routed without violations in 83 minutes from synthesis to its views. Its final report, before the ECO::

    flow: 6_final slow setup WNS -23.1 ps TNS -79.1 ps, hold WNS 23.1 ps
    flow: 6_final fast setup WNS 136.5 ps TNS 0.0 ps, hold WNS -8.8 ps
    flow: clock arrival slow   flop    4970    169.8    149.6    221.8     72.3     13.2
    flow: 2320 hold buffers of 169.1 um2, 3.28% of 5157.1 um2 of cells

The misses lie on registers below clock leaves that detailed routing took round: the latest sink is 221.8 ps
against 178.8 ps before routing. The ECO's input read 214 data pins over 300 ps at SS, worst 488.2 ps at
``u_slot_table/_11342_/A1``, and 11 clock pins over 50 ps at TT, worst 130.7 ps, in the slot table beside SRAM 1,
inside the SRAM logic column where the strap pitch stayed dense. The sparser pitch over the rest of the logic did
not remove these detours (S4 had 286 pins over 300 ps at SS). The ECO stage is now in the slice's chain; its first
run stopped in detailed route on an untouched SE pin without access (DRT-1231), and the stage now routes the nets
of such a pin's instance again. Before its route, on the extracted wires::

    flow: 5_4_eco_repaired slow setup WNS 14.2 ps TNS 0.0 ps, hold WNS 38.7 ps
    flow: 5_4_eco_repaired fast setup WNS 133.1 ps TNS 0.0 ps, hold WNS 17.0 ps

The ECO's second run named the flop whose SE pin had lost its access in the settings, so that its nets routed
again from the start, and routed without violations in 43 minutes. Its result, on its own extraction::

    flow: 0 routing violations
    flow: 5_4_eco slow setup WNS -128.9 ps TNS -4046.1 ps, hold WNS 23.2 ps
    flow: 5_4_eco fast setup WNS 140.1 ps TNS 0.0 ps, hold WNS 2.3 ps
    flow: 5_4_eco slow 76 pins over 300.0 ps, worst 618.9 ps at place3603_eco/A
    flow: 5_4_eco typical 0 clock pins over 50 ps, worst 38.6 ps at g_sram[2].u_sram.u_macro/wclk
    flow: clock arrival slow   flop    4970    166.7    147.3    179.9     32.6      6.7
    flow: 5502 hold buffers of 401.1 um2, 7.42% of 5404.4 um2 of cells

The clock leaves are mended (latest sink 179.9 ps against 221.8 ps, clock pins under 50 ps), but setup fails by
128.9 ps on one path: the ECO split ``net3597``, which repair could not mend, by a copy of its driver ``place3603``
fed from the same flop, so the flop's QN now drives both copies (38.3 fF, 504.5 ps of slew, 209 ps)::

    u_release_ptr/geometry_tag[1]$_DFFE_PP_/QN   fanout 3   38.3 fF   slew 504.5   209.0 ps
    place3603/Y (BUFx6f)                                                          72.4 ps
    ...
    u_release_ptr/frame_keep[1]$_DFFE_PP_/D                                       slack -128.9 ps

The ECO is therefore not in the chain (``FINAL_INPUT`` reads the filled route), and the slice's final database is
S5's route before the ECO. The split should take its copy's input from the driver's own input, which it does not.
