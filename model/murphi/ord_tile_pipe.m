const
  WINDOW   : 4;     -- slots per window
  MAXRUN   : 2;     -- slots a lane releases per pass
  LANES    : 2;     -- lanes per beat, lane 0 modelled in full
  MAXLAP   : 4;     -- head advance per lap
  UPSTREAM : MAXLAP - MAXRUN;   -- head advance by the other tiles between passes
  SEQS     : 16;
  QUEUE    : 3;     -- descriptor queue entries
  DRAIN    : 2;     -- descriptors leaving per cycle
  FAULT    : 0;

type
  Seq      : 0..SEQS-1;
  Slot     : 0..WINDOW-1;
  Offset   : 0..MAXRUN-1;
  Run      : 0..MAXRUN;
  Fill     : 0..QUEUE;
  Stage    : 0..4;
  Phase    : enum { Free, Mine, Done, Other };
  Mask     : array [Slot] of boolean;
  Rotated  : array [Offset] of boolean;

var
  -- completion port register
  port_valid : boolean;
  port_seq   : Seq;

  -- lane 0 window
  bit  : array [Slot] of boolean;
  tag  : array [Slot] of Seq;       -- number held by a set slot
  kept : Seq;

  -- hop pipeline, stage = cycles since the beat entered S1
  stage      : Stage;
  s1_head    : Seq;
  s2_active  : boolean;
  s2_rotated : Rotated;
  s2_word    : Mask;
  s3_active  : boolean;
  s3_run     : Run;
  s3_mask    : Mask;
  s3_word    : Mask;
  s3_other   : 0..1;                -- descriptor from the other lane
  s4_head    : Seq;

  queue_fill : Fill;

  -- environment
  number        : array [Seq] of Phase;
  head          : Seq;              -- head of the domain round the whole ring
  tail          : Seq;
  last_first    : Seq;              -- run that lane 0 released last
  last_run      : Run;

-- HELPERS

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQS - origin) % SEQS;
end;

function slot_offset(origin : Seq; slot : Slot) : Slot;
begin
  return (slot + WINDOW - origin % WINDOW) % WINDOW;
end;

function in_range(s : Seq) : boolean;
begin
  return distance(kept, s) < WINDOW + MAXLAP;
end;

function occupied() : boolean;
begin
  return exists i : Slot do bit[i] end;
end;

-- The cluster sends a number dealt to it, resends one it has completed or
-- that the tile released last, or sends a number far outside the window. A
-- far number waits a cycle in the port register, during which the head moves
-- by at most MAXRUN or UPSTREAM, so only the two ends of the band that stays
-- outside the accept range are sent.
function legal_completion(s : Seq) : boolean;
begin
  return number[s] = Mine
       | number[s] = Done
       | (last_run > 0 & distance(last_first, s) < last_run)
       | distance(head, s) = WINDOW + MAXLAP + MAXRUN
       | distance(head, s) = SEQS - UPSTREAM - 1;
end;

-- RESET

startstate "reset"
begin
  undefine port_seq;
  undefine tag;
  undefine s1_head;
  undefine s2_active;
  undefine s2_rotated;
  undefine s2_word;
  undefine s3_active;
  undefine s3_run;
  undefine s3_mask;
  undefine s3_word;
  undefine s3_other;
  undefine s4_head;
  undefine last_first;

  port_valid := false;
  for i : Slot do
    bit[i] := false;
  end;
  kept := 0;
  stage := 0;
  queue_fill := 0;

  -- an idle lane's stage registers hold their last values in this fault
  if FAULT = 4 then
    s2_active := false;
    s3_active := false;
    s3_run := 0;
    for i : Offset do
      s2_rotated[i] := false;
    end;
    for i : Slot do
      s3_mask[i] := false;
    end;
  endif;

  for s : Seq do
    number[s] := Free;
  end;
  head := 0;
  tail := 0;
  last_run := 0;
end;

-- ALLOCATOR

-- The allocator sees the head as soon as S4 has cleared the run, which is the
-- earliest that any view of the merge can give it.
ruleset mine : boolean do
  rule "allocator grants a number"
    distance(head, tail) < WINDOW
  ==>
  begin
    assert number[tail] = Free "allocator grants a live number";
    number[tail] := (mine ? Mine : Other);
    tail := (tail + 1) % SEQS;
  end;
end;

-- CLOCK

