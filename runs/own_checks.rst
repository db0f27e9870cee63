=======================================
Flat checks (runs F1 to F5)
=======================================

Flat checks on T10 (F5)
=======================

Run F5 took the project's flat checks over the top of run T10 (its hold round on the routed ECO, final stage with
S7's views and GDS) and the slice of run S7, each from its own sign-off run: the top's netlist and parasitics from
T10's sign-off run, the slice's from S7's. 404,387 cells and 8 instances of the slice were linked
(``make -k -j2 LEVEL=rob_top check-flat check-clock check-cells``, about 25 minutes beside the top's sign-off run).
From this run on, the shift sessions hold the scan enable at each scan flop instead of at the port, so that the
scan inputs of the registers behind clock gates are timed (the flat checks guide in doc/ gives the reason): the
top's timed shift endpoints rose from 12,669 in F4 to 22,941, the slices' stayed at 10,259 each. Before the change
a session on T9b's data found no path into ``u_rel_fifo/g_entry[4].value[259]/SI`` and 4,948 unconstrained
endpoints; after it, the same pin read +15.3 ps at FF and no endpoint was unconstrained.

=========== ============ ============ ============ ============ =====================================================
Mode        Setup SS     Hold SS      Setup FF     Hold FF      Worst paths
=========== ============ ============ ============ ============ =====================================================
func        +2.5         +25.4        +189.2       +1.1         setup: ``u_core_rst_east.stage[1]`` to the output
                                                                ``req_ready``; hold: each slice +1.1 ps, the top
                                                                +1.9 ps
shift       +1576.6      +25.4        +2024.3      -0.0         hold: ``rel_tready`` into
                                                                ``u_rel_fifo/outstanding[0]``, 1 endpoint (-0.04 ps)
=========== ============ ============ ============ ============ =====================================================

The one miss is again a top input path in the shift mode at FF, of the class seen in F4: the port's input delay
counts from the clock of the reference register, in a slice of pair 2 (365.0 ps), while the capturing register sits
in the east end region (452.6 ps), and the data arrives at 469.5 ps against 469.5 ps required. The functional setup
path (+2.5 ps) is an output budget: the mean clock arrival that the port budgets count from is the flat design's,
earlier than the latest registers of the east region that launch it.

================================== ================ ================ ============
Figure                             SS               FF               Limit
================================== ================ ================ ============
core insertion, 50,431 sinks       505.6 to 599.7   366.5 to 446.3   595
core skew                          94.1             79.8             100
register clock insertion, max      637.4            453.7            714
slice latency against the budget   -7.2 to -10.7    -1.8 to -4.4     within 15
slice clock pins                   372.6 to 380.2   277.6 to 286.0
================================== ================ ================ ============

check-clock fails on the core insertion at SS (599.7 ps, F4: 607.8), set by the release FIFO's gated entries in the
east end region (see the record of run T10: the gate and the gates' buffer put them about 20 ps after the region's
free registers); skew, the register clock and the budget pass, and the slices' clock pins now lie within 7.6 ps at
SS (F4: 41.1). check-flat fails on the one shift hold endpoint. check-cells passes: hold buffers 3.44% of the
chip's cell area (top 4.44%, each slice 3.16%), SLVT 17.45% of its cells.

Flat checks on the routed ECO (F4)
==================================

Run F4 took the project's flat checks over the top of run T9b (its ECO routed, final stage with S7's views and
GDS) and the slice of run S7, each from its own sign-off run: the top's netlist and parasitics from T9b's sign-off
run, the slice's from S7's. 404,431 cells and 8 instances of the slice were linked
(``make -k -j2 LEVEL=rob_top check-flat check-clock check-cells``, about 13 minutes).

=========== ============ ============ ============ ============ =====================================================
Mode        Setup SS     Hold SS      Setup FF     Hold FF      Worst paths
=========== ============ ============ ============ ============ =====================================================
func        +8.8         +21.4        +202.0       +0.4         setup: ``u_rel_fifo/charge_bytes[0]`` into
                                                                ``u_drr/deficit[53]``; hold: ``u_rel_pad_3`` into the
                                                                release FIFO; each slice +28.1 ps and +1.1 ps
shift       +1975.6      +25.4        +2279.2      -0.4         hold: ``m_axi_rdata[139]`` into
                                                                ``u_cpl_router/data_q[139]``, 1 endpoint
