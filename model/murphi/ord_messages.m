const
  TILES   : 2;
  DOMAINS : 1;
  WINDOW  : 4;     -- slots per window
  MAXRUN  : 2;     -- slots a lane releases per pass
  MAXLAP  : TILES * MAXRUN;   -- head advance per lap
  SEQS    : 16;
  LATE    : SEQS - WINDOW - MAXLAP;   -- oldest resend still dropped
  MAXREQ  : 2;
  QUEUE   : 2;     -- tile descriptor queue
  FIFO    : 1;     -- merge FIFO per tile and port
  RESENDS : true;  -- duplicates, late resends and far numbers
  FAULT   : 0;

type
  Tile   : 0..TILES-1;
  Domain : 0..DOMAINS-1;
  Seq    : 0..SEQS-1;
  Slot   : 0..WINDOW-1;
  Run    : 0..MAXRUN;
  Count  : 1..MAXREQ;
  Phase  : enum { Free, Dealt, Done, Taken };

  Number : record
    phase   : Phase;
    cluster : Tile;
  end;

  Descriptor : record
    domain  : Domain;
    first   : Seq;
    run     : Run;
    cluster : Tile;
  end;

  Window : record
    bit : array [Slot] of boolean;
    tag : array [Slot] of Seq;     -- number held by a set slot
  end;

  Resend : record
    valid   : boolean;
    cluster : Tile;
    domain  : Domain;
    seq     : Seq;
  end;

  Queue : record
    count : 0..QUEUE;
    entry : array [0..QUEUE-1] of Descriptor;
  end;

  Fifo : record
    count : 0..FIFO;
    entry : array [0..FIFO-1] of Descriptor;
  end;

  Mask : array [Slot] of boolean;

  PendingClear : record
    valid : boolean;
    mask  : Mask;
  end;

var
  beat_at    : Tile;
  head       : array [Domain] of Seq;
  window     : array [Tile] of array [Domain] of Window;
  kept       : array [Tile] of array [Domain] of Seq;
  late_clear : array [Tile] of array [Domain] of PendingClear;
  resend     : Resend;
  queue      : array [Tile] of Queue;
  fifo       : array [Tile] of array [Domain] of Fifo;   -- domain d leaves on port d
  expected   : array [Domain] of Seq;
  tail       : array [Domain] of Seq;
  number     : array [Domain] of array [Seq] of Number;
  egress     : array [Domain] of Seq;

-- HELPERS

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQS - origin) % SEQS;
end;

function accepted(t : Tile; d : Domain; s : Seq) : boolean;
begin
  if FAULT = 1 then
    return true;
  elsif FAULT = 4 then
    return distance(kept[t][d], s) < WINDOW;
  else
    return distance(kept[t][d], s) < WINDOW + MAXLAP;
  endif;
end;

function merge_fifo(t : Tile) : Tile;
begin
  if FAULT = 6 then
    return 0;
  else
    return t;
  endif;
end;

function live(d : Domain; s : Seq) : boolean;
begin
  return number[d][s].phase = Dealt | number[d][s].phase = Done;
end;

procedure forget_old_resend(d : Domain);
begin
  if resend.valid then
    if resend.domain = d then
      if distance(resend.seq, head[d]) > LATE & distance(head[d], resend.seq) >= WINDOW then
        undefine resend;
        resend.valid := false;
      endif;
    endif;
  endif;
end;

procedure clear_slots(t : Tile; d : Domain; mask : Mask);
begin
  for i : Slot do
    if mask[i] then
      window[t][d].bit[i] := false;
      undefine window[t][d].tag[i];
    endif;
  end;
end;

-- RESET

startstate "reset"
begin
  beat_at := 0;
  undefine head;
  undefine window;
  undefine kept;
  undefine late_clear;
  undefine resend;
  resend.valid := false;
  undefine queue;
  undefine fifo;
  undefine expected;
  undefine tail;
  undefine number;
  undefine egress;

  for d : Domain do
    head[d] := 0;
    expected[d] := 0;
    tail[d] := 0;
    egress[d] := 0;
    for s : Seq do
      number[d][s].phase := Free;
    end;
  end;

  for t : Tile do
    queue[t].count := 0;
    for d : Domain do
      kept[t][d] := 0;
      late_clear[t][d].valid := false;
      fifo[t][d].count := 0;
      for i : Slot do
        window[t][d].bit[i] := false;
      end;
    end;
  end;
