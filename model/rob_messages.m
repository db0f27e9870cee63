-- Enschede-ROB tag, slot and release messages

const
  RINGS: 2;
  TAGS: 3;
  FRAMES: 2;
  RING1_FRAMES: 1;
  QUEUE_DEPTH: 2;
  FRAME_CREDITS: 2;
  SHAPES: 6;
  -- Shapes of ring 0 come from one half of the table, ring 1 from the other; SWAP_SHAPES exchanges them
  SWAP_SHAPES: false;
  -- Fault switches for run_models.sh, false in the model of the design
  NAIVE_CREDIT: false;
  EARLY_FREE: false;
  NO_WRITTEN_CHECK: false;
  FAILED_BEATS: true;

type
  ring_t: 0..RINGS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..2*TAGS-1;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  shape_t: 0..SHAPES-1;
  half_t: 0..1;
  chunk_t: -1..4;
  beat_t: 0..3;
  beat_count_t: 0..4;
  read_t: 0..2;
  read_count_t: 0..3;
  credit_t: 0..FRAME_CREDITS;
  queue_count_t: 0..QUEUE_DEPTH;
  drr_count_t: 0..6;
  enable_phase_t: enum { ENABLED, DISABLED, REENABLED };
  readahead_t: enum { RA_NONE, RA_WAITING, RA_DONE };

  data_t: record
    ring: ring_t;
    frame: frame_t;
    chunk: chunk_t;
  end;

  tag_entry_t: record
    busy: boolean;
    ring: ring_t;
    frame: frame_t;
    read: read_t;
    received: array [half_t] of boolean;
    failed: boolean;
    done: boolean;
  end;

  read_entry_t: record
    pending: array [half_t] of boolean;
    ring: ring_t;
    frame: frame_t;
    read: read_t;
    first_chunk: chunk_t;
  end;

  split_t: record
    active: boolean;
    frame: frame_t;
    read: read_t;
  end;

  release_t: record
    frame: frame_count_t;
    beat: beat_t;
    residual: data_t;
    readahead: readahead_t;
    failed: boolean;
    credit_frame: frame_count_t;
    credit_beat: beat_t;
  end;

var
  -- descriptor engine
  sent: array [ring_t] of frame_count_t;
  frame_credit: array [ring_t] of credit_t;

  -- slice
  enable_phase: enable_phase_t;
  queue_count: array [ring_t] of queue_count_t;
  dequeued: array [ring_t] of frame_count_t;
  shape: array [ring_t] of array [frame_t] of shape_t;
  split: array [ring_t] of split_t;
  tags: array [tag_t] of tag_entry_t;
  written: array [slot_t] of boolean;
  slot: array [slot_t] of data_t;
  release: array [ring_t] of release_t;

  -- deficit round robin and fabric
  beat_credit: array [ring_t] of drr_count_t;
  readahead_request: array [ring_t] of 0..1;
  error_spent: boolean;
  fabric: array [tag_t] of read_entry_t;

  -- expected frame error
  expected_error: array [ring_t] of array [frame_t] of boolean;

-- frame shapes
-- shape: start half, offset within 32 bytes nonzero, chunks, beats (example address and length)
--   0: half 0, aligned,   1 chunk,  1 beat   (0x00, 32; beat 1 of the read unneeded)
--   1: half 1, aligned,   1 chunk,  1 beat   (0x20, 32; beat 0 unneeded)
--   2: half 1, unaligned, 2 chunks, 1 beat   (0x30, 32; two reads, outer beats unneeded)
--   3: half 0, unaligned, 2 chunks, 2 beats  (0x10, 40; last beat from the residual alone)
--   4: half 1, unaligned, 4 chunks, 3 beats  (0x30, 96; three reads)
--   5: half 0, aligned,   3 chunks, 3 beats  (0x00, 96; two reads)
function shape_allowed(r: ring_t; s: shape_t): boolean;
var first: boolean;
begin
  first := s = 0 | s = 2 | s = 4;
  return (r = 0) = (first != SWAP_SHAPES);
end;

function start_half(s: shape_t): half_t;
begin
  if s = 1 | s = 2 | s = 4 then return 1; endif;
  return 0;
end;

function unaligned(s: shape_t): boolean;
begin
  return s = 2 | s = 3 | s = 4;
end;

function chunks(s: shape_t): beat_count_t;
begin
  switch s
    case 0, 1: return 1;
    case 2, 3: return 2;
    case 5: return 3;
  else return 4;
  endswitch;
end;

