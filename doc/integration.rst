========================
Enschede-ROB integration
========================

Enschede-ROB is delivered as one hard block, a strip of 933.1 x 186.8 um (4.994:1) that contains eight slice
partitions of 201.5 x 56.2 um and 32 SRAM macros. It reads frames for the USB4 transmit path from memory through a
256-bit AXI4 read master, and hands them in order to the frame builder on a 256-bit AXI4-Stream. These notes give
what you need to place it and connect it in the SoC. The ports and registers are specified in the interface
document. The outlines are measured on the floorplans of run T7 (top) and run S5 (slice), and each measured figure
below names the run and the stage that it comes from.

Clocks
======

Drive ``core_clk`` at 1.125 GHz into the pin at the middle of the west edge. The block builds its own trunk and
tree from that pin. Its insertion delay is at most 595 ps at the slow corner, and you should balance the SoC's
clock to the block's neighbours against the figure in the delivered Liberty model. The measured figures are given
under Clock structure below.

The AXI4-Lite port runs on ``reg_clk``, which is ``core_clk`` divided by two inside the block. Clock your AXI4-Lite
master from ``core_clk`` with ``reg_clk_phase`` as its clock enable, or from a divided clock that you align to
``reg_clk_phase``. ``reg_clk_phase`` is 1 in the core cycle that ends with a ``reg_clk`` rising edge, and it is a
``core_clk`` output with the 45% budget of the east interfaces. The AXI4-Lite inputs and outputs have 50% of the
``reg_clk`` period (889 ps).

In scan shift, drive the scan clock (200 MHz) into ``core_clk``. There are no asynchronous clocks.

Resets
======

Both reset pins are active low and may be asserted at any time. The block synchronizes them itself.

============ ============================================= ==================================================
Pin          Minimum assertion                             Resets with it
============ ============================================= ==================================================
core_rst_n   12 ``core_clk`` cycles                        descriptor engine, fabric path, frame builder
reg_rst_n    4 ``reg_clk`` edges (8 ``core_clk`` cycles)   the AXI4-Lite master
============ ============================================= ==================================================

The core reset is the reset of every ``core_clk`` interface of the block. Assert it together with the descriptor
engine, the fabric path that serves the block, and the frame builder, because frames accepted before it and reads
outstanding at it are dropped. The register reset resets the registers only, and traffic continues with their
reset values.

``reg_clk`` is stopped while both resets are asserted. If you assert both and release ``core_rst_n`` first, keep
``reg_rst_n`` asserted for at least 11 ``core_clk`` cycles after you release ``core_rst_n``, so that it covers the
first four ``reg_clk`` edges after the restart.

The core ports open 9 edges after ``core_rst_n`` is deasserted: the readies are 1 from the cycle after the 9th
rising edge of ``core_clk`` at which the pin is sampled high, and the 10th is the first that can transfer. The
first such edge comes within one cycle of the release, or two if the release misses the synchronizers' setup. The
AXI4-Lite port opens from the 2nd ``reg_clk`` edge at which ``reg_rst_n`` is sampled high and first transfers at
the 3rd. Until then every ready and every valid of that domain is 0.

Descriptor engine
=================

The frame request port is credit based, with two credits per ring. After each core reset the descriptor engine
holds two credits for each of the 32 rings. It may send a request for ring r only while it holds a credit for r,
spends one per request and regains one for each ``req_credit_valid`` pulse that names r. A request without a
credit is a protocol violation that stalls ``req_ready`` for every ring and leaves the credit count wrong until the
next core reset. A ring whose RING_ENABLE bit is 0 keeps its two frames queued and returns no credit, which holds
up no other ring.

Frame lengths are 1 to 4096 bytes at any byte address. A frame may cross any address boundary, since the block
reads aligned 64-byte blocks that never cross a 4 KB boundary.

Fabric
======

The AXI4 read master issues reads of one 64-byte block each (ARLEN = 1, ARSIZE = 5, ARBURST = INCR), with a 9-bit
ID that is unique among the outstanding reads. Up to 512 reads can be outstanding, at most 64 for each slice.
The fabric must meet these rules:

* Reads may return in any order.
* Beats of different IDs may be interleaved at any beat.
* Each read returns exactly two beats, beat 0 first, with RLAST on beat 1.
* RRESP other than OKAY is allowed on any beat. The block marks the frame with TUSER on its TLAST beat.
* RREADY is 1 whenever the block is out of reset, so the fabric cannot rely on back-pressure and need not store
  read data for the block.

