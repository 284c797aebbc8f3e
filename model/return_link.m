-- Return link of one column, at message level

const
  LINES: 4;
  RUN: 2;
  INDEX: 2 * LINES;
  RESETS: 1;

  -- fault switches, all false in the checked model
  FAULT_KEEP_IN_FLIGHT: false;
  FAULT_KEEP_CREDITS: false;
  FAULT_RESET_IN_TRAFFIC: false;
  FAULT_SHORT_RESET: false;
  FAULT_IDLE_BEFORE_CREDIT: false;

type
  Tag: 0..LINES - 1;
  Index: 0..INDEX - 1;
  Count: 0..LINES;
  Length: 1..RUN;
  Epoch: 0..1;
  Copy: 0..1;

  Line: record
    epoch: Epoch;
    index: Index;
  end;

  TopState: enum { IDLE, RUNNING, STOPPING };

var
  -- top
  top_state: TopState;
  top_reset: boolean;
  next_line: Index;
  outstanding: Count;
  epoch: Epoch;

  -- memory side
  memory_reset: boolean;
  memory_follows: boolean;
  credits: Count;
  flight: array [Tag] of array [Copy] of Line;

  -- release pulses on their way
  credit_wire: Count;
  free_wire: Count;

  -- lane
  lane_reset: boolean;
  read_line: Index;
  held: array [Tag] of Line;

  -- reset input
  rst_n: boolean;
  resets_left: 0..RESETS;

function tag_of(index: Index): Tag;
begin
  return index % LINES;
end;

function quiet(): boolean;
begin
  return rst_n & !top_reset & !lane_reset & !memory_reset;
end;

function held_count(): Count;
var count: Count;
begin
  count := 0;
  for t: Tag do
    if !isundefined(held[t].index) then
      count := count + 1;
    end;
  end;
  return count;
end;

function flight_count(): 0..2 * LINES;
var count: 0..2 * LINES;
begin
  count := 0;
  for t: Tag do
    for c: Copy do
      if !isundefined(flight[t][c].index) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a line is outstanding when its stream index lies between the read pointer and the request pointer
function requested(index: Index): boolean;
begin
  if top_state = IDLE then
    return false;
  end;
  return (index - read_line + INDEX) % INDEX < (next_line - read_line + INDEX) % INDEX;
end;

procedure clear_lane();
begin
  read_line := 0;
  for t: Tag do
    undefine held[t];
  end;
end;

procedure clear_flight();
begin
  for t: Tag do
    for c: Copy do
      undefine flight[t][c];
    end;
  end;
end;

-- start states, one without a reset so that deadlocks before a reset are not hidden by one

ruleset budget: 0..RESETS do
  startstate "after reset"
  begin
    top_state := IDLE;
    top_reset := false;
    undefine next_line;
    outstanding := 0;
    epoch := 0;
    memory_reset := false;
    memory_follows := true;
    credits := LINES;
    clear_flight();
    credit_wire := 0;
    free_wire := 0;
    lane_reset := false;
    clear_lane();
    rst_n := true;
    resets_left := budget;
  end;
end;

-- stream control

rule "start"
  top_state = IDLE & quiet()
==>
begin
  top_state := RUNNING;
  next_line := 0;
  epoch := 1 - epoch;
  clear_lane();
end;

rule "stop"
  top_state = RUNNING & !top_reset
==>
begin
  top_state := STOPPING;
end;

-- The idle status waits for the credit path as well as for the last release. A core reset
-- while memory keeps running clears the credit registers, and a pulse still in them is lost.
rule "idle"
  top_state = STOPPING & !top_reset & outstanding = 0
  & (credit_wire = 0 | FAULT_IDLE_BEFORE_CREDIT)
==>
begin
  top_state := IDLE;
  undefine next_line;
end;

-- memory request

