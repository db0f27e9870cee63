=============
Design review
=============

The architecture plan was reviewed against the requirements before design work started, and reviewed again when
the tag, credit, error and scan decisions changed. Each finding was shown with a concrete failing case. The table
keeps the failing case, its severity, the fix that the specification now contains, and the test or run that
covers it. The status column gives the result of the covering test on the current RTL and layout, and says
where a row is still open.

Bench runs are named as in the testbench (for example ``tag_reuse``). Sign-off timing, flat timing and IR are runs
of the sign-off command and of the project's own scripts on the layout, named as in the table of runs. T6 is the
routed top with the slices of run S4, and F2 is the flat chip built from both. On the 5:1 strip, T8 is the routed top
with the slices of run S6, and F3 the flat chip built from both. S7 is the slice that passes sign-off, T9b the top's
routed ECO on T8 with S7's slices, and F4 the flat chip built from T9b and S7. T10 is the top rebuilt from its clock
trunk with S7's views and a hold round on its routed ECO, and F5 the flat chip built from T10 and S7. S8 is S7 with
the via pads onto the SRAMs' supply bars grown to an odd multiple of M4's minimum width, T12 the top built on S8's
views with the flow of release 1.0 and its three later changes, and F7 the flat chip built from the recorded sign-off
runs of T12 and S8. S9 is S8's layout rebuilt from an empty build folder, T14 the top built on S9's views with the
slice's supply pins in segments and the wider M8 and M9 straps, and F8 the flat chip built from their recorded
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 14 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A 64-byte aligned frame on tag 5 had beat 1 of ID {0, 5} delayed 20 cycles behind other IDs. The beat got
       credit before slot 11 was written, and the grant released stale data. The half-1 beat of the last linked
       tag could also follow the next-tag link before it was set.
     - high
     - A beat gets credit only when the slot that its grant reads is written and linked and its read-ahead is
       done. Aligned frames take no read-ahead.
     - ``aligned_late_beat``, ``random``
     - passes
   * - DR-2
     - Rings 0 and 8 of slice 0 were granted alternately and left the read port no free cycle. The read-ahead of ring
       0's next frame never ran and ring 0 starved for about 120 beats.
     - medium
     - A read-ahead uses any cycle without a grant. A waiting read-ahead pulses crd_readahead and the DRR leaves
       that slice one cycle without a grant.
     - ``frame_boundary``
     - passes (share 0.3329 against 0.3333)
   * - DR-3
     - Grant and release registered at every pair station gave pair 0 a latency of 13 cycles against 8.
     - medium
     - Grant and release registered once at mid-strip. The east pairs use a one-cycle pad register. Hops are at
       most about 400 um. Latency is 7 cycles for every slice.
     - ``peak``, the project's grant-to-beat script, sign-off timing of the hops
     - Passes. Latency is 7 cycles on every slice. Sign-off timing of T9b meets setup at SS (+6.3 ps, worst path
       from ``rel_tready`` into the release FIFO's clock gate) and hold at FF (+0.6 ps), and flat timing of F4
       meets functional setup (+8.8 ps) and hold (+0.4 ps); T10's sign-off meets them at +15.9 ps and +5.1 ps,
       and flat timing of F5 at +2.5 ps and +1.1 ps. T12's recorded sign-off meets them at +12.1 ps at SS and
       +10.0 ps at FF, and flat timing of F7 at +12.1 ps and +1.1 ps. The hops have not been timed as a group of
       their own.
   * - DR-4
     - With 48 tags a tag held for 1 us plus about 15 ns, carrying about 62 useful bytes, gives about 190 Gb/s. A
       fabric latency of 0.9 to 1.0 us overstated the rate by up to 3%.
     - medium
     - 64 tags per slice, 62 at least. The workload returns every read exactly 1.0 us after its request.
     - ``workload`` (at least 240 Gb/s)
     - passes (248.7 Gb/s)
   * - DR-5
     - The pipelined core reset reached the east ports several cycles after the slices. ``req_ready`` stayed high,
       a frame accepted in that window was lost, and a two-cycle reset let a third frame overflow a two-entry
       queue.
     - high
     - Each port is closed at once by a reset copy synchronized at its own end and opens a fixed count after the
       last unit behind it. Minimum core reset 12 cycles. The core reset resets every core interface and drops
       accepted frames.
     - ``reset_core``, ``reset_reg``, ``reset_both``
     - passes
   * - DR-6
     - A disabled ring (or one with quantum 0) holding all 64 tags of slice 0 never released them. Its slice-mates
       filled their queues and ``req_ready`` stayed low for all 32 rings.
     - high
     - Enable stops new splits only, fetched beats still release, quanta are at least 32 bytes. The tag limit of
       the plan is replaced by the reservation rule (DR-16) and the request port by credits (DR-13).
     - ``disabled_ring``, ``registers``
     - passes
   * - DR-7
     - The register clock phase output changes every core cycle but carried the AXI4-Lite budget of 889 ps,
       leaving -0.1 ps.
     - medium
     - The port is ``reg_clk_phase``, a ``core_clk`` output with the 45% budget.
     - sign-off timing at the top
     - Passes. The port is constrained at 400.1 ps (45%), and sign-off timing of T9b passes its slack check in
       both modes at every corner (setup +6.3 ps at SS over all endpoints), as do T10's (+15.9 ps) and T12's
       recorded sign-off (+12.1 ps).
   * - DR-8
     - With ``test_mode`` holding the register clock gate's SE at 1, the timer passes no clock edge, so the
       register-domain flops and their chain were neither timed nor repaired in the flow's shift analysis.
     - medium
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free. Only the sign-off mode files set them.
     - the project's scan shift simulation, sign-off timing in shift mode
     - Passes. The scan shift simulation passes on the final netlists of T6 and S4 (69 and 8 chains, the
       ``reg_clk`` chain 68 included). Shift-mode timing now reaches the register-clock flops and fails hold
       on 62 paths from the ``s_axil`` inputs into ``u_regs``: -99.6 ps at SS in sign-off (T6), -104.1 ps
       flat (F2). The flow now repairs hold under the shift mode's constraints. T8's sign-off holds the shift
       mode at SS and TT, and misses it at FF by 1.6 ps on 2 paths into the release FIFO (the functional
       miss); flat timing (F3) holds it at SS and misses it at FF by 5.8 ps from ``m_axi_rdata`` into
       ``u_cpl_router``. T9b's sign-off holds the shift mode at every corner (+0.6 ps at FF); flat timing (F4)
       misses it at FF by 0.4 ps on one path from ``m_axi_rdata[139]`` into ``u_cpl_router``. T10's sign-off
       holds it at +5.1 ps at FF; flat timing (F5), which from this run also times the scan inputs behind
       clock gates, misses it at FF by 0.04 ps on one path from ``rel_tready`` into ``u_rel_fifo``. The scan
       shift simulation passes on the 5:1 strip's final netlists (S6 with T8, S7 with T9). T12's recorded sign-off
       holds the shift mode at every corner (+10.0 ps at FF), flat timing of F7 holds it over the chip (+1.1 ps at
       FF, the slices' own; the top's paths +3.9 ps), and the scan shift simulation passes on the final netlists
       of S8 and T12 (8 and 69 chains).
   * - DR-9
     - At 1.3 to 2 W/mm2, bumps fed at one point each on a 50 um grid gave about 2.2 to 3.4% IR drop at the top
       alone, over its share.
     - high
     - Bumps fed over their 16 um pad footprint, M8 and M9 straps of 1.96 um at 6.0 um, the slice's supply pins
       in segments, 2.5% top and 0.5% slice, power taken from the workload run first.
     - sign-off IR at both levels, the project's sum of the two
     - Passes. Fed at the bumps' points, the top's recorded sign-off (T14) reads 0.50% on VDD and 0.61% on
       VSS within its 2.5%, the slice's (S9) 0.34% and 0.37% within its 0.5%, and the project's sum 0.84% and
       0.98% within 3% (F8). Up to T12 the top was fed over every M9 strap (1.39% and 1.43%); OpenROAD's grid
       analysis estimated T12's grid and slice view at 4.13% and 5.24% against the bumps, because each slice's
       current was drawn on its centre line, which the slice's supply pins in segments and the wider M8 and M9
       straps mend (record of the top's IR against the bumps' feed).
   * - DR-10
     - The slice's minimum input delay assumed stations clocked at the slice's mean arrival. Stations on a short
       branch launch 30 to 53 ps early at FF and miss hold by up to 16 ps on about 400 inputs of each slice, in
       flat timing only.
     - medium
     - Top registers on branches matched to the partition budget. Minimum input delay from the measured station
       arrival at each corner, less 15 ps, station skew and 6 ps.
     - flat timing, hold at FF over all eight instances
     - Passes for the slice ports: in flat timing of F3 no instance misses hold at an input or output path,
       and each instance's only misses (-9.3 ps at FF) are its own six scan inputs, as in the slice alone
       (S6). In F4 (T9b with S7) and F5 (T10 with S7) every instance meets hold (+1.1 ps at FF), as the slice
       alone, as in F7 (T12 with S8). The minimum delays were not derived again for the 5:1 strip.
   * - DR-11
     - M7 runs north-south, so the trunk must use M6. 750 um of repeated M6 plus branches gives about 400 ps with
       RVT buffers, not 330 ps, leaving about 45 ps to the 595 ps limit.
     - medium
     - Trunk on double-width M6, M7 for short legs only, LVT or SLVT trunk buffers, top budget 350 ps, slice
       figure from its measured tree.
     - the project's insertion, skew and latency-budget script on the flat layout
     - Passes. Passed in F2 on the first layout. Failed on the 5:1 strip (F3): core insertion 514.4 to 625.3 ps and
       skew 110.9 ps at SS, against 595 and 100 ps. The latest sinks are the slices' registers below leaf nets
       that detailed routing took round (213 ps below the pin), and the slices of pairs 0 and 1 are clocked 33
       to 37 ps after those of pairs 2 and 3, since the trunk splits at the die's centre. The top's own
       registers reach 599.6 ps (T8, flow) after their trees moved to SLVT (T7: 622.4 ps). Register clock
       insertion (664.3 ps) and every instance against the budget (-8.5 to -10.5 ps) pass. S7 removes the
       detoured leaves (latest sink 190.9 ps below the pin, against 222.3 ps), and flat timing of T9b with S7
       (F4) reads a skew of 98.2 ps, which passes, and a core insertion of 509.6 to 607.8 ps at SS, which still
       fails: the latest sinks are the top's own registers in the end regions, whose taps lie further down the
       trunk than the pair taps, and pairs 0 and 1 still arrive about 30 ps after pairs 2 and 3. T10 splits the
       trunk midway between the half points: in F5 the slices' pins lie within 7.6 ps at SS, skew is 94.1 ps,
       and the core insertion 505.6 to 599.7 ps, still 4.7 ps over, set by the release FIFO's gated entries in
       the east end region (the gate and the gates' buffer put them about 20 ps after the region's free
       registers). The gate branch buffers now stand at their gates: F7 (T12 with S8) reads a core insertion of
       511.6 to 572.7 ps at SS and a skew of 61.1 ps, register clock insertion 624.0 ps, and every instance 7.1
       to 10.6 ps under the partition budget at SS.
   * - DR-12
     - Frame of 32 bytes at offset 0 on tag 5, whose beat 1 is unneeded. Beat 0 was released and tag 5 freed and
       reused while beat 1 of the old read was still outstanding. The late beat then wrote slot 11 of the new read
       and set its written flag.
     - high
     - A tag is freed only when both beats have been received and its last needed slot has been read.
     - ``tag_reuse``, ``random``
     - passes
   * - DR-13
     - One disabled ring filled its two queue entries, and the next request for it held ``req_ready`` low, which
       blocked frame requests for all rings.
     - high
     - Frame requests with two credits per ring (``req_credit_valid``, ``req_credit_ring``). A disabled ring's
       frames wait in its own queue entries.
     - ``disabled_ring``
     - passes
   * - DR-14
     - Shift-mode sign-off set ``test_mode`` to 1, so no clock passed the register clock gate and the
       register-domain chain was never timed.
     - medium
     - Shift sign-off sets only ``scan_en`` = 1 and leaves ``test_mode`` free. The shift constraints define no
       ``reg_clk``.
     - sign-off timing in shift mode, the project's scan shift simulation
     - Passes. The ``reg_clk`` chain shifts in the scan simulation of T6, and shift-mode sign-off times the
       register-clock flops and fails hold on 62 paths into them from the ``s_axil`` inputs (-99.6 ps at SS,
       T6). The flow now repairs them, and T9b's sign-off holds the shift mode at every corner. The ``reg_clk``
       chain shifts in the scan simulation of S7 with T9 and of S8 with T12 too. The flat shift hold miss of
       DR-8 is gone since F6 (F7: +1.1 ps at FF).
   * - DR-15
     - A read that returned RRESP = SLVERR had its data released as a good frame, with nothing at the stream to
       mark it.
     - high
     - An error on any beat of any read of a frame sets TUSER on its TLAST beat, and ERR_COUNT counts the frame.
       The frame keeps its full length.
     - ``errors``
     - passes
   * - DR-16
     - With one active ring per slice, the limit of TAGS - 3 left 61 tags per ring, which gives about 238 Gb/s in
       the workload, below 240 Gb/s.
     - medium
     - Reservation rule: a ring may take a tag only if enough free tags remain for every other waiting ring that
       holds none. A lone ring may use all 64.
     - ``workload``, ``disabled_ring``
     - passes (248.7 Gb/s)

Two slips of the plan were corrected without an entry: the die width sum (786 um) and the SRAM orientation (pairs
of R0 and MY instances).

Open rows
=========

The bench runs, the Murphi models and the latency check cover DR-1 to DR-6, DR-12, DR-13, DR-15 and DR-16, and
all pass (the latency check and the scan shift simulation ran again at commit 62f5634). The covers that need the
layout ran last on S9 and T14 in their recorded sign-off runs and in the flat chip F8, all within one
``make signoff`` at commit 62f5634, and DR-3 and DR-7 to DR-11 and DR-14 pass there: shift-mode hold +9.3 ps at FF
in T14's sign-off and +1.1 ps flat (F8), core insertion 505.2 to 574.2 ps at SS with a skew of 69.0 ps (F8), IR
fed at the bumps 0.50% and 0.61% at the top and 0.84% and 0.98% summed (F8). No row is open.