The AR channel carries no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER. Tie them at the fabric to the values
that the SoC uses for device-initiated reads of transmit buffers. The release rate of 240 Gb/s assumes a fabric
latency of at most 1 us per read with the workload of the specification.

Frame builder
=============

The release stream interleaves rings at any beat. Sort the beats by TDEST (ring). Within a ring, frames arrive in
request order and each frame is packed from byte 0, with TKEEP contiguous from lane 0. TUSER = 1 on a TLAST beat
means that a read of the frame failed and that the frame's data are not valid. The frame builder may hold TREADY
low at any time.

Floorplan placement
===================

Place the block as a horizontal strip between the GPU to the north and the display engine to the south. Its long
edges have no signal pins. The signal pins are on the short edges, on M4 and
M6:

========= ==================================================================================== =====
Edge      Pins                                                                                 Count
========= ==================================================================================== =====
West      ``core_clk``, ``core_rst_n``, ``m_axi_*``, ``scan_en``, ``test_mode``,               414
          ``scan_in`` and ``scan_out`` of chains 0 to 31, 64 and 65
East      ``req_*``, ``rel_*``, ``s_axil_*``, ``reg_rst_n``, ``reg_clk_phase``,                549
          ``scan_in`` and ``scan_out`` of chains 32 to 63 and 66 to 68
========= ==================================================================================== =====

Put the fabric stop that serves the block next to the west edge, since the AXI4 read ports have a 40% budget (356
ps) that assumes an adjacent stop. Put the descriptor engine, the frame builder and the register master near the
east edge. The block routes signals on M1 to M7 and uses M8 and M9 for power, so no SoC signal can route over it.

The floorplan of run T7 gives the die as 933.1 x 186.8 um, with a core of 930.5 x 184.7 um inside margins of 1.3 um
at the short edges and 1.1 um at the long ones. From west to east the core holds the west region, the four slice
pairs with a channel of 11.9 um between pairs, and the east region. From south to north it holds a row of south
slices, the spine band of 72.4 um and a row of north slices. The slices face the band with their pin edges, so the
north slices are mirrored (MX).

============== ============================ ===============================================================
Region         From the west edge (um)      Contents
============== ============================ ===============================================================
West region    1.3 to 30.9                  completion router, AR arbiter, reset synchronizers, clock entry
Pair 0         32.0 to 233.4                slices 0 (south, R0) and 1 (north, MX), stations of pair 0
Pair 1         245.4 to 446.9               slices 2 and 3, stations of pair 1
Pair 2         458.8 to 660.3               slices 4 and 5, stations and pad registers of pair 2,
                                            mid-strip registers
Pair 3         672.2 to 873.7               slices 6 and 7, stations and pad registers of pair 3
East region    874.7 to 931.8               frame requests, DRR, release FIFO and output, registers,
                                            register clock gate
============== ============================ ===============================================================

The slice of run S5 is 201.5 x 56.2 um (core 199.3 x 54.0 um, 200 rows) at 53% utilization of its synthesized cells
and SRAMs. Its four SRAMs stand against its outer edge in two mirrored pairs, and all its pins are on the
spine-facing edge, with the clock pin at the middle. The previous pass (runs S4 and T6) had a slice of 181.9 x 62.1
um and a die of 849.1 x 197.1 um (4.31:1). Its spine band took the height that its wiring needed, and the strip was
therefore not 5:1.

Power
=====

