-- Go-back-N messages of one job on one slice, with lossy senders

const
  RANKS: 2;
  WINDOW: 4;
  EPOCHS: 4;
  WIRE: 2;
  NACKS: 1;

  -- A job gets fewer rollbacks per walk pass than half the epoch range.
  BUDGET: 1;

  -- Variant switches, changed by the Makefile for the runs that must fail.
  -- FLOOR_RULE 0 keeps the lower floor unless the job has had no rollback
  -- or L is above F, 1 keeps it unless every rank word holds the current
  -- epoch, 2 always takes the new gap as the floor, and 3 keeps the lower
  -- floor as rule 0 but starts the range clear and the NACK at the gap.
  FLOOR_RULE: 0;
  USE_BUDGET: true;
  SENDER_TIMER: true;

type
  rank_t: 0..RANKS-1;
  wire_t: scalarset(WIRE);
  queue_t: 0..NACKS-1;

  -- PSNs are held as their distance from L, the oldest incomplete PSN,
  -- and -1 stands for any PSN below L
  offset_t: 0..WINDOW-1;
  ahead_t: 0..WINDOW;
  floor_t: -1..WINDOW-1;
  relative_t: -1..WINDOW;

  -- rank epochs are held as their distance from the current epoch E
  epoch_t: 0..EPOCHS-1;

  -- a sender, a contribution or a NACK holds only whether its epoch is
  -- the current one, because an older epoch that came round again would
  -- act as a retransmission, which the rules allow anyway
  contribution_t: record
    current: boolean;
    rank: rank_t;
    psn: offset_t;
  end;

  nack_t: record
    current: boolean;
    psn: floor_t;
  end;

  rank_word_t: record
    expected: ahead_t;
    epoch: epoch_t;
    pending: boolean;
  end;

  -- merged is not in the slot word: it follows the ALU accumulator
  slot_word_t: record
    valid: boolean;
    count: 1..RANKS;
    merged: array [rank_t] of boolean;
  end;

  sender_t: record
    next: ahead_t;
    current: boolean;
  end;

var
  -- job state, the window is indexed by distance from L
  floor: floor_t;
  rolled: boolean;
  budget_used: 0..BUDGET;
  retry_armed: boolean;
  walk: rank_t;

  ranks: array [rank_t] of rank_word_t;
  window: array [offset_t] of slot_word_t;
  nacks: array [queue_t] of nack_t;
  nack_count: 0..NACKS;

  -- senders and the wire between them and the slice
  senders: array [rank_t] of sender_t;
  wire: array [wire_t] of contribution_t;

  -- rollbacks since each rank word last took the current epoch
  behind: array [rank_t] of 0..EPOCHS;

  -- set by the step that completes L, cleared by every other step
  advanced: boolean;

function lower(a: relative_t; b: relative_t): relative_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function budget_free(): boolean;
begin
  return !USE_BUDGET | budget_used < BUDGET;
end;

function rebased(r: rank_t): relative_t;
begin
  if ranks[r].epoch != 0 then
    return lower(ranks[r].expected, floor);
  end;
  return ranks[r].expected;
end;

procedure clear_slot(d: offset_t);
begin
  window[d].valid := false;
  undefine window[d].count;
  undefine window[d].merged;
end;

procedure queue_nack(p: floor_t);
begin
  assert nack_count < NACKS "NACK queue overflow";
  nacks[nack_count].current := true;
  nacks[nack_count].psn := p;
  nack_count := nack_count + 1;
end;

procedure write_rank(r: rank_t; x: relative_t; p: boolean);
begin
  assert x >= 0 "rank expects a completed PSN";
  ranks[r].expected := x;
  ranks[r].epoch := 0;
  ranks[r].pending := p;
  behind[r] := 0;
end;

procedure rollback(g: offset_t);
var
  keep_gap: boolean;
  f: relative_t;
  start: relative_t;
begin
  -- new floor
  if FLOOR_RULE = 1 then
    keep_gap := forall r: rank_t do ranks[r].epoch = 0 endforall;
  elsif FLOOR_RULE = 2 then
    keep_gap := true;
  else
    keep_gap := !rolled | floor < 0;
  end;
  if keep_gap then
    f := g;
  else
    f := lower(g, floor);
  end;
  assert f >= 0 "floor below the oldest incomplete PSN";
  if FLOOR_RULE = 3 then
    start := g;
  else
    start := f;
  end;

  -- new epoch, every stored epoch moves one further from it
  for r: rank_t do
    ranks[r].epoch := (ranks[r].epoch + 1) % EPOCHS;
    senders[r].current := false;
    if behind[r] < EPOCHS then
      behind[r] := behind[r] + 1;
    end;
  end;
  for k: wire_t do
    if !isundefined(wire[k].current) then
      wire[k].current := false;
    end;
  end;
  for q: queue_t do
    if q < nack_count then
      nacks[q].current := false;
    end;
  end;

  floor := f;
  rolled := true;
  retry_armed := true;
  if USE_BUDGET then
    budget_used := budget_used + 1;
  end;

  -- range clear
  for d: offset_t do
    if d >= start then
      clear_slot(d);
    end;
  end;

  queue_nack(start);
end;

-- L completes, every held PSN moves one step closer
procedure advance();
begin
  for r: rank_t do
    assert ranks[r].expected > 0 "rank behind a completed PSN";
    ranks[r].expected := ranks[r].expected - 1;
    if senders[r].next > 0 then
      senders[r].next := senders[r].next - 1;
    end;
  end;
  for k: wire_t do
    if !isundefined(wire[k].psn) then
      if wire[k].psn = 0 then
        undefine wire[k];
      else
        wire[k].psn := wire[k].psn - 1;
      end;
    end;
  end;
  for q: queue_t do
    if q < nack_count & nacks[q].psn >= 0 then
      nacks[q].psn := nacks[q].psn - 1;
    end;
  end;
  if floor >= 0 then
    floor := floor - 1;
  end;
  for d: offset_t do
    if d < WINDOW - 1 then
      window[d] := window[d + 1];
    end;
  end;
  clear_slot(WINDOW - 1);
  advanced := true;