=========== ============ ============ ============ ============ =====================================================

Each slice instance reads exactly its own sign-off figures. The one miss is a top-level input path in the shift
mode at FF: the port's input delay counts from the clock of the reference register, which lies in a slice of pair
2 (377.2 ps), while the capturing register sits in the west end region (455.3 ps); five hold buffers bring the
data to 471.0 ps against 471.4 ps required. The top's own sign-off run, which times the slices by their views,
passes the same path.

================================== ================ ================ ============
Figure                             SS               FF               Limit
================================== ================ ================ ============
core insertion, 50,431 sinks       509.6 to 607.8   370.8 to 447.6   595
core skew                          98.2             76.8             100
register clock insertion, max      661.3            467.2            714
slice latency against the budget   -8.9 to -10.9    -2.9 to -4.5     within 15
slice clock pins                   376.8 to 417.9   282.0 to 315.2
================================== ================ ================ ============

check-flat fails on the one shift hold endpoint and check-clock on the core insertion at SS; check-cells passes
(hold buffers 3.47% of the chip's cell area, SLVT 17.44% of its cells). Skew now passes, since the slices'
leaves no longer detour (S7), but the pins of pairs 0 and 1 still arrive about 30 ps after those of pairs 2 and 3.
Of the 2,769 sinks over 595 ps, 2,570 are the top's own registers in the end regions (2,009 in ``u_ar_arb``, 559
in ``u_regs``, 2 in ``u_reg_rst``), whose branches hang below eleven trunk buffers on the west side (``clock_trunk_*``,
``clock_west_half_*``, ``clock_tap_west_*``), and 199 lie in slices 0 and 1.

Flat checks on the 5:1 strip (F3)
=================================

Run F3 took the same checks over the top of run T8 and the slice of run S6, each from its own sign-off run, the top's
while that run was still going on (its netlist and parasitics were written). 402,719 cells were linked.

=========== ============ ============ ============ ============ =====================================================
Mode        Setup SS     Hold SS      Setup FF     Hold FF      Worst paths
=========== ============ ============ ============ ============ =====================================================
func        -18.8        +22.7        +128.8       -9.3         setup: SRAM 0's read data into ``u_aligner`` (24
                                                                endpoints in each slice); top setup -0.6 ps on 1
                                                                endpoint; hold: each slice's 6 SI endpoints, and
                                                                -4.1 ps on 29 top endpoints
shift       +1972.8      +22.7        +2275.5      -9.3         hold: each slice's 6 SI endpoints, and -5.8 ps on 52
                                                                top endpoints from ``m_axi_rdata`` into
                                                                ``u_cpl_router``
=========== ============ ============ ============ ============ =====================================================

Each slice instance reads exactly its own sign-off figures (setup -18.8 ps at SS, hold -9.3 ps at FF). The
``s_axil`` shift hold misses of F2 (-104.1 ps) are gone.

================================== ================ ================ ============
Figure                             SS               FF               Limit
================================== ================ ================ ============
core insertion, 50,431 sinks       514.4 to 625.3   368.5 to 466.8   595
core skew                          110.9            98.3             100
register clock insertion, max      664.3            470.2            714
slice latency against the budget   -8.5 to -10.5    -2.7 to -4.3     within 15
slice clock pins                   375.7 to 412.3   281.3 to 310.5
================================== ================ ================ ============

check-flat and check-clock fail, check-cells passes (hold buffers 3.49% of the chip's cell area, SLVT 17.62% of its
cells). The insertion and skew misses at SS come from the slices: their detoured leaves reach 213 ps below the pin,
and the pins of pairs 0 and 1 arrive 33 to 37 ps after those of pairs 2 and 3, since the top's trunk splits at the
die's centre rather than between the pairs.


Scan shift on the 5:1 strip
===========================

