const
  QP_COUNT: 2;
  EXCHANGE_COUNT: 2;
  SLOT_COUNT: 4;
  SEND_CREDITS: 1;
  PAGE_COUNT: 3;
  MESSAGE_UNITS: 2;
  DEPTH_LIMIT: 2;
  PSN_MODULUS: 2;
  JOB_DEPTH: 1;

  -- proposed rule changes, all false for the rules as specified
  FIX_READ_DEPTH: true;
  FIX_FIRST_SETUP: true;
  FIX_SETUP_SLOT: true;
  FIX_EXCHANGE_REUSE: true;

type
  qp_t: scalarset(QP_COUNT);
  exchange_t: scalarset(EXCHANGE_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  kind_t: enum { WRITE, READ, SEND, SETUP };
  direction_t: enum { FROM_FC, TO_FC };
  mtu_t: 1..2;
  depth_t: 1..DEPTH_LIMIT;
  psn_t: 0..PSN_MODULUS-1;

  attributes_t: record
    mtu: mtu_t;
    depth: depth_t;
  end;

  pending_t: record
    valid: boolean;
    attributes: attributes_t;
    behind: slot_t;
  end;

  -- a data frame holds one page, and a frame or READ burst is two MTU
  -- units long, so its packet count follows the MTU
  entry_t: record
    next: slot_t;
    kind: kind_t;
    exchange: exchange_t;
    pages: 0..1;
    expect: attributes_t;
  end;

  context_t: record
    qp: qp_t;
    direction: direction_t;
    read_queued: boolean;
  end;

  job_t: record
    pages: 0..1;
    send: boolean;
  end;

var
  -- engine flops
  qp_valid: array [qp_t] of boolean;
  attributes: array [qp_t] of attributes_t;
  pending: array [qp_t] of pending_t;
  head: array [qp_t] of slot_t;
  tail: array [qp_t] of slot_t;
  queued: array [qp_t] of 0..SLOT_COUNT;
  slot_free: array [slot_t] of boolean;
  other_slots: 0..SLOT_COUNT;
  send_slots: 0..SEND_CREDITS;
  sends_held: 0..SEND_CREDITS;
  exchange_valid: array [exchange_t] of boolean;
  free_pages: 0..PAGE_COUNT;

  -- engine memories
  next_psn: array [qp_t] of psn_t;
  open_reads: array [qp_t] of 0..DEPTH_LIMIT;
  slot: array [slot_t] of entry_t;
  context: array [exchange_t] of context_t;

  -- packet builder
  jobs: array [0..JOB_DEPTH-1] of job_t;
  job_count: 0..JOB_DEPTH;

  -- command processor
  credits: 0..SEND_CREDITS;
  reads_out: array [qp_t] of 0..DEPTH_LIMIT;

  -- observers
  latest: array [qp_t] of attributes_t;
  responder_psn: array [qp_t] of psn_t;
  order: array [qp_t] of array [0..SLOT_COUNT-1] of slot_t;

function packets(mtu: mtu_t): 1..MESSAGE_UNITS;
begin
  return (MESSAGE_UNITS + mtu - 1) / mtu;
end;

function other_limit(): 0..SLOT_COUNT;
begin
  return SLOT_COUNT - SEND_CREDITS;
end;

function exchange_messages(x: exchange_t): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if !slot_free[s] & (slot[s].kind = WRITE | slot[s].kind = READ) then
      if slot[s].exchange = x then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function can_leave(q: qp_t): boolean;
begin
  if slot[head[q]].kind = SETUP then
    return true;
  endif;
  if job_count = JOB_DEPTH then
    return false;
  endif;
  if slot[head[q]].kind = READ then
    if FIX_READ_DEPTH then
      return open_reads[q] < attributes[q].depth;
    else
      return open_reads[q] != attributes[q].depth;
    endif;
  endif;
  return true;
end;

procedure push_job(pages: 0..1; send: boolean);
begin
  assert job_count < JOB_DEPTH "packet job queue overflow";
  jobs[job_count].pages := pages;
  jobs[job_count].send := send;
  job_count := job_count + 1;
end;

procedure apply_setup(q: qp_t);
begin
  attributes[q] := pending[q].attributes;
  pending[q].valid := false;
  undefine pending[q].attributes;
  undefine pending[q].behind;
end;

procedure enqueue(q: qp_t; s: slot_t; kind: kind_t);
begin
  assert slot_free[s] "a slot is taken twice";
  slot_free[s] := false;
  undefine slot[s];
  slot[s].kind := kind;
  slot[s].expect := latest[q];
  if queued[q] = 0 then
    head[q] := s;
  else
    slot[tail[q]].next := s;
  endif;
  tail[q] := s;
  order[q][queued[q]] := s;
  queued[q] := queued[q] + 1;
  if kind = SEND then
    send_slots := send_slots + 1;
  else
    other_slots := other_slots + 1;
  endif;
end;

procedure advance_psn(q: qp_t; count: 1..MESSAGE_UNITS);
begin
  assert next_psn[q] = responder_psn[q] "PSNs of a QP are contiguous and never reused";
  next_psn[q] := (next_psn[q] + count) % PSN_MODULUS;
  responder_psn[q] := (responder_psn[q] + count) % PSN_MODULUS;
end;

procedure check_exchange(q: qp_t; s: slot_t);
var x: exchange_t;
begin
  x := slot[s].exchange;
  if !exchange_valid[x] then
    error "a queued message of a closed exchange reaches the head, so its context is gone";
  endif;
  assert context[x].qp = q "a message leaves on its exchange's QP";
end;

startstate
begin
  undefine attributes;
  undefine head;
  undefine tail;
  undefine next_psn;
  undefine open_reads;
  undefine slot;
  undefine context;
  undefine jobs;
  undefine latest;
  undefine responder_psn;
  undefine order;
  for q: qp_t do
    qp_valid[q] := false;
    pending[q].valid := false;
    queued[q] := 0;
    reads_out[q] := 0;
  endfor;
  for s: slot_t do
    slot_free[s] := true;
  endfor;
  for x: exchange_t do
    exchange_valid[x] := false;
  endfor;
  other_slots := 0;
  send_slots := 0;
  sends_held := 0;
  free_pages := PAGE_COUNT;
  job_count := 0;
  credits := SEND_CREDITS;
end;

-- qp set-up
-- the two settings differ in both MTU and READ depth
ruleset q: qp_t; setting: 1..2 do

  rule "first QP_SETUP"
    !qp_valid[q]
  ==>
  begin
    qp_valid[q] := true;
    attributes[q].mtu := setting;
    attributes[q].depth := setting;
    latest[q] := attributes[q];
    next_psn[q] := 0;
    responder_psn[q] := 0;
    if FIX_FIRST_SETUP then
      open_reads[q] := 0;
    endif;
  end;

  rule "QP_SETUP of a valid QP, no slot left"
    !FIX_SETUP_SLOT & qp_valid[q] & !pending[q].valid & other_slots = other_limit()
  ==>
  begin
    error "QP_SETUP finds no message slot, so dsc_in would have to wait";
  end;

  rule "QP_SETUP of a valid QP, behind the tail"
    FIX_SETUP_SLOT & qp_valid[q] & !pending[q].valid
  ==>
  begin
    latest[q].mtu := setting;
    latest[q].depth := setting;
    pending[q].valid := true;
    pending[q].attributes := latest[q];
    if queued[q] = 0 then
      apply_setup(q);
    else
      pending[q].behind := tail[q];
    endif;
  end;

  ruleset s: slot_t do
    rule "QP_SETUP of a valid QP, queued"
      !FIX_SETUP_SLOT & qp_valid[q] & !pending[q].valid & other_slots < other_limit() & slot_free[s]
    ==>
    begin
      latest[q].mtu := setting;
      latest[q].depth := setting;
      pending[q].valid := true;
      pending[q].attributes := latest[q];
      enqueue(q, s, SETUP);
      slot[s].pages := 0;
    end;
  endruleset;

endruleset;

-- exchange set-up and close
-- a queued message reads VA, R_Key and base from the context when it
-- leaves, so the context must outlive the message
ruleset x: exchange_t; q: qp_t; direction: direction_t do
  rule "EXCH_SETUP"
    qp_valid[q] & (!FIX_EXCHANGE_REUSE | exchange_messages(x) = 0)
  ==>
  begin
    if exchange_valid[x] & exchange_messages(x) > 0 then
      error "EXCH_SETUP replaces a context that a queued message still needs";
    endif;
    exchange_valid[x] := true;
    undefine context[x];
    context[x].qp := q;
    context[x].direction := direction;
    context[x].read_queued := false;
  end;
endruleset;

ruleset x: exchange_t do
  rule "EXCH_CLOSE"
    exchange_valid[x] & (!FIX_EXCHANGE_REUSE | exchange_messages(x) = 0)
  ==>
  begin
    if exchange_messages(x) > 0 then
      error "EXCH_CLOSE removes a context that a queued message still needs";
    endif;
    exchange_valid[x] := false;
    undefine context[x];
  end;
endruleset;

-- frames from fc
ruleset x: exchange_t; s: slot_t do
  rule "FCP_DATA"
    exchange_valid[x] & context[x].direction = FROM_FC & free_pages > 0
    & other_slots < other_limit() & slot_free[s]
  ==>
  begin
    free_pages := free_pages - 1;
    enqueue(context[x].qp, s, WRITE);
    slot[s].exchange := x;
    slot[s].pages := 1;
  end;

  rule "FCP_XFER_RDY"
    exchange_valid[x] & context[x].direction = TO_FC & !context[x].read_queued
    & other_slots < other_limit() & slot_free[s]
  ==>
  begin
    context[x].read_queued := true;
    enqueue(context[x].qp, s, READ);
    slot[s].exchange := x;
    slot[s].pages := 0;
  end;
endruleset;

rule "dropped frame"
  free_pages > 0 & job_count < JOB_DEPTH
==>
begin
  free_pages := free_pages - 1;
  push_job(1, false);
end;

-- descriptors that must never wait
ruleset q: qp_t do
  rule "SEND, no slot left"
    credits > 0 & qp_valid[q] & forall s: slot_t do !slot_free[s] endforall
  ==>
  begin
    error "a SEND finds no message slot, so dsc_in would have to wait";
  end;

  ruleset s: slot_t do
    rule "SEND"
      credits > 0 & qp_valid[q] & slot_free[s]
    ==>
    begin
      credits := credits - 1;
      assert sends_held < SEND_CREDITS "NO_CREDIT for a SEND that had a credit";
      sends_held := sends_held + 1;
      enqueue(q, s, SEND);
      slot[s].pages := 0;
    end;
  endruleset;

  rule "READ_DONE"
    reads_out[q] > 0
  ==>
  begin
    reads_out[q] := reads_out[q] - 1;
    if open_reads[q] > 0 then
      open_reads[q] := open_reads[q] - 1;
    endif;
  end;
endruleset;

-- dispatch
ruleset q: qp_t do
  rule "dispatch"
    qp_valid[q] & queued[q] > 0 & can_leave(q)
  ==>
  var s: slot_t;
      x: exchange_t;
  begin
    s := head[q];
    assert order[q][0] = s "messages of a QP leave in arrival order";
    switch slot[s].kind
    case WRITE:
      check_exchange(q, s);
      assert attributes[q] = slot[s].expect "a message uses the attributes in force at its place in the order";
      advance_psn(q, packets(attributes[q].mtu));
      push_job(slot[s].pages, false);
    case READ:
      check_exchange(q, s);
      x := slot[s].exchange;
      assert attributes[q] = slot[s].expect "a message uses the attributes in force at its place in the order";
      assert open_reads[q] < attributes[q].depth "a READ request leaves beyond the QP's READ depth";
      open_reads[q] := open_reads[q] + 1;
      reads_out[q] := reads_out[q] + 1;
      context[x].read_queued := false;
      advance_psn(q, packets(attributes[q].mtu));
      push_job(0, false);
    case SEND:
      assert attributes[q] = slot[s].expect "a message uses the attributes in force at its place in the order";
      advance_psn(q, 1);
      push_job(0, true);
    case SETUP:
      assert pending[q].valid "a set-up marker without a pending set-up";
      assert pending[q].attributes = slot[s].expect "a set-up marker applies its own attributes";
      apply_setup(q);
    endswitch;

    if slot[s].kind = SEND then
      send_slots := send_slots - 1;
    else
      other_slots := other_slots - 1;
    endif;
    queued[q] := queued[q] - 1;
    if queued[q] = 0 then
      undefine head[q];
      undefine tail[q];
    else
      head[q] := slot[s].next;
    endif;
    for i: 0..SLOT_COUNT-1 do
      if i < queued[q] then
        order[q][i] := order[q][i + 1];
      else
        undefine order[q][i];
      endif;
    endfor;
    undefine slot[s];
    slot_free[s] := true;

    if FIX_SETUP_SLOT & pending[q].valid then
      if pending[q].behind = s then
        apply_setup(q);
      endif;
    endif;
  end;
endruleset;

-- packet builder
rule "job built"
  job_count > 0
==>
begin
  free_pages := free_pages + jobs[0].pages;
  if jobs[0].send then
    sends_held := sends_held - 1;
    credits := credits + 1;
  endif;
  job_count := job_count - 1;
  for i: 0..JOB_DEPTH-1 do
    if i < job_count then
      jobs[i] := jobs[i + 1];
    else
      undefine jobs[i];
    endif;
  endfor;
end;

-- ownership
function held_pages(): 0..PAGE_COUNT * 4;
var n: 0..PAGE_COUNT * 4;
begin
  n := free_pages;
  for s: slot_t do
    if !slot_free[s] then
      n := n + slot[s].pages;
    endif;
  endfor;
  for i: 0..JOB_DEPTH-1 do
    if i < job_count then
      n := n + jobs[i].pages;
    endif;
  endfor;
  return n;
end;

function places(s: slot_t): 0..SLOT_COUNT * QP_COUNT;
var n: 0..SLOT_COUNT * QP_COUNT;
begin
  n := 0;
  for q: qp_t do
    for i: 0..SLOT_COUNT-1 do
      if i < queued[q] then
        if order[q][i] = s then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function linked(q: qp_t): boolean;
begin
  if queued[q] = 0 then
    return true;
  endif;
  if head[q] != order[q][0] | tail[q] != order[q][queued[q] - 1] then
    return false;
  endif;
  for i: 0..SLOT_COUNT-2 do
    if i + 1 < queued[q] then
      if slot[order[q][i]].next != order[q][i + 1] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function taken(kind_send: boolean): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if !slot_free[s] then
      if (slot[s].kind = SEND) = kind_send then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "every ingress page is free, queued or in a job, exactly once"
  held_pages() = PAGE_COUNT;

invariant "every taken slot is in exactly one queue, in order"
  (forall s: slot_t do places(s) = (slot_free[s] ? 0 : 1) endforall)
  & (forall q: qp_t do linked(q) endforall);

invariant "slot counts match the queues"
  other_slots = taken(false) & send_slots = taken(true) & other_slots <= other_limit();

invariant "SEND credits are conserved"
  credits + sends_held = SEND_CREDITS & send_slots <= sends_held;

invariant "the open READ count matches the command processor"
  forall q: qp_t do
    (qp_valid[q] & !isundefined(open_reads[q])) -> open_reads[q] = reads_out[q]
  endforall;

-- deadlock
liveness "the queues and the packet builder can always drain"
  forall q: qp_t do queued[q] = 0 endforall & job_count = 0;