ruleset length: Length do
  rule "request"
    top_state = RUNNING & !top_reset & !memory_reset
    & outstanding + length <= LINES
    & next_line % RUN + length <= RUN
  ==>
  var tag: Tag;
  var placed: boolean;
  begin
    for k := 0 to length - 1 do
      tag := tag_of((next_line + k) % INDEX);
      placed := false;
      for c: Copy do
        if !placed & isundefined(flight[tag][c].index) then
          flight[tag][c].epoch := epoch;
          flight[tag][c].index := (next_line + k) % INDEX;
          placed := true;
        end;
      end;
      assert placed "three lines in flight on one tag";
    end;
    outstanding := outstanding + length;
    next_line := (next_line + length) % INDEX;
  end;
end;

-- memory return, in any order

ruleset tag: Tag; copy: Copy do
  rule "return"
    !memory_reset & credits > 0 & !isundefined(flight[tag][copy].index)
  ==>
  var line: Line;
  begin
    line := flight[tag][copy];
    undefine flight[tag][copy];
    credits := credits - 1;

    if !top_reset & !lane_reset then
      assert isundefined(held[tag].index) "return overwrites a line that is held";
      assert requested(line.index) & line.index % LINES = tag "return on a tag that is not outstanding";
      held[tag] := line;
    end;
  end;
end;

-- in-order release from the page buffer

rule "release"
  !lane_reset & !isundefined(held[tag_of(read_line)].index)
==>
var line: Line;
begin
  line := held[tag_of(read_line)];
  undefine held[tag_of(read_line)];
  assert line.epoch = epoch & line.index = read_line "line taken out of stream order or from an old stream";
  read_line := (read_line + 1) % INDEX;

  if !top_reset then
    credit_wire := credit_wire + 1;
    free_wire := free_wire + 1;
  end;
end;

rule "credit reaches memory"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !memory_reset then
    assert credits < LINES "credit above the maximum";
    credits := credits + 1;
  end;
end;

rule "release reaches top"
  free_wire > 0 & !top_reset
==>
begin
  free_wire := free_wire - 1;
  assert outstanding > 0 "release with no line outstanding";
  outstanding := outstanding - 1;
end;

-- core reset with the memory side

rule "reset with memory side"
  quiet() & resets_left > 0
==>
begin
  rst_n := false;
  memory_follows := true;
  resets_left := resets_left - 1;
end;

-- core reset alone, after stop and idle

rule "reset of core alone"
  quiet() & resets_left > 0 & (top_state = IDLE | FAULT_RESET_IN_TRAFFIC)
==>
begin
  rst_n := false;
  memory_follows := false;
  resets_left := resets_left - 1;
end;

rule "memory side follows reset"
  memory_follows & memory_reset = rst_n
==>
begin
  memory_reset := !rst_n;
  if memory_reset then
    if !FAULT_KEEP_CREDITS then
      credits := LINES;
    end;
    if !FAULT_KEEP_IN_FLIGHT then
      clear_flight();
    end;
  end;
end;

rule "top follows reset"
  top_reset = rst_n
==>
begin
  top_reset := !rst_n;
  if top_reset then
    top_state := IDLE;
    undefine next_line;
    outstanding := 0;
    credit_wire := 0;
    free_wire := 0;
  end;
end;

rule "lane follows top reset"
  lane_reset != top_reset
==>
begin
  lane_reset := top_reset;
  if lane_reset then
    clear_lane();
  end;
end;

-- The reset must stay low until it has reached every part, which sets its minimum length.
rule "reset released"
  !rst_n
  & (FAULT_SHORT_RESET | (top_reset & lane_reset & (memory_reset | !memory_follows)))
==>
begin
  rst_n := true;
end;

-- checks

invariant "credits conserved"
  quiet() -> credits + held_count() + credit_wire = LINES;

invariant "outstanding lines accounted"
  quiet() & top_state != IDLE -> outstanding = flight_count() + held_count() + free_wire;

invariant "idle means nothing in flight"
  quiet() & top_state = IDLE -> flight_count() = 0 & held_count() = 0 & outstanding = 0;

liveness "stream can always be stopped and drained"
  top_state = IDLE & quiet();
