-- Move protocol messages

const
  -- 0 the design, 1 valid bit set by the activity read, 2 no gathering
  -- phase, 3 a software MOVE leaves the valid bit alone, 4 a software MOVE
  -- clears the valid bit when accepted instead of at its commit
  VARIANT: 0;

  SLICES: 2;
  BUCKETS: 2;
  MEMBERS: 2;
  EPOCH_TICKS: 2;

  -- the moved bucket, the other one shares its word
  MOVED: 0;

type
  slice_t: scalarset(SLICES);
  bucket_t: 0..BUCKETS-1;
  member_t: 0..MEMBERS-1;
  age_t: 0..EPOCH_TICKS;
  timer_t: 0..EPOCH_TICKS-1;

  ctl_op_t: enum { CTL_TABLE_WR, CTL_LIVE_WR, CTL_ACT_RD, CTL_EPOCH_CLR, CTL_LOCK, CTL_DECIDE };
  ctl_t: record
    op: ctl_op_t;
    bucket: bucket_t;
    member: member_t;
    commit: boolean;
  end;

  sts_kind_t: enum { STS_DONE, STS_ACT, STS_VETO, STS_TABLE_WR };
  sts_t: record
    kind: sts_kind_t;
    act: array[bucket_t] of boolean;
    veto: boolean;
  end;

  window_t: enum { NO_MOVE, WINDOW_OPEN, WINDOW_CLOSED };
  slice_state_t: record
    table: array[bucket_t] of member_t;
    act: array[bucket_t] of boolean;
    window: window_t;
    bucket: bucket_t;
    member: member_t;
    veto: boolean;
    late: boolean;
  end;

  top_op_t: enum { TOP_IDLE, TOP_WRITE, TOP_ACT, TOP_CLEAR, TOP_LOCK, TOP_DECIDE };
  owner_t: enum { BY_SOFTWARE, BY_REBALANCER, BY_TIMER };
  phase_t: enum { GATHER, MOVE_PHASE };
  top_state_t: record
    op: top_op_t;
    owner: owner_t;
    waiting: array[slice_t] of boolean;
    veto: boolean;
    act: array[bucket_t] of boolean;
    bucket: bucket_t;
    member: member_t;
    cand_valid: boolean;
    phase: phase_t;
    timer: timer_t;
    clear_pending: boolean;
  end;

  reb_op_t: enum { REB_IDLE, REB_VISIT, REB_ACT, REB_CAND };
  result_t: enum { COMMITTED, VETOED, STALE };
  reb_state_t: record
    op: reb_op_t;
    bucket: bucket_t;
    source: member_t;
    target: member_t;
  end;

var
  slices: array[slice_t] of slice_state_t;
  ctl: array[slice_t] of ctl_t;
  ctl_full: array[slice_t] of boolean;
  sts: array[slice_t] of sts_t;
  sts_full: array[slice_t] of boolean;
  top: top_state_t;

  reb: reb_state_t;
  visit: boolean;
  act_req: boolean;
  act_resp: boolean;
  act_data: array[bucket_t] of boolean;
  cand_req: boolean;
  cand_done: boolean;
  cand_result: result_t;

  -- engine state, equal to the rebalancer's shadow map and live copy
  table: array[bucket_t] of member_t;
  live: array[member_t] of boolean;
  writing: array[bucket_t] of boolean;

  -- flows seen at the lookup ports
  flow: array[bucket_t] of member_t;
  flow_age: array[bucket_t] of age_t;
  hit_since_clear: array[bucket_t] of boolean;

-- Rules on what may start

function move_allowed(): boolean;
begin
  if VARIANT = 2 then
    return !top.clear_pending;
  end;
  return top.phase = MOVE_PHASE & !top.clear_pending;
end;

function bucket_count(m: member_t): 0..BUCKETS;
var n: 0..BUCKETS;
begin
  n := 0;
  for b: bucket_t do
    if table[b] = m then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_live(): boolean;
begin
  return forall b: bucket_t do live[table[b]] end;
end;

function top_free(): boolean;
begin
  return top.op = TOP_IDLE & forall s: slice_t do !ctl_full[s] & !sts_full[s] end;
end;

-- Lookup results

procedure deliver(b: bucket_t; m: member_t);
begin
  if writing[b] then
    return;
  end;
  assert m = table[b] "a copy returns a member the engine does not hold";
  if !isundefined(flow[b]) then
    assert flow[b] = m "an active flow changed member";
  end;
  flow[b] := m;
  flow_age[b] := 0;
end;

-- Control bus

