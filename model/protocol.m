-- Pre-copy, hold and remap messages of the page migration engine

const
  SLOTS : 2;
  LINES : 2;
  ENTRIES : 2;
  WRITES : 2;
  ERRORS : 1;
  ROUND_LIMIT : 2;
  THRESHOLD : 1;

  -- Design switches. The correct design has all three true, and run.sh
  -- clears one at a time to see the checks fail.
  ROUND_BARRIER : true;
  START_SETTLE : true;
  RELEASE_AFTER_REMAP : true;

type
  slot_t : scalarset(SLOTS);
  port_t : scalarset(2);
  entry_t : scalarset(ENTRIES);
  line_t : 0..LINES-1;
  parity_t : 0..1;
  round_t : 0..ROUND_LIMIT;

  -- 0 is a destination line never written, 1 the page's initial contents
  version_t : 0..WRITES+1;

  phase_t : enum {
    Idle, StartSettle, Round, Barrier, HoldWait, HoldSettle, Drain,
    Final, FinalWait, Remap, Done, Aborting, Aborted
  };

  -- host write accepted at a snoop port, between acceptance and the
  -- later of its mark and its commit in the fabric
  write_t : record
    busy : boolean;
    marked : boolean;
    committed : boolean;
    parity : parity_t;
    settle : boolean;
    to_destination : boolean;
  end;

  copy_phase_t : enum { Free, Reading, Writing };

  copy_t : record
    phase : copy_phase_t;
    line : line_t;
    data : version_t;
  end;

  slot_state_t : record
    phase : phase_t;
    parity : parity_t;
    round : round_t;
    copy_set : array [line_t] of boolean;
    rows : array [parity_t] of array [line_t] of boolean;
  end;

  held_t : record
    busy : boolean;
    slot : slot_t;
    line : line_t;
  end;

var
  slots : array [slot_t] of slot_state_t;
  copies : array [slot_t] of array [entry_t] of copy_t;
  writes : array [slot_t] of array [line_t] of write_t;
  ports : array [port_t] of held_t;

  source : array [slot_t] of array [line_t] of version_t;
  destination : array [slot_t] of array [line_t] of version_t;
  latest : array [slot_t] of array [line_t] of version_t;

  writes_left : 0..WRITES;
  errors_left : 0..ERRORS;

  engine_busy : boolean;
  engine : slot_t;
  holds : array [slot_t] of boolean;

-- functions

function tag_live(s : slot_t) : boolean;
begin
  switch slots[s].phase
  case Idle, Done, Aborting, Aborted:
    return false;
  else
    return true;
  end;
end;

function held(s : slot_t) : boolean;
begin
  return holds[s];
end;

function counters_zero(s : slot_t) : boolean;
begin
  return forall e : entry_t do copies[s][e].phase = Free end;
end;

function settled(s : slot_t) : boolean;
begin
  return forall l : line_t do !writes[s][l].busy | !writes[s][l].settle end;
end;

function copy_set_empty(s : slot_t) : boolean;
begin
  return forall l : line_t do !slots[s].copy_set[l] end;
end;

function final_waiting() : boolean;
begin
  return exists s : slot_t do
    slots[s].phase = Final & !copy_set_empty(s)
  end;
end;

function page_quiet(s : slot_t) : boolean;
begin
  return (forall l : line_t do !writes[s][l].busy end)
       & (forall p : port_t do !ports[p].busy | ports[p].slot != s end);
end;

-- The settle interval ends only when every write accepted before it began
-- has been marked and committed.
procedure start_settle(s : slot_t);
begin
  for l : line_t do
    if writes[s][l].busy then
      writes[s][l].settle := true;
    end;
  end;
end;

procedure free_write(s : slot_t; l : line_t);
begin
  undefine writes[s][l];
  writes[s][l].busy := false;
end;

procedure free_entry(s : slot_t; e : entry_t);
begin
  undefine copies[s][e];
  copies[s][e].phase := Free;
end;

-- A released write is translated with the mapping in force when it is
-- accepted, and it needs a mark only while the tag is live.
procedure accept(s : slot_t; l : line_t);
begin
  assert !writes[s][l].busy "second write in flight to one line";
  latest[s][l] := latest[s][l] + 1;
  writes[s][l].busy := true;
  writes[s][l].committed := false;
  writes[s][l].settle := false;
  writes[s][l].to_destination := slots[s].phase = Done;
  if tag_live(s) then
    writes[s][l].marked := false;
    writes[s][l].parity := slots[s].parity;
  else
    writes[s][l].marked := true;
    undefine writes[s][l].parity;
  end;
end;

procedure flip(s : slot_t);
begin
  slots[s].parity := 1 - slots[s].parity;
  for l : line_t do
    slots[s].rows[slots[s].parity][l] := false;
  end;
end;