The block expects its supply from the SoC bumps, VDD and VSS each on a 50 um grid, with each bump over a pad
footprint of about 16 um on the block's M9 straps: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um from the block's origin. The static IR drop limit of 3% per rail, 2.5% at the top level and
0.5% in each slice, applies against that feed, and is met against it: the top's recorded sign-off (T14) reads
0.50% on VDD and 0.61% on VSS fed at the bumps, and with the slice's 0.34% and 0.37% the rails sum to 0.84% and
0.98% (the project's IR sum check, F8). If the SoC feeds the block in another way, the IR analysis of the block must be repeated with that feed. The planning
figure for power density is 1.3 to 2 W/mm2, about 230 to 350 mW over the die of 0.174 mm2, of which the SRAMs take
4 mW each (128 mW) at full rate. A figure from the workload activity will replace it.

Test
====

The block has 69 scan chains, all shifted at 200 MHz on ``core_clk``:

======================= ===== ============= ====================
Chains                  Count Clock domain  ``scan_in`` index
======================= ===== ============= ====================
slice s, chain c        64    ``core_clk``  8s + c
top                     4     ``core_clk``  64 to 67
top register domain     1     ``reg_clk``   68
======================= ===== ============= ====================

Hold ``test_mode`` at 1 for the whole scan test, so that the register clock gate stays open and the register
domain shifts with the core clock, and at 0 in functional operation. ``scan_en`` selects shift. Chain lengths come
from the stitched netlist delivered with the block.

Clock structure
===============

Both levels build their own trees, and the top balances its registers to the slices. Each figure in this section
is marked with its run and stage. A placement estimate takes its wire parasitics from the placement, and the tables
mark it as an estimate. A routed figure is extracted from the routed layout. SS is the kit's slow corner
(0.63 V, 100 C) and FF its fast corner (0.77 V, 0 C). The SRAMs have a typical view only, so every figure at their
clock pins is an estimate.

Trunk
-----

``core_clk`` enters on M6 at the middle of the west edge. A trunk of BUFx16f SLVT buffers, no more than 110 um
apart, runs east along the spine to the split point. From there a tree runs to the middle of each half (x = 239.4
and 666.2 um), and from each middle to the taps of its two pairs and to the tap of its end region. Up to run T9b
the split lay at the centre of the strip (x = 466.6 um). The pairs sit west of the centre, so the west leg was
227 um long and took 3 buffers against the east leg's 2, and the west taps arrived about 20 ps after the east ones.
From run T10 the split lies midway between the two half points (x = 452.8 um), both legs are 213 um long with 2
buffers each, and the trunk has 19 buffers: 5 up to the split, 2 to each middle, 1 to each pair tap and 3 to each
end tap. The mid-strip registers then hang on the tap of pair 1, the pair nearer the split.

======== ============ =========================== ================== ================== ==================
Tap      x (um)       Clock pins below the tap    Arrival, T10 (ps)  Arrival, T7 to T9b Arrival, T6 (ps)
======== ============ =========================== ================== ================== ==================
West     16.1         470                         416.7              436.9              376.1
Pair 0   132.7        766                         348.5              368.9              333.7
Pair 1   346.1        999 (T7 to T9b: 692)        346.7              366.8              330.4
Pair 2   559.5        919 (T7 to T9b: 1,226)      345.5              345.3              323.3
Pair 3   772.9        845                         347.2              346.8              327.0
East     903.3        1,740                       416.9              416.5              371.1
======== ============ =========================== ================== ================== ==================

The arrivals are at the input of each tap's last buffer, from the trunk stage's own report. They are placement
estimates with the trunk's wires taken on M6, the later of the two corners (SS), before the loads below the taps
are buffered. T6 had the same structure on its 849.1 um strip. The wider strip adds 20 to 36 ps at the pair taps
and 45 to 61 ps at the end taps.

The trunk was planned on M6 at five times the minimum width and twice the spacing (the rule ``clock_trunk``), with
M7 for short legs only. That rule defines its width on M6 and M7 alone, so the trunk takes the minimum width on
every other layer, and the router may use M4 to M7 for clock nets. In the routed DEF of run T6, whose rule was
twice the minimum width, the 13 nets of the rule ran 1,318 um on M4 and 34 um on M3 and M5, all at the minimum
width. Only the 106 um from the clock pin to the first buffer ran on M6 at the rule's width. ``clock_trunk_2_net``,
for one, has 105.3 um of M4, 1.1 um of M3 and 0.2 um of M5. Run T7 uses the same layers with a rule of five times
the minimum width, so it can route the trunk the same way. Its routed layers are not measured yet. The four pair
tap nets are routed without the rule in both runs, because they cross the spine band where the release buses meet
and held global routing in overflow at double width.

Branches of the top
-------------------

Each pair tap drives both slices' clock pins, which face each other across the band, and a branch for the pair's
spine stations. The mid-strip registers hang on the tap of the pair nearer the split (pair 2 up to T9b, pair 1 from
T10). The registers of every tap go on a branch of their own, rooted at a BUFx12f SLVT buffer next to the tap. The
tree below each root is built by the tree builder from SLVT buffers (BUFx4 to BUFx12f) over clusters of up to 20
registers within 20 um. Each branch is then delayed by BUFx4 LVT pads ahead of its root until its mean arrival at SS
meets the slices' arrival (the mean slice pin arrival plus the partition budget, 578.7 ps in T8). Pads can only add
delay, so a branch that starts later than that target stays late. T7 built the same trees from LVT buffers, and its
end regions arrived 15 to 41 ps after the target; in SLVT they arrive up to 18.5 ps after it (both at the tree
stage).

In the end regions the clock gates leave the register branch. The 64 gates of the AR arbiter in the west region and
the 7 of the release FIFO in the east region are sorted along their fence in clusters of 8. Each cluster is driven
by a BUFx16f SLVT at its centre, and the cluster buffers hang on one BUFx16f root that is fed from the net ahead of
the tap's last buffer, one trunk buffer earlier than the registers. The east region's seven gates are one cluster
on the root alone.

The clock tree stage places these buffers at the centre of their gates as the gates stand before the tree, and the
tree builder then moves each gate to the centre of its registers. In T10 that left the east root 35 um north of its
seven gates and the west cluster buffers 18 to 27 um from theirs. The gate branch round on the routed ECO
(``make LEVEL=rob_top gate-roots``) moves each cluster buffer and then each root to the centre of the pins that it
drives, legalizes them and routes their nets again; the hold round then repairs on its extracted result. That is
the flow of release 1.0 (T11). After the release, the clock tree stage itself places the buffers again at their
gates once the tree builder has moved them, ahead of legalization (T12: the east root moved 35.3 um, the west
cluster buffers 13.8 to 23.7 um), so that the gate branch round finds them in place.

The register clock is made at the east end. The gate of ``rob_clk_div`` (``u_clk_div.u_gate.u_icg``) is placed
beside the east tap, 2 um east of it on the spine's centre line. It is fed from that tap through two pads and is
enabled on every second cycle. Its 561 registers (``rob_regs``) are on a tree below the gate. The same target
applies to them.

Slice
-----

The slice's tree of runs S5 and S6 is built from SLVT buffers, which brought its mean latency at SS from 202.2 ps (S4, LVT
buffers) to 168.2 ps at the clock tree stage. The tree builder builds an H-tree from the clock pin over the 4,970
register clock pins (root BUFx12, then BUFx4 to BUFx12) in clusters of up to 20 registers within 20 um, with 292
buffers and five on every path.