procedure broadcast(op: ctl_op_t; b: bucket_t; m: member_t; commit: boolean);
begin
  for s: slice_t do
    assert !ctl_full[s] "control bus overrun";
    ctl_full[s] := true;
    ctl[s].op := op;
    if op = CTL_TABLE_WR | op = CTL_LOCK | op = CTL_DECIDE then
      ctl[s].bucket := b;
      ctl[s].member := m;
    end;
    if op = CTL_DECIDE then
      ctl[s].commit := commit;
    end;
    top.waiting[s] := true;
  end;
end;

procedure start_clear(owner: owner_t);
begin
  top.op := TOP_CLEAR;
  top.owner := owner;
  top.cand_valid := false;
  if VARIANT != 2 then
    top.phase := GATHER;
    top.timer := 0;
  end;
  top.clear_pending := false;
  broadcast(CTL_EPOCH_CLR, 0, 0, false);
end;

procedure start_lock(owner: owner_t; b: bucket_t; m: member_t);
begin
  top.op := TOP_LOCK;
  top.owner := owner;
  top.bucket := b;
  top.member := m;
  top.veto := false;
  broadcast(CTL_LOCK, b, m, false);
end;

procedure finish_candidate(r: result_t);
begin
  assert !cand_done "candidate result overrun";
  cand_done := true;
  cand_result := r;
  top.cand_valid := false;
end;

procedure send(s: slice_t; kind: sts_kind_t);
begin
  sts_full[s] := true;
  sts[s].kind := kind;
  if kind = STS_ACT then
    sts[s].act := slices[s].act;
  end;
  if kind = STS_VETO then
    sts[s].veto := slices[s].veto;
  end;
end;

-- Top finishes an operation

procedure finish_op();
var commit: boolean;
begin
  switch top.op
  case TOP_WRITE:
    for b: bucket_t do
      writing[b] := false;
    end;

  case TOP_CLEAR:
    for b: bucket_t do
      hit_since_clear[b] := false;
    end;

  case TOP_ACT:
    assert !act_resp "activity response overrun";
    act_resp := true;
    act_data := top.act;
    if VARIANT = 1 then
      top.cand_valid := true;
    end;

  case TOP_LOCK:
    commit := !top.veto;
    if commit then
      assert !hit_since_clear[top.bucket] "a move commits after a hit since the epoch clear";
      table[top.bucket] := top.member;
      -- A software MOVE may commit after a visit has read the shadow map,
      -- so its commit clears the valid bit as any table write does.
      if top.owner = BY_SOFTWARE & VARIANT != 3 & VARIANT != 4 then
        top.cand_valid := false;
      end;
    end;
    top.op := TOP_DECIDE;
    broadcast(CTL_DECIDE, top.bucket, top.member, commit);
    return;

  case TOP_DECIDE:
    if top.owner = BY_REBALANCER then
      if top.veto then
        finish_candidate(VETOED);
      else
        finish_candidate(COMMITTED);
      end;
    end;
    undefine top.bucket;
    undefine top.member;

  else
    error "operation ends with the bus idle";
  endswitch;

  top.op := TOP_IDLE;
  undefine top.owner;
  top.veto := false;
  for b: bucket_t do
    top.act[b] := false;
  end;
end;

startstate "reset"
begin
  for s: slice_t do
    for b: bucket_t do
      slices[s].table[b] := 0;
      slices[s].act[b] := false;
    end;
    slices[s].window := NO_MOVE;
    undefine slices[s].bucket;
    undefine slices[s].member;
    slices[s].veto := false;
    slices[s].late := false;
    undefine ctl[s];
    ctl_full[s] := false;
    undefine sts[s];
    sts_full[s] := false;
    top.waiting[s] := false;
  end;

  top.op := TOP_IDLE;
  undefine top.owner;
  top.veto := false;
  undefine top.bucket;
  undefine top.member;
  top.cand_valid := false;
  top.phase := GATHER;
  top.timer := 0;
  top.clear_pending := false;

  reb.op := REB_IDLE;
  undefine reb.bucket;
  undefine reb.source;
  undefine reb.target;
  visit := false;
  act_req := false;
  act_resp := false;
  cand_req := false;
  cand_done := false;
  undefine cand_result;

  for b: bucket_t do
    table[b] := 0;
    writing[b] := false;
    undefine flow[b];
    undefine flow_age[b];
    hit_since_clear[b] := false;
    top.act[b] := false;
    act_data[b] := false;
  end;
  for m: member_t do
    live[m] := true;
  end;
end;

-- Time

rule "epoch tick"
  top_free() & !top.clear_pending
