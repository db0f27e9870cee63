==========================
Enschede-ROB specification
==========================

Enschede-ROB is the transmit read reorder engine of the USB4 host. It takes frame read requests from the
descriptor engine, splits each frame into 64-byte reads on a 256-bit AXI4 read master, stores the completions,
which return in any order, in SRAM slots, and releases the bytes of each ring in order on a 256-bit AXI4-Stream to
the frame builder. One engine serves both USB4 ports of the SoC. It is built in ASAP7 at 1.125 GHz as a top level
with eight instances of one hardened slice partition (``rob_slice``) and 32 SRAM macros.

The core clock is the ports' 240 Gb/s of asymmetric transmit plus 20% headroom, carried 256 bits at a time. With
64 tags per slice, 32 KB are in flight, which carries 240 Gb/s through 1 us of fabric latency. Ports and registers
are specified in the interface document. This document gives the function, the partitions, clocks, resets,
floorplan, power and budgets that the implementation follows.

Data flow
=========

A frame request (ring, 48-bit address, length of 1 to 4096 bytes) enters at the east edge. Ring r belongs to slice
r mod 8 as local ring r div 8, which puts rings 0 to 7 on different slices. The frame is sent west along the spine to
its slice, which queues it, splits it into 64-byte aligned reads, takes a tag for each read from its pool and sends
the read west. The top merges the reads of the eight slices onto the AR channel with ARID = {slice, tag}. Each read
returns two 32-byte beats, possibly interleaved with beats of other IDs. The completion router steers a beat by
RID[8:6] east along the spine, and the slice writes it into slot 2 x tag + beat. Because every beat has a reserved
slot, RREADY is held high whenever the west ports are open.

Each slice keeps, for each of its four rings, the ordered list of the ring's tags and a release pointer. A beat of
a ring becomes releasable when the slot that its grant reads is written and linked into the ring's list. The slice
reports each releasable beat to the deficit round-robin (DRR) at the east end as one credit. The DRR grants one
beat of one ring per cycle, the grant travels west to the slice, the slice reads the slot and aligns the bytes, and
the beat travels back east to the stream output. The grant and release buses therefore have a fixed latency, and
no ready signal crosses the strip. Every spine interface is valid with credit return.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level, place
     - Function
   * - ``rob_cpl_router``
     - top, west
     - R input register, steering by RID, eastbound completion bus
   * - ``rob_ar_arb``
     - top, west
     - eight 8-entry read-request queues, round robin over slices, AR output register
   * - ``rob_req_in``
     - top, east
     - frame request skid register, dispatch by ring, frame-request credits
   * - ``rob_drr``
     - top, east
     - byte-based deficit round-robin over 32 rings, one grant per cycle
   * - ``rob_rel_mux``
     - top, spine
     - grant register and release merge at mid-strip (pairs 0 and 1), pad registers at the stations of pairs 2 and 3
   * - ``rob_rel_fifo``
     - top, east
     - final release merge, DRR charges, 7-entry release FIFO, stream output register, error-frame count
   * - ``rob_port_enable``
     - top, west and east
     - counter that opens the ports of one end a fixed count of cycles after reset
   * - ``rob_regs``
     - top, east
     - AXI4-Lite slave and registers, on ``reg_clk``
   * - ``rob_clk_div``
     - top, east
     - phase register and register clock gate
   * - ``rob_spine_station``
     - top, spine
     - pipeline registers of every spine bus, reset register
   * - ``rob_frame_queue``
     - slice
     - two frames for each local ring
   * - ``rob_splitter``
     - slice
     - 64-byte split, tag allocation, read requests
   * - ``rob_tag_pool``
     - slice
     - 64 free tags
   * - ``rob_slot_table``
     - slice
     - per tag: link to the ring's next tag and that tag's flags, frame offset and last-beat lanes, error bit;
       per slot: written flag
   * - ``rob_release_ptr``
     - slice
     - release and credit pointers of four rings, tag completion
   * - ``rob_aligner``
     - slice
     - residual registers, rotate and merge, TKEEP, TLAST and error
   * - ``rob_sram_128x64``
     - slice
     - wrapper of one ``fakeregfile_128x64``, both clocks on the core clock

The spine carries five buses. Completions (about 270 bits), read requests (49 bits from each slice) and frame
requests (68 bits) are registered at every pair station, because they have no latency target. Grants and
releases (about 300 bits) are registered once, at mid-strip, because their latency is fixed. Beat credits,
read-ahead requests and frame credits travel east and read-request credits travel from the AR arbiter to the
slices, all registered at every station, so the credits of a slice of pair k take 4 - k cycles to the east end.