function beats(s: shape_t): beat_count_t;
begin
  switch s
    case 0, 1, 2: return 1;
    case 3: return 2;
  else return 3;
  endswitch;
end;

function reads(s: shape_t): read_count_t;
begin
  return (start_half(s) + chunks(s) + 1) / 2;
end;

function chunk_of(s: shape_t; r: read_t; h: half_t): chunk_t;
begin
  return 2 * r + h - start_half(s);
end;

function half_needed(s: shape_t; r: read_t; h: half_t): boolean;
begin
  return chunk_of(s, r, h) >= 0 & chunk_of(s, r, h) < chunks(s);
end;

function last_half(s: shape_t; r: read_t): half_t;
begin
  if half_needed(s, r, 1) then return 1; endif;
  return 0;
end;

-- Chunk that a grant of beat b reads from the SRAM, -1 for none
function grant_chunk(s: shape_t; b: beat_t): chunk_t;
begin
  if !unaligned(s) then return b; endif;
  if b + 1 < chunks(s) then return b + 1; endif;
  return -1;
end;

function holds_tag(r: ring_t): boolean;
begin
  for t: tag_t do
    if tags[t].busy & tags[t].ring = r then return true; endif;
  endfor;
  return false;
end;

function ring_enabled(r: ring_t): boolean;
begin
  return r != 0 | enable_phase != DISABLED;
end;