end;

-- ALLOCATOR

-- The answer has a fixed latency and no backpressure, and the load balancer
-- deals the numbers as it receives them, so a request, its answer and the
-- dealing are one step here.
ruleset d : Domain; n : Count; first_cluster : Tile; second_cluster : Tile do
  rule "allocator answers a request"
    n = 2 | second_cluster = 0
  ==>
  var
    limit : 0..WINDOW + 1;
    s     : Seq;
  begin
    limit := (FAULT = 3 ? WINDOW + 1 : WINDOW);
    if distance(expected[d], tail[d]) + n <= limit then
      for i := 0 to n - 1 do
        s := (tail[d] + i) % SEQS;
        for k := 1 to SEQS / WINDOW - 1 do
          assert !live(d, (s + k * WINDOW) % SEQS) "allocator grants a slot that holds a live number";
        end;
        assert number[d][s].phase = Free "allocator grants a live number";
        number[d][s].phase := Dealt;
        number[d][s].cluster := (i = 0 ? first_cluster : second_cluster);
      end;
      tail[d] := (tail[d] + n) % SEQS;
    endif;
  end;
end;

-- COMPLETIONS

-- The completion port checks and writes the bank a fixed cycle after the
-- cluster sends, so a send and its check are one step here.
procedure take(t : Tile; d : Domain; s : Seq);
var
  slot : Slot;
begin
  slot := s % WINDOW;
  if accepted(t, d, s) & !window[t][d].bit[slot] then
    assert number[d][s].phase = Done & number[d][s].cluster = t "tile accepts a number its cluster does not hold";
    window[t][d].bit[slot] := true;
    window[t][d].tag[slot] := s;
  elsif number[d][s].phase = Done & number[d][s].cluster = t then
    assert accepted(t, d, s) "live completion outside the accept range";
    assert window[t][d].tag[slot] = s "slot still holds an older number";
  endif;
end;

ruleset t : Tile; d : Domain; offset : Slot; keep : boolean do
  rule "cluster completes"
    (RESENDS | !keep)
    & number[d][(expected[d] + offset) % SEQS].phase = Dealt
    & number[d][(expected[d] + offset) % SEQS].cluster = t
  ==>
  var
    s : Seq;
  begin
    s := (expected[d] + offset) % SEQS;
    number[d][s].phase := Done;
    if keep & RESENDS then
      resend.valid := true;
      resend.cluster := t;
      resend.domain := d;
      resend.seq := s;
    endif;
    take(t, d, s);
  end;
end;

rule "cluster resends"
  RESENDS & resend.valid
==>
begin
  take(resend.cluster, resend.domain, resend.seq);
end;

-- Numbers in [head + WINDOW + MAXLAP, head + SEQS - MAXLAP) are outside every
-- tile's accept range whatever its kept head, and never live. The cluster
-- sends the two ends of that band.
ruleset t : Tile; d : Domain; s : Seq do
  rule "cluster sends a number far outside the window"
    RESENDS
    & (distance(head[d], s) = WINDOW + MAXLAP | distance(head[d], s) = SEQS - MAXLAP - 1)
  ==>
  begin
    take(t, d, s);
  end;
end;

-- TOKEN

-- One beat carries every domain, lane d serving domain d.
rule "beat passes a tile"
  forall d : Domain do !late_clear[beat_at][d].valid end
==>
var
  t    : Tile;
  h    : Seq;
  s    : Seq;
  run  : Run;
  mask : Mask;
  room : boolean;
