=========================
Slice sign-off, first run
=========================

Run S3 took ``rob_slice`` from the reoriented floorplan (pins on the north edge, SRAMs flush with the south edge)
through scan stitching, the clock tree, routing, fill and GDS, and then through a whole run of the sign-off
command (23 minutes on 8 cores). The verdict was::

    SIGNOFF FAIL rob_slice (not signed off): 24 passed; failed: structure, ir, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing closed at every corner in both modes. The tightest setup path runs from a release port register to
``scan_out[6]`` through the chain's tail, 80 um from the middle of the pin edge.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +0.26
     - +90.5
     - +140.1
   * - Hold slack, func (ps)
     - +21.2
     - +11.3
     - +4.6
   * - Clock arrival, mean (ps)
     - 192.8
     - 142.3
     - 113.7

Other figures: clock skew 25.8 ps, clock pin slew 33.8 ps, port skew 9.6 ps, 41,575 placed cells of 5,114 um2,
58.5% utilization, 2,087 hold buffers (2.98% of cell area), power 53.6 mW in the workload, router violations 0,
DRC 0, LVS clean, equivalence and RTL match proved, mutants 96.7% (control 95%), lines and branches 100%.

Failures
========

- ``structure``: ``test_mode`` is an unread input, since the slice has no clock gate for it to hold open. The port
  stays in the slice's fixed port list, so it is now listed under ``[[allow]]``, and ``--only structure`` passes.
- ``ir``: 1.24% on VDD and 1.18% on VSS against the slice's 0.5% share, worst at SRAM 0. The M5 and M6 straps at
  a 5.4 um pitch reach the four SRAMs (4 mW each) through too few vias. The grid over the SRAMs needs denser
  straps, which reruns everything from the grid on.
- ``electrical``: 22 pins over the 320 ps slew limit at SS, worst 348 ps behind an INVx1 with 8 loads in
  ``u_release_ptr``. Repair after global route met the limit on estimated wires only, so repair needs a slew margin.
- ``record``: no row in ``runs/signoff.csv`` yet.

Each stands in signoff/pending with its figure. Hold at FF has 4.6 ps, less than the 4 to 6 ps by which flat timing
reads worse than the partition alone, so flat hold at FF is at risk until the margin is raised.
