-- ----------------------------------------------------------------------------
-- handover_pipeline.m
-- Ownership map readers and writer, cycle by cycle
-- ----------------------------------------------------------------------------

-- Every rule is one core cycle. Registers are read from the present state and
-- written to the next one, so a unit sees another one cycle late exactly
-- where the RTL registers the signal between them.

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  HOST_A         : 0;
  HOST_B         : 1;
  DROP_TICKS     : 8;     -- releasing host's microframes before the drop
  ANSWER_DELAY   : 2;     -- decision to the answer's first entry at the crossbar
  DEVICE_DELAY   : 2;     -- forwarded token to the device's answer
  TICK_GAP       : 3;     -- a host's last packet to its next microframe tick
  TICK_SPACING   : 3;     -- cut down from MICROFRAME_CYCLES, more than the pipe depth

  -- Each rule below can be set to false to reproduce its counterexample
  SWITCH_AFTER_DROP_TICK     : true;   -- never switch at the tick that drops
  SAME_CYCLE_OWNER           : true;   -- translator and controller read one owner value
  TICKS_OUTSIDE_TRANSACTIONS : true;   -- USB keeps a host's SOF out of its transactions
  DONE_AFTER_DROP_IGNORED    : true;   -- the tracker ignores a done for a dropped split

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  host_t       : 0..1;
  kind_t       : enum { PERIODIC, NONPERIODIC };
  event_t      : enum { E_NONE, E_START_PERIODIC, E_START_NONPERIODIC,
                        E_COMPLETE_PERIODIC, E_COMPLETE_NONPERIODIC, E_TOKEN };
  answer_t     : enum { A_ACK, A_NAK, A_NYET, A_ERR, A_RESULT, A_DEVICE };
  slot_state_t : enum { FREE, HELD, ON_BUS, DONE };
  host_split_t : enum { IDLE, STARTED };

  slot_t : record
    state   : slot_state_t;
    host    : host_t;
    dropped : boolean;
  end;

  answer_pipe_t : record
    valid    : boolean;
    age      : 0..ANSWER_DELAY;
    what     : answer_t;
    kind     : kind_t;
    for_host : host_t;      -- host whose transaction is answered
    dest     : host_t;      -- host named at the decision
    from_tt  : boolean;
  end;

  token_t : record
    valid : boolean;
    host  : host_t;
  end;

  device_t : record
    valid : boolean;
    age   : 0..DEVICE_DELAY;
    host  : host_t;
  end;

  state_t : record
    high_speed  : boolean;

    -- handover_control
    owner       : host_t;
    owner_late  : host_t;    -- owner one cycle late, for the skewed reader
    requested   : boolean;
    pending     : boolean;
    refuse      : array [host_t] of boolean;
    wait        : 0..DROP_TICKS;
    dropped     : boolean;
    drop_pulse  : boolean;

    -- split_tracker of host B
    start_pulse : boolean;
    done_pulse  : boolean;
    count       : 0..2;

    -- translator
    slot        : array [kind_t] of slot_t;
    bus_active  : boolean;
    bus_kind    : kind_t;

    -- repeat_xbar
    busy        : boolean;   -- port_busy register
    stage1      : token_t;
    stage2      : token_t;
    device      : device_t;

    -- answers on the way to the hosts
    answer      : array [host_t] of answer_pipe_t;

    -- hosts
    open        : array [host_t] of boolean;
    open_kind   : array [host_t] of kind_t;
    split       : array [host_t] of array [kind_t] of host_split_t;
    gap         : 0..TICK_GAP;
    since_tick  : 0..TICK_SPACING;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function other(h : host_t) : host_t;
begin
  return 1 - h;
end;

function kind_of(e : event_t) : kind_t;
begin
  if e = E_START_PERIODIC | e = E_COMPLETE_PERIODIC then
    return PERIODIC;
  else
    return NONPERIODIC;
  end;
end;

function is_start(e : event_t) : boolean;
begin
  return e = E_START_PERIODIC | e = E_START_NONPERIODIC;
end;

function is_complete(e : event_t) : boolean;
begin
  return e = E_COMPLETE_PERIODIC | e = E_COMPLETE_NONPERIODIC;
end;

