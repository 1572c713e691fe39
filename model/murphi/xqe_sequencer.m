const
  QP_COUNT: 2;
  EXCHANGE_COUNT: 2;
  SLOT_COUNT: 3;
  SEND_CREDITS: 1;
  FRAME_PAGES: 2;
  DEPTH_LIMIT: 2;
  PSN_MODULUS: 2;

  -- proposed rule changes, all false for the rules as specified
  FIX_READ_DEPTH: true;
  FIX_FIRST_SETUP: true;
  FIX_SETUP_SLOT: true;
  FIX_EXCHANGE_REUSE: true;

type
  qp_t: scalarset(QP_COUNT);
  exchange_t: scalarset(EXCHANGE_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  slot_count_t: 0..SLOT_COUNT;
  kind_t: enum { WRITE, READ, SEND, SETUP };
  direction_t: enum { FROM_FC, TO_FC };
  setting_t: 1..2;
  size_t: 1..FRAME_PAGES;
  psn_t: 0..PSN_MODULUS-1;
  open_t: 0..DEPTH_LIMIT;
  operation_t: enum { IDLE, FRAME, APPEND, DISPATCH, READ_DONE, SETUP_READ };
  step_t: 0..4;

  -- size stands for the frame table entry of a WRITE and the burst of a READ
  entry_t: record
    next: slot_t;
    kind: kind_t;
    exchange: exchange_t;
    size: size_t;
  end;

  qp_entry_t: record
    psn: psn_t;
    open: open_t;
  end;

  context_t: record
    qp: qp_t;
    direction: direction_t;
    read_queued: boolean;
    burst: size_t;
  end;

  pending_t: record
    valid: boolean;
    setting: setting_t;
    behind: slot_t;
  end;

var
  -- memories: slot order (1RW), per-QP table (1R1W), exchange context (1RW)
  ord: array [slot_t] of entry_t;
  qps: array [qp_t] of qp_entry_t;
  ctx: array [exchange_t] of context_t;

  -- flops
  qp_valid: array [qp_t] of boolean;
  setting: array [qp_t] of setting_t;
  pending: array [qp_t] of pending_t;
  head: array [qp_t] of slot_t;
  tail: array [qp_t] of slot_t;
  count: array [qp_t] of slot_count_t;
  head_read: array [qp_t] of boolean;
  held: array [qp_t] of boolean;
  free_head: slot_t;
  free_count: slot_count_t;
  used: array [slot_t] of boolean;
  other_slots: slot_count_t;
  send_slots: 0..SEND_CREDITS;
  exchange_valid: array [exchange_t] of boolean;

  -- sequencer
  operation: operation_t;
  step: step_t;
  op_qp: qp_t;
  op_exchange: exchange_t;
  op_kind: kind_t;
  op_size: size_t;
  op_slot: slot_t;
  op_from_list: boolean;
  op_apply: boolean;
  ord_data: entry_t;
  qps_data: qp_entry_t;
  ctx_data: context_t;
  ord_next: entry_t;
  qps_next: qp_entry_t;
  ctx_next: context_t;
  ord_busy: boolean;
  ord_issued: boolean;
  qps_issued: boolean;
  ctx_issued: boolean;

  -- command processor and packet builder
  credits: 0..SEND_CREDITS;
  sends_building: 0..SEND_CREDITS;
  reads_out: array [qp_t] of open_t;

  -- observers: the message queues as the rules define them
  expect_order: array [qp_t] of array [0..SLOT_COUNT-1] of slot_t;
  expect_count: array [qp_t] of slot_count_t;
  expect_entry: array [slot_t] of entry_t;
  expect_psn: array [qp_t] of psn_t;
  expect_open: array [qp_t] of open_t;
  expect_context: array [exchange_t] of context_t;

function packets(size: size_t; mtu: setting_t): size_t;
begin
  return (size + mtu - 1) / mtu;
end;

function at_depth(open: open_t; depth: setting_t): boolean;
begin
  if FIX_READ_DEPTH then
    return open >= depth;
  else
    return open = depth;
  endif;
end;

function exchange_messages(x: exchange_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for q: qp_t do
    for i: 0..SLOT_COUNT-1 do
      if i < expect_count[q] then
        if expect_entry[expect_order[q][i]].kind = WRITE | expect_entry[expect_order[q][i]].kind = READ then
          if expect_entry[expect_order[q][i]].exchange = x then
            n := n + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- memory ports: read data is seen in the next cycle, and the single-port
-- memories take one access a cycle
procedure ord_read(s: slot_t);
begin
  assert !ord_busy "two accesses to the slot memory in one cycle";
  ord_busy := true;
  ord_issued := true;
  ord_next := ord[s];
end;

procedure ord_write(s: slot_t; value: entry_t);
begin
  assert !ord_busy "two accesses to the slot memory in one cycle";
  ord_busy := true;
  ord[s] := value;
end;

procedure qps_read(q: qp_t);
begin
  qps_issued := true;
  qps_next := qps[q];
end;

procedure ctx_read(x: exchange_t);
begin
  ctx_issued := true;
  ctx_next := ctx[x];
end;

procedure start_cycle();
begin
  ord_busy := false;
  ord_issued := false;
  qps_issued := false;
  ctx_issued := false;
  undefine ord_next;
  undefine qps_next;
  undefine ctx_next;
end;

procedure end_cycle();
begin
  if operation != IDLE then
    if ord_issued then
      ord_data := ord_next;
    endif;
    if qps_issued then
      qps_data := qps_next;
    endif;
    if ctx_issued then
      ctx_data := ctx_next;
    endif;
  endif;
  undefine ord_next;
  undefine qps_next;
  undefine ctx_next;
  ord_issued := false;
  qps_issued := false;
  ctx_issued := false;
  ord_busy := false;
end;

procedure check_queued(s: slot_t; data: entry_t);
begin
  assert data.kind = expect_entry[s].kind "a slot read returns a message that is not the one queued there";
  if data.kind = WRITE | data.kind = READ then
    assert data.exchange = expect_entry[s].exchange & data.size = expect_entry[s].size
      "a slot read returns a message that is not the one queued there";
  endif;
end;

function same_context(a: context_t; b: context_t): boolean;
begin
  if a.qp != b.qp | a.direction != b.direction | a.read_queued != b.read_queued then
    return false;
  endif;
  if isundefined(a.burst) | isundefined(b.burst) then
    return isundefined(a.burst) & isundefined(b.burst);
  endif;
  return a.burst = b.burst;
end;

procedure commit_append(q: qp_t; s: slot_t; kind: kind_t; x: exchange_t; size: size_t);
begin
  undefine expect_entry[s];
  expect_entry[s].kind := kind;
  if kind = WRITE | kind = READ then
    expect_entry[s].exchange := x;
    expect_entry[s].size := size;
  endif;
  expect_order[q][expect_count[q]] := s;
  expect_count[q] := expect_count[q] + 1;
end;

procedure commit_dispatch(q: qp_t);
var s: slot_t;
begin
  s := expect_order[q][0];
  expect_count[q] := expect_count[q] - 1;
  for i: 0..SLOT_COUNT-1 do
    if i < expect_count[q] then
      expect_order[q][i] := expect_order[q][i + 1];
    else
      undefine expect_order[q][i];
    endif;
  endfor;
  undefine expect_entry[s];
end;

procedure apply_setup(q: qp_t; open: open_t);
begin
  setting[q] := pending[q].setting;
  held[q] := at_depth(open, setting[q]);
  pending[q].valid := false;
  undefine pending[q].setting;
  undefine pending[q].behind;
end;

procedure finish();
begin
  operation := IDLE;
  undefine step;
  undefine op_qp;
  undefine op_exchange;
  undefine op_kind;
  undefine op_size;
  undefine op_slot;
  undefine op_from_list;
  undefine op_apply;
  undefine ord_data;
  undefine qps_data;
  undefine ctx_data;
end;

-- append: take a slot, link it behind the tail, write the message
procedure append_step(n: step_t);
var q: qp_t;
    value: entry_t;
    found: boolean;
begin
  q := op_qp;
  switch n
  case 0:
    if exists s: slot_t do !used[s] endexists then
      found := false;
      for s: slot_t do
        if !used[s] & !found then
          op_slot := s;
          found := true;
        endif;
      endfor;
      used[op_slot] := true;
      op_from_list := false;
    else
      assert free_count > 0 "no free slot for a message that was admitted";
      op_slot := free_head;
      op_from_list := true;
      ord_read(free_head);
    endif;
  case 1:
    if op_from_list then
      if free_count > 1 then
        free_head := ord_data.next;
      else
        undefine free_head;
      endif;
      free_count := free_count - 1;
    endif;
    if count[q] > 0 then
      ord_read(tail[q]);
    endif;
  case 2:
    if count[q] > 0 then
      check_queued(tail[q], ord_data);
      value := ord_data;
      value.next := op_slot;
      ord_write(tail[q], value);
    endif;
  case 3:
    undefine value;
    value.kind := op_kind;
    if op_kind = WRITE | op_kind = READ then
      value.exchange := op_exchange;
      value.size := op_size;
    endif;
    ord_write(op_slot, value);
    if count[q] = 0 then
      head[q] := op_slot;
      head_read[q] := op_kind = READ;
    endif;
    tail[q] := op_slot;
    count[q] := count[q] + 1;
    if op_kind = SEND then
      send_slots := send_slots + 1;
    else
      other_slots := other_slots + 1;
    endif;
    commit_append(q, op_slot, op_kind, op_exchange, op_size);
    finish();
  endswitch;
end;

-- frame: context read, then append
procedure frame_step();
var x: exchange_t;
begin
  x := op_exchange;
  switch step
  case 1:
    assert same_context(ctx_data, expect_context[x]) "a context read returns a value that is not the latest";
    if op_kind = READ & ctx_data.read_queued then
      finish();
    else
      op_qp := ctx_data.qp;
      append_step(0);
    endif;
  case 2:
    append_step(1);
  case 3:
    if op_kind = READ then
      ctx_data.burst := op_size;
      ctx_data.read_queued := true;
      ctx[x] := ctx_data;
      expect_context[x] := ctx_data;
    endif;
    append_step(2);
  case 4:
    append_step(3);
  endswitch;
end;

-- dispatch: head slot and per-QP table, context, write back, free the slot
procedure dispatch_step();
var q: qp_t;
    x: exchange_t;
    n: size_t;
    open: open_t;
    value: entry_t;
begin
  q := op_qp;
  switch step
  case 1:
    assert op_slot = expect_order[q][0] "the head flop is not the oldest message";
    check_queued(op_slot, ord_data);
    assert qps_data.psn = expect_psn[q] & qps_data.open = expect_open[q]
      "a per-QP table read returns a value that is not the latest";
    assert (ord_data.kind = READ) = head_read[q] "the head-is-READ flag is stale";
    if ord_data.kind = WRITE | ord_data.kind = READ then
      x := ord_data.exchange;
      if !exchange_valid[x] then
        error "a queued message of a closed exchange reaches the head, so its context is gone";
      endif;
      ctx_read(x);
    endif;
  case 2:
    open := qps_data.open;
    switch ord_data.kind
    case WRITE:
      assert same_context(ctx_data, expect_context[ord_data.exchange]) "a context read returns a value that is not the latest";
      assert ctx_data.qp = q "a message leaves on another QP than its exchange's";
      n := packets(ord_data.size, setting[q]);
    case READ:
      assert same_context(ctx_data, expect_context[ord_data.exchange]) "a context read returns a value that is not the latest";
      assert ctx_data.qp = q "a message leaves on another QP than its exchange's";
      assert qps_data.open < setting[q] "a READ request leaves beyond the QP's READ depth";
      assert ctx_data.burst = ord_data.size "a READ request leaves with another XFER_RDY's burst";
      n := packets(ctx_data.burst, setting[q]);
      open := open + 1;
      reads_out[q] := reads_out[q] + 1;
      -- the burst field is stale from here on and is never read
      ctx_data.read_queued := false;
      undefine ctx_data.burst;
      ctx[ord_data.exchange] := ctx_data;
      expect_context[ord_data.exchange] := ctx_data;
    case SEND:
      n := 1;
      sends_building := sends_building + 1;
    case SETUP:
      n := 1;
    endswitch;
    if ord_data.kind = SETUP then
      assert pending[q].valid "a set-up marker without a pending set-up";
      apply_setup(q, open);
    else
      qps[q].psn := (qps_data.psn + n) % PSN_MODULUS;
      qps[q].open := open;
      expect_psn[q] := (expect_psn[q] + n) % PSN_MODULUS;
      if ord_data.kind = READ then
        expect_open[q] := expect_open[q] + 1;
      endif;
      held[q] := at_depth(open, setting[q]);
    endif;
    qps_data.open := open;
    if ord_data.kind = SEND then
      send_slots := send_slots - 1;
    else
      other_slots := other_slots - 1;
    endif;
    op_apply := false;
    if FIX_SETUP_SLOT & pending[q].valid then
      op_apply := pending[q].behind = op_slot;
    endif;
    count[q] := count[q] - 1;
    if count[q] > 0 then
      head[q] := ord_data.next;
      ord_read(ord_data.next);
    else
      undefine head[q];
      undefine tail[q];
    endif;
  case 3:
    if count[q] > 0 then
      check_queued(expect_order[q][1], ord_data);
      head_read[q] := ord_data.kind = READ;
    endif;
    undefine value;
    if free_count > 0 then
      value.next := free_head;
    endif;
    ord_write(op_slot, value);
    free_head := op_slot;
    free_count := free_count + 1;
    if op_apply then
      apply_setup(q, qps_data.open);
    endif;
    commit_dispatch(q);
    finish();
  endswitch;
end;

procedure read_done_step();
var q: qp_t;
begin
  q := op_qp;
  assert qps_data.open = expect_open[q] "a per-QP table read returns a value that is not the latest";
  if qps_data.open > 0 then
    qps[q].open := qps_data.open - 1;
    expect_open[q] := expect_open[q] - 1;
    held[q] := at_depth(qps[q].open, setting[q]);
  endif;
  finish();
end;

startstate
begin
  undefine ord;
  undefine qps;
  undefine ctx;
  undefine setting;
  undefine head;
  undefine tail;
  undefine free_head;
  undefine expect_order;
  undefine expect_entry;
  undefine expect_psn;
  undefine expect_open;
  undefine expect_context;
  for q: qp_t do
    qp_valid[q] := false;
    undefine pending[q];
    pending[q].valid := false;
    count[q] := 0;
    head_read[q] := false;
    held[q] := false;
    reads_out[q] := 0;
    expect_count[q] := 0;
  endfor;
  for x: exchange_t do
    exchange_valid[x] := false;
  endfor;
  free_count := 0;
  for s: slot_t do
    used[s] := false;
  endfor;
  other_slots := 0;
  send_slots := 0;
  credits := SEND_CREDITS;
  sends_building := 0;
  finish();
  end_cycle();
end;

-- one clk_q cycle of a running operation
rule "sequencer cycle"
  operation != IDLE
==>
begin
  start_cycle();
  step := step + 1;
  switch operation
  case FRAME:
    frame_step();
  case APPEND:
    append_step(step);
  case DISPATCH:
    dispatch_step();
  case READ_DONE:
    read_done_step();
  case SETUP_READ:
    apply_setup(op_qp, qps_data.open);
    finish();
  else
    error "unknown operation";
  endswitch;
  end_cycle();
end;

-- descriptors
ruleset q: qp_t; new_setting: setting_t do
  rule "first QP_SETUP"
    operation = IDLE & !qp_valid[q]
  ==>
  begin
    qp_valid[q] := true;
    setting[q] := new_setting;
    held[q] := false;
    qps[q].psn := 0;
    if FIX_FIRST_SETUP then
      qps[q].open := 0;
    endif;
    expect_psn[q] := 0;
    expect_open[q] := 0;
  end;

  rule "QP_SETUP of a valid QP"
    operation = IDLE & qp_valid[q] & !pending[q].valid
  ==>
  begin
    start_cycle();
    pending[q].valid := true;
    pending[q].setting := new_setting;
    if FIX_SETUP_SLOT then
      if count[q] = 0 then
        operation := SETUP_READ;
        step := 0;
        op_qp := q;
        qps_read(q);
      else
        pending[q].behind := tail[q];
      endif;
    else
      if other_slots = SLOT_COUNT - SEND_CREDITS then
        error "QP_SETUP finds no message slot, so dsc_in would have to wait";
      endif;
      operation := APPEND;
      step := 0;
      op_qp := q;
      op_kind := SETUP;
      append_step(0);
    endif;
    end_cycle();
  end;
endruleset;

ruleset x: exchange_t; q: qp_t; direction: direction_t do
  rule "EXCH_SETUP"
    operation = IDLE & qp_valid[q] & (!FIX_EXCHANGE_REUSE | exchange_messages(x) = 0)
  ==>
  begin
    if exchange_valid[x] & exchange_messages(x) > 0 then
      error "EXCH_SETUP replaces a context that a queued message still needs";
    endif;
    exchange_valid[x] := true;
    undefine ctx[x];
    ctx[x].qp := q;
    ctx[x].direction := direction;
    ctx[x].read_queued := false;
    expect_context[x] := ctx[x];
  end;
endruleset;

ruleset x: exchange_t do
  rule "EXCH_CLOSE"
    operation = IDLE & exchange_valid[x] & (!FIX_EXCHANGE_REUSE | exchange_messages(x) = 0)
  ==>
  begin
    if exchange_messages(x) > 0 then
      error "EXCH_CLOSE removes a context that a queued message still needs";
    endif;
    exchange_valid[x] := false;
    undefine ctx[x];
    undefine expect_context[x];
  end;
endruleset;

ruleset q: qp_t do
  rule "SEND"
    operation = IDLE & credits > 0 & qp_valid[q]
  ==>
  begin
    start_cycle();
    credits := credits - 1;
    assert send_slots < SEND_CREDITS "a SEND finds no message slot, so dsc_in would have to wait";
    operation := APPEND;
    step := 0;
    op_qp := q;
    op_kind := SEND;
    append_step(0);
    end_cycle();
  end;

  rule "READ_DONE"
    operation = IDLE & reads_out[q] > 0
  ==>
  begin
    start_cycle();
    reads_out[q] := reads_out[q] - 1;
    operation := READ_DONE;
    step := 0;
    op_qp := q;
    qps_read(q);
    end_cycle();
  end;

  rule "dispatch"
    operation = IDLE & qp_valid[q] & count[q] > 0 & !(head_read[q] & held[q])
  ==>
  begin
    start_cycle();
    operation := DISPATCH;
    step := 0;
    op_qp := q;
    op_slot := head[q];
    ord_read(head[q]);
    qps_read(q);
    end_cycle();
  end;
endruleset;

-- frames
-- a data frame is two MTU units long, so its packet count follows the MTU
ruleset x: exchange_t do
  rule "FCP_DATA"
    operation = IDLE & exchange_valid[x] & expect_context[x].direction = FROM_FC
    & other_slots < SLOT_COUNT - SEND_CREDITS
  ==>
  begin
    start_cycle();
    operation := FRAME;
    step := 0;
    op_exchange := x;
    op_kind := WRITE;
    op_size := FRAME_PAGES;
    ctx_read(x);
    end_cycle();
  end;
endruleset;

ruleset x: exchange_t; size: size_t do
  rule "FCP_XFER_RDY"
    operation = IDLE & exchange_valid[x] & expect_context[x].direction = TO_FC
    & other_slots < SLOT_COUNT - SEND_CREDITS
  ==>
  begin
    start_cycle();
    operation := FRAME;
    step := 0;
    op_exchange := x;
    op_kind := READ;
    op_size := size;
    ctx_read(x);
    end_cycle();
  end;
endruleset;

-- packet builder
-- SEND_DONE is taken between operations only, because no operation reads
-- the credit flops after its first cycle
rule "SEND_DONE"
  operation = IDLE & sends_building > 0
==>
begin
  sends_building := sends_building - 1;
  credits := credits + 1;
end;

-- state between operations
function list_matches(q: qp_t): boolean;
var s: slot_t;
begin
  if count[q] != expect_count[q] then
    return false;
  endif;
  if count[q] = 0 then
    return true;
  endif;
  if head[q] != expect_order[q][0] | tail[q] != expect_order[q][count[q] - 1] then
    return false;
  endif;
  if head_read[q] != (expect_entry[head[q]].kind = READ) then
    return false;
  endif;
  s := head[q];
  for i: 0..SLOT_COUNT-1 do
    if i < count[q] then
      if s != expect_order[q][i] | ord[s].kind != expect_entry[s].kind then
        return false;
      endif;
      if i + 1 < count[q] then
        s := ord[s].next;
      endif;
    endif;
  endfor;
  return true;
end;

function queued_anywhere(s: slot_t): boolean;
begin
  for q: qp_t do
    for i: 0..SLOT_COUNT-1 do
      if i < expect_count[q] then
        if expect_order[q][i] = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function unused(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if !used[s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_list_matches(): boolean;
var s: slot_t;
    seen: array [slot_t] of boolean;
    queued: slot_count_t;
begin
  for t: slot_t do
    seen[t] := false;
  endfor;
  if free_count > 0 then
    s := free_head;
  endif;
  for i: 0..SLOT_COUNT-1 do
    if i < free_count then
      if !used[s] | seen[s] | queued_anywhere(s) then
        return false;
      endif;
      seen[s] := true;
      if i + 1 < free_count then
        s := ord[s].next;
      endif;
    endif;
  endfor;
  queued := 0;
  for q: qp_t do
    queued := queued + expect_count[q];
  endfor;
  return free_count + unused() + queued = SLOT_COUNT
    & other_slots + send_slots = queued;
end;

invariant "between operations, every queue in the slot memory is the queue the rules define"
  operation = IDLE -> forall q: qp_t do list_matches(q) endforall;

invariant "between operations, every slot is free or queued, exactly once"
  operation = IDLE -> free_list_matches();

invariant "between operations, the per-QP flops and table agree with the rules"
  operation = IDLE ->
    forall q: qp_t do
      qp_valid[q] ->
        (qps[q].psn = expect_psn[q]
         & (isundefined(qps[q].open) | (qps[q].open = expect_open[q] & held[q] = at_depth(expect_open[q], setting[q])))
         & reads_out[q] = expect_open[q])
    endforall;

invariant "between operations, every valid context is the latest one written"
  operation = IDLE ->
    forall x: exchange_t do
      exchange_valid[x] -> same_context(ctx[x], expect_context[x])
    endforall;

liveness "the sequencer can always come back to idle with every queue empty"
  operation = IDLE & forall q: qp_t do count[q] = 0 endforall;
