-- Irwell-OPC arbiter and collector pipeline

-- One firing of "cycle" is one clk_shader cycle. Two banks stand for the six, because a
-- uniform bank with a preload write behaves like a register bank with a write-back.
-- A collector keeps its pending reads as a count per bank, since the order of sources
-- within a bank changes which slot is written but not when. Slot ownership is followed
-- for one collector, chosen at reset, whose instructions are numbered by the allocations
-- made to it since, so that equal histories give equal states.

const
  COLLECTORS: 2;
  BANKS: 2;
  SOURCES: 3;
  PATTERNS: 10;
  QUEUE_ENTRIES: 2;
  DENIAL_LIMIT: 2;
  READ_LATENCY: 4;
  GENERATIONS: 6;
  WRITEBACK_RUN: 2;
  OLDEST_LIMIT: 33;
  ISSUE_GAPS: false;
  -- policies checked, 0 oldest first and 1 round robin
  FIRST_POLICY: 0;
  LAST_POLICY: 1;
  -- each run follows either slot ownership or the wait of the oldest instruction
  FOLLOW_SLOTS: true;
  FOLLOW_WAIT: false;

  -- error injection, at these values for the real pipeline
  DISPATCH_STAGE: 4;
  FIRST_PRIORITY: true;
  GUARD: true;
  WRITEBACK_PRIORITY: true;

type
  collector_t: 0..COLLECTORS-1;
  bank_t: 0..BANKS-1;
  count_t: 0..SOURCES;
  generation_t: 0..GENERATIONS-1;
  pattern_t: 0..PATTERNS-1;

  collector_state: record
    valid: boolean;
    pending: array[bank_t] of count_t;
    first: boolean;
    denials: 0..DENIAL_LIMIT;
    rank: collector_t;
    generation: generation_t;
    reads: boolean;
  end;

  tag_t: record
    valid: boolean;
    generation: generation_t;
  end;

  schedule_state: record
    valid: boolean;
    generation: generation_t;
    reads: boolean;
  end;

var
  policy_round_robin: boolean;
  ready: boolean;
  input_register: boolean;
  queue_length: 0..QUEUE_ENTRIES;
  collectors: array[collector_t] of collector_state;
  watched: collector_t;
  pointer: array[bank_t] of collector_t;
  writeback: 0..BANKS;
  writeback_run: 0..WRITEBACK_RUN;
  -- reads granted to the watched collector, one tag a cycle since they share an owner
  reads: array[1..READ_LATENCY] of tag_t;
  schedule: array[1..DISPATCH_STAGE] of schedule_state;
  -- the instruction whose read last landed in the watched collector's slots
  slots: generation_t;
  oldest_age: 0..OLDEST_LIMIT;


-- reads on bank 0 and bank 1, three sources at most
function pattern_reads(pattern: pattern_t; bank: bank_t): count_t;
var
  zero: count_t;
begin
  switch pattern
    case 0: zero := 0;
    case 1: zero := 1;
    case 2: zero := 0;
    case 3: zero := 2;
    case 4: zero := 1;
    case 5: zero := 0;
    case 6: zero := 3;
    case 7: zero := 2;
    case 8: zero := 1;
    else zero := 0;
  end;
  if bank = 0 then
    return zero;
  end;
  switch pattern
    case 0: return 0;
    case 1: return 0;
    case 2: return 1;
    case 3: return 0;
    case 4: return 1;
    case 5: return 2;
    case 6: return 0;
    case 7: return 1;
    case 8: return 2;
    else return 3;
  end;
end;

function busy(): 0..COLLECTORS;
var
  count: 0..COLLECTORS;
begin
  count := 0;
  for c: collector_t do
    if collectors[c].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the slots belong to the oldest instruction not yet dispatched
function slot_owner_known(): boolean;
begin
  for stage := DISPATCH_STAGE to 1 by -1 do
    if schedule[stage].valid then
      return true;
    end;
  end;
  return collectors[watched].valid;
end;

function slot_owner(): generation_t;
begin
  for stage := DISPATCH_STAGE to 1 by -1 do
    if schedule[stage].valid then
      return schedule[stage].generation;
    end;
  end;
  return collectors[watched].generation;
end;

-- number the watched collector's instructions by allocations since, newest 0
procedure age_generations();
begin
  for stage := 1 to DISPATCH_STAGE do
    if schedule[stage].valid then
      assert schedule[stage].generation < GENERATIONS - 1 "too many instructions in flight";
      schedule[stage].generation := schedule[stage].generation + 1;
    end;
  end;
  for stage := 1 to READ_LATENCY do
    if reads[stage].valid then
      assert reads[stage].generation < GENERATIONS - 1 "too many instructions in flight";
      reads[stage].generation := reads[stage].generation + 1;
    end;
  end;
  if !isundefined(slots) then
    if slots < GENERATIONS - 1 then
      slots := slots + 1;
    else
      undefine slots;
    end;
  end;