At RTL freeze the slice synthesizes to 40,408 cells, four of them SRAMs (4,581 um2 of standard cells), and the top
to 45,370 cells of its own (6,318 um2), against the estimates of 24,000 and 16,000. The size check of sign-off
counts them without buffers and ties (36,142 and 41,698) against 1.5 times the planned counts in the
specification's limits, 48,000 for the slice and 32,000 for the top. The top therefore keeps about 13% below its
bound of 48,000. After layout, with buffers, the clock trees, hold buffers and taps, the slice holds 44,035 cells of
5,245 um2 (run S7, kept by S8 and S9) and the top 77,546 cells of 11,915 um2 of its own (run T14's final stage),
fill left out.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Parameter
     - Value
     - Note
   * - Tags per slice (``TAGS``)
     - 64
     - the requirements accept 48 to 64; 240 Gb/s needs at least 62
   * - Slots per slice
     - 128
     - slot of tag t, beat b is 2t + b
   * - Slot width
     - 256 bits
     - four SRAMs of 64 bits at one address, bytes 8k to 8k + 7 in SRAM k
   * - Rings, local rings per slice
     - 32, 4
     - ring = {local[1:0], slice[2:0]}
   * - Frame-queue entries per ring
     - 2
     - two frame-request credits per ring after reset
   * - Read-request queue per slice
     - 8
     - eight read-request credits per slice after reset
   * - Release FIFO and stream output register
     - 7 + 1 beats
     - the DRR counts beats in flight against the 8

Release latency
===============

A granted beat reaches the east port 7 cycles after the DRR grant register. Because every slice has the same
schedule, the merged release bus never carries two beats in one cycle. The requirement is at most 8 cycles, uncontended. Pairs 0
and 1 (west half) take the grant after the mid-strip register and merge their beats before it. Pairs 2 and 3 (east
half) take the grant and merge their beats through a one-cycle pad register at their own station, so that they
see the same schedule. Each unregistered hop is at most about 400 um, which takes about 300 ps with repeaters at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register
   * - 0
     - grant register in ``rob_drr`` (east)
   * - 1
     - mid-strip grant register (pairs 0 and 1), pad register at the own station (pairs 2 and 3)
   * - 2
     - slice grant port register
   * - 3
     - SRAM read address (read data about 240 ps after the edge at the slow corner)
   * - 4
     - aligner output register
   * - 5
     - slice release port register
   * - 6
     - mid-strip release register (pairs 0 and 1 merged before it), pad register (pairs 2 and 3)
   * - 7
     - stream output register at the east port; the release FIFO is bypassed when it is empty

Deficit round-robin
===================

The DRR holds, for each ring r, a credit count C[r] (8 bits), a signed byte deficit D[r] (14 bits) and a backlog
timer. The quantum Q[r] comes from the QUANTUM register of the ring and is never below 32 bytes. After the core
reset every count, deficit and timer is 0 and no ring has been granted. Every register below is updated at the
end of each cycle.

* C[r] gains one for each crd_beat pulse of r that arrives at the DRR and loses one for each grant of r in the
  grant register. The beat credits of a slice of pair k reach the DRR 4 - k cycles after the slice's crd_beat
  register.
* A ring is backlogged in a cycle in which C[r] > 0 or in which C[r] was above 0 in one of the previous 32
  cycles. The 32 cycles cover the gaps between the frames of a ring that always has data, which are derived
  below.
* A ring that is not backlogged and has D > 0 has its deficit cleared to 0.

Grants are decided from registered eligibility. At the end of each cycle the DRR registers, from C after this
cycle's update and D of this cycle, the rings that have a credit and D > 0 (ahead) and the rings that have a
credit and -1024 <= D <= 0 (behind). A second pair of vectors for C > 1 lets the next decision correct for the
grant that it does not yet see. The rings of a slice whose crd_readahead pulse is at the DRR input are left out
of both vectors. In each cycle the DRR then loads the grant register as follows:

1. If the release FIFO has no room (below), no ring is granted.
2. Otherwise the first ahead ring above the ring granted last is granted, or, if there is none, the lowest-numbered
   ahead ring.
3. If no ring is ahead, the same rule picks among the behind rings.
4. The ring granted becomes the ring granted last. Rings with deficit thus take turns beat by beat, instead of
   each spending its whole deficit in one visit.

A round starts in a cycle in which at least one ring is backlogged and no backlogged ring has D > 0. In the
next cycle every backlogged ring with D <= 0 gets D += Q, including a backlogged ring that is between two frames
and has no credit in that cycle. The new deficits reach the eligibility two cycles later, and the next round
can start three cycles after the previous one at the earliest. Rounds therefore never end while a backlogged
ring still has deficit left, and a ring that waits for the read-ahead of its next frame does not lose its
quantum. Behind rings keep the grant slots busy while a round is ending, so with TREADY high no cycle is left
without a grant while a ring holds a credit above the debt limit.

A beat is charged when it passes the last release merge into the FIFO or the output register (cycle 6 of the
latency table). D of its ring is reduced by the population count of the beat's TKEEP in the next cycle. A
charge that meets a quantum addition is applied one cycle later. A QUANTUM write takes effect at the next quantum
addition for that ring.

A decision sees the charges of beats granted 10 or more cycles before it (11 if the charge was deferred), so a
ring can overdraw by the beats in flight, at most 11 beats of 32 bytes including the current grant. A behind ring
is granted only while D >= -1024, so D >= -1024 - 352 = -1376. A quantum is added only to D <= 0, so D <= 8191.
The deficit is thus bounded within the 14-bit range and never saturates or wraps. The debt limit is what keeps
the shares when one ring has gaps between its frames, because without it the other rings would fill every gap
and outrun their quanta. Over a window of many rounds, the byte shares of backlogged rings follow their quanta.

The gap between two frames of a ring that has data waiting comes from the read-ahead of an unaligned frame. The
read-ahead may start only when the grant of the previous frame's last beat has passed the slice's read-address
stage. Counted from the grant register cycle G of that last beat, C is 0 from G + 1, the read-ahead is issued in
G + 4 and pulses crd_readahead in G + 5, and it reads the slot in the first cycle from G + 6 without a grant at
the slice's read stage. The empty grant slot that the pulse asks for reaches that stage in G + 9 + s at the
latest, where s = 4 - k is the spine depth of the slice's pair. The first beat's credit leaves the slice two
cycles after the read-ahead and reaches the DRR s cycles later. The gap is thus 8 + s to 11 + 2s cycles, 19 for
pair 0, and 22 when four rings of one slice wait at once, since the slice issues one read-ahead per cycle. The
testbench measured gaps of 12 to 19 cycles for rings 0 and 8 and of 9 to 12 cycles for eight rings on eight
slices. The timer of 32 cycles leaves a margin of 10 cycles and is longer than the 9 cycles after which the last
charge of a ring has landed, so a deficit is never cleared while a charge is outstanding. Aligned frames need no
read-ahead and have no gap.

The release FIFO has 7 entries and the stream output register holds one more beat, 8 in all. A beat that arrives
while the FIFO is empty and the output register is free or being emptied bypasses the FIFO. The DRR grants in a
cycle only if TREADY is high in that cycle, or if the beats granted and not yet transferred, counting the beat in
the grant register, plus this grant are at most 8. With TREADY held high the FIFO stays empty, and this allows a
grant in every cycle.

A slice whose ring has a read-ahead waiting pulses crd_readahead once for that read-ahead, and the slice issues
at most one read-ahead per cycle. A pulse at the DRR input in cycle t removes the slice's rings from the
eligibility registered at the end of t, so the grant register holds no grant for that slice in cycle t + 2. Each
pulse gives exactly one such cycle, whether or not a ring of the slice had credit, and a ring of another slice
can take the cycle. The empty slot reaches the slice's ``gnt_*`` port s + 3 cycles after the pulse leaves the
slice, 7 at most, and the slice's read-address stage one cycle later.

Tags and slots
==============

Chunks and reads
----------------

Chunk c of a frame at address A is the 32-byte block floor(A/32) + c. The frame's first read covers the 64-byte
block floor(A/64). Chunk c lies in half h = (floor(A/32) mod 2 + c) mod 2 of read (floor(A/32) mod 2 + c) div 2 of
the frame. With the offset o = A mod 32 and the length L, a frame needs ceil((o + L)/32) chunks, ceil(L/32) beats
and floor((A + L - 1)/64) - floor(A/64) + 1 reads (65 at most, for 4096 bytes at an offset that is not a
multiple of 64). Every beat of every read is written to its slot. A half that holds no chunk of the frame is
unneeded: beat 0 of the first read when A mod 64 >= 32, and beat 1 of the last read when the last chunk lies in
half 0. An unneeded slot is written and never read.

Output beat j of an aligned frame (o = 0) is chunk j, read straight from its slot. For o != 0 it is bytes o to 31
of chunk j followed by bytes 0 to o - 1 of chunk j + 1. Chunk j is then in the ring's residual register, and
chunk j + 1 is read from its slot and becomes the new residual. Chunk 0 of an unaligned frame is loaded into the
residual before the first grant (the read-ahead). The last beat of an unaligned frame whose bytes all lie in the
residual reads no slot. TKEEP is all ones except on the last beat, which has (L - 1) mod 32 + 1 lanes from lane 0.

Credits
-------

Each slice reports releasable beats in ring order, at most one crd_beat pulse per ring per cycle. A beat gets its
credit when all of these hold:

* the slot that its grant reads is written and the tag is linked into the ring's list,
* for an unaligned frame, its read-ahead is done (which needs chunk 0 written and the grant of the previous frame's
  last beat past the slice's read-address stage, because each ring has one residual),
* if its grant reads the last needed half of a tag, both beats of that tag have been received.

The last rule makes tags finish in ring order, and it makes every read of a frame complete before the frame's last
beat is released, so that the error bit on TLAST covers every beat of every read, needed or not. A read-ahead
uses the read port only in a cycle in which no grant is at the read-address stage. The credit pointer sees a
written flag one cycle after the write edge, and a granted read never meets its own write.

Tag return and reservation
--------------------------

A tag returns to the pool when its last needed half is read, by a grant or by the read-ahead. That read gets its
credit only once both beats of the tag have been written (Credits), so no beat of the read, needed or not, can
arrive after the frame's TLAST. The slice reads at most one slot per cycle, so the pool takes at most one free per
cycle. It allocates the lowest tag that was free in the previous cycle. A freed tag is allocated no earlier than
the cycle after the free, and its slots' written flags are cleared at allocation. The pool's free count limits each
ring by the reservation rule: a local ring may take a free tag only if, after taking it, the number of free tags is
at least the number of other local rings that hold no tag and either have a frame in split or are enabled with a
frame queued. A lone active ring can thus use all 64 tags, and every other ring that becomes active keeps a path to
a tag.

The splitter allocates a tag at most every other cycle. It evaluates the reservation rule in one cycle and
allocates in the next, in round robin to one local ring whose split is in progress, which the rule allows and for
which a read-request credit is left. An allocation is cancelled if another local ring has started to wait for a tag
in between, so the rule holds exactly. A ring's head frame moves from the frame queue into the split state when
that state is free and the ring is enabled, and that move returns the frame credit. A frame already in split is
split to its end even if its ring is disabled.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 888.89 ps
     - port at the middle of the west edge
   * - ``reg_clk``
     - 1777.78 ps
     - ``core_clk`` gated by an ICG in ``rob_clk_div`` on alternate cycles, generated clock with edges {1 2 5}
   * - shift clock
     - 5.0 ns
     - port ``core_clk`` in shift mode

Paths between ``core_clk`` and ``reg_clk`` are ordinary single-cycle paths, since the two clocks are synchronous.
There are no asynchronous clocks. Setup uncertainty is 27 ps and hold uncertainty 10 ps in both modes.

In the functional mode, sign-off sets ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis. In the shift mode,
sign-off sets only ``scan_en`` = 1 and leaves ``test_mode`` free, so that the clock passes the register clock gate
and the ``reg_clk`` flops and their chain are timed and repaired. The shift-mode constraints define no ``reg_clk``
generated clock. The flow's own constraints leave both pins free in both modes, with five core cycles (two
register cycles) for their paths, since both change only between shift and capture on the 5 ns shift clock.

The scan ports carry no functional data: the RTL ties ``scan_out`` low and reads ``scan_in`` nowhere, and the chains
that the flow stitches use them only for shift. At the top, the functional mode therefore sets false paths to
``scan_out`` and from ``scan_in``, and the shift mode times both at 40% of the shift period. The ports of the centre
slices' chains run about 400 um to the nearer edge: ``scan_out`` missed the functional mode's 40% budget by 122 ps
after repair with ideal clocks, and ``scan_in`` missed it by 140 ps into the slices' scan inputs in flat timing
before routing, since a scan flop's SI keeps its setup check with ``scan_en`` held low (run T5).

Resets
======

Both reset pins are asserted asynchronously and released through synchronizers. Inside a domain the reset is
synchronous and active high.

The core reset is synchronized at the west end by two flops and sent east as a synchronous reset through one
register per spine station. Each slice registers the reset once more at its port. A second copy of
``core_rst_n`` is synchronized at the east end and closes the east ports as soon as the pin is asserted, as the
west synchronizer does for the west ports. Both synchronizers are set asynchronously, so their outputs rise at
once, and each falls after the second rising edge of ``core_clk`` at which the pin is sampled high. Every unit
thus takes the same number of reset edges, shifted by its depth in the pipeline.

In the table, edge 1 is the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high. Each unit
is reset at every edge up to the one listed and runs from the next.

.. list-table:: Core reset release
   :header-rows: 1
   :widths: 15 85

   * - Last reset edge
     - Units
   * - 2
     - ``rob_cpl_router``, ``rob_ar_arb``, west port counter, east reset copy (it closes the east ports and, with
       the register reset, holds the phase register of ``rob_clk_div``)
   * - 3 + k
     - spine station of pair k (k = 0 to 3), with the mid-strip register at pair 1 and the pad registers at pairs 2
       and 3
   * - 4 + k
     - both slices of pair k, behind their reset port register
   * - 6
     - east units: ``rob_req_in``, ``rob_drr``, ``rob_rel_fifo``, east port counter
   * - 9
     - both port counters open their ends at this edge: ``req_ready``, ``m_axi_rready``, ``rel_tvalid``,
       ``req_credit_valid`` and ``m_axi_arvalid`` are enabled from the cycle after it

The west port counter counts 7 edges from edge 3 and the east port counter 3 edges from edge 7, so both ends open
at edge 9, two edges after the slices of pair 3, which are the last units behind either port. ``req_ready`` and
``m_axi_rready`` are 1 from the cycle after edge 9, no valid is raised before that cycle, and edge 10 is the first
at which a transfer is accepted. The pin is asynchronous, so edge 1 comes within one core cycle of the release, or
within two if the release misses the setup time of the synchronizers.

The minimum assertion of ``core_rst_n`` is 12 ``core_clk`` cycles. The structure needs much less. Because the
assertion sets both synchronizers at once, each port closes in the cycle of the assertion, and a pulse too short
to span an edge still gives every unit at least two reset edges. A transfer launched before the reset is dropped
by the register in front of its receiver. A westbound transfer (read request, frame request) meets stations that
entered reset before its sender. An eastbound transfer (completion, credit, grant, release) travels one station
per edge, as the reset does, and reaches each slice port register or east unit in the edge at which that unit is
first reset. The real condition is that every unit is in reset at one edge, so that no unit runs while another
has not yet been reset. The slices of pair 3 are first reset 6 edges after the assertion and the west units run
from the third edge after the pin is sampled high, so the pin must be sampled low at 4 edges, which takes 5
cycles when the assertion is asynchronous to the clock. The minimum of 12 cycles leaves 7 cycles of margin.
The core reset is the reset of every ``core_clk`` interface. The descriptor engine, the fabric and the frame
builder are reset with it. Frames accepted before it and reads outstanding at it are dropped, the frame-request
credits return to two per ring, and the registers keep their values.

``reg_rst_n`` is synchronized in ``reg_clk`` at the east end and resets ``rob_regs`` only. The synchronizer is
set asynchronously, so the AXI4-Lite port closes at once, and it falls after the second ``reg_clk`` edge at which
the pin is sampled high, so ``rob_regs`` takes at least two synchronous reset edges after any assertion. The
port opens from that edge, and the first transfer is accepted at the third ``reg_clk`` edge after the pin is
sampled high. The core keeps running, and from the first ``reg_clk`` edge of the reset it sees the reset values
of RING_ENABLE and QUANTUM. The minimum assertion is 4 ``reg_clk`` rising edges (8 core cycles): two cover the
synchronizer and two more give the register values and the slave's handshake state their reset while the pin is
still low, even when the asynchronous assertion falls just after an edge.

The phase register of ``rob_clk_div`` is held, and ``reg_clk`` stopped, only while both resets are asserted, as
seen through the east core reset copy and a ``core_clk`` synchronizer of ``reg_rst_n``. A reset of one domain
never stops the other domain's clock. When either reset is released, with edge 1 the first ``core_clk`` edge at
which its pin is sampled high, the phase register toggles again from edge 3, so ``reg_clk_phase`` is 1 in the cycle
after edge 3 and the first ``reg_clk`` rising edge is core edge 4.

When both resets are asserted and ``core_rst_n`` is released first, ``reg_rst_n`` must stay asserted through the
first 4 ``reg_clk`` edges after the restart, at core edges 4, 6, 8 and 10 (the first 4 cycles with
``reg_clk_phase`` = 1). Edge 10 comes within 10 core cycles of the release of ``core_rst_n``, or 11 if the release
misses the synchronizer's setup time, so holding ``reg_rst_n`` for 11 core cycles after that release always covers
them.

While a domain is in reset, no port of that domain accepts a transfer or asserts a valid. The port values are
listed with the ports in the interface document.

Floorplan
=========

The top is a 5:1 strip between the GPU (north) and the display engine (south), both frozen, with no signal pins on
its long edges. The SoC fixes the aspect, so the outlines are derived from it. The strip is two slices and the spine
band high, and four slices, three channels and the two end regions wide. The end regions are sized from their cells
at 30% utilization over the full height, the band from the wiring that crosses it, and each slice from its
synthesized cells and SRAMs at 53%. The slice's shape is free, so its height is chosen to make the sum 5:1: a taller
band is paid for with a lower, wider slice, never with the aspect. The floorplan script stops when the band's wiring
does not fit the 5:1 strip or when the die misses 5:1 by more than 0.05.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan
     - Floorplan
   * - Four ``fakeregfile_128x64``, 8.36 x 33.6 um each
     - 1,124 um2
     - 1,124 um2
   * - Slice cells at synthesis
     - about 24,000
     - 40,408 (4,581 um2)
   * - Slice core, 200 rows
     - 165 x 55 um
     - 199.3 x 54.0 um (53.0%)
   * - Slice die
     - about 200 x 56 um
     - 201.5 x 56.2 um, 11,315 um2
   * - West region (1,688 um2 of cells at 30%)
     - about 30 um
     - 30.7 um
   * - Channels between slice columns
     - 12 um at most
     - 11.9 um
   * - East region (3,219 um2 of cells at 30%)
     - about 60 um
     - 58.2 um
   * - Spine band
     - about 71 um from its wiring
     - 72.4 um, of which the wiring needs 70.7 um
   * - Top die
     - about 930 x 186 um
     - 933.1 x 186.8 um, 4.994:1, 174,344 um2

The band's wiring need is counted from the netlist: 1,778 signals cross its busiest north-south line (at x = 365 um),
and M2, M4 and M6 leave 10%, 70% and 50% of their tracks to them after cell pins, straps and the clock trunk, which
gives 25.2 tracks per um and 70.7 um. The 5:1 aspect then gives the band 72.4 um. With 202 rows the slice would give
4.96:1, inside the limit but with no room left, and with the 181.9 x 62.1 um slice of the first layout the strip was
4.31:1.

The SRAMs sit flush with the slice's south edge in two pairs, one MY and one R0, so that the pin edges of each pair
face a shared logic column of 18 um. The completion write and aligner datapath lies between the SRAMs and the north
edge, which carries the partition pins. A south instance is placed R0 and a north instance MX, so the pins of both
face the spine. The 708 signal pins (349 inputs, 359 outputs) use M3 and M5, the vertical layers that a pin on a
horizontal edge needs, with the clock pin at the middle of the edge. The slice routes on M2 to M6 and has its
supply pins on M6. Pair k holds slices 2k (south) and 2k + 1 (north), and pair 0 is at the west end.

Signal pins are only on the short edges, on M4 and M6. The west edge has ``core_clk``, ``core_rst_n``, the AXI4
read master (342 pins), ``scan_en``, ``test_mode`` and the scan ports of the chains in the west half (414 pins in
all). The east edge has the frame requests and credits (74), the release stream (297), AXI4-Lite (106),
``reg_rst_n``, ``reg_clk_phase`` and the scan ports of the chains in the east half (549 in all). A chain's ports
sit on the edge nearer its flops, to keep the shift paths short: chains 0 to 31 (pairs 0 and 1) and the top's
chains 64 and 65 on the west edge, chains 32 to 63 (pairs 2 and 3) and 66 to 68 on the east edge. Channels carry
only repeaters and clock buffers.

Each end region is a fence over the strip's full height. Its units are placed inside it at 60% density, next to
the band rows where their buses leave, rather than spread over the whole height.

Clock structure
===============

The top builds its own trunk from the west pin along the spine to the middle of the strip, with SLVT trunk
buffers. Its rule is five times the minimum width on M6 and M7, since the kit allows only odd multiples there, and
double spacing. M7 runs north-south and carries only the short legs. From the middle, a balanced H-tree feeds the
four pair taps and the two end regions. Each pair tap feeds the clock pins of both slices, which sit at the middle
of their spine-facing edges, and the pair's spine stations. Every top-level register hangs on a branch whose delay
below its tap matches the partition clock-latency budget, so that top and slice registers share one target arrival
at each corner. The end regions' clock gates have a branch of their own, clusters of eight gates on strong buffers
fed one trunk buffer ahead of the registers, because on the register branch their registers arrived up to 87 ps
late.

Inside the slice the SRAM clock pins are taken off the macro tree and hung on the register tree, so that they
share the arrival of the port and datapath flops. The partition clock-latency budget is one figure per corner
(pin to the mean of the sinks), and each instance's figure in flat timing must be within 15 ps of it.

The core insertion delay is the arrival at the pair taps, the way from a tap to the slices' pins, and the slice's
own latency. The 5:1 strip is 84 um wider than the first layout's, which lengthens the trunk to the outer pairs
and the end regions. The margin for it comes from the slice's tree, whose buffers are SLVT, as are the trunk's.

.. list-table:: Clock budget at the slow corner
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Plan
     - Current layout (S9, T14)
   * - Trunk, pin to pair tap buffers
     - about 330 ps
     - not measured apart in the routed layout; part of the core insertion below
   * - Pair tap to the slices' clock pins
     - about 20 ps
     - not measured apart in the routed layout; part of the core insertion below
   * - Partition clock-latency budget, slice pin to the mean of its sinks
     - about 150 ps
     - 169.0 ps (109.4 ps at FF), S7's final stage, which S8 and S9 keep; instances 7.2 to 10.7 ps under it, flat (F8)
   * - Core insertion delay (limit 595 ps)
     - about 500 ps
     - 505.2 to 574.2 ps, flat (F8)
   * - ``reg_clk`` insertion delay (limit 714 ps)
     - about 580 ps
     - 615.3 to 627.2 ps, flat (F8)
   * - Skew over every core flop and SRAM clock pin (limit 100 ps)
     -
     - 69.0 ps, flat (F8)

F8 is the flat timing of T14 with all eight instances of S9, from their recorded sign-off runs' parasitics.

Partition port budgets
======================

Every slice input is registered at the port and every slice output comes from a register. Between the slice port
and its spine station the top has one unregistered hop of up to about 400 um, which takes about 300 ps at the slow
corner. The slice budget gives the outside of the slice the larger share, because the slice needs little on its
side.

.. list-table:: Slice max delays, functional mode, slow corner
   :header-rows: 1
   :widths: 40 15 45

   * - Path outside the slice
     - Time
     - Note
   * - Station clock arrival against the budget
     - 15 ps
     - latency tolerance
   * - Station clock to output
     - about 90 ps
     - DFFHQNx1 into a few fF, SS library
   * - Hop of up to 400 um
     - about 300 ps
     -
   * - Input total, needed
     - about 405 ps
     -
   * - Input max delay
     - 533 ps
     - 60% of 888.9 ps
   * - Output total, needed
     - about 345 ps
     - hop, station setup (about 30 ps), tolerance
   * - Output max delay
     - 578 ps
     - 65% of 888.9 ps

The slice is left 356 ps on its inputs and 311 ps on its outputs, for a pin-to-flop wire and buffer, setup or clock to output, 27 ps of
uncertainty and the 5% derate. In the shift mode the input and output max delays are 40% of the 5.0 ns period.

Hold across the partition edge is fixed inside the slice. The minimum input delay at each corner is the earliest
arrival from a spine station: the measured station clock arrival against the slice's clock pin plus its budget,
plus the station's minimum clock to output and the shortest wire, less the 15 ps latency tolerance, less the top's
own station skew, and less 6 ps for the difference between flat and partition-alone hold. The minimum output delay
is taken the same way from the latest station arrival and the station's hold requirement, with the same three
allowances. The channels then carry only repeaters and clock buffers.

Power
=====

Slices use M1 and M2 rails, straps on M5 and M6, and supply pins on M6, which the slice's abstract writes as
abutting segments 4.352 um long, two pitches of the top's M7 strap pairs over the slice. The top uses M8 and M9
straps of 1.96 um, 1.04 um apart (the kit's widest strap and the least spacing beside a long edge), so that each
rail covers a third of both layers, and M7 straps only where they join M8 to the slices' M6 and to the top's own
grid. For IR analysis the block is fed from the SoC's bumps, VDD and VSS each on a 50 um grid, each bump over its
pad footprint of about 16 um on the M9 straps: feed points 4 um apart on the centre line of each M9 strap of the
bump's rail under its pad, which the top's grid stage writes and sign-off reads. Each SRAM is taken as 4 mW at full rate. The plan estimated about 1 W/mm2 for the SRAMs
alone (128 mW over its die of 0.123 mm2) and 1.3 to 2 W/mm2 for the whole block. The workload on the routed slice
gives about 54 mW for each slice, so the eight slices alone exceed 2 W/mm2 over the die, an estimate because the
SRAM model is abstract. The static IR limit of 3% per rail is shared as 2.5% for the top and 0.5% for the slice,
since the drops of the two levels add. Power for the analysis is estimated from the workload run of the testbench
before the grid is fixed.

Scan
====

Flops are mapped without scan, swapped to ``SDFHx*`` after the floorplan and stitched by location after global
placement. Each slice has 8 chains on the core clock. The top has 4 chains on ``core_clk`` and 1 on ``reg_clk``.
A chain holds one clock domain only and never ends on the first stage of a synchronizer, and the four reset
synchronizers are on no chain. In shift mode ``test_mode`` holds the register clock gate open, and ``scan_en``
selects the scan path and opens the clock gates of the read-request queues and the release FIFO. The port indexing
is given in the interface document.

Verification
============

The reference model came before the RTL, and so did the Murphi models of the tag and release protocol: one of the
messages (read request, completion, credit, grant, release) and one of the slice release pipeline cycle by cycle.
Both model one slice with 2 local rings and 3 tags, where tag requests collide, since a second slice would only add
the slice field of ARID. ``make model`` runs each model in two configurations, which pass, and five faulty
variants, which must fail and do. The models found three faults in the first version of the protocol, and the rules
of Credits and Tag return and reservation now exclude them:

* A beat was credited once its slot was written, and a tag returned once both beats had arrived. An unneeded beat
  could then return after its frame's TLAST, so a failed unneeded beat escaped TUSER. The read of a tag's last
  needed half is therefore credited only once both beats are written.
* A tag that returned at its last slot read could be allocated again while its read was still outstanding. A tag
  therefore returns only through that credited read.
* A credit that did not wait for the written flag, or for the read-ahead of an unaligned frame, released a stale
  slot or an undefined residual.

Each counterexample became a directed case of the testbench. The models serve waiting read-aheads lowest ring
first, where the RTL uses round robin. Each ring has at most one read-ahead waiting, so neither order starves a
ring. What the models leave out is listed in the models document.

The self-checking testbench is written from this specification by another author than the RTL. Its workload run (8
rings on different slices, frames of 64 to 4096 bytes at random offsets, every read returned 1.0 us after its
request, beats of reads due together interleaved at random) prints ``FIGURE release_gbps``. Its peak run (8 rings
on different slices with data resident, TREADY high) prints ``FIGURE release_beat_pct``, the share of cycles with a
beat in its measured window. For the workload, the reference model gives a bound of about 250 Gb/s from the tags in
flight (62.1 useful bytes per read, about 21 cycles of hold per tag beyond the 1 us fabric latency). This is an
estimate, not a measured figure.

Targets
=======

The specification's targets, from the Enschede-ROB requirements (Targets), are below. The measured figure of each
target is in the README's table of targets and measured results, and the runs that gave them are in the table of
runs.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Limit
   * - Setup and hold, flat, at SS (0.63 V, 100 C) and FF, parasitics extracted at both levels
     - closed
   * - Core clock insertion delay
     - at most 595 ps
   * - Register clock insertion delay
     - at most 714 ps
   * - Skew over every core flop and SRAM clock pin, flat
     - at most 100 ps
   * - Partition clock-latency budget
     - one figure, each instance's flat figure within 15 ps
   * - Hold buffers
     - under 10% of cell area
   * - SLVT cells
     - at most 35% of cells
   * - Static IR drop per rail
     - at most 3% (2.5% top, 0.5% slice)
   * - Grant to first beat at the east port, uncontended
     - at most 8 cycles (7 planned)
   * - Workload release rate (``release_gbps``)
     - at least 240 Gb/s
   * - Peak release (``release_beat_pct``)
     - 100% of cycles
   * - Partition port budgets
     - input max delay 60% and output max delay 65% of the period; minimum delays as above