function held_by(h : host_t) : boolean;
begin
  return exists k : kind_t do
    s.slot[k].state != FREE & s.slot[k].host = h & !s.slot[k].dropped
  end;
end;

function event_allowed(h : host_t; e : event_t) : boolean;
begin
  if e = E_NONE then
    return true;
  elsif s.open[h] then
    return false;
  elsif s.high_speed then
    return e = E_TOKEN;
  elsif e = E_TOKEN then
    return false;
  elsif h = HOST_A & kind_of(e) = PERIODIC then
    return false;
  elsif is_start(e) then
    return s.split[h][kind_of(e)] = IDLE;
  else
    return s.split[h][kind_of(e)] = STARTED;
  end;
end;

function tick_allowed(t : boolean; e : event_t) : boolean;
begin
  if !t then
    return true;
  elsif s.since_tick < TICK_SPACING then
    return false;
  elsif TICKS_OUTSIDE_TRANSACTIONS then
    return e = E_NONE & !s.open[HOST_B] & s.gap = TICK_GAP;
  else
    return true;
  end;
end;

procedure clear_slot(var slot : slot_t);
begin
  slot.state   := FREE;
  slot.dropped := false;
  undefine slot.host;
end;

procedure clear_answer(var pipe : answer_pipe_t);
begin
  pipe.valid := false;
  undefine pipe.age;
  undefine pipe.what;
  undefine pipe.kind;
  undefine pipe.for_host;
  undefine pipe.dest;
  undefine pipe.from_tt;
end;

procedure post_answer(var pipe : answer_pipe_t; a : answer_t; k : kind_t;
                      h : host_t; tt : boolean);
begin
  if pipe.valid then
    error "two answers to one transaction";
  end;
  pipe.valid    := true;
  pipe.age      := 0;
  pipe.what     := a;
  pipe.kind     := k;
  pipe.for_host := h;
  pipe.dest     := h;
  pipe.from_tt  := tt;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset speed : boolean do
  startstate "reset"
  begin
    undefine s;
    s.high_speed := speed;
    s.owner      := HOST_B;
    s.owner_late := HOST_B;
    s.requested  := false;
    s.pending    := false;
    s.wait       := 0;
    s.dropped    := false;
    s.drop_pulse := false;
    s.start_pulse := false;
    s.done_pulse := false;
    s.count      := 0;
    s.bus_active := false;
    s.busy       := false;
    s.stage1.valid := false;
    s.stage2.valid := false;
    s.device.valid := false;
    s.gap        := TICK_GAP;
    s.since_tick := TICK_SPACING;
    for h : host_t do
      s.refuse[h] := false;
      clear_answer(s.answer[h]);
      s.open[h] := false;
      for k : kind_t do
        s.split[h][k] := IDLE;
      end;
    end;
    for k : kind_t do
      clear_slot(s.slot[k]);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset request_in : boolean;
        tick       : boolean;
        event_b    : event_t;
        event_a    : event_t;
        bus_start  : boolean;
        bus_end    : boolean do

rule "cycle"
  (!request_in | !s.requested)
  & tick_allowed(tick, event_b)
  & event_allowed(HOST_B, event_b)
  & event_allowed(HOST_A, event_a)
  & (!bus_start | (!s.high_speed & !s.bus_active & (held_by(s.owner) | held_by(other(s.owner)))))
  & (!bus_end | s.bus_active)
==>
var n     : state_t;
    e     : event_t;
    k     : kind_t;
    seen  : host_t;
    tt_answers : boolean;
    hc_answers : boolean;
    dest  : host_t;
    a     : answer_t;
    b_answered : boolean;
