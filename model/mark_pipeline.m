-- Snoop mark pipeline, bitmap rows and fresh flags, one clock edge per step

const
  SLOTS : 2;
  LINES : 2;
  PORTS : 2;
  WRITES : 2;
  ROUND_LIMIT : 1;
  SETTLE : 4;

  -- Design switches. The correct design has all three true, and run.sh
  -- clears one at a time to see the checks fail.
  SCAN_AFTER_SETTLE : true;
  FRESH_AT_ENCODE : true;
  READY_AT_HOLD_EDGE : true;

type
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  port_t : 0..PORTS-1;
  parity_t : 0..1;
  round_t : 0..ROUND_LIMIT;
  timer_t : 0..SETTLE;

  -- host input per port and cycle: 0 nothing new, 1 to SLOTS*LINES a line
  -- of a page under migration, and the last value a page with no slot
  input_t : 0..SLOTS*LINES+1;

  phase_t : enum { Idle, Round, Barrier, HoldWait, Hold, Remap, Done };

  request_t : record
    valid : boolean;
    other : boolean;
    slot : slot_t;
    line : line_t;
  end;

  -- owed is a checking field only: the write was accepted while its tag
  -- was live, so its line must reach a row that the scanner reads
  accepted_t : record
    valid : boolean;
    other : boolean;
    slot : slot_t;
    line : line_t;
    owed : boolean;
  end;

  compared_t : record
    valid : boolean;
    slot : slot_t;
    line : line_t;
    owed : boolean;
  end;

  encoded_t : record
    valid : boolean;
    slot : slot_t;
    line : line_t;
    parity : parity_t;
    full_mask : boolean;
    owed : boolean;
  end;

  row_t : array [line_t] of boolean;

  slot_state_t : record
    phase : phase_t;
    parity : parity_t;
    round : round_t;
    timer : timer_t;
  end;

var
  presented : array [port_t] of request_t;
  ready : array [port_t] of boolean;
  refused : array [port_t] of boolean;
  port_register : array [port_t] of accepted_t;
  compare_register : array [port_t] of compared_t;
  encode_register : array [port_t] of encoded_t;

  -- bitmap macros, one per port and parity, row = slot
  rows : array [port_t] of array [parity_t] of array [slot_t] of row_t;
  fresh : array [slot_t] of array [port_t] of array [parity_t] of boolean;

  slots : array [slot_t] of slot_state_t;
  holds : array [slot_t] of boolean;
  writes_left : 0..WRITES;

  -- lines owed to the scanner, by the parity row their mark went to
  expected : array [slot_t] of array [parity_t] of row_t;

function tag_live(s : slot_t) : boolean;
begin
  switch slots[s].phase
  case Round, Barrier, HoldWait, Hold, Remap:
    return true;
  else
    return false;
  end;
end;

function held(s : slot_t) : boolean;
begin
  return holds[s];
end;

function any_hold() : boolean;
begin
  return exists s : slot_t do holds[s] end;
end;

function hits_held_page(r : request_t) : boolean;
begin
  return r.valid & !r.other & held(r.slot);
end;

-- A row whose fresh flag is clear reads as zero. A row whose flag is set
-- but whose first mark has not been written yet still holds the bits of
-- an earlier round, which the model leaves undefined.
function read_row(p : port_t; q : parity_t; s : slot_t; l : line_t) : boolean;
begin
  if !fresh[s][p][q] then
    return false;
  end;
  assert !isundefined(rows[p][q][s][l]) "row read before its first mark of the round was written";
  return rows[p][q][s][l];
end;

function owed_in_pipeline(s : slot_t) : boolean;
begin
  return exists p : port_t do
       (port_register[p].valid & port_register[p].owed & port_register[p].slot = s)
     | (compare_register[p].valid & compare_register[p].owed & compare_register[p].slot = s)
     | (encode_register[p].valid & encode_register[p].owed & encode_register[p].slot = s)
  end;
end;

procedure clear_fresh(s : slot_t; q : parity_t);
begin
  for p : port_t do
    fresh[s][p][q] := false;
    undefine rows[p][q][s];
  end;
end;

-- Reads the rows of one parity from both ports, checks that every owed
-- line is there, and returns the number of dirty lines.
function read_rows(s : slot_t; q : parity_t) : 0..LINES;
var
  count : 0..LINES;
  dirty : boolean;
begin
  count := 0;
  for l : line_t do
    dirty := false;
    for p : port_t do
      if read_row(p, q, s, l) then
        dirty := true;
      end;
    end;
    assert !expected[s][q][l] | dirty "accepted write lost: its line is not in the rows read";
    if dirty then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure decode_input(i : input_t; var r : request_t);
