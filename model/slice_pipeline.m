-- Slice arrival pipeline, rollback controller, scrubber and rank walk, one clock edge per step

const
  RANKS: 2;
  SLOTS: 4;
  PSNS: 5;

  -- Variant switches, changed by the Makefile for the runs that must fail.
  -- TIMEOUT_RECHECK 2 checks the scrubber's slot again when its request is
  -- raised, 1 at the clear, and 0 never. CANCEL_BY_PSN cancels arrivals at
  -- or above the new floor, and otherwise those whose slot is in the range.
  TIMEOUT_RECHECK: 2;
  CANCEL_BY_PSN: true;
  WALK_INTERLOCK: true;

type
  rank_t: 0..RANKS-1;
  slot_t: 0..SLOTS-1;
  psn_t: 0..PSNS-1;
  next_t: 0..PSNS;
  age_t: 0..3;

  -- a header choice: psn, rank and whether its epoch is the current one
  header_t: 0..(PSNS * RANKS * 2) - 1;

  verdict_t: enum { first, merge, complete, single, duplicate, stale, gap, busy };

  -- epochs are held only as current or older, because this model has no
  -- rollback budget and a stored epoch never comes round again
  rank_word_t: record
    expected: next_t;
    current: boolean;
    pending: boolean;
  end;

  slot_word_t: record
    psn: psn_t;
    count: 1..RANKS;
  end;

  -- the ALU accumulator, which a rollback does not reach
  accumulator_t: record
    live: boolean;
    psn: psn_t;
    merged: array [rank_t] of boolean;
  end;

  entry_t: record
    used: boolean;
    current: boolean;
    rank: rank_t;
    psn: psn_t;
    age: age_t;

    -- edge 1 reads, edge 2 valid bit and rank verdict
    rank_word: rank_word_t;
    slot_word: slot_word_t;
    slot_valid: boolean;
    expected: next_t;
    rank_ok: boolean;

    -- edge 3 merge
    verdict: verdict_t;
    new_slot: slot_word_t;
    new_rank: rank_word_t;
    write_rank: boolean;
    rollback: boolean;
    rollback_psn: psn_t;

    cancel: boolean;
    escaped: boolean;
    orphan: boolean;
    raised: boolean;
    requester: boolean;
  end;

  request_t: record
    pending: boolean;
    psn: psn_t;
    timeout: boolean;
    cleared: boolean;
    hurt: boolean;
    touched: boolean;
    slot: slot_t;
  end;

  scrub_t: record
    stage: 0..2;
    slot: slot_t;
    psn: psn_t;
    touched: boolean;
  end;

  walk_t: record
    holding: boolean;
    rank: rank_t;
    word: rank_word_t;
    dirty: boolean;
  end;

var
  -- rollback controller flops
  floor: psn_t;
  oldest: next_t;
  rolled: boolean;
  request: request_t;
  waiting: boolean;
  waiting_psn: psn_t;

  -- rank table and slot banks
  ranks: array [rank_t] of rank_word_t;
  slots: array [slot_t] of slot_word_t;
  valid: array [slot_t] of boolean;

  entry: entry_t;
  scrub: scrub_t;
  walk: walk_t;

  accumulators: array [slot_t] of accumulator_t;

  -- set by the edge that completes L, cleared by every other edge
  advanced: boolean;

function slot_of(p: psn_t): slot_t;
begin
  return p % SLOTS;
end;

function lower(a: next_t; b: next_t): next_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function rebased(r: rank_t): next_t;
begin
  if !ranks[r].current then
    return lower(ranks[r].expected, floor);
  end;
  return ranks[r].expected;
end;

-- floor of a rollback at g, from the flops as they are now
function new_floor(g: psn_t): psn_t;
begin
  if !rolled | oldest > floor then
    return g;
  end;
  return lower(g, floor);
end;

-- slots of PSNs F' to L + W - 1
function in_range(g: psn_t; s: slot_t): boolean;
var
  f: next_t;
