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
least 11 ``core_clk`` cycles after you release ``core_rst_n``, so that it covers the first four ``reg_clk`` edges
after the restart.

The core ports open 9 edges after ``core_rst_n`` is deasserted: the readies are 1 from the cycle after the 9th
rising edge of ``core_clk`` at which the pin is sampled high, and the 10th is the first that can transfer. The
first such edge comes within one cycle of the release, or two if the release misses the synchronizers' setup. The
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

The block is handed over as the views of both levels, written from each level's final database. You place and
time the block with the views of ``rob_top``. The views of ``rob_slice`` are those that the top was built and
timed with, and you need them only for flat timing or to look inside a slice.

``make handoff`` writes them to ``build/handoff/rob_top/`` and ``build/handoff/rob_slice/``, and lists them in
``build/handoff/manifest.txt``. It reads the final files in ``build/flow/rob_slice`` and ``build/flow/rob_top`` and
never writes there: each view is either a copy of a final file or written in a session of its own that opens the
final database and never saves it. It runs no layout stage. When a final file is missing, it stops and names the
file, and you build that level first (``make LEVEL=rob_slice all-stages``, then ``make LEVEL=rob_top
all-stages``). A view is rebuilt only when its final file, script or constraints are newer than it. After a change
to a layout, rebuild the level's stage that the table names (``make LEVEL=rob_top gds``, for example) and then run
``make handoff`` again.

======== ======================= ==================================================== =====================
View     File                    Written by                                           Stage to rebuild
======== ======================= ==================================================== =====================
GDS      ``LEVEL.gds``           the level's gds stage, with the kit's cell layouts   ``gds``
                                 merged, copied
LEF      ``rob_slice.lef``       the slice's abstract stage, from its power grid      ``abstract``
                                 database, copied; the views stage checks that the
                                 final database gives the same abstract
LEF      ``rob_top.lef``         ``write_abstract_lef`` on the top's final database,  none
                                 with every layer in use blocked, in the hand-off
Liberty  ``LEVEL_CORNER.lib``    ``write_timing_model`` in the hand-off, one session  none
                                 for each corner, on the final database and its
                                 parasitics
Netlist  ``LEVEL.v``             the level's final stage, without physical-only       ``final``
                                 cells, copied
SPEF     ``LEVEL_CORNER.spef``   the final stage's extraction, one copy for each      ``final``
                                 corner
SDC      ``LEVEL.MODE.sdc``      the sign-off mode file (``func``, ``shift``), with   none
                                 its reference registers named on the final database
======== ======================= ==================================================== =====================

CORNER is ``slow``, ``typical`` or ``fast``, the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
With both levels built, ``make -j2 handoff HANDOFF_THREADS=1`` takes about 20 minutes, most of it in the sessions
that write and check the constraints of the top.

Abstracts
---------

The top's abstract blocks M1 to M9 over the whole block. Its 963 signal pins are on M4 and M6 of the short
edges, and VDD and VSS are on the M9 straps, where the bumps land. The slice's abstract is the one that the top
was built from, and you need it only with the slice's other views.

Parasitics
----------

The kit has one set of extraction rules and no RC corners, so the three SPEF files of a level hold the same
parasitics, and only the cell libraries differ between corners. The sign-off run's own extractions at SS, TT and
FF give the same parasitics as the final stage.

Timing models
-------------

Each model is written with only its own corner loaded, because with several corners loaded every model takes the
slow corner's clock to output. The constraints of the models (``flow/sdc/LEVEL.views.sdc``) only define the clocks,
propagated through the built tree. They set no driving cell, uncertainty or derate, so that you apply your own, and
so that a driving cell on the clock port is not counted into every arc. The scan enable and the test mode are left
free, so the models contain both the capture and the shift arcs. Every arc of the top's model is related to
``core_clk``, the AXI4-Lite port's too, because ``reg_clk`` is generated inside the block, and the model gives the
block's clock insertion delay as its ``max_clock_tree_path`` and ``min_clock_tree_path``. The top's model of each
corner reads the slice's model of that corner, written in the same way as the slice view that the top is built
with. The SRAMs have a typical view only, so figures that rest on them are estimates.

Constraints
-----------

The sign-off mode files source a file of procedures of the sign-off command, which choose as the reference of each
port budget the register nearest the clock's mean arrival. Each hand-off file names that register instead, and
propagates the clocks as those procedures do, so that it stands alone in any SDC reader. The register is chosen
with the slow and fast corners loaded together, whereas the sign-off command chooses it one corner at a time, so at
one corner the two choices can differ. Each file is read back on its own, and ``make handoff`` fails unless it
gives the same worst and total negative slack of setup and hold at both corners, and the same worst slack through
every port, as the mode file (to 0.01 ps).

Manifest
--------

The manifest lists each file with its size in bytes, the final database and the commit that it came from, its
SHA-256 and how it was made. The database does not record its commit, so you give it as ``HANDOFF_SLICE_COMMIT``
and ``HANDOFF_TOP_COMMIT``. Without them the manifest takes the checkout's own commit, with a ``+`` when the
checkout has local changes, which is right only when you built both layouts from this checkout unchanged.

To hand off other builds of the levels, name their folders, for example::

    make -j2 handoff HANDOFF_SLICE_DIR=build/flow/rob_slice_s4 HANDOFF_TOP_DIR=build/flow/rob_top_t6 \
      HANDOFF_OUT=build/handoff_s4_t6 HANDOFF_SLICE_COMMIT=1cc3a65 HANDOFF_TOP_COMMIT=bc2259f

``HANDOFF_OUT`` must lie under ``build/`` or outside the checkout, so that no view is ever committed.
``HANDOFF_THREADS`` (2 by default) sets the threads of each session. The layouts are not signed off yet, and the
README lists what is open.
