-- Counted-write protocol of the halo import unit, message level

const
  BANKS: 2;
  REGIONS: 2;
  STEPS: 2;
  MAX_COUNT: 3;
  LIMIT: 2;

  -- 0 keeps the input rule, 1 sends the next step once the region is taken,
  -- 2 also lets its records, 3 its count, arrive before that
  EARLY_SEND: 0;

type
  bank_t: 0..BANKS-1;
  region_t: scalarset(REGIONS);
  step_t: 0..STEPS-1;
  steps_t: 0..STEPS;
  seq_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  share_t: 0..LIMIT;
  slot_t: 0..LIMIT-1;
  tag_t: 0..STEPS*MAX_COUNT-1;
  flips_t: 0..2;
  release_t: enum { idle, offered, released, clearing };

  sender_t: record
    opened: steps_t;
    n: array [step_t] of count_t;
    rec: array [step_t] of array [seq_t] of boolean;
    cnt: array [step_t] of boolean;
  end;

  counter_t: record
    a: share_t;
    e: share_t;
    ev: boolean;
    done: boolean;
    slot: array [slot_t] of tag_t;
  end;

var
  -- senders and network
  sender: array [region_t] of sender_t;
  cnt_bus: array [bank_t] of array [region_t] of share_t;
  clr_bus: array [bank_t] of array [region_t] of boolean;
  flips: array [bank_t] of array [region_t] of flips_t;

  -- count unit
  count_seen: array [region_t] of boolean;
  count_n: array [region_t] of count_t;

  -- banks
  counter: array [bank_t] of array [region_t] of counter_t;

  -- release unit
  state: array [region_t] of release_t;
  view: array [bank_t] of array [region_t] of boolean;
  seen_low: array [bank_t] of array [region_t] of boolean;
  offer: region_t;
  offer_n: count_t;

  -- scheduler
  taken: array [region_t] of steps_t;
  reading: array [region_t] of boolean;

  -- error bits
  over_count: array [bank_t] of boolean;
  slot_limit: array [bank_t] of boolean;
  count_duplicate: boolean;
  flagged: array [region_t] of boolean;

function share(n: count_t; b: bank_t): share_t;
begin
  return n / BANKS + (b < n % BANKS ? 1 : 0);
end;

function tag(s: step_t; q: seq_t): tag_t;
begin
  return s * MAX_COUNT + q;
end;

function may_open(r: region_t): boolean;
var s: steps_t;
begin
  s := sender[r].opened;
  if s = 0 then
    return true;
  elsif EARLY_SEND = 0 then
    return taken[r] = s & !reading[r] & state[r] = idle;
  elsif EARLY_SEND = 1 then
    return taken[r] = s;
  else
    return true;
  endif;
end;

function may_land(r: region_t; s: step_t; is_count: boolean): boolean;
begin
  if s = 0 | taken[r] >= s then
    return true;
  elsif EARLY_SEND = 2 then
    return !is_count;
  elsif EARLY_SEND = 3 then
    return is_count;
  else
    return true;
  endif;
end;

function pending(r: region_t): boolean;
begin
  return exists s: step_t do
           sender[r].cnt[s] | exists q: seq_t do sender[r].rec[s][q] endexists
         endexists
       | exists b: bank_t do
           !isundefined(cnt_bus[b][r]) | clr_bus[b][r] | flips[b][r] > 0
         endexists;
end;

procedure update_done(b: bank_t; r: region_t);
var now: boolean;
begin
  alias c: counter[b][r] do
    now := c.ev & c.a = c.e;
    if now != c.done then
      c.done := now;
      assert flips[b][r] < 2 "done changed twice before the release unit saw it";
      flips[b][r] := flips[b][r] + 1;
    endif;
  endalias;
end;

procedure clear_counter(b: bank_t; r: region_t);
begin
  alias c: counter[b][r] do
    c.a := 0;
    undefine c.e;
    c.ev := false;
    undefine c.slot;
  endalias;
  update_done(b, r);
end;

startstate
begin
  for r: region_t do
    sender[r].opened := 0;
    undefine sender[r].n;
    for s: step_t do
      sender[r].cnt[s] := false;
      for q: seq_t do
        sender[r].rec[s][q] := false;
      endfor;
    endfor;
    count_seen[r] := false;
    undefine count_n[r];
    state[r] := idle;
    taken[r] := 0;
    reading[r] := false;
    flagged[r] := false;
  endfor;

  for b: bank_t do
    for r: region_t do
      undefine cnt_bus[b][r];
      clr_bus[b][r] := false;
      flips[b][r] := 0;
      counter[b][r].a := 0;
      undefine counter[b][r].e;
      counter[b][r].ev := false;
      counter[b][r].done := false;
      undefine counter[b][r].slot;
      view[b][r] := false;
      undefine seen_low[b][r];
    endfor;
    over_count[b] := false;
    slot_limit[b] := false;
  endfor;

  undefine offer;
  undefine offer_n;
  count_duplicate := false;
end;

-- Senders

ruleset r: region_t; n: count_t do
  rule "sender opens a step"
    sender[r].opened < STEPS & may_open(r)
  ==>
  var s: step_t;
  begin
    s := sender[r].opened;
    sender[r].n[s] := n;
    for q: seq_t do
      sender[r].rec[s][q] := q < n;
    endfor;
    sender[r].cnt[s] := true;
    sender[r].opened := s + 1;
  endrule;
endruleset;

-- Position record reaches its counter stage

