const
  WINDOW : 2;
  MODULUS : 6;
  CLUSTERS : 2;
  DOMAINS : 2;
  DEPTH : 1;

  -- false lets software enable a domain before its old completions have drained
  DRAIN_BEFORE_ENABLE : true;
  OVERRUNS : 1;
  REPEATS : 1;

type
  domain_t : scalarset(DOMAINS);
  cluster_t : scalarset(CLUSTERS);
  seq_t : 0..MODULUS-1;
  slot_t : 0..WINDOW-1;
  epoch_t : 0..1;
  count_t : 0..DEPTH;

  message_t : record
    domain : domain_t;
    seq : seq_t;
    epoch : epoch_t;
  end;

  channel_t : record
    count : count_t;
    entry : array [0..DEPTH-1] of message_t;
  end;

  core_t : record
    busy : boolean;
    epoch : epoch_t;
  end;

  slot_state_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

var
  -- dispatch and cores
  next : array [domain_t] of seq_t;
  base : array [domain_t] of seq_t;
  epoch : array [domain_t] of epoch_t;
  core : array [domain_t] of array [seq_t] of core_t;

  -- clusters to the slice input
  channel : array [cluster_t] of channel_t;
  input_valid : boolean;
  input : message_t;

  -- slice
  enable : array [domain_t] of boolean;
  expected : array [domain_t] of seq_t;
  slot : array [domain_t] of array [slot_t] of slot_state_t;

  -- fault and register budgets
  restarts_left : 0..1;
  repeats_left : 0..1;
  overruns_left : 0..1;
  overrun_seq : array [domain_t] of seq_t;
  overrun_live : array [domain_t] of boolean;

function distance(high : seq_t; low : seq_t) : seq_t;
begin
  return (high + MODULUS - low) % MODULUS;
end;

function outstanding(d : domain_t; q : seq_t) : boolean;
begin
  return distance(q, base[d]) < distance(next[d], base[d]);
end;

function in_flight(d : domain_t; e : epoch_t) : boolean;
begin
  for q : seq_t do
    if core[d][q].busy & core[d][q].epoch = e then
      return true;
    endif;
  endfor;
  for c : cluster_t do
    for i : 0..DEPTH-1 do
      if i < channel[c].count then
        if channel[c].entry[i].domain = d & channel[c].entry[i].epoch = e then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return input_valid & input.domain = d & input.epoch = e;
end;