begin
  f := new_floor(g);
  if f >= oldest + SLOTS then
    return false;
  end;
  return (s + SLOTS - f % SLOTS) % SLOTS < oldest + SLOTS - f;
end;

function commits(): boolean;
begin
  return entry.used & entry.age = 3;
end;

function arrival_uses_tables(): boolean;
begin
  return entry.used & (entry.age = 0 | entry.age = 3);
end;

function scrub_may_read(): boolean;
begin
  return scrub.stage = 0 & !request.pending & !waiting & !arrival_uses_tables();
end;

function walk_may_act(): boolean;
begin
  return !arrival_uses_tables();
end;

procedure clear_entry();
begin
  undefine entry;
  entry.used := false;
end;

procedure clear_scrub();
begin
  undefine scrub;
  scrub.stage := 0;
end;

procedure clear_request();
begin
  undefine request;
  request.pending := false;
end;

procedure raise_request(g: psn_t; timeout: boolean; s: slot_t);
begin
  assert !request.pending "second rollback request while one is pending";
  request.pending := true;
  request.psn := g;
  request.timeout := timeout;
  request.cleared := false;
  request.hurt := false;
  if timeout then
    request.slot := s;
    request.touched := false;
  else
    undefine request.slot;
    undefine request.touched;
  end;
end;

-- every stored epoch becomes an older one
procedure age_epochs();
begin
  for r: rank_t do
    ranks[r].current := false;
  end;
  if entry.used then
    entry.current := false;
    if entry.age = 1 | entry.age = 2 then
      entry.rank_word.current := false;
    end;
    if entry.age = 3 & entry.write_rank then
      entry.new_rank.current := false;
    end;
  end;
  if walk.holding then
    walk.word.current := false;
  end;
end;

-- ALU side of a verdict, in verdict order
procedure alu(v: verdict_t; r: rank_t; p: psn_t);
var
  s: slot_t;
begin
  s := slot_of(p);
  switch v
  case first, single:
    assert !accumulators[s].live "accept-first over a live accumulator";
    accumulators[s].live := true;
    accumulators[s].psn := p;
    for q: rank_t do
      accumulators[s].merged[q] := (q = r);
    end;
  case merge, complete:
    assert accumulators[s].live "merge into a dead accumulator";
    assert accumulators[s].psn = p "merge into another PSN";
    assert !accumulators[s].merged[r] "rank merged twice into one slot";
    accumulators[s].merged[r] := true;
  else
  end;

  if v = complete | v = single then
    assert forall q: rank_t do accumulators[s].merged[q] endforall "completion without every rank";
    assert p = oldest "completion out of PSN order";
    undefine accumulators[s];
    accumulators[s].live := false;
  end;
end;

-- edge 4 of an arrival
procedure commit_entry(var slot_writes: array [slot_t] of 0..3; var rank_writes: 0..2);
var
  s: slot_t;
  r: rank_t;
begin
  s := slot_of(entry.psn);
  r := entry.rank;
  if entry.escaped then
    assert entry.verdict = stale "contribution at or above the new floor escaped the cancel";
  end;
  if entry.cancel then
    if entry.verdict != stale & entry.verdict != duplicate then
      assert !entry.orphan "arrival cancelled by a timeout that was then dropped";
      if request.pending then
        request.hurt := true;
      end;
    end;
    return;
  end;

  alu(entry.verdict, r, entry.psn);
  switch entry.verdict
  case first:
    slots[s] := entry.new_slot;
    valid[s] := true;
    slot_writes[s] := slot_writes[s] + 1;
  case merge:
    slots[s] := entry.new_slot;
    slot_writes[s] := slot_writes[s] + 1;
  case complete, single:
    undefine slots[s];
    valid[s] := false;
    slot_writes[s] := slot_writes[s] + 1;
    oldest := oldest + 1;
    advanced := true;
  else
  end;

  if entry.write_rank then
    ranks[r] := entry.new_rank;
    rank_writes := rank_writes + 1;
    if walk.holding & walk.rank = r then
      walk.dirty := true;
    end;
  end;