The eight SRAM clock pins are taken off the clock net before the tree is built, because a macro tree of their own
would arrive apart from the registers and turn into hold misses on the SRAM address and data paths. The two clock
pins of each SRAM are then hung on a buffer of their own, placed beside the pins in the logic column. The buffer is
fed from one or two levels above the nearest leaf buffer, with the size that brings the pins closest to the
registers' mean arrival at SS. In S5 all four are BUFx6f fed two levels up, 6.4 to 10.7 ps ahead of the mean (clock
tree stage, placement estimate).

In S5 and S6 the global route took the tree nets beside SRAM 1 round the SRAM (their buffers sat on the pin-side
edge of its halo, and only M6 crosses an SRAM east to west), so the registers below them arrived late (222.3 ps at
SS in S6 against 179.5 ps at the clock tree stage). From S7 the tree stage moves each buffer within 4 um of a halo
to the side of the SRAM where most of its loads lie, and the global-route stage holds the tree's cells and the
registers in place while it legalizes, so that the tree nets keep the first route's guides. S7's latest sink is
190.9 ps at SS. Its routed ECO resizes the drivers of clock pins over 50 ps at TT (one leaf and three SRAM clock
buffers, to BUFx16f), which brings the SRAM clock pins to 15.8 ps before the registers' mean (runs/slice_s7.rst).

Insertion and skew
------------------

