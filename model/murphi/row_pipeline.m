-- Line cache row pipeline

const
  SLOTS: 4;
  ROWS: 5;
  LANES: 2;
  BEATS: 2;
  BURSTS: 4;
  BUS_IDLE_MAX: 1;
  QUIET_LIMIT: 4;
  WAIT_FILL_LIMIT: 10;

  -- Set to false to protect from prefetch only the rows of the walker's own
  -- cell and the next cell
  PROTECT_PIPELINE_ROWS: true;

type
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  beat_t: 0..BEATS;
  depth_t: 0..BURSTS;
  entry_t: 0..BURSTS-1;
  idle_t: 0..BUS_IDLE_MAX;
  quiet_t: 0..QUIET_LIMIT;
  wait_t: 0..WAIT_FILL_LIMIT;
  choice_t: 0..ROWS;

  cell_t: record
    first: row_t;
    last: row_t;
  end;

  group_t: record
    valid: boolean;
    row: array [lane_t] of row_t;
  end;

  stage_t: record
    valid: boolean;
    row: array [lane_t] of row_t;
    split: boolean;
    done: array [lane_t] of boolean;
  end;

  tag_t: record
    valid: boolean;
    row: row_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    beat: beat_t;
  end;

  data_t: record
    row: row_t;
    beats: beat_t;
  end;

var
  -- Walker and front end
  current: cell_t;
  cell_started: boolean;
  next_valid: boolean;
  next: cell_t;

  -- Lane registers and address stage
  step: group_t;
  address: stage_t;
  miss_q: boolean;

  -- Tags, fills and read master
  tags: array [slot_t] of tag_t;
  pending: array [slot_t] of tag_t;
  queue: array [entry_t] of row_t;
  depth: depth_t;
  head_beat: beat_t;
  bus_idle: idle_t;
  fill_write: write_t;

  -- Slot contents and progress counters
  data: array [slot_t] of data_t;
  quiet: quiet_t;
  wait_fills: wait_t;

-- Row functions

function slot_of(r: row_t): slot_t;
begin
  return r % SLOTS;
end;

function resident(r: row_t): boolean;
begin
  return tags[slot_of(r)].valid & tags[slot_of(r)].row = r;
end;

function in_cell(c: cell_t; r: row_t): boolean;
begin
  return c.first <= r & r <= c.last;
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
-- done is checked and read.
function serves(g: stage_t; l: lane_t): boolean;
begin
  if g.done[l] then
    return false;
  endif;
  if g.split then
    for k: lane_t do
      if k < l & !g.done[k] then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function group_needs(g: stage_t; r: row_t): boolean;
begin
  for l: lane_t do
    if serves(g, l) & (g.row[l] = r | g.row[l] + 1 = r) then
      return true;
    endif;
  endfor;
  return false;
end;

function all_resident(g: stage_t): boolean;
begin
  for r: row_t do
    if group_needs(g, r) & !resident(r) then
      return false;
    endif;
  endfor;
  return true;
end;

function finished(g: stage_t): boolean;
begin
  return forall l: lane_t do g.done[l] endforall;
end;

function entering(g: group_t): stage_t;
var e: stage_t;
begin
  e.valid := g.valid;
  if g.valid then
    e.row := g.row;
    e.split := collides(g.row[0], g.row[1]);
    for l: lane_t do
      e.done[l] := false;
    endfor;
  else
    undefine e.row;
    e.split := false;
    undefine e.done;
  endif;
  return e;
end;

function in_group(g: group_t; x: row_t): boolean;
begin
  return g.valid
    & exists l: lane_t do g.row[l] = x | g.row[l] + 1 = x endexists;
end;

function protected(x: row_t): boolean;
begin
  if in_cell(current, x) | (next_valid & in_cell(next, x)) then
    return true;
  endif;
  if PROTECT_PIPELINE_ROWS then
    if in_group(step, x) then
      return true;
    endif;
    if address.valid
       & exists l: lane_t do address.row[l] = x | address.row[l] + 1 = x endexists then
      return true;
    endif;
  endif;
  return false;
end;

-- Loader choices for this cycle

function demand_row(r: row_t): boolean;
begin
  return miss_q & address.valid & group_needs(address, r) & !resident(r)
    & !pending[slot_of(r)].valid & depth < BURSTS;
end;

function any_demand(): boolean;
begin
  return exists r: row_t do demand_row(r) endexists;
end;

function prefetch_row(r: row_t): boolean;
begin
  return next_valid & in_cell(next, r)
    & !pending[slot_of(r)].valid & depth < BURSTS
    & !(tags[slot_of(r)].valid & protected(tags[slot_of(r)].row));
end;

-- Check a read against the slot contents
procedure read_row(r: row_t);
var s: slot_t;
begin
  s := slot_of(r);
  if isundefined(data[s].row) then
    error "read of a slot that holds no row";
  endif;
  if data[s].row != r | data[s].beats != BEATS then
    error "read of a row that is not resident";
  endif;
end;

-- Reset state

startstate "reset"
begin
  current.first := 0;
  current.last := 1;
  cell_started := false;
  next_valid := false;
  undefine next;
  step.valid := false;
  undefine step.row;
  address.valid := false;
  undefine address.row;
  address.split := false;
  undefine address.done;
  miss_q := false;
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
  undefine bus_idle;
  fill_write.valid := false;
  undefine fill_write.row;
  undefine fill_write.beat;
  undefine quiet;
  undefine wait_fills;
end;

-- Front end and walker

