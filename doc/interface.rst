=========================
Enschede-ROB interfaces
=========================

Enschede-ROB takes frame read requests from the descriptor engine, reads each frame from memory in 64-byte blocks
on a 256-bit AXI4 read master, and releases the frames of 32 rings in order on a 256-bit AXI4-Stream to the frame
builder. The reads return in any order, and the engine keeps their data in SRAM slots, one 32-byte slot for each
beat of each read, until the next bytes of a ring are complete. An AXI4-Lite slave holds the ring enables, the
arbitration quanta and an error count. This document gives what you see at the ports of ``rob_top`` and at its
registers, which is enough to verify the block from them, and the ports of the slice partition ``rob_slice``.

The AXI4 read master sits at the west end of the block, and the frame request, release stream and AXI4-Lite ports
at the east end. Ring r is served by slice r mod 8, as its local ring r div 8. Slice s belongs to pair k = s div 2,
and pair 0 sits at the west end. A few figures below depend on the pair k of a ring's slice.

Every ``core_clk`` port is sampled and driven on the rising edge of ``core_clk``, and every AXI4-Lite port on the
rising edge of ``reg_clk``. A valid/ready handshake follows the AXI rule. A transfer happens at an edge at which
both are high, and a source that has raised valid keeps it and its payload stable until the transfer. Cycles are
counted in rising edges of ``core_clk``, and "the cycle after edge e" is the cycle that edge e starts.

Clocks, resets and test
=======================

============== === ===== ========================================================================================
Port           Dir Width Description
============== === ===== ========================================================================================
core_clk       in  1     core clock, 1.125 GHz (888.89 ps), west edge, and the shift clock in scan shift
core_rst_n     in  1     core reset, active low, asserted asynchronously, west edge
reg_rst_n      in  1     register reset, active low, asserted asynchronously, east edge
reg_clk_phase  out 1     ``core_clk`` output, 1 in the core cycle that ends with a ``reg_clk`` rising edge
test_mode      in  1     1 holds the register clock gate open for scan, 0 in functional operation
scan_en        in  1     1 selects the scan input of every scan flop, 0 in functional operation
scan_in        in  69    [8s + c] chain c of slice s (s, c = 0 to 7), [67:64] top ``core_clk`` chains, [68] top
                         ``reg_clk`` chain
scan_out       out 69    same indexing as ``scan_in``
============== === ===== ========================================================================================

``reg_clk`` is ``core_clk`` divided by two inside the engine. Its rising edges are the ``core_clk`` rising edges
that end a cycle in which ``reg_clk_phase`` is 1, so you can run an AXI4-Lite master on ``core_clk`` with
``reg_clk_phase`` as its clock enable. Launch the AXI4-Lite inputs from those edges only, because their budget
counts from a ``reg_clk`` edge. From the first ``core_clk`` edge at which both resets are asserted, ``reg_clk`` is
stopped and ``reg_clk_phase`` is 0. It restarts within 3 core cycles after either reset is released. A reset of one domain alone never stops the
clock of the other.

Frame requests
==============

================= === ===== =======================================================================================
Port              Dir Width Description
================= === ===== =======================================================================================
req_valid         in  1     frame request valid
req_ready         out 1     frame request ready
req_ring          in  5     ring 0 to 31
req_addr          in  48    byte address of the first byte of the frame, any value
req_len           in  13    frame length in bytes, 1 to 4096
req_credit_valid  out 1     1 in each cycle that returns one frame credit of ring ``req_credit_ring``
req_credit_ring   out 5     ring of the credit, valid with ``req_credit_valid``, 0 in other cycles
================= === ===== =======================================================================================

Each ring has a queue of two frames in its slice. After a core reset you hold two credits for each ring, one for
each queue entry. Send a request for ring r only while you hold a credit for r, and spend one credit per transfer.
Each cycle in which ``req_credit_valid`` is 1 returns one credit of ring ``req_credit_ring``, which you may use
from the next cycle. Credits in consecutive cycles are separate credits, of one ring or of several. At most one
credit is returned per cycle. When several rings are owed a credit, the engine returns them in round robin, first
the lowest-numbered ring above the ring served last, otherwise the lowest-numbered ring. After a core reset the
lowest-numbered ring that is owed a credit comes first.