begin
  t := beat_at;
  room := QUEUE - queue[t].count >= DOMAINS | FAULT = 5;

  for d : Domain do
    h := head[d];
    assert distance(kept[t][d], h) <= MAXLAP "token head outside the lap bound";

    for i : Slot do
      mask[i] := false;
    end;

    run := 0;
    if room then
      while run < MAXRUN & window[t][d].bit[(h + run) % WINDOW] do
        s := (h + run) % SEQS;
        assert window[t][d].tag[s % WINDOW] = s "slot holds a stale number";
        assert number[d][s].phase = Done & number[d][s].cluster = t "tile releases a number its cluster did not complete";
        number[d][s].phase := Taken;
        mask[s % WINDOW] := true;
        run := run + 1;
      end;
    endif;

    if FAULT = 2 & run > 0 then
      late_clear[t][d].valid := true;
      late_clear[t][d].mask := mask;
    else
      clear_slots(t, d, mask);
    endif;

    if run > 0 then
      assert queue[t].count < QUEUE "tile queue overflow";
      queue[t].entry[queue[t].count].domain := d;
      queue[t].entry[queue[t].count].first := h;
      queue[t].entry[queue[t].count].run := run;
      queue[t].entry[queue[t].count].cluster := t;
      queue[t].count := queue[t].count + 1;
    endif;

    head[d] := (h + run) % SEQS;
    kept[t][d] := head[d];
    forget_old_resend(d);
  end;

  beat_at := (t + 1) % TILES;
end;

ruleset t : Tile; d : Domain do
  rule "late clear lands"
    late_clear[t][d].valid
  ==>
  begin
    clear_slots(t, d, late_clear[t][d].mask);
    undefine late_clear[t][d];
    late_clear[t][d].valid := false;
  end;
end;

-- RELEASE LINK

ruleset t : Tile do
  rule "tile queue sends a descriptor"
    queue[t].count > 0
    & fifo[merge_fifo(t)][queue[t].entry[0].domain].count < FIFO
  ==>
  var
    entry : Descriptor;
    f     : Tile;
  begin
    entry := queue[t].entry[0];
    assert distance(expected[entry.domain], entry.first) < WINDOW "descriptor behind the merge's next expected";

    f := merge_fifo(t);
    fifo[f][entry.domain].entry[fifo[f][entry.domain].count] := entry;
    fifo[f][entry.domain].count := fifo[f][entry.domain].count + 1;

    for i := 0 to QUEUE - 1 do
      if i + 1 < QUEUE then
        queue[t].entry[i] := queue[t].entry[i + 1];
      endif;
    end;
    queue[t].count := queue[t].count - 1;
    undefine queue[t].entry[queue[t].count];
  end;
end;

-- MERGE AND EGRESS

ruleset t : Tile; d : Domain do
  rule "merge issues a descriptor"
    fifo[t][d].count > 0 & fifo[t][d].entry[0].first = expected[d]
  ==>
  var
    entry : Descriptor;
    s     : Seq;
  begin
    entry := fifo[t][d].entry[0];
    assert entry.first = egress[d] "release out of order";
    for i := 0 to MAXRUN - 1 do
      if i < entry.run then
        s := (entry.first + i) % SEQS;
        assert number[d][s].phase = Taken "number released twice or never completed";
        assert number[d][s].cluster = entry.cluster "number released under the wrong cluster";
        undefine number[d][s];
        number[d][s].phase := Free;
      endif;
    end;
    egress[d] := (entry.first + entry.run) % SEQS;
    expected[d] := (expected[d] + entry.run) % SEQS;

    for i := 0 to FIFO - 1 do
      if i + 1 < FIFO then
        fifo[t][d].entry[i] := fifo[t][d].entry[i + 1];
      endif;
    end;
    fifo[t][d].count := fifo[t][d].count - 1;
    undefine fifo[t][d].entry[fifo[t][d].count];
  end;
end;

-- PROPERTIES

invariant "a set slot holds a completed number of its own cluster"
  forall t : Tile do forall d : Domain do forall i : Slot do
    (window[t][d].bit[i] & !(late_clear[t][d].valid & late_clear[t][d].mask[i]))
    ->
    (number[d][window[t][d].tag[i]].phase = Done & number[d][window[t][d].tag[i]].cluster = t)
  end end end;

invariant "head lies between the merge and the allocator"
  forall d : Domain do
    distance(expected[d], head[d]) <= distance(expected[d], tail[d])
  end;

invariant "allocator stays within one window of the merge"
  forall d : Domain do
    distance(expected[d], tail[d]) <= WINDOW
  end;

liveness "every granted number is released"
  forall d : Domain do
    expected[d] = tail[d]
  end;