function free_tags(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !tags[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free(): tag_t;
begin
  for t: tag_t do
    if !tags[t].busy then return t; endif;
  endfor;
  error "no free tag";
end;

-- Tag reservation: the free tags left must cover every other ring that waits without a tag
function may_take_tag(r: ring_t): boolean;
var waiting: 0..RINGS;
begin
  if free_tags() = 0 then return false; endif;
  waiting := 0;
  for o: ring_t do
    if o != r & !holds_tag(o) & (split[o].active | (ring_enabled(o) & queue_count[o] > 0)) then
      waiting := waiting + 1;
    endif;
  endfor;
  return free_tags() - 1 >= waiting;
end;

-- Tag holding chunk c of frame f of ring r, or -1 when not linked
function chunk_tag(r: ring_t; f: frame_t; c: chunk_t): -1..TAGS-1;
var s: shape_t;
begin
  s := shape[r][f];
  for t: tag_t do
    if tags[t].busy & tags[t].ring = r & tags[t].frame = f & tags[t].read = (start_half(s) + c) / 2 then
      return t;
    endif;
  endfor;
  return -1;
end;

-- A read of the tag's last needed half waits for both beats, so that the tag's error is final
function chunk_ready(r: ring_t; f: frame_t; c: chunk_t): boolean;
var t: -1..TAGS-1; h: half_t; s: shape_t;
begin
  s := shape[r][f];
  t := chunk_tag(r, f, c);
  if t = -1 then return false; endif;
  h := (start_half(s) + c) % 2;
  if !written[2 * t + h] & !NO_WRITTEN_CHECK then return false; endif;
  if !NAIVE_CREDIT & h = last_half(s, tags[t].read) then
    return tags[t].received[0] & tags[t].received[1];
  endif;
  return true;
end;

-- Read one chunk's slot for the release, finishing its tag on the last needed half
function read_chunk(r: ring_t; f: frame_t; c: chunk_t): data_t;
var t: -1..TAGS-1; h: half_t; s: shape_t;
begin
  s := shape[r][f];
  t := chunk_tag(r, f, c);
  assert t != -1 "release read of an unlinked chunk";
  h := (start_half(s) + c) % 2;
  assert written[2 * t + h] "release read of an unwritten slot";
  assert !tags[t].done "release read of a finished tag";
  if h = last_half(s, tags[t].read) then
    tags[t].done := true;
    release[r].failed := release[r].failed | tags[t].failed;
  endif;
  return slot[2 * t + h];
end;

function frames_of(r: ring_t): frame_count_t;
begin
  if r = 0 then return FRAMES; endif;
  return RING1_FRAMES;
end;

function all_done(): boolean;
begin
  for r: ring_t do
    if release[r].frame != frames_of(r) then return false; endif;
  endfor;
  for t: tag_t do
    if tags[t].busy | fabric[t].pending[0] | fabric[t].pending[1] then return false; endif;
  endfor;
  return true;
end;

procedure free_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].busy := false;
end;

procedure finish_frame(r: ring_t);
var f: frame_t;
begin
  f := release[r].frame;
  undefine shape[r][f];
  undefine expected_error[r][f];
  undefine release[r].residual;
  release[r].frame := release[r].frame + 1;
  release[r].beat := 0;
  release[r].readahead := RA_NONE;
  release[r].failed := false;
end;

-- descriptor engine: frame request against a credit
ruleset r: ring_t; s: shape_t do
  rule "frame request"
    sent[r] < frames_of(r) & frame_credit[r] > 0 & shape_allowed(r, s)
  ==>
  begin
    assert queue_count[r] < QUEUE_DEPTH "frame request with a full frame queue";
    shape[r][sent[r]] := s;
    expected_error[r][sent[r]] := false;
    sent[r] := sent[r] + 1;
    frame_credit[r] := frame_credit[r] - 1;
    queue_count[r] := queue_count[r] + 1;
  end;
endruleset;

-- ring enable register, ring 0 disabled once and enabled again
rule "disable ring 0"
  enable_phase = ENABLED
==>
begin
  enable_phase := DISABLED;
end;

rule "enable ring 0"
  enable_phase = DISABLED
==>
begin
  enable_phase := REENABLED;
end;

-- frame queue head into the split state
ruleset r: ring_t do
  rule "dequeue frame"
    queue_count[r] > 0 & !split[r].active & ring_enabled(r)
  ==>
  begin
    queue_count[r] := queue_count[r] - 1;
    split[r].active := true;
    split[r].frame := dequeued[r];
    split[r].read := 0;
    dequeued[r] := dequeued[r] + 1;
    assert frame_credit[r] < FRAME_CREDITS "frame credit beyond the initial two";
    frame_credit[r] := frame_credit[r] + 1;
  end;
endruleset;

-- splitter: one read request with a new tag
ruleset r: ring_t do
  rule "read request"
    split[r].active & may_take_tag(r)
  ==>
  var t: tag_t; s: shape_t;
  begin
    t := lowest_free();
    s := shape[r][split[r].frame];
    assert !fabric[t].pending[0] & !fabric[t].pending[1] "tag reused while its read is outstanding";
    tags[t].busy := true;
    tags[t].ring := r;
    tags[t].frame := split[r].frame;
    tags[t].read := split[r].read;
    tags[t].received[0] := false;
    tags[t].received[1] := false;
    tags[t].failed := false;
    tags[t].done := false;
    written[2 * t] := false;
    written[2 * t + 1] := false;
    undefine slot[2 * t];
    undefine slot[2 * t + 1];
    fabric[t].pending[0] := true;
    fabric[t].pending[1] := true;
    fabric[t].ring := r;
    fabric[t].frame := split[r].frame;
    fabric[t].read := split[r].read;
    fabric[t].first_chunk := chunk_of(s, split[r].read, 0);
    if split[r].read + 1 = reads(s) then
      undefine split[r];
      split[r].active := false;
    else
      split[r].read := split[r].read + 1;
    endif;
  end;
endruleset;

-- fabric: completion beat of any outstanding read, in any order
ruleset t: tag_t; h: half_t; e: boolean do
  rule "completion"
    fabric[t].pending[h] & (!e | (FAILED_BEATS & !error_spent))
  ==>
  var d: data_t;
  begin
    assert tags[t].busy "completion for a free tag";
    assert !tags[t].received[h] "second completion for one beat";
    assert !written[2 * t + h] "slot written twice in one allocation";
    d.ring := fabric[t].ring;
    d.frame := fabric[t].frame;
    d.chunk := fabric[t].first_chunk + h;
    slot[2 * t + h] := d;
    written[2 * t + h] := true;
    tags[t].received[h] := true;
    tags[t].failed := tags[t].failed | e;
    if e then
      assert d.frame >= release[d.ring].frame "failed beat arrives after its frame's TLAST";
      expected_error[d.ring][d.frame] := true;
      error_spent := true;
    endif;
    fabric[t].pending[h] := false;
    if !fabric[t].pending[0] & !fabric[t].pending[1] then
      undefine fabric[t];
      fabric[t].pending[0] := false;
      fabric[t].pending[1] := false;
    endif;
  end;
endruleset;

-- release pointer: read-ahead of an unaligned frame raises its request
ruleset r: ring_t do
  rule "read-ahead request"
    release[r].frame < dequeued[r] & release[r].beat = 0 & release[r].readahead = RA_NONE
    & unaligned(shape[r][release[r].frame]) & chunk_ready(r, release[r].frame, 0)
  ==>
  begin
    release[r].readahead := RA_WAITING;
    readahead_request[r] := 1;
  end;
endruleset;

-- deficit round robin leaves a free read cycle, the slice loads the residual
ruleset r: ring_t do
  rule "read-ahead"
    readahead_request[r] = 1
  ==>
  begin
    assert release[r].readahead = RA_WAITING "read-ahead cycle with no read-ahead waiting";
    readahead_request[r] := 0;
    release[r].residual := read_chunk(r, release[r].frame, 0);
    release[r].readahead := RA_DONE;
  end;
endruleset;

-- credit walk: one beat credit to the deficit round robin
ruleset r: ring_t do
  rule "beat credit"
    release[r].credit_frame < dequeued[r]
    & (!unaligned(shape[r][release[r].credit_frame]) | release[r].credit_beat != 0
       | (release[r].credit_frame = release[r].frame & release[r].readahead = RA_DONE))
    & (grant_chunk(shape[r][release[r].credit_frame], release[r].credit_beat) = -1
       | chunk_ready(r, release[r].credit_frame,
                     grant_chunk(shape[r][release[r].credit_frame], release[r].credit_beat)))
  ==>
  begin
    beat_credit[r] := beat_credit[r] + 1;
    if release[r].credit_beat + 1 = beats(shape[r][release[r].credit_frame]) then
      release[r].credit_beat := 0;
      release[r].credit_frame := release[r].credit_frame + 1;
    else
      release[r].credit_beat := release[r].credit_beat + 1;
    endif;
  end;
endruleset;

-- grant of one beat, released through the aligner
ruleset r: ring_t do
  rule "grant"
    beat_credit[r] > 0
  ==>
  var f: frame_t; s: shape_t; b: beat_t; c: chunk_t; fresh: data_t; last: boolean;
  begin
    beat_credit[r] := beat_credit[r] - 1;
    assert release[r].frame < dequeued[r] "grant with no frame to release";
    f := release[r].frame;
    s := shape[r][f];
    b := release[r].beat;
    c := grant_chunk(s, b);
    if unaligned(s) then
      assert release[r].readahead = RA_DONE "grant of an unaligned frame before its read-ahead";
      assert release[r].residual.ring = r & release[r].residual.frame = f & release[r].residual.chunk = b
        "released beat holds the wrong leading bytes";
      if c != -1 then
        fresh := read_chunk(r, f, c);
        assert fresh.ring = r & fresh.frame = f & fresh.chunk = b + 1 "released beat holds the wrong trailing bytes";
        release[r].residual := fresh;
      else
        assert b + 1 >= chunks(s) "beat without trailing bytes before the frame end";
      endif;
    else
      fresh := read_chunk(r, f, c);
      assert fresh.ring = r & fresh.frame = f & fresh.chunk = b "released beat holds the wrong bytes";
    endif;
    last := b + 1 = beats(s);
    if last then
      assert release[r].failed = expected_error[r][f] "TUSER differs from the frame's read responses";
      finish_frame(r);
    else
      release[r].beat := b + 1;
    endif;
  end;
endruleset;

-- tag return to the pool
ruleset t: tag_t do
  rule "tag return"
    tags[t].busy & tags[t].done & (EARLY_FREE | (tags[t].received[0] & tags[t].received[1]))
  ==>
  begin
    free_tag(t);
  end;
endruleset;

rule "idle after the last frame"
  all_done()
==>
begin
end;

startstate
begin
  for r: ring_t do
    sent[r] := 0;
    frame_credit[r] := FRAME_CREDITS;
    queue_count[r] := 0;
    dequeued[r] := 0;
    undefine shape[r];
    undefine expected_error[r];
    undefine split[r];
    split[r].active := false;
    undefine release[r];
    release[r].frame := 0;
    release[r].beat := 0;
    release[r].readahead := RA_NONE;
    release[r].failed := false;
    release[r].credit_frame := 0;
    release[r].credit_beat := 0;
    beat_credit[r] := 0;
    readahead_request[r] := 0;
  endfor;
  enable_phase := ENABLED;
  error_spent := false;
  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine fabric[t];
    fabric[t].pending[0] := false;
    fabric[t].pending[1] := false;
  endfor;
  for p: slot_t do
    written[p] := false;
    undefine slot[p];
  endfor;
end;

-- properties
invariant "a busy tag owns its outstanding read"
  forall t: tag_t do
    (fabric[t].pending[0] | fabric[t].pending[1]) ->
      (tags[t].busy & tags[t].ring = fabric[t].ring & tags[t].frame = fabric[t].frame & tags[t].read = fabric[t].read)
  endforall;

invariant "beat credits never pass the frames split"
  forall r: ring_t do release[r].credit_frame <= dequeued[r] endforall;