A credit returns when its frame leaves the queue to be split into reads, not when the frame is released. The head
frame of a ring leaves the queue once the ring is enabled and the ring's previous frame has been split to its end.

The request input holds up to two requests, a dispatch register and a skid register behind it. The dispatch
register sends its request west in the cycle that follows the edge that fills it, provided the ring has a free
queue entry, and ``req_ready`` is 0 only while the skid register is full. As long as every request has a credit,
each request leaves the dispatch register at once, and ``req_ready`` is 1 in every cycle in which the east ports
are open.

A length of 0 or above 4096 must not be sent, and the outcome of one is not specified. The frames of one ring are
released in the order of their requests. Frames of different rings have no order between them.

AXI4 read master
================

================ === ===== ==============================================================================
Port             Dir Width Description
================ === ===== ==============================================================================
m_axi_arvalid    out 1     read address valid
m_axi_arready    in  1     read address ready
m_axi_arid       out 9     {slice[2:0], tag[5:0]}
m_axi_araddr     out 48    64-byte aligned block address, bits [5:0] always 0
m_axi_arlen      out 8     always 1 (two beats)
m_axi_arsize     out 3     always 5 (32 bytes per beat)
m_axi_arburst    out 2     always 1 (INCR)
m_axi_rvalid     in  1     read data valid
m_axi_rready     out 1     read data ready, 1 whenever the west ports are open
m_axi_rid        in  9     ID of the read
m_axi_rdata      in  256   byte k of the beat on bits [8k + 7:8k]
m_axi_rresp      in  2     0 (OKAY) good, any other value marks the beat as failed
m_axi_rlast      in  1     0 on the first beat, 1 on the second beat of the read
================ === ===== ==============================================================================

The read master has no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER. The fabric must supply the values that
the SoC uses for device-initiated reads of transmit buffers.

Reads
-----

A frame at address A of length L is read as the 64-byte blocks floor(A/64) to floor((A + L - 1)/64), one read per
block in increasing address order, 65 reads at most. Each block is read whole, including bytes that the frame does
not cover. The block address is counted modulo 2^48, so a frame that runs past the top of the address space
continues at address 0.

A slice splits one frame of each of its four local rings at a time. It issues at most one read every two cycles and
picks among its local rings in round robin, local ring 0 first after a core reset. The reads of one frame
are issued in address order, and the frames of one ring in request order. The read master takes the reads of the
eight slices in round robin, first the lowest-numbered slice above the slice served last that has a read waiting,
otherwise the lowest-numbered one, slice 0 first after a core reset. Each slice's reads leave in the order
in which the slice made them.

Each slice has 64 tags and takes the lowest-numbered tag that was free in the previous cycle. A tag, and with it
an ID, is taken again only after both beats of its read have been received and its data have been read out, so at
most one read per ID is outstanding, and at most 512 in all. A slice keeps back one free tag for each of its other
local rings that holds no tag and is waiting for one, so one ring can hold all 64 tags only while the other rings
of its slice are idle or disabled. A ring waits for a tag while it has a frame in split, or while it is enabled and
has a frame queued.

Completions
-----------

The fabric may return reads in any order and may interleave the beats of different IDs. ``m_axi_rready`` is 1 in
every cycle in which the west ports are open, whatever the traffic, because every beat has a reserved slot.

The engine does not count the beats of a read. It takes RLAST as the beat number and stores a beat with RLAST = 0
as bytes 0 to 31 of the block and a beat with RLAST = 1 as bytes 32 to 63. Each read must therefore return two
beats, the first with RLAST = 0 and the second with RLAST = 1. A beat for an ID that has no read outstanding, a
third beat, or RLAST on the wrong beat breaks this rule. The outcome is not specified, and it can be wrong data in
any frame of that slice or a ring that stalls until the next core reset.