procedure push(c : cluster_t; m : message_t);
begin
  channel[c].entry[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

procedure clear_input();
begin
  input_valid := false;
  undefine input;
end;

procedure disable_domain(d : domain_t);
begin
  enable[d] := false;
  for k : slot_t do
    slot[d][k].valid := false;
    undefine slot[d][k].epoch;
  endfor;
  if input_valid & input.domain = d then
    clear_input();
  endif;
end;

startstate
begin
  for d : domain_t do
    next[d] := 0;
    base[d] := 0;
    epoch[d] := 0;
    enable[d] := true;
    expected[d] := 0;
    overrun_live[d] := false;
    undefine overrun_seq[d];
    for q : seq_t do
      core[d][q].busy := false;
      undefine core[d][q].epoch;
    endfor;
    for k : slot_t do
      slot[d][k].valid := false;
      undefine slot[d][k].epoch;
    endfor;
  endfor;
  for c : cluster_t do
    channel[c].count := 0;
    undefine channel[c].entry;
  endfor;
  clear_input();
  restarts_left := 1;
  repeats_left := REPEATS;
  overruns_left := OVERRUNS;
end;

-- dispatch under the contract, or one sequence past it as a fault
ruleset d : domain_t do
  rule "dispatch"
    enable[d] & !core[d][next[d]].busy
    & (distance(next[d], base[d]) < WINDOW
       | (distance(next[d], base[d]) = WINDOW & overruns_left > 0))
  ==>
  begin
    if distance(next[d], base[d]) = WINDOW then
      overruns_left := 0;
      overrun_live[d] := true;
      overrun_seq[d] := next[d];
    endif;
    core[d][next[d]].busy := true;
    core[d][next[d]].epoch := epoch[d];
    next[d] := (next[d] + 1) % MODULUS;
  end;
end;

-- a core completes on either cluster
ruleset d : domain_t; q : seq_t; c : cluster_t do
  rule "complete"
    core[d][q].busy & channel[c].count < DEPTH
  ==>
  var m : message_t;
  begin
    m.domain := d;
    m.seq := q;
    m.epoch := core[d][q].epoch;
    push(c, m);
    core[d][q].busy := false;
    undefine core[d][q].epoch;
  end;
end;

-- a core repeats a completion that is still outstanding
ruleset d : domain_t; q : seq_t; c : cluster_t do
  rule "repeat"
    repeats_left > 0 & enable[d] & outstanding(d, q) & !core[d][q].busy
    & channel[c].count < DEPTH
  ==>
  var m : message_t;
  begin
    m.domain := d;
    m.seq := q;
    m.epoch := epoch[d];
    push(c, m);
    repeats_left := 0;
  end;
end;

-- crossbar moves a cluster head into the slice input
ruleset c : cluster_t do
  rule "crossbar"
    !input_valid & channel[c].count > 0
  ==>
  begin
    input := channel[c].entry[0];
    input_valid := true;
    for i : 0..DEPTH-1 do
      if i < DEPTH-1 then
        channel[c].entry[i] := channel[c].entry[i + 1];
      endif;
    endfor;
    undefine channel[c].entry[DEPTH-1];
    channel[c].count := channel[c].count - 1;
  end;
end;

-- window check of the slice input
rule "window check"
  input_valid
==>
var d : domain_t;
    q : seq_t;
    k : slot_t;
    offset : seq_t;
    current : boolean;
    live : boolean;
begin
  d := input.domain;
  q := input.seq;
  k := q % WINDOW;
  offset := distance(q, expected[d]);
  current := input.epoch = epoch[d];
  live := current & outstanding(d, q);

  if !enable[d] then
    clear_input();

  elsif offset < WINDOW then
    if !slot[d][k].valid then
      assert live "accepted a completion that is not outstanding";
      slot[d][k].valid := true;
      slot[d][k].epoch := input.epoch;
      clear_input();
    else
      assert live & slot[d][k].epoch = input.epoch
        "duplicate against a slot of another completion";
      clear_input();
    endif;

  elsif offset < MODULUS - WINDOW then
    assert live & overrun_live[d] & q = overrun_seq[d]
      "completion waits beyond the window under the dispatch contract";

  else
    assert !live "live completion discarded as stale";
    clear_input();
  endif;
end;

-- picker releases a domain head
ruleset d : domain_t do
  rule "release"
    enable[d] & slot[d][expected[d] % WINDOW].valid
  ==>
  var k : slot_t;
  begin
    k := expected[d] % WINDOW;
    assert expected[d] = base[d] "released out of order";
    assert distance(next[d], base[d]) > 0 "released a sequence never dispatched";
    assert slot[d][k].epoch = epoch[d] "released data of another epoch";
    if overrun_live[d] & overrun_seq[d] = base[d] then
      overrun_live[d] := false;
      undefine overrun_seq[d];
    endif;
    slot[d][k].valid := false;
    undefine slot[d][k].epoch;
    expected[d] := (expected[d] + 1) % MODULUS;
    base[d] := (base[d] + 1) % MODULUS;
  end;
end;

-- software disables a domain, which it may always do to recover a waiting completion
ruleset d : domain_t do
  rule "disable"
    enable[d]
    & (restarts_left > 0 | (input_valid & input.domain = d
                            & distance(input.seq, expected[d]) >= WINDOW
                            & distance(input.seq, expected[d]) < MODULUS - WINDOW))
  ==>
  begin
    disable_domain(d);
  end;
end;

-- restart at the old expected sequence plus the window
ruleset d : domain_t do
  rule "enable"
    !enable[d] & restarts_left > 0
    & (!DRAIN_BEFORE_ENABLE | !in_flight(d, epoch[d]))
  ==>
  begin
    restarts_left := 0;
    enable[d] := true;
    expected[d] := (expected[d] + WINDOW) % MODULUS;
    base[d] := expected[d];
    next[d] := expected[d];
    epoch[d] := 1 - epoch[d];
    overrun_live[d] := false;
    undefine overrun_seq[d];
  end;
end;

-- the second copy of a repeated completion reaches the slice after WINDOW
-- further releases, so it waits or aliases
function late_repeat(m : message_t) : boolean;
begin
  return m.epoch = epoch[m.domain] & !outstanding(m.domain, m.seq)
         & distance(m.seq, expected[m.domain]) >= WINDOW
         & distance(m.seq, expected[m.domain]) < MODULUS - WINDOW;
end;

assume "repeats arrive in time"
  (input_valid -> !late_repeat(input))
  & forall c : cluster_t do
      forall i : 0..DEPTH-1 do
        i < channel[c].count -> !late_repeat(channel[c].entry[i])
      endforall
    endforall;

-- each valid slot holds exactly the outstanding sequence of its window position
invariant "slot ownership"
  forall d : domain_t do
    forall k : slot_t do
      slot[d][k].valid ->
        (enable[d]
         & slot[d][k].epoch = epoch[d]
         & outstanding(d, (expected[d] + (k + WINDOW - expected[d] % WINDOW) % WINDOW) % MODULUS))
    endforall
  endforall;

invariant "scoreboard follows the slice"
  forall d : domain_t do
    enable[d] -> base[d] = expected[d]
  endforall;

liveness "drains"
  !input_valid
  & (forall c : cluster_t do channel[c].count = 0 endforall)
  & (forall d : domain_t do
       (forall q : seq_t do !core[d][q].busy endforall)
       & (forall k : slot_t do !slot[d][k].valid endforall)
     endforall);
