-- Slot and credit messages

const
  STACKS : 2;
  SLICES : 2;
  SLOTS : 3;
  TILES : 3;
  DISRUPTIONS : 2;
  QUEUE_DEPTH : 6;
  LINK_DEPTH : 6;
  CHANNEL_DEPTH : 8;

  -- Set nonzero (make model-fault FAULT=n) to run a known-bad variant of one rule.
  -- 1 returns the credit when a tile starts instead of after its release.
  -- 2 lets the host start a job while init grants are still in flight.
  -- 3 lets a stack keep sending its aborted job's tiles after an init grant.
  FAULT : 0;

type
  stack_t : 0..STACKS-1;
  slice_t : scalarset(SLICES);
  slot_t : 0..SLOTS-1;
  seq_t : 0..TILES-1;
  head_t : 0..TILES;

  queued_t : record
    slice : slice_t;
    seq : seq_t;
  end;

  tile_t : record
    slice : slice_t;
    slot : slot_t;
    seq : seq_t;
    old : boolean;
  end;

  grant_t : record
    slice : slice_t;
    slot : slot_t;
  end;

  stack_state_t : record
    credit : array [slice_t] of array [slot_t] of boolean;
    queue : array [0..QUEUE_DEPTH-1] of queued_t;
    count : 0..QUEUE_DEPTH;
    active : boolean;
    aborted : boolean;
  end;

  link_t : record
    tile : array [0..LINK_DEPTH-1] of tile_t;
    count : 0..LINK_DEPTH;
  end;

  channel_t : record
    grant : array [0..CHANNEL_DEPTH-1] of grant_t;
    count : 0..CHANNEL_DEPTH;
  end;

  slot_state_t : record
    held : boolean;
    seq : seq_t;
  end;

  slice_state_t : record
    slot : array [slot_t] of slot_state_t;
    head : head_t;
    busy : boolean;
    current : slot_t;
    aborting : boolean;
  end;

  phase_t : enum { IDLE, ABORTING, GRANTING };

var
  stacks : array [stack_t] of stack_state_t;
  links : array [stack_t] of link_t;
  channels : array [stack_t] of channel_t;
  slices : array [slice_t] of slice_state_t;
  phase : phase_t;
  grant : slot_t;
  status_aborting : boolean;
  running : boolean;
  generated : array [slice_t] of head_t;
  size : head_t;
  budget : 0..DISRUPTIONS;

function owner(k : slot_t) : stack_t;
begin
  return k % STACKS;
end;

function job_done() : boolean;
begin
  return running
    & forall s : slice_t do slices[s].head = size & !slices[s].busy end;
end;

function grant_in_flight() : boolean;
begin
  return exists p : stack_t do channels[p].count > 0 end;
end;

-- Send grants and return credits

procedure send_grant(s : slice_t; k : slot_t);
var p : stack_t;
begin
  p := owner(k);
  assert channels[p].count < CHANNEL_DEPTH "credit channel overflow";
  channels[p].grant[channels[p].count].slice := s;
  channels[p].grant[channels[p].count].slot := k;
  channels[p].count := channels[p].count + 1;
end;

-- Normal credits reach the stack at the release. The real path is a fixed
-- pipeline that keeps credits and grants in order, and an init grant
-- overrides whatever the stack holds, so its delay changes no outcome.
procedure return_credit(s : slice_t; k : slot_t);
begin
  switch phase
  case IDLE:
    assert !stacks[owner(k)].credit[s][k] "credit returned twice";
    stacks[owner(k)].credit[s][k] := true;
  case ABORTING:
    -- Releases from the abort write on return no credit
    cover true "release after the abort write";
  case GRANTING:
    error "release during the credit grants";
  end;
end;

procedure free_slot(s : slice_t; k : slot_t);
begin
  slices[s].slot[k].held := false;
  undefine slices[s].slot[k].seq;
end;

-- Mark stale tiles and clear slices

procedure mark_old();
begin
  for s : slice_t do
    generated[s] := size;
  end;
  for p : stack_t do
    for i : 0..LINK_DEPTH-1 do
      if i < links[p].count then
        links[p].tile[i].old := true;
      end;
    end;
    if stacks[p].active then
      stacks[p].aborted := true;
    end;
  end;
end;

procedure clear_slice(s : slice_t);
begin
  for k : slot_t do
    free_slot(s, k);
  end;
  slices[s].head := 0;
  slices[s].busy := false;
  undefine slices[s].current;
  slices[s].aborting := false;
end;

