=======================================
Slice grid and routed ECOs (S4, E1, E2)
=======================================

Run S3 left the slice's static IR drop at 1.24% on VDD against its 0.5% share, worst at SRAM 0, and 22 data pins
over the 320 ps slew limit. Run S4 changed the grid and the repair margins, and trials E1 and E2 tried an ECO on the
routed S4 database.

Grid and margins (S4)
=====================

The M5 straps run at 3.209 um in place of 5.4 um. The grid script phases them so that a strap pair lies just outside
each SRAM's pin-side halo, where the SRAM clock buffers sit, and fails when a pair lands more than 1 um away::

    flow: M5 straps at a pitch of 3.209 um from an offset of 2.929 um
    flow: strap pair 0.240 um east of the halo edge at 39.008 um
    flow: strap pair 0.612 um west of the halo edge at 53.008 um

Repair keeps 25 ps of setup, 18 ps of hold on capture paths and 15 ps on shift paths, and a 20% slew margin at the
tree and at global route.

============================== ============== ==============
Figure (sign-off unless noted)  S3             S4
============================== ============== ==============
Static IR drop, VDD            1.24%          0.30%
Setup WNS at SS                +0.26 ps       +9.9 ps
Hold WNS at FF                 +4.6 ps        +11.2 ps
Pins over 320 ps slew, SS      22             217
Clock pins over 60 ps, TT      0              2
Latest clock sink, SS (flow)   208.8 ps       224.6 ps
Hold buffers (flow)            2.98%          7.08%
Utilization (flow)             58.5%          60.7%
============================== ============== ==============

The IR rows left the pending list. The slews did not: every one of the 217 pins lies on 15 nets that the detailed
router took round on M3 and M4 at two to four times their pin box, where the global route had them mostly on M2.
The worst, ``u_slot_table/net2599`` (a BUFx5 with 25 loads), routed 196 um in a 63 x 16 um box. The two clock pins
are on ``clknet_leaf_240_clk`` (104 um in a 23 x 6 um box), and the late sinks are the seven leaves below
``clknet_5_5__leaf_clk``, which routed 91 um for a 35 x 22 um box. The likely trigger is the denser strap pitch,
whose M2 to M5 via stacks take M3 and M4 tracks at every rail; this is not proven.

Routed ECO (E1)
===============

The ``eco`` stage extracts the routed database in a session of its own, then splits the clock net of each clock pin
over 50 ps at TT and the slowest net ahead of each sink later than 212 ps, runs ``repair_design`` against 300 ps and
setup and hold repair at 13 ps, legalizes the new cells with the rest locked, and routes the changed nets again. On a
copy of S4 it took 43 minutes, 31 of them in detailed routing, and left no routing violation. Flow figures on the
extracted result:

============================== ============== ==============
Figure (flow)                  S4             E1
============================== ============== ==============
Pins over 320 ps, SS/FF/TT     217/186/148    21/20/20
Worst data slew at SS          457.5 ps       386.3 ps
Worst clock pin slew at TT     95.1 ps        61.0 ps (SRAM 0)
Setup WNS at SS                +9.9 ps        +12.3 ps
Hold WNS at FF                 +11.2 ps       +4.3 ps
Latest clock sink at SS        224.6 ps       214.2 ps
============================== ============== ==============

E1 is not in the flow's chain, and neither is E2 below. Hold fell to +4.3 ps on shift paths in the slot table, because the split clock nets
had no parasitics during timing repair (EST-0027); the split of the SRAM clock nets pushed SRAM 0's clock pin over
the 60 ps limit; and a new buffer's M4 wire at y = 0.108 um moved the abstract's obstruction edge, which would have
changed the view that the top was built from. A second round on the E1 result was worse (hold +1.3 ps, SRAM clock
slew 96.8 ps). The next attempt should leave macro clock pins and single-load nets alone, route the clock splits
before timing repair, keep the ECO's wires inside the abstract's obstruction, and look again at the strap pitch.

Second ECO (E2)
===============

E2 resizes the driver of each clock pin over 50 ps at TT to BUFx16f instead of splitting its net, moves the buffer
ahead of the late slot-table leaves halfway towards them, splits a data net that repair cannot mend with a copy of its
driver, keeps 20% slew margin and 17 ps hold margin, and fences the ECO's routing inside the abstract's obstruction
box with routing blockages. The stage writes the abstract before and after and fails when they differ.

============================== ============== ============== ==============
Figure (flow)                  S4             E1             E2
============================== ============== ============== ==============
Pins over 300 ps, SS/FF/TT     286/228/213    34/30/23       6/0/1
Worst data slew at SS          457.5 ps       386.3 ps       320.7 ps
Worst clock pin slew at TT     95.1 ps        61.0 ps        38.5 ps
Setup WNS at SS                +9.9 ps        +12.3 ps       +15.8 ps
Hold WNS at FF                 +11.2 ps       +4.3 ps        +6.5 ps
Latest clock sink at SS        224.6 ps       214.2 ps       211.9 ps
Hold buffers                   7.08%          7.12%          8.04%
============================== ============== ============== ==============

E2 took 52 minutes, 45 of them in detailed routing of 1,731 nets, and stopped on its own abstract check: the
obstruction box shrank from (0.817, 0.133) to (0.823, 0.175) um, because with the blockages in place the router
also moved wires of nets that the ECO had not touched (``net4619`` at x = 0.837 um). Hold at FF stays short of the
+9 ps goal on ``u_slot_table/keep[115]`` to ``keep[102]``, whose launch clock arrives 8 to 10 ps earlier once its
detoured leaf net is routed again, after hold repair has run. The next attempt should route the changed clock nets
first and repair hold on their extracted wires, and keep the ECO's new wires inside the box without blocking the
nets that define its edges.