ruleset r: region_t; s: step_t; q: seq_t do
  rule "record arrives"
    sender[r].rec[s][q] & may_land(r, s, false)
  ==>
  var b: bank_t;
  begin
    sender[r].rec[s][q] := false;
    b := q % BANKS;
    alias c: counter[b][r] do
      if c.a >= LIMIT then
        slot_limit[b] := true;
        flagged[r] := true;
      elsif c.ev & c.a >= c.e then
        over_count[b] := true;
        flagged[r] := true;
      else
        assert state[r] != offered & state[r] != released
          "a record changes a slot of a region under read";
        c.slot[c.a] := tag(s, q);
        c.a := c.a + 1;
        update_done(b, r);
      endif;
    endalias;
  endrule;
endruleset;

-- Count record reaches the count unit

ruleset r: region_t; s: step_t do
  rule "count arrives at the top"
    sender[r].cnt[s] & may_land(r, s, true)
  ==>
  begin
    sender[r].cnt[s] := false;
    if count_seen[r] | state[r] != idle then
      count_duplicate := true;
      flagged[r] := true;
    else
      count_seen[r] := true;
      count_n[r] := sender[r].n[s];
      for b: bank_t do
        assert isundefined(cnt_bus[b][r]) "two counts in flight to one bank";
        cnt_bus[b][r] := share(count_n[r], b);
      endfor;
    endif;
  endrule;
endruleset;

-- Count bus

ruleset b: bank_t; r: region_t do
  rule "share arrives at a bank"
    !isundefined(cnt_bus[b][r])
  ==>
  begin
    alias c: counter[b][r] do
      if c.ev then
        error "a bank got a second count in one step";
      endif;
      c.e := cnt_bus[b][r];
      c.ev := true;
      if c.a > c.e then
        over_count[b] := true;
        flagged[r] := true;
      endif;
    endalias;
    undefine cnt_bus[b][r];
    update_done(b, r);
  endrule;
endruleset;

-- Clear bus

ruleset b: bank_t; r: region_t do
  rule "clear arrives at a bank"
    clr_bus[b][r]
  ==>
  begin
    clr_bus[b][r] := false;
    clear_counter(b, r);
  endrule;
endruleset;

-- Done flags as the release unit sees them

ruleset b: bank_t; r: region_t do
  rule "release unit sees done change"
    flips[b][r] > 0
  ==>
  begin
    flips[b][r] := flips[b][r] - 1;
    view[b][r] := !view[b][r];
    switch state[r]
    case idle:
      if !view[b][r] then
        error "done fell in an idle region";
      endif;
    case offered, released:
      error "done changed in a released region";
    case clearing:
      if view[b][r] then
        error "done rose before the region returned to idle";
      endif;
      assert !seen_low[b][r] "done seen low twice after one free";
      seen_low[b][r] := true;
      if forall i: bank_t do seen_low[i][r] endforall then
        state[r] := idle;
        for i: bank_t do
          undefine seen_low[i][r];
        endfor;
      endif;
    endswitch;
  endrule;
endruleset;

-- Release unit offers a complete region

ruleset r: region_t do
  rule "offer a complete region"
    isundefined(offer) & state[r] = idle
    & forall b: bank_t do view[b][r] endforall
  ==>
  begin
    assert count_seen[r] "a region is complete without its count";
    offer := r;
    offer_n := count_n[r];
    state[r] := offered;
  endrule;
endruleset;

-- Scheduler takes the offer and checks what it reads

rule "scheduler takes the region"
  !isundefined(offer)
==>
var s: steps_t;
var n: count_t;
begin
  alias r: offer do
    s := taken[r];
    assert s < STEPS "a region is released more often than it has steps";
    n := sender[r].n[s];
    assert offer_n = n "rel_count is not the N of this step";
    for b: bank_t do
      alias c: counter[b][r] do
        assert c.ev & c.e = share(n, b) & c.a = c.e
          "a bank has not reached its share of this step";
        for q: seq_t do
          if q < n & q % BANKS = b then
            assert exists i: slot_t do
                     i < c.a & c.slot[i] = tag(s, q)
                   endexists
              "a record of this step is missing from its region";
          endif;
        endfor;
      endalias;
    endfor;
    state[r] := released;
    reading[r] := true;
    taken[r] := s + 1;
    if !sender[r].cnt[s] & !exists q: seq_t do sender[r].rec[s][q] endexists then
      undefine sender[r].n[s];
    endif;
  endalias;
  undefine offer;
  undefine offer_n;
endrule;

-- Scheduler frees a region it has read

ruleset r: region_t do
  rule "scheduler frees the region"
    reading[r]
  ==>
  begin
    assert state[r] = released "a free of a region that is not released";
    reading[r] := false;
    state[r] := clearing;
    count_seen[r] := false;
    undefine count_n[r];
    for b: bank_t do
      assert !clr_bus[b][r] "two clears in flight to one bank";
      clr_bus[b][r] := true;
      seen_low[b][r] := false;
    endfor;
  endrule;
endruleset;

-- Every step released and freed, or the broken rule flagged

rule "quiescent"
  forall r: region_t do
    flagged[r]
    | (sender[r].opened = STEPS & taken[r] = STEPS & state[r] = idle & !pending(r))
  endforall
==>
begin
endrule;

invariant "no error bit while the input rule holds"
  EARLY_SEND != 0
  | (!count_duplicate & forall b: bank_t do !over_count[b] & !slot_limit[b] endforall);

invariant "a released region is complete in every bank"
  forall r: region_t do
    (state[r] = offered | state[r] = released)
    -> (count_seen[r] & forall b: bank_t do
          counter[b][r].ev & counter[b][r].a = counter[b][r].e & counter[b][r].done
        endforall)
  endforall;