A beat with RRESP other than OKAY is stored like any other, and its data are not specified. Its frame is still
released at full length, with TUSER = 1 on the TLAST beat. This covers every beat of every read of the frame,
including the halves that no byte of the frame needs, because the TLAST beat of a frame is released only after
every beat of every read of the frame has been received.

Release stream
==============

============ === ===== ===============================================================================
Port         Dir Width Description
============ === ===== ===============================================================================
rel_tvalid   out 1     AXI4-Stream TVALID
rel_tready   in  1     AXI4-Stream TREADY
rel_tdata    out 256   frame bytes, byte k of the beat on bits [8k + 7:8k]
rel_tkeep    out 32    byte k valid when bit k is 1
rel_tlast    out 1     last beat of the frame
rel_tdest    out 5     ring
rel_tuser    out 1     on the TLAST beat, 1 if any beat of any read of the frame had RRESP other than OKAY
============ === ===== ===============================================================================

Beat j of a frame of length L carries frame bytes 32j to 32j + 31, packed from byte 0 of the frame whatever the
frame's address. TKEEP is all ones on every beat except the last, which has (L - 1) mod 32 + 1 ones from lane 0.
TDATA of lanes whose TKEEP bit is 0 is not specified. A frame has ceil(L/32) beats, and TLAST is 1 on the last one
only. TUSER is 0 on every beat without TLAST.

Beats of different rings may interleave at any beat, and the frame builder sorts them by TDEST. The beats of one
ring come in frame order and in byte order within a frame. You may hold TREADY low in any cycle, and no beat is
dropped. With TREADY held high and eight rings on different slices holding data, a beat is sent in every cycle.

Release arbitration
-------------------

The engine shares the stream among the rings by a byte-based deficit round-robin. For each ring r it keeps a signed
deficit D[r] in bytes, which a core reset sets to 0, and uses the quantum Q[r] from register QUANTUM[r]. The terms
are these:

* A beat is releasable when the slot that it reads has been written and every earlier beat of its ring is
  releasable. The last beat that takes data from a read also needs both beats of that read. For a frame whose
  address is not a multiple of 32, each beat merges the end of one 32-byte chunk with the start of the next, so
  the slice first loads chunk 0 into a holding register (the read-ahead). The first beat of such a frame becomes
  releasable only after its read-ahead, which waits until the ring's previous frame has its last beat granted.
* A ring is backlogged in a cycle in which it has a releasable beat not yet granted, or had one in any of the
  previous 32 cycles. The 32 cycles bridge the gap between two frames of a ring whose data are waiting, which is
  at most 22 cycles.
* A round starts in a cycle in which at least one ring is backlogged and no backlogged ring has D > 0. In the next
  cycle every backlogged ring with D <= 0 gets D += Q[r] (its quantum addition). Round starts are at least three
  cycles apart.
* A ring that is not backlogged and has D > 0 has D cleared to 0. A negative D is kept, so a debt is repaid from
  the ring's next quanta.
* Each beat is charged its number of TKEEP ones, which are taken from D 7 cycles after its grant, or 8 if a
  quantum addition falls in that cycle.

In each cycle the engine grants at most one beat. A ring with D > 0 and a releasable beat goes first, in round
robin beat by beat, starting with the lowest-numbered such ring above the ring granted last, otherwise the
lowest-numbered one. If no such ring exists, the same rule picks among the rings with a releasable beat and
-1024 <= D <= 0. A ring that owes more than 1024 bytes is not granted. After a core reset no ring has been granted,
so the lowest-numbered candidate goes first. A grant sees only the charges of beats granted 10 or more cycles
before it, so a ring can overdraw by the beats in flight, at most 11 beats of 32 bytes, and D stays between -1376
and Q[r].

These rules give a bound that you can check at the stream. Over any window in which every ring of a set stays
backlogged, each ring of the set gets the same number n of quantum additions, and ring r transfers n x Q[r] bytes
to within Q[r] + 1632 bytes (its deficit spans at most Q[r] + 1376 bytes, and up to 8 beats, 256 bytes, are
charged before they transfer). A ring's enable bit does not enter the arbitration, so the fetched beats of a
disabled ring are released and charged like any other. Which ring is granted in a given cycle depends on when the
slices' beat credits reach the arbiter, which is not visible at the ports, and the order of beats between rings is
otherwise free.