======================================== ================ ================ ===== ==========================
Figure (ps)                              SS               FF               Limit Run and stage
======================================== ================ ================ ===== ==========================
Slice, pin to registers, mean            168.2            107.6                  S5 clock tree, estimate
Slice, pin to registers, range           155.8 to 179.5   97.2 to 116.0          S5 clock tree, estimate
Slice, pin to registers, mean            169.8            111.5                  S5 routed, before ECO
Slice, pin to registers, range           149.6 to 221.8   94.6 to 159.3          S5 routed, before ECO
Slice, pin to SRAM clock pins            151.8 to 159.6   91.0 to 97.3           S5 routed, before ECO
Top, slice clock pins                    398.2 to 421.0   291.0 to 307.1         T7 clock tree, estimate
Top, slices flat (pin plus budget)       568.0 to 590.8   402.5 to 418.6         T7 clock tree, estimate
Top, pair branches (stations)            559.4 to 592.6   384.4 to 410.1         T7 clock tree, estimate
Top, end regions, registers and gates    590.1 to 626.6   416.6 to 441.6         T7 clock tree, estimate
Top, ``reg_clk`` registers               572.0 to 589.5   not valid        714   T7 clock tree, estimate
Core insertion, flat, every sink         547.8 to 642.8   382.0 to 466.4   595   T7 estimate, S5 routed
Core skew, flat                          95.0             84.4             100   T7 estimate, S5 routed
Slice, pin to registers, mean            169.6            111.4                  S6 routed
Slice, pin to registers, range           149.3 to 222.3   94.4 to 159.5          S6 routed
Slice, pin to SRAM clock pins            152.5 to 159.3   91.4 to 97.1           S6 routed
Top, slice clock pins                    374.4 to 411.2   280.1 to 309.3         T8 routed
Top, own registers                       534.5 to 599.6   not valid        595   T8 routed
Top, own registers, skew                 65.0             not valid        100   T8 routed
Core insertion, flat                     514.4 to 625.3   368.5 to 466.8   595   F3 (T8 with S6)
Core skew, flat                          110.9            98.3             100   F3 (T8 with S6)
Slice, pin to registers, mean            169.0            109.4                  S7 routed, ECO
Slice, pin to registers, range           150.6 to 190.9   93.2 to 125.5          S7 routed, ECO
Slice, pin to SRAM clock pins            143.7 to 168.9   93.2 to 105.3          S7 routed, ECO
Top, slice clock pins                    375.4 to 416.7   280.6 to 313.8         T9b routed, ECO
Top, own registers                       539.1 to 607.8   not valid        595   T9b routed, ECO
Top, own registers, skew                 68.7             not valid        100   T9b routed, ECO
Core insertion, flat                     509.6 to 607.8   370.8 to 447.6   595   F4 (T9b with S7)
Core skew, flat                          98.2             76.8             100   F4 (T9b with S7)
Top, slice clock pins                    371.2 to 379.0   276.2 to 284.6         T10 routed, hold round
Top, own registers                       523.7 to 599.7   not valid        595   T10 routed, hold round
Top, own registers, skew                 76.0             not valid        100   T10 routed, hold round
Core insertion, flat                     505.6 to 599.7   366.5 to 446.3   595   F5 (T10 with S7)
Core skew, flat                          94.1             79.8             100   F5 (T10 with S7)
Register clock insertion, flat           637.4            453.7            714   F5 (T10 with S7)
Core insertion, flat                     505.7 to 569.2   366.6 to 418.9   595   F6p (T11 with S7), flow extraction
Core skew, flat                          63.4             52.3             100   F6p (T11 with S7), flow extraction
Register clock insertion, flat           624.0            441.8            714   F6p (T11 with S7), flow extraction
Core insertion, flat                     505.7 to 569.2   366.6 to 418.9   595   F6 (T11 with S7), sign-off
Core skew, flat                          63.4             52.3             100   F6 (T11 with S7), sign-off
Register clock insertion, flat           624.0            441.8            714   F6 (T11 with S7), sign-off
======================================== ================ ================ ===== ==========================

Routed figures are extracted. "Before ECO" is the routed slice ahead of its ECO stage. T8's routed figures come
from its final stage, which loads both corners in one session, so its FF figures over the top's registers include
the ``reg_clk`` registers at a false latency and are not given. T8's slice pins spread over 36.8 ps at SS, because
the trunk splits at the die's centre while the pairs lie off it (the west region is narrower than the east one):
the slices of pairs 2 and 3 are clocked about 20 ps before those of pairs 0 and 1, so at the top the instances do
not keep the 15 ps tolerance between them. Adding the slice's routed range to its pins, the flat core insertion of
T8 reaches about 411.2 + 222.3 = 633.5 ps at SS over the slices' detoured leaves, and 599.6 ps over the top's own
registers.