``make check-scan-shift`` simulated the final netlists in Icarus Verilog twice: S6 with T8, and S7 with T9 (T9b
keeps T9's netlist; only its wires differ). Both passed every chain, the flat top with the slice's netlist in each
of its eight instances::

    scan: slice chain lengths 622 622 621 621 621 621 621 621
    scan: 8 passed, 0 failed
    scan: top table lists 11160 flops, netlist has 11160 scan flops
    scan: top chain lengths 2651 2650 2650 2650 559
    scan: 69 passed, 0 failed
    SCAN SHIFT PASS

The top's simulation took 656 s (T8) and 700 s (T9), the slice's 23 s (S6) and 15 s (S7).

Flat checks after routing (F2)
==============================

Run F2 took the project's own checks (see the flat checks guide in doc/) over the routed chip: the top of run T6 and
the slice of run S4, each level's netlist and SPEF from its own sign-off run (``build/signoff/NAME/layout/final.v``
and ``parasitics/CORNER.spef``, the slice's with ``read_spef -path`` for each of the eight instances). 424,654 cells
were linked; only the four unread register address inputs have no parasitics. The four sessions took 14 minutes,
two at a time.

=========== ============ ============ ============ ============ =====================================================
Mode        Setup SS     Hold SS      Setup FF     Hold FF      Worst paths
=========== ============ ============ ============ ============ =====================================================
func        -17.1        +3.6         +195.7       -4.2         setup: 32 top endpoints in ``u_ar_arb`` and ``u_drr``
shift       +1890.5      -104.1       +2229.6      -88.8        hold: ``s_axil_*`` inputs into ``u_regs``
=========== ============ ============ ============ ============ =====================================================

Every slice instance passes in both modes (setup +9.9 ps at SS, hold +11.2 ps at FF). The worst functional setup miss
is an 844 ps data path through ten cells of ``u_ar_arb``, from ``read_ptr[22]`` to ``block_q[18]``. Its launch
(593.2 ps, late) and capture (518.7 ps, early) share the clock path to the west register root, whose derated
difference is credited back (60.7 ps), so the legs below the root differ by about 14 ps: logic depth, not skew, sets
the miss. The functional hold misses at FF are five paths from
``rel_tready`` into ``u_rel_fifo/out_keep_q`` (-3.6 to -0.6 ps) and one inside the release FIFO (-4.2 ps).

The shift hold misses (62 endpoints at SS, 67 at FF) run from the register interface's inputs into the ``u_regs``
flops on ``reg_clk``. The shift constraints time those inputs against the scan clock, and the ``reg_clk`` registers
sit behind the divider's gate and its pads, 80 to 100 ps later than the core flops that the input delay is
measured against. In shift mode the flops take their scan inputs, so these paths carry no shifted data; they stay
listed as misses until the shift constraints or the tree say otherwise.

================================== ================ ================ ============
Figure                             SS               FF               Limit
================================== ================ ================ ============
core insertion, 50,431 sinks       515.0 to 590.4   355.1 to 421.4   595
core skew                          75.5             66.3             100
register clock insertion, max      643.5            447.8            714
slice latency against the budget   -7.7 to -11.8    -1.6 to -4.5     within 15
================================== ================ ================ ============

=========== ========= ============ ============== ============
Level       Cells     Area (um2)   Hold buffers   SLVT cells
=========== ========= ============ ============== ============
rob_top     66,374    11,518.5     4.52%          13.67%
rob_slice   44,781    5,358.2      7.10%          16.23%
chip        424,622   54,384.0     6.55%          15.83%
=========== ========= ============ ============== ============

The clock checks and the cell shares pass, flat timing fails. The IR sum ran once the top's sign-off run had its
``ir`` check (see the README).

Flat checks before routing (F1)
===============================

The project's own checks (see the flat checks guide in doc/) were run once on the whole chip before the top is
routed: the top after repair against its clock tree (run T5, stage 4_2_cts_repair) with placement-estimated
parasitics, and the routed slice of run S3 with its sign-off parasitics in each of the eight instances. The figures
say where the chip stands. They are no sign-off, because the top's wires are estimated and both corners of the top
read the same estimate.

Flat timing
-----------

396,465 cells were linked, every driver with a load was annotated, and each session took 7 to 8 minutes.

=========== ============ ============ ============ ============ ======================================================
Mode        Setup SS     Hold SS      Setup FF     Hold FF      Worst paths
=========== ============ ============ ============ ============ ======================================================
func        -140.5       -66.2        +79.6        -37.7        setup: ``scan_in`` into the centre slices' scan inputs
shift       +2043.1      -92.9        +2370.3      -75.9        hold: the top's own registers
=========== ============ ============ ============ ============ ======================================================

Inside the slices, setup and hold pass in every instance (hold +4.6 ps at FF). The functional setup misses (33
endpoints) are the scan inputs of the centre slices, which the functional mode no longer times since this run.

Clock
-----

=================================== ================ ================ ============
Figure                              SS               FF               Limit
=================================== ================ ================ ============
core insertion, 50,431 sinks        543.2 to 642.8   371.9 to 442.5   595
core skew                           99.5             70.5             100
register clock insertion, max       637.2            435.1            714
slice latency against the budget    -9.0 to -9.4     -3.0 to -3.2     within 15
=================================== ================ ================ ============

The west region's registers set the core insertion (see the record of run T5). The slices' flat latency reads about
9 ps under the budget at SS because the budget counts the delay of the driving cell that the slice's constraints
put on its clock port (11.7 ps at SS, 6.2 ps at FF), while the flat figure starts at the slice's pin.

Cells
-----

=========== ========= ============ ============== ============
Level       Cells     Area (um2)   Hold buffers   SLVT cells
=========== ========= ============ ============== ============
rob_top     63,833    11,304.8     3.09%          14.21%
rob_slice   41,575    5,114.0      2.98%          17.45%
chip        396,433   52,216.6     3.00%          16.93%
=========== ========= ============ ============== ============

The IR sum did not run on real data: the top has no sign-off run, so its report lists ``ir`` as not run.

Seen to fail
------------

Each check was run once on a bad input and failed:

- ``flat_timing.tcl``: a slice SPEF cut at 60% stopped with a syntax error, one cut at a net boundary failed with
  1,328 partly annotated drivers, and a missing top SPEF failed in the script and as a missing make prerequisite.
- ``check_clock.tcl``: a garbled budget line failed as an unparsed line, and a file without its ``budget slow``
  line failed. The trial top above fails its insertion limit.
- ``check_cells.tcl``: with ``SLVT_LIMIT_PCT=10`` the chip failed at 16.93% (exit 2 from make).
- ``check_ir_sum.tcl``: ``IR_SUM_LIMIT_PCT=2.0`` failed on a stand-in report at 2.47%, and a missing file, a report
  without the ``ir`` check and a report without VSS each failed.

Mutant survivor 17
==================

Sign-off's mutant check on the slice left one survivor. Mutant 17 inverts bit 4 of pin A of the multiplexer that
``if (nxt_valid[w])`` builds for walker 2's ``nxt_tag_next`` (``u_release_ptr.nxt_tag[16]``). Its own
proof was still undecided at its time limit. Pin A is the tag that the walker keeps while ``nxt_valid[2]`` is low,
and the tag is only read where ``nxt_valid[2]`` is high, so the mutant was expected to be equivalent.

``make check-mutant-17`` proves it. It reads ``rob_release_ptr`` alone, makes a second copy in which exactly that bit
is inverted (Yosys ``mutate``, with the multiplexer found by query and checked against its select and pin A), and
builds a miter over every output. Both copies start with every flip-flop at zero, as sign-off does, and the reset,
like every other input, is free in every cycle. SymbiYosys then proves with ``abc pdr`` that the miter never fires.
The module's inputs are unconstrained, so the result also holds inside the slice. The run takes about one to two
minutes on one core (46 s here)::

    engine_0: Proved output 0 in frame 2 (converged).
    engine_0: Property proved.  Time =    39.41 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    check-mutant-17: PASS (pin A: no output of rob_release_ptr changes under any inputs from a start of zeros, proved by PDR in 47 s)

The mutant is equivalent, so no test can catch it. It stays a survivor in sign-off's mutants.csv, and this proof is
its answer.

The check was seen to fail on a mutant that does change behaviour. ``make check-mutant-17 MUTANT_PORT=B`` inverts
bit 4 of pin B of the same multiplexer, the tag that walker 2 reads from ``next_tag``::

    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 15.  Time =    50.30 sec
    summary: engine_0 (abc pdr) returned FAIL
    DONE (FAIL, rc=2)
    check-mutant-17: FAIL (pin B: the mutant changes an output, counterexample in build/mutants/mutant17_pin_B/engine_0/trace.vcd)

In its counterexample walker 2 follows ``next_tag`` from tag 28, to tag 12 in the original and to tag 28 in the
mutant, and ``credit_beat`` differs three cycles later (4 against 0). The check prints the trace cycle by cycle.
