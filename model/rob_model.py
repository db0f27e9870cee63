#!/usr/bin/env python3
# Enschede-ROB reference model

import argparse
import collections
import os
import random
import sys

RINGS = 32
SLICES = 8
LOCAL_RINGS = 4
TAGS = 64
QUEUE_DEPTH = 2
FRAME_CREDITS = 2
RDQ_CREDITS = 8
BEAT_BYTES = 32
READ_BYTES = 64
DEFAULT_QUANTUM = 0x200
MIN_QUANTUM = 32
GRANT_TO_MUX = 6
RELEASE_FIFO_DEPTH = 8
CLOCK_GHZ = 1.125

# Set ROB_MODEL_FAULT=swap_beats to store each completion in its partner's slot.
FAULT = os.environ.get("ROB_MODEL_FAULT", "")


def ring_slice(ring):
    return ring % SLICES


def ring_local(ring):
    return ring // SLICES


def ring_of(slice_index, local):
    return local * SLICES + slice_index


def memory_byte(address):
    value = (address * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    return value & 0xFF


def memory_bytes(address, count):
    return bytes(memory_byte(address + i) for i in range(count))


class Frame:
    """Geometry of one frame request."""

    def __init__(self, ring, address, length, serial):
        if not 1 <= length <= 4096:
            raise ValueError("frame length %d outside 1..4096" % length)
        self.ring = ring
        self.address = address
        self.length = length
        self.serial = serial
        self.offset = address % BEAT_BYTES
        self.first_chunk = address // BEAT_BYTES
        self.first_half = self.first_chunk % 2
        self.chunks = (self.offset + length + BEAT_BYTES - 1) // BEAT_BYTES
        self.beats = (length + BEAT_BYTES - 1) // BEAT_BYTES
        self.reads = (address + length - 1) // READ_BYTES - address // READ_BYTES + 1

    def read_address(self, index):
        return (self.address // READ_BYTES + index) * READ_BYTES

    def chunk_place(self, chunk):
        position = self.first_half + chunk
        return position // 2, position % 2

    def half_needed(self, read_index, half):
        chunk = 2 * read_index + half - self.first_half
        return 0 <= chunk < self.chunks

    def beat_keep(self, beat):
        if beat < self.beats - 1:
            return BEAT_BYTES
        return (self.length - 1) % BEAT_BYTES + 1

    def beat_slot_chunk(self, beat):
        """Chunk that a grant of this beat reads from SRAM, or None."""
        if self.offset == 0:
            return beat
        if beat + 1 < self.chunks:
            return beat + 1
        return None


class Tag:
    def __init__(self, ring_local_index, frame, read_index):
        self.local = ring_local_index
        self.frame = frame
        self.read_index = read_index
        self.needed = [frame.half_needed(read_index, h) for h in (0, 1)]
        self.received = [False, False]
        self.consumed = [False, False]
        self.error = False
        self.last_half = 1 if self.needed[1] else 0

    def owner(self):
        return self.local, self.frame.serial


class ReleaseState:
    def __init__(self):
        self.frames = collections.deque()
        self.beat = 0
        self.credit_frame = 0
        self.credit_beat = 0
        self.residual = bytes(BEAT_BYTES)
        self.readahead_done = False
        self.frame_error = False


class Slice:
    """One slice: frame queues, splitter, tag pool, slot table, release."""

    def __init__(self, index, tags=TAGS):
        self.index = index
        self.tag_count = tags
        self.queue = [collections.deque() for _ in range(LOCAL_RINGS)]
        self.split = [None] * LOCAL_RINGS
        self.enable = [True] * LOCAL_RINGS
        self.free = set(range(tags))
        self.tags = {}
        self.slots = {}
        self.written = [False] * (2 * tags)
        self.ring_tags = [collections.deque() for _ in range(LOCAL_RINGS)]
        self.chunk_tag = [dict() for _ in range(LOCAL_RINGS)]
        self.release = [ReleaseState() for _ in range(LOCAL_RINGS)]
        self.rdq_credits = RDQ_CREDITS
        self.split_pointer = 0
        self.frame_credit_out = []
        self.read_out = []
        self.beat_credit_out = []
        self.peak_tags = [0] * LOCAL_RINGS

    # frame request
    def accept_frame(self, local, frame):
        if len(self.queue[local]) >= QUEUE_DEPTH:
            raise AssertionError("frame request for ring %d without a free queue entry" % frame.ring)
        self.queue[local].append(frame)

    def dequeue_frames(self):
        for local in range(LOCAL_RINGS):
            if self.split[local] is None and self.queue[local] and self.enable[local]:
                frame = self.queue[local].popleft()
                self.split[local] = [frame, 0]
                self.release[local].frames.append(frame)
                self.frame_credit_out.append(local)

    # tag reservation rule
    def holds_tag(self, local):
        return len(self.ring_tags[local]) > 0

    def waiting_without_tag(self, local):
        if self.holds_tag(local):
            return False
        return self.split[local] is not None or (self.enable[local] and len(self.queue[local]) > 0)

    def may_take_tag(self, local):
        if not self.free:
            return False
        others = sum(1 for other in range(LOCAL_RINGS) if other != local and self.waiting_without_tag(other))
        return len(self.free) - 1 >= others

    # splitter
    def split_one(self):
        if self.rdq_credits == 0:
            return
        for step in range(LOCAL_RINGS):
            local = (self.split_pointer + step) % LOCAL_RINGS
            if self.split[local] is None or not self.may_take_tag(local):
                continue
            frame, read_index = self.split[local]
            tag = min(self.free)
            self.free.remove(tag)
            if self.written[2 * tag] or self.written[2 * tag + 1]:
                raise AssertionError("tag %d allocated with a written slot" % tag)
            self.tags[tag] = Tag(local, frame, read_index)
            self.ring_tags[local].append(tag)
            self.peak_tags[local] = max(self.peak_tags[local], len(self.ring_tags[local]))
            for half in (0, 1):
                chunk = 2 * read_index + half - frame.first_half
                if 0 <= chunk < frame.chunks:
                    self.chunk_tag[local][(frame.serial, chunk)] = (tag, half)
            self.read_out.append((tag, frame.read_address(read_index)))
            self.rdq_credits -= 1
            if read_index + 1 == frame.reads:
                self.split[local] = None
            else:
                self.split[local][1] = read_index + 1
            self.split_pointer = (local + 1) % LOCAL_RINGS
            return

    # completion
    def complete(self, tag, beat, data, error):
        if FAULT == "swap_beats":
            beat = 1 - beat
        entry = self.tags.get(tag)
        if entry is None:
            raise AssertionError("completion for free tag %d of slice %d" % (tag, self.index))
        if entry.received[beat]:
            raise AssertionError("second completion for tag %d beat %d" % (tag, beat))
        slot = 2 * tag + beat
        self.slots[slot] = data
        self.written[slot] = True
        entry.received[beat] = True
        entry.error = entry.error or error

    # credit walk
    def chunk_ready(self, local, frame, chunk):
        place = self.chunk_tag[local].get((frame.serial, chunk))
        if place is None:
            return False
        tag, half = place
        if not self.written[2 * tag + half]:
            return False
        entry = self.tags[tag]
        # A read that finishes its tag also waits for the unneeded beat, so that its RRESP is known.
        if half == entry.last_half:
            return all(entry.received)
        return True

    def walk_credits(self):
        for local in range(LOCAL_RINGS):
            state = self.release[local]
            if state.credit_frame >= len(state.frames):
                continue
            frame = state.frames[state.credit_frame]
            beat = state.credit_beat
            if frame.offset != 0 and beat == 0:
                # The read-ahead needs the residual, so it waits for the previous frame to leave it.
                if state.credit_frame != 0 or state.beat != 0:
                    continue
                if not state.readahead_done:
                    if not self.chunk_ready(local, frame, 0):
                        continue
                    state.residual = self.read_chunk(local, frame, 0)
                    state.readahead_done = True
            chunk = frame.beat_slot_chunk(beat)
            if chunk is not None and not self.chunk_ready(local, frame, chunk):
                continue
            self.beat_credit_out.append(local)
            state.credit_beat += 1
            if state.credit_beat == frame.beats:
                state.credit_frame += 1
                state.credit_beat = 0

    def read_chunk(self, local, frame, chunk):
        tag, half = self.chunk_tag[local].pop((frame.serial, chunk))
        entry = self.tags[tag]
        if entry.owner() != (local, frame.serial):
            raise AssertionError("slot of tag %d read for the wrong frame" % tag)
        if entry.consumed[half] or not self.written[2 * tag + half]:
            raise AssertionError("slot %d read twice or before it was written" % (2 * tag + half))
        entry.consumed[half] = True
        data = self.slots[2 * tag + half]
        if half == entry.last_half:
            self.release_tag(local, tag, entry)
        return data

    def release_tag(self, local, tag, entry):
        if not all(entry.received):
            raise AssertionError("tag %d freed before both beats arrived" % tag)
        self.release[local].frame_error |= entry.error
        if self.ring_tags[local][0] != tag:
            raise AssertionError("tag %d freed out of ring order" % tag)
        self.ring_tags[local].popleft()
        del self.tags[tag]
        self.written[2 * tag] = False
        self.written[2 * tag + 1] = False
        self.free.add(tag)

    # grant and release
    def grant(self, local):
        state = self.release[local]
        frame = state.frames[0]
        beat = state.beat
        chunk = frame.beat_slot_chunk(beat)
        fresh = self.read_chunk(local, frame, chunk) if chunk is not None else bytes(BEAT_BYTES)
        if frame.offset == 0:
            data = fresh
        else:
            data = state.residual[frame.offset:] + fresh[:frame.offset]
            state.residual = fresh
        keep = frame.beat_keep(beat)
        data = data[:keep] + bytes(BEAT_BYTES - keep)
        last = beat == frame.beats - 1
        error = state.frame_error if last else False
        state.beat += 1
        if last:
            state.frames.popleft()
            state.beat = 0
            state.credit_frame -= 1
            state.readahead_done = False
            state.frame_error = False
        return data, keep, last, error


class Drr:
    """Deficit round robin by bytes over the rings, one grant per cycle."""

    # A ring stays in the round this many cycles after its last credit
    BACKLOG_CYCLES = 32
    # A ring in deficit is granted only while it owes at most this many bytes
    DEBT_LIMIT = 1024

    def __init__(self):
        self.credits = [0] * RINGS
        self.deficit = [0] * RINGS
        self.quantum = [DEFAULT_QUANTUM] * RINGS
        self.in_flight = [0] * RINGS
        self.recent = [0] * RINGS
        self.last = RINGS - 1

    def set_quantum(self, ring, value):
        value &= 0x1FFF
        self.quantum[ring] = max(value, MIN_QUANTUM)

    def backlogged(self, ring):
        return self.credits[ring] > 0 or self.recent[ring] > 0

    def start_round(self):
        """Forfeit the deficit of rings that left the round, and refill when no backlogged ring has deficit left."""
        backlog = [r for r in range(RINGS) if self.backlogged(r)]
        for ring in range(RINGS):
            if not self.backlogged(ring) and self.deficit[ring] > 0:
                self.deficit[ring] = 0
        if backlog and all(self.deficit[r] <= 0 for r in backlog):
            for ring in backlog:
                self.deficit[ring] += self.quantum[ring]

    def choose(self):
        ahead = [r for r in range(RINGS) if self.credits[r] > 0 and self.deficit[r] > 0]
        behind = [r for r in range(RINGS)
                  if self.credits[r] > 0 and -self.DEBT_LIMIT <= self.deficit[r] <= 0]
        for group in (ahead, behind):
            if group:
                later = [r for r in group if r > self.last]
                ring = later[0] if later else group[0]
                self.last = ring
                return ring
        return None

    def charge(self, ring, keep):
        self.deficit[ring] -= keep
        self.in_flight[ring] -= 1

    def tick(self):
        for ring in range(RINGS):
            if self.credits[ring] > 0:
                self.recent[ring] = self.BACKLOG_CYCLES
            elif self.recent[ring] > 0:
                self.recent[ring] -= 1


class Engine:
    """Port-level model of the whole engine, advanced one cycle per step."""

    def __init__(self, tags=TAGS):
        self.slices = [Slice(s, tags) for s in range(SLICES)]
        self.drr = Drr()
        self.ring_enable = [True] * RINGS
        self.serial = 0
        self.cycle = 0
        self.ar_pointer = 0
        self.pending_credit = [0] * RINGS
        self.credit_pointer = 0
        self.pipeline = collections.deque()
        self.fifo = collections.deque()

    def write_ring_enable(self, value):
        for ring in range(RINGS):
            self.ring_enable[ring] = bool((value >> ring) & 1)
            self.slices[ring_slice(ring)].enable[ring_local(ring)] = self.ring_enable[ring]

    def request(self, ring, address, length):
        frame = Frame(ring, address, length, self.serial)
        self.serial += 1
        self.slices[ring_slice(ring)].accept_frame(ring_local(ring), frame)
        return frame

    def room_for_grant(self):
        return len(self.fifo) + len(self.pipeline) + 1 <= RELEASE_FIFO_DEPTH

    def step(self, fabric, tready):
        """Advance one cycle. Returns (released beat or None, frame credit ring or None)."""
        released = None
        if self.fifo and tready:
            released = self.fifo.popleft()

        while self.pipeline and self.pipeline[0][0] <= self.cycle:
            _, beat = self.pipeline.popleft()
            self.drr.charge(beat["ring"], beat["keep"])
            self.fifo.append(beat)

        self.drr.start_round()
        if self.room_for_grant():
            ring = self.drr.choose()
            if ring is not None:
                self.drr.credits[ring] -= 1
                self.drr.in_flight[ring] += 1
                data, keep, last, error = self.slices[ring_slice(ring)].grant(ring_local(ring))
                beat = {"ring": ring, "data": data, "keep": keep, "last": last, "error": error}
                self.pipeline.append((self.cycle + GRANT_TO_MUX, beat))

        beat = fabric.deliver(self.cycle)
        if beat is not None:
            arid, index, data, error = beat
            self.slices[arid >> 6].complete(arid & 63, index, data, error)

        for step in range(SLICES):
            slice_index = (self.ar_pointer + step) % SLICES
            if self.slices[slice_index].read_out:
                tag, address = self.slices[slice_index].read_out.pop(0)
                self.slices[slice_index].rdq_credits += 1
                fabric.accept((slice_index << 6) | tag, address, self.cycle)
                self.ar_pointer = (slice_index + 1) % SLICES
                break

        for unit in self.slices:
            unit.dequeue_frames()
            for local in unit.frame_credit_out:
                self.pending_credit[ring_of(unit.index, local)] += 1
            unit.frame_credit_out.clear()
            unit.split_one()
            unit.walk_credits()
            for local in unit.beat_credit_out:
                self.drr.credits[ring_of(unit.index, local)] += 1
            unit.beat_credit_out.clear()
        self.drr.tick()

        credit = None
        for step in range(RINGS):
            ring = (self.credit_pointer + step) % RINGS
            if self.pending_credit[ring]:
                self.pending_credit[ring] -= 1
                self.credit_pointer = (ring + 1) % RINGS
                credit = ring
                break

        self.cycle += 1
        return released, credit

    def idle(self):
        if self.pipeline or self.fifo:
            return False
        for unit in self.slices:
            if unit.tags or any(unit.queue) or any(s is not None for s in unit.split) or unit.read_out:
                return False
        return True


class Fabric:
    """AXI read slave with random latency and any return order."""

    def __init__(self, rng, latency, error_rate, axi_order):
        self.rng = rng
        self.latency = latency
        self.error_rate = error_rate
        self.axi_order = axi_order
        self.pending = []
        self.failing = set()
        self.failed_reads = set()
        self.outstanding = set()
        self.reads = 0
        self.beats = 0

    def accept(self, arid, address, cycle):
        if arid in self.outstanding:
            raise AssertionError("ARID %03x reused while its read is outstanding" % arid)
        if address % READ_BYTES:
            raise AssertionError("unaligned read address %x" % address)
        self.outstanding.add(arid)
        due = cycle + self.rng.randint(*self.latency)
        self.pending.append([due, arid, address, [0, 1]])
        self.reads += 1

    def deliver(self, cycle):
        ready = [p for p in self.pending if p[0] <= cycle]
        if not ready:
            return None
        entry = self.rng.choice(ready)
        if self.axi_order:
            index = entry[3][0]
        else:
            index = self.rng.choice(entry[3])
        entry[3].remove(index)
        if not entry[3]:
            self.pending.remove(entry)
            self.outstanding.discard(entry[1])
        address = entry[2] + BEAT_BYTES * index
        error = self.rng.random() < self.error_rate or (entry[2], index) in self.failing
        if error:
            self.failed_reads.add(entry[2])
        self.beats += 1
        return entry[1], index, memory_bytes(address, BEAT_BYTES), error


def random_frame(rng, minimum=1, maximum=4096):
    length = rng.randint(minimum, maximum)
    address = rng.randrange(0, (1 << 48) - 4096)
    return address, length


def selftest(seed, frames_per_ring, verbose=True):
    rng = random.Random(seed)
    engine = Engine()
    fabric = Fabric(rng, (1, 400), 0.002, axi_order=False)
    active = sorted(set(rng.sample(range(RINGS), 12)) | {0, 8, 16, 24} | set(rng.sample(range(8, 16), 4)))
    for ring in range(RINGS):
        engine.drr.set_quantum(ring, rng.choice([0, 16, 32, 100, 512, 4096]))

    credits = {ring: FRAME_CREDITS for ring in range(RINGS)}
    to_send = {ring: frames_per_ring for ring in active}
    expected = {ring: collections.deque() for ring in range(RINGS)}
    received = {ring: bytearray() for ring in range(RINGS)}
    frame_errors = {}
    done_frames = 0
    total_frames = frames_per_ring * len(active)
    enable_mask = 0xFFFFFFFF
    failures = []
    last_report = 0

    while done_frames < total_frames:
        # Offer one frame request per cycle
        senders = [r for r in active if to_send[r] and credits[r]]
        if senders and rng.random() < 0.7:
            ring = rng.choice(senders)
            if rng.random() < 0.2:
                address, length = random_frame(rng, 1, 100)
            else:
                address, length = random_frame(rng)
            frame = engine.request(ring, address, length)
            credits[ring] -= 1
            to_send[ring] -= 1
            expected[ring].append(frame)

        # Toggle ring enables now and then
        if rng.random() < 0.001:
            enable_mask ^= 1 << rng.choice(active)
            engine.write_ring_enable(enable_mask)
        if enable_mask != 0xFFFFFFFF and rng.random() < 0.002:
            enable_mask = 0xFFFFFFFF
            engine.write_ring_enable(enable_mask)

        released, credit = engine.step(fabric, tready=rng.random() < 0.9)
        if credit is not None:
            credits[credit] += 1
            if credits[credit] > FRAME_CREDITS:
                failures.append("ring %d got a third frame credit" % credit)

        if released is not None:
            ring = released["ring"]
            if not expected[ring]:
                failures.append("ring %d released a beat with no frame outstanding" % ring)
                break
            frame = expected[ring][0]
            received[ring] += released["data"][:released["keep"]]
            got = len(received[ring])
            if released["last"] != (got >= frame.length):
                failures.append("ring %d TLAST at byte %d of a %d-byte frame" % (ring, got, frame.length))
                break
            if released["last"]:
                want = memory_bytes(frame.address, frame.length)
                if bytes(received[ring]) != want:
                    first = next(i for i in range(min(len(want), got)) if received[ring][i] != want[i]) \
                        if got == frame.length else min(got, frame.length)
                    failures.append("ring %d frame %d (addr %x len %d) differs from memory at byte %d"
                                    % (ring, frame.serial, frame.address, frame.length, first))
                    break
                want_error = any(frame.read_address(k) in fabric.failed_reads for k in range(frame.reads))
                if released["error"] != want_error:
                    failures.append("ring %d frame %d TUSER %d, reads failed %d"
                                    % (ring, frame.serial, released["error"], want_error))
                    break
                frame_errors[frame.serial] = released["error"]
                received[ring] = bytearray()
                expected[ring].popleft()
                done_frames += 1
            elif released["error"]:
                failures.append("ring %d TUSER set on a beat without TLAST" % ring)
                break

        if verbose and engine.cycle - last_report >= 200000:
            last_report = engine.cycle
            print("  cycle %8d  frames %5d/%d  reads %d" % (engine.cycle, done_frames, total_frames, fabric.reads))
            sys.stdout.flush()
        if engine.cycle > 60000000:
            failures.append("no progress: %d of %d frames released" % (done_frames, total_frames))
            break

    if not failures and not engine.idle():
        failures.append("engine not idle after the last frame")
    return failures, engine, fabric, frame_errors


def error_check(seed):
    """Frames with a failed beat carry TUSER on TLAST, whether that beat is needed or not."""
    rng = random.Random(seed)
    engine = Engine()
    fabric = Fabric(rng, (1, 50), 0.0, axi_order=False)
    failures = []
    cases = [(0, 32, 0, 1), (32, 32, 0, 0), (48, 32, 1, 1), (48, 32, 0, 0),
             (16, 40, 0, 1), (0, 96, 1, 1), (5, 4096, 64, 1), (0, 64, None, None)]
    for case, (offset, length, bad_read, bad_beat) in enumerate(cases):
        ring = case % 4 * 8
        address = 0x10000 * (case + 1) + offset
        frame = Frame(ring, address, length, -1)
        if bad_read is not None:
            fabric.failing.add((frame.read_address(bad_read), bad_beat))
        engine.request(ring, address, length)
        tuser = None
        for _ in range(20000):
            beat, _ = engine.step(fabric, True)
            if beat is not None and beat["last"]:
                tuser = beat["error"]
                break
        if (bad_read is not None) != bool(tuser):
            failures.append("frame at offset %d length %d, failed read %s beat %s: TUSER %s"
                            % (offset, length, bad_read, bad_beat, tuser))
    return failures


def workload_bound(tags=TAGS, latency_ns=1000.0, overhead_cycles=17, rings=8):
    """Release rate bound of the workload from tags in flight and from the ports."""
    total_bytes = 0
    total_reads = 0
    total_beats = 0
    count = 0
    for length in range(64, 4097):
        for offset in range(READ_BYTES):
            total_bytes += length
            total_reads += (offset + length - 1) // READ_BYTES + 1
            total_beats += (length + BEAT_BYTES - 1) // BEAT_BYTES
            count += 1
    bytes_per_read = total_bytes / total_reads
    bytes_per_beat = total_bytes / total_beats
    hold_ns = latency_ns + overhead_cycles / CLOCK_GHZ
    per_slice = tags * bytes_per_read / hold_ns
    tag_bound = rings * per_slice * 8
    release_bound = CLOCK_GHZ * bytes_per_beat * 8
    rbus_bound = CLOCK_GHZ / 2 * bytes_per_read * 8
    return {
        "mean_length": total_bytes / count,
        "bytes_per_read": bytes_per_read,
        "bytes_per_beat": bytes_per_beat,
        "hold_ns": hold_ns,
        "overhead_cycles": overhead_cycles,
        "tag_bound_gbps": tag_bound,
        "release_bound_gbps": release_bound,
        "rbus_bound_gbps": rbus_bound,
        "bound_gbps": min(tag_bound, release_bound, rbus_bound),
    }


# Per-tag hold beyond the fabric latency, in core cycles (far slice, no contention)
OVERHEAD_STEPS = [
    ("splitter read request register", 1),
    ("spine stations west, far pair", 4),
    ("AR arbiter queue and AR output register", 2),
    ("R input register", 1),
    ("spine stations east, far pair", 4),
    ("completion port register and SRAM write", 2),
    ("credit walk and crd_beat register", 1),
    ("mid-strip register and DRR credit count", 2),
    ("DRR grant to the SRAM read address", 4),
]


def print_workload_bound():
    overhead = sum(cycles for _, cycles in OVERHEAD_STEPS)
    figures = workload_bound(overhead_cycles=overhead)
    print("Workload: 8 rings on 8 slices, frames 64..4096 bytes uniform, byte offset uniform,")
    print("every read returned 1.0 us after its request, TAGS = %d per slice." % TAGS)
    print()
    print("Per-tag overhead beyond the fabric latency:")
    for name, cycles in OVERHEAD_STEPS:
        print("  %-44s %2d cycles" % (name, cycles))
    print("  %-44s %2d cycles (%.1f ns)" % ("total", overhead, overhead / CLOCK_GHZ))
    print()
    print("mean frame length        %8.1f bytes" % figures["mean_length"])
    print("useful bytes per read    %8.2f" % figures["bytes_per_read"])
    print("useful bytes per beat    %8.2f" % figures["bytes_per_beat"])
    print("tag hold time            %8.1f ns" % figures["hold_ns"])
    print("tag bound (Little's law) %8.1f Gb/s" % figures["tag_bound_gbps"])
    print("release port bound       %8.1f Gb/s" % figures["release_bound_gbps"])
    print("R channel bound          %8.1f Gb/s" % figures["rbus_bound_gbps"])
    print("workload bound           %8.1f Gb/s" % figures["bound_gbps"])


def main():
    parser = argparse.ArgumentParser(description="Enschede-ROB reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--workload-bound", action="store_true")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--frames", type=int, default=60)
    arguments = parser.parse_args()
    if not (arguments.selftest or arguments.workload_bound):
        parser.print_help()
        return 2

    if arguments.workload_bound:
        print_workload_bound()

    if arguments.selftest:
        if FAULT:
            print("fault injected: %s" % FAULT)
        failed = False
        for seed in range(1, arguments.seeds + 1):
            print("seed %d: random traffic, %d frames on each active ring" % (seed, arguments.frames))
            sys.stdout.flush()
            try:
                failures, engine, fabric, errors = selftest(seed, arguments.frames)
            except AssertionError as exc:
                failures, engine, fabric, errors = ["model assertion: %s" % exc], None, None, {}
            if failures:
                failed = True
                for line in failures:
                    print("  FAIL %s" % line)
                continue
            peak = max(max(unit.peak_tags) for unit in engine.slices)
            print("  ok: %d rings, %d cycles, %d reads, %d beats returned, %d frames with TUSER, peak tags of one ring %d"
                  % (len(errors) // arguments.frames, engine.cycle, fabric.reads, fabric.beats, sum(errors.values()), peak))
        print("directed: TUSER for a failed beat in every position")
        failures = error_check(7)
        for line in failures:
            failed = True
            print("  FAIL %s" % line)
        if not failures:
            print("  ok")
        print("FAIL" if failed else "PASS")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