Between the arbiter and the port the engine holds up to 8 beats, in a 7-entry release FIFO and the stream output
register. It grants in a cycle only if TREADY is high and the east ports are open in that cycle, or if the beats
granted and not yet transferred, this one included, are at most 8. With TREADY high the FIFO stays empty.

AXI4-Lite registers
===================

============== === ===== ===========================================================
Port           Dir Width Description
============== === ===== ===========================================================
s_axil_awaddr  in  12    write byte address, bits [1:0] ignored
s_axil_awvalid in  1     write address valid
s_axil_awready out 1     write address ready, 1 while no write address is held
s_axil_wdata   in  32    write data
s_axil_wstrb   in  4     byte k of ``wdata`` written when bit k is 1
s_axil_wvalid  in  1     write data valid
s_axil_wready  out 1     write data ready, 1 while no write data are held
s_axil_bresp   out 2     0 (OKAY) or 2 (SLVERR), valid with ``bvalid``
s_axil_bvalid  out 1     write response valid
s_axil_bready  in  1     write response ready
s_axil_araddr  in  12    read byte address, bits [1:0] ignored
s_axil_arvalid in  1     read address valid
s_axil_arready out 1     read address ready
s_axil_rdata   out 32    read data, valid with ``rvalid``
s_axil_rresp   out 2     0 (OKAY) or 2 (SLVERR), valid with ``rvalid``
s_axil_rvalid  out 1     read response valid
s_axil_rready  in  1     read response ready
============== === ===== ===========================================================

The port has no AWPROT or ARPROT. The slave treats every access alike whatever its protection, so the interconnect
may drop them and any value is allowed.

The slave holds one write and one read at a time. You can send the write address and data at the same edge or in
either order. A write takes effect at the first ``reg_clk`` edge at which the slave holds both and no write
response is waiting, and ``bvalid`` rises at that edge, called the write's edge below. With address and data sent
together, the write's edge is the edge after their transfer. The response is held until ``bready``. An address or
data accepted while a response waits is held, and its write takes effect at the edge after the response's transfer
at the earliest. ``arready`` is 1 while no read address is held and no read response is waiting. The register is
read at the edge after the address transfer, where ``rvalid`` rises, and the response is held until ``rready``. A
read returns the register as it stood just before that edge. It therefore includes every write whose edge came
earlier and not a write whose edge is the same edge. Writes and reads never wait for each other.

Register map
------------

======== ============ ================== ============ ==========================================================
Offset   Name         Access             Reset        Fields
======== ============ ================== ============ ==========================================================
0x000    ID           RO                 0x524F4201   [31:0] identification
0x004    RING_ENABLE  RW                 0xFFFFFFFF   [r] enables ring r
0x008    ERR_COUNT    RO, clear on write 0x00000000   [15:0] frames released with TUSER = 1, saturates at 0xFFFF
0x100+4r QUANTUM[r]   RW                 0x00000200   [12:0] quantum of ring r in bytes, 32 to 8191 (r = 0 to 31)
======== ============ ================== ============ ==========================================================

Access rules:

* A write updates only the bytes whose strobe is 1. Bits that the table does not list read as 0 and ignore writes.
* A write to QUANTUM[r] forms bits [12:0] from the strobed bytes of the data and the register's own value
  (strobes 2 and 3 have no effect) and stores 32 if the result is below 32. A write of 0 or of 8192 (0x2000)
  therefore reads back 32.
* A write to ID has no effect and gets OKAY.
* Any write to ERR_COUNT clears it, whatever its data and strobes, and gets OKAY.
* A read or write of an offset that the table does not list gets SLVERR. A read of one returns 0, and a write has
  no effect.

ERR_COUNT counts each TLAST beat with TUSER = 1 that is transferred on the release port. Such a frame is counted
at the first ``reg_clk`` edge after the ``core_clk`` edge of its TLAST transfer, which is called its counting edge.
A read includes the frames whose counting edge comes before its ``rvalid`` edge. A clearing write leaves in the
count the frames whose counting edge is the write's edge and clears those counted earlier. A frame whose counting
edge is a reset edge of the register domain, from the first ``reg_clk`` edge after ``reg_rst_n`` is asserted
through edge 2 of its release (see Register reset), is not counted. A core reset does not change the count.

