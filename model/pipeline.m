const
  DOMAINS : 2;
  WINDOW : 2;
  MODULUS : 4;
  QUEUE : 2;

  -- false drops the same-edge commit term from the head re-arm
  BYPASS : true;

type
  domain_t : 0..DOMAINS-1;
  seq_t : 0..MODULUS-1;
  slot_t : 0..WINDOW-1;
  bank_t : 0..WINDOW-1;
  offset_t : 0..WINDOW-1;
  operation_t : enum { IDLE, READ, WRITE };

  completion_t : record
    domain : domain_t;
    seq : seq_t;
    repeat : boolean;
  end;

  read_t : record
    domain : domain_t;
    data : seq_t;
    seq : seq_t;
  end;

  bank_input_t : record
    operation : operation_t;
    domain : domain_t;
    data : seq_t;
    seq : seq_t;
  end;

var
  -- input skid and pending register
  input_count : 0..2;
  input : array [0..1] of completion_t;
  pending_valid : boolean;
  pending : completion_t;

  -- per-domain flops
  enable : array [domain_t] of boolean;
  expected : array [domain_t] of seq_t;
  slot_valid : array [domain_t] of array [slot_t] of boolean;
  head : array [domain_t] of boolean;

  -- picker and read path
  last_grant : domain_t;
  grant_valid : boolean;
  grant : read_t;
  bank_input : array [bank_t] of bank_input_t;
  memory : array [bank_t] of array [domain_t] of seq_t;
  read_valid : boolean;
  read : read_t;
  capture_valid : boolean;
  capture : read_t;
  queue_count : 0..QUEUE;
  queue : array [0..QUEUE-1] of read_t;

  -- dispatch side: oldest unreleased sequence and which of the next ones were sent
  low : array [domain_t] of seq_t;
  sent : array [domain_t] of array [offset_t] of boolean;
  restarts_left : 0..1;
  repeats_left : 0..1;

function distance(high : seq_t; low : seq_t) : seq_t;
begin
  return (high + MODULUS - low) % MODULUS;
end;

function bank_of(d : domain_t; q : seq_t) : bank_t;
begin
  return (q + d) % WINDOW;
end;

function slot_seq(d : domain_t; k : slot_t) : seq_t;
begin
  return (expected[d] + (k + WINDOW - expected[d] % WINDOW) % WINDOW) % MODULUS;
end;

function holds_domain(d : domain_t) : boolean;
begin
  for i : 0..1 do
    if i < input_count then
      if input[i].domain = d then return true; endif;
    endif;
  endfor;
  if pending_valid & pending.domain = d then return true; endif;
  if grant_valid & grant.domain = d then return true; endif;
  for b : bank_t do
    if bank_input[b].operation != IDLE & bank_input[b].domain = d then return true; endif;
  endfor;
  if read_valid & read.domain = d then return true; endif;
  if capture_valid & capture.domain = d then return true; endif;
  for i : 0..QUEUE-1 do
    if i < queue_count then
      if queue[i].domain = d then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure idle_bank(b : bank_t);
begin
  bank_input[b].operation := IDLE;
  undefine bank_input[b].domain;
  undefine bank_input[b].data;
  undefine bank_input[b].seq;
end;

startstate
begin
  input_count := 0;
  undefine input;
  pending_valid := false;
  undefine pending;
  for d : domain_t do
    enable[d] := true;
    expected[d] := 0;
    head[d] := false;
    low[d] := 0;
    for k : slot_t do slot_valid[d][k] := false; endfor;
    for o : offset_t do sent[d][o] := false; endfor;
  endfor;
  last_grant := DOMAINS - 1;
  grant_valid := false;
  undefine grant;
  for b : bank_t do
    idle_bank(b);
    undefine memory[b];
  endfor;
  read_valid := false;
  undefine read;
  capture_valid := false;
  undefine capture;
  queue_count := 0;
  undefine queue;
  restarts_left := 1;
  repeats_left := 1;
end;

