==========================================
Slice clock tree beside the SRAMs (S7)
==========================================

Run S7 rebuilds the slice of S6 from its placement repair, with three fixes: repeaters on long wires before the
tree, tree buffers moved off the SRAM halos' edges, and the clock tree's cells held in place while the global-route
stage legalizes its repairs. Its floorplan, grid, global placement and scan chains are S6's. Each step below was
judged at global route; the runs that were stopped there are named S7a to S7c.

Cause
=====

S6's latest clock sinks (222.3 ps at SS against about 179 ps before routing) lay below three tree nets beside
SRAM 1, whose buffers the tree builder had put at the west edge of the SRAM's halo, on its pin side, under a strap
pair::

    clknet_5_6_0_clk   driver at x = 56.9 um, pin box 34.2 um, routed 164.9 um
    clknet_5_5_0_clk   driver at x = 56.9 um, pin box 53.6 um, routed 140.7 um
    clknet_5_7_0_clk   driver at x = 56.9 um, pin box 51.6 um, routed 138.1 um

Most of their loads lay east of the SRAM (SRAM 1 spans x = 59.9 to 68.3 um). The routes went west over SRAM 0, up
to the slice's north edge and back, and the global route's guides already had that shape. Over an SRAM only M6
runs east to west (M1 to M4 are the SRAM's), and SRAM 1's column carried 40 to 49 M6 routes in each 5 um of
height, against about 50 tracks after the 0.25 adjustment. The same congestion took the slot table's SI paths below
those nets to -9.3 ps at FF and three clock pins to 136.5 ps at TT.

S6's setup miss had a second cause: SRAM 0's read data ran to the aligner (x = 154 to 176 um) on one unbuffered
wire, 140 um of pin box routed to 307 um, whose wire took 335 ps of the path at SS.

Steps
=====

=========== ============================================================ ============ ========= =============== ==========================
Run         Change (cumulative)                                          Setup at GRT Hold, FF  Pins > 256 ps   Tree nets (guides)
=========== ============================================================ ============ ========= =============== ==========================
S6          (reference)                                                  +28.2 ps     -18.4 ps  0               up to 197.8 um (5_6_0)
S7a         42 tree buffers moved off halo edges; repeaters on wires     +7.4 ps      +9.2 ps   61 (389.9 ps)   not read
            over 80 um in every repair
S7b         repeaters in the placement repair only                       +14.6 ps     +9.8 ps   0               3_1_0: 192.7 um for 32.8
S7c         clock tree cells and registers held in the stage's           +18.8 ps     +9.9 ps   30 (339.3 ps)   at most 90.1 um
            legalizations
S7          global-route adjustment 0.15 on M5 and 0.05 on M6            +26.2 ps     +10.0 ps  0               at most 103.2 um
=========== ============================================================ ============ ========= =============== ==========================

S7a: repair_design with a maximum wire length of 80 um warned that lengths under 151 um add delay (RSZ-0065), put
521 buffers on long wires at global route, and left 61 pins over the stage's 256 ps target on the release pointer's
wide nets. The limit now applies before the tree only (258 buffers on 245 nets).

S7b: with the three buffers moved east of SRAM 1, the net above them (``clknet_3_1_0_clk``) crossed the SRAM
instead, and took the same detour. Its guides were 192.7 um for a 32.8 um box after the stage's repairs, while the
stage's first route had it within its box's reach: the detours come from the incremental routes after each repair,
which reroute every net whose cells the legalizer moved, on the tracks the repairs left.

S7c: the stage now locks the tree's buffers and the registers while it legalizes, so that no clock net goes back
to the router; the tree nets kept the first route's guides. The data nets across SRAM 1 then took the detours
(``net2583``, a BUFx3 with 24 loads on both sides of the SRAM: guides of 170.4 um for a 27 x 12 um box).

S7: the global route keeps more of M5 and M6 for itself. Before repair the stage read -52.4 ps at SS (S7c: -146.0
ps), and after repair +26.2 ps with no pin over 256 ps.

Routed result
=============

(to follow)