end;

procedure clear_tag(var tag: tag_t);
begin
  tag.valid := false;
  undefine tag.generation;
end;

procedure clear_schedule(var entry: schedule_state);
begin
  entry.valid := false;
  undefine entry.generation;
  undefine entry.reads;
end;

procedure clear_collector(var entry: collector_state);
begin
  entry.valid := false;
  undefine entry.pending;
  undefine entry.first;
  undefine entry.denials;
  undefine entry.rank;
  undefine entry.generation;
  undefine entry.reads;
end;


ruleset policy: FIRST_POLICY..LAST_POLICY; watched_choice: collector_t do
startstate "reset"
begin
  policy_round_robin := policy = 1;
  watched := watched_choice;
  undefine slots;
  ready := true;
  input_register := false;
  queue_length := 0;
  for c: collector_t do
    clear_collector(collectors[c]);
  end;
  for b: bank_t do
    pointer[b] := 0;
  end;
  writeback := 0;
  writeback_run := 0;
  for stage := 1 to READ_LATENCY do
    clear_tag(reads[stage]);
  end;
  for stage := 1 to DISPATCH_STAGE do
    clear_schedule(schedule[stage]);
  end;
  oldest_age := 0;
end;
end;


ruleset offer: boolean; writeback_bank: 0..BANKS; pattern: pattern_t do
  rule "cycle"
    (ISSUE_GAPS | offer)
    -- a write-back holds one bank for at most WRITEBACK_RUN cycles in a row
    & (writeback_bank != 0 & writeback_bank = writeback -> writeback_run < WRITEBACK_RUN)
    -- the pattern is chosen only when there is a queue head to allocate
    & (pattern != 0 -> queue_length > 0)
  ==>
  var
    granted: array[collector_t] of array[bank_t] of 0..1;
    candidate: array[collector_t] of boolean;
    winner: collector_t;
    found: boolean;
    best: collector_t;
    first_count: 0..COLLECTORS;
    free_collector: collector_t;
    allocated: boolean;
    released_rank: collector_t;
    oldest_done: boolean;
    guard: boolean;
  begin
    -- reads granted READ_LATENCY cycles ago land in the slots
    if reads[READ_LATENCY].valid then
      assert slot_owner_known() "read lands in a free collector";
      assert slot_owner() = reads[READ_LATENCY].generation
        "read lands in slots owned by another instruction";
      slots := reads[READ_LATENCY].generation;
    end;

    -- dispatch reads the slots of the instruction at the end of the schedule
    if schedule[DISPATCH_STAGE].valid then
      if schedule[DISPATCH_STAGE].reads then
        assert !isundefined(slots) "operand dispatched before any read landed";
        assert slots = schedule[DISPATCH_STAGE].generation
          "operand dispatched from another instruction's read";
      end;
      for stage := 1 to READ_LATENCY - 1 do
        if reads[stage].valid then
          assert reads[stage].generation != schedule[DISPATCH_STAGE].generation
            "operand lands after its dispatch";
        end;
      end;
      -- the dispatched data are dead from here on
      if !isundefined(slots) then
        if slots = schedule[DISPATCH_STAGE].generation then
          undefine slots;
        end;
      end;
    end;

    -- bank arbitration: the write-back first, then one collector
    for c: collector_t do
      for b: bank_t do
        granted[c][b] := 0;
      end;
    end;
    for stage := READ_LATENCY to 2 by -1 do
      reads[stage] := reads[stage - 1];
    end;
    clear_tag(reads[1]);
    for b: bank_t do
      if writeback != b + 1 | !WRITEBACK_PRIORITY then
        found := false;
        best := 0;
        for step := 0 to COLLECTORS - 1 do
          if policy_round_robin then
            winner := (pointer[b] + step) % COLLECTORS;
          else
            winner := step;
          end;
          if collectors[winner].valid then
            if collectors[winner].pending[b] > 0 then
              if !found then
                found := true;
                best := winner;
              elsif !policy_round_robin & collectors[winner].rank < collectors[best].rank then
                best := winner;
              end;
            end;
          end;
        end;
        if found then
          -- a read granted with the write-back would miss a row it must return
          assert writeback != b + 1 "read granted while a write-back holds the bank";
          granted[best][b] := 1;
          if FOLLOW_SLOTS & best = watched then
            reads[1].valid := true;
            reads[1].generation := collectors[best].generation;
          end;
          if policy_round_robin then
            pointer[b] := (best + 1) % COLLECTORS;
          end;
        end;
      end;
    end;

    -- completion: the first-cycle candidate, else the oldest
    first_count := 0;
    for c: collector_t do
      candidate[c] := collectors[c].valid;
      if collectors[c].valid then
        for b: bank_t do
          if collectors[c].pending[b] > granted[c][b] then
            candidate[c] := false;
          end;
        end;
        if candidate[c] & collectors[c].first then
          first_count := first_count + 1;
        end;
      end;
    end;
    assert first_count <= 1 "two candidates in their first arbitration cycle";
    found := false;
    winner := 0;
    for c: collector_t do
      if candidate[c] then
        if !found then
          found := true;
          winner := c;
        elsif collectors[c].first & FIRST_PRIORITY then
          winner := c;
        elsif !(collectors[winner].first & FIRST_PRIORITY)
              & collectors[c].rank < collectors[winner].rank then
          winner := c;
        end;
      end;
    end;

    -- a denied candidate keeps the reads granted in this cycle pending
    for c: collector_t do
      if collectors[c].valid then
        if candidate[c] & c != winner then
          if collectors[c].denials < DENIAL_LIMIT then
            collectors[c].denials := collectors[c].denials + 1;
          end;
        else
          for b: bank_t do
            collectors[c].pending[b] := collectors[c].pending[b] - granted[c][b];
          end;
        end;
      end;
    end;

    -- the winner enters the dispatch schedule and releases its collector
    for stage := DISPATCH_STAGE to 2 by -1 do
      schedule[stage] := schedule[stage - 1];
    end;
    clear_schedule(schedule[1]);
    oldest_done := false;
    if found then
      if FOLLOW_SLOTS & winner = watched then
        schedule[1].valid := true;
        schedule[1].generation := collectors[winner].generation;
        schedule[1].reads := collectors[winner].reads;
      end;
      released_rank := collectors[winner].rank;
      oldest_done := released_rank = 0;
      clear_collector(collectors[winner]);
      for c: collector_t do
        if collectors[c].valid then
          if collectors[c].rank > released_rank then
            collectors[c].rank := collectors[c].rank - 1;
          end;
        end;
      end;
    end;
    for c: collector_t do
      if collectors[c].valid then
        collectors[c].first := false;
      end;
    end;

    -- the oldest instruction must complete within OLDEST_LIMIT cycles
    if !FOLLOW_WAIT | oldest_done | busy() = 0 then
      oldest_age := 0;
    else
      assert oldest_age < OLDEST_LIMIT "the oldest instruction waits past the bound";
      oldest_age := oldest_age + 1;
    end;

    -- allocation of the queue head, with the release bypassed
    allocated := false;
    if queue_length > 0 then
      found := false;
      free_collector := 0;
      for c: collector_t do
        if !found & !collectors[c].valid then
          found := true;
          free_collector := c;
        end;
      end;
      if found then
        allocated := true;
        collectors[free_collector].rank := busy();
        collectors[free_collector].valid := true;
        for b: bank_t do
          collectors[free_collector].pending[b] := pattern_reads(pattern, b);
        end;
        collectors[free_collector].reads := pattern != 0;
        collectors[free_collector].first := true;
        collectors[free_collector].denials := 0;
        if FOLLOW_SLOTS & free_collector = watched then
          age_generations();
        end;
        collectors[free_collector].generation := 0;
      end;
    end;

    -- intake at the next edge
    if allocated then
      queue_length := queue_length - 1;
    end;
    if input_register & queue_length < QUEUE_ENTRIES then
      queue_length := queue_length + 1;
      input_register := false;
    end;
    if offer & ready then
      assert !input_register "input register overrun";
      input_register := true;
    end;

    -- iss_ready flop and starvation guard
    guard := false;
    for c: collector_t do
      if collectors[c].valid then
        if collectors[c].denials >= DENIAL_LIMIT then
          guard := GUARD;
        end;
      end;
    end;
    ready := queue_length + (input_register ? 1 : 0) < 3 & !guard;

    -- write-back registered at the next edge
    if writeback_bank != 0 & writeback_bank = writeback then
      writeback_run := writeback_run + 1;
    elsif writeback_bank != 0 then
      writeback_run := 1;
    else
      writeback_run := 0;
    end;
    writeback := writeback_bank;
  end;
end;


invariant "ranks order the busy collectors"
  forall c: collector_t do
    collectors[c].valid ->
      (collectors[c].rank < busy()
       & forall d: collector_t do
           (d != c & collectors[d].valid) -> collectors[d].rank != collectors[c].rank
         end)
  end;
