-- Enschede-ROB slice release pipeline, cycle by cycle

const
  RINGS: 2;
  TAGS: 3;
  FRAMES: 2;
  RING1_FRAMES: 1;
  SHAPES: 6;
  -- Fault switches for run_models.sh, false in the model of the design
  NAIVE_CREDIT: false;
  EARLY_BEAT_CREDIT: false;
  -- Each run takes one set of start frames, see start_allowed
  SHAPE_SET: 0;

type
  ring_t: 0..RINGS-1;
  ring_choice_t: 0..RINGS;
  tag_t: 0..TAGS-1;
  slot_t: 0..2*TAGS-1;
  slot_choice_t: 0..2*TAGS;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  shape_t: 0..SHAPES-1;
  half_t: 0..1;
  chunk_t: -1..4;
  beat_t: 0..3;
  beat_count_t: 0..4;
  read_t: 0..2;
  read_count_t: 0..3;
  credit_count_t: 0..4;
  readahead_t: enum { RA_NONE, RA_WAITING, RA_DONE };
  read_kind_t: enum { READ_NONE, READ_BEAT, READ_AHEAD };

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
    first_chunk: chunk_t;
  end;

  split_t: record
    active: boolean;
    frame: frame_t;
    read: read_t;
  end;

  pointer_t: record
    frame: frame_count_t;
    beat: beat_t;
  end;

  grant_register_t: record
    valid: boolean;
    ring: ring_t;
  end;

  read_register_t: record
    kind: read_kind_t;
    ring: ring_t;
    frame: frame_t;
    beat: beat_t;
    has_slot: boolean;
    data: data_t;
  end;

  aligner_register_t: record
    valid: boolean;
    ring: ring_t;
    lead: data_t;
    trail: data_t;
    has_trail: boolean;
    last: boolean;
    failed: boolean;
  end;

  completion_register_t: record
    valid: boolean;
    tag: tag_t;
    half: half_t;
    failed: boolean;
    data: data_t;
  end;

var
  shape: array [ring_t] of array [frame_t] of shape_t;
  dequeued: array [ring_t] of frame_count_t;
  split: array [ring_t] of split_t;
  split_pointer: ring_t;
  tags: array [tag_t] of tag_entry_t;
  written: array [slot_t] of boolean;
  slot: array [slot_t] of data_t;
  fabric: array [tag_t] of read_entry_t;
  completion: completion_register_t;

  release: array [ring_t] of pointer_t;
  credit: array [ring_t] of pointer_t;
  readahead: array [ring_t] of readahead_t;
  residual: array [ring_t] of data_t;
  frame_failed: array [ring_t] of boolean;
  crd_beat: array [ring_t] of boolean;
  crd_readahead: boolean;

  grant_port: grant_register_t;
  read_address: read_register_t;
  aligner: aligner_register_t;

  drr_credit: array [ring_t] of credit_count_t;
  drr_gap: 0..RINGS;

  released: array [ring_t] of pointer_t;
  expected_error: array [ring_t] of array [frame_t] of boolean;
  error_spent: boolean;

-- frame shapes, as in the message model
--   0: half 0, aligned,   1 chunk,  1 beat   (0x00, 32)
--   1: half 1, aligned,   1 chunk,  1 beat   (0x20, 32)
--   2: half 1, unaligned, 2 chunks, 1 beat   (0x30, 32)
--   3: half 0, unaligned, 2 chunks, 2 beats  (0x10, 40)
--   4: half 1, unaligned, 4 chunks, 3 beats  (0x30, 96)
--   5: half 0, aligned,   3 chunks, 3 beats  (0x00, 96)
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

function last_half(s: shape_t; r: read_t): half_t;
begin
  if chunk_of(s, r, 1) < chunks(s) then return 1; endif;
  return 0;
end;

function grant_chunk(s: shape_t; b: beat_t): chunk_t;
begin
  if !unaligned(s) then return b; endif;
  if b + 1 < chunks(s) then return b + 1; endif;
  return -1;
end;

-- Start frames: ring 0 sends two frames, ring 1 one frame
function start_allowed(a: shape_t; b: shape_t; d: shape_t): boolean;
begin
  if SHAPE_SET = 0 then
    return (a = 2 | a = 3 | a = 4) & (d = 1 | d = 3 | d = 5);
  endif;
  return (a = 0 | a = 1 | a = 5) & (d = 0 | d = 2 | d = 4);
end;

function frames_of(r: ring_t): frame_count_t;
begin
  if r = 0 then return FRAMES; endif;
  return RING1_FRAMES;
end;

function holds_tag(r: ring_t): boolean;
begin
  for t: tag_t do
    if tags[t].busy & tags[t].ring = r then return true; endif;
  endfor;
  return false;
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