-- token: 0 nothing, 1 a descriptor from the other lane (stage 2 only), 2 and
-- up a beat whose head the other tiles moved on by token - 2 (stage 0 or 4).
ruleset cpl : 0..SEQS; token : 0..UPSTREAM + 2; ready : boolean do
  rule "clock edge"
    (token = 0 | (token = 1 & stage = 2) | (token >= 2 & (stage = 0 | stage = 4)))
    & (!ready | queue_fill > 0)
    & (cpl = SEQS | legal_completion(cpl))
    & forall i : 0..UPSTREAM - 1 do token < i + 3 | number[(head + i) % SEQS] = Other end
  ==>
  var
    s        : Seq;
    slot     : Slot;
    set      : boolean;
    room     : boolean;
    run      : Run;
    cleared  : Mask;
    restore  : boolean;
    written  : 0..LANES;
    drained  : 0..DRAIN;
    fill     : 0..QUEUE + LANES;
  begin
    -- COMPLETION CHECK
    -- The range check and the slot check read the kept head and the bank as
    -- they stand before this edge, the edge on which S4 clears and loads.
    set := false;
    if port_valid then
      s := port_seq;
      slot := s % WINDOW;
      if in_range(s) & !bit[slot] then
        assert number[s] = Done "tile accepts a number its cluster does not hold";
        set := true;
      elsif number[s] = Done then
        assert in_range(s) "live completion outside the accept range";
        assert tag[slot] = s "slot still holds an older number";
      endif;
    endif;

    -- ROOM
    room := QUEUE - queue_fill >= LANES;
    if FAULT = 3 then
      room := QUEUE - queue_fill >= 1;
    endif;

    -- S2
    if stage = 1 then
      s2_active := occupied();
      if s2_active then
        for i : Offset do
          s2_rotated[i] := bit[(s1_head + i) % WINDOW];
        end;
        if FAULT = 2 then
          s2_word := bit;
        endif;
      elsif FAULT != 4 then
        undefine s2_rotated;
      endif;
    endif;

    -- S3
    if stage = 2 then
      s3_other := (room ? token : 0);
      s3_active := s2_active;
      if s2_active then
        run := 0;
        while room & run < MAXRUN & s2_rotated[run] do
          run := run + 1;
        end;
        s3_run := run;
        for i : Slot do
          s3_mask[i] := slot_offset(s1_head, i) < run;
        end;
        if FAULT = 2 then
          s3_word := s2_word;
          undefine s2_word;
        endif;
      elsif FAULT != 4 then
        undefine s3_run;
        undefine s3_mask;
      endif;
      if FAULT != 4 then
        undefine s2_active;
        undefine s2_rotated;
      endif;
    endif;

    -- S4
    for i : Slot do
      cleared[i] := false;
    end;
    restore := false;
    written := 0;
    if stage = 3 then
      run := 0;
      if s3_active | FAULT = 4 then
        run := s3_run;
        for i : Slot do
          if s3_mask[i] then
            assert bit[i] "run covers a clear slot";
            assert tag[i] = (s1_head + slot_offset(s1_head, i)) % SEQS "slot holds a stale number";
            assert number[tag[i]] = Done "tile releases a number its cluster did not complete";
            number[tag[i]] := Free;
            cleared[i] := true;
          endif;
        end;
        restore := FAULT = 2 & s3_active;
        if run > 0 then
          written := 1;
        endif;
      endif;
      written := written + s3_other;

      head := (s1_head + run) % SEQS;
      s4_head := head;
      -- The faults load the kept head a cycle late, or skip it for an idle lane.
      if FAULT != 1 & !(FAULT = 5 & !s3_active) then
        kept := head;
      endif;

      last_run := run;
      if run > 0 then
        last_first := s1_head;
      else
        undefine last_first;
      endif;

      undefine s3_other;
      if FAULT != 4 then
        undefine s3_active;
        undefine s3_run;
        undefine s3_mask;
      endif;
    endif;

    -- S5
    if stage = 4 then
      if FAULT = 1 then
        kept := s4_head;
      endif;
      undefine s4_head;
    endif;

    -- QUEUE
    drained := 0;
    if ready then
      drained := (queue_fill < DRAIN ? queue_fill : DRAIN);
    endif;
    fill := queue_fill - drained + written;
    assert fill <= QUEUE "tile queue overflow";
    queue_fill := fill;

    -- BANK
    -- The fault writes back the word that S2 read, less the run, instead of
    -- clearing by mask.
    for i : Slot do
      if cleared[i] | (restore & !s3_word[i]) then
        bit[i] := false;
        undefine tag[i];
      endif;
    end;
    if restore then
      undefine s3_word;
    endif;
    if set then
      bit[slot] := true;
      tag[slot] := s;
    endif;

    -- S1
    if token >= 2 then
      stage := 1;
      for i : 0..UPSTREAM - 1 do
        if i < token - 2 then
          number[(head + i) % SEQS] := Free;
        endif;
      end;
      head := (head + token - 2) % SEQS;
      s1_head := head;
    elsif stage = 4 then
      stage := 0;
      undefine s1_head;
    elsif stage > 0 then
      stage := stage + 1;
    endif;

    -- COMPLETION PORT
    if cpl = SEQS then
      port_valid := false;
      undefine port_seq;
    else
      port_valid := true;
      port_seq := cpl;
      if number[cpl] = Mine then
        number[cpl] := Done;
      endif;
    endif;
  end;
end;

-- PROPERTIES

invariant "a set slot holds a completed number"
  forall i : Slot do
    bit[i] -> number[tag[i]] = Done
  end;

invariant "a completed number is in the port or in its slot"
  forall s : Seq do
    number[s] = Done
    ->
    ((port_valid & port_seq = s) | (bit[s % WINDOW] & tag[s % WINDOW] = s))
  end;