Effects on the core
-------------------

The enable bit of ring r decides whether the head frame of the ring's queue may leave the queue to be split. A
frame that has left the queue, which its credit pulse shows, is read and released in full whatever the bit does
afterwards, and beats already fetched are released, so a disabled ring returns its tags. A frame still queued
stays there while the bit is 0, with its credit held, and other rings, including those of the same slice, are not
held up. Requests for a disabled ring are accepted into its two queue entries as usual. A new RING_ENABLE value
governs every frame that leaves a queue from the sixth ``core_clk`` edge after the write's edge on. A frame that
leaves at an earlier edge may be split under either value, and its credit pulse shows which. The local rings of a
slice take a new value at the same edge.

A QUANTUM write takes effect at the ring's next quantum addition from the first ``core_clk`` edge after the write's
edge on. It does not change the deficit that the ring holds.

Reset
=====

============ ====================================== =============================== ===============================
Pin          Minimum assertion                      Resets in the block             Reset together with it
============ ====================================== =============================== ===============================
core_rst_n   12 ``core_clk`` cycles                 every ``core_clk`` unit         descriptor engine, fabric path,
                                                                                    frame builder
reg_rst_n    4 ``reg_clk`` rising edges (8          the registers and the           the AXI4-Lite master
             ``core_clk`` cycles)                   AXI4-Lite slave
============ ====================================== =============================== ===============================

If you assert both resets and release ``core_rst_n`` first, keep ``reg_rst_n`` asserted until 4 ``reg_clk`` edges
have passed after ``reg_clk`` restarts, that is 4 cycles with ``reg_clk_phase`` = 1. Holding it for 11
``core_clk`` cycles after the release of ``core_rst_n`` always covers them. You may also release ``reg_rst_n``
first, or both in the same cycle.

.. list-table:: Outputs during reset
   :header-rows: 1
   :widths: 34 33 33

   * - Output
     - During the core reset
     - During the register reset
   * - ``req_ready``, ``req_credit_valid``, ``m_axi_arvalid``, ``m_axi_rready``, ``rel_tvalid``
     - 0 from the assertion
     - unaffected
   * - ``req_credit_ring``, ``m_axi_arid``, ``m_axi_araddr``, ``rel_tdata``, ``rel_tkeep``, ``rel_tlast``,
       ``rel_tdest``, ``rel_tuser``
     - 0 from the sixth ``core_clk`` edge after the assertion at the latest, not specified before
     - unaffected
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - 1, 5 and 1 always
     - unaffected
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``
     - unaffected
     - 0 from the assertion
   * - ``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_rdata``
     - unaffected
     - not specified
   * - ``reg_clk_phase``
     - running, 0 from the first ``core_clk`` edge with both asserted
     - running, 0 from the first ``core_clk`` edge with both asserted
   * - ``scan_out``
     - not specified
     - not specified

Out of reset, ``req_credit_ring``, ``m_axi_arid``, ``m_axi_araddr`` and the payload of the release stream are 0 in
every cycle in which their valid is 0.

Core reset
----------

The core reset pin feeds two synchronizers, which are set asynchronously. The west one closes the AXI4 read master
(``m_axi_*``) and the east one closes the frame request and release ports (``req_*``, ``rel_*``), both as soon as
``core_rst_n`` is asserted, without waiting for a clock edge. A transfer offered but not completed at the
assertion is dropped, as the other side is reset with the engine. Frames accepted before the reset and reads
outstanding at it are dropped too.

Counting as edge 1 the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high, both ends open at
edge 9. ``req_ready`` and ``m_axi_rready`` are 1 from the cycle after edge 9, and edge 10 is the first at which a
request or a read beat is accepted. The engine raises no valid before the cycle after edge 9. The pin is
asynchronous, so edge 1 comes within one cycle of its release, or within two if the release misses the setup time
of the synchronizers. After the core reset the engine holds no frame and no outstanding read, every ring has two
frame credits and an empty queue, every deficit is 0, and the registers keep their values.