function may_take_tag(r: ring_t): boolean;
var waiting: 0..RINGS;
begin
  if free_tags() = 0 then return false; endif;
  waiting := 0;
  for o: ring_t do
    if o != r & !holds_tag(o) & (split[o].active | dequeued[o] < frames_of(o)) then
      waiting := waiting + 1;
    endif;
  endfor;
  return free_tags() - 1 >= waiting;
end;

function chunk_tag(r: ring_t; f: frame_t; c: chunk_t): -1..TAGS-1;
begin
  for t: tag_t do
    if tags[t].busy & tags[t].ring = r & tags[t].frame = f & tags[t].read = (start_half(shape[r][f]) + c) / 2 then
      return t;
    endif;
  endfor;
  return -1;
end;

function chunk_slot(r: ring_t; f: frame_t; c: chunk_t): slot_t;
var t: -1..TAGS-1;
begin
  t := chunk_tag(r, f, c);
  assert t != -1 "slot lookup of an unlinked chunk";
  return 2 * t + (start_half(shape[r][f]) + c) % 2;
end;

-- Written and linked, and both beats in when this read finishes the tag
function chunk_ready(r: ring_t; f: frame_t; c: chunk_t): boolean;
var t: -1..TAGS-1; h: half_t;
begin
  t := chunk_tag(r, f, c);
  if t = -1 then return false; endif;
  h := (start_half(shape[r][f]) + c) % 2;
  if !written[2 * t + h] then return false; endif;
  if h = last_half(shape[r][f], tags[t].read) & !NAIVE_CREDIT then
    return tags[t].received[0] & tags[t].received[1];
  endif;
  return true;
end;

function beat_creditable(r: ring_t): boolean;
var f: frame_t; s: shape_t; b: beat_t;
begin
  if credit[r].frame >= dequeued[r] then return false; endif;
  f := credit[r].frame;
  s := shape[r][f];
  b := credit[r].beat;
  if unaligned(s) & b = 0 & !(release[r].frame = f & readahead[r] = RA_DONE) & !EARLY_BEAT_CREDIT then
    return false;
  endif;
  if grant_chunk(s, b) = -1 then return true; endif;
  return chunk_ready(r, f, grant_chunk(s, b));
end;

function all_done(): boolean;
begin
  for r: ring_t do
    if released[r].frame != frames_of(r) then return false; endif;
  endfor;
  for t: tag_t do
    if tags[t].busy | fabric[t].pending[0] | fabric[t].pending[1] then return false; endif;
  endfor;
  return true;
end;

-- Read one slot for a grant or read-ahead, finishing its tag on the last needed half
procedure consume(r: ring_t; f: frame_t; c: chunk_t);
var t: -1..TAGS-1; h: half_t;
begin
  t := chunk_tag(r, f, c);
  h := (start_half(shape[r][f]) + c) % 2;
  assert written[2 * t + h] "SRAM read of an unwritten slot";
  assert !tags[t].done "SRAM read of a finished tag";
  if h = last_half(shape[r][f], tags[t].read) then
    tags[t].done := true;
    frame_failed[r] := frame_failed[r] | tags[t].failed;
  endif;
end;

-- Check one beat at the release port register
procedure check_release(a: aligner_register_t);
var r: ring_t; f: frame_t; b: beat_t; s: shape_t;
begin
  r := a.ring;
  f := released[r].frame;
  b := released[r].beat;
  s := shape[r][f];
  assert a.lead.ring = r & a.lead.frame = f & a.lead.chunk = b "released beat holds the wrong leading bytes";
  if unaligned(s) & b + 1 < chunks(s) then
    assert a.has_trail & a.trail.ring = r & a.trail.frame = f & a.trail.chunk = b + 1
      "released beat holds the wrong trailing bytes";
  endif;
  assert a.last = (b + 1 = beats(s)) "TLAST on the wrong beat";
  if a.last then
    assert a.failed = expected_error[r][f] "TUSER differs from the frame's read responses";
    released[r].frame := f + 1;
    released[r].beat := 0;
  else
    assert !a.failed "TUSER on a beat without TLAST";
    released[r].beat := b + 1;
  endif;
end;