-- one clock edge. arrival 0 is none, then (domain, offset from low) pairs;
-- action 0 is none, 1 disables and 2 enables the domain given
ruleset arrival : 0..DOMAINS*WINDOW; out_ready : boolean;
        action : 0..2; target : domain_t do
  rule "clock"
    (action = 0 | (arrival = 0 & out_ready & restarts_left > 0))
    & (action != 1 | (forall d : domain_t do enable[d] endforall))
    & (action != 2 | (!enable[target] & !holds_domain(target)))
    & (action != 0 | target = 0)
    & (arrival = 0
       | (input_count < 2
          & enable[(arrival - 1) / WINDOW]
          & (repeats_left > 0 | !sent[(arrival - 1) / WINDOW][(arrival - 1) % WINDOW])))
  ==>
  var
    disabling : array [domain_t] of boolean;
    enabling : array [domain_t] of boolean;
    out_fire : boolean;
    write_bank : bank_t;
    read_bank : bank_t;
    conflict : boolean;
    cancel : boolean;
    commit : boolean;
    in_flight : 0..QUEUE+4;
    granting : boolean;
    granted : domain_t;
    head_slot : slot_t;
    next_slot : slot_t;
    check : completion_t;
    offset : seq_t;
    accept : boolean;
    pop : boolean;
    free_after : boolean;
    arrive_domain : domain_t;
    arrive_offset : offset_t;
    new_head : array [domain_t] of boolean;
    new_read_valid : boolean;
    new_read : read_t;
  begin
    for d : domain_t do
      disabling[d] := action = 1 & d = target;
      enabling[d] := action = 2 & d = target;
    endfor;

    -- egress transfer and scoreboard
    out_fire := queue_count > 0 & out_ready;
    if out_fire then
      assert queue[0].data = queue[0].seq "released data is not the data written for its sequence";
      assert queue[0].seq = low[queue[0].domain] "released out of order";
      assert sent[queue[0].domain][0] "released a sequence that was never sent";
      low[queue[0].domain] := (low[queue[0].domain] + 1) % MODULUS;
      for o : offset_t do
        if o < WINDOW-1 then
          sent[queue[0].domain][o] := sent[queue[0].domain][o + 1];
        else
          sent[queue[0].domain][o] := false;
        endif;
      endfor;
    endif;

    -- write against the registered grant
    conflict := false;
    cancel := false;
    commit := false;
    if pending_valid then
      write_bank := bank_of(pending.domain, pending.seq);
      conflict := grant_valid & bank_of(grant.domain, grant.seq) = write_bank;
      cancel := !enable[pending.domain] | disabling[pending.domain];
      commit := !cancel & !conflict;
    endif;

    -- picker
    in_flight := queue_count;
    if grant_valid then in_flight := in_flight + 1; endif;
    for b : bank_t do
      if bank_input[b].operation = READ then in_flight := in_flight + 1; endif;
    endfor;
    if read_valid then in_flight := in_flight + 1; endif;
    if capture_valid then in_flight := in_flight + 1; endif;
    granting := false;
    if !conflict & in_flight < QUEUE then
      for step : 1..DOMAINS do
        if !granting then
          granted := (last_grant + step) % DOMAINS;
          if head[granted] & enable[granted] then
            granting := true;
          endif;
        endif;
      endfor;
    endif;

    -- window check of the input head
    accept := false;
    pop := false;
    free_after := !pending_valid | commit | cancel;
    if input_count > 0 then
      check := input[0];
      offset := distance(check.seq, expected[check.domain]);
      if !enable[check.domain] then
        pop := true;
      elsif offset < WINDOW then
        if slot_valid[check.domain][check.seq % WINDOW]
           | (pending_valid & pending.domain = check.domain & pending.seq = check.seq) then
          pop := true;
        elsif free_after then
          accept := true;
          pop := true;
        endif;
      elsif offset >= MODULUS - WINDOW then
        pop := true;
      endif;
    endif;

    -- head bits
    for d : domain_t do
      new_head[d] := head[d];
      if commit & pending.domain = d & pending.seq = expected[d] then
        new_head[d] := true;
      endif;
    endfor;
    if granting then
      head_slot := expected[granted] % WINDOW;
      next_slot := (head_slot + 1) % WINDOW;
      new_head[granted] := slot_valid[granted][next_slot];
      if BYPASS & commit & pending.domain = granted
         & pending.seq % WINDOW = next_slot then
        new_head[granted] := true;
      endif;
    endif;

    -- macros: writes land, one read returns
    new_read_valid := false;
    undefine new_read;
    for b : bank_t do
      if bank_input[b].operation = WRITE then
        memory[b][bank_input[b].domain] := bank_input[b].data;
      elsif bank_input[b].operation = READ then
        new_read_valid := true;
        new_read.domain := bank_input[b].domain;
        new_read.seq := bank_input[b].seq;
        new_read.data := memory[b][bank_input[b].domain];
        undefine memory[b][bank_input[b].domain];
      endif;
    endfor;

    -- output queue and capture register
    if out_fire then
      for i : 0..QUEUE-1 do
        if i < QUEUE-1 then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      queue_count := queue_count - 1;
    endif;
    if capture_valid then
      queue[queue_count] := capture;
      queue_count := queue_count + 1;
    endif;
    capture_valid := read_valid;
    capture := read;
    read_valid := new_read_valid;
    read := new_read;

    -- bank input flops
    for b : bank_t do idle_bank(b); endfor;
    if grant_valid then
      read_bank := bank_of(grant.domain, grant.seq);
      bank_input[read_bank].operation := READ;
      bank_input[read_bank].domain := grant.domain;
      bank_input[read_bank].seq := grant.seq;
    endif;
    if commit then
      write_bank := bank_of(pending.domain, pending.seq);
      bank_input[write_bank].operation := WRITE;
      bank_input[write_bank].domain := pending.domain;
      bank_input[write_bank].data := pending.seq;
      bank_input[write_bank].seq := pending.seq;
      slot_valid[pending.domain][pending.seq % WINDOW] := true;
    endif;

    -- grant register and window state
    if granting then
      grant_valid := true;
      grant.domain := granted;
      grant.seq := expected[granted];
      slot_valid[granted][expected[granted] % WINDOW] := false;
      expected[granted] := (expected[granted] + 1) % MODULUS;
      last_grant := granted;
    else
      grant_valid := false;
      undefine grant;
    endif;
    for d : domain_t do
      head[d] := new_head[d];
    endfor;

    -- register writes
    for d : domain_t do
      if disabling[d] then
        enable[d] := false;
        head[d] := false;
        for k : slot_t do slot_valid[d][k] := false; endfor;
      endif;
      if enabling[d] then
        enable[d] := true;
        head[d] := false;
        expected[d] := (expected[d] + WINDOW) % MODULUS;
        low[d] := expected[d];
        for o : offset_t do sent[d][o] := false; endfor;
        restarts_left := 0;
      endif;
    endfor;

    -- pending register
    if accept then
      pending_valid := true;
      pending := check;
    elsif commit | cancel then
      pending_valid := false;
      undefine pending;
    endif;

    -- input skid
    if pop then
      input[0] := input[1];
      undefine input[1];
      input_count := input_count - 1;
    endif;
    if arrival > 0 then
      arrive_domain := (arrival - 1) / WINDOW;
      arrive_offset := (arrival - 1) % WINDOW;
      input[input_count].domain := arrive_domain;
      input[input_count].seq := (low[arrive_domain] + arrive_offset) % MODULUS;
      input[input_count].repeat := sent[arrive_domain][arrive_offset];
      if sent[arrive_domain][arrive_offset] then
        repeats_left := 0;
      endif;
      sent[arrive_domain][arrive_offset] := true;
      input_count := input_count + 1;
    endif;
  end;
