========================
Enschede-ROB integration
========================

Enschede-ROB is delivered as one hard block, a strip of 786 x 157 um that contains eight slice partitions and 32
SRAM macros. It reads frames for the USB4 transmit path from memory through a 256-bit AXI4 read master, and hands
them in order to the frame builder on a 256-bit AXI4-Stream. These notes give what you need to place it and
connect it in the SoC. The ports and registers are specified in the interface document, and all sizes below are
planning figures until the first layout is measured.

Clocks
======

Drive ``core_clk`` at 1.125 GHz into the pin at the middle of the west edge. The block builds its own trunk and
tree from that pin. Its insertion delay is at most 595 ps at the slow corner, and you should balance the SoC's
clock to the block's neighbours against the figure in the delivered Liberty model.

The AXI4-Lite port runs on ``reg_clk``, which is ``core_clk`` divided by two inside the block. Clock your AXI4-Lite
master from ``core_clk`` with ``reg_clk_phase`` as its clock enable, or from a divided clock that you align to
``reg_clk_phase``. ``reg_clk_phase`` is 1 in the core cycle that ends with a ``reg_clk`` rising edge, and it is a
``core_clk`` output with the 45% budget of the east interfaces. The AXI4-Lite inputs and outputs have 50% of the
``reg_clk`` period (889 ps).

In scan shift, drive the scan clock (200 MHz) into ``core_clk``. There are no asynchronous clocks.

Resets
======

Both reset pins are active low and may be asserted at any time. The block synchronizes them itself.

============ ============================================= ==================================================
Pin          Minimum assertion                             Resets with it
============ ============================================= ==================================================
core_rst_n   12 ``core_clk`` cycles                        descriptor engine, fabric path, frame builder
reg_rst_n    4 ``reg_clk`` edges (8 ``core_clk`` cycles)   the AXI4-Lite master
============ ============================================= ==================================================

The core reset is the reset of every ``core_clk`` interface of the block. Assert it together with the descriptor
engine, the fabric path that serves the block, and the frame builder, because frames accepted before it and reads
outstanding at it are dropped. The register reset resets the registers only, and traffic continues with their
reset values.

``reg_clk`` is stopped while both resets are asserted. If you assert both, keep ``reg_rst_n`` asserted for at
least 8 ``core_clk`` cycles after you release ``core_rst_n``.

The core ports open exactly 9 core cycles after ``core_rst_n`` is deasserted: the readies are 1 from the 9th
rising edge of ``core_clk`` at which the pin is sampled high, and the 10th is the first that can transfer. The
AXI4-Lite port opens from the 2nd ``reg_clk`` edge at which ``reg_rst_n`` is sampled high and first transfers at
the 3rd. Until then every ready and every valid of that domain is 0.

Descriptor engine
=================

The frame request port is credit based, with two credits per ring. After each core reset the descriptor engine
holds two credits for each of the 32 rings. It may send a request for ring r only while it holds a credit for r,
spends one per request and regains one for each ``req_credit_valid`` pulse that names r. A request without a
credit is a protocol violation that stalls ``req_ready`` for every ring and leaves the credit count wrong until the
next core reset. A ring whose RING_ENABLE bit is 0 keeps its two frames queued and returns no credit, which holds
up no other ring.

Frame lengths are 1 to 4096 bytes at any byte address. A frame may cross any address boundary, since the block
reads aligned 64-byte blocks that never cross a 4 KB boundary.

Fabric
======

The AXI4 read master issues reads of one 64-byte block each (ARLEN = 1, ARSIZE = 5, ARBURST = INCR), with a 9-bit
ID that is unique among the outstanding reads. Up to 512 reads can be outstanding, at most 64 for each slice.
The fabric must meet these rules:

* Reads may return in any order.
* Beats of different IDs may be interleaved at any beat.
* Each read returns exactly two beats, beat 0 first, with RLAST on beat 1.
* RRESP other than OKAY is allowed on any beat. The block marks the frame with TUSER on its TLAST beat.
* RREADY is 1 whenever the block is out of reset, so the fabric cannot rely on back-pressure and need not store
  read data for the block.

The AR channel carries no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER. Tie them at the fabric to the values
that the SoC uses for device-initiated reads of transmit buffers. The release rate of 240 Gb/s assumes a fabric
latency of at most 1 us per read with the workload of the specification.

Frame builder
=============

The release stream interleaves rings at any beat. Sort the beats by TDEST (ring). Within a ring, frames arrive in
request order and each frame is packed from byte 0, with TKEEP contiguous from lane 0. TUSER = 1 on a TLAST beat
means that a read of the frame failed and that the frame's data are not valid. The frame builder may hold TREADY
low at any time.

Floorplan placement
===================

Place the block as a horizontal strip between the GPU to the north and the display engine to the south. Its long
edges have no signal pins. The signal pins are on the short edges, on M4 and
M6:

========= ==================================================================================== =====
Edge      Pins                                                                                 Count
========= ==================================================================================== =====
West      ``core_clk``, ``core_rst_n``, ``m_axi_*``, ``scan_en``, ``test_mode``,               414
          ``scan_in`` and ``scan_out`` of chains 0 to 31, 64 and 65
East      ``req_*``, ``rel_*``, ``s_axil_*``, ``reg_rst_n``, ``reg_clk_phase``,                549
          ``scan_in`` and ``scan_out`` of chains 32 to 63 and 66 to 68
========= ==================================================================================== =====

Put the fabric stop that serves the block next to the west edge, since the AXI4 read ports have a 40% budget (356
ps) that assumes an adjacent stop. Put the descriptor engine, the frame builder and the register master near the
east edge. The block routes signals on M1 to M7 and uses M8 and M9 for power, so no SoC signal can route over it.

Power
=====

The block expects its supply from the SoC bumps, VDD and VSS each on a 50 um grid, with each bump over a pad
footprint of about 16 um on the block's M9 straps. The static IR drop limit of 3% per rail is met against that
feed, 2.5% at the top level and 0.5% in each slice. If the SoC feeds the block in another way, the IR analysis of
the block must be repeated with that feed. The planning figure for power density is 1.3 to 2 W/mm2, about 160 to
250 mW for the block, of which the SRAMs take 4 mW each (128 mW) at full rate. A figure from the workload activity
will replace it.

Test
====

The block has 69 scan chains, all shifted at 200 MHz on ``core_clk``:

======================= ===== ============= ====================
Chains                  Count Clock domain  ``scan_in`` index
======================= ===== ============= ====================
slice s, chain c        64    ``core_clk``  8s + c
top                     4     ``core_clk``  64 to 67
top register domain     1     ``reg_clk``   68
======================= ===== ============= ====================

Hold ``test_mode`` at 1 for the whole scan test, so that the register clock gate stays open and the register
domain shifts with the core clock, and at 0 in functional operation. ``scan_en`` selects shift. Chain lengths come
from the stitched netlist delivered with the block.

Hand-off views
==============

============== ==========================================================================
View           Content
============== ==========================================================================
GDS            full layout of the block with both partition levels
LEF            abstract with pins on the short edges, M1 to M9 obstructions
Liberty        timing model at the SS (0.63 V, 100 C) and FF corners
Netlist        Verilog netlist of the block, with the slice instances
SPEF           parasitics of the top level and of the slice, at both corners
SDC            constraints of the functional and shift modes
============== ==========================================================================

The repository's Makefile builds these views from its own checkout. None of them has been built yet. Timing figures
that rest on the SRAM model, which has a typical view only, are estimates.
