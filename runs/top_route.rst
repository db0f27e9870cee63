=======================================
Top clock gates, route and sign-off (T6)
=======================================

Run T6 took ``rob_top`` from its floorplan to GDS with the slice views of run S4. It differs from run T5 in the
branches of the end regions' clock gates, the bound on global routing and the functional mode's false path from
``scan_in``.

Clock tree
==========

In run T5 the west and east regions ended late (611.6 and 596.9 ps mean at SS against a target of 571.1 ps). Their
taps are the trunk's last, and on one branch with the ungated registers each gated register arrived a gate and a
subtree later than its neighbours. A clock path in the east region read, at SS::

    clock_tap_east_2                   BUFx16f   fo  3   417.6 ps
    clock_registers_east (root)        BUFx12f   fo  1   437.1 ps
    clkbuf_0 / clkbuf_1_0              BUFx12f   fo 2,3  472.6 ps
    u_rel_fifo/g_entry[0].u_gate       ICGx2     fo  1   500.2 ps
    three levels below the gate                          611.1 ps

Each end tap's clock gates now leave the register branch. They are sorted along the fence in clusters of eight, each
cluster on a BUFx16f at its centre, and the cluster buffers hang on one BUFx16f fed from the net ahead of the tap
buffer, one trunk buffer earlier than the registers. The pad loop then delays both branches to the target. Trials on
the placement of T5, with the S3 budget:

=============================================== ============== ============== ================
Gate branch                                     West gated     East gated     Top skew (SS)
=============================================== ============== ============== ================
on the register branch (T5)                     611.6          596.9          127.1
own branch, tree of the tree builder            605.0          609.6          not measured
own branch, one BUFx16f for all gates           651.4          595.7          not measured
clusters of 8, fed one trunk buffer earlier     575.8          588.8          77.1
the same with clusters of 30 registers          575.8          593.2          stopped
=============================================== ============== ============== ================

Means in ps at SS, placement parasitics. In run T6 (S4 budget of 197.0 ps, target 575.7 ps)::

    corner sinks         count     mean      min      max
    slow   west            406    579.7    570.2    596.6
    slow   west_gates     3072    575.8    561.9    587.3
    slow   pair0           764    573.1    564.2    579.1
    slow   pair1           690    565.8    560.3    570.8
    slow   pair2          1224    575.7    571.1    581.1
    slow   pair3           843    564.2    553.5    573.1
    slow   east           1732    573.2    559.1    586.5
    slow   east_gates     1876    588.8    577.4    603.2
    slow   gated           561    572.0    526.1    577.7
    slow   slices            8    575.7    568.1    583.2

The east gates stay 13 ps behind the target. Their seven gates each drive about 270 registers spread over 55 um of
the east region's height, through three buffer levels. The pads are BUFx4 of about 25 ps each, so a branch lands
within 12 ps of the target (pair 1 and pair 3 lie 10 to 11 ps early).

Repair against the tree::

    flow: 4_2_cts_before slow setup WNS -89.4 ps TNS -2810.5 ps, hold WNS -102.3 ps
    flow: 4_2_cts_repair slow setup WNS 8.4 ps TNS 0.0 ps, hold WNS 8.2 ps
    flow: 4_2_cts_repair fast setup WNS 206.0 ps TNS 0.0 ps, hold WNS -112.9 ps
    flow: 6341 hold buffers of 462.3 um2, 4.04% of 11454.0 um2 of cells

As in T5, the fast hold figure is on paths into ``reg_clk`` registers, whose generated clock takes the slow
corner's latency up to its divider when both corners share a session. Hold repair ran on those false misses too.
The run took 6,341 hold buffers against 4,468 in T5; how many of them serve only false misses was not counted.

Global route
============

The stage first ran with 30 congestion rounds. All 30 ended with overflow, after which the router dropped the
double-width rule of the pair 0 tap net and began another 30 rounds, so the stage was stopped after 45 minutes. The
trial of T5 had shown the same pattern, dropping the rule of the four pair tap nets one at a time. Those four nets
run from each pair tap to both slices' clock pins and the pair's branch roots, across the spine band where the
release buses meet. The stage now routes them at single width from the start, while the trunk keeps its rule, and
allows 15 rounds. It then routed without overflow in 8 minutes, pin access included.

