-- ----------------------------------------------------------------------------
-- handover.m
-- Port ownership and split handover, message level
-- ----------------------------------------------------------------------------

-- Every host transaction is one message and its answer. A message that the
-- receiving state does not expect is an error.

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  HOST_A            : 0;
  HOST_B            : 1;
  DROP_TICKS        : 8;      -- releasing host's microframes before the drop
  SWITCH_TICKS      : 9;      -- releasing host's microframes until the switch, worst case
  REQUESTS_PER_HOST : 2;

  -- Each rule below can be set to false to reproduce its counterexample
  TARGET_IN_REQUEST : true;   -- a request names the host that is to own the port
  NON_OWNER_ERR     : true;   -- a complete split from a non-owner gets ERR

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  host_t          : 0..1;
  kind_t          : enum { PERIODIC, NONPERIODIC };
  tick_count_t    : 0..SWITCH_TICKS;
  request_count_t : 0..REQUESTS_PER_HOST;

  message_t    : enum { M_NONE, M_STATUS_IN, M_STATUS_ACK, M_START_SPLIT,
                        M_COMPLETE_SPLIT, M_PORT_STATUS };

  answer_t     : enum { A_NONE, A_TIMEOUT, A_ZERO_LENGTH, A_STALL, A_ACK, A_NAK,
                        A_NYET, A_ERR, A_RESULT, A_CONNECTED, A_DISCONNECTED };

  slot_state_t : enum { FREE, HELD, ON_BUS, DONE };

  slot_t : record
    state   : slot_state_t;
    host    : host_t;          -- host whose start split filled the slot
    origin  : host_t;          -- host whose transaction produced the stored result
    dropped : boolean;
  end;

  bus_t : record
    active : boolean;
    kind   : kind_t;
    host   : host_t;
    ticked : array [host_t] of boolean;   -- a bus transaction spans one boundary at most
  end;

  host_split_t : enum { IDLE, START_SENT, STARTED, COMPLETE_SENT };
  request_t    : enum { RQ_IDLE, RQ_STATUS_SENT, RQ_ACK_DUE };

  link_t : record
    message : message_t;
    kind    : kind_t;
    answer  : answer_t;
    origin  : host_t;          -- host whose split produced an A_RESULT
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- handover_control
  owner          : host_t;
  pending        : boolean;
  pending_target : host_t;
  dropped        : boolean;
  wait_ticks     : tick_count_t;
  handover_ticks : tick_count_t;
  refuse         : array [host_t] of boolean;

  -- hub controllers
  connection     : array [host_t] of boolean;
  accepted_owner : array [host_t] of host_t;

  -- translator
  slot           : array [kind_t] of slot_t;
  bus            : bus_t;

  -- hosts
  link           : array [host_t] of link_t;
  active         : array [host_t] of boolean;
  believes_owned : array [host_t] of boolean;
  split          : array [host_t] of array [kind_t] of host_split_t;
  request_state  : array [host_t] of request_t;
  requests_made  : array [host_t] of request_count_t;
  intent         : array [host_t] of host_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function other(h : host_t) : host_t;
begin
  return 1 - h;
end;

function splits_pending(h : host_t) : boolean;
begin
  return exists k : kind_t do
    slot[k].state != FREE & slot[k].host = h & !slot[k].dropped
  end;
end;

function port_busy() : boolean;
begin
  return bus.active;
end;

function link_idle(h : host_t) : boolean;
begin
  return link[h].message = M_NONE & link[h].answer = A_NONE;
end;

procedure send(h : host_t; m : message_t; k : kind_t);
begin
  link[h].message := m;
  link[h].kind    := k;
end;

procedure answer(h : host_t; a : answer_t);
begin
  link[h].message := M_NONE;
  link[h].answer  := a;
end;

procedure free_slot(k : kind_t);
begin
  slot[k].state   := FREE;
  slot[k].dropped := false;
  undefine slot[k].host;
  undefine slot[k].origin;
end;

