-- Lane pipeline and move timing

const
  -- 0 the design, 1 no gathering phase, 2 compares start one cycle late,
  -- 3 a register in the top strip on the control and status buses,
  -- 4 no allowance for results substituted onto the moved bucket
  VARIANT: 0;

  LANES: 2;
  EPOCH: 3;

  -- the moved bucket and its neighbour in the word
  MOVED: 0;
  NEIGHBOUR: 1;

  STRIP: VARIANT = 3 ? 1 : 0;

  -- hub edges after LOCK
  HUB_VETO: 4 + 2 * STRIP;
  HUB_DECIDE: HUB_VETO + 1;
  RESULTS_NEW: 8;
  BUS_LAST: 11;

type
  lane_t: 0..LANES-1;
  bucket_t: 0..1;
  member_t: 0..1;
  age_t: 0..EPOCH;
  timer_t: 0..EPOCH-1;
  hub_edge_t: 0..BUS_LAST;
  slice_edge_t: 0..6;

  request_t: enum { NO_REQUEST, REQUEST_MOVED, REQUEST_NEIGHBOUR };
  word_t: array[bucket_t] of member_t;

  status_t: enum { HIT, SUBST, NONE };
  result_t: record
    status: status_t;
    member: member_t;
    source: bucket_t;
  end;

  entry_t: record
    valid: boolean;
    bucket: bucket_t;
    word: word_t;
    late: boolean;
    after: member_t;
    move_id: boolean;
  end;
  stage_t: 4..8;

  ctl_op_t: enum { CTL_NONE, CTL_LOCK, CTL_DECIDE, CTL_CLEAR };
  ctl_t: record
    op: ctl_op_t;
    member: member_t;
    move_id: boolean;
    commit: boolean;
  end;

  move_reg_t: record
    valid: boolean;
    member: member_t;
    move_id: boolean;
    age: slice_edge_t;
  end;

  decision_t: record
    valid: boolean;
    commit: boolean;
    move_id: boolean;
    new: boolean;
  end;

  phase_t: enum { GATHER, MOVE_PHASE };

  -- the moved bucket starts with member 0 and each move gives it the other
  config_t: enum { ALL_LIVE, MOVED_DOWN, NEIGHBOUR_DOWN, WORD_DOWN, TARGET_DOWN };

var
  -- hub in the top
  ctl_out: ctl_t;
  ctl_strip: ctl_t;
  sts_strip: boolean;
  busy: boolean;
  hub_edge: hub_edge_t;
  veto_in: boolean;
  move_member: member_t;
  move_id: boolean;
  phase: phase_t;
  timer: timer_t;
  clear_pending: boolean;

  -- slice registers
  move_reg: move_reg_t;
  veto: boolean;
  decision: decision_t;
  clear_new: boolean;

  -- lane tables and pipeline
  table: array[lane_t] of word_t;
  act_bits: array[lane_t] of array[bucket_t] of boolean;
  stale: array[lane_t] of boolean;
  act_out: array[lane_t] of boolean;
  pipe: array[lane_t] of array[stage_t] of entry_t;

  -- configuration held through the run
  live: array[member_t] of boolean;

  -- reference state
  member_now: member_t;
  move_old: member_t;
  committed: boolean;
  moved_age: age_t;
  flow_at_commit: boolean;

-- Lookup function

function lookup(w: word_t; b: bucket_t): result_t;
var r: result_t;
begin
  if live[w[b]] then
    r.status := HIT;
    r.member := w[b];
    r.source := b;
  elsif live[w[1 - b]] then
    r.status := SUBST;
    r.member := w[1 - b];
    r.source := 1 - b;
  else
    r.status := NONE;
    undefine r.member;
    undefine r.source;
  end;
  return r;
end;

function same(x: result_t; y: result_t): boolean;
begin
  if x.status != y.status then
    return false;
  end;
  return x.status = NONE | (x.member = y.member & x.source = y.source);
end;

function reference_word(m: member_t): word_t;
var w: word_t;
begin
  w := table[0];
  w[MOVED] := m;
  return w;
end;

function lock_allowed(): boolean;
begin
  if busy | clear_pending then
    return false;
  end;
  return VARIANT = 1 | phase = MOVE_PHASE;
end;

-- The gathering phase lasts EPOCH cycles. The move phase may end at any
-- edge, which stands for every longer epoch. An end during a move is taken
-- at the edge that releases the bus, as the clear waits for it anyway.
function phase_may_end(): boolean;
begin
  return VARIANT != 1 & phase = MOVE_PHASE & !clear_pending & (!busy | hub_edge = BUS_LAST);
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.bucket;
  undefine e.word;
  undefine e.late;
  undefine e.after;
  undefine e.move_id;
end;

procedure clear_ctl(var c: ctl_t);
begin
  c.op := CTL_NONE;
  undefine c.member;
  undefine c.move_id;
  undefine c.commit;