end;

-- software stops using the register port
rule "register port quiet"
  restarts_left > 0 & (forall d : domain_t do enable[d] endforall)
==>
begin
  restarts_left := 0;
end;

-- a repeat that reaches the window check after WINDOW further grants waits or aliases
assume "repeats arrive in time"
  forall i : 0..1 do
    (i < input_count & input[i].repeat)
      -> (distance(input[i].seq, expected[input[i].domain]) < WINDOW
          | distance(input[i].seq, expected[input[i].domain]) >= MODULUS - WINDOW)
  endforall;

-- a valid slot holds its window sequence, written or about to be written
invariant "slot data"
  forall d : domain_t do
    forall k : slot_t do
      slot_valid[d][k] ->
        (enable[d]
         & ((!isundefined(memory[bank_of(d, slot_seq(d, k))][d])
             & memory[bank_of(d, slot_seq(d, k))][d] = slot_seq(d, k))
            | (bank_input[bank_of(d, slot_seq(d, k))].operation = WRITE
               & bank_input[bank_of(d, slot_seq(d, k))].domain = d
               & bank_input[bank_of(d, slot_seq(d, k))].data = slot_seq(d, k))))
    endforall
  endforall;

-- the head bit is the valid bit of the expected slot
invariant "head bit"
  forall d : domain_t do
    head[d] = (enable[d] & slot_valid[d][expected[d] % WINDOW])
  endforall;

-- the pending completion owns a free slot inside the window
invariant "pending ownership"
  (pending_valid & enable[pending.domain]) ->
    (!slot_valid[pending.domain][pending.seq % WINDOW]
     & distance(pending.seq, expected[pending.domain]) < WINDOW);

liveness "drains"
  input_count = 0 & !pending_valid & !grant_valid & !read_valid & !capture_valid
  & queue_count = 0
  & (forall b : bank_t do bank_input[b].operation = IDLE endforall)
  & (forall d : domain_t do
       forall k : slot_t do !slot_valid[d][k] endforall
     endforall);
