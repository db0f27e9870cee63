=====================================
Top scan, repair and clock tree (T5)
=====================================

Run T5 took ``rob_top`` from synthesis with every unit kept as a module through scan, placement, repair, the clock
tree and repair against the tree. Global routing overflowed, so the top has no detailed route, GDS or sign-off run
yet. The slice views are those of run S3.

Synthesis and scan
==================

Synthesis keeps each unit whose instances take different parameters as one module a variant (``rob_spine_station_0``
to ``_3``, ``rob_rel_mux_0`` to ``_2``, ``rob_port_enable_0`` and ``_1``), so every cell of the top now names its
unit and lands in its unit's fence. The scan stage swaps 11,160 flops to ``SDFH`` and keeps the 8 flops of the reset
synchronizers plain. The scan swap used to drop a flop from its fence, because the new instance joined no group; it
now joins its predecessor's. The stitch stage builds chains 64 to 67 on ``core_clk`` (2,650 or 2,651 flops) and
chain 68 on ``reg_clk`` (559 flops), each walked towards its scan output.

Repair
======

Legalization gave a setup WNS of -150,519 ps at SS, all of it on ``scan_en``, one net with 11,239 pins. Repair had
not finished that net after 30 minutes. A tree built by median splits (512 BUFx4 leaves of at most 32 pins, 16 BUFx12f
above them) lets repair finish in 7 minutes::

    flow: scan_en level 0, 512 buffers of BUFx4_ASAP7_75t_R
    flow: scan_en level 1, 16 buffers of BUFx12f_ASAP7_75t_R
    [INFO RSZ-0034] Found 5866 slew violations.
    [INFO RSZ-0038] Inserted 12256 buffers in 5432 nets.
    flow: 3_4_repair slow setup WNS 10.7 ps TNS 0.0 ps, hold WNS -8.6 ps

Before that run, the worst paths were the scan outputs of the centre slices, 400 um from either edge, at -122 ps.
The functional mode now sets a false path to ``scan_out`` and from ``scan_in``, which the RTL ties low or never
reads (see the specification, section Clocks and modes). The repair stage also estimates signal wires on M4, where
the long east-west nets run, in place of the kit's average of all layers, and keeps a 15% slew margin.

Clock tree
==========

The tree below the trunk's six taps is balanced to the slices' arrival, their pin arrival plus the partition's
clock-latency budget (192.8 ps at SS). Each tap's registers get a branch of their own, which is delayed by pad
buffers to that target. ``4_1_cts.clock_latency.txt`` (placement parasitics)::

    corner sinks     count     mean      min      max
    slow   west       3478    611.6    556.1    642.8
    slow   pair0       764    572.7    563.7    578.6
    slow   pair3       843    563.7    553.1    572.7
    slow   east       3608    596.9    568.4    624.0
    slow   gated       561    561.7    515.7    567.4
    slow   slices        8    571.1    563.5    578.6
    slow   flat insertion 515.7 to 642.8 ps, skew 127.1 ps

The west and east regions miss the 595 ps insertion limit. Their taps lie at the ends of the trunk (376 and 371 ps
at the tap buffer, against 323 to 334 ps at the pairs), their trees are the deepest (3,478 and 3,608 sinks), and
the 64 clock gates of the AR arbiter and the 7 of the release FIFO spread their branches by 87 and 56 ps. Three
trials on the same placement did not cure this:

================================================ ============ ============ ========== ==============================
Trial                                            West (SS)    East (SS)    Skew (SS)  Finding
================================================ ============ ============ ========== ==============================
as run                                           556 to 643   568 to 624   127.1      ends late
west tap fed from the clock pin, pads to target  529 to 616   572 to 628   98.3       FF 55 ps early at the west
SLVT buffers for the east trees                  stopped      stopped                 CTS-0065 in characterization
end taps fed from the trunk halves               555 to 642   566 to 622   86.6       trunk 30 ps slower
================================================ ============ ============ ========== ==============================

Pads are cells, and a chain of 13 of them scales from SS to FF unlike the wire-heavy trunk, so the west pads left
the west registers 55 ps early at FF. The fix needs a shorter end-region tree: the gated branches balanced against
the flops beside their gates, and the end taps fed by a buffer of their own from the trunk.

Repair against the tree
=======================

::

    flow: 4_2_cts_before slow setup WNS -72.3 ps TNS -3597.9 ps, hold WNS -73.4 ps
    flow: 4_2_cts_repair slow setup WNS -49.9 ps TNS -943.6 ps, hold WNS -49.7 ps
    flow: 4_2_cts_repair fast setup WNS 123.0 ps TNS 0.0 ps, hold WNS -172.5 ps
    flow: 4468 hold buffers of 325.7 um2, 2.88% of 11304.8 um2 of cells

The fast-corner hold figure of -172.5 ps is on paths from the core clock into ``reg_clk`` registers
(``u_rel_fifo/error_held_q`` to ``u_regs/err_count``). With both corners loaded in one session, the generated clock
behind the divider's gate takes the slow corner's latency up to its source, so the flow sees a hold miss that a
session with one corner does not. Flat timing with the fast corner alone puts the ``reg_clk`` registers at 430 ps,
not 509 ps, and its worst hold at -37.7 ps. Hold repair ran on those false misses too.

Global route
============

A probe of global routing with five congestion rounds overflowed 1,985 times (M2 471, M4 1,329, M6 174). 741 of the
real overflows lie between x = 700 and 760 um in the spine band, at the east end of pair 3, where the release
merge of slices 6 and 7 and the release FIFO's repair buffers meet. The other 316 were on one net: synthesis maps one
tie cell for the whole design, and its net runs from x = 609 um to the four reset synchronizers at both ends,
across rows that are blocked. The grt stage now gives each tie load its own tie cell, and the top keeps 15% of each
layer in reserve rather than 25%. With those changes a trial of the stage finished global routing without overflow
after 65 minutes of congestion rounds, in which the router took the double-width rule off the four pair tap nets::

    flow: global route finished without overflow
    flow: routed at 3903 s
    flow: 5_1_grt_before slow setup WNS -97.9 ps TNS -6385.2 ps, hold WNS 3.8 ps
    flow: 5_1_grt_before fast setup WNS 176.2 ps TNS 0.0 ps, hold WNS -123.4 ps

It then stopped in repair (EST-0104), because the script repaired inside the incremental route, and no database
was written. The stage now repairs outside it and wraps only the legalization, but it has not run since. A run of
the stage itself with the same changes was stopped after 2.5 hours, still in its congestion rounds with 100 allowed.

=============================== ============ ============ ============ ============ ============
Stage                           Setup SS     Hold SS      Setup FF     Hold FF      Cells
=============================== ============ ============ ============ ============ ============
3_3_legal (ideal clocks)        -150,518.5   -8.6         -164,634.4   -13.2        not counted
3_4_repair (ideal clocks)       +10.7        -8.6         +154.0       -13.2        not counted
4_1_cts (before repair)         -616.5       -621.8       -210.3       -557.9       not counted
4_2_cts_repair                  -49.9        -49.7        +123.0       -172.5       63,833
=============================== ============ ============ ============ ============ ============

Figures are in ps from the flow's own reports, placement parasitics, both corners in one session.

.. image:: rob_top_cts.png

Not run
=======

Detailed route, fill, GDS, the top's sign-off run and flat timing on extracted parasitics.
