-- Slot control and ROB schedule

const
  STACKS : 2;
  SLOTS : 3;
  ROWS : 8;
  TILES : 6;
  BLOCKS : 2;

  -- Set nonzero (make model-fault FAULT=n) to run a known-bad variant of one rule.
  -- 1 compares the slots with head + 1 instead of the head.
  -- 2 releases a slot when its last row read is first tried, not when it issues.
  -- 3 lets the next vector keep its match in a start cycle.
  FAULT : 0;

type
  stack_t : 0..STACKS-1;
  slot_t : 0..SLOTS-1;
  seq_t : 0..TILES-1;
  head_t : 0..TILES;
  row_t : 0..ROWS-1;
  beat_t : 0..ROWS+3;
  group_t : 0..1;
  word_t : 0..ROWS/2;
  block_t : 0..BLOCKS-1;

  -- Word 0 of each group is a scale word, word 1 + r/2 holds row r.
  -- The writer, scale_seen and rows_read fields are checks, not design state.
  entry_t : record
    held : boolean;
    written : boolean;
    valid : boolean;
    seq : seq_t;
    writer : array [group_t] of array [word_t] of seq_t;
    scale_seen : array [group_t] of boolean;
    rows_read : 0..ROWS;
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
  end;

  queue_t : record
    seq : array [0..TILES-1] of seq_t;
    count : 0..TILES;
  end;

var
  entry : array [slot_t] of entry_t;

  receiving : boolean;
  in_slot : slot_t;
  in_beat : beat_t;
  in_seq : seq_t;

  head : head_t;
  block : block_t;
  next : stage_t;
  scale_read : array [group_t] of boolean;

  busy : boolean;
  current : slot_t;
  row : row_t;
  waited : boolean;

  release : stage_t;
  manager : stage_t;
  pins : stage_t;
  credit : array [slot_t] of boolean;

  queue : array [stack_t] of queue_t;
  generated : head_t;
  running : boolean;
  last_read : stage_t;

function owner(k : slot_t) : stack_t;
begin
  return k % STACKS;
end;

function job_done() : boolean;
begin
  return running & head = TILES & !busy;
end;

procedure clear_entry(k : slot_t);
begin
  entry[k].held := false;
  entry[k].written := false;
  entry[k].valid := false;
  undefine entry[k].seq;
  undefine entry[k].writer;
  entry[k].scale_seen[0] := false;
  entry[k].scale_seen[1] := false;
  entry[k].rows_read := 0;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
end;

procedure set_stage(var stage : stage_t; k : slot_t);
begin
  stage.valid := true;
  stage.slot := k;
end;

startstate "reset ends"
begin
  for k : slot_t do
    clear_entry(k);
    credit[k] := true;
  end;
  receiving := false;
  undefine in_slot;
  undefine in_beat;
  undefine in_seq;
  head := 0;
  block := 0;
  clear_stage(next);
  scale_read[0] := false;
  scale_read[1] := false;
  busy := false;
  undefine current;
  undefine row;
  waited := false;
  clear_stage(release);
  clear_stage(manager);
  clear_stage(pins);
  clear_stage(last_read);
  for p : stack_t do
    undefine queue[p].seq;
    queue[p].count := 0;
  end;
  generated := 0;
  running := false;
end;

-- Start a job

rule "job start"
  !running | job_done()
==>
begin
  for k : slot_t do
    assert !entry[k].held "job start with a tile in the ROB";
  end;
  head := 0;
  block := 0;
  generated := 0;
  running := true;
end;

-- Queue this slice's tiles, each stack's numbers in increasing order

ruleset p : stack_t do
  rule "queue tile"
    running
    & generated < TILES
    & queue[p].count < TILES
  ==>
  begin
    queue[p].seq[queue[p].count] := generated;
    queue[p].count := queue[p].count + 1;
    generated := generated + 1;
  end;
end;

-- Let a stack begin a tile on a credit it holds

function can_begin(sender : 0..STACKS; k : slot_t; gap : boolean) : boolean;
begin
  if gap then
    return receiving & sender = STACKS & k = 0;
  end;
  if sender = STACKS then
    return k = 0;
  end;
  return !receiving & owner(k) = sender & credit[k] & queue[sender].count > 0;
end;