procedure abort(s : slot_t);
begin
  slots[s].phase := Aborting;
  undefine slots[s].copy_set;
  undefine slots[s].round;
  holds[s] := false;
  if engine_busy & engine = s then
    engine_busy := false;
    undefine engine;
  end;
end;

procedure last_issue(s : slot_t);
begin
  engine_busy := false;
  undefine engine;
  if slots[s].phase = Round then
    flip(s);
    start_settle(s);
    slots[s].phase := Barrier;
  else
    slots[s].phase := FinalWait;
  end;
end;

-- host writes

ruleset p : port_t; s : slot_t; l : line_t do
  rule "host write presented"
    !ports[p].busy & writes_left > 0 & !writes[s][l].busy
    & !(exists q : port_t do
          ports[q].busy & ports[q].slot = s & ports[q].line = l
        end)
  ==>
  begin
    writes_left := writes_left - 1;
    if held(s) then
      ports[p].busy := true;
      ports[p].slot := s;
      ports[p].line := l;
    else
      accept(s, l);
    end;
  end;
end;

ruleset p : port_t do
  rule "held write accepted"
    ports[p].busy & !held(ports[p].slot)
  ==>
  begin
    accept(ports[p].slot, ports[p].line);
    undefine ports[p];
    ports[p].busy := false;
  end;
end;

-- The parity is encoded a little after acceptance, so a write accepted
-- just before a flip may be marked in either parity.
ruleset s : slot_t; l : line_t; encoded_late : boolean do
  rule "mark lands"
    writes[s][l].busy & !writes[s][l].marked
    & (!encoded_late | (tag_live(s) & writes[s][l].parity != slots[s].parity))
  ==>
  begin
    switch slots[s].phase
    case Idle, Done:
      error "mark for a page whose tag is not live";
    case Aborting, Aborted:
    else
      if encoded_late then
        slots[s].rows[slots[s].parity][l] := true;
      else
        slots[s].rows[writes[s][l].parity][l] := true;
      end;
    end;
    writes[s][l].marked := true;
    undefine writes[s][l].parity;
    if writes[s][l].committed then
      free_write(s, l);
    end;
  end;
end;

ruleset s : slot_t; l : line_t do
  rule "write commits in the fabric"
    writes[s][l].busy & !writes[s][l].committed
  ==>
  begin
    if writes[s][l].to_destination then
      destination[s][l] := latest[s][l];
    else
      assert slots[s].phase != Done "accepted write committed to the source after the remap";
      source[s][l] := latest[s][l];
    end;
    writes[s][l].committed := true;
    if writes[s][l].marked then
      free_write(s, l);
    end;
  end;
end;

-- slot sequence

ruleset s : slot_t do
  rule "tag goes live"
    slots[s].phase = Idle
  ==>
  begin
    slots[s].parity := 0;
    for q : parity_t do
      for l : line_t do
        slots[s].rows[q][l] := false;
      end;
    end;
    for l : line_t do
      slots[s].copy_set[l] := true;
    end;
    slots[s].round := 0;
    start_settle(s);
    if START_SETTLE then
      slots[s].phase := StartSettle;
    else
      slots[s].phase := Round;
    end;
  end;

  rule "start settle ends"
    slots[s].phase = StartSettle & settled(s)
  ==>
  begin
    slots[s].phase := Round;
  end;

  rule "engine takes round"
    slots[s].phase = Round & !engine_busy & !final_waiting()
  ==>
  begin
    engine_busy := true;
    engine := s;
  end;

  rule "engine takes final copy"
    slots[s].phase = Final & !engine_busy & !copy_set_empty(s)
  ==>
  begin
    engine_busy := true;
    engine := s;
  end;

  ruleset e : entry_t do
    rule "copy read issued"
      engine_busy & engine = s & copies[s][e].phase = Free
    ==>
    var
      l : line_t;
    begin
      assert slots[s].phase = Round | slots[s].phase = Final "engine serving an idle slot";
      l := 0;
      while !slots[s].copy_set[l] do
        l := l + 1;
      end;
      slots[s].copy_set[l] := false;
      copies[s][e].phase := Reading;
      copies[s][e].line := l;
      if copy_set_empty(s) then
        last_issue(s);
      end;
    end;
  end;

  rule "round barrier passes"
    slots[s].phase = Barrier
    & (!ROUND_BARRIER | (counters_zero(s) & settled(s)))
  ==>
  var
    count : 0..LINES;
  begin
    count := 0;
    for l : line_t do
      slots[s].copy_set[l] := slots[s].rows[1 - slots[s].parity][l];
      if slots[s].copy_set[l] then
        count := count + 1;
      end;
    end;
    if count < THRESHOLD | slots[s].round = ROUND_LIMIT then
      undefine slots[s].copy_set;
      undefine slots[s].round;
      slots[s].phase := HoldWait;
    else
      slots[s].round := slots[s].round + 1;
      slots[s].phase := Round;
    end;
  end;

  rule "hold taken"
    slots[s].phase = HoldWait
  ==>
  begin
    holds[s] := true;
    start_settle(s);
    slots[s].phase := HoldSettle;
  end;

  rule "hold settle ends"
    slots[s].phase = HoldSettle & settled(s)
  ==>
  begin
    slots[s].phase := Drain;
  end;

  -- Both parities together hold every line written since the last round
  -- began.
  rule "drain ends"
    slots[s].phase = Drain & counters_zero(s)
  ==>
  begin
    for l : line_t do
      slots[s].copy_set[l] := slots[s].rows[0][l] | slots[s].rows[1][l];
    end;
    if copy_set_empty(s) then
      slots[s].phase := FinalWait;
    else
      slots[s].phase := Final;
    end;
  end;

  rule "final writes complete"
    slots[s].phase = FinalWait & counters_zero(s)
  ==>
  begin
    slots[s].phase := Remap;
    if !RELEASE_AFTER_REMAP then
      holds[s] := false;
    end;
  end;

  rule "remap handshake"
    slots[s].phase = Remap
  ==>
  begin
    for l : line_t do
      assert !writes[s][l].busy "accepted write still in flight at the remap";
      assert source[s][l] = latest[s][l] "accepted write missing from the source at the remap";
      assert destination[s][l] = latest[s][l] "destination line stale at the remap";
    end;
    slots[s].phase := Done;
    undefine slots[s].copy_set;
    undefine slots[s].round;
    undefine slots[s].rows;
    undefine slots[s].parity;
    holds[s] := false;
  end;

  rule "abort completes"
    slots[s].phase = Aborting & counters_zero(s)
  ==>
  begin
    slots[s].phase := Aborted;
    undefine slots[s].rows;
    undefine slots[s].parity;
  end;
