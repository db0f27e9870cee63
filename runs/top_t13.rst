=====================================================
Top T13: the top that the current flow builds on S8
=====================================================

T13 is the top built by the flow after two changes that T12's recorded sign-off led to (runs/top_t12.rst):

- the stages from the clock trunk to global route list the slice's timing views in their checksums (commit
  31cb743), so that in a build that holds T12, whose stages up to its fill read S7's views, the top is rebuilt
  from its clock trunk on S8's views, as a clean checkout builds it;
- the gate branch round moves a buffer only when it stands more than 2 um from the centre of its loads, and a round
  with nothing to change writes its input again without a route (commit d4c7f53).

It is built in a build folder of its own, seeded with S8 and with T12's stages up to the power grid (synthesis,
floorplan, scan, grid), whose inputs the changes leave alone and which its make took as up to date. Its stages from
the clock trunk to global route ran at commit 31cb743, its gate branch round, hold round and final stage at commit
3731130 (whose flow this record's commit keeps).

Clock trunk to global route
===========================

Each stage from the clock trunk to global route ran again at commit 31cb743 (12 threads), and each wrote a database
byte for byte equal to T12's (``cmp`` on 2_4_clock_trunk, 3_1_global, 3_2_stitch, 3_3_legal, 3_4_repair, 4_1_cts,
4_2_cts_repair, 5_0_ties and 5_1_grt): S8's views, which differ from S7's by at most 0.012 ps, changed no decision
of those stages. T12's stages up to its fill are therefore the stages that a clean checkout builds.

Detailed route, fill and ECO
============================

The inputs of the detailed route, the fill and the ECO are then those of T12's same stages, file for file, and
their checksums equal T12's. T12's route, fill and ECO results were copied into T13's folder and make took them as
up to date (``flow: inputs of ... changed`` was printed for none of them). A first attempt at that ran the detailed
route again for 5 minutes before it was stopped: the copies were made while T13's make was already running, and
make had read the folder before they existed.

Gate branch round
=================

::

    flow: 0 of 10 gate branch buffers moved at 38 s
    flow: 0 instances new, resized or moved
    flow: nothing changed; the input's wiring stands
    flow: 0 routing violations
    flow: 0 signal nets without a wire
    flow: 5_4_gates written at 154 s

The round's database is byte for byte the ECO's, so ``clock_tap_west_2_net`` keeps the ECO's wire, without the M6 hop on which
T12's sign-off failed.

Hold round
==========

The hold round's repair on the gate branch round's extraction, and its sessions of one mode and corner::

    flow: 5_5_hold_edit shift fast setup WNS 2325.8 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 6008 hold buffers of 438.0 um2, 3.77% of 11613.1 um2 of cells

136 nets routed again (T12's round: 286), with 0 violations after eight iterations of the router (773 after its
first; T12's 1,139), 2,171 s into the round. The routed round, one session a corner and mode::

    flow: 5_5_hold slow no pin over the slew limit
    flow: 5_5_hold fast no pin over the slew limit
    flow: 5_5_hold typical no pin over the slew limit
    flow: 5_5_hold fast fast setup WNS 194.6 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 5_5_hold slow slow setup WNS 12.3 ps, hold WNS 28.3 ps TNS 0.0 ps
    flow: 5_5_hold shift fast setup WNS 2325.7 ps, hold WNS 10.0 ps TNS 0.0 ps
    flow: 6008 hold buffers of 438.0 um2, 3.77% of 11613.1 um2 of cells

=============================== ===================== =====================
Routed hold round               T12                   T13
=============================== ===================== =====================
Setup WNS, SS (slow session)    +12.1                 +12.3
Hold WNS, FF (fast session)     +10.0                 +10.0
Shift hold WNS, FF              +10.0                 +10.0
Pins over the slew limit        0                     0
Hold buffers                    6,087 (3.82%)         6,008 (3.77%)
=============================== ===================== =====================

Final stage
===========

Both corners in one session (its hold figures carry the false ``reg_clk`` latency of a two-corner session, as in
T7 to T12; the one-corner sessions above and sign-off are the hold figures)::

    flow: 6_final slow setup WNS 12.3 ps TNS 0.0 ps, hold WNS -22.7 ps
    flow: clock arrival slow   flop   11168    557.3    530.3    577.1     46.8      8.9
    flow: clock arrival slow   sram       8    378.3    375.7    383.7      8.0      3.1
    flow: clock arrival fast   flop   11168    408.7    374.9    528.5    153.6     28.6
    flow: 77548 cells of 11911.9 um2 and macros of 90518.2 um2 in a core of 171849.9 um2: 59.6% utilization

The latest top register arrives at 577.1 ps at SS, 4.4 ps after T12's (572.7 ps), with a spread of 46.8 ps (T12:
41.1): T12's gate branch round had moved the gate branches' buffers by up to 0.9 um towards their gates, which T13
leaves where the clock tree stage put them. The flat core insertion limit is 595 ps; T13's flat check has not run.
The GDS and the picture (runs/rob_top_t13_routed.png) were written after it. T13's recorded sign-off has not run; whether
the hold round's route drew a wire that sign-off's routing check fails, as T12's gate branch round did, only that
check can tell.
