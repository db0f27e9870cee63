=========================
Enschede-ROB interfaces
=========================

This document gives everything that is seen at the ports of ``rob_top`` and at its registers, and the ports and
timing contract of the slice partition ``rob_slice``. Every ``core_clk`` port is sampled and driven on the rising
edge of ``core_clk``, and every AXI4-Lite port on the rising edge of ``reg_clk``. A valid/ready handshake follows
the AXI rule: a transfer happens in a cycle in which both are high, and a source that has raised valid keeps it and
its payload stable until the transfer.

Clocks, resets and test
=======================

============== === ===== ========================================================================================
Port           Dir Width Description
============== === ===== ========================================================================================
core_clk       in  1     core clock, 1.125 GHz (888.89 ps), west edge
core_rst_n     in  1     core reset, active low, asserted asynchronously, west edge
reg_rst_n      in  1     register reset, active low, asserted asynchronously, east edge
reg_clk_phase  out 1     ``core_clk`` output, 1 in the core cycle that ends with a ``reg_clk`` rising edge
test_mode      in  1     holds the register clock gate open (0 in functional operation)
scan_en        in  1     selects the scan path of every scan flop
scan_in        in  69    [8s + c] chain c of slice s (s, c = 0 to 7), [67:64] top ``core_clk`` chains, [68] top ``reg_clk`` chain
scan_out       out 69    same indexing as ``scan_in``
============== === ===== ========================================================================================

``reg_clk`` is ``core_clk`` divided by two inside the engine, and the AXI4-Lite port is timed on it. The
``reg_clk`` rising edges are the ``core_clk`` rising edges at the end of the cycles in which ``reg_clk_phase`` is 1.
While both resets are asserted ``reg_clk`` is stopped and ``reg_clk_phase`` is 0. It restarts within 3 core cycles
after either reset is released.

Frame requests
==============

================= === ===== =======================================================================================
Port              Dir Width Description
================= === ===== =======================================================================================
req_valid         in  1     frame request valid
req_ready         out 1     frame request ready
req_ring          in  5     ring 0 to 31
req_addr          in  48    byte address of the first byte of the frame
req_len           in  13    frame length in bytes, 1 to 4096
req_credit_valid  out 1     one-cycle pulse: one frame-queue entry of ring ``req_credit_ring`` became free
req_credit_ring   out 5     ring of the credit, valid with ``req_credit_valid``
================= === ===== =======================================================================================

After the core reset the descriptor engine holds two credits for each ring, one for each entry of the ring's frame
queue in its slice. It sends a request for ring r only while it holds a credit for r, and it spends one credit per
transfer. It regains one credit for each ``req_credit_valid`` pulse that names r, and may use it from the cycle
after the pulse. A credit returns when the frame leaves the queue to be split, not when it is released. At most
one credit pulse is sent per cycle. When several rings have a credit to return, they are served in round robin in
increasing ring order.

``req_ready`` is 1 whenever the core is out of reset, except after a request that exceeds its ring's two queue
entries (see below). Any address is allowed. A length of 0 or above 4096 must not be sent, and the outcome of
one is not specified. The frames of one ring are released in the order of their requests. Frames of different
rings have no order between them.

AXI4 read master
================