end;

-- fabric responses, in any order

ruleset s : slot_t; e : entry_t; failed : boolean do
  rule "copy read response"
    copies[s][e].phase = Reading & (!failed | errors_left > 0)
  ==>
  begin
    switch slots[s].phase
    case Idle, StartSettle, Done, Aborted:
      error "read response for a slot with no reads outstanding";
    case Aborting:
      free_entry(s, e);
    else
      if failed then
        errors_left := errors_left - 1;
        abort(s);
        free_entry(s, e);
      else
        copies[s][e].data := source[s][copies[s][e].line];
        copies[s][e].phase := Writing;
      end;
    end;
  end;

  rule "copy write response"
    copies[s][e].phase = Writing & (!failed | errors_left > 0)
  ==>
  var
    l : line_t;
  begin
    l := copies[s][e].line;
    switch slots[s].phase
    case Idle, StartSettle, Done, Aborted:
      error "write response for a slot with no writes outstanding";
    case Aborting:
      if !failed then
        destination[s][l] := copies[s][e].data;
      end;
    else
      if failed then
        errors_left := errors_left - 1;
        abort(s);
      else
        assert copies[s][e].data >= destination[s][l] "stale copy landed after a fresher one";
        destination[s][l] := copies[s][e].data;
      end;
    end;
    free_entry(s, e);
  end;
end;

-- Every page has finished and the host has stopped. This rule only keeps
-- the end state from counting as a deadlock.
rule "all pages finished"
  forall s : slot_t do
    (slots[s].phase = Done | slots[s].phase = Aborted) & page_quiet(s)
  end
==>
begin
end;

startstate "reset"
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].phase := Idle;
    for e : entry_t do
      free_entry(s, e);
    end;
    for l : line_t do
      free_write(s, l);
      source[s][l] := 1;
      destination[s][l] := 0;
      latest[s][l] := 1;
    end;
  end;
  for p : port_t do
    undefine ports[p];
    ports[p].busy := false;
  end;
  writes_left := WRITES;
  errors_left := ERRORS;
  engine_busy := false;
  undefine engine;
  for s : slot_t do
    holds[s] := false;
  end;
end;

invariant "every page in its hold phases is held"
  forall s : slot_t do
    (slots[s].phase = HoldSettle | slots[s].phase = Drain
     | slots[s].phase = Final | slots[s].phase = FinalWait)
    -> held(s)
  end;

invariant "no write lost after the remap"
  forall s : slot_t do
    slots[s].phase = Done
    -> forall l : line_t do
         !writes[s][l].busy -> destination[s][l] = latest[s][l]
       end
  end;

invariant "aborted page keeps its source"
  forall s : slot_t do
    slots[s].phase = Aborted
    -> forall l : line_t do
         !writes[s][l].busy -> source[s][l] = latest[s][l]
       end
  end;

liveness "every page eventually remaps or aborts"
  forall s : slot_t do
    slots[s].phase = Done | slots[s].phase = Aborted
  end;