-- Map switch with detach of the releasing host and attach of the new owner
procedure switch_owner();
var r : host_t;
begin
  r := owner;
  assert !bus.active "map switched with a transaction open";
  assert !splits_pending(r) | dropped "map switched with a split held";
  owner              := other(r);
  connection[r]      := false;
  connection[owner]  := true;
  pending            := false;
  dropped            := false;
  refuse[r]          := false;
  wait_ticks         := 0;
  handover_ticks     := 0;
  undefine pending_target;
end;

-- drop_splits of the releasing host
procedure drop_splits(r : host_t);
begin
  for k : kind_t do
    if slot[k].state != FREE & slot[k].host = r then
      if slot[k].state = ON_BUS then
        slot[k].dropped := true;
      else
        free_slot(k);
      end;
    end;
  end;
  dropped := true;
end;

-- handover_request into handover_control
procedure take_request(h : host_t);
var t : host_t;
begin
  if isundefined(accepted_owner[h]) then
    error "status ACK with no accepted request";
  end;

  if TARGET_IN_REQUEST then
    t := other(accepted_owner[h]);
  else
    t := other(owner);
  end;

  if pending then
    assert t = pending_target "request during a handover asks the other way";
  elsif t != owner then
    assert t = intent[h] "port moved against the request";
    pending        := true;
    pending_target := t;
    refuse[owner]  := true;
    wait_ticks     := 0;
    handover_ticks := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  owner   := HOST_A;
  pending := false;
  dropped := false;
  wait_ticks := 0;
  handover_ticks := 0;
  undefine pending_target;

  for h : host_t do
    refuse[h]         := false;
    connection[h]     := (h = HOST_A);
    undefine accepted_owner[h];
    link[h].message   := M_NONE;
    link[h].answer    := A_NONE;
    undefine link[h].kind;
    undefine link[h].origin;
    active[h]         := true;
    believes_owned[h] := (h = HOST_A);
    for k : kind_t do
      split[h][k] := IDLE;
    end;
    request_state[h]  := RQ_IDLE;
    requests_made[h]  := 0;
    undefine intent[h];
  end;

  for k : kind_t do
    slot[k].state   := FREE;
    slot[k].dropped := false;
    undefine slot[k].host;
    undefine slot[k].origin;
  end;

  bus.active := false;
  for h : host_t do
    bus.ticked[h] := false;
  end;
  undefine bus.kind;
  undefine bus.host;
end;

-- ----------------------------------------------------------------------------
-- Hosts
-- ----------------------------------------------------------------------------