Register reset
--------------

The AXI4-Lite port closes as soon as ``reg_rst_n`` is asserted. Counting as edge 1 the first ``reg_clk`` rising
edge at which ``reg_rst_n`` is sampled high, ``awready``, ``wready`` and ``arready`` are 1 from the cycle after
edge 2, and edge 3 is the first at which a transfer is accepted. The slave forgets every address, data and
response that it held, so a write or read in progress at the reset gets no response, and a valid that the master
keeps high across the reset is accepted at edge 3 as a new transfer.

The registers take their reset values at the first ``reg_clk`` edge after the assertion and keep them through edge
2. The core sees these values with the same delay as a write, and all rings are then enabled. If ``reg_clk`` is
stopped because both resets are asserted, the registers take their reset values at the first ``reg_clk`` edge after
it restarts at the latest, and the core is in reset meanwhile. ERR_COUNT is cleared, and error frames whose
counting edge falls in the reset are lost. A reset of the register domain alone leaves the core running.

Concurrent events
=================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Events that meet
     - Outcome
   * - A request and a credit pulse for one ring in one cycle
     - The pulse is for an entry that was freed earlier. The credit can be used from the next cycle.
   * - Credits of several rings due in one cycle
     - One pulse per cycle, rings in round robin. The others wait.
   * - A request for a ring that has no credit
     - Protocol violation. The request waits in the dispatch register until an entry of its ring is free, with
       ``req_ready`` still 1. ``req_ready`` falls once the next request has gone into the skid register, and
       then every ring is held up. The credit of the freed entry is still pulsed, so your count is one too high
       until the next core reset.
   * - A request for a disabled ring
     - Accepted into the ring's queue. Its credit returns after the ring is enabled again and the frame leaves
       the queue.
   * - Two beats of one ID
     - Stored by RLAST, the beat with RLAST = 0 as bytes 0 to 31 and the one with RLAST = 1 as bytes 32 to 63.
   * - Two completions for one slice in one cycle
     - Cannot happen. The engine takes one R beat per cycle and passes it to one slice.
   * - A beat and the grant that reads the same slot
     - Cannot meet. A beat becomes releasable only in the cycle after its slot is written.
   * - A tag freed and taken again
     - The tag is freed only after both beats of its read have been received and its last needed half has been read
       out. It is taken no earlier than the next cycle, which marks both its slots empty, and beats of the new read
       can arrive only after its AR transfer. Old and new data never meet in a slot.
   * - Two tags of one slice freed in one cycle
     - Cannot happen. A tag is freed by the read of its last needed half, and a slice reads one slot per cycle.
   * - A grant and a read-ahead on one slice in one cycle
     - The grant wins. The read-ahead uses a cycle without a grant to the slice, and the arbiter leaves one such
       cycle for each read-ahead within 7 cycles of the slice's request.
   * - Read-aheads of several rings of one slice waiting
     - Served one per cycle, in round robin from the local ring after the one served last, local ring 0 first
       after a core reset.
   * - TREADY low with beats in flight
     - The engine grants no more beats than the FIFO and the output register can hold (8). No beat is lost.
   * - A RING_ENABLE write while its ring has frames queued
     - A frame that leaves the queue from the sixth ``core_clk`` edge after the write's edge obeys the new value,
       and an earlier one may obey either. A frame that has left is read and released in full.
   * - A QUANTUM write while its ring is backlogged
     - The new quantum is used from the next quantum addition at or after the first ``core_clk`` edge after the
       write's edge. The deficit held is unchanged.
   * - A write and a read of one register at nearby edges
     - The read returns the value before every write whose edge is the read's ``rvalid`` edge or later, and
       after every earlier write.
   * - An ERR_COUNT write and error frames near it
     - Frames whose counting edge is the write's edge stay in the new count, earlier ones are cleared, later ones
       are counted. Every error frame is counted once, up to 0xFFFF.
   * - A core reset during a handshake on a core port
     - The port closes at once and the transfer does not happen. Edge 10 after the release is the first that
       transfers.
   * - A core reset during an AXI4-Lite transfer
     - The transfer completes normally, since ``reg_clk`` keeps running.
   * - A register reset during an AXI4-Lite transfer
     - The transfer is dropped without a response. A valid held across the reset is accepted at edge 3 as a new
       transfer.
   * - A register reset during traffic
     - Traffic continues with the reset values of RING_ENABLE and QUANTUM, so every ring is enabled.
   * - Both resets together
     - ``reg_clk`` stops until one is released. The registers have their reset values by the first ``reg_clk``
       edges after it restarts.

