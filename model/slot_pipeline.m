-- Slot pipeline of the window, one rule per clock cycle

const
  LANES: 2;
  BANKS: 2;
  SLOTS: 4;
  SEQ: 2 * SLOTS;
  M: 2;
  BATCH: 2;
  STAGE: 2;
  PREFETCH: 2 * M;
  REUSE_MARGIN: 2;

  -- fault switches, all false in the checked model
  FAULT_EARLY_REUSE: false;
  FAULT_SAME_CYCLE_PREFETCH: false;
  FAULT_ANY_BATCH_WRITE: false;

type
  Lane: 0..LANES - 1;
  Bank: 0..BANKS - 1;
  Slot: 0..SLOTS - 1;
  Seq: 0..SEQ - 1;
  Lap: 0..1;
  Rows: 0..BATCH;
  Row: 0..BATCH - 1;
  Resolve: 0..M;
  Step: 0..M - 1;
  Entry: 0..PREFETCH - 1;
  Stage: 0..STAGE - 1;
  Age: 1..REUSE_MARGIN;

  Kind: enum { ROW_ID, VALUE };

  -- contents of one slot in one lane, undefined while the slot is free
  Word: record
    kind: Kind;
    lap: Lap;
  end;

  Batch: record
    count: Rows;
    seq: Seq;
    written: array [Row] of boolean;
  end;

  LaneState: record
    rin: Batch;
    stage: array [Stage] of Batch;
    received: Seq;
    prefetched: array [Entry] of boolean;
    cursor: Seq;
    unpack: Resolve;
    done: Resolve;
    ret_valid: boolean;
    ret_seq: Seq;
    adm_credit: boolean;
    slice: array [Slot] of Word;
    retired: Seq;
  end;

  TopState: record
    tail: Seq;
    head: Seq;
    decided: array [Age] of boolean;
    credits: array [Lane] of 0..STAGE;
    completed: array [Lane] of Seq;
    admit: Batch;
  end;

var
  top: TopState;
  lane: array [Lane] of LaneState;

function distance(first: Seq; last: Seq): Seq;
begin
  return (last + SEQ - first) % SEQ;
end;

function advance(from: Seq; count: 0..SEQ): Seq;
begin
  return (from + count) % SEQ;
end;

function slot_of(s: Seq): Slot;
begin
  return s % SLOTS;
end;

function bank_of(s: Seq): Bank;
begin
  return s % BANKS;
end;

function lap_of(s: Seq): Lap;
begin
  return s / SLOTS;
end;

function holds(w: Word; kind: Kind; s: Seq): boolean;
begin
  return !isundefined(w.lap) & w.kind = kind & w.lap = lap_of(s);
end;

-- first slot whose row ID is not yet in the slice
function written_pointer(l: LaneState): Seq;
var r: 0..BATCH;
begin
  if l.stage[0].count = 0 then
    return l.received;
  end;
  r := 0;
  while r < l.stage[0].count & l.stage[0].written[r] do
    r := r + 1;
  end;
  return advance(l.stage[0].seq, r);
end;

procedure empty_batch(var b: Batch);
begin
  b.count := 0;
  undefine b.seq;
  undefine b.written;
end;

startstate "after reset"
begin
  top.tail := 0;
  top.head := 0;
  for a: Age do
    top.decided[a] := false;
  end;
  for l: Lane do
    top.credits[l] := STAGE;
    top.completed[l] := 0;
  end;
  empty_batch(top.admit);

  for l: Lane do
    empty_batch(lane[l].rin);
    for i: Stage do
      empty_batch(lane[l].stage[i]);
    end;
    lane[l].received := 0;
    for e: Entry do
      lane[l].prefetched[e] := false;
    end;
    lane[l].cursor := 0;
    lane[l].unpack := 0;
    lane[l].done := 0;
    lane[l].ret_valid := false;
    undefine lane[l].ret_seq;
    lane[l].adm_credit := false;
    undefine lane[l].slice;
    lane[l].retired := 0;
  end;
end;