-- One clock edge. c is the completion beat put on cpl_* (slot 2*tag + beat, 2*TAGS for none),
-- e its RRESP, g the ring that the deficit round robin puts on gnt_* (RINGS for none).
ruleset c: slot_choice_t; e: boolean; g: ring_choice_t do
  rule "clock"
    (c = 2 * TAGS | fabric[c / 2].pending[c % 2])
    & (!e | (c != 2 * TAGS & !error_spent))
    & (g = RINGS | (drr_credit[g] > 0 & drr_gap = 0))
    & (g != RINGS | drr_gap > 0 | forall r: ring_t do drr_credit[r] = 0 endforall)
    & !all_done()
  ==>
  var
    old_grant: grant_register_t;
    old_read: read_register_t;
    old_aligner: aligner_register_t;
    old_completion: completion_register_t;
    old_crd: array [ring_t] of boolean;
    old_crd_readahead: boolean;
    next_read: read_register_t;
    next_aligner: aligner_register_t;
    new_credit: array [ring_t] of boolean;
    raise_readahead: boolean;
    f: frame_t; s: shape_t; b: beat_t; k: chunk_t; t: tag_t; p: slot_t; r: ring_t; found: boolean;
  begin
    old_grant := grant_port;
    old_read := read_address;
    old_aligner := aligner;
    old_completion := completion;
    old_crd := crd_beat;
    old_crd_readahead := crd_readahead;

    -- release port register
    if old_aligner.valid then
      check_release(old_aligner);
    endif;

    -- aligner register
    undefine next_aligner;
    next_aligner.valid := false;
    if old_read.kind = READ_AHEAD then
      residual[old_read.ring] := old_read.data;
      readahead[old_read.ring] := RA_DONE;
    elsif old_read.kind = READ_BEAT then
      r := old_read.ring;
      s := shape[r][old_read.frame];
      next_aligner.valid := true;
      next_aligner.ring := r;
      next_aligner.has_trail := false;
      if unaligned(s) then
        next_aligner.lead := residual[r];
        if old_read.has_slot then
          next_aligner.trail := old_read.data;
          next_aligner.has_trail := true;
          residual[r] := old_read.data;
        endif;
      else
        next_aligner.lead := old_read.data;
      endif;
      next_aligner.last := old_read.beat + 1 = beats(s);
      next_aligner.failed := next_aligner.last & frame_failed[r];
      if next_aligner.last then
        frame_failed[r] := false;
        undefine residual[r];
      endif;
    endif;

    -- read address register: the granted beat, else a waiting read-ahead
    undefine next_read;
    next_read.kind := READ_NONE;
    if old_grant.valid then
      r := old_grant.ring;
      f := release[r].frame;
      s := shape[r][f];
      b := release[r].beat;
      assert f < dequeued[r] "grant with no frame to release";
      next_read.kind := READ_BEAT;
      next_read.ring := r;
      next_read.frame := f;
      next_read.beat := b;
      k := grant_chunk(s, b);
      next_read.has_slot := k != -1;
      if k != -1 then
        p := chunk_slot(r, f, k);
        next_read.data := slot[p];
        consume(r, f, k);
      endif;
      if b + 1 = beats(s) then
        release[r].frame := f + 1;
        release[r].beat := 0;
        readahead[r] := RA_NONE;
      else
        release[r].beat := b + 1;
      endif;
    else
      found := false;
      for q: ring_t do
        if !found & readahead[q] = RA_WAITING then
          found := true;
          next_read.kind := READ_AHEAD;
          next_read.ring := q;
          next_read.frame := release[q].frame;
          next_read.has_slot := true;
          p := chunk_slot(q, release[q].frame, 0);
          next_read.data := slot[p];
          consume(q, release[q].frame, 0);
        endif;
      endfor;
    endif;

    -- read-ahead becomes waiting once the previous frame has left the aligner
    raise_readahead := false;
    for q: ring_t do
      if readahead[q] = RA_NONE & release[q].frame < dequeued[q] & release[q].beat = 0
         & unaligned(shape[q][release[q].frame])
         & !(old_grant.valid & old_grant.ring = q) & !(old_read.kind != READ_NONE & old_read.ring = q)
         & chunk_ready(q, release[q].frame, 0) then
        readahead[q] := RA_WAITING;
        raise_readahead := true;
      endif;
    endfor;

    -- credit walk, one beat credit per ring
    for q: ring_t do
      new_credit[q] := false;
      if beat_creditable(q) then
        new_credit[q] := true;
        if credit[q].beat + 1 = beats(shape[q][credit[q].frame]) then
          credit[q].frame := credit[q].frame + 1;
          credit[q].beat := 0;
        else
          credit[q].beat := credit[q].beat + 1;
        endif;
      endif;
    endfor;

    -- completion write into the SRAM
    if old_completion.valid then
      t := old_completion.tag;
      p := 2 * t + old_completion.half;
      assert tags[t].busy "completion for a free tag";
      assert !written[p] "slot written twice in one allocation";
      slot[p] := old_completion.data;
      written[p] := true;
      tags[t].received[old_completion.half] := true;
      tags[t].failed := tags[t].failed | old_completion.failed;
    endif;

    -- tag return
    for q: tag_t do
      if tags[q].busy & tags[q].done & tags[q].received[0] & tags[q].received[1] then
        undefine tags[q];
        tags[q].busy := false;
      endif;
    endfor;

    -- splitter: frame into split, then one read request
    for q: ring_t do
      if !split[q].active & dequeued[q] < frames_of(q) then
        split[q].active := true;
        split[q].frame := dequeued[q];
        split[q].read := 0;
        dequeued[q] := dequeued[q] + 1;
      endif;
    endfor;
    found := false;
    for step: ring_t do
      r := (split_pointer + step) % RINGS;
      if !found & split[r].active & may_take_tag(r) then
        found := true;
        t := 0;
        while tags[t].busy do t := t + 1; endwhile;
        assert !fabric[t].pending[0] & !fabric[t].pending[1] "tag reused while its read is outstanding";
        s := shape[r][split[r].frame];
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
        fabric[t].first_chunk := chunk_of(s, split[r].read, 0);
        if split[r].read + 1 = reads(s) then
          undefine split[r];
          split[r].active := false;
        else
          split[r].read := split[r].read + 1;
        endif;
        split_pointer := (r + 1) % RINGS;
      endif;
    endfor;

    -- completion port register from the fabric
    undefine completion;
    completion.valid := false;
    if c != 2 * TAGS then
      t := c / 2;
      completion.valid := true;
      completion.tag := t;
      completion.half := c % 2;
      completion.failed := e;
      completion.data.ring := fabric[t].ring;
      completion.data.frame := fabric[t].frame;
      completion.data.chunk := fabric[t].first_chunk + c % 2;
      if e then
        assert fabric[t].frame >= released[fabric[t].ring].frame "failed beat arrives after its frame's TLAST";
        expected_error[fabric[t].ring][fabric[t].frame] := true;
        error_spent := true;
      endif;
      fabric[t].pending[c % 2] := false;
      if !fabric[t].pending[0] & !fabric[t].pending[1] then
        undefine fabric[t];
        fabric[t].pending[0] := false;
        fabric[t].pending[1] := false;
      endif;
    endif;

    -- deficit round robin: grant port register, credits and read-ahead gaps
    undefine grant_port;
    grant_port.valid := false;
    if g != RINGS then
      grant_port.valid := true;
      grant_port.ring := g;
      drr_credit[g] := drr_credit[g] - 1;
    elsif drr_gap > 0 then
      drr_gap := drr_gap - 1;
    endif;
    for q: ring_t do
      if old_crd[q] then drr_credit[q] := drr_credit[q] + 1; endif;
    endfor;
    if old_crd_readahead then drr_gap := drr_gap + 1; endif;

    read_address := next_read;
    aligner := next_aligner;
    crd_beat := new_credit;
    crd_readahead := raise_readahead;
  end;
