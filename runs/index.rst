====
Runs
====

Each row is one run of the flow that decided something. Setup figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 27 ps uncertainty; hold figures are the worse of the two corners. Cell area leaves out the
SRAMs (four of 281 um2 in each slice). Figures before the clock tree use ideal clocks. Records of the runs that
changed the design or the flow are linked below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - rob_slice
     - global placement
     - -861.0
     - not recorded
     - not recorded
     - not run
     - not run
     - 4,581 (synthesis)
   * - P2
     - rob_slice
     - detailed placement, chains stitched
     - +30.7
     - 0
     - -17.2
     - not run
     - not run
     - 4,965
   * - S3
     - rob_slice
     - routed, GDS, views
     - 0.0
     - 0
     - +4.6
     - 0
     - 0
     - 5,175
   * - T0
     - rob_top
     - synthesis, no wire load, slices by their routed view
     - +224.5
     - 0
     - not run
     - not run
     - not run
     - 5,978
   * - T1
     - rob_top
     - global placement (trial slice view)
     - -142.1
     - -4,956
     - -17.4
     - not run
     - not run
     - 5,978 (synthesis)
   * - T2
     - rob_top
     - legal placement in fences
     - -2,576
     - -3,400,000
     - -17.3
     - not run
     - not run
     - not recorded
   * - T3
     - rob_top
     - setup repair after T2 (stopped by DPL-0036)
     - -1,228
     - -820,000
     - not recorded
     - not run
     - not run
     - not recorded
   * - T4
     - rob_top
     - legal placement in fences, six units kept in synthesis
     - -1,331
     - -1,557,696
     - -20.3
     - not run
     - not run
     - 6,293 (synthesis)
   * - T5
     - rob_top
     - repair against the clock tree, all units kept; global route overflowed
     - -49.9
     - -943.6
     - -172.5 (flow, see record), -37.7 (flat, one corner)
     - 1,985 (probe)
     - not run
     - 11,305
   * - F1
     - chip, flat
     - T5 with estimated wires and eight S3 slices
     - -140.5
     - -2,879
     - -66.2
     - not run
     - not run
     - 52,217 (chip)
   * - S4
     - rob_slice
     - routed, GDS, views, sign-off (grid fitted to the SRAMs)
     - +9.9
     - 0
     - +11.2
     - 0
     - 0
     - 5,358
   * - E1
     - rob_slice
     - routed ECO on S4 (not adopted)
     - +12.3 (flow)
     - 0
     - +4.3 (flow)
     - not recorded
     - 0
     - 5,367
   * - E2
     - rob_slice
     - routed ECO on S4 (not adopted)
     - +15.8 (flow)
     - 0
     - +6.5 (flow)
     - not recorded
     - 0
     - not recorded
   * - T6
     - rob_top
     - routed, GDS, sign-off (slices of S4)
     - -17.1
     - -205.9
     - -4.2 (functional), -99.6 (shift, from inputs)
     - 0
     - 0 (router); sign-off M4.W.3 472, M6.W.3 4, M7.W.3 2
     - 11,519
   * - F2
     - chip, flat
     - T6 and eight S4 slices, both extracted
     - -17.1
     - -209.8
     - -4.2
     - 0
     - 0
     - 54,384 (chip)
   * - S5
     - rob_slice
     - routed, extracted (flow), before its ECO; 201.5 x 56.2 um
     - -23.1
     - -79.1
     - -8.8
     - 0
     - 0 (router)
     - 5,214
   * - T7
     - rob_top
     - routed, extracted (flow), slices of S5 before their ECO; 933.1 x 186.8 um
     - -7.1
     - -122.3
     - -25.2 (SS; FF not read in a two-corner session)
     - 0
     - 0 (router)
     - 11,834
   * - S6
     - rob_slice
     - S5 from global route with a second slew repair; routed, extracted (flow)
     - -18.8
     - -152.8
     - -9.3
     - 0
     - 0 (router)
     - 5,226
   * - E3
     - rob_slice
     - routed ECO on S6 (not adopted)
     - -18.4 (flow)
     - -42.9
     - -13.7
     - not recorded
     - 0 (router)
     - 5,410
   * - T8
     - rob_top
     - T7's placement, clock tree in SLVT, routed, extracted (flow); slices of S6
     - -2.9
     - -6.6
     - not read per corner in the flow
     - 0
     - 0 (router)
     - 11,809
   * - S7
     - rob_slice
     - S6's global placement; tree buffers off the SRAM halos, clock cells held at global route, routed ECO (flow)
     - +24.7
     - 0
     - +1.1
     - 0
     - 0 (router)
     - 5,245
   * - T9
     - rob_top
     - T8's route with its ECO (repeater chains, 1,560 cells changed), 538 new nets left unrouted; slices of S7
     - +13.1 (538 nets unrouted)
     - 0
     - -19.1 (fast corner alone, same)
     - 0
     - 0 (router)
     - 11,914
   * - T9b
     - rob_top
     - T9's repair routed again with every touched net made anew; every net routed (flow, ECO stage)
     - +6.3
     - 0
     - +0.6 (fast corner alone)
     - 0
     - 0 (router)
     - 11,914
   * - T9b sign-off
     - rob_top
     - T9b's final stage with S7's views and GDS; sign-off SIGNOFF OPEN (drc's M4.W.3 tool row only)
     - +6.3
     - 0
     - +0.6
     - 0
     - 572 M4.W.3 (tool row)
     - 11,615
   * - F4
     - flat
     - T9b with S7, each from its sign-off run; core insertion 607.8 ps, skew 98.2 ps
     - +8.8
     - 0
     - -0.4 (shift, 1 endpoint)
     - not run
     - not run
     - 53,113 (chip)
   * - T10
     - rob_top
     - detailed route, before the ECO; trunk split midway between the half points, S7's views
     - -11.3
     - -61.9
     - +2.0
     - 0
     - 0 (router)
     - not recorded

   * - T10 hold round
     - rob_top
     - T10's ECO routed (3 pin-access retries), then the hold round: slew and hold repaired on the routed wires, 63 cells routed again (flow)
     - +15.9
     - 0
     - +5.1 (fast corner alone)
     - 0
     - 0 (router)
     - 11,650
   * - T10 sign-off
     - rob_top
     - T10's final stage with S7's views and GDS; sign-off SIGNOFF OPEN (drc's M4.W.3 tool row only)
     - +15.9
     - 0
     - +5.1
     - 0
     - 572 M4.W.3 (tool row)
     - 11,650
   * - F5
     - flat
     - T10 with S7, each from its sign-off run; core insertion 599.7 ps, skew 94.1 ps; shift sessions time the gated registers' scan inputs
     - +2.5
     - 0
     - -0.04 (shift, 1 endpoint)
     - not run
     - not run
     - 53,148 (chip)

   * - R1 slice
     - rob_slice
     - release run R1: the slice from its RTL in a clean checkout (S7's final netlist byte for byte); sign-off SIGNOFF PASS, and PASS under the release bars
     - +23.8
     - 0
     - +1.1
     - 0
     - 0
     - 5,187
   * - T11 gate round
     - rob_top
     - R1's top: T10's flow to the ECO, then the gate branch round (10 buffers moved to their gates, 12 nets routed again; flow)
     - +11.4
     - 0
     - -1.6 (fast corner alone)
     - 0
     - 0 (router)
     - not recorded
   * - T11 hold round
     - rob_top
     - hold round at a 10 ps margin on the gate round: 208 cells, 408 nets routed again; final stage (flow)
     - +13.3
     - 0
     - +10.0 (fast corner alone)
     - 0
     - 0 (router)
     - 11,661
   * - F6p
     - flat
     - T11's final netlist and the flow's extraction with R1's slice from its sign-off run (T11 not yet signed off); core insertion 569.2 ps, skew 63.4 ps; the flat timing, clock and cell checks pass (IR sum and drc-over-SRAM not run)
     - +13.8
     - 0
     - +1.1
     - not run
     - not run
     - 53,158 (chip)
   * - T11 sign-off
     - rob_top
     - recorded sign-off of R1's top (release 1.0): SIGNOFF OPEN, 28 passed, open on the drc tool item alone (572 M4.W.3 markers over the slices' SRAMs)
     - +13.3
     - 0
     - +10.0
     - 0
     - 572 (M4.W.3, tool item)
     - 11,661
   * - F6
     - flat
     - T11 and R1's slice from their sign-off runs: every project check passes (flat timing, clock, cells, IR sum 1.74% / 1.80%, drc over SRAM, latency, four-state, scan shift, mutant 17); core insertion 569.2 ps, skew 63.4 ps
     - +13.8
     - 0
     - +1.1
     - not run
     - 572 (all over SRAMs)
     - 53,158 (chip)
   * - T12 route
     - rob_top
     - after release 1.0: the flow's three changes (level makes apart, ECO names every pin, gate branch buffers placed again after the tree); flat insertion estimate at the tree 594.1 ps (T11 608.7); routed with 0 violations; its ECO and later stages are the row T12 final
     - +30.6 (global route, slow session)
     - 0
     - +7.9 (shift, FF)
     - 0
     - 0 (router)
     - 11,523 (global route)
   * - S8 trial
     - rob_slice, rob_top
     - after release 1.0: the slice's final stage grows 1,056 via pads onto the SRAMs' bars to 0.120 um; drc and LVS alone on S8 and on T11 streamed with S8's GDS: all PASS, 0 M4.W.3 markers (T11: 572)
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off drc, both levels)
     - 5,187 (slice, unchanged)
   * - S8 sign-off
     - rob_slice
     - recorded sign-off of S8: SIGNOFF PASS, 28 passed, every recorded figure equal to S7's; release bars SIGNOFF PASS, 29 passed
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc)
     - 5,187
   * - T12 final
     - rob_top
     - T12's ECO, gate branch round, hold round and final stage on S8's views; latest top register 572.7 ps at SS (flow); sign-off's timing and deck groups alone: timing (setup +12.1 ps SS, hold +10.0 ps FF, slews, clocks) PASS, drc and lvs PASS; flat F7t (check-flat, check-clock, check-cells) PASS; not a sign-off
     - +12.1 (hold round, slow session)
     - 0
     - +10.0 (FF, func and shift)
     - 0
     - 0 (router); 0 (sign-off drc, 358 windows)
     - 11,917
   * - S8 sign-off (2)
     - rob_slice
     - recorded sign-off of S8 again at commit 0623844, beside T12's: SIGNOFF PASS, 28 passed, every recorded figure unchanged
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc)
     - 5,187
   * - T12 sign-off
     - rob_top
     - recorded sign-off of T12 at commit 0623844: SIGNOFF FAIL, 28 passed, failed: routing (1 M6 spacing marker between clock_tap_west_2_net and core_clk, drawn by the gate branch round); drc PASS (0 M4.W.3), IR 1.39% / 1.43%, 471.9 mW
     - +12.1
     - 0
     - +10.0 (FF)
     - not run
     - 1 (sign-off routing, M6 spacing); 0 (sign-off drc, 358 windows)
     - 11,619
   * - T13
     - rob_top
     - the top of the current flow on S8 (view checksums, gate round threshold): clock trunk to global route rebuilt, each stage byte for byte T12's; route, fill and ECO T12's by their checksums; gate branch round moved nothing (database = ECO's); hold round routed (136 nets, 0 violations, 6,008 hold buffers, 3.77%); final stage: latest top register 577.1 ps at SS, 77,548 cells; sign-off not run
     - +12.3 (hold round, slow session)
     - 0
     - +10.0 (FF, func and shift)
     - 0 (T12's)
     - 0 (router)
     - 11,912
   * - F7
     - flat
     - project checks on T12's and S8's recorded sign-off data: check-flat, check-clock, check-cells, check-ir-sum all PASS; core insertion 511.6 to 572.7 ps at SS, skew 61.1 ps, IR sum 1.74% / 1.80%
     - +12.1
     - 0
     - +1.1 (FF; top +5.0)
     - not run
     - not run
     - 53,116 (chip)
   * - S9 sign-off
     - rob_slice
     - S8's layout rebuilt from an empty build folder at commit e535884 (S8's flow); recorded sign-off: SIGNOFF PASS, 28 passed, every recorded figure equal to S8's; release bars SIGNOFF PASS, 29 passed; views written again with the segmented supply pins of commit 3fbddd3
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc)
     - 5,187
   * - I1
     - rob_top
     - trial grid analysis on grid stages (scripts/trials/ir_feed.tcl, slices as the only loads), VDD / VSS, fed at every M9 strap and at the bumps' points: T12's grid and view 1.51 / 1.57% and 4.13 / 5.24%; pins in segments 0.04 / 0.04% and 0.24 / 0.77%; with 1.96 um M8 and M9 straps at 6.0 um 0.03 / 0.03% and 0.19 / 0.20%; estimates, not sign-off
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
   * - T14 final
     - rob_top
     - the top of commit 3fbddd3's flow on S9 (slice supply pins in segments, M8 and M9 straps of 1.96 um at 6.0 um), from an empty build folder; ECO, gate branch round, hold round with setup repair (second route attempt after the lookup fix of commit da824fb, 0 violations), final stage, GDS; 6,016 hold buffers (3.78%), 59.6% utilization
     - +12.2 (hold round, slow session)
     - 0
     - +9.3 (FF, func and shift)
     - 0
     - 0 (router)
     - 11,616
   * - S9 sign-off (2)
     - rob_slice
     - recorded sign-off of S9 within make signoff in a clean checkout of commit 62f5634: SIGNOFF PASS, 28 passed, every recorded figure unchanged
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc)
     - 5,187
   * - T14 sign-off
     - rob_top
     - recorded sign-off of T14 within the same make signoff: SIGNOFF PASS, 29 passed; routing PASS (0 violations), drc PASS, IR fed at the bumps 0.50% / 0.61%, 471.9 mW; release bars in the same checkout SIGNOFF PASS, 30 passed
     - +12.2
     - 0
     - +9.3 (FF)
     - not run
     - 0 (sign-off routing and drc, 358 windows)
     - 11,616
   * - F8
     - flat
     - project checks within the same make signoff on T14's and S9's recorded data: check-flat, check-clock, check-cells, check-ir-sum, latency, four-state, scan shift, mutant 17 all PASS; core insertion 505.2 to 574.2 ps at SS, skew 69.0 ps, IR sum 0.84% / 0.98% fed at the bumps
     - +12.2
     - 0
     - +1.1 (FF; top +2.5)
     - not run
     - not run
     - 53,113 (chip)
   * - S10 sign-off
     - rob_slice
     - S9's flow with the final stage's pads on each SRAM's first bar widened for V4.M4.EN.1 (12 pads), from an empty build folder at commit d482ac6; recorded sign-off SIGNOFF PASS, 28 passed, every recorded figure equal to S9's; drc with --seed 14 (own folder) FAIL, 6 M4.AUX.3 markers at the pads on an SRAM's last bar
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc); 0 via enclosure misses (own check)
     - 5,187
   * - T15 sign-off
     - rob_top
     - the top of commit d482ac6's flow on S10, from an empty build folder, every stage's figures equal to T14's (ECO and hold round each routed on their second attempt); recorded sign-off SIGNOFF PASS, 29 passed, every recorded figure equal to T14's
     - +12.2
     - 0
     - +9.3 (FF)
     - 0
     - 0 (sign-off routing and drc); 0 via enclosure misses (own check)
     - 11,616
   * - F9
     - flat
     - project checks on T15's and S10's recorded data: check-flat, check-clock, check-cells, check-ir-sum, check-via-enclosure, latency, four-state, scan shift, mutant 17 all PASS; every figure equal to F8's
     - +12.2
     - 0
     - +1.1 (FF; top +2.5)
     - not run
     - not run
     - 53,113 (chip)
   * - S11 sign-off
     - rob_slice
     - S10's ECO database through the final stage of commit 8776907, whose pads on each SRAM's first and last bar stay inside the span of its M4 pins (24 pads widened), within one make signoff; recorded sign-off SIGNOFF PASS, 28 passed, every recorded figure equal to S10's; drc with --seed 14, 1 and 2 (own folders) PASS, where S10 failed on 6, 6 and 4 M4.AUX.3 markers
     - +23.8
     - 0
     - +1.1 (FF)
     - not run
     - 0 (sign-off drc, four draws); 0 via enclosure misses (own check)
     - 5,187
   * - T16 sign-off
     - rob_top
     - the top from its clock trunk stage on S11's views within the same make signoff: every stage that reads the views ran again, while detailed route, fill and the gate branch round did not, since their inputs came out byte for byte equal to T15's; every stage's figures equal to T15's (the ECO routed on its first attempt, the hold round on its second); recorded sign-off SIGNOFF PASS, 29 passed, every recorded figure equal to T15's
     - +12.2
     - 0
     - +9.3 (FF)
     - 0
     - 0 (sign-off routing and drc); 0 via enclosure misses (own check)
     - 11,616
   * - F10
     - flat
     - project checks within the same make signoff on T16's and S11's recorded data: check-flat, check-clock, check-cells, check-ir-sum, check-via-enclosure, latency, four-state, scan shift, mutant 17 all PASS; every figure equal to F9's but shift at FF: top hold +1.8 ps (F9 +1.9), setup +2005.5 ps (F9 +2005.6)
     - +12.2
     - 0
     - +1.1 (FF; top +2.5)
     - not run
     - not run
     - 53,113 (chip)