Latency and sizes
=================

No latency of the engine has an upper bound under load, because a frame waits for free tags and for the frames
ahead of it, and a beat waits for the arbiter and for TREADY. The figures below hold when the engine is otherwise
idle, with edge a the transfer of a request and edge e the transfer of an R beat.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - Idle engine
   * - Request to its credit pulse, for a ring whose queue is empty and whose previous frame is split, with no
       other credit waiting
     - ``req_credit_valid`` in the cycle after edge a + 14 - 2k
   * - Request to the frame's first ARVALID
     - the cycle after edge a + 13 or a + 14
   * - R beat that completes a beat of an aligned frame to that beat's TVALID
     - the cycle after edge e + 17, the last 7 cycles from the grant
   * - Write's edge to the core for RING_ENABLE and QUANTUM
     - 6 and 1 ``core_clk`` edges
   * - TLAST transfer with TUSER = 1 to ERR_COUNT
     - the next ``reg_clk`` edge
   * - ``core_rst_n`` release to the first transfer on a core port
     - edge 10
   * - ``reg_rst_n`` release to the first AXI4-Lite transfer
     - ``reg_clk`` edge 3

The first beat of an unaligned frame takes longer, because its read-ahead comes first.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Resource
     - Size
   * - Rings, local rings per slice
     - 32, 4
   * - Frame queue entries and credits per ring
     - 2
   * - Tags (IDs) per slice, in all
     - 64, 512
   * - Slots per slice
     - 128 of 32 bytes
   * - Read requests waiting per slice for the AR channel
     - 8
   * - Reads per frame
     - 1 to 65
   * - Beats per frame
     - 1 to 128
   * - Release FIFO and stream output register
     - 7 + 1 beats
   * - Deficit, debt limit
     - -1376 to 8191 bytes, 1024 bytes
   * - Backlog hold after a ring's last releasable beat
     - 32 cycles

Port timing
===========

============================= ================== ================================================
Ports                         Clock              Input and output max delay
============================= ================== ================================================
m_axi_*                       core_clk           40% (356 ps), for a fabric register stage next to
                                                 the west edge
req_*, rel_*                  core_clk           45% (400 ps)
reg_clk_phase                 core_clk           45% (400 ps)
s_axil_*                      reg_clk            50% of its period (889 ps)
scan_*, test_mode, scan_en    core_clk in shift  40% of 5.0 ns
============================= ================== ================================================

Scan test
=========

For scan shift, hold ``test_mode`` and ``scan_en`` at 1 and drive the shift clock, 200 MHz (5.0 ns), into
``core_clk``. ``test_mode`` holds the register clock gate open, so chain 68 shifts on the same clock as the others.
``scan_en`` selects the scan input of every scan flop and opens the clock gates of the read request queues and the
release FIFO. The four reset synchronizers are on no chain and are the only flops with an asynchronous set, so
shift does not depend on the reset pins. Each scan flop inverts, and a chain of odd length delivers its input
inverted.

Chain lengths are those of the chain table delivered with the netlist. In the last build they were 622 flops for
chains 8s and 8s + 1, 621 for the other slice chains, 2,651 for chain 64, 2,650 for chains 65 to 67 and 559 for
chain 68.

In functional operation ``scan_out`` shows the last flop of its chain, so its value is not specified (the RTL ties
it to 0). While ``test_mode`` is 1, ``reg_clk`` runs at every ``core_clk`` edge and ``reg_clk_phase`` marks
nothing.

Slice partition ports
=====================

