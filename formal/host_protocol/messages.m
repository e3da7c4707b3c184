-- CONSTANTS
const
  host_count : 2;
  request_limit : 2;                  -- requests of host 0, host 1 sends one
  slot_count : 2;                     -- datagrams in flight
  copy_limit : 1;                     -- host repeats and network duplicates
  counter_limit : 1;
  disturbance_limit : 1;              -- bunch clock losses and Ethernet resets
  tag_modulus : 8;                    -- stands for the 256 values of an 8-bit tag
  tag_window : 3;                     -- stands for 1 to 127

  -- Setting tag_rule_newer false gives the rule "acts when the tag differs"
  -- and shows the stale-duplicate finding. The plant flags each insert one bug.
  tag_rule_newer : true;
  plant_tag_not_stored : false;
  plant_refused_stores_tag : false;
  plant_reset_before_reply : false;

-- TYPES
type
  host_id : 0 .. host_count - 1;
  slot_id : scalarset(slot_count);
  tag_t : 0 .. tag_modulus - 1;
  sequence_t : 1 .. request_limit;
  status_t : 0 .. 7;
  count_t : 0 .. counter_limit;
  acts_t : 0 .. 2;

  -- SOFT_RESET_ARM carries two operations, a soft reset and then a spy arm
  kind_t : enum { ARM, SOFT_RESET, SOFT_RESET_ARM, READ };

  message_t : record
    is_reply : boolean;
    host : host_id;
    sequence : sequence_t;
    kind : kind_t;
    tag : tag_t;                      -- spy arm or soft-reset tag
    arm_tag : tag_t;                  -- second operation of SOFT_RESET_ARM
    status : status_t;
    arm_status : status_t;
    data : count_t;
  end;

  host_t : record
    issued : 0 .. request_limit;
    waiting : boolean;
    request : message_t;
    arm_tag : tag_t;                  -- last spy-arm tag used, 0 before the first
    count : count_t;                  -- highest counter value accepted
  end;

  engine_t : enum { IDLE, REPLY, RESET_WAIT };
  bunch_t : enum { RUNNING, HELD, STOPPED };

-- STATE
var
  hosts : array [host_id] of host_t;
  network : array [slot_id] of message_t;
  copies : 0 .. copy_limit;

  engine : engine_t;
  current : message_t;
  reset_since_execution : boolean;
  armed_in_request : boolean;

  arm_last : tag_t;
  armed : boolean;
  soft_last : tag_t;
  soft_pending : boolean;
  counter : count_t;

  bunch : bunch_t;
  disturbances : 0 .. disturbance_limit;

  arm_supply : 0 .. request_limit + 1;
  soft_supply : 0 .. request_limit + 1;
  arm_acts : array [tag_t] of acts_t;
  soft_taken : array [tag_t] of acts_t;

-- FUNCTIONS
function newer(tag : tag_t; last : tag_t) : boolean;
begin
  if tag_rule_newer then
    return (tag + tag_modulus - last) % tag_modulus >= 1
         & (tag + tag_modulus - last) % tag_modulus <= tag_window;
  else
    return tag != last;
  endif;
end;

function request_budget(h : host_id) : sequence_t;
begin
  if h = 0 then return request_limit; else return 1; endif;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_id do isundefined(network[s].is_reply) endexists;
end;