==>
begin
  -- age flows, and forget one that has been silent for a whole epoch
  for b: bucket_t do
    if !isundefined(flow[b]) then
      if flow_age[b] + 1 = EPOCH_TICKS then
        undefine flow[b];
        undefine flow_age[b];
      else
        flow_age[b] := flow_age[b] + 1;
      end;
    end;
  end;

  -- advance the epoch timer
  if top.timer + 1 < EPOCH_TICKS then
    top.timer := top.timer + 1;
  else
    top.timer := 0;
    if VARIANT != 2 & top.phase = GATHER then
      top.phase := MOVE_PHASE;
    else
      top.clear_pending := true;
    end;
  end;
end;

-- Lookups

ruleset s: slice_t do
  rule "lookup"
    true
  ==>
  var b: bucket_t;
  begin
    b := MOVED;
    if slices[s].window = WINDOW_CLOSED & slices[s].bucket = b then
      -- late lookup carries both results to the decision
      slices[s].late := true;
      if !isundefined(flow[b]) then
        flow_age[b] := 0;
      end;
    else
      deliver(b, slices[s].table[b]);
      hit_since_clear[b] := true;
    end;

    slices[s].act[b] := true;
    if slices[s].window = WINDOW_OPEN & slices[s].bucket = b then
      slices[s].veto := true;
    end;
  end;
end;

-- Slices

ruleset s: slice_t do
  rule "slice takes control"
    ctl_full[s] & !sts_full[s]
  ==>
  var c: ctl_t;
  begin
    c := ctl[s];
    ctl_full[s] := false;
    undefine ctl[s];

    if c.op = CTL_DECIDE then
      if slices[s].window != WINDOW_CLOSED then
        error "decision reaches a slice whose veto window is not closed";
      end;
    elsif slices[s].window != NO_MOVE then
      error "operation reaches a slice during a move";
    end;

    switch c.op
    case CTL_TABLE_WR:
      slices[s].table[c.bucket] := c.member;
      send(s, STS_DONE);

    case CTL_LIVE_WR:
      send(s, STS_DONE);

    case CTL_ACT_RD:
      send(s, STS_ACT);

    case CTL_EPOCH_CLR:
      for b: bucket_t do
        slices[s].act[b] := false;
      end;
      send(s, STS_DONE);

    case CTL_LOCK:
      slices[s].window := WINDOW_OPEN;
      slices[s].bucket := c.bucket;
      slices[s].member := c.member;
      slices[s].veto := false;

    case CTL_DECIDE:
      assert c.bucket = slices[s].bucket & c.member = slices[s].member "decision for another move";
      if c.commit then
        slices[s].table[c.bucket] := c.member;
      end;
      if slices[s].late then
        deliver(c.bucket, slices[s].table[c.bucket]);
      end;
      slices[s].late := false;
      slices[s].window := NO_MOVE;
      undefine slices[s].bucket;
      undefine slices[s].member;
      slices[s].veto := false;
      if c.commit then
        send(s, STS_TABLE_WR);
      else
        send(s, STS_DONE);
      end;
    endswitch;
  end;

  rule "slice closes veto window"
    slices[s].window = WINDOW_OPEN & !sts_full[s]
  ==>
  begin
    -- activity bit joins the compares
    if slices[s].act[slices[s].bucket] then
      slices[s].veto := true;
    end;
    send(s, STS_VETO);
    slices[s].window := WINDOW_CLOSED;
  end;
end;

-- Top takes status

ruleset s: slice_t do
  rule "top takes status"
    sts_full[s]
  ==>
  var k: sts_kind_t;
  begin
    k := sts[s].kind;
    if !top.waiting[s] then
      error "status from a slice that owes none";
    end;

    switch top.op
    case TOP_WRITE, TOP_CLEAR:
      if k != STS_DONE then
        error "unexpected status during a write";
      end;

    case TOP_ACT:
      if k != STS_ACT then
        error "unexpected status during an activity read";
      end;
      for b: bucket_t do
        top.act[b] := top.act[b] | sts[s].act[b];
      end;

    case TOP_LOCK:
      if k != STS_VETO then
        error "unexpected status during the veto window";
      end;
      top.veto := top.veto | sts[s].veto;

    case TOP_DECIDE:
      if top.veto & k != STS_DONE then
        error "table write after an abort";
      end;
      if !top.veto & k != STS_TABLE_WR then
        error "commit without a table write";
      end;

    else
      error "status while the bus is idle";
    endswitch;

    top.waiting[s] := false;
    undefine sts[s];
    sts_full[s] := false;

    if forall t: slice_t do !top.waiting[t] end then
      finish_op();
    end;
  end;
end;

-- Software

-- An APB operation is taken when the bus is free, so its wait for the
-- bus is not kept in the state.