procedure power_on();
begin
  for p : stack_t do
    for s : slice_t do
      for k : slot_t do
        stacks[p].credit[s][k] := false;
      end;
    end;
    undefine stacks[p].queue;
    stacks[p].count := 0;
    stacks[p].active := false;
    stacks[p].aborted := false;
    undefine links[p].tile;
    links[p].count := 0;
    undefine channels[p].grant;
    channels[p].count := 0;
  end;
  for s : slice_t do
    clear_slice(s);
    generated[s] := 0;
  end;
  size := 0;
  running := false;
  phase := GRANTING;
  grant := 0;
  status_aborting := false;
  budget := 1;
end;

startstate "reset ends"
  power_on();
end;

-- Start a job
-- A job may meet one abort or reset. Only a job of one tile per slice may meet
-- a second during the recovery from the first, which keeps the check well
-- inside its time limit.

ruleset tiles : 1..TILES; limit : 0..DISRUPTIONS do
  rule "job start"
    (limit <= 1 | tiles = 1)
    & (!running | job_done())
    & phase = IDLE
    & (FAULT = 2 | !grant_in_flight())
    & forall s : slice_t do
        !slices[s].busy & !slices[s].aborting
        & forall k : slot_t do !slices[s].slot[k].held end
      end
    & forall p : stack_t do links[p].count = 0 end
  ==>
  begin
    cover !running "job start after an abort or reset";
    for p : stack_t do
      assert stacks[p].count = 0 "tiles of an earlier job left in a stack queue";
      stacks[p].active := true;
      stacks[p].aborted := false;
    end;
    for s : slice_t do
      slices[s].head := 0;
      generated[s] := 0;
    end;
    size := tiles;
    running := true;
    budget := limit;
  end;
end;

-- Queue the job's tiles in one global order

ruleset s : slice_t; p : stack_t do
  rule "queue tile"
    running
    & generated[s] < size
    & stacks[p].active
    & stacks[p].count < QUEUE_DEPTH
  ==>
  begin
    stacks[p].queue[stacks[p].count].slice := s;
    stacks[p].queue[stacks[p].count].seq := generated[s];
    stacks[p].count := stacks[p].count + 1;
    generated[s] := generated[s] + 1;
  end;
end;

-- Send the front tile of a stack on a credit it holds

ruleset p : stack_t; k : slot_t do
  rule "stack sends tile"
    stacks[p].count > 0
    & stacks[p].credit[stacks[p].queue[0].slice][k]
  ==>
  var s : slice_t;
  begin
    s := stacks[p].queue[0].slice;
    cover stacks[p].aborted "stack sends a tile of an aborted job";
    assert owner(k) = p "stack holds a credit of a slot it does not own";
    assert links[p].count < LINK_DEPTH "link overflow";
    stacks[p].credit[s][k] := false;
    links[p].tile[links[p].count].slice := s;
    links[p].tile[links[p].count].slot := k;
    links[p].tile[links[p].count].seq := stacks[p].queue[0].seq;
    links[p].tile[links[p].count].old := stacks[p].aborted;
    links[p].count := links[p].count + 1;
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < stacks[p].count then
        stacks[p].queue[i] := stacks[p].queue[i + 1];
      end;
    end;
    stacks[p].count := stacks[p].count - 1;
    undefine stacks[p].queue[stacks[p].count];
  end;
end;

-- Take the front tile of a link

ruleset p : stack_t do
  rule "tile arrives"
    links[p].count > 0
  ==>
  var t : tile_t;
  begin
    t := links[p].tile[0];
    for i : 0..LINK_DEPTH-2 do
      if i + 1 < links[p].count then
        links[p].tile[i] := links[p].tile[i + 1];
      end;
    end;
    links[p].count := links[p].count - 1;
    undefine links[p].tile[links[p].count];

    cover !running & t.old "stale tile discarded";

    -- Discard while no job runs
    if running then
      assert !t.old "tile of an earlier job accepted";
      assert owner(t.slot) = p "SLOT_OWNER: tile in a slot of another stack";
      alias sl : slices[t.slice] do
        assert !sl.slot[t.slot].held "SLOT_HELD: slot already holds a tile";
        assert t.seq >= sl.head "SEQ_BELOW: tile below the head";
        assert !exists k : slot_t do
                  sl.slot[k].held & sl.slot[k].seq = t.seq
                end "SEQ_DUP: sequence number held twice";
        cover t.seq > sl.head "tile arrives ahead of the head";
        sl.slot[t.slot].held := true;
        sl.slot[t.slot].seq := t.seq;
      end;
    end;
  end;
end;

-- Start the tile at the head