With S7's slices, whose leaves no longer detour, the flat run F4 (T9b with S7) reads a core skew of 98.2 ps at SS,
inside the limit, and a core insertion of up to 607.8 ps, over it. The latest sinks are the top's own registers in
the end regions (T9b's ECO resized leaf drivers but did not bring them in), and the slices of pairs 0 and 1 still
arrive about 30 ps after those of pairs 2 and 3. Both come from the trunk, which is to split between pairs 1 and 2
and reach the end taps earlier; that means building the top again from its trunk stage.

T10 is that rebuild, with the trunk split midway between the half points. Its slices' clock pins lie within 7.8 ps
of each other at SS (T9b: 41.3 ps), flat skew is 94.1 ps, and the flat core insertion falls to 599.7 ps (F5), still
4.7 ps over the limit. The latest sinks are now the release FIFO's gated entries in the east end region: their
branch leaves the east tap through the gates' buffer, whose seven gates lie far apart (66.4 ps at SS), then the
clock gate (53.4 ps) and three tree levels, and arrives about 20 ps after the region's free registers. Feeding the
gate branches one trunk buffer earlier made them no earlier at the clock tree stage's estimate (trial T10g);
collapsing the first tree level after each gate, the other fix in view, needs a rebuild from the clock tree stage
(see the record of run T10).

The cause turned out to be the placement of the gate branches' buffers (see "Branches of the top"): T10's seven
east gates lie within 5 um of each other, and their root stood 35 um away. T11, the top of the release run R1, moves
the buffers to their gates in the gate branch round, and its flat check on the flow's extraction (F6p) reads a core
insertion of 569.2 ps at SS and a skew of 63.4 ps. On T11's sign-off data (F6, release 1.0) the flat check reads
the same figures and passes (see the record of run R1).

The flat rows of T7 add the slice's routed range before its ECO to each slice's pin arrival, as the top's clock tree
stage reports them. The FF skew leaves out the ``reg_clk`` registers. With both corners in one session their
generated clock takes the slow corner's latency up to its gate, so the stage reads them at 535.0 to 545.4 ps at FF,
which is not a real arrival. At the placement estimate, T7 is over the 595 ps limit in two places: the latest sinks
of the slices (642.8 ps), which the slice's ECO is to bring in, and the end regions (up to 626.6 ps in the east
gates). The end taps arrive about 70 ps after their neighbouring pair taps (436.9 and 416.5 ps), and no pad can make
a branch earlier. T7's routed top registers then arrived at up to 622.4 ps at SS, and T8's, with the trees in SLVT,
at up to 599.6 ps. In the previous pass
the end regions also read late at the placement estimate (east gates up to 603.2 ps in T6), and the flat check on
extracted parasitics (run F2, top T6 with slice S4) gave:

======================================== ================ ================ =====
Figure (ps), run F2                      SS               FF               Limit
======================================== ================ ================ =====
Core insertion, 50,431 sinks             515.0 to 590.4   355.1 to 421.4   595
Core skew                                75.5             66.3             100
``reg_clk`` insertion, latest            643.5            447.8            714
Slice instances against the budget       -7.7 to -11.8    -1.6 to -4.5     15
======================================== ================ ================ =====

Partition budget
================

The partition clock-latency budget is the slice's mean clock arrival over its registers, counted from its clock
pin. The top delays each of its register branches to the slices' pin arrival plus this figure, and each slice
instance's own flat figure must lie within 15 ps of it, the specification's tolerance.

====== ========== =================== =================== ==========================
Corner Budget     Registers (4,970)   SRAM clock pins (8) Run and stage
====== ========== =================== =================== ==========================
SS     169.8 ps   149.6 to 221.8 ps   151.8 to 159.6 ps   S5 routed, before ECO
FF     111.5 ps   94.6 to 159.3 ps    91.0 to 97.3 ps     S5 routed, before ECO
SS     169.6 ps   149.3 to 222.3 ps   152.5 to 159.3 ps   S6 routed
FF     111.4 ps   94.4 to 159.5 ps    91.4 to 97.1 ps     S6 routed
SS     169.0 ps   150.6 to 190.9 ps   143.7 to 168.9 ps   S7 routed, ECO
FF     109.4 ps   93.2 to 125.5 ps    93.2 to 105.3 ps    S7 routed, ECO
====== ========== =================== =================== ==========================

Tolerance of each instance's flat figure: 15 ps at both corners.

The figures come from the final stage of each slice run, which reads its own extraction before it measures. The tops
of runs T7 to T9 were balanced against S5's figures (their clock tree stages read 169.8 ps and 111.5 ps), which S6
keeps within 0.2 ps and S7 within 0.8 and 2.1 ps. Flat, the instances of T8 with S6 lay 8.5 to 10.5 ps under S6's
budget at SS (run F3), those of T9b with S7 lay 8.9 to 10.9 ps under S7's budget at SS and 2.9 to 4.5 ps under
it at FF (run F4), and those of T10 with S7 lie 7.2 to 10.7 ps under it at SS and 1.8 to 4.4 ps at FF (run F5), as do those of T11
with S7, the release 1.0 design (run F6). In
the previous pass
(budget 197.0 ps at SS and 116.4 ps at FF from S4) the instances lay 7.7 to 11.8 ps under the budget at SS and 1.6
to 4.5 ps under it at FF. Expect them under the budget by about that much, because the budget includes the delay
of the driving cell that the slice's constraints put on its clock port (11.7 ps at SS, 6.2 ps at FF in run F1),
while the flat figure starts at the pin.

Port budgets
------------