Records: :doc:`slice_placement` (P1, P2), :doc:`slice_signoff` (S3), :doc:`slice_grid` (S4, E1, E2),
:doc:`top_placement` (T1 to T4), :doc:`top_clock_tree` (T5), :doc:`top_route` (T6), :doc:`own_checks` (F1, F2),
:doc:`drr_share` (bench), :doc:`strip_5to1` (S5 floorplan, grid and tree), :doc:`top_t7` (T7), :doc:`slice_s6` (S6, E3), :doc:`top_t8` (T8),
:doc:`slice_s7` (S7), :doc:`top_t9` (T9, T9b and its sign-off), :doc:`own_checks` (F3 to F5), :doc:`top_t10` (T10, its hold round and sign-off, trial T10g), :doc:`release_r1` (R1 and release 1.0, T11 and its sign-off, F6p, F6), :doc:`top_t12` (T12, its trial checks, its recorded sign-off with S8's, and F7), :doc:`m4_pads` (S8 trial and S8's sign-off), :doc:`top_t13` (T13), :doc:`top_ir_feed` (I1, the bumps' feed, and T14's recorded IR), :doc:`top_t14` (S9, T14, their sign-off in a clean checkout, F8), :doc:`via_enclosure` (S10, T15, their sign-off, F9), :doc:`m4_aux3` (S11, T16, drc draws before and after, their sign-off, F10).
