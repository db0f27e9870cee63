==========================================
The top's clock tree in SLVT, and its ECO (T8)
==========================================

Run T8 takes T7's placement (stages up to repair are T7's) and builds the top's clock tree below the taps, the end
regions' gate branches included, from SLVT buffers instead of LVT. Its delay pads stay LVT. It then routes, runs
the routed ECO and streams the GDS. The tree stage read the slice budget of S5 (169.8 ps at SS, 111.5 ps at FF),
which S6 keeps within 0.2 ps (169.6 and 111.4 ps before its ECO).

Clock tree
==========

In T7 the end regions' trees took 173 to 198 ps below taps that the trunk reaches 50 to 90 ps after the pair taps,
and their registers arrived after the slices' 579 ps. The tree stage's estimate, group means at SS:

=============== ============ ============
Group           T7 (LVT)     T8 (SLVT)
=============== ============ ============
west            594.2 ps     576.2 ps
west_gates      615.0 ps     595.0 ps
east            609.6 ps     587.8 ps
east_gates      619.8 ps     597.2 ps
pairs 0 to 3    568.8-581.4  572.1-581.2
target          579.0 ps     578.7 ps
=============== ============ ============

After routing, on the final stage's own extraction (top registers only, SS)::

    flow: clock arrival slow   flop   11168    573.8    534.5    599.6     65.0     15.9

against 531.1 to 622.4 ps (skew 91.3 ps) in T7. The hold buffers after global route fell from 6,474 (4.09%) to
6,083 (3.85%).

The trunk still runs from the west edge to the die's centre and splits there, and the pairs lie off centre
(the west region is 30.7 um wide, the east one 58.2 um), so the slice clock pins of pairs 2 and 3 arrive about
20 ps before those of pairs 0 and 1 (398.2 against 420.4 ps at the tree stage). Splitting the trunk between pairs
1 and 2 is the next step for the trunk; it is not tried.

Route and final
===============

The detailed router took 86 minutes on 8 threads and left no violation. The final stage, both corners in one
session::

    flow: 6_final slow setup WNS -2.9 ps TNS -6.6 ps, hold WNS -29.9 ps
    flow: 76821 cells of 11808.7 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.5% utilization

The two-corner hold figures include the false ``reg_clk`` latency and the free test inputs, as in T7.

Routed ECO
==========

The ECO stage read T8's filled route with its own extraction. Its repair, before routing (setup at SS, hold at FF
with the register clock set aside)::

    flow: 5_4_eco_before slow setup WNS -2.9 ps TNS -6.6 ps, hold WNS 26.7 ps
    flow: 5_4_eco_before fast setup WNS 184.4 ps TNS 0.0 ps, hold WNS -1.6 ps
    flow: 5_4_eco_before slow 135 pins over 300.0 ps, worst 1088.5 ps at u_slice_5/scan_in[1]
    flow: 5_4_eco_repaired slow setup WNS 10.3 ps TNS 0.0 ps, hold WNS 25.2 ps
    flow: 5_4_eco_repaired fast setup WNS 190.5 ps TNS 0.0 ps, hold WNS 10.0 ps
    flow: 5_4_eco_repaired slow 4 pins over 300.0 ps, worst 349.9 ps at eco_split_2/A

It resized 154 clock buffers, among them the leaf drivers of every register later than 590 ps, and left 16 alone,
those within 3 um of a fence edge among them. Its first run had resized two gate-branch buffers at the west fence's
edge, which then found no room inside the fence (FLW-0171). The two long single-load nets ``stage_ring[2]`` and
``[6]`` got a repeater halfway, whose input still reads 349.9 ps on the estimate.

The route did not complete. Its first run stopped on a pin without access (DRT-1231 at the SE pin of
``u_ar_arb/g_queue[4].g_entry[2].value[28]``), and the second, which routed that instance's nets again, was stopped
to leave the machine to the sign-off runs. The top's final stage therefore reads the filled route, and the ECO's
figures above are estimates on the extracted input, not routed results.

The stage read the slice's views of S6 before its own ECO was tried (a copy of them, given on make's command line),
which are the views that S6's final database has.

Sign-off
========

The recorded sign-off run of T8 (the filled route, slices of S6) ends SIGNOFF FAIL with 23 checks passing. Its
real misses::

    FAIL  slack        setup/func/SS: -0.006004 ns, rel_tready to u_drr/grant_q[8]$_SDFF_PP0_/D; 11 of 25095
                       endpoints miss, by 0.03021 ns in all
                       hold/func/FF and hold/shift/FF: -0.001642 ns, u_rel_pad_3/out_data[174]$_DFF_P_/QN to
                       u_rel_fifo/g_entry[5].value[171]$_DFF_P_/SI; 2 endpoints miss
    FAIL  electrical   slew/func/SS: 25 pins over; worst u_rel_fifo/_11280_/C2 0.8178 ns (at most 0.32)
    FAIL  drc          rule/M4.W.3: 572 markers, every one over an SRAM inside a slice
    PASS  lvs, macros, grid, placement, parasitics, corners, power, crossings, equiv, gatesim, bench, coverage,
          mutants, rtl, design, structure, size

The M6.W.3 and M7.W.3 markers of T6 at the clock pin are gone (trunk rule and pin at five times the minimum
width), and LVS passes again now that the SRAMs stay empty cells in both levels' streams. The M4.W.3 markers are
the slices' vias onto the SRAMs' M4 supply bars, which the top's drc reads without the SRAMs that the slice's own
drc takes as black boxes; ``check-drc-sram`` finds all 572 over SRAM footprints, and fails on a marker moved off
them and on a rule without markers.

The run also failed on pending rows of T6 that nothing failed under any more (IR, clock pin slew, port buffers,
shift hold at SS and TT, M6.W.3 and M7.W.3); they are removed since. The levels check is open, because the
slice's run (S6) ends SIGNOFF OPEN. IR: 1.40% on VDD and 1.44% on VSS, summed with the slice's by ``check-ir-sum``
to 1.74% and 1.81% against 3%.