ruleset b: bucket_t; m: member_t do
  rule "software table write"
    top_free() & !top.clear_pending
  ==>
  begin
    top.op := TOP_WRITE;
    top.owner := BY_SOFTWARE;
    top.cand_valid := false;
    table[b] := m;
    writing[b] := true;
    undefine flow[b];
    undefine flow_age[b];
    broadcast(CTL_TABLE_WR, b, m, false);
  end;
end;

ruleset m: member_t do
  rule "software move"
    top_free() & move_allowed()
  ==>
  begin
    if VARIANT = 4 then
      top.cand_valid := false;
    end;
    start_lock(BY_SOFTWARE, MOVED, m);
  end;
end;

ruleset m: member_t; up: boolean do
  rule "software live write"
    top_free() & !top.clear_pending & live[m] != up
  ==>
  begin
    top.op := TOP_WRITE;
    top.owner := BY_SOFTWARE;
    top.cand_valid := false;
    live[m] := up;
    broadcast(CTL_LIVE_WR, 0, 0, false);
  end;
end;

rule "software epoch clear"
  top_free() & !top.clear_pending
==>
begin
  start_clear(BY_SOFTWARE);
end;

rule "top starts timed epoch clear"
  top.clear_pending & top_free()
==>
begin
  start_clear(BY_TIMER);
end;

-- Rebalancer

rule "rebalancer starts group visit"
  reb.op = REB_IDLE & !cand_done
==>
begin
  reb.op := REB_VISIT;
  visit := true;
end;

rule "top sees visit"
  visit
==>
begin
  visit := false;
  if VARIANT != 1 then
    top.cand_valid := true;
  end;
end;

ruleset n: member_t do
  rule "rebalancer selects candidate"
    reb.op = REB_VISIT & !visit
    & table[MOVED] != n & live[n] & bucket_count(table[MOVED]) >= 2 & word_live()
  ==>
  begin
    reb.op := REB_ACT;
    reb.bucket := MOVED;
    reb.source := table[MOVED];
    reb.target := n;
    act_req := true;
  end;
end;

rule "rebalancer finds no candidate"
  reb.op = REB_VISIT & !visit
==>
begin
  reb.op := REB_IDLE;
  top.cand_valid := false;
end;

rule "top starts activity read"
  act_req & top_free() & move_allowed()
==>
begin
  act_req := false;
  top.op := TOP_ACT;
  top.owner := BY_REBALANCER;
  broadcast(CTL_ACT_RD, 0, 0, false);
end;

rule "rebalancer takes activity"
  act_resp
==>
begin
  if reb.op != REB_ACT then
    error "activity data with no read outstanding";
  end;
  act_resp := false;
  if act_data[reb.bucket] then
    reb.op := REB_IDLE;
    undefine reb.bucket;
    undefine reb.source;
    undefine reb.target;
    top.cand_valid := false;
  else
    reb.op := REB_CAND;
    cand_req := true;
  end;
  for b: bucket_t do
    act_data[b] := false;
  end;
end;

rule "top answers stale candidate"
  cand_req & !top.cand_valid
==>
begin
  cand_req := false;
  finish_candidate(STALE);
end;

rule "top locks candidate"
  cand_req & top.cand_valid & top_free() & move_allowed()
==>
begin
  -- the candidate must still match the tables it was chosen from
  assert table[reb.bucket] = reb.source "candidate bucket no longer held by its source";
  assert bucket_count(reb.source) >= 2 "move takes the source's last bucket";
  assert live[reb.target] "move targets a down member";
  assert word_live() "candidate word holds a down member";
  cand_req := false;
  start_lock(BY_REBALANCER, reb.bucket, reb.target);
end;

rule "rebalancer takes move result"
  cand_done
==>
begin
  if reb.op != REB_CAND then
    error "move result with no candidate";
  end;
  cand_done := false;
  undefine cand_result;
  reb.op := REB_IDLE;
  undefine reb.bucket;
  undefine reb.source;
  undefine reb.target;
end;

-- Properties

invariant "copies agree while the bus is idle"
  top.op = TOP_IDLE ->
    forall s: slice_t do forall b: bucket_t do slices[s].table[b] = table[b] end end;

invariant "one move at a time"
  forall s: slice_t do
    slices[s].window != NO_MOVE -> (top.op = TOP_LOCK | top.op = TOP_DECIDE)
  end;

liveness "control bus released"
  top.op = TOP_IDLE;

liveness "candidate ends"
  reb.op = REB_IDLE;

cover "rebalancer move commits"
  cand_done & cand_result = COMMITTED;

cover "move vetoed"
  cand_done & cand_result = VETOED;

cover "stale candidate"
  cand_done & cand_result = STALE;

cover "late lookup waits for the decision"
  exists s: slice_t do slices[s].late end;