-- Run one clock cycle
-- sender = STACKS is a cycle in which no new tile begins at the input, and
-- gap a cycle without a beat inside a tile.
-- Group value 2 stands for no access.

ruleset sender : 0..STACKS; k : slot_t; gap : boolean; act_ready : boolean; res_ready : boolean do
  rule "cycle"
    can_begin(sender, k, gap)
  ==>
  var
    writing : boolean;
    beat : beat_t;
    wslot : slot_t;
    wseq : seq_t;
    write_group : 0..2;
    start : boolean;
    reading : boolean;
    rslot : slot_t;
    rrow : row_t;
    read_group : 0..2;
    last_issued : boolean;
    last_tried : boolean;
    prefetch : array [group_t] of boolean;
    matches : 0..SLOTS;
    match_slot : slot_t;
    compare : 0..TILES+1;
  begin
    -- Pick the input beat of this cycle
    writing := false;
    write_group := 2;
    if receiving & !gap then
      writing := true;
      beat := in_beat;
      wslot := in_slot;
      wseq := in_seq;
    elsif sender < STACKS then
      writing := true;
      beat := 0;
      wslot := k;
      wseq := queue[sender].seq[0];
    end;
    if writing then
      if beat >= 2 then
        write_group := beat % 2;
      end;
    end;

    -- Decide the start, which is the row 0 read and waits for a write to group 0
    start := !busy
      & next.valid
      & scale_read[0] & scale_read[1]
      & act_ready
      & (block != BLOCKS - 1 | res_ready)
      & write_group != 0;
    if next.valid then
      start := start & entry[next.slot].valid;
    end;

    -- Pick the row read of this cycle, which loses to a write in its group
    reading := busy | start;
    read_group := 2;
    last_issued := false;
    last_tried := false;
    if reading then
      if start then
        rslot := next.slot;
        rrow := 0;
      else
        rslot := current;
        rrow := row;
      end;
      if write_group = rrow % 2 then
        assert !start "start met a write to its group";
        assert !waited "row read lost to a write twice";
        cover true "row read waits for a write";
        cover rrow = ROWS - 1 "last row read waits for a write";
      else
        read_group := rrow % 2;
      end;
      last_tried := rrow = ROWS - 1;
      last_issued := read_group != 2 & rrow = ROWS - 1;
    end;

    -- Pick scale prefetches for groups with no write and no row read
    for g : group_t do
      prefetch[g] := next.valid & !scale_read[g] & write_group != g & read_group != g;
    end;

    cover busy & (prefetch[0] | prefetch[1]) "scale word read while a tile computes";
    cover !busy & next.valid & scale_read[0] & scale_read[1] & !act_ready
      "start waits for the activations";
    cover !busy & next.valid & scale_read[0] & scale_read[1] & act_ready
      & block = BLOCKS - 1 & !res_ready "start waits for result space";
    cover start & last_read.valid "tile starts in the cycle after the last row read";
    cover start & writing "tile starts while a tile is written";
    cover !busy & next.valid & scale_read[0] & scale_read[1] & act_ready
      & (block != BLOCKS - 1 | res_ready) & write_group = 0
      "start moves a cycle for a write to group 0";

    -- Compare every slot whose scale words are written with the head
    if FAULT = 1 then
      compare := head + 1;
    else
      compare := head;
    end;
    matches := 0;
    for j : slot_t do
      if entry[j].written then
        if entry[j].seq = compare then
          matches := matches + 1;
          match_slot := j;
        end;
      end;
    end;
    assert matches <= 1 "next vector is not one-hot";

    -- Check the release one cycle after the last row read
    assert release.valid = last_read.valid "release not one cycle after the last row read";
    if release.valid then
      assert release.slot = last_read.slot "release of another slot than the last read";
    end;

    -- Write the input beat
    if writing then
      if beat = 0 then
        alias e : entry[wslot] do
          assert !e.held "SLOT_HELD: slot overwritten while held";
          assert wseq >= head "SEQ_BELOW: tile below the head";
          assert !exists j : slot_t do entry[j].held & entry[j].seq = wseq end
            "SEQ_DUP: sequence number held twice";
          e.held := true;
          e.seq := wseq;
        end;
        cover wseq > head "tile arrives ahead of the head";
        cover wseq >= SLOTS "slot reused within a job";
        credit[wslot] := false;
        for i : 0..TILES-2 do
          if i + 1 < queue[sender].count then
            queue[sender].seq[i] := queue[sender].seq[i + 1];
          end;
        end;
        queue[sender].count := queue[sender].count - 1;
        undefine queue[sender].seq[queue[sender].count];
      elsif beat <= 3 then
        if beat >= 2 then
          entry[wslot].writer[write_group][0] := wseq;
        end;
        if beat = 3 then
          entry[wslot].written := true;
        end;
      else
        entry[wslot].writer[write_group][1 + (beat - 4) / 2] := wseq;
      end;
      if beat = ROWS + 3 then
        entry[wslot].valid := true;
        receiving := false;
        undefine in_slot;
        undefine in_beat;
        undefine in_seq;
      else
        receiving := true;
        in_slot := wslot;
        in_beat := beat + 1;
        in_seq := wseq;
      end;
    end;

    -- Issue the scale prefetches
    for g : group_t do
      if prefetch[g] then
        alias e : entry[next.slot] do
          assert !isundefined(e.writer[g][0]) "scale word read before it is written";
          cover !e.valid "scale word read before the tile is complete";
          assert e.writer[g][0] = e.seq "scale word of another tile";
          e.scale_seen[g] := true;
        end;
        scale_read[g] := true;
      end;
    end;

    -- Issue the row read
    if read_group != 2 then
      alias e : entry[rslot] do
        assert e.valid "row read before the tile is complete";
        assert !isundefined(e.writer[read_group][1 + rrow / 2]) "row read before it is written";
        assert e.writer[read_group][1 + rrow / 2] = e.seq "row of another tile";
        e.rows_read := e.rows_read + 1;
      end;
    end;

    -- Start the tile at the head
    if start then
      alias e : entry[next.slot] do
        assert e.valid "start of a tile that is not complete";
        assert e.seq = head "tile started out of sequence order";
        assert e.scale_seen[0] & e.scale_seen[1] "start before the scale words were read";
      end;
      head := head + 1;
      if block = BLOCKS - 1 then
        block := 0;
      else
        block := block + 1;
      end;
      scale_read[0] := false;
      scale_read[1] := false;
      busy := true;
      current := next.slot;
    end;

    -- Advance the row read
    if reading then
      if last_issued then
        busy := false;
        undefine current;
        undefine row;
        waited := false;
      elsif read_group != 2 then
        row := rrow + 1;
        waited := false;
      else
        row := rrow;
        waited := true;
      end;
    end;

    -- Move the credit loop from the release to the credit manager and the pins
    if pins.valid then
      assert !credit[pins.slot] "credit returned to a stack that holds it";
      credit[pins.slot] := true;
    end;
    pins := manager;
    manager := release;
    clear_stage(release);
    clear_stage(last_read);
    if last_issued then
      set_stage(last_read, rslot);
    end;

    -- Release and clear the slot in the cycle after its last row read
    if (FAULT = 2 & last_tried) | (FAULT != 2 & last_issued) then
      assert entry[rslot].rows_read = ROWS "release before every row was read";
      set_stage(release, rslot);
      clear_entry(rslot);
    end;

    -- Register the next vector
    -- Load none in a start cycle. The compare used the old head, so the
    -- vector would name the started tile for one more cycle, and the scale
    -- prefetch would read that tile's words again for the next one.
    if matches = 1 & (!start | FAULT = 3) then
      set_stage(next, match_slot);
    else
      clear_stage(next);
      scale_read[0] := false;
      scale_read[1] := false;
    end;
  end;
end;

-- Keep each slot's credit in exactly one place

function tokens(k : slot_t) : 0..5;
var n : 0..5;
begin
  n := 0;
  if credit[k] then n := n + 1; end;
  if entry[k].held then n := n + 1; end;
  if release.valid then if release.slot = k then n := n + 1; end; end;
  if manager.valid then if manager.slot = k then n := n + 1; end; end;
  if pins.valid then if pins.slot = k then n := n + 1; end; end;
  return n;
end;

invariant "one credit per slot"
  forall k : slot_t do tokens(k) = 1 end;

invariant "current tile is held"
  busy -> entry[current].held & entry[current].valid;

-- Reach the end of the job from every state
liveness "job completes"
  job_done();
