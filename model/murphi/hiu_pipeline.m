-- Counter stage and release unit of the halo import unit, cycle by cycle

const
  BANKS: 2;
  REGIONS: 2;
  STEPS: 2;
  MAX_COUNT: 3;
  LIMIT: 2;

  -- input rule, counted from the edge that accepts the free
  RULE_CYCLES: 16;

  -- fewest edges from link acceptance to the counter stage, bank 0 standing
  -- for columns 0 and 1, bank 1 for columns 2 and 3 with the write-bus stage
  RECORD_LATENCY_0: 3;
  RECORD_LATENCY_1: 4;

  -- spine stages on the count and clear buses, and on the done flags
  COUNT_SPINE: 1;
  CLEAR_SPINE: 1;
  DONE_SPINE_0: 1;
  DONE_SPINE_1: 0;

  -- stages added to the clear path to find its margin
  CLEAR_EXTRA: 0;

  -- 0 keeps the input rule, 1 sends the next step once the region is taken
  EARLY_SEND: 0;

  CLEAR_DEPTH: CLEAR_SPINE + CLEAR_EXTRA;
  WAIT_MAX: RULE_CYCLES + RECORD_LATENCY_1 - 1;

type
  bank_t: 0..BANKS-1;
  region_t: 0..REGIONS-1;
  input_t: 0..REGIONS;
  step_t: 0..STEPS-1;
  steps_t: 0..STEPS;
  count_t: 0..MAX_COUNT;
  share_t: 0..LIMIT;
  slot_t: 0..LIMIT-1;
  wait_t: 0..WAIT_MAX;
  clear_line_t: 0..CLEAR_DEPTH;
  release_t: enum { idle, offered, released, clearing };

  sender_t: record
    step: steps_t;
    n: count_t;
    landed: array [bank_t] of share_t;
    count_sent: boolean;
    wait: wait_t;
  end;

  counter_t: record
    a: share_t;
    e: share_t;
    ev: boolean;
    done: boolean;
    slot: array [slot_t] of step_t;
  end;

  count_message_t: record
    region: region_t;
    n: count_t;
  end;

var
  sender: array [region_t] of sender_t;

  -- count unit
  count_seen: array [region_t] of boolean;
  count_n: array [region_t] of count_t;
  share_reg: count_message_t;
  count_spine: count_message_t;
  bank_count: array [bank_t] of count_message_t;

  -- clear path, stage 0 is the release unit's output
  clear_line: array [clear_line_t] of region_t;
  bank_clear: array [bank_t] of region_t;

  -- banks
  counter: array [bank_t] of array [region_t] of counter_t;

  -- done path
  done_spine: array [bank_t] of array [region_t] of boolean;
  release_in: array [bank_t] of array [region_t] of boolean;

  -- release unit
  free_in: region_t;
  state: array [region_t] of release_t;
  seen_low: array [bank_t] of array [region_t] of boolean;
  rel_region: region_t;
  rel_count: count_t;
  last_offered: region_t;

  -- scheduler
  taken: array [region_t] of steps_t;
  reading: array [region_t] of boolean;

  -- error bits
  over_count: array [bank_t] of boolean;
  slot_limit: array [bank_t] of boolean;
  count_duplicate: boolean;
  free_unexpected: boolean;
  flagged: array [region_t] of boolean;

function share(n: count_t; b: bank_t): share_t;
begin
  return n / BANKS + (b < n % BANKS ? 1 : 0);
end;

function record_latency(b: bank_t): wait_t;
begin
  return (b = 0 ? RECORD_LATENCY_0 : RECORD_LATENCY_1);
end;

function done_spine_used(b: bank_t): boolean;
begin
  return (b = 0 ? DONE_SPINE_0 : DONE_SPINE_1) = 1;
end;

-- Sender limits

function record_may_land(b: bank_t; r: region_t): boolean;
begin
  alias s: sender[r] do
    return s.step < STEPS & !isundefined(s.n) & s.landed[b] < share(s.n, b)
           & (isundefined(s.wait) | s.wait >= RULE_CYCLES + record_latency(b) - 1);
  endalias;
end;

function count_may_land(r: region_t): boolean;
begin
  alias s: sender[r] do
    return s.step < STEPS & !isundefined(s.n) & !s.count_sent
           & (isundefined(s.wait) | s.wait >= RULE_CYCLES);
  endalias;
end;

function finished(r: region_t): boolean;
begin
  return sender[r].step = STEPS & state[r] = idle & !reading[r];
end;