================ === ===== ==============================================================================
Port             Dir Width Description
================ === ===== ==============================================================================
m_axi_arvalid    out 1     read address valid
m_axi_arready    in  1     read address ready
m_axi_arid       out 9     {slice[2:0], tag[5:0]}
m_axi_araddr     out 48    {address[47:6], 6'b0}, 64-byte aligned
m_axi_arlen      out 8     always 1 (two beats)
m_axi_arsize     out 3     always 5 (32 bytes per beat)
m_axi_arburst    out 2     always 1 (INCR)
m_axi_rvalid     in  1     read data valid
m_axi_rready     out 1     read data ready
m_axi_rid        in  9     ID of the read
m_axi_rdata      in  256   byte k of the beat on bits [8k + 7:8k]
m_axi_rresp      in  2     0 (OKAY) good, any other value marks the beat as failed
m_axi_rlast      in  1     0 on beat 0, 1 on beat 1 of the read
================ === ===== ==============================================================================

Each read covers one 64-byte block. Beat 0 carries bytes 0 to 31 of the block and beat 1 bytes 32 to 63. The
engine issues reads of each slice in split order and serves the slices in round robin. An ID is never reused
before both beats of its previous read have been received. At most one read per ID is outstanding.

The fabric may return reads in any order and may interleave the beats of different IDs. The two beats of one read
arrive in order, beat 0 first. ``m_axi_rready`` is 1 in every cycle in which the core is out of reset and its port
is open, whatever the traffic, because every beat has a reserved slot. The fabric must not return a beat for an ID
that has no read outstanding, nor a third beat, nor RLAST on beat 0. The outcome of such a beat is not specified.

A beat with RRESP other than OKAY is stored like any other, and its data are not specified. The frame that the read
belongs to is released at full length, and its TLAST beat carries TUSER = 1. This applies to every beat of every
read of the frame, including beats that the frame does not need.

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
rel_tuser    out 1     on the TLAST beat, 1 if any read of the frame returned RRESP other than OKAY
============ === ===== ===============================================================================

Beat j of a frame of length L carries frame bytes 32j to 32j + 31, packed from byte 0 of the frame whatever the
frame's address. TKEEP is all ones on every beat except the last, which has (L - 1) mod 32 + 1 ones from lane 0.
TDATA of lanes whose TKEEP bit is 0 is not specified. A frame has ceil(L/32) beats and TLAST is 1 on the last one
only. TUSER is 0 on every beat without TLAST.

Beats of different rings may interleave at any beat, and the frame builder sorts them by TDEST. The beats of one
ring come in frame order and in byte order within a frame. The frame builder may hold TREADY low in any cycle. The
engine then stops granting when its release FIFO is full and drops no beat. With TREADY held high and eight rings
on different slices holding data, a beat is sent in every cycle.

The engine shares the stream among the rings by a byte-based deficit round-robin, in which ring r is given
QUANTUM[r] bytes per round and each beat is charged its number of TKEEP ones. Over a window of many rounds in
which rings stay backlogged, their byte shares follow their quanta. A ring stays backlogged across a gap of up to
32 cycles between its frames, which covers every ring whose next frame's data has arrived. A ring whose quantum
is spent is still served when no ring with quantum left holds a beat, up to a debt of 1024 bytes. The beat order
between rings is otherwise not specified. The rule is given cycle by cycle in the specification (Deficit
round-robin).

AXI4-Lite registers
===================

============== === ===== ================================================
Port           Dir Width Description
============== === ===== ================================================
s_axil_awaddr  in  12    write byte address
s_axil_awvalid in  1     
s_axil_awready out 1     
s_axil_wdata   in  32    
s_axil_wstrb   in  4     byte k of ``wdata`` written when bit k is 1
s_axil_wvalid  in  1     
s_axil_wready  out 1     
s_axil_bresp   out 2     0 (OKAY) or 2 (SLVERR)
s_axil_bvalid  out 1     
s_axil_bready  in  1     
s_axil_araddr  in  12    read byte address
s_axil_arvalid in  1     
s_axil_arready out 1     
s_axil_rdata   out 32    
s_axil_rresp   out 2     0 (OKAY) or 2 (SLVERR)
s_axil_rvalid  out 1     
s_axil_rready  in  1     
============== === ===== ================================================

The slave takes one write and one read at a time. ``awready`` is 1 while it holds no write address and
``wready`` while it holds no write data, so the address and the data can be accepted at the same edge or in
either order at different edges. The write takes effect at the first edge at which both are held and no write
response is waiting, and ``bvalid`` rises at that edge, so with address and data accepted together it rises at
the next edge. The response is held until ``bready``. A new address or data can be accepted while the response
waits, and its write follows the response. ``arready`` is 1 while no read address is held and no read response
is waiting. The register is read at the edge after the address handshake, where ``rvalid`` rises, and the
response is held until ``rready``. A write and a read can be accepted in the same cycle. Address bits [1:0] are
ignored, so an unaligned address selects the word that contains it.

Register map
------------

======== ============ ================== ============ ==========================================================
Offset   Name         Access             Reset        Fields
======== ============ ================== ============ ==========================================================
0x000    ID           RO                 0x524F4201   [31:0] identification
0x004    RING_ENABLE  RW                 0xFFFFFFFF   [r] enables ring r
0x008    ERR_COUNT    RO, clear on write 0x00000000   [15:0] frames released with TUSER = 1, saturates at 0xFFFF
0x100+4r QUANTUM[r]   RW                 0x00000200   [12:0] quantum of ring r in bytes (r = 0 to 31)
======== ============ ================== ============ ==========================================================

Access rules:

* A write updates only the bytes whose strobe is 1. Bits that the table does not list read as 0 and ignore writes.
* QUANTUM[r] holds 32 in place of any value below 32 that results from a write. It reads back 32 after a write
  of 0. The largest value is 8191.
* A write to ID has no effect and gets OKAY.
* Any write to ERR_COUNT clears it, whatever its data and strobes, and gets OKAY.
* ERR_COUNT counts each TLAST beat with TUSER = 1 that is transferred on the release port.
* A read or write of an offset that the table does not list gets SLVERR. A read of one returns 0 and a write has
  no effect.
* A read accepted in the same cycle as a write to the same register returns the value before the write.

Register effects on the core
----------------------------

A cleared RING_ENABLE bit stops new frames of its ring from being split. The frame of the ring that is already in
split is split to its end, and beats already fetched are still released. The ring thus returns its tags. Requests
for a disabled ring are still accepted into its two queue entries, and their credits return only after the ring is
enabled again. Other rings, including those of the same slice, are not held up. A new RING_ENABLE value reaches the
slice within 8 core cycles of the ``reg_clk`` edge that writes it. A frame that reaches the head of its queue within
that window may be split under either value.

A QUANTUM write takes effect at the next quantum addition for its ring after the DRR sees the new value, which is
within 2 core cycles of the write edge. It does not change the deficit that the ring holds.

Reset behaviour
===============

================================ ======================================= ================================
Port                             While the core reset is in effect       While the register reset is
================================ ======================================= ================================
req_ready                        0                                       unaffected
req_credit_valid                 0                                       unaffected
m_axi_arvalid, m_axi_rready      0                                       unaffected
rel_tvalid                       0                                       unaffected
s_axil_awready, wready, arready  unaffected                              0
s_axil_bvalid, rvalid            unaffected                              0
reg_clk_phase                    running (0 if both resets)              running (0 if both resets)
================================ ======================================= ================================

The core ports close as soon as ``core_rst_n`` is asserted, at the west end through the west synchronizer and at
the east end through its own copy. They open exactly 9 core cycles after ``core_rst_n`` is deasserted. Counting
as edge 1 the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high, ``req_ready`` and
``m_axi_rready`` are 1 from edge 9, and edge 10 is the first at which a request or a read beat is accepted. The
engine raises no valid before edge 9. If the deassertion misses the setup time of the synchronizers, the sequence
starts one edge later. A valid that the engine raised is dropped by the reset
without a transfer, as the other side is reset with it. After the core reset the engine holds no frame and no
outstanding read, every ring has two frame-request credits and an empty queue, and the registers keep their
values.

The AXI4-Lite port closes as soon as ``reg_rst_n`` is asserted. Counting as edge 1 the first ``reg_clk`` rising
edge at which ``reg_rst_n`` is sampled high, ``awready``, ``wready`` and ``arready`` are 1 from edge 2, and edge 3
is the first at which a transfer is accepted. A write or read in progress at the reset gets no response. The registers take their reset
values, which the core uses from the first ``reg_clk`` edge of the reset. ERR_COUNT is cleared. The minimum
lengths of both resets are given in the specification (Resets).

Concurrent events
=================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Events that meet
     - Outcome
   * - Two completions for one slice in one cycle
     - Cannot happen. The R input register takes one beat per cycle, and the spine carries at most one completion
       per cycle.
   * - A grant and a read-ahead on one slice read port
     - The grant wins. The read-ahead uses a cycle with no grant at the read-address stage, and the DRR leaves one
       such cycle for each crd_readahead pulse.
   * - Read-aheads of several rings of one slice waiting for a free read cycle
     - They are served one per cycle, in round robin from the local ring after the one served last (local ring 0
       first after reset).
   * - A tag freed and allocated again
     - The tag is freed only after both beats of its read have been received and its last needed slot has been
       read. It is allocated no earlier than the next cycle, its slots' written flags are cleared then, and beats
       of the new read can arrive only after its AR transfer. Old and new data never meet in a slot.
   * - Two tags freed in one cycle (release progress and a late unneeded beat)
     - Both are freed.
   * - A completion and the grant that reads the same slot
     - Cannot meet. A beat gets credit only after its written flag is set, one cycle after the write edge.
   * - A QUANTUM write while its ring is active
     - The new quantum is used from the next quantum addition for the ring.
   * - A RING_ENABLE write while its ring is active
     - Clearing the bit stops new splits only. The frame in split and beats already fetched are still released.
   * - A request for a ring that has no credit
     - Protocol violation. The request waits in the dispatch register until an entry of the ring is free, with
       ``req_ready`` still 1. ``req_ready`` falls once the next request has gone into the skid register, and
       then every ring is held up. The credit of the freed entry is still pulsed, so the descriptor engine's
       count is wrong until the next core reset.
   * - A request and a credit pulse for one ring in one cycle
     - The pulse is for an entry freed earlier. The credit can be used from the next cycle.
   * - Credits of several rings due in one cycle
     - One pulse per cycle, rings in round robin. The others wait.
   * - RRESP other than OKAY
     - The beat is stored, its data are not specified, TUSER is 1 on the TLAST beat of its frame, and ERR_COUNT
       counts the frame once.
   * - TREADY low with beats in flight
     - The DRR stops granting before the FIFO can overflow. No beat is lost.
   * - A read and a write of one register in one ``reg_clk`` cycle
     - The read returns the value before the write.
   * - An ERR_COUNT write and error frames near it
     - A frame whose TLAST transfer falls within two ``reg_clk`` cycles of the write's transfer may or may not be
       counted (the order is free). Every other error frame is counted exactly once, up to 0xFFFF.
   * - A core reset during an AXI4-Lite transfer
     - The transfer completes normally.
   * - A register reset during traffic
     - Traffic continues with the reset values of RING_ENABLE and QUANTUM.

Port timing
===========

============================= ============= ================================================
Ports                         Clock         Input and output max delay
============================= ============= ================================================
m_axi_*                       core_clk      40% (356 ps), adjacent fabric stop
req_*, rel_*                  core_clk      45% (400 ps)
reg_clk_phase                 core_clk      45% (400 ps)
s_axil_*                      reg_clk       50% of its period (889 ps)
scan_*, test_mode, scan_en    shift clock   40% of 5.0 ns
============================= ============= ================================================

Slice partition ports
=====================

Every slice port is on ``clk`` (``core_clk``). Ring r is local ring r div 8 of slice r mod 8.

================ === ===== ===========================================================================================
Port             Dir Width Description
================ === ===== ===========================================================================================
clk              in  1     core clock
rst              in  1     synchronous reset, active high, from the spine station
test_mode        in  1     test mode
scan_en          in  1     scan enable
scan_in          in  8     chains 0 to 7
scan_out         out 8     chains 0 to 7
ring_enable      in  4     per local ring, 0 stops new frames from being split
frq_valid        in  1     frame request
frq_ring         in  2     local ring
frq_addr         in  48    byte address
frq_len          in  13    1 to 4096
frq_credit       out 4     pulse: one frame-queue entry of local ring i freed
rdq_valid        out 1     read request
rdq_tag          out 6     tag
rdq_addr         out 42    address bits [47:6]
rdq_credit       in  1     pulse: the AR arbiter took one entry of this slice's queue
cpl_valid        in  1     completion beat
cpl_tag          in  6     RID[5:0]
cpl_beat         in  1     0 for beat 0, 1 for beat 1 (RLAST)
cpl_err          in  1     RRESP other than OKAY
cpl_data         in  256   RDATA
crd_beat         out 4     pulse: one more beat of local ring i is releasable
crd_readahead    out 1     pulse: one read-ahead is waiting
gnt_valid        in  1     grant of one beat
gnt_ring         in  2     local ring
rls_valid        out 1     release beat
rls_ring         out 2     local ring
rls_data         out 256   frame bytes
rls_keep         out 32    TKEEP
rls_last         out 1     last beat of the frame
rls_err          out 1     with ``rls_last``: a read of the frame failed
================ === ===== ===========================================================================================

Timing contract. Every input is registered at the slice port before use, and every output comes from a register.
A grant on ``gnt_*`` in cycle c gives its beat on ``rls_*`` in cycle c + 4, always, without a stall: port register
at the edge that ends cycle c, SRAM read address one edge later, aligner output register, and release port
register. Grants to one local ring may come in every cycle. The slice's environment must keep these rules:

* A local ring is granted only against crd_beat pulses, one grant per pulse.
* After each crd_readahead pulse, one cycle without a grant reaches ``gnt_*`` within 8 cycles.
* Frame requests are sent only against frame credits (two per local ring after reset).
* Read requests are sent only against read-request credits (8 after reset). The slice sends ``rdq_valid`` only
  while it holds a credit.
* Completions are accepted in every cycle and are never back-pressured.

The port budgets of the slice (60% of the period for input and output max delay, minimum delays from the measured
station arrival) are derived in the specification (Partition port budgets).
