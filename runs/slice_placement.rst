=====================================
Slice placement: scan enable and ports
=====================================

Runs P1 and P2 took ``rob_slice`` from the first synthesis (40,408 cells, 4,970 flops, four SRAMs) through
placement at the slow corner with 5% OCV, 27 ps setup uncertainty, ideal clocks and the scan flops swapped in.

Cause
=====

P1 missed setup by 861 ps after global placement. Every one of the twenty worst paths started at ``scan_en``::

    533.0  533.0 v input external delay
     24.2  557.2 v scan_en (in)
     54.3  611.5 v load_slew309/Y (BUFx16f_ASAP7_75t_R)
     ...
      2.2 1670.6 v u_aligner/out_data[95]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -861.0   slack (VIOLATED)

The flow SDC leaves ``scan_en`` free so that shift paths get hold repair, and it had inherited the functional
input budget of 60% for it. With 4,970 loads, repair built a chain of about twenty BUFx16f buffers instead of a
tree, because no budget could be met. In shift mode the scan enable is timed at the 5 ns shift period by the
sign-off shift constraints, so the functional budget was wrong for it.

Fix
===

The flow SDC gives ``scan_en`` (and ``test_mode``) a five-cycle setup multicycle. Repair then builds a balanced
buffer tree for slew. The sign-off SDC of each mode is unchanged: ``func`` holds ``scan_en`` at 0 and ``shift``
times it at 5 ns.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - P1
     - global placement
     - -861.0
     - not recorded
     - not recorded
   * - P2
     - global placement
     - +88.5
     - 0
     - -26.8
   * - P2
     - detailed placement (chains stitched)
     - +30.7
     - 0
     - -17.2

After P2 the worst paths are port registers to ports (2 or 3 levels) and ``u_release_ptr`` next-tag logic
(13 levels, +83 ps), so no RTL pipelining was needed. Hold is left for repair after the clock tree.

Not checked in these runs: routing (the global router estimated about 1.8% of tiles overflowed with
routability-driven placement off, which was not run), IR drop, and the minimum port delays, which are first
figures.