ruleset h : host_t do

  rule "host goes silent or resumes"
    link_idle(h) & request_state[h] != RQ_ACK_DUE
  ==>
  begin
    active[h] := !active[h];
  end;

  rule "host sends HANDOVER"
    active[h] & link_idle(h) & request_state[h] = RQ_IDLE
    & requests_made[h] < REQUESTS_PER_HOST
  ==>
  begin
    send(h, M_STATUS_IN, PERIODIC);
    undefine link[h].kind;
    request_state[h] := RQ_STATUS_SENT;
    requests_made[h] := requests_made[h] + 1;
  end;

  -- The host ACKs the status stage right after the zero-length packet
  rule "host ACKs the status stage"
    link_idle(h) & request_state[h] = RQ_ACK_DUE
  ==>
  begin
    send(h, M_STATUS_ACK, PERIODIC);
    undefine link[h].kind;
    request_state[h] := RQ_IDLE;
  end;

  rule "host reads port status"
    active[h] & link_idle(h) & request_state[h] = RQ_IDLE
  ==>
  begin
    send(h, M_PORT_STATUS, PERIODIC);
    undefine link[h].kind;
  end;

  ruleset k : kind_t do

    rule "host sends start split"
      active[h] & link_idle(h) & request_state[h] = RQ_IDLE
      & believes_owned[h] & split[h][k] = IDLE
    ==>
    begin
      send(h, M_START_SPLIT, k);
      split[h][k] := START_SENT;
    end;

    -- A host with a stale view of the port still completes its splits
    rule "host sends complete split"
      active[h] & link_idle(h) & request_state[h] = RQ_IDLE
      & split[h][k] = STARTED
    ==>
    begin
      send(h, M_COMPLETE_SPLIT, k);
      split[h][k] := COMPLETE_SENT;
    end;

  end;

  rule "host takes the answer"
    link[h].answer != A_NONE
  ==>
  var a : answer_t;
      k : kind_t;
  begin
    a := link[h].answer;

    if request_state[h] = RQ_STATUS_SENT then
      if a = A_ZERO_LENGTH then
        request_state[h] := RQ_ACK_DUE;
      elsif a = A_STALL then
        request_state[h] := RQ_IDLE;
      else
        error "status stage got an unexpected answer";
      end;

    elsif a = A_CONNECTED | a = A_DISCONNECTED then
      believes_owned[h] := (a = A_CONNECTED);
      -- A host that sees the port gone cancels its splits
      if a = A_DISCONNECTED then
        for j : kind_t do
          if split[h][j] = STARTED then
            split[h][j] := IDLE;
          end;
        end;
      end;

    elsif isundefined(link[h].kind) then
      error "answer with no transaction open";

    elsif split[h][link[h].kind] = START_SENT then
      k := link[h].kind;
      if k = PERIODIC then
        if a = A_TIMEOUT then
          split[h][k] := STARTED;
        else
          error "periodic start split got a handshake";
        end;
      else
        if a = A_ACK then
          split[h][k] := STARTED;
        elsif a = A_NAK | a = A_TIMEOUT then
          split[h][k] := IDLE;
        else
          error "start split got an unexpected answer";
        end;
      end;

    elsif split[h][link[h].kind] = COMPLETE_SENT then
      k := link[h].kind;
      if a = A_NYET then
        split[h][k] := STARTED;
      elsif a = A_RESULT then
        assert link[h].origin = h "split completed to the wrong host";
        split[h][k] := IDLE;
      elsif a = A_ERR then
        split[h][k] := IDLE;
      elsif a = A_TIMEOUT then
        error "split lost without an error answer";
      else
        error "complete split got an unexpected answer";
      end;

    else
      error "answer with no transaction open";
    end;

    link[h].answer := A_NONE;
    undefine link[h].kind;
    undefine link[h].origin;
  end;

end;

-- ----------------------------------------------------------------------------
-- Hub controller and translator answers
-- ----------------------------------------------------------------------------

ruleset h : host_t do

  -- Status stage of HANDOVER. Host A may take or give, host B only give.
  rule "controller answers HANDOVER"
    link[h].message = M_STATUS_IN
  ==>
  begin
    if !pending & (h = HOST_A | owner = h) then
      accepted_owner[h] := owner;
      intent[h]         := other(owner);
      answer(h, A_ZERO_LENGTH);
    else
      answer(h, A_STALL);
    end;
  end;

  rule "controller pulses handover_request"
    link[h].message = M_STATUS_ACK
    & !(link[other(h)].message = M_STATUS_ACK)
  ==>
  begin
    take_request(h);
    undefine accepted_owner[h];
    link[h].message := M_NONE;
  end;

  rule "controller answers port status"
    link[h].message = M_PORT_STATUS
  ==>
  begin
    if connection[h] then
      answer(h, A_CONNECTED);
    else
      answer(h, A_DISCONNECTED);
    end;
  end;

  ruleset k : kind_t do

    rule "translator takes start split"
      link[h].message = M_START_SPLIT & link[h].kind = k
    ==>
    begin
      if owner != h then
        answer(h, A_TIMEOUT);
      elsif refuse[h] | slot[k].state != FREE then
        -- periodic start splits have no handshake, a refused one is not recorded
        if k = PERIODIC then
          answer(h, A_TIMEOUT);
        else
          answer(h, A_NAK);
        end;
      else
        slot[k].state   := HELD;
        slot[k].host    := h;
        slot[k].dropped := false;
        if k = PERIODIC then
          answer(h, A_TIMEOUT);
        else
          answer(h, A_ACK);
        end;
      end;
    end;

    rule "translator takes complete split"
      link[h].message = M_COMPLETE_SPLIT & link[h].kind = k
    ==>
    begin
      if owner != h then
        if NON_OWNER_ERR then
          answer(h, A_ERR);
        else
          answer(h, A_TIMEOUT);
        end;
      elsif slot[k].state = FREE | slot[k].dropped | slot[k].host != h then
        answer(h, A_ERR);
      elsif slot[k].state = DONE then
        answer(h, A_RESULT);
        link[h].origin := slot[k].origin;
        free_slot(k);
      else
        answer(h, A_NYET);
      end;
    end;

  end;

