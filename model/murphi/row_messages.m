-- Line cache row messages

const
  SLOTS: 4;
  ROWS: 5;
  LANES: 2;
  BEATS: 2;
  BURSTS: 4;
  HELD_FILL_LIMIT: 8;

  -- Set to false to keep a slot's tag valid until the last beat of its fill
  DROP_TAG_AT_ISSUE: true;

type
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  beat_t: 0..BEATS;
  depth_t: 0..BURSTS;
  entry_t: 0..BURSTS-1;
  fill_count_t: 0..HELD_FILL_LIMIT;
  phase_t: enum { IDLE, STARTING, RUNNING };

  cell_t: record
    first: row_t;
    last: row_t;
    final: boolean;
  end;

  tag_t: record
    valid: boolean;
    row: row_t;
  end;

  -- A stale burst or slot was issued or written in an earlier tile
  burst_t: record
    row: row_t;
    stale: boolean;
  end;

  data_t: record
    row: row_t;
    beats: beat_t;
    stale: boolean;
  end;

var
  phase: phase_t;

  current: cell_t;
  next_valid: boolean;
  next: cell_t;
  walker_done: boolean;

  group_active: boolean;
  group_row: array [lane_t] of row_t;
  group_split: boolean;
  group_served: array [lane_t] of boolean;
  group_fills: fill_count_t;

  tags: array [slot_t] of tag_t;
  pending: array [slot_t] of tag_t;
  queue: array [entry_t] of burst_t;
  depth: depth_t;
  head_beat: beat_t;

  data: array [slot_t] of data_t;

-- Row functions

function slot_of(r: row_t): slot_t;
begin
  return r % SLOTS;
end;

function resident(r: row_t): boolean;
begin
  return tags[slot_of(r)].valid & tags[slot_of(r)].row = r;
end;

function pending_row(r: row_t): boolean;
begin
  return pending[slot_of(r)].valid & pending[slot_of(r)].row = r;
end;

function in_cell(c: cell_t; r: row_t): boolean;
begin
  return c.first <= r & r <= c.last;
end;

function lane_has(l: lane_t; r: row_t): boolean;
begin
  return group_row[l] = r | group_row[l] + 1 = r;
end;

function collides(y0: row_t; y1: row_t): boolean;
begin
  for a := 0 to 1 do
    for b := 0 to 1 do
      if (y0 + a) % SLOTS = (y1 + b) % SLOTS & y0 + a != y1 + b then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- A split group is served in lane order, so only the lowest lane not yet
-- served may miss or read.
function eligible(l: lane_t): boolean;
begin
  if group_served[l] then
    return false;
  endif;
  if group_split then
    for k: lane_t do
      if k < l & !group_served[k] then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function needed(r: row_t): boolean;
begin
  if !group_active then
    return false;
  endif;
  for l: lane_t do
    if eligible(l) & lane_has(l, r) then
      return true;
    endif;
  endfor;
  return false;
end;

function lane_resident(l: lane_t): boolean;
begin
  return resident(group_row[l]) & resident(group_row[l] + 1);
end;

-- Check a read against the slot contents
procedure read_row(r: row_t);
var s: slot_t;
begin
  s := slot_of(r);
  if isundefined(data[s].row) then
    error "read of a slot that holds no row";
  endif;
  if data[s].row != r | data[s].beats != BEATS | data[s].stale then
    error "read of a row that is not resident";
  endif;
end;

procedure read_lane(l: lane_t);
begin
  read_row(group_row[l]);
  read_row(group_row[l] + 1);
  group_served[l] := true;
end;

procedure close_group();
begin
  group_active := false;
  group_split := false;
  undefine group_row;
  undefine group_served;
  undefine group_fills;
end;

-- Issue a burst to the read master
procedure issue(r: row_t);
var s: slot_t;
begin
  s := slot_of(r);
  if pending[s].valid then
    error "second fill into a slot with a fill pending";
  endif;
  if depth = BURSTS then
    error "more than four bursts outstanding";
  endif;
  queue[depth].row := r;
  queue[depth].stale := false;
  depth := depth + 1;
  pending[s].valid := true;
  pending[s].row := r;

  -- Forget the old contents once nothing can read them
  if DROP_TAG_AT_ISSUE then
    tags[s].valid := false;
    undefine tags[s].row;
    undefine data[s];
  endif;

  if group_active then
    if group_fills = HELD_FILL_LIMIT then
      error "held group keeps issuing fills";
    endif;
    group_fills := group_fills + 1;
  endif;
end;

-- Reset state

startstate "reset"
begin
  phase := IDLE;
  undefine current;
  next_valid := false;
  undefine next;
  walker_done := false;
  group_active := false;
  group_split := false;
  undefine group_row;
  undefine group_served;
  undefine group_fills;
  for s: slot_t do
    tags[s].valid := false;
    undefine tags[s].row;
    pending[s].valid := false;
    undefine pending[s].row;
    undefine data[s];
  endfor;
  undefine queue;
  depth := 0;
  undefine head_beat;
end;

-- Tile control