procedure send(message : message_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_id do
    if !placed & isundefined(network[s].is_reply) then
      network[s] := message;
      placed := true;
    endif;
  endfor;
end;

-- Bunch-domain reset from the soft-reset tag
procedure soft_reset_acts();
begin
  assert isundefined(armed_in_request) | !armed_in_request
    "soft reset undoes a spy arm of its own request";
  armed := false;
  soft_pending := false;
  if bunch = RUNNING then bunch := HELD; endif;
  if !isundefined(reset_since_execution) then
    reset_since_execution := true;
  endif;
end;

-- Spy arm in the processing domain
procedure arm_write(tag : tag_t; var status : status_t);
begin
  if soft_pending then
    cover "a spy arm after a taken soft reset is refused" true;
    status := 3;
  elsif bunch = STOPPED then
    status := 4;
    if plant_refused_stores_tag then arm_last := tag; endif;
  elsif bunch = HELD then
    status := 3;
    if plant_refused_stores_tag then arm_last := tag; endif;
  elsif newer(tag, arm_last) then
    if !plant_tag_not_stored then arm_last := tag; endif;
    armed := true;
    armed_in_request := true;
    assert arm_acts[tag] < 2 "arm count overflow";
    arm_acts[tag] := arm_acts[tag] + 1;
    status := 0;
  elsif tag = arm_last then
    cover "a repeated spy-arm tag does nothing" true;
    status := 0;
  else
    cover "an older spy-arm tag is refused with status 7" true;
    status := 7;
  endif;
end;

-- Soft-reset tag in the oscillator domain, which is never stopped
procedure soft_write(tag : tag_t; var status : status_t);
begin
  if newer(tag, soft_last) then
    if !plant_tag_not_stored then soft_last := tag; endif;
    assert soft_taken[tag] < 2 "soft-reset count overflow";
    soft_taken[tag] := soft_taken[tag] + 1;
    soft_pending := true;
    if plant_reset_before_reply then soft_reset_acts(); endif;
    status := 0;
  elsif tag = soft_last then
    status := 0;
  else
    status := 7;
  endif;
end;

procedure execute();
var status : status_t;
begin
  reset_since_execution := false;
  armed_in_request := false;
  current.is_reply := true;
  switch current.kind
  case ARM:
    arm_write(current.tag, status);
    current.status := status;
  case SOFT_RESET:
    soft_write(current.tag, status);
    current.status := status;
  case SOFT_RESET_ARM:
    soft_write(current.tag, status);
    current.status := status;
    arm_write(current.arm_tag, status);
    current.arm_status := status;
  case READ:
    current.data := counter;
    current.status := 0;
  endswitch;
  engine := REPLY;
end;

-- START
startstate "power-on"
begin
  for h : host_id do
    hosts[h].issued := 0;
    hosts[h].waiting := false;
    undefine hosts[h].request;
    hosts[h].arm_tag := 0;
    hosts[h].count := 0;
  endfor;
  for s : slot_id do undefine network[s]; endfor;
  copies := 0;
  engine := IDLE;
  undefine current;
  undefine reset_since_execution;
  undefine armed_in_request;
  arm_last := 0;
  armed := false;
  soft_last := 0;
  soft_pending := false;
  counter := 0;
  bunch := RUNNING;
  disturbances := 0;
  arm_supply := 0;
  soft_supply := 0;
  for t : tag_t do
    arm_acts[t] := 0;
    soft_taken[t] := 0;
  endfor;
end;

-- HOSTS
-- Hosts take new tags from one supply per register, as hosts do that read the
-- register and write one above. A host may also repeat its last spy-arm tag
-- under a new sequence number, as it does after status 3 or 4.
ruleset h : host_id; kind : kind_t; repeat : boolean do
  rule "host sends a request"
    !hosts[h].waiting & hosts[h].issued < request_budget(h) & free_slot_exists()
    & (repeat -> kind = ARM & hosts[h].arm_tag != 0)
  ==>
  var request : message_t;
  begin
    undefine request;
    request.is_reply := false;
    request.host := h;
    request.sequence := hosts[h].issued + 1;
    request.kind := kind;
    switch kind
    case ARM:
      if !repeat then
        arm_supply := arm_supply + 1;
        hosts[h].arm_tag := arm_supply;
      endif;
      request.tag := hosts[h].arm_tag;
    case SOFT_RESET:
      soft_supply := soft_supply + 1;
      request.tag := soft_supply;
    case SOFT_RESET_ARM:
      soft_supply := soft_supply + 1;
      arm_supply := arm_supply + 1;
      hosts[h].arm_tag := arm_supply;
      request.tag := soft_supply;
      request.arm_tag := arm_supply;
    case READ:
    endswitch;
    hosts[h].issued := hosts[h].issued + 1;
    hosts[h].waiting := true;
    hosts[h].request := request;
    send(request);
  end;
end;

ruleset h : host_id do
  rule "host repeats its request"
    hosts[h].waiting & copies < copy_limit & free_slot_exists()
  ==>
  begin
    copies := copies + 1;
    send(hosts[h].request);
  end;

  rule "host gives up"
    hosts[h].waiting
  ==>
  begin
    hosts[h].waiting := false;
    undefine hosts[h].request;
  end;
end;

ruleset h : host_id; s : slot_id do
  rule "host receives a reply"
    !isundefined(network[s].is_reply) & network[s].is_reply & network[s].host = h
  ==>
  var reply : message_t;
  begin
    reply := network[s];
    undefine network[s];
    assert reply.sequence <= hosts[h].issued "reply to a request never sent";

    if hosts[h].waiting & reply.sequence = hosts[h].request.sequence then
      assert reply.kind = hosts[h].request.kind "reply carries another operation";
      switch reply.kind
      case ARM:
        assert reply.tag = hosts[h].request.tag "reply carries another tag";
        if reply.status = 0 then
          assert arm_acts[reply.tag] >= 1 "spy arm reported done but never acted";
        endif;
      case SOFT_RESET:
        assert reply.tag = hosts[h].request.tag "reply carries another tag";
        if reply.status = 0 then
          assert soft_taken[reply.tag] >= 1 "soft reset reported done but not taken";
        endif;
      case SOFT_RESET_ARM:
        assert reply.tag = hosts[h].request.tag & reply.arm_tag = hosts[h].request.arm_tag
          "reply carries another tag";
        if reply.status = 0 then
          assert soft_taken[reply.tag] >= 1 "soft reset reported done but not taken";
        endif;
        if reply.arm_status = 0 then
          assert arm_acts[reply.arm_tag] >= 1 "spy arm reported done but never acted";
        endif;
      case READ:
        assert reply.data >= hosts[h].count "counter seen to decrease";
        cover "a host sees the counter increase" reply.data > hosts[h].count;
        hosts[h].count := reply.data;
      endswitch;
      hosts[h].waiting := false;
      undefine hosts[h].request;
    else
      cover "a host discards a stale reply" true;
    endif;
  end;
end;

-- NETWORK
ruleset s : slot_id do
  rule "network drops"
    !isundefined(network[s].is_reply)
  ==>
  begin
    undefine network[s];
  end;

  rule "network duplicates"
    !isundefined(network[s].is_reply) & copies < copy_limit & free_slot_exists()
  ==>
  begin
    copies := copies + 1;
    send(network[s]);
  end;
end;

-- CARD ENGINE
-- A request is carried out as it arrives. One that arrives while the engine
-- is not idle is dropped.
ruleset s : slot_id do
  rule "card receives a request"
    !isundefined(network[s].is_reply) & !network[s].is_reply
  ==>
  begin
    if engine = IDLE then
      current := network[s];
      execute();
    else
      cover "a request arriving while the engine is busy is dropped" true;
    endif;
    undefine network[s];
  end;

  -- The clock stops during the access, after the slave has written. The
  -- master sees the reset first and answers 4 although the write was done.
  rule "card carries out a spy arm as the bunch clock stops"
    !isundefined(network[s].is_reply) & !network[s].is_reply
    & network[s].kind = ARM & engine = IDLE & bunch = RUNNING & disturbances < disturbance_limit
  ==>
  begin
    current := network[s];
    undefine network[s];
    execute();
    disturbances := disturbances + 1;
    bunch := STOPPED;
    armed := false;
    current.status := 4;
    cover "a spy arm done as the clock stops is answered with status 4" arm_acts[current.tag] = 1;
  end;
end;

rule "card sends the reply"
  engine = REPLY
==>
begin
  assert !reset_since_execution "reply sent after the soft reset it came before";
  send(current);
  undefine current;
  if soft_pending then
    engine := RESET_WAIT;
  else
    engine := IDLE;
    undefine reset_since_execution;
    undefine armed_in_request;
  endif;
end;

rule "soft reset acts after the reply"
  engine = RESET_WAIT
==>
begin
  cover "the soft reset acts after the reply" true;
  soft_reset_acts();
  engine := IDLE;
  undefine reset_since_execution;
  undefine armed_in_request;
end;

-- A pending soft reset acts at once when the Ethernet domain is reset, so it
-- never waits for the reply of a later request. A soft-reset write that the
-- reset cuts lands within a few oscillator cycles, long before another
-- request can arrive, so here it acts with the reset or not at all.
rule "ethernet reset"
  disturbances < disturbance_limit
==>
begin
  disturbances := disturbances + 1;
  if soft_pending then
    cover "a pending soft reset acts on the Ethernet reset" true;
    soft_reset_acts();
  endif;
  engine := IDLE;
  undefine current;
  undefine reset_since_execution;
  undefine armed_in_request;
end;

-- BUNCH DOMAINS
rule "bunch clock lost"
  bunch != STOPPED & disturbances < disturbance_limit
==>
begin
  disturbances := disturbances + 1;
  bunch := STOPPED;
  armed := false;
end;

rule "bunch clock back, domains held"
  bunch = STOPPED
==>
begin
  bunch := HELD;
end;

rule "bunch domains released"
  bunch = HELD
==>
begin
  bunch := RUNNING;
end;

rule "fault counted"
  counter < counter_limit
==>
begin
  counter := counter + 1;
end;

rule "quiescent"
  engine = IDLE & bunch = RUNNING
  & forall h : host_id do !hosts[h].waiting & hosts[h].issued = request_budget(h) endforall
  & forall s : slot_id do isundefined(network[s].is_reply) endforall
==>
begin
end;

-- PROPERTIES
invariant "each spy-arm tag acts at most once"
  forall t : tag_t do arm_acts[t] <= 1 endforall;

invariant "each soft-reset tag is taken at most once"
  forall t : tag_t do soft_taken[t] <= 1 endforall;

invariant "a pending soft reset belongs to the request in hand"
  soft_pending -> engine != IDLE;

invariant "idle fields are undefined"
  (engine = IDLE -> isundefined(current.is_reply))
  & forall h : host_id do !hosts[h].waiting -> isundefined(hosts[h].request.is_reply) endforall;

liveness "the engine returns to idle"
  engine = IDLE;

liveness "every host can finish"
  forall h : host_id do !hosts[h].waiting & hosts[h].issued = request_budget(h) endforall;