-- One cycle. The inputs are the batch offered by the scan engine, tup_ready, and whether each
-- cursor finds its lines in the page buffer. A cursor that does resolves up to M prefetched rows.

ruleset offered: Rows; ready: boolean; lines0: boolean; lines1: boolean do
  rule "cycle"
    true
  ==>
  var next_top: TopState;
  var next_lane: array [Lane] of LaneState;
  var lines: array [Lane] of boolean;
  var write_busy: array [Bank] of boolean;
  var write_slot: array [Bank] of Slot;
  var read_busy: array [Bank] of boolean;
  var read_slot: array [Bank] of Slot;
  var fresh: array [Entry] of boolean;
  var s: Seq;
  var b: Bank;
  var written: Seq;
  var finished: boolean;
  var resolved: Resolve;
  var free_from: Seq;
  var margin: 0..REUSE_MARGIN;
  var room: boolean;
  var retire: boolean;
  var k: 0..STAGE;
  begin
    next_top := top;
    next_lane := lane;
    lines[0] := lines0;
    lines[1] := lines1;

    for l: Lane do
      for x: Bank do
        write_busy[x] := false;
        read_busy[x] := false;
        undefine write_slot[x];
        undefine read_slot[x];
      end;

      -- value write, first on the write port
      for r: Step do
        if r < lane[l].unpack then
          s := (lane[l].cursor + SEQ + r - lane[l].unpack) % SEQ;
          b := bank_of(s);
          assert !write_busy[b] "two value writes in one macro";
          assert holds(lane[l].slice[slot_of(s)], ROW_ID, s) "value written over another row";
          write_busy[b] := true;
          write_slot[b] := slot_of(s);
          next_lane[l].slice[slot_of(s)].kind := VALUE;
        end;
      end;
      next_lane[l].done := lane[l].unpack;

      -- row-ID writes into the macros left free
      for i: Stage do
        if lane[l].stage[i].count > 0 & (i = 0 | FAULT_ANY_BATCH_WRITE) then
          for r: Row do
            s := advance(lane[l].stage[i].seq, r);
            b := bank_of(s);
            if r < lane[l].stage[i].count & !lane[l].stage[i].written[r] & !write_busy[b] then
              assert isundefined(lane[l].slice[slot_of(s)].lap) "row ID written into a slot still in use";
              write_busy[b] := true;
              write_slot[b] := slot_of(s);
              next_lane[l].slice[slot_of(s)].kind := ROW_ID;
              next_lane[l].slice[slot_of(s)].lap := lap_of(s);
              next_lane[l].stage[i].written[r] := true;
            end;
          end;
        end;
      end;

      -- batches with every row written leave staging and return a credit
      next_lane[l].adm_credit := false;
      k := 0;
      for i: Stage do
        if next_lane[l].stage[i].count > 0 then
          finished := true;
          for r: Row do
            finished := finished & (r >= next_lane[l].stage[i].count | next_lane[l].stage[i].written[r]);
          end;
          if finished then
            assert !next_lane[l].adm_credit "two batches finished in one cycle, adm_credit carries one";
            next_lane[l].adm_credit := true;
          else
            next_lane[l].stage[k] := next_lane[l].stage[i];
            k := k + 1;
          end;
        end;
      end;
      for i: Stage do
        if i >= k then
          empty_batch(next_lane[l].stage[i]);
        end;
      end;

      -- The prefetch sees the written pointer of the last clock edge, so a row ID is read
      -- at the earliest in the cycle after its write.
      written := written_pointer(lane[l]);
      if FAULT_SAME_CYCLE_PREFETCH then
        written := written_pointer(next_lane[l]);
      end;

      -- batch from rin into staging
      if lane[l].rin.count > 0 then
        assert k < STAGE "staging buffer overflow";
        next_lane[l].stage[k] := lane[l].rin;
        next_lane[l].received := advance(lane[l].rin.seq, lane[l].rin.count);
      end;

      -- retire read, first on the read port
      if lane[l].ret_valid then
        s := lane[l].ret_seq;
        b := bank_of(s);
        read_busy[b] := true;
        read_slot[b] := slot_of(s);
        assert !(write_busy[b] & write_slot[b] = slot_of(s)) "read and write of one address in one cycle";
        assert s = lane[l].retired "retire out of order";
        assert holds(lane[l].slice[slot_of(s)], VALUE, s) "retire read returns a value of another row";
        undefine next_lane[l].slice[slot_of(s)];
        next_lane[l].retired := advance(s, 1);
      end;

      -- row-ID prefetch from the macros the retire read leaves free
      for e: Entry do
        fresh[e] := false;
      end;
      for e: Entry do
        s := advance(lane[l].cursor, e);
        b := bank_of(s);
        if !read_busy[b] & !lane[l].prefetched[e]
           & distance(lane[l].cursor, s) < distance(lane[l].cursor, written) then
          read_busy[b] := true;
          read_slot[b] := slot_of(s);
          assert !(write_busy[b] & write_slot[b] = slot_of(s)) "read and write of one address in one cycle";
          assert holds(lane[l].slice[slot_of(s)], ROW_ID, s) "prefetch reads a row ID of another row";
          fresh[e] := true;
        end;
      end;

      -- cursor
      resolved := 0;
      while lines[l] & resolved < M & lane[l].prefetched[resolved] do
        resolved := resolved + 1;
      end;
      next_lane[l].unpack := resolved;
      next_lane[l].cursor := advance(lane[l].cursor, resolved);
      for e: Entry do
        if e + resolved < PREFETCH then
          next_lane[l].prefetched[e] := lane[l].prefetched[e + resolved] | fresh[e + resolved];
        else
          next_lane[l].prefetched[e] := false;
        end;
      end;

      -- row-ID chain and retire slot
      if l = 0 then
        next_lane[l].rin := top.admit;
      else
        next_lane[l].rin := lane[l - 1].rin;
      end;
      next_lane[l].ret_valid := top.decided[1];
      if top.decided[1] then
        next_lane[l].ret_seq := (top.head + SEQ - 1) % SEQ;
      else
        undefine next_lane[l].ret_seq;
      end;

      -- completion and credits seen by the top
      next_top.completed[l] := advance(top.completed[l], lane[l].done);
      if lane[l].adm_credit then
        next_top.credits[l] := next_top.credits[l] + 1;
      end;
    end;

    -- slots count free a fixed margin after their retire decision
    margin := REUSE_MARGIN;
    if FAULT_EARLY_REUSE then
      margin := REUSE_MARGIN - 1;
    end;
    free_from := top.head;
    for a: Age do
      if a <= margin & top.decided[a] then
        free_from := (free_from + SEQ - 1) % SEQ;
      end;
    end;

    -- admission
    room := offered > 0 & distance(free_from, top.tail) + offered <= SLOTS;
    for l: Lane do
      room := room & top.credits[l] > 0;
    end;
    if room then
      for r: Row do
        s := advance(top.tail, r);
        for l: Lane do
          assert r >= offered | isundefined(lane[l].slice[slot_of(s)].lap) "slot given to a new batch before its retire read in every lane";
        end;
      end;
      next_top.admit.count := offered;
      next_top.admit.seq := top.tail;
      for r: Row do
        next_top.admit.written[r] := false;
      end;
      next_top.tail := advance(top.tail, offered);
      for l: Lane do
        next_top.credits[l] := next_top.credits[l] - 1;
      end;
    else
      empty_batch(next_top.admit);
    end;

    -- retire decision
    retire := ready & distance(top.head, top.tail) > 0;
    for l: Lane do
      retire := retire & distance(top.head, top.completed[l]) > 0;
    end;
    for a: Age do
      if a > 1 then
        next_top.decided[a] := top.decided[a - 1];
      end;
    end;
    next_top.decided[1] := retire;
    if retire then
      next_top.head := advance(top.head, 1);
    end;

    top := next_top;
    lane := next_lane;
  end;
end;

-- checks

invariant "completion never passes admission"
  forall l: Lane do
    distance(top.head, top.completed[l]) <= distance(top.head, top.tail)
  end;

liveness "a tuple can always be retired"
  top.decided[1];