procedure next_step(r: region_t);
begin
  alias s: sender[r] do
    s.step := s.step + 1;
    undefine s.n;
    for b: bank_t do
      s.landed[b] := 0;
    endfor;
    s.count_sent := false;
    if s.step = STEPS then
      undefine s.wait;
    elsif EARLY_SEND = 1 then
      s.wait := WAIT_MAX;
    else
      s.wait := 0;
    endif;
  endalias;
end;

startstate
begin
  for r: region_t do
    sender[r].step := 0;
    undefine sender[r].n;
    for b: bank_t do
      sender[r].landed[b] := 0;
    endfor;
    sender[r].count_sent := false;
    undefine sender[r].wait;
    count_seen[r] := false;
    undefine count_n[r];
    state[r] := idle;
    taken[r] := 0;
    reading[r] := false;
    flagged[r] := false;
  endfor;

  undefine share_reg;
  undefine count_spine;
  undefine bank_count;
  undefine clear_line;
  undefine bank_clear;

  for b: bank_t do
    for r: region_t do
      counter[b][r].a := 0;
      undefine counter[b][r].e;
      counter[b][r].ev := false;
      counter[b][r].done := false;
      undefine counter[b][r].slot;
      done_spine[b][r] := false;
      release_in[b][r] := false;
      undefine seen_low[b][r];
    endfor;
    over_count[b] := false;
    slot_limit[b] := false;
  endfor;

  undefine free_in;
  undefine rel_region;
  undefine rel_count;
  last_offered := REGIONS - 1;
  count_duplicate := false;
  free_unexpected := false;
end;

-- Sender picks the size of its next step

ruleset r: region_t; n: count_t do
  rule "sender picks N"
    sender[r].step < STEPS & isundefined(sender[r].n)
    & (isundefined(sender[r].wait) | sender[r].wait >= RULE_CYCLES)
  ==>
  begin
    sender[r].n := n;
  endrule;
endruleset;

-- One core clock edge