end;

-- edge 2: valid bit with the bank data, and the rank compare
procedure rank_stage();
var
  x: next_t;
  s: slot_t;
begin
  s := slot_of(entry.psn);
  entry.slot_valid := valid[s];
  if !entry.slot_valid then
    undefine entry.slot_word;
  end;

  if !entry.rank_word.current then
    x := lower(entry.rank_word.expected, floor);
  else
    x := entry.rank_word.expected;
  end;
  entry.expected := x;

  if !entry.current & entry.psn >= floor then
    entry.verdict := stale;
    entry.rank_ok := false;
  elsif entry.psn < x then
    entry.verdict := duplicate;
    entry.rank_ok := false;
  elsif entry.psn > x then
    entry.verdict := gap;
    entry.rank_ok := false;
  else
    entry.rank_ok := true;
  end;
end;

-- edge 3: slot compare, new slot and rank words, rollback request
procedure merge_stage();
var
  p: psn_t;
begin
  p := entry.psn;
  entry.write_rank := false;
  entry.rollback := false;
  undefine entry.new_slot;
  undefine entry.new_rank;
  undefine entry.rollback_psn;

  if entry.rank_ok then
    if entry.slot_valid & entry.slot_word.psn != p then
      entry.verdict := busy;
      entry.rollback := true;
      entry.rollback_psn := p;
    else
      if !entry.slot_valid then
        entry.new_slot.psn := p;
        entry.new_slot.count := 1;
        if RANKS = 1 then
          entry.verdict := single;
        else
          entry.verdict := first;
        end;
      elsif entry.slot_word.count + 1 = RANKS then
        entry.verdict := complete;
      else
        entry.new_slot.psn := p;
        entry.new_slot.count := entry.slot_word.count + 1;
        entry.verdict := merge;
      end;
      entry.write_rank := true;
      entry.new_rank.expected := p + 1;
      entry.new_rank.current := true;
      entry.new_rank.pending := false;
    end;
  elsif entry.verdict = gap then
    entry.write_rank := true;
    entry.new_rank.expected := entry.expected;
    entry.new_rank.current := true;
    entry.new_rank.pending := true;
    if !entry.rank_word.pending then
      entry.rollback := true;
      entry.rollback_psn := entry.expected;
    end;
  end;
  undefine entry.slot_word;
  undefine entry.slot_valid;
  undefine entry.rank_word;
  undefine entry.expected;
  undefine entry.rank_ok;
end;

procedure clear_range(f: psn_t; mask: array [slot_t] of boolean; var valid_writes: array [slot_t] of 0..3);
begin
  for s: slot_t do
    if mask[s] then
      valid[s] := false;
      undefine slots[s];
      undefine accumulators[s];
      accumulators[s].live := false;
      valid_writes[s] := valid_writes[s] + 1;
    end;
  end;
  floor := f;
  rolled := true;
  age_epochs();
end;

startstate "job initialized"
begin
  floor := 0;
  oldest := 0;
  rolled := false;
  clear_request();
  waiting := false;
  undefine waiting_psn;
  for r: rank_t do
    ranks[r].expected := 0;
    ranks[r].current := true;
    ranks[r].pending := false;
  end;
  for s: slot_t do
    undefine slots[s];
    valid[s] := false;
    undefine accumulators[s];
    accumulators[s].live := false;
  end;
  clear_entry();
  clear_scrub();
  undefine walk;
  walk.holding := false;
  advanced := false;
end;