rule "tile start"
  phase = IDLE
==>
begin
  phase := STARTING;
end;

-- The clear waits for every fill of the earlier tile to end. Bursts still
-- queued at the clear would belong to that tile, so they are marked stale.
ruleset f: row_t; l: row_t; fin: boolean do
  rule "tag clear and first cell"
    phase = STARTING & depth = 0 & f < l
  ==>
  begin
    for s: slot_t do
      if pending[s].valid then
        error "tag clear with a fill pending";
      endif;
      tags[s].valid := false;
      undefine tags[s].row;
      if !isundefined(data[s].row) then
        data[s].stale := true;
      endif;
    endfor;
    for e: entry_t do
      if e < depth then
        queue[e].stale := true;
      endif;
    endfor;
    current.first := f;
    current.last := l;
    current.final := fin;
    walker_done := false;
    phase := RUNNING;
  end;
end;

rule "tile end"
  phase = RUNNING & walker_done & depth = 0
==>
begin
  for s: slot_t do
    if pending[s].valid then
      error "tile end with a fill pending";
    endif;
  endfor;
  if group_active then
    error "tile end with a group held";
  endif;
  phase := IDLE;
  walker_done := false;
  undefine current;
end;

-- Front end

ruleset f: row_t; l: row_t; fin: boolean do
  rule "next cell record"
    phase = RUNNING & !walker_done & !current.final & !next_valid & f < l
  ==>
  begin
    next.first := f;
    next.last := l;
    next.final := fin;
    next_valid := true;
  end;
end;

-- Walker

ruleset y0: row_t; y1: row_t do
  rule "group issue"
    phase = RUNNING & !walker_done & !group_active
    & current.first <= y0 & y0 < current.last
    & current.first <= y1 & y1 < current.last
  ==>
  begin
    group_active := true;
    group_row[0] := y0;
    group_row[1] := y1;
    group_split := collides(y0, y1);
    for l: lane_t do
      group_served[l] := false;
    endfor;
    group_fills := 0;
  end;
end;

rule "cell end"
  phase = RUNNING & !walker_done & !group_active
  & (current.final | next_valid)
==>
begin
  if current.final then
    walker_done := true;
  else
    current := next;
    next_valid := false;
    undefine next;
  endif;
end;

-- Reads

rule "group read"
  group_active & !group_split
  & forall l: lane_t do lane_resident(l) endforall
==>
begin
  for l: lane_t do
    read_lane(l);
  endfor;
  close_group();
end;

ruleset l: lane_t do
  rule "split lane read"
    group_active & group_split & eligible(l) & lane_resident(l)
  ==>
  begin
    read_lane(l);
    if forall k: lane_t do group_served[k] endforall then
      close_group();
    endif;
  end;
end;

-- Row loader

-- A demand miss on a row that is already pending is merged with its fill. A
-- miss to a slot with another fill pending waits for that fill to end.
ruleset r: row_t do
  rule "demand miss"
    needed(r) & !resident(r) & !pending[slot_of(r)].valid & depth < BURSTS
  ==>
  begin
    issue(r);
  end;
end;

ruleset r: row_t do
  rule "prefetch"
    phase = RUNNING & next_valid & in_cell(next, r)
    & !pending[slot_of(r)].valid & depth < BURSTS
    & !(tags[slot_of(r)].valid
        & (in_cell(current, tags[slot_of(r)].row)
           | in_cell(next, tags[slot_of(r)].row)))
  ==>
  begin
    issue(r);
  end;
end;

-- Bus and fill

rule "beat"
  depth > 0
==>
var s: slot_t;
var b: burst_t;
begin
  b := queue[0];
  s := slot_of(b.row);
  if !pending_row(b.row) then
    error "beat for a slot with no fill pending";
  endif;
  if isundefined(head_beat) then
    data[s].row := b.row;
    data[s].stale := b.stale;
    data[s].beats := 1;
    head_beat := 1;
  else
    if data[s].row != b.row | data[s].beats != head_beat then
      error "beat out of issue order";
    endif;
    data[s].beats := data[s].beats + 1;
    head_beat := head_beat + 1;
  endif;

  -- Update the tag at the last beat and retire the burst
  if head_beat = BEATS then
    tags[s].valid := true;
    tags[s].row := b.row;
    pending[s].valid := false;
    undefine pending[s].row;
    for e := 0 to BURSTS-2 do
      queue[e] := queue[e+1];
    endfor;
    undefine queue[BURSTS-1];
    depth := depth - 1;
    undefine head_beat;
  endif;
end;

-- Properties

invariant "tag names the row in its slot"
  forall s: slot_t do
    tags[s].valid ->
      (tags[s].row % SLOTS = s
       & data[s].row = tags[s].row & data[s].beats = BEATS
       & !data[s].stale)
  endforall;

invariant "no fill outstanding between tiles"
  phase = IDLE -> depth = 0;

invariant "pending table matches the bursts"
  forall s: slot_t do
    pending[s].valid =
      exists e: entry_t do e < depth & queue[e].row % SLOTS = s endexists
  endforall;