ruleset record0: input_t; record1: input_t; count_in: input_t;
        free: input_t; ready: boolean do
  rule "clock"
    (record0 = REGIONS | record_may_land(0, record0))
    & (record1 = REGIONS | record_may_land(1, record1))
    & (count_in = REGIONS | count_may_land(count_in))
    & (!ready | !isundefined(rel_region))
    & (free = REGIONS | reading[free] | (ready & rel_region = free))
  ==>
  var arrival: array [bank_t] of input_t;
  var old_state: array [region_t] of release_t;
  var old_release_in: array [bank_t] of array [region_t] of boolean;
  var old_done: array [bank_t] of array [region_t] of boolean;
  var old_count_seen: array [region_t] of boolean;
  var next: region_t;
  var found: boolean;
  var s: step_t;
  var n: count_t;
  begin
    arrival[0] := record0;
    arrival[1] := record1;
    old_state := state;
    old_release_in := release_in;
    old_count_seen := count_seen;
    for b: bank_t do
      for r: region_t do
        old_done[b][r] := counter[b][r].done;
      endfor;
    endfor;

    -- scheduler takes the offered region
    if ready then
      alias r: rel_region do
        s := taken[r];
        assert s < STEPS & sender[r].step = s "a region is released twice in one step";
        n := sender[r].n;
        assert rel_count = n "rel_count is not the N of this step";
        for b: bank_t do
          alias c: counter[b][r] do
            assert c.ev & c.e = share(n, b) & c.a = c.e
              "a bank has not reached its share of this step";
            for i: slot_t do
              if i < c.a then
                assert c.slot[i] = s "a slot of the released region holds another step";
              endif;
            endfor;
          endalias;
        endfor;
        state[r] := released;
        reading[r] := true;
        taken[r] := s + 1;
        if EARLY_SEND = 1 then
          next_step(r);
        endif;
      endalias;
      undefine rel_region;
      undefine rel_count;
    endif;

    -- counter stage: clear, then count, then arrival
    for b: bank_t do
      for r: region_t do
        alias c: counter[b][r] do
          if !isundefined(bank_clear[b]) & bank_clear[b] = r then
            for i: slot_t do
              if i < c.a then
                assert c.slot[i] < taken[r] "a clear wipes a record of the next step";
              endif;
            endfor;
            assert !old_count_seen[r] "a clear arrives after the next step's count";
            c.a := 0;
            undefine c.e;
            c.ev := false;
            undefine c.slot;
          endif;

          if !isundefined(bank_count[b].region) & bank_count[b].region = r then
            assert !c.ev "a bank gets a second count in one step";
            c.e := share(bank_count[b].n, b);
            c.ev := true;
            if c.a > c.e then
              over_count[b] := true;
              flagged[r] := true;
            endif;
          endif;

          if arrival[b] = r then
            sender[r].landed[b] := sender[r].landed[b] + 1;
            if c.a >= LIMIT then
              slot_limit[b] := true;
              flagged[r] := true;
            elsif c.ev & c.a >= c.e then
              over_count[b] := true;
              flagged[r] := true;
            else
              assert old_state[r] != offered & old_state[r] != released
                "a record changes a slot of a region under read";
              c.slot[c.a] := sender[r].step;
              c.a := c.a + 1;
            endif;
          endif;

          c.done := c.ev & c.a = c.e;
        endalias;
      endfor;
    endfor;

    -- done flags towards the release unit
    for b: bank_t do
      for r: region_t do
        if done_spine_used(b) then
          release_in[b][r] := done_spine[b][r];
          done_spine[b][r] := old_done[b][r];
        else
          release_in[b][r] := old_done[b][r];
        endif;
      endfor;
    endfor;

    -- clear bus
    for b: bank_t do
      if isundefined(clear_line[CLEAR_DEPTH]) then
        undefine bank_clear[b];
      else
        bank_clear[b] := clear_line[CLEAR_DEPTH];
      endif;
    endfor;
    for i := CLEAR_DEPTH to 1 by -1 do
      if isundefined(clear_line[i - 1]) then
        undefine clear_line[i];
      else
        clear_line[i] := clear_line[i - 1];
      endif;
    endfor;
    undefine clear_line[0];

    -- count bus
    for b: bank_t do
      if COUNT_SPINE = 1 then
        bank_count[b] := count_spine;
      else
        bank_count[b] := share_reg;
      endif;
    endfor;
    count_spine := share_reg;

    -- release unit acts on the registered free
    if !isundefined(free_in) then
      alias r: free_in do
        if old_state[r] = released then
          state[r] := clearing;
          for b: bank_t do
            seen_low[b][r] := false;
          endfor;
          clear_line[0] := r;
          count_seen[r] := false;
          undefine count_n[r];
        else
          free_unexpected := true;
          flagged[r] := true;
        endif;
      endalias;
    endif;

    -- seen-low bits of clearing regions
    for r: region_t do
      if old_state[r] = clearing then
        for b: bank_t do
          if !old_release_in[b][r] then
            seen_low[b][r] := true;
          endif;
        endfor;
        if forall b: bank_t do seen_low[b][r] endforall then
          state[r] := idle;
          for b: bank_t do
            undefine seen_low[b][r];
          endfor;
        endif;
      endif;
    endfor;

    -- offer the next complete region, round robin
    if isundefined(rel_region) then
      found := false;
      for i: region_t do
        next := (last_offered + 1 + i) % REGIONS;
        if !found & old_state[next] = idle
           & forall b: bank_t do old_release_in[b][next] endforall then
          found := true;
          assert count_seen[next] "a region is complete without its count";
          rel_region := next;
          rel_count := count_n[next];
          state[next] := offered;
          last_offered := next;
        endif;
      endfor;
    endif;

    -- free input register
    if free = REGIONS then
      undefine free_in;
    else
      free_in := free;
      reading[free] := false;
      if EARLY_SEND = 0 then
        next_step(free);
      endif;
    endif;

    -- count unit
    undefine share_reg;
    if count_in != REGIONS then
      sender[count_in].count_sent := true;
      if old_count_seen[count_in] | old_state[count_in] != idle then
        count_duplicate := true;
        flagged[count_in] := true;
      else
        count_seen[count_in] := true;
        count_n[count_in] := sender[count_in].n;
        share_reg.region := count_in;
        share_reg.n := sender[count_in].n;
      endif;
    endif;

    -- sender timers
    for r: region_t do
      if !isundefined(sender[r].wait) & sender[r].wait < WAIT_MAX
         & !(free = r & EARLY_SEND = 0) then
        sender[r].wait := sender[r].wait + 1;
      endif;
    endfor;
  endrule;
endruleset;

invariant "no error bit while the input rule holds"
  EARLY_SEND != 0
  | (!count_duplicate & !free_unexpected
     & forall b: bank_t do !over_count[b] & !slot_limit[b] endforall);

invariant "a released region is complete in every bank"
  forall r: region_t do
    (state[r] = offered | state[r] = released)
    -> (count_seen[r] & forall b: bank_t do
          counter[b][r].ev & counter[b][r].a = counter[b][r].e & counter[b][r].done
        endforall)
  endforall;

liveness "every step is released and freed, or the broken rule is flagged"
  forall r: region_t do
    finished(r) | (EARLY_SEND = 1 & flagged[r])
  endforall;