endruleset;

rule "idle after the last frame"
  all_done()
==>
begin
end;

ruleset a: shape_t; b: shape_t; d: shape_t do
  startstate
  begin
    if !start_allowed(a, b, d) then
      -- Repeat one allowed start state for the other shape choices
      a := 4 - 4 * SHAPE_SET;
      b := 2;
      d := 3 - SHAPE_SET;
    endif;
    undefine shape;
    shape[0][0] := a;
    shape[0][1] := b;
    shape[1][0] := d;
    for r: ring_t do
      dequeued[r] := 0;
      undefine split[r];
      split[r].active := false;
      release[r].frame := 0;
      release[r].beat := 0;
      credit[r].frame := 0;
      credit[r].beat := 0;
      readahead[r] := RA_NONE;
      undefine residual[r];
      frame_failed[r] := false;
      crd_beat[r] := false;
      drr_credit[r] := 0;
      released[r].frame := 0;
      released[r].beat := 0;
      for f: frame_t do expected_error[r][f] := false; endfor;
    endfor;
    split_pointer := 0;
    crd_readahead := false;
    drr_gap := 0;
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
    undefine completion;
    completion.valid := false;
    undefine grant_port;
    grant_port.valid := false;
    undefine read_address;
    read_address.kind := READ_NONE;
    undefine aligner;
    aligner.valid := false;
  end;
endruleset;

invariant "a busy tag owns its outstanding read"
  forall t: tag_t do
    (fabric[t].pending[0] | fabric[t].pending[1]) ->
      (tags[t].busy & tags[t].ring = fabric[t].ring & tags[t].frame = fabric[t].frame)
  endforall;

liveness "every frame is released and every tag returned"
  all_done();