begin
  n := s;
  b_answered := false;
  n.owner_late := s.owner;
  n.drop_pulse := false;
  n.start_pulse := false;
  n.done_pulse := false;
  n.stage1.valid := false;
  undefine n.stage1.host;
  n.stage2 := s.stage1;

  -- Request pulse from a hub controller, target host A
  if request_in then
    n.requested := true;
    if !s.pending & s.owner = HOST_B then
      n.pending := true;
      n.refuse[HOST_B] := true;
      n.wait := 0;
    end;
  end;

  -- Boundary of the releasing host
  if tick & s.pending then
    if (s.dropped | s.count = 0) & !s.busy then
      assert !held_by(HOST_B) | s.dropped "map switched with a split held";
      assert !s.bus_active "map switched with a bus transaction open";
      assert !s.stage1.valid & !s.stage2.valid & !s.device.valid
        "map switched with a token open";
      assert !s.answer[HOST_B].valid | !s.answer[HOST_B].from_tt
        "map switched with a translator answer on its way";
      n.owner := HOST_A;
      n.pending := false;
      n.refuse[HOST_B] := false;
      n.wait := 0;
      n.dropped := false;
    elsif !s.dropped then
      n.wait := s.wait + 1;
      if s.wait + 1 = DROP_TICKS then
        n.drop_pulse := true;
        n.dropped := true;
        -- The rule under test: a switch at the drop tick itself
        if !SWITCH_AFTER_DROP_TICK & !s.busy then
          assert !s.bus_active "map switched with a bus transaction open";
          n.owner := HOST_A;
          n.pending := false;
          n.refuse[HOST_B] := false;
          n.wait := 0;
          n.dropped := false;
        end;
      end;
    end;
  end;

  -- Split and token decisions, both hosts
  for h : host_t do
    if h = HOST_A then
      e := event_a;
    else
      e := event_b;
    end;

    if e = E_TOKEN then
      -- Crossbar reads the map at the token's first entry
      if s.owner = h then
        n.stage1.valid := true;
        n.stage1.host  := h;
        n.open[h] := true;
      end;

    elsif e != E_NONE then
      k := kind_of(e);
      if SAME_CYCLE_OWNER then
        seen := s.owner;
      else
        seen := s.owner_late;
      end;
      tt_answers := (s.owner = h);
      hc_answers := (seen != h) & is_complete(e);

      if is_start(e) then
        if tt_answers & !s.refuse[h] & s.slot[k].state = FREE then
          n.slot[k].state := HELD;
          n.slot[k].host := h;
          n.slot[k].dropped := false;
          if h = HOST_B then
            n.start_pulse := true;
          end;
          n.split[h][k] := STARTED;
          if k = NONPERIODIC then
            post_answer(n.answer[h], A_ACK, k, h, true);
            n.open[h] := true;
          end;
        elsif k = PERIODIC then
          -- No handshake, the host believes the split started
          n.split[h][k] := STARTED;
        elsif tt_answers then
          post_answer(n.answer[h], A_NAK, k, h, true);
          n.open[h] := true;
        end;
        n.open_kind[h] := k;

      else
        if tt_answers & hc_answers then
          error "translator and controller both answer a complete split";
        elsif !tt_answers & !hc_answers then
          error "complete split gets no answer";
        elsif hc_answers then
          post_answer(n.answer[h], A_ERR, k, h, false);
        elsif s.slot[k].state = DONE & s.slot[k].host = h & !s.slot[k].dropped then
          post_answer(n.answer[h], A_RESULT, k, h, true);
          clear_slot(n.slot[k]);
          if h = HOST_B then
            n.done_pulse := true;
          end;
        elsif s.slot[k].state != FREE & s.slot[k].host = h & !s.slot[k].dropped then
          post_answer(n.answer[h], A_NYET, k, h, true);
        else
          post_answer(n.answer[h], A_ERR, k, h, true);
        end;
        n.open[h] := true;
        n.open_kind[h] := k;
      end;
    end;
  end;

  -- Translator bus, periodic first, decided from the present slots
  if bus_start then
    if s.slot[PERIODIC].state = HELD & !s.slot[PERIODIC].dropped then
      k := PERIODIC;
    else
      k := NONPERIODIC;
    end;
    if s.slot[k].state = HELD & !s.slot[k].dropped then
      n.slot[k].state := ON_BUS;
      n.bus_active := true;
      n.bus_kind := k;
    end;
  end;
  if bus_end then
    k := s.bus_kind;
    if n.slot[k].state = ON_BUS then
      if n.slot[k].dropped then
        clear_slot(n.slot[k]);
      else
        n.slot[k].state := DONE;
      end;
    end;
    n.bus_active := false;
    undefine n.bus_kind;
  end;

  -- drop_splits reaches the translator and the tracker
  if s.drop_pulse then
    for j : kind_t do
      if n.slot[j].state != FREE & n.slot[j].host = HOST_B then
        if n.slot[j].state = ON_BUS then
          n.slot[j].dropped := true;
        else
          clear_slot(n.slot[j]);
        end;
      end;
    end;
  end;

  -- Crossbar stages toward the device and back
  if s.stage2.valid then
    n.device.valid := true;
    n.device.age   := 0;
    n.device.host  := s.stage2.host;
  end;
  if s.device.valid then
    if s.device.age = DEVICE_DELAY then
      -- The answer goes to the host whose token was forwarded
      post_answer(n.answer[s.device.host], A_DEVICE, PERIODIC, s.device.host, false);
      n.device.valid := false;
      undefine n.device.age;
      undefine n.device.host;
    else
      n.device.age := s.device.age + 1;
    end;
  end;

  -- port_busy register
  n.busy := (s.bus_active | s.stage2.valid | s.device.valid) & !bus_end;

  -- split_tracker count
  -- A split_done for a split the drop already removed is ignored
  if s.drop_pulse then
    n.count := 0;
  elsif s.done_pulse & s.count + (s.start_pulse ? 1 : 0) = 0 then
    assert DONE_AFTER_DROP_IGNORED "split_done for a dropped split";
    n.count := 0;
  else
    n.count := s.count + (s.start_pulse ? 1 : 0) - (s.done_pulse ? 1 : 0);
  end;

  -- Answers reach the hosts
  for h : host_t do
    if s.answer[h].valid then
      if s.answer[h].age = ANSWER_DELAY then
        -- The translator's answer is injected toward the present owner
        if s.answer[h].from_tt then
          dest := s.owner;
        else
          dest := s.answer[h].dest;
        end;
        assert dest = s.answer[h].for_host "answer delivered to the wrong host";
        if !s.open[dest] then
          error "answer with no transaction open";
        end;
        a := s.answer[h].what;
        k := s.answer[h].kind;
        if a = A_ACK | a = A_NYET then
          n.split[dest][k] := STARTED;
        elsif a = A_NAK | a = A_RESULT | a = A_ERR then
          n.split[dest][k] := IDLE;
        end;
        n.open[dest] := false;
        undefine n.open_kind[dest];
        clear_answer(n.answer[h]);
        if dest = HOST_B then
          b_answered := true;
        end;
      else
        n.answer[h].age := s.answer[h].age + 1;
      end;
    end;
  end;

  -- A token that was not forwarded times out at the host
  for h : host_t do
    if (h = HOST_A & event_a = E_TOKEN | h = HOST_B & event_b = E_TOKEN) & s.owner != h then
      n.open[h] := false;
    end;
  end;

  -- Microframe timer of host B
  if tick then
    n.since_tick := 0;
  elsif s.since_tick < TICK_SPACING then
    n.since_tick := s.since_tick + 1;
  end;

  -- Host B's quiet time since its last packet
  if event_b != E_NONE | b_answered then
    n.gap := 0;
  elsif !s.open[HOST_B] & s.gap < TICK_GAP then
    n.gap := s.gap + 1;
  end;

  s := n;
end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no held split of host B after the switch"
  s.owner = HOST_B | !held_by(HOST_B);

invariant "no token of host B in flight after the switch"
  s.owner = HOST_B
  | !((s.stage1.valid & s.stage1.host = HOST_B)
      | (s.stage2.valid & s.stage2.host = HOST_B)
      | (s.device.valid & s.device.host = HOST_B));

invariant "refused while pending"
  !s.pending | s.refuse[HOST_B];

liveness "handover completes"
  !s.pending;

cover "drop while the dropped split is on the bus"
  s.pending & s.dropped & s.bus_active;

cover "new owner's split on the bus"
  s.owner = HOST_A & s.bus_active;

cover "stale complete split from host B after the switch"
  s.owner = HOST_A & s.answer[HOST_B].valid & !s.answer[HOST_B].from_tt;

cover "device answer on its way while the handover waits"
  s.high_speed & s.pending & s.device.valid;

cover "host A owns a split"
  exists k : kind_t do
    s.slot[k].state = DONE & s.slot[k].host = HOST_A
  end;