Every slice port is on ``clk`` (``core_clk``) and faces the spine station of its pair, which holds the top's
pipeline registers for that pair. Local ring i of slice s is ring 8i + s of the top.

================ === ===== ===========================================================================================
Port             Dir Width Description
================ === ===== ===========================================================================================
clk              in  1     core clock
rst              in  1     synchronous reset, active high, from the spine station
test_mode        in  1     test mode, not used inside the slice
scan_en          in  1     scan enable
scan_in          in  8     chains 0 to 7
scan_out         out 8     chains 0 to 7
ring_enable      in  4     per local ring, 0 keeps the ring's next frame in its queue
frq_valid        in  1     frame request valid
frq_ring         in  2     local ring
frq_addr         in  48    byte address
frq_len          in  13    1 to 4096
frq_credit       out 4     bit i is 1 in each cycle in which a frame of local ring i leaves the queue
rdq_valid        out 1     read request valid, at most every other cycle
rdq_tag          out 6     tag
rdq_addr         out 42    address bits [47:6]
rdq_credit       in  1     1 in each cycle in which the top takes one read request of this slice from its queue
cpl_valid        in  1     completion beat valid
cpl_tag          in  6     RID[5:0]
cpl_beat         in  1     RLAST, 0 for bytes 0 to 31 and 1 for bytes 32 to 63 of the block
cpl_err          in  1     RRESP other than OKAY
cpl_data         in  256   RDATA
crd_beat         out 4     bit i is 1 in each cycle in which one more beat of local ring i is releasable
crd_readahead    out 1     1 in each cycle in which one more read-ahead waits for a cycle without a grant
gnt_valid        in  1     grant of one beat
gnt_ring         in  2     local ring of the grant
rls_valid        out 1     release beat valid
rls_ring         out 2     local ring
rls_data         out 256   frame bytes
rls_keep         out 32    TKEEP
rls_last         out 1     last beat of the frame
rls_err          out 1     with ``rls_last``, 1 if a read of the frame failed, and 0 on every other beat
================ === ===== ===========================================================================================

Each cycle in which a pulse output or input is 1 counts one event, and several bits of ``frq_credit`` or
``crd_beat`` may be 1 in one cycle. The payload outputs (``rdq_tag``, ``rdq_addr``, ``rls_ring``, ``rls_data``,
``rls_keep``, ``rls_last``, ``rls_err``) are not specified while their valid is 0.

Timing and environment
----------------------

Every input is registered at the slice port before use, and every output comes from a register. A grant on
``gnt_*`` in cycle c gives its beat on ``rls_*`` in cycle c + 4, always and without a stall: the port register at
the edge that ends cycle c, the SRAM read address one edge later, the aligner output register and the release port
register. Grants to one local ring may come in every cycle. The slice's environment must keep these rules:

* A local ring is granted only against ``crd_beat`` pulses, one grant per pulse.
* After each ``crd_readahead`` pulse, a cycle with ``gnt_valid`` = 0 reaches the slice port within 8 cycles. The
  read-ahead runs in such a cycle, and until it has run its ring gives no more beat credits.
* Frame requests are sent only against frame credits, two per local ring after reset.
* A read request credit is returned on ``rdq_credit`` for each request that the environment takes from its
  8-entry queue of the slice's requests. The slice holds 8 credits after reset and sends ``rdq_valid`` only
  while it holds one.
* Completions are accepted in every cycle and are never back-pressured.

The slice registers ``rst`` once more before use. Its state is reset at every edge from the second at which
``rst`` is sampled high through the edge after the last, so one edge of ``rst`` resets the slice's own state. The
valid and pulse outputs are 0 from that second edge and stay 0 until new work arrives after the reset. Inputs
sampled from the first edge of ``rst`` through the edge after its last are dropped. In ``rob_top`` the slices of
pair k take their last reset edge at edge 4 + k, with edges counted as in Core reset.

Input max delays are 60% of the period (533 ps) and output max delays 65% (578 ps), and the minimum delays at each corner follow from the
measured clock arrival at the spine stations, as the specification derives them (Partition port budgets).