end;

-- Final select and result check

procedure finish(e: entry_t; d: decision_t);
var r: result_t;
var w: word_t;
begin
  w := e.word;
  if e.late then
    assert d.valid & d.move_id = e.move_id "late lookup selects without its own move's decision";
    if d.commit then
      w[MOVED] := e.after;
    end;
  end;
  r := lookup(w, e.bucket);

  if same(r, lookup(reference_word(member_now), e.bucket)) then
    return;
  end;

  -- A lookup on the neighbour may substitute with the old word while its
  -- index is in the late window, since only the moved bucket is compared.
  if VARIANT != 4 & busy & committed & hub_edge >= RESULTS_NEW & e.bucket = NEIGHBOUR
     & same(r, lookup(reference_word(move_old), e.bucket)) then
    return;
  end;

  error "result differs from the member its bucket holds";
end;

-- Reset, with every member of the word live or with one down

ruleset config: config_t do
  startstate "reset"
  begin
    clear_ctl(ctl_out);
    clear_ctl(ctl_strip);
    sts_strip := false;
    busy := false;
    undefine hub_edge;
    undefine veto_in;
    undefine move_member;
    move_id := false;
    phase := GATHER;
    timer := 0;
    clear_pending := false;

    undefine move_reg;
    move_reg.valid := false;
    veto := false;
    undefine decision;
    decision.valid := false;
    decision.new := false;
    clear_new := false;

    for l: lane_t do
      table[l][MOVED] := 0;
      if config = MOVED_DOWN | config = NEIGHBOUR_DOWN then
        table[l][NEIGHBOUR] := 1;
      else
        table[l][NEIGHBOUR] := 0;
      end;
      undefine act_bits[l];
      stale[l] := true;
      undefine act_out[l];
      for s: stage_t do
        clear_entry(pipe[l][s]);
      end;
    end;

    live[0] := config != MOVED_DOWN & config != WORD_DOWN;
    live[1] := config != NEIGHBOUR_DOWN & config != TARGET_DOWN;

    member_now := 0;
    undefine move_old;
    committed := false;
    moved_age := EPOCH;
    flow_at_commit := false;
  end;
end;

-- One clock edge