begin
  undefine r;
  if i = 0 then
    r.valid := false;
  elsif i = SLOTS*LINES+1 then
    r.valid := true;
    r.other := true;
  else
    r.valid := true;
    r.other := false;
    r.slot := (i - 1) / LINES;
    r.line := (i - 1) % LINES;
  end;
end;

ruleset input0 : input_t; input1 : input_t; go0 : boolean; go1 : boolean do
  rule "clock"
    -- a request waiting for ready stays as it is
    (!(presented[0].valid & !ready[0]) | input0 = 0)
    & (!(presented[1].valid & !ready[1]) | input1 = 0)
    & (input0 = 0 | input1 = 0 | writes_left >= 2)
    & (input0 = 0 & input1 = 0 | writes_left >= 1)
    -- go only where a slot takes a decision this cycle
    & (!go0 | slots[0].phase = Idle | slots[0].phase = Round
       | slots[0].phase = HoldWait | slots[0].phase = Remap)
    & (!go1 | slots[1].phase = Idle | slots[1].phase = Round
       | slots[1].phase = HoldWait | slots[1].phase = Remap)
  ==>
  var
    go : array [slot_t] of boolean;
    input : array [port_t] of input_t;
    accepted : array [port_t] of boolean;
    live_before : array [slot_t] of boolean;
    hold_before : boolean;
    held_before : array [slot_t] of boolean;
    next_request : request_t;
    next_encode : array [port_t] of encoded_t;
    count : 0..LINES;
    finished : parity_t;
    q : parity_t;
    s : slot_t;
    l : line_t;
  begin
    go[0] := go0;
    go[1] := go1;
    input[0] := input0;
    input[1] := input1;
    for t : slot_t do
      live_before[t] := tag_live(t);
    end;
    hold_before := any_hold();
    for t : slot_t do
      held_before[t] := holds[t];
    end;

    -- Scanner and final reads see the rows as they were before this edge.
    -- The final read takes both parities, which together hold every line
    -- written since the last round began.
    for t : slot_t do
      if slots[t].phase = Barrier & slots[t].timer = (SCAN_AFTER_SETTLE ? SETTLE : 1) then
        finished := 1 - slots[t].parity;
        count := read_rows(t, finished);
        for m : line_t do
          expected[t][finished][m] := false;
        end;
        if count = 0 | slots[t].round = ROUND_LIMIT then
          slots[t].phase := HoldWait;
          undefine slots[t].round;
          undefine slots[t].timer;
        else
          slots[t].round := slots[t].round + 1;
          slots[t].phase := Round;
          undefine slots[t].timer;
        end;
      elsif slots[t].phase = Hold & slots[t].timer = SETTLE then
        for r : parity_t do
          count := read_rows(t, r);
          for m : line_t do
            expected[t][r][m] := false;
          end;
        end;
        assert !owed_in_pipeline(t) "accepted write lost: still in the mark pipeline at the final read";
        slots[t].phase := Remap;
        undefine slots[t].timer;
      end;
    end;

    -- cycle 2: encode slot, parity and fresh flag, from the flags as they
    -- were before this edge
    for p : port_t do
      undefine next_encode[p];
      next_encode[p].valid := compare_register[p].valid;
      if compare_register[p].valid then
        s := compare_register[p].slot;
        q := slots[s].parity;
        next_encode[p].slot := s;
        next_encode[p].line := compare_register[p].line;
        next_encode[p].parity := q;
        next_encode[p].full_mask := !fresh[s][p][q];
        next_encode[p].owed := compare_register[p].owed;
        if FRESH_AT_ENCODE then
          fresh[s][p][q] := true;
        end;
      end;
    end;

    -- cycle 3: bitmap write
    for p : port_t do
      if encode_register[p].valid then
        s := encode_register[p].slot;
        q := encode_register[p].parity;
        l := encode_register[p].line;
        if encode_register[p].full_mask then
          for m : line_t do
            rows[p][q][s][m] := (m = l);
          end;
        else
          rows[p][q][s][l] := true;
        end;
        if !FRESH_AT_ENCODE then
          fresh[s][p][q] := true;
        end;
        if encode_register[p].owed then
          expected[s][q][l] := true;
        end;
      end;
    end;
    encode_register := next_encode;

    -- cycle 1: compare against the live tags
    for p : port_t do
      if port_register[p].valid & !port_register[p].other
         & live_before[port_register[p].slot] then
        compare_register[p].valid := true;
        compare_register[p].slot := port_register[p].slot;
        compare_register[p].line := port_register[p].line;
        compare_register[p].owed := port_register[p].owed;
      else
        assert !(port_register[p].valid & port_register[p].owed) "accepted write to a live page missed the compare";
        undefine compare_register[p];
        compare_register[p].valid := false;
      end;
    end;

    -- cycle 0: acceptance into the port register
    for p : port_t do
      accepted[p] := presented[p].valid & ready[p];
      if accepted[p] then
        assert !hits_held_page(presented[p]) "write to the held page accepted";
        port_register[p].valid := true;
        port_register[p].other := presented[p].other;
        if presented[p].other then
          undefine port_register[p].slot;
          undefine port_register[p].line;
          port_register[p].owed := false;
        else
          port_register[p].slot := presented[p].slot;
          port_register[p].line := presented[p].line;
          port_register[p].owed := live_before[presented[p].slot];
        end;
      else
        undefine port_register[p];
        port_register[p].valid := false;
      end;
    end;

    -- slot sequence
    for t : slot_t do
      switch slots[t].phase
      case Idle:
        if go[t] then
          slots[t].phase := Round;
          slots[t].parity := 0;
          slots[t].round := 0;
          clear_fresh(t, 0);
          clear_fresh(t, 1);
        end;
      case Round:
        if go[t] then
          slots[t].parity := 1 - slots[t].parity;
          for m : line_t do
            assert !expected[t][slots[t].parity][m] "accepted write lost: mark cleared by the parity flip";
          end;
          clear_fresh(t, slots[t].parity);
          slots[t].phase := Barrier;
          slots[t].timer := 1;
        end;
      case Barrier, Hold:
        if slots[t].timer < SETTLE then
          slots[t].timer := slots[t].timer + 1;
        end;
      case HoldWait:
        if go[t] then
          holds[t] := true;
          slots[t].phase := Hold;
          slots[t].timer := 1;
        end;
      case Remap:
        -- The tag leaves the match at the handshake, and the hold is
        -- released at the same edge, so a held write is accepted in the
        -- next cycle at the earliest.
        if go[t] then
          assert held(t) "remap without the hold";
          holds[t] := false;
          slots[t].phase := Done;
          undefine slots[t].parity;
          undefine slots[t].round;
          for r : parity_t do
            clear_fresh(t, r);
          end;
        end;
      case Done:
      end;
    end;

    -- Ready comes from a flop. Outside a hold it is high. While a page is
    -- held, a request is checked against the held tag in its first cycle
    -- and ready rises in the next cycle unless it hits.
    for p : port_t do
      if !(READY_AT_HOLD_EDGE ? any_hold() : hold_before) then
        ready[p] := true;
      elsif !hold_before then
        ready[p] := false;
      elsif accepted[p] | !presented[p].valid then
        ready[p] := false;
      else
        ready[p] := !hits_held_page(presented[p]);
      end;
    end;

    -- a write to a page that is not held is refused for one cycle at most
    for p : port_t do
      if presented[p].valid & !accepted[p] then
        assert !refused[p]
               | (!presented[p].other & held_before[presented[p].slot])
               "write to a page that is not held refused twice";
        refused[p] := true;
      else
        refused[p] := false;
      end;
    end;

    -- host presents the next request, or keeps the one not yet accepted
    for p : port_t do
      if !presented[p].valid | accepted[p] then
        decode_input(input[p], next_request);
        presented[p] := next_request;
        if next_request.valid then
          writes_left := writes_left - 1;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for p : port_t do
    undefine presented[p];
    presented[p].valid := false;
    ready[p] := true;
    refused[p] := false;
    undefine port_register[p];
    port_register[p].valid := false;
    undefine compare_register[p];
    compare_register[p].valid := false;
    undefine encode_register[p];
    encode_register[p].valid := false;
  end;
  undefine rows;
  for s : slot_t do
    undefine slots[s];
    slots[s].phase := Idle;
    for p : port_t do
      for q : parity_t do
        fresh[s][p][q] := false;
      end;
    end;
    for q : parity_t do
      for l : line_t do
        expected[s][q][l] := false;
      end;
    end;
  end;
  for s : slot_t do
    holds[s] := false;
  end;
  writes_left := WRITES;
end;

invariant "every page in its hold phases is held"
  forall s : slot_t do
    (slots[s].phase = Hold | slots[s].phase = Remap) -> held(s)
  end;

invariant "finished slot owes nothing"
  forall s : slot_t do
    slots[s].phase = Done
    -> (!owed_in_pipeline(s)
        & forall q : parity_t do forall l : line_t do !expected[s][q][l] end end)
  end;

liveness "every slot finishes and every request is accepted"
  (forall s : slot_t do slots[s].phase = Done end)
  & (forall p : port_t do !presented[p].valid end);