-- A cell is two or three rows high, or as tall as every row of the model.
ruleset f: row_t; l: row_t do
  rule "next cell record"
    !next_valid & f < l & (l <= f + 2 | (f = 0 & l = ROWS-1))
  ==>
  begin
    next.first := f;
    next.last := l;
    next_valid := true;
  end;
end;

ruleset y0: row_t; y1: row_t do
  rule "group issue"
    !step.valid
    & current.first <= y0 & y0 < current.last
    & current.first <= y1 & y1 < current.last
  ==>
  begin
    step.valid := true;
    step.row[0] := y0;
    step.row[1] := y1;
    cell_started := true;
  end;
end;

rule "cell end"
  !step.valid & cell_started & next_valid
==>
begin
  current := next;
  cell_started := false;
  next_valid := false;
  undefine next;
end;

-- Clock

-- Choice ROWS issues no burst. A demand miss takes the read master before a
-- prefetch. The bus may leave at most BUS_IDLE_MAX cycles between beats.
ruleset beat_in: boolean; choice: choice_t do
  rule "cycle"
    (beat_in -> depth > 0)
    & (!beat_in & depth > 0 -> bus_idle < BUS_IDLE_MAX)
    & (choice = ROWS -> !any_demand())
    & (choice < ROWS ->
        (any_demand() & demand_row(choice))
        | (!any_demand() & prefetch_row(choice)))
  ==>
  var hold: boolean;
  var read: boolean;
  var miss_next: boolean;
  var next_address: stage_t;
  var advanced: boolean;
  var event: boolean;
  var s: slot_t;
  var r: row_t;
  begin
    hold := miss_q | fill_write.valid;

    -- Read the lanes that the stage serves
    read := address.valid & !hold;
    next_address := address;
    if read then
      for l: lane_t do
        if serves(address, l) then
          read_row(address.row[l]);
          read_row(address.row[l] + 1);
          next_address.done[l] := true;
        endif;
      endfor;
    endif;

    -- Check tags and register the miss
    advanced := false;
    if miss_q then
      miss_next := !all_resident(address);
    elsif hold then
      miss_next := false;
    elsif next_address.valid & !finished(next_address) then
      miss_next := !all_resident(next_address);
    else
      next_address := entering(step);
      advanced := true;
      miss_next := next_address.valid & !all_resident(next_address);
      step.valid := false;
      undefine step.row;
    endif;

    -- Count the wait of the group in the address stage
    event := fill_write.valid | beat_in | choice < ROWS;
    if advanced then
      undefine quiet;
      undefine wait_fills;
      if next_address.valid then
        quiet := 0;
        wait_fills := 0;
      endif;
    elsif address.valid then
      if read | event then
        quiet := 0;
      else
        if quiet = QUIET_LIMIT then
          error "held group waits with no fill moving";
        endif;
        quiet := quiet + 1;
      endif;
      if choice < ROWS then
        if wait_fills = WAIT_FILL_LIMIT then
          error "held group keeps issuing fills";
        endif;
        wait_fills := wait_fills + 1;
      endif;
    endif;

    -- Write the fill beat and update the tag at the last beat
    if fill_write.valid then
      s := slot_of(fill_write.row);
      if !pending[s].valid | pending[s].row != fill_write.row then
        error "fill write to a slot with no fill pending";
      endif;
      if fill_write.beat = 0 then
        data[s].row := fill_write.row;
        data[s].beats := 1;
      else
        if data[s].row != fill_write.row | data[s].beats != fill_write.beat then
          error "fill write out of issue order";
        endif;
        data[s].beats := data[s].beats + 1;
      endif;
      if fill_write.beat = BEATS - 1 then
        tags[s].valid := true;
        tags[s].row := fill_write.row;
        pending[s].valid := false;
        undefine pending[s].row;
      endif;
    endif;

    -- Capture the next beat from the bus
    if beat_in then
      fill_write.valid := true;
      fill_write.row := queue[0];
      if isundefined(head_beat) then
        fill_write.beat := 0;
        head_beat := 1;
      else
        fill_write.beat := head_beat;
        head_beat := head_beat + 1;
      endif;
      if head_beat = BEATS then
        for e := 0 to BURSTS-2 do
          if e + 1 < depth then
            queue[e] := queue[e+1];
          else
            undefine queue[e];
          endif;
        endfor;
        undefine queue[BURSTS-1];
        depth := depth - 1;
        undefine head_beat;
      endif;
    else
      fill_write.valid := false;
      undefine fill_write.row;
      undefine fill_write.beat;
    endif;

    -- Issue the chosen burst and drop the slot's tag
    if choice < ROWS then
      r := choice;
      s := slot_of(r);
      queue[depth] := r;
      depth := depth + 1;
      pending[s].valid := true;
      pending[s].row := r;
      tags[s].valid := false;
      undefine tags[s].row;
    endif;

    if depth = 0 then
      undefine bus_idle;
    elsif beat_in | isundefined(bus_idle) then
      bus_idle := 0;
    else
      bus_idle := bus_idle + 1;
    endif;

    address := next_address;
    miss_q := miss_next;
  end;
end;

-- Properties

invariant "tag names the row in its slot"
  forall s: slot_t do
    tags[s].valid ->
      (tags[s].row % SLOTS = s
       & data[s].row = tags[s].row & data[s].beats = BEATS)
  endforall;

invariant "pending slot has no tag"
  forall s: slot_t do
    pending[s].valid -> !tags[s].valid
  endforall;
