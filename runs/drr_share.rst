=====================================
Bench: DRR share on unaligned frames
=====================================

The ``frame_boundary`` run puts rings 0 and 8 on slice 0 with quanta of 512 and 1024 bytes, both backlogged, and
checks ring 0's share of the released bytes against 1/3.

Cause
=====

With unaligned frames the run failed::

    frame_boundary, unaligned phase, cycle 20183: ring 0 share 0.4885, expected 0.3333 +- 0.0223

At an unaligned frame boundary a ring has no releasable beat for 12 to 19 cycles (measured), because the read-ahead
of its next frame waits for the previous frame's last beat and the credit then crosses the spine. The DRR took the
ring as idle during that gap and started new rounds without it, so the other ring collected extra quanta.

Fix
===

A ring now counts as backlogged for 32 cycles after its last credit (the longest gap is 22 cycles, for pair 0 with
four rings waiting). A round ends only when no backlogged ring has a positive deficit, and every backlogged ring
at or below zero gets its quantum. A ring in deficit is granted only down to -1024 bytes, which stops the other
ring from filling every gap. The deficit stays between -1376 and +8191, so the 14-bit register never wraps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``frame_boundary`` ring 0 share, unaligned
     - 0.4885 (fail)
     - 0.3329
   * - ``frame_boundary`` ring 0 share, aligned
     - 0.3333
     - 0.3331
   * - ``peak`` release_beat_pct
     - 100.00
     - 100.00
   * - ``workload`` release_gbps
     - 248.84
     - 248.69

A weakness remains: with a quantum below 96 bytes, a lone ring reaches the debt limit and is granted at less than
one beat per cycle, because refills come at most every third cycle. The timing of the new DRR terms was read
only at synthesis of the top, not after placement.