Every slice input is registered at the port and every slice output comes from a register. The port budgets count
from the slice's mean register clock arrival, and the sign-off configuration of the slice holds its constraints to
them. One budget applies to every port of a mode, at both corners, with a BUFx4 (RVT) driving every input and
10 fF on every output. The inputs are ``cpl_*``, ``frq_*``, ``gnt_*``, ``rdq_credit``, ``ring_enable``, ``rst``,
``test_mode`` and ``scan_*``, and the outputs are ``rdq_*``, ``frq_credit``, ``crd_*``, ``rls_*`` and ``scan_out``.

===== ========= ============ ================ ============== ================ ==============
Mode  Corner    Ports        Input max        Input min      Output max       Output min
===== ========= ============ ================ ============== ================ ==============
func  SS, FF    all but clk  533 ps (60%)     -15 ps (-1.7%) 578 ps (65%)     -40 ps (-4.5%)
shift SS, FF    all but clk  2,000 ps (40%)   -15 ps (-0.3%) 2,000 ps (40%)   -40 ps (-0.8%)
===== ========= ============ ================ ============== ================ ==============

The percentages are of the mode's clock period, 888.9 ps in the functional mode and 5.0 ns in shift.

Between a slice port and its spine station the top has one unregistered hop of up to about 400 um, about 300 ps at
SS with repeaters, so the outside of the slice takes the larger share. The maximum delays are derived as follows:

=========================================== ============ ==========================================
Path outside the slice, functional, SS      Time         Note
=========================================== ============ ==========================================
Station clock arrival against the budget    15 ps        latency tolerance
Station clock to output                     about 90 ps  DFFHQNx1 into a few fF
Hop of up to 400 um                         about 300 ps
Input, needed outside                       about 405 ps
Input max delay                             533 ps       60%, leaves 356 ps inside the slice
Output, needed outside                      about 345 ps hop, station setup (about 30 ps), tolerance
Output max delay                            578 ps       65%, leaves 311 ps inside the slice
=========================================== ============ ==========================================

Inside the slice the share covers the pin-to-register wire and buffer, setup or clock to output, 27 ps of
uncertainty and the 5% derate. In the shift mode the maximum delays are 40% of the 5.0 ns period.

Hold across the partition edge is fixed inside the slice. The minimum input delay is the earliest launch from a
spine station: the station's clock arrival against the slice's clock pin plus the budget, plus the station's
shortest clock to output and wire, less the 15 ps latency tolerance, less the top's own station skew, and less 6 ps
for the difference between flat and partition-alone hold. A clock to output of 27 ps at FF less 41 ps of allowances
(15 ps, about 20 ps of station skew and 6 ps) gives -14 ps, which is set as -15 ps. The minimum output delay is
taken the same way from the latest station arrival and the station's hold requirement: the slice holds its outputs
40 ps past the edge for a station clocked up to 41 ps after the slice's registers, less the shortest hop, which
gives -40 ps. The shift mode keeps the functional minimum delays, because the stations and their clock arrivals do
not change.

The minimum delays were set from these allowances before the top was laid out, and were last checked against
measured stations in the flat timing of run F2 (top T6 with slice S4), where every slice instance meets hold
(+11.2 ps at FF). They have not been derived again for the 5:1 strip. At T7's clock tree stage (placement
estimate) the registers of each pair's branch arrive at most 31.9 ps ahead of that pair's slices (pin plus budget,
pair 0 at FF) and at most 24.6 ps after them (pair 2 at SS), inside the 41 ps that the allowances cover. On the
routed strip, flat timing of T9b with S7 (run F4) reads every slice instance exactly as the slice alone (hold
+1.1 ps at FF, +25.4 ps at SS, in both modes), and the top's functional hold at +0.4 ps at FF; that of T10 with S7
(run F5) reads the slices the same way and the top's functional hold at +1.9 ps at FF, and that of T11 with S7
(run F6, release 1.0) the slices the same way again, the top's functional hold at +2.2 ps and its shift hold at
+1.2 ps at FF.

Hand-off views
==============

The block is handed over as the views of both levels, written from each level's final database. You place and
time the block with the views of ``rob_top``. The views of ``rob_slice`` are those that the top was built and
timed with, and you need them only for flat timing or to look inside a slice.

``make handoff`` writes them to ``build/handoff/rob_top/`` and ``build/handoff/rob_slice/``, and lists them in
``build/handoff/manifest.txt``. It reads the final files in ``build/flow/rob_slice`` and ``build/flow/rob_top`` and
never writes there: each view is either a copy of a final file or written in a session of its own that opens the
final database and never saves it. It runs no layout stage. When a final file is missing, it stops and names the
file, and you build that level first (``make LEVEL=rob_slice all-stages``, then ``make LEVEL=rob_top
all-stages``). A view is rebuilt only when its final file, script or constraints are newer than it. After a change
to a layout, rebuild the level's stage that the table names (``make LEVEL=rob_top gds``, for example) and then run
``make handoff`` again.