ruleset s : slice_t; k : slot_t do
  rule "tile starts"
    !slices[s].busy
    & !slices[s].aborting
    & slices[s].slot[k].held
    & slices[s].slot[k].seq = slices[s].head
  ==>
  begin
    assert running "tile started while no job runs";
    slices[s].busy := true;
    slices[s].current := k;
    slices[s].head := slices[s].head + 1;
    if FAULT = 1 then
      return_credit(s, k);
    end;
  end;
end;

-- Release the slot after its last row read

ruleset s : slice_t do
  rule "tile released"
    slices[s].busy
  ==>
  begin
    free_slot(s, slices[s].current);
    if FAULT != 1 then
      return_credit(s, slices[s].current);
    end;
    slices[s].busy := false;
    undefine slices[s].current;
  end;
end;

-- Take an init grant at the stack

ruleset p : stack_t do
  rule "grant arrives"
    channels[p].count > 0
  ==>
  var g : grant_t;
  begin
    g := channels[p].grant[0];
    for i : 0..CHANNEL_DEPTH-2 do
      if i + 1 < channels[p].count then
        channels[p].grant[i] := channels[p].grant[i + 1];
      end;
    end;
    channels[p].count := channels[p].count - 1;
    undefine channels[p].grant[channels[p].count];

    assert owner(g.slot) = p "grant sent to a stack that does not own the slot";

    cover stacks[p].count > 0 "init grant ends a job with tiles left";
    cover stacks[p].credit[g.slice][g.slot] "init grant for a credit the stack holds";

    -- An init grant ends the stack's job, whose tiles can no longer be taken.
    if stacks[p].active & FAULT != 3 then
      undefine stacks[p].queue;
      stacks[p].count := 0;
      stacks[p].active := false;
      stacks[p].aborted := false;
    end;

    -- Take the grant as a new count, whatever the stack held before
    stacks[p].credit[g.slice][g.slot] := true;
  end;
end;

-- Abort the job
-- STATUS.ABORTING is high from the write to the last grant, and an abort
-- write meanwhile has no effect. An abort stops the grants after a reset.

rule "abort write"
  budget > 0
  & !status_aborting
==>
begin
  cover exists s : slice_t do slices[s].busy end "abort with a tile started";
  cover phase = GRANTING "abort during the grants after a reset";
  budget := budget - 1;
  running := false;
  phase := ABORTING;
  undefine grant;
  status_aborting := true;
  mark_old();
  for s : slice_t do
    slices[s].aborting := true;
    for k : slot_t do
      if !(slices[s].busy & slices[s].current = k) then
        free_slot(s, k);
      end;
    end;
  end;
end;

ruleset s : slice_t do
  rule "slice clear after abort"
    slices[s].aborting
    & !slices[s].busy
  ==>
  begin
    clear_slice(s);
  end;
end;

rule "grants begin"
  phase = ABORTING
  & forall s : slice_t do !slices[s].aborting end
==>
begin
  phase := GRANTING;
  grant := 0;
end;

-- Grant one slot of each slice per cycle

rule "grant"
  phase = GRANTING
==>
begin
  for s : slice_t do
    send_grant(s, grant);
  end;
  if grant = SLOTS - 1 then
    phase := IDLE;
    undefine grant;
    status_aborting := false;
  else
    grant := grant + 1;
  end;
end;

-- Reset the core

rule "core reset"
  budget > 0
==>
begin
  cover running "reset during a job";
  cover phase = GRANTING & grant > 0 "reset during the grants";
  cover phase = ABORTING "reset during an abort";
  cover status_aborting & phase = GRANTING "reset during the grants after an abort";
  budget := budget - 1;
  mark_old();
  for s : slice_t do
    clear_slice(s);
  end;
  for p : stack_t do
    undefine channels[p].grant;
    channels[p].count := 0;
  end;
  running := false;
  phase := GRANTING;
  grant := 0;
  status_aborting := false;
end;

-- Keep one credit per slot once the grants have landed

function tokens(s : slice_t; k : slot_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if stacks[owner(k)].credit[s][k] then
    n := n + 1;
  end;
  if slices[s].slot[k].held then
    n := n + 1;
  end;
  for p : stack_t do
    for i : 0..LINK_DEPTH-1 do
      if i < links[p].count then
        if links[p].tile[i].slice = s & links[p].tile[i].slot = k & !links[p].tile[i].old then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "one credit per slot"
  (phase = IDLE & !grant_in_flight())
  -> forall s : slice_t do forall k : slot_t do tokens(s, k) = 1 end end;

invariant "head never passes the job"
  forall s : slice_t do slices[s].head <= size end;

-- Reach the end of the job from every state
liveness "job completes"
  job_done();
