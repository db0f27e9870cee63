Reference and protocol models
=============================

The engine has one Python reference model and two Murphi models of the tag, slot and release protocol.
The Python model gives the exact bytes and order of every ring's release and the throughput bound of the
workload. The Murphi models check ownership, data, order and deadlock freedom exhaustively at the smallest
size at which tag requests collide. Each counterexample that they found is listed below as a testbench case.

Reference model
---------------

``model/rob_model.py`` models the engine at its ports. Frame requests (ring, address, length) go in, 64-byte
reads come out with ``ARID = {slice, tag}``, completions come back in any order (two beats per read, each
with its own RRESP), and released beats come out with TDATA packed from byte 0 of the frame, TKEEP, TLAST,
TDEST and TUSER on TLAST. Inside, it keeps the units of the slice (two-entry frame queues, splitter, tag
pool with the reservation rule, slot table, credit walk, release pointer, and one residual per ring) and the
byte-based deficit round robin of the top over 32 rings, with quanta, overdraw by the beats in flight,
ring enables, two frame-request credits per ring and eight read-request credits per slice.

The model advances one cycle per step, but it is not cycle-accurate. The order of beats within a ring and
their data are exact. The interleaving between rings is the model's own round robin, so compare a
testbench against it per ring, never by cycle.

The deficit round robin of the model grants the first ring at or after its pointer that has credit and a
positive deficit. When no ring with credit has a positive deficit, every ring with credit adds its quantum.
A ring is charged with the TKEEP count of each beat six cycles after its grant, so it can overdraw by the
beats in flight. A ring with no credit and no beat in flight loses a positive deficit.

Run the self-test with::

    python3 model/rob_model.py --selftest

It sends random frames (1 to 4096 bytes, one in five below 100 bytes, at random byte addresses) on about 16
rings, with four rings on slice 0, random quanta (0 to 4096, so values below 32 are raised), ring enables
toggled during traffic, random read latencies of 1 to 400 cycles, beats of one read returned in either order,
one beat in 500 failed, and TREADY low one cycle in ten. Every frame's bytes are compared with memory, and
TLAST, TKEEP and TUSER are checked. A directed part then fails one beat in each position (needed and
unneeded halves, first and last read) and checks TUSER. The run prints one line per seed and PASS or FAIL.
Set ``ROB_MODEL_FAULT=swap_beats`` to store each completion in its partner's slot; the self-test must then
print FAIL.

Workload bound
~~~~~~~~~~~~~~

``python3 model/rob_model.py --workload-bound`` computes the release rate that the workload of the
throughput run can reach: 8 rings on 8 slices, frame lengths uniform over 64 to 4096 bytes at uniform byte
offsets, every read returned 1.0 us after its request, 64 tags per slice. By Little's law each slice
carries at most 64 tags times the useful bytes per read, divided by the time that a tag is held. A tag is
held for the fabric latency plus 21 cycles of the engine's own pipeline.

.. list-table::
   :header-rows: 1

   * - per-tag overhead
     - cycles
   * - splitter read request register
     - 1
   * - spine stations west, far pair
     - 4
   * - AR arbiter queue and AR output register
     - 2
   * - R input register
     - 1
   * - spine stations east, far pair
     - 4
   * - completion port register and SRAM write
     - 2
   * - credit walk and ``crd_beat`` register
     - 1
   * - mid-strip register and credit count in the deficit round robin
     - 2
   * - grant to the SRAM read address
     - 4
   * - total
     - 21 (18.7 ns)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - useful bytes per read
     - 62.12
   * - useful bytes per beat
     - 31.76
   * - tag hold time
     - 1018.7 ns
   * - bound from tags in flight
     - 249.8 Gb/s
   * - bound from the release port (one beat per cycle)
     - 285.9 Gb/s
   * - bound from the R channel (two beats per read)
     - 279.5 Gb/s

The workload is therefore bound by tags at about 250 Gb/s. The goal of 240 Gb/s leaves about 4% for the
cycles that the bound ignores (read-ahead gaps, arbitration and release that lags the completions).

Message model
-------------

``model/rob_messages.m`` models one slice with two local rings and three tags. Both rings take tags from
one pool, which is where requests collide. A second slice would add only the slice field of ARID, which
the completion router decodes, so it is left out. Ring 0 sends two frames and ring 1 sends one. Each frame
takes one of six shapes:

.. list-table::
   :header-rows: 1

   * - shape
     - address mod 64, length
     - reads
     - feature
   * - 0
     - 0x00, 32
     - 1
     - beat 1 unneeded
   * - 1
     - 0x20, 32
     - 1
     - beat 0 unneeded
   * - 2
     - 0x30, 32
     - 2
     - read-ahead, beat 0 of the first read and beat 1 of the last read unneeded
   * - 3
     - 0x10, 40
     - 1
     - read-ahead, last beat from the residual alone
   * - 4
     - 0x30, 96
     - 3
     - read-ahead, takes every tag
   * - 5
     - 0x00, 96
     - 2
     - aligned, beat 1 of the last read unneeded

Each rule is one message or one step of a unit: frame request against a credit, dequeue into the split state
(returning the frame credit), read request with a new tag, completion of either beat of any outstanding read
in any order, read-ahead request, read-ahead in a free read cycle, beat credit, grant and release through the
aligner, and tag return. Ring 0 is disabled once at any point, including while it holds tags, and enabled
again. Any beat may fail, at most one in a run. Data is tracked as the identity of each 32-byte chunk
(ring, frame, chunk), which the fabric returns for the read's address.

A message that the receiving state does not expect is an assertion: a frame request into a full queue, a
frame credit beyond two, a completion for a free tag or for a beat already received, a second write of a
slot in one allocation, a read request on a tag whose read is outstanding, a grant with no frame, a
read-ahead cycle with nothing waiting, and a release read of an unwritten or unlinked slot. Each released
beat is checked against the chunks that it must carry, in order, with TLAST on the last beat and TUSER equal
to the OR of the responses of every beat of every read of the frame. Deadlock detection covers eventual
release: every rule advances a counter, so the only cycle in the state graph is the idle rule after the last
frame, and a state with no rule enabled before that is an error.

Left out: the AR arbiter and read-request credits, the deficit round robin's quanta (grants follow credits
in any order), the spine, a third frame on a ring (so frame credits never stall), disabling ring 1, more
than one failed beat, and byte rotation (the Python model checks bytes). Each run gives each ring three of
the six shapes; the second run swaps the sets.

Release pipeline model
----------------------

``model/rob_release.m`` models the same slice cycle by cycle, with one rule per clock edge. The environment
chooses, each cycle, one completion beat of any outstanding read (or none), its RRESP, and the grant. The
registers and tables are those of the slice: completion port register, SRAM write with written flag and
received bit, slot table, tag pool with the reservation rule, splitter (one read per cycle, round robin),
credit walk with one ``crd_beat`` per ring per cycle, read-ahead waiting and ``crd_readahead``, grant port
register, read address register (the granted beat, else the lowest waiting read-ahead), aligner register with
one residual per ring, and the release port, where beats are checked. SRAM read data is taken from the state
before the edge that registers the address, so a write at that edge is not seen. There are no other stalls
or bypasses.

The deficit round robin is an adversary that sees a credit one cycle after ``crd_beat`` is registered, which
is shorter than the real loop. It must grant some ring with credit every cycle, except that it leaves one
cycle without a grant for each ``crd_readahead`` pulse. Frames are present at reset: ring 0 has two and
ring 1 one, with shapes from the table above. The first run takes ring 0's first frame from shapes 2 to 4
and ring 1's from 1, 3 and 5, the second run the other shapes, and ring 0's second frame takes every shape in
both. The properties are those of the message model, with eventual release checked as a liveness property
(from every state a state with every frame released and every tag returned can be reached).

Left out: frame queues and frame credits, ring enables, read-request credits, half of the 216 combinations
of start frames, more than one failed beat, and fairness over unbounded traffic. The read-ahead gap is
modelled, but the starvation that it prevents needs traffic without end, so it is not checked here.

Running the models
------------------

``model/run_models.sh`` generates each verifier with ``rumur --deadlock-detection stuck --threads 2``,
compiles it with ``cc -O2 -mcx16``, runs it with a limit of five minutes, prints progress every 30 s and
the verdict, and exits non-zero on any error, time-out or missing tool. It then runs five fault
configurations, each of which must fail. ``--quick`` skips them. Outputs go to ``build/model``. The whole
run takes about 8 minutes. The state counts of failing runs vary a little with thread timing.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - result
   * - messages_a
     - as designed
     - 8,585,994
     - 130 to 157 s
     - pass
   * - messages_b
     - ``SWAP_SHAPES``
     - 8,077,929
     - 136 to 150 s
     - pass
   * - release_a
     - as designed
     - 379,974
     - 52 s
     - pass
   * - release_b
     - ``SHAPE_SET = 1``
     - 305,480
     - 41 s
     - pass
   * - fault_late_error
     - ``NAIVE_CREDIT``
     - under 2,000
     - 1 s
     - fails as required
   * - fault_early_free
     - ``NAIVE_CREDIT``, ``EARLY_FREE``, no failed beats
     - under 2,000
     - 1 s
     - fails as required
   * - fault_unwritten
     - ``NO_WRITTEN_CHECK``
     - under 2,000
     - 1 s
     - fails as required
   * - fault_release_late_error
     - ``NAIVE_CREDIT``
     - under 70,000
     - 1 s
     - fails as required
   * - fault_early_beat_credit
     - ``EARLY_BEAT_CREDIT``
     - under 70,000
     - 2 s
     - fails as required