======== ======================= ==================================================== =====================
View     File                    Written by                                           Stage to rebuild
======== ======================= ==================================================== =====================
GDS      ``LEVEL.gds``           the level's gds stage, with the kit's cell layouts   ``gds``
                                 merged, copied
LEF      ``rob_slice.lef``       the slice's abstract stage, from its power grid      ``abstract``
                                 database, copied; the views stage checks that the
                                 final database gives the same abstract
LEF      ``rob_top.lef``         ``write_abstract_lef`` on the top's final database,  none
                                 with every layer in use blocked, in the hand-off
Liberty  ``LEVEL_CORNER.lib``    ``write_timing_model`` in the hand-off, one session  none
                                 for each corner, on the final database and its
                                 parasitics
Netlist  ``LEVEL.v``             the level's final stage, without physical-only       ``final``
                                 cells, copied
SPEF     ``LEVEL_CORNER.spef``   the final stage's extraction, one copy for each      ``final``
                                 corner
SDC      ``LEVEL.MODE.sdc``      the sign-off mode file (``func``, ``shift``), with   none
                                 its reference registers named on the final database
======== ======================= ==================================================== =====================

CORNER is ``slow``, ``typical`` or ``fast``, the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
With both levels built, ``make -j2 handoff HANDOFF_THREADS=1`` takes about 20 minutes, most of it in the sessions
that write and check the constraints of the top.

Abstracts
---------

The top's abstract blocks M1 to M9 over the whole block. Its 963 signal pins are on M4 and M6 of the short
edges, and VDD and VSS are on the M9 straps, where the bumps land. The slice's abstract is the one that the top
was built from, and you need it only with the slice's other views.

Parasitics
----------

The kit has one set of extraction rules and no RC corners, so the three SPEF files of a level hold the same
parasitics, and only the cell libraries differ between corners. The sign-off run's own extractions at SS, TT and
FF give the same parasitics as the final stage.

Timing models
-------------

Each model is written with only its own corner loaded, because with several corners loaded every model takes the
slow corner's clock to output. The constraints of the models (``flow/sdc/LEVEL.views.sdc``) only define the clocks,
propagated through the built tree. They set no driving cell, uncertainty or derate, so that you apply your own, and
so that a driving cell on the clock port is not counted into every arc. The scan enable and the test mode are left
free, so the models contain both the capture and the shift arcs. Every arc of the top's model is related to
``core_clk``, the AXI4-Lite port's too, because ``reg_clk`` is generated inside the block, and the model gives the
block's clock insertion delay as its ``max_clock_tree_path`` and ``min_clock_tree_path``. The top's model of each
corner reads the slice's model of that corner, written in the same way as the slice view that the top is built
with. The SRAMs have a typical view only, so figures that rest on them are estimates.

Constraints
-----------

The sign-off mode files source a file of procedures of the sign-off command, which choose as the reference of each
port budget the register nearest the clock's mean arrival. Each hand-off file names that register instead, and
propagates the clocks as those procedures do, so that it stands alone in any SDC reader. The register is chosen
with the slow and fast corners loaded together, whereas the sign-off command chooses it one corner at a time, so at
one corner the two choices can differ. Each file is read back on its own, and ``make handoff`` fails unless it
gives the same worst and total negative slack of setup and hold at both corners, and the same worst slack through
every port, as the mode file (to 0.01 ps).

Manifest
--------

The manifest lists each file with its size in bytes, the final database and the commit that it came from, its
SHA-256 and how it was made. The database does not record its commit, so you give it as ``HANDOFF_SLICE_COMMIT``
and ``HANDOFF_TOP_COMMIT``. Without them the manifest takes the checkout's own commit, with a ``+`` when the
checkout has local changes, which is right only when you built both layouts from this checkout unchanged.

To hand off other builds of the levels, name their folders, for example::

    make -j2 handoff HANDOFF_SLICE_DIR=build/flow/rob_slice_s4 HANDOFF_TOP_DIR=build/flow/rob_top_t6 \
      HANDOFF_OUT=build/handoff_s4_t6 HANDOFF_SLICE_COMMIT=1cc3a65 HANDOFF_TOP_COMMIT=bc2259f

``HANDOFF_OUT`` must lie under ``build/`` or outside the checkout, so that no view is ever committed.
``HANDOFF_THREADS`` (2 by default) sets the threads of each session. The layouts are not signed off yet, and the
README lists what is open.