The next run of the stage stopped in its first repair with EST-0104 (inconsistent parasitics state), as the T5 trial
had. It had made its tie and rule edits in the same session before routing, which the slice's stage never does.
Those edits are now a stage of their own (``5_0_ties``), and the route and repair run in a fresh session. The
stage then finished in 21 minutes::

    flow: global route left 0 tracks of overflow
    flow: routed at 482 s
    flow: 5_1_grt_before slow setup WNS -89.7 ps TNS -4546.8 ps, hold WNS -8.5 ps
    flow: 5_1_grt_before fast setup WNS 182.1 ps TNS 0.0 ps, hold WNS -116.3 ps
    flow: 5_1_grt slow setup WNS 10.1 ps TNS 0.0 ps, hold WNS 9.1 ps
    flow: 5_1_grt fast setup WNS 182.2 ps TNS 0.0 ps, hold WNS -105.2 ps
    flow: 6699 hold buffers of 488.4 um2, 4.24% of 11518.5 um2 of cells

Detailed route
==============

The detailed router took 78 minutes on 8 threads and left no violation::

    iteration             0       1      2     3    4    5    6    7
    violations       24,662   3,438  2,245    48   18   17   17    0
    flow: 0 routing violations
    flow: 5_2_route written at 4680 s

Final and GDS
=============

The fill stage first stopped with DPL-0050, since the top had fillers of the LVT flavour only and RVT cells need
their own implant in a gap; it now takes the fillers of all three flavours, as the slice does. The stream first read
the slice's LEF by a relative path, which the reader takes from the DEF's folder, so the slice became a dummy cell
and the four mirrored copies landed 62.1 um low; sign-off's lvs saw it (``u_slice_1 (rob_slice) is not at its place
in the GDS``). With every LEF named by absolute path, the mirrored copies sit at ``m0 x, 196.02 um``.

The final stage, both corners in one session, on its own extraction::

    flow: 6_final slow setup WNS -17.1 ps TNS -205.9 ps, hold WNS 3.6 ps
    flow: 6_final fast setup WNS 189.4 ps TNS 0.0 ps, hold WNS -87.9 ps
    flow: 6699 hold buffers of 488.4 um2, 4.24% of 11518.5 um2 of cells
    flow: clock arrival slow   flop   11168    555.9    518.2    590.4     72.2     11.8
    flow: 76491 cells of 11813.5 um2 and macros of 90354.0 um2 in a core of 165017.5 um2: 61.9% utilization

The top's own flops arrive between 518.2 and 590.4 ps at SS on extracted wires, inside the 595 ps limit that the
placement estimate had missed by 8 ps in the east gate branch.

Sign-off
========

``signoff run signoff/rob_top.toml`` on the final layout took 126 minutes on 8 threads. The first attempt found the
mirrored slices misplaced in the GDS, four constant and unread ports that the design means, and the static crossing
from ``scan_in`` into the slices; it was stopped, and those were mended or listed before the run below.

=============== ========= ===================================================================================
Check           Verdict   Figure
=============== ========= ===================================================================================
slack           FAIL      setup -17.1 ps at SS (31 endpoints); hold -4.2 ps at FF (1); shift hold -99.6 ps at
                          SS (62)
electrical      FAIL      19 pins over 320 ps at SS, worst 973.3 ps; 144 ports without a buffer
clocks          FAIL      16 clock pins at up to 73.4 ps against 60 ps at TT
drc             FAIL      M4.W.3 472, M6.W.3 4, M7.W.3 2 in 340 of 1,700 windows
ir              FAIL      VDD 4.46% at slice 7, VSS 13.25% in the spine band at the east end of pair 3
record          ERROR     the run was not made with ``--record``
levels          OPEN      the slice's run is OPEN
=============== ========= ===================================================================================

