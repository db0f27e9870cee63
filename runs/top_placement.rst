======================
Top placement, so far
======================

Runs T1 to T4 took ``rob_top`` (41,645 cells at synthesis, the eight slices as hard blocks) through the floorplan,
power grid, clock trunk and placement. The floorplan holds: a die of 855.5 x 171.2 um (5.00:1), pins only on the
west and east edges (484 and 479), every slice on the grid with its 708 pins on track and facing the spine, and a
grid of M7 to M9 that passes check_power_grid with every slice supply pin joined. Placement does not yet meet
timing, and no later stage has run on the top.

Cause
=====

T1 placed the top's cells with the region fences lifted, because global placement diverged with them (GPL-0304
counted the 93,017 um2 of fixed slice area against each fence). Its worst path was ``m_axi_arready`` into
``u_ar_arb.block_q`` on the 356 ps input budget, dominated by wire load.

T2 put the fences back for legalization. It is legal, with every cell inside its fence, but 27,374 of the top's
cells had lost their unit's name in flat synthesis, so their zone was guessed from their neighbours. Logic of the
east units landed at x = 600 to 640 um and the fence of pair 3 took 16,186 cells, which gave::

    flow: 3_2_legal slow setup WNS -2576 ps, TNS -3.40e6 ps
    flow: 3_2_legal fast setup WNS -1487 ps, hold WNS -17.3 ps

T3 ran setup repair on that placement for 20 minutes. repair_design added about 14,000 buffers, setup reached
-1228 ps, and the stage then stopped in legalization on one repair buffer (DPL-0036).

Fix
===

The next run keeps the module hierarchy of the top's units in synthesis, so that every cell carries its unit's
path and the fences hold exactly the logic that they were drawn for. A separate finding was fixed on the way:
synthesis had merged the west and east core reset synchronizers into one register, because they are equal.
``rob_sync`` now keeps its flops, and both copies survive.

T4 kept six units in synthesis (``rob_cpl_router``, ``rob_ar_arb``, ``rob_req_in``, ``rob_drr``, ``rob_rel_fifo``,
``rob_regs``; 45,318 cells) and legalized in the fences with no cell across an edge::

    flow: 3_2_legal slow setup WNS -1331.0 ps TNS -1557696.4 ps, hold WNS -16.1 ps
    flow: 3_2_legal fast setup WNS -1120.3 ps TNS -59433.9 ps, hold WNS -20.3 ps

The misses are now mostly long nets that no repair has buffered yet: ``core_rst_n`` to the east synchronizer
(-1331 ps, an unbuffered net across the strip), the tied scan outputs of slices 6 and 7 to the west edge (about
-1200 ps), and ``u_rel_mid.out_valid`` to the release FIFO at the east end (-735 ps, 7 levels, 30% wire). The
spine stations, release merges and port enables are still unnamed after synthesis, because the synthesis script
keeps a unit only when it elaborates to one module, and their zones come from their neighbours. Repair was not
run on T4.

.. image:: rob_top_placed.png

Clock trunk
===========

The trunk of 16 BUFx16f buffers runs on the spine on double-width M6. With LVT buffers the estimated arrival at
the pair taps was 371 to 382 ps and at the end taps 427 to 433 ps. SLVT buffers brought these to 325 to 335 ps and
373 to 378 ps. A trial tree on the legal placement (estimated parasitics, not repaired) put the register branches
at 584 to 617 ps against a target of 585 ps at SS, so the flat insertion delay is at risk against its limit of
595 ps until the end taps are fed from earlier in the trunk.

Not run
=======

Clock tree with repair, routing, GDS and every sign-off check of the top; flat timing; IR drop.