Findings
--------

A lost read response. As first written, a beat was credited once its slot was written, and a tag returned
once both beats had arrived, possibly after its last slot was read. An unneeded beat could then arrive after
the frame's TLAST: a 32-byte frame at a 64-byte boundary takes one read, beat 0 returns OKAY, is granted
and released with TLAST and TUSER = 0, and beat 1, which no byte of the frame needs, then returns SLVERR.
TUSER must be 1 for that frame. Both models show it (``fault_late_error``, ``fault_release_late_error``).

Early tag return. If a tag also returns at its last slot read (``fault_early_free``), a frame at 0x30 of
32 bytes loses its first tag as soon as beat 1 of the first read is read ahead, while beat 0 of that read is
still outstanding. The tag can then be issued again with its old read outstanding.

Credit before the data. A credit that does not wait for the written flag (``fault_unwritten``) lets a grant
or read-ahead read a stale slot, and a credit for the first beat of an unaligned frame that does not wait
for the read-ahead (``fault_early_beat_credit``) releases that beat with an undefined residual.

Decisions for the specification
-------------------------------

The models follow these rules, which the specification and the RTL must state:

1. The SRAM read of a tag's last needed half (by a grant or a read-ahead) is credited only when both beats
   of that tag have been received. That read ORs the tag's error bit into the ring's frame error and returns
   the tag to the pool. The tag pool then has one source of frees, and TUSER covers unneeded beats as the
   interfaces require. Because beats of one read arrive in order, the wait is normally one beat for the last
   read of a frame and none for the first.
2. The slice does not rely on the order of the two beats of a read. The slot is chosen by RLAST.
3. Disabling a ring stops the dequeue of its next frame. A frame whose split has begun is split to its end.
   The reservation rule counts a ring as waiting if it holds no tag and either its split is in progress or
   it is enabled with a frame queued.
4. The written flags of a tag's two slots are cleared when the tag is allocated, and a completion write sets
   them. A completion for a free tag or a second write of one slot in one allocation is a design error.
5. When several rings have a read-ahead waiting in a free read cycle, the model serves the lowest local ring
   first. The RTL serves them round robin, which the model does not cover. Each ring has at most one
   read-ahead waiting, so neither order starves a ring.
6. The first beat of an unaligned frame is credited only after its read-ahead has loaded the residual.
7. The deficit round robin leaves one cycle without a grant to the slice for each ``crd_readahead`` pulse and
   is otherwise free to grant. The models use a credit-to-grant loop of one cycle, so they cover the longer
   real loop.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - case
     - events
     - expected
   * - late failed unneeded beat
     - Frame of 32 bytes at a 64-byte boundary. Return beat 0 OKAY at once, hold beat 1 for 50 cycles behind
       other IDs and return it with SLVERR.
     - TLAST is not released before beat 1 returns, and carries TUSER = 1.
   * - late failed last read
     - Frame of 96 bytes at a 64-byte boundary (two reads). Return the first read, and beat 0 of the second
       read, and hold beat 1 of the second read (unneeded), then return it with SLVERR.
     - TUSER = 1 on the third beat.
   * - failed middle read returned last
     - Frame of 96 bytes at 0x30 in its block (three reads). Return every beat OKAY except beat 0 of the
       second read, which returns last with SLVERR.
     - All three beats are correct, TUSER = 1 on the last.
   * - tag held for an unneeded beat
     - Frame of 32 bytes at 0x00 on ring 0 and a long frame on ring 8 of the same slice, with every tag in
       use. Hold beat 1 of ring 0's read for 200 cycles.
     - No read is issued with that ARID before its beat 1 returns, and ring 0 releases its frame once it does.
   * - delayed beat of a read-ahead
     - Frame of 40 bytes at 0x10. Hold beat 0 of its read for 50 cycles behind other IDs.
     - No beat of the frame is released before beat 0 returns; both beats match memory.
   * - frame boundary with read-ahead
     - Ring 0: 96 bytes at 0x30, then 32 bytes at 0x30. Ring 8 on the same slice: 32 bytes at 0x20. Return
       all reads in random order and grant the two rings alternately.
     - The second frame's beat matches memory and follows the first frame's TLAST.
