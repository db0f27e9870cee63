=====================================
Flat checks before routing (run F1)
=====================================

The project's own checks (see the flat checks guide in doc/) were run once on the whole chip before the top is
routed: the top after repair against its clock tree (run T5, stage 4_2_cts_repair) with placement-estimated
parasitics, and the routed slice of run S3 with its sign-off parasitics in each of the eight instances. The figures
say where the chip stands. They are no sign-off, because the top's wires are estimated and both corners of the top
read the same estimate.

Flat timing
===========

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
=====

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
=====

=========== ========= ============ ============== ============
Level       Cells     Area (um2)   Hold buffers   SLVT cells
=========== ========= ============ ============== ============
rob_top     63,833    11,304.8     3.09%          14.21%
rob_slice   41,575    5,114.0      2.98%          17.45%
chip        396,433   52,216.6     3.00%          16.93%
=========== ========= ============ ============== ============

The IR sum did not run on real data: the top has no sign-off run, so its report lists ``ir`` as not run.

Seen to fail
============

Each check was run once on a bad input and failed:

- ``flat_timing.tcl``: a slice SPEF cut at 60% stopped with a syntax error, one cut at a net boundary failed with
  1,328 partly annotated drivers, and a missing top SPEF failed in the script and as a missing make prerequisite.
- ``check_clock.tcl``: a garbled budget line failed as an unparsed line, and a file without its ``budget slow``
  line failed. The trial top above fails its insertion limit.
- ``check_cells.tcl``: with ``SLVT_LIMIT_PCT=10`` the chip failed at 16.93% (exit 2 from make).
- ``check_ir_sum.tcl``: ``IR_SUM_LIMIT_PCT=2.0`` failed on a stand-in report at 2.47%, and a missing file, a report
  without the ``ir`` check and a report without VSS each failed.