end;

-- ----------------------------------------------------------------------------
-- Translator bus side
-- ----------------------------------------------------------------------------

ruleset k : kind_t do

  rule "translator issues a held split"
    slot[k].state = HELD & !slot[k].dropped & !bus.active
    & (k = PERIODIC | slot[PERIODIC].state != HELD)
  ==>
  begin
    slot[k].state := ON_BUS;
    bus.active    := true;
    bus.kind      := k;
    bus.host      := slot[k].host;
    for h : host_t do
      bus.ticked[h] := false;
    end;
  end;

end;

rule "device answers"
  bus.active
==>
var k : kind_t;
begin
  k := bus.kind;
  if slot[k].state = ON_BUS then
    if slot[k].dropped then
      free_slot(k);
    else
      slot[k].state  := DONE;
      slot[k].origin := bus.host;
    end;
  end;
  bus.active := false;
  for h : host_t do
    bus.ticked[h] := false;
  end;
  undefine bus.kind;
  undefine bus.host;
end;

-- ----------------------------------------------------------------------------
-- handover_control
-- ----------------------------------------------------------------------------

-- Both status stages complete in the same cycle. Host A's request is taken.
rule "both controllers pulse handover_request"
  link[HOST_A].message = M_STATUS_ACK & link[HOST_B].message = M_STATUS_ACK
==>
begin
  assert other(accepted_owner[HOST_A]) = other(accepted_owner[HOST_B])
    "two requests in one cycle move the port different ways";
  take_request(HOST_A);
  for h : host_t do
    undefine accepted_owner[h];
    link[h].message := M_NONE;
  end;
end;

-- A host's ticks fall between its transactions, or anywhere while it is silent
ruleset h : host_t do
  rule "microframe tick"
    (!active[h] | link_idle(h)) & !(bus.active & bus.ticked[h])
  ==>
  begin
    if bus.active then
      bus.ticked[h] := true;
    end;

    if pending & owner = h then
      assert handover_ticks < SWITCH_TICKS "handover exceeds its microframe bound";
      handover_ticks := handover_ticks + 1;
      if dropped then
        if !port_busy() then
          switch_owner();
        end;
      elsif !splits_pending(h) & !port_busy() then
        switch_owner();
      else
        wait_ticks := wait_ticks + 1;
        if wait_ticks = DROP_TICKS then
          drop_splits(h);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "exactly one controller shows the port connected"
  connection[owner] & !connection[other(owner)];

invariant "no held split belongs to the non-owner"
  forall k : kind_t do
    slot[k].state = FREE | slot[k].dropped | slot[k].host = owner
  end;

liveness "a handover always completes"
  !pending;

liveness "host A's requests complete"
  request_state[HOST_A] = RQ_IDLE & link_idle(HOST_A);

liveness "host B's requests complete"
  request_state[HOST_B] = RQ_IDLE & link_idle(HOST_B);

cover "splits dropped at the eighth microframe"
  dropped;

cover "switch waits for a dropped split on the bus"
  dropped & bus.active & pending;

cover "releasing host completes a split after the switch"
  exists h : host_t do
    h != owner & link[h].message = M_COMPLETE_SPLIT
  end;

cover "new owner holds a split"
  exists k : kind_t do
    slot[k].state = DONE & slot[k].host = HOST_B
  end;

cover "both status stages end in one cycle"
  link[HOST_A].message = M_STATUS_ACK & link[HOST_B].message = M_STATUS_ACK;