end;

procedure arrive(c: contribution_t);
var
  r: rank_t;
  x: relative_t;
  d: offset_t;
  raise: boolean;
begin
  r := c.rank;
  x := rebased(r);

  -- stale
  if !c.current & c.psn >= floor then
    return;
  end;

  -- duplicate
  if c.psn < x then
    return;
  end;

  -- gap
  if c.psn > x then
    raise := !ranks[r].pending & budget_free();
    write_rank(r, x, true);
    if raise then
      rollback(x);
    end;
    return;
  end;

  -- accept
  d := c.psn;
  if !window[d].valid then
    window[d].valid := true;
    window[d].count := 1;
    for q: rank_t do
      window[d].merged[q] := (q = r);
    end;
  else
    assert !window[d].merged[r] "rank merged twice into one slot";
    window[d].count := window[d].count + 1;
    window[d].merged[r] := true;
  end;
  write_rank(r, d + 1, false);
  if d = floor & c.current then
    retry_armed := false;
  end;

  -- complete
  if window[d].count = RANKS then
    assert forall q: rank_t do window[d].merged[q] endforall "completion without every rank";
    assert d = 0 "completion out of PSN order";
    advance();
  end;
end;

startstate "job initialized"
begin
  floor := 0;
  rolled := false;
  budget_used := 0;
  retry_armed := false;
  walk := 0;
  for r: rank_t do
    ranks[r].expected := 0;
    ranks[r].epoch := 0;
    ranks[r].pending := false;
    senders[r].next := 0;
    senders[r].current := true;
    behind[r] := 0;
  end;
  for d: offset_t do
    clear_slot(d);
  end;
  undefine nacks;
  nack_count := 0;
  undefine wire;
  advanced := false;
end;

-- senders keep to the window
ruleset r: rank_t do
  rule "send"
    senders[r].next < WINDOW & exists k: wire_t do isundefined(wire[k].psn) endexists
  ==>
  var
    placed: boolean;
  begin
    advanced := false;
    placed := false;
    for k: wire_t do
      if !placed & isundefined(wire[k].psn) then
        wire[k].current := senders[r].current;
        wire[k].rank := r;
        wire[k].psn := senders[r].next;
        placed := true;
      end;
    end;
    senders[r].next := senders[r].next + 1;
  end;

  rule "sender timer"
    SENDER_TIMER & senders[r].next > 0
  ==>
  begin
    advanced := false;
    senders[r].next := 0;
  end;
end;

-- wire
ruleset k: wire_t do
  rule "arrive"
    !isundefined(wire[k].psn) & nack_count < NACKS
  ==>
  var
    c: contribution_t;
  begin
    advanced := false;
    c := wire[k];
    undefine wire[k];
    arrive(c);
  end;

  rule "lose"
    !isundefined(wire[k].psn)
  ==>
  begin
    advanced := false;
    undefine wire[k];
  end;

  rule "duplicate"
    !isundefined(wire[k].psn) & exists j: wire_t do isundefined(wire[j].psn) endexists
  ==>
  var
    placed: boolean;
  begin
    advanced := false;
    placed := false;
    for j: wire_t do
      if !placed & isundefined(wire[j].psn) then
        wire[j] := wire[k];
        placed := true;
      end;
    end;
  end;
end;

-- NACK port, each rank hears it or loses it
ruleset heard: 1..3 do
  rule "nack"
    nack_count > 0
  ==>
  begin
    advanced := false;
    for r: rank_t do
      if (heard >> r) % 2 = 1 then
        senders[r].current := nacks[0].current;
        if nacks[0].psn < senders[r].next then
          if nacks[0].psn < 0 then
            senders[r].next := 0;
          else
            senders[r].next := nacks[0].psn;
          end;
        end;
      end;
    end;
    for q: queue_t do
      if q + 1 < nack_count then
        nacks[q] := nacks[q + 1];
      end;
    end;
    nack_count := nack_count - 1;
    undefine nacks[nack_count];
  end;
end;

rule "nack lost"
  nack_count > 0
==>
begin
  advanced := false;
  for q: queue_t do
    if q + 1 < nack_count then
      nacks[q] := nacks[q + 1];
    end;
  end;
  nack_count := nack_count - 1;
  undefine nacks[nack_count];
end;

-- timeouts and retries
ruleset d: offset_t do
  rule "timeout"
    window[d].valid & budget_free() & nack_count < NACKS
  ==>
  begin
    advanced := false;
    rollback(d);
  end;
end;

rule "retry"
  retry_armed & budget_free() & nack_count < NACKS
==>
begin
  advanced := false;
  queue_nack(floor);
end;

-- rank walk
rule "walk"
  true
==>
begin
  advanced := false;
  if walk = 0 then
    budget_used := 0;
  end;
  if ranks[walk].epoch != 0 then
    write_rank(walk, lower(ranks[walk].expected, floor), ranks[walk].pending);
  end;
  walk := (walk + 1) % RANKS;
end;

invariant "rank epoch never aliases"
  forall r: rank_t do (ranks[r].epoch = 0) = (behind[r] = 0) endforall;

invariant "no rank expects a completed PSN"
  forall r: rank_t do rebased(r) >= 0 endforall;

liveness "the job can still complete its next PSN"
  advanced;