-- One rising edge of clk. input 0 takes no header, and each higher value
-- takes one header, whose payload beats follow back to back. A header with
-- an older epoch needs a rollback before it. pick is the slot that the
-- scrubber finds timed out and visit the rank that the walk reads, each 0
-- for none.
ruleset input: 0..(PSNS * RANKS * 2); pick: 0..SLOTS; visit: 0..RANKS do
  rule "edge"
    (input >= 1 -> (!entry.used | entry.age = 3)) &
    (input >= 1 & input <= PSNS * RANKS -> rolled) &
    (pick > 0 -> (scrub_may_read() & valid[pick - 1])) &
    (visit > 0 -> (walk_may_act() & !walk.holding & !ranks[visit - 1].current))
  ==>
  var
    slot_writes: array [slot_t] of 0..3;
    valid_writes: array [slot_t] of 0..3;
    rank_writes: 0..2;
    rank_accesses: 0..2;
    bank_accesses: 0..2;
    committing: boolean;
    raising: boolean;
    arrival_raised: boolean;
    arrival_psn: psn_t;
    cancelling: boolean;
    scrub_before: 0..2;
    pending_before: boolean;
    tables_free: boolean;
    clear_floor: psn_t;
    clear_mask: array [slot_t] of boolean;
    header: header_t;
    s: slot_t;
    drop: boolean;
  begin
    for q: slot_t do
      slot_writes[q] := 0;
      valid_writes[q] := 0;
    end;
    advanced := false;
    rank_writes := 0;
    rank_accesses := 0;
    bank_accesses := 0;
    arrival_raised := false;
    committing := commits();
    scrub_before := scrub.stage;
    pending_before := request.pending;
    tables_free := !arrival_uses_tables();

    -- floor and range of a clear at this edge, from the flops before it
    if request.pending & request.cleared then
      clear_floor := new_floor(request.psn);
      assert clear_floor >= oldest "rollback below the oldest incomplete PSN";
      for q: slot_t do
        clear_mask[q] := in_range(request.psn, q);
      end;
    end;

    -- cancel rule, while a request is pending
    if request.pending & entry.used & entry.age >= 1 & !entry.requester then
      if CANCEL_BY_PSN then
        cancelling := entry.psn >= new_floor(request.psn);
      else
        cancelling := in_range(request.psn, slot_of(entry.psn));
      end;
      if cancelling & !entry.cancel then
        assert entry.psn >= new_floor(request.psn) "cancelled contribution below the new floor";
        if waiting & entry.raised then
          waiting := false;
          undefine waiting_psn;
        end;
        entry.cancel := true;
      end;
    end;
    if request.pending & request.cleared & entry.used & entry.age >= 1 & !entry.cancel & !entry.requester then
      if entry.psn >= clear_floor then
        entry.escaped := true;
      end;
    end;

    -- scrubbed slot held or written by an arrival
    if entry.used then
      s := slot_of(entry.psn);
      if scrub.stage > 0 & s = scrub.slot then
        scrub.touched := true;
      end;
      if request.pending & request.timeout & s = request.slot then
        request.touched := true;
      end;
    end;

    -- scrubber read, in a cycle that leaves every bank free
    if scrub.stage = 0 & pick > 0 then
      scrub.stage := 1;
      scrub.slot := pick - 1;
      scrub.psn := slots[pick - 1].psn;
      scrub.touched := entry.used & slot_of(entry.psn) = pick - 1;
      bank_accesses := bank_accesses + 1;
    elsif scrub.stage = 1 then
      scrub.stage := 2;
    end;

    -- edge 4, commit
    if committing then
      rank_accesses := rank_accesses + 1;
      bank_accesses := bank_accesses + 1;
      commit_entry(slot_writes, rank_writes);
      clear_entry();
    end;

    -- edges 1 to 3, with the payload beats
    if entry.used then
      if entry.age = 0 then
        entry.rank_word := ranks[entry.rank];
        s := slot_of(entry.psn);
        if valid[s] then
          entry.slot_word := slots[s];
        else
          undefine entry.slot_word;
        end;
        rank_accesses := rank_accesses + 1;
        bank_accesses := bank_accesses + 1;
        entry.age := 1;
      elsif entry.age = 1 then
        rank_stage();
        entry.age := 2;
      elsif entry.age = 2 then
        merge_stage();
        entry.age := 3;
      end;

      -- request with the beat that carries in_last
      if entry.age = 3 & entry.rollback & !entry.cancel & !entry.raised then
        entry.raised := true;
        arrival_raised := true;
        arrival_psn := entry.rollback_psn;
      end;
    end;

    -- rank walk, in a free rank table cycle
    if walk.holding & tables_free then
      if !walk.dirty | !WALK_INTERLOCK then
        ranks[walk.rank] := walk.word;
        rank_writes := rank_writes + 1;
      end;
      rank_accesses := rank_accesses + 1;
      undefine walk;
      walk.holding := false;
    elsif visit > 0 then
      walk.holding := true;
      walk.rank := visit - 1;
      walk.word.expected := lower(ranks[visit - 1].expected, floor);
      walk.word.current := true;
      walk.word.pending := ranks[visit - 1].pending;
      walk.dirty := false;
      rank_accesses := rank_accesses + 1;
    end;

    -- edge 0, header
    if input >= 1 then
      header := input - 1;
      entry.used := true;
      entry.psn := header % PSNS;
      entry.rank := (header / PSNS) % RANKS;
      entry.current := (header / (PSNS * RANKS)) = 1;
      entry.age := 0;
      entry.cancel := false;
      entry.escaped := false;
      entry.orphan := false;
      entry.raised := false;
      entry.requester := false;
    end;

    -- rollback controller, the clear comes two edges after the request
    if request.pending then
      if !request.cleared then
        request.cleared := true;
      else
        drop := false;
        if request.timeout & TIMEOUT_RECHECK = 1 & request.touched then
          assert !request.hurt "arrival cancelled by a timeout that was then dropped";
          if entry.used & entry.cancel then
            entry.orphan := true;
          end;
          drop := true;
        end;
        if !drop then
          clear_range(clear_floor, clear_mask, valid_writes);
        end;
        clear_request();
      end;
    end;

    -- new requests: the arrival first, then one that waited, then the scrubber
    if arrival_raised then
      if request.pending then
        assert !waiting "second waiting rollback request";
        waiting := true;
        waiting_psn := arrival_psn;
      else
        raise_request(arrival_psn, false, 0);
        entry.requester := true;
      end;
    elsif waiting & !request.pending then
      raise_request(waiting_psn, false, 0);
      waiting := false;
      undefine waiting_psn;
    elsif scrub_before = 2 then
      raising := !pending_before & !waiting;
      if TIMEOUT_RECHECK = 2 & scrub.touched then
        raising := false;
      end;
      if raising then
        raise_request(scrub.psn, true, scrub.slot);
        request.touched := scrub.touched;
      end;
    end;
    if scrub_before = 2 then
      clear_scrub();
    end;

    -- one access per port and one writer per slot in every cycle
    assert rank_accesses <= 1 "two rank table accesses in one cycle";
    assert rank_writes <= 1 "two rank table writes in one cycle";
    assert bank_accesses <= 1 "two bank accesses in one cycle";
    for q: slot_t do
      assert slot_writes[q] + valid_writes[q] <= 1 "two writers of one slot in one cycle";
    end;
  end;
end;

invariant "valid slots agree with the accumulators"
  forall s: slot_t do
    valid[s] = accumulators[s].live &
    (valid[s] -> (slots[s].psn = accumulators[s].psn & slot_of(slots[s].psn) = s &
                  slots[s].psn >= oldest & slots[s].psn < oldest + SLOTS))
  endforall;

invariant "no rank expects a completed PSN"
  forall r: rank_t do rebased(r) >= oldest endforall;

liveness "the job can still complete its next PSN"
  advanced | oldest = PSNS;