ruleset request0: request_t; request1: request_t; lock: boolean; end_phase: boolean do
  rule "edge"
    (LANES = 2 | request1 = NO_REQUEST) & request1 != REQUEST_NEIGHBOUR
    & (!lock | lock_allowed()) & (!end_phase | phase_may_end())
  ==>
  var arrive: ctl_t;
  var old_veto: boolean;
  var old_move: move_reg_t;
  var old_decision: decision_t;
  var old_clear_new: boolean;
  var old_pipe: array[lane_t] of array[stage_t] of entry_t;
  var old_table: array[lane_t] of word_t;
  var old_stale: array[lane_t] of boolean;
  var old_bits: array[lane_t] of array[bucket_t] of boolean;
  var old_act_out: array[lane_t] of boolean;
  var request: request_t;
  var hit_moved: boolean;
  var commit: boolean;
  begin
    -- sample the registers before the edge
    if STRIP = 1 then
      arrive := ctl_strip;
      ctl_strip := ctl_out;
    else
      arrive := ctl_out;
    end;
    old_veto := veto;
    old_move := move_reg;
    old_decision := decision;
    old_clear_new := clear_new;
    old_pipe := pipe;
    old_table := table;
    old_stale := stale;
    old_bits := act_bits;
    old_act_out := act_out;

    -- hub: move sequence
    clear_ctl(ctl_out);
    if busy & hub_edge = BUS_LAST then
      busy := false;
      undefine hub_edge;
      undefine move_member;
      undefine move_old;
      committed := false;
      flow_at_commit := false;
    elsif busy then
      hub_edge := hub_edge + 1;

      if hub_edge = 3 then
        flow_at_commit := moved_age < EPOCH;
      end;

      if hub_edge = HUB_VETO then
        if STRIP = 1 then
          veto_in := sts_strip;
        else
          veto_in := old_veto;
        end;
      end;

      if hub_edge = HUB_DECIDE then
        commit := !veto_in;
        assert !(commit & flow_at_commit) "a move commits while a flow on its bucket is active";
        committed := commit;
        ctl_out.op := CTL_DECIDE;
        ctl_out.commit := commit;
        ctl_out.move_id := move_id;
        undefine veto_in;
      end;

      if hub_edge = RESULTS_NEW & committed then
        member_now := move_member;
      end;
    end;
    if STRIP = 1 then
      sts_strip := old_veto;
    end;

    -- hub: epoch timer
    if end_phase then
      clear_pending := true;
    elsif !clear_pending & (VARIANT = 1 | phase = GATHER) then
      if timer + 1 < EPOCH then
        timer := timer + 1;
      else
        timer := 0;
        if VARIANT = 1 then
          clear_pending := true;
        else
          phase := MOVE_PHASE;
        end;
      end;
    end;

    -- hub: next operation, from T+12 on during a move
    if !busy then
      if clear_pending then
        ctl_out.op := CTL_CLEAR;
        clear_pending := false;
        phase := GATHER;
        timer := 0;
      elsif lock & lock_allowed() then
        busy := true;
        hub_edge := 0;
        move_id := !move_id;
        move_member := 1 - member_now;
        move_old := member_now;
        ctl_out.op := CTL_LOCK;
        ctl_out.member := move_member;
        ctl_out.move_id := move_id;
      end;
    end;

    -- slice: port registers
    decision.new := false;
    clear_new := false;
    if move_reg.valid & move_reg.age < 6 then
      move_reg.age := move_reg.age + 1;
    end;
    switch arrive.op
    case CTL_LOCK:
      move_reg.valid := true;
      move_reg.member := arrive.member;
      move_reg.move_id := arrive.move_id;
      move_reg.age := 0;
      veto := false;
      undefine decision;
      decision.valid := false;
      decision.new := false;
    case CTL_DECIDE:
      decision.valid := true;
      decision.commit := arrive.commit;
      decision.move_id := arrive.move_id;
      decision.new := true;
    case CTL_CLEAR:
      clear_new := true;
    else
    endswitch;

    -- slice: activity check of the moved bucket
    if old_move.valid & old_move.age = 0 then
      for l: lane_t do
        if old_stale[l] then
          act_out[l] := false;
        else
          act_out[l] := old_bits[l][MOVED];
        end;
      end;
    end;
    if old_move.valid & old_move.age = 1 then
      for l: lane_t do
        if old_act_out[l] then
          veto := true;
        end;
        undefine act_out[l];
      end;
    end;

    -- slice: table write of a commit, taken by every copy at once
    if old_decision.new & old_decision.commit then
      assert old_move.valid "table write without a move register";
      assert busy & hub_edge = 7 "table write not at T+7";
      for l: lane_t do
        table[l][MOVED] := old_move.member;
      end;
    end;

    -- lanes
    hit_moved := false;
    for l: lane_t do
      -- edge 9: final select
      if old_pipe[l][8].valid then
        finish(old_pipe[l][8], old_decision);
      end;

      -- edges 6 to 8
      pipe[l][8] := old_pipe[l][7];
      pipe[l][7] := old_pipe[l][6];
      pipe[l][6] := old_pipe[l][5];

      -- edge 5: table and activity addresses, move compare
      pipe[l][5] := old_pipe[l][4];
      if old_pipe[l][4].valid then
        alias e: pipe[l][5] do
          e.word := old_table[l];

          if old_stale[l] then
            act_bits[l][MOVED] := false;
            act_bits[l][NEIGHBOUR] := false;
            stale[l] := false;
          end;
          act_bits[l][e.bucket] := true;

          e.late := false;
          if e.bucket = MOVED & old_move.valid then
            if (old_move.age = 0 & VARIANT != 2) | old_move.age = 1 then
              veto := true;
            elsif old_move.age >= 2 & old_move.age <= 5 then
              e.late := true;
              e.after := old_move.member;
              e.move_id := old_move.move_id;
            end;
          end;
        end;
      end;

      -- edge 4: bucket index
      if l = 0 then
        request := request0;
      else
        request := request1;
      end;
      clear_entry(pipe[l][4]);
      if request != NO_REQUEST then
        pipe[l][4].valid := true;
        if request = REQUEST_MOVED then
          pipe[l][4].bucket := MOVED;
          hit_moved := true;
        else
          pipe[l][4].bucket := NEIGHBOUR;
        end;
      end;
    end;

    -- slice: epoch clear marks every word stale, after the hits of this edge
    if old_clear_new then
      for l: lane_t do
        stale[l] := true;
        undefine act_bits[l];
      end;
    end;

    -- reference: edges since the last index on the moved bucket
    if hit_moved then
      moved_age := 0;
    elsif moved_age < EPOCH then
      moved_age := moved_age + 1;
    end;
  end;
end;

-- Properties

invariant "copies agree"
  forall l: lane_t do table[l][MOVED] = table[0][MOVED] & table[l][NEIGHBOUR] = table[0][NEIGHBOUR] end;

invariant "move timeline defined while the bus is held"
  busy -> !isundefined(hub_edge);

cover "move commits with late lookups"
  busy & committed & hub_edge = 10 & exists l: lane_t do pipe[l][8].valid & pipe[l][8].late end;

cover "move vetoed"
  busy & hub_edge = 6 & !committed;

cover "move locks as the previous one releases the bus"
  busy & hub_edge = 0 & decision.valid;

cover "activity bit read for the veto"
  busy & hub_edge = 2 & exists l: lane_t do !isundefined(act_out[l]) & act_out[l] end;