Every other check passes: design, structure, equivalence, bench, coverage, mutants, gate simulation, placement,
grid, macros, crossings, LVS (the mirrored slices at their places), power, exceptions, constraints, SDC and corners.

The worst setup miss is an 844 ps data path through ten cells of ``u_ar_arb``. Its launch (593.2 ps, late) and
capture (518.7 ps, early) share the clock path to the west register root, and the legs below it differ by about
14 ps once the shared path's derate is credited back (60.7 ps), so logic depth, not skew, sets the miss. The 973 ps slew is one net of the release FIFO; the
other 18 pins lie between 320 and 475 ps, where repair's 15% margin on the global route's estimate fell short of the
extracted wires. The port buffer rule needs a buffer at every port, which the top's flow never inserts.


Worst paths
===========

From the sign-off run's reports (ns). Functional setup at SS, launched on the west register branch and captured on
another leaf of it::

    0.5932 ^ u_ar_arb/read_ptr[22]$_SDFFE_PP0P_/CLK      clkbuf_leaf_13_clock_registers_west_net
    0.7225 v u_ar_arb/read_ptr[22]$_SDFFE_PP0P_/QN       SDFHx1
    1.0567 ^ u_ar_arb/_10679_/Y                          AND2x2, fanout 10
    1.2825 ^ u_ar_arb/wire62/Y                           BUFx12f
    1.4373 ^ u_ar_arb/block_q[18]$_DFFE_PP_/D            data arrival
    slack -0.0171 (VIOLATED); capture clock 0.5187 after the period, 0.0607 of reconvergence credit

Functional hold at FF, a scan input fed straight from the neighbouring flop of another gate's branch::

    0.3723 ^ u_rel_fifo/error_event_q$_SDFF_PP0_/CLK    clkbuf_leaf_14_clock_registers_east_net
    0.4144 v u_rel_fifo/g_entry[4].value[198]$_DFF_P_/SI
    0.4368 ^ u_rel_fifo/g_entry[4].value[198]$_DFF_P_/CLK   behind clock_registers_east_gates and its gate
    slack -0.0042 (VIOLATED)

Shift hold at SS, an input of the register interface against the ``reg_clk`` branch::

    0.5166   input external delay, from the arrival at u_ar_arb/g_queue[2].g_entry[6].value[25]/CLK
    0.5919 v u_regs/aw_word[4]$_DFFE_PP_/D
    0.6741 ^ u_regs/aw_word[4]$_DFFE_PP_/CLK             behind clock_pad_gated_13, _14 and u_clk_div.u_gate
    slack -0.0996 (VIOLATED)

The slice's worst paths in its own run pass: setup +0.0099 ns at SS from ``u_release_ptr/nxt_tag[42]`` to
``nxt_flags[43]`` through a BUFx10 with 56 loads, and hold +0.0112 ns at FF on a scan input from
``u_splitter/block[158]`` to ``u_frame_queue/entry[424]``.

Next steps
==========

- A routed ECO of the top, as a stage like the slice's: setup repair on the 31 endpoints (or useful skew on the west
  register branch), hold on the release FIFO's paths, slew on the 19 pins, and the release FIFO's leaf clock nets.
- Port buffers at the top's floorplan, and the shift constraints or the ``reg_clk`` branch for the register
  interface's hold paths in shift mode.
- A trace of the VSS drop at the east end of pair 3 (13.25%), which may be a missing path in the grid there.
- The trunk's rule at 1.5 or 3 times the minimum width, if the W.3 markers come from it, and a trace of the M4.W.3
  markers over slice 1.

Correction
==========

The cause given above for the setup misses does not hold. A trace of the 31 endpoints on the final database
(runs/top_t7.rst) found 28 of them in ``u_drr`` in the east region and 3 in ``u_ar_arb``, all on long wires: the fit
of the band placement onto the full height of the end fences had stretched both units to 2.4 times their wire,
and repair's estimate read those north-south wires 26 to 60 ps short of the extraction.
