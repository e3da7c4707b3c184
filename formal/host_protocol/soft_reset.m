-- CONSTANTS
const
  quiet_cycles : 36;                  -- QUIET_CYCLES of the oscillator master
  oscillator_edges_low : 4;           -- Ethernet edges between two oscillator edges
  oscillator_edges_high : 6;
  loss_limit : 1;
  ethernet_reset_limit : 1;
  repeat_limit : 1;                   -- the host sends the request once more
  metastability : true;               -- a first synchronizer flop may resolve one edge late

  -- The plant flags each insert one bug.
  plant_no_busy : false;              -- the master ignores the slave's busy level
  plant_no_access_cut : false;
  plant_release_at_soft_write : false;
  plant_short_bunch_reset : false;    -- a bunch reset may end before the engine sees it

-- TYPES
type
  operation_t : 1 .. 2;               -- a clock register read, then soft_reset tag 1
  tag_t : 0 .. 1;
  count_t : 0 .. 2;

  engine_t : enum { E_START, E_ACCESS, E_REPLY, E_FINISHED };
  master_t : enum { M_IDLE, M_ISSUE, M_WAIT };

  -- The one access in flight moves through access_valid and access_done to
  -- the acknowledge. Busy is high outside S_IDLE.
  slave_t : enum { S_IDLE, S_VALID, S_DONE, S_ACK };

-- STATE
var
  -- ETHERNET DOMAIN
  engine : engine_t;
  step : operation_t;
  repeats : 0 .. repeat_limit;
  soft_taken : boolean;               -- no reset
  soft_wait : boolean;                -- no reset
  reply_toggle : boolean;             -- no reset
  active_sync : array [1 .. 2] of boolean;  -- soft_reset_active

  master : master_t;
  done : boolean;                     -- bus_done, one cycle
  done_taken : boolean;               -- bus_taken
  request : boolean;
  bus_operation : operation_t;        -- address and data, no reset
  quiet : 0 .. quiet_cycles;
  acknowledge_sync : array [1 .. 2] of boolean;
  acknowledge_sync_operation : array [1 .. 2] of operation_t;
  busy_sync : array [1 .. 2] of boolean;
  acknowledge_late : boolean;         -- acknowledge_sync[1] kept its value at the last edge
  busy_late : boolean;
  access_cut : boolean;

  -- OSCILLATOR DOMAIN
  request_sync : array [1 .. 2] of boolean;
  request_sync_operation : array [1 .. 2] of operation_t;
  request_late : boolean;
  slave : slave_t;
  captured : operation_t;             -- access_address and access_write_data
  taken : boolean;                    -- read data bit 0 of a soft-reset write
  soft_last : tag_t;                  -- soft_reset_tag
  released : tag_t;                   -- soft_reset_request
  reply_sync : array [1 .. 2] of boolean;
  reply_seen : boolean;
  cut_sync : array [1 .. 2] of boolean;
  cut_late : boolean;
  monitor_last : tag_t;               -- tag_last of the clock monitor
  bunch_reset : boolean;

  -- CLOCKS AND DISTURBANCES
  ethernet_since_oscillator : 0 .. oscillator_edges_high;
  losses : 0 .. loss_limit;
  ethernet_resets : 0 .. ethernet_reset_limit;

  -- CHECKS
  issued : boolean;                   -- the master has raised its request for this step
  executed : boolean;                 -- the slave has carried out this step's operation since
  reply_due : boolean;                -- the request that took the tag will still be answered
  cut_owner : boolean;                -- the request that took the tag was dropped
  soft_takes : count_t;

-- FUNCTIONS
procedure start_step();
begin
  master := M_ISSUE;
  issued := false;
  executed := false;
end;

-- A synchronizer flop and the operation that rides on its level
procedure pass(var level : boolean; var operation : operation_t; from_level : boolean; from_operation : operation_t);
begin
  level := from_level;
  if from_level then operation := from_operation; else undefine operation; endif;
end;

-- START
startstate "power-on"
begin
  engine := E_START;
  step := 1;
  repeats := 0;
  soft_taken := false;
  soft_wait := false;
  reply_toggle := false;
  master := M_IDLE;
  done := false;
  undefine done_taken;
  request := false;
  undefine bus_operation;
  quiet := 0;
  access_cut := false;
  for i : 1 .. 2 do
    active_sync[i] := false;
    acknowledge_sync[i] := false;
    undefine acknowledge_sync_operation[i];
    busy_sync[i] := false;
    request_sync[i] := false;
    undefine request_sync_operation[i];
    reply_sync[i] := false;
    cut_sync[i] := false;
  endfor;
  acknowledge_late := false;
  busy_late := false;
  request_late := false;
  cut_late := false;

  slave := S_IDLE;
  undefine captured;
  undefine taken;
  soft_last := 0;
  released := 0;
  reply_seen := false;
  monitor_last := 0;
  bunch_reset := false;

  ethernet_since_oscillator := 0;
  losses := 0;
  ethernet_resets := 0;

  issued := false;
  executed := false;
  reply_due := false;
  cut_owner := false;
  soft_takes := 0;
end;

-- ETHERNET CLOCK
-- The Ethernet PLL multiplies the oscillator by five. Four to six Ethernet
-- edges between two oscillator edges stand for its phase jitter.
ruleset acknowledge_holds : boolean; busy_holds : boolean do
  rule "ethernet edge"
    ethernet_since_oscillator < oscillator_edges_high
    & (acknowledge_holds -> metastability & !acknowledge_late & acknowledge_sync[1] != (slave = S_ACK))
    & (busy_holds -> metastability & !busy_late & busy_sync[1] != (slave != S_IDLE))
  ==>
  var
    acknowledge_seen : boolean;
    acknowledge_seen_operation : operation_t;
    busy_seen : boolean;
    active_seen : boolean;
    done_before : boolean;
    taken_before : boolean;
    quiet_done : boolean;
    wait_before : boolean;
  begin
    -- SYNCHRONIZERS
    acknowledge_seen := acknowledge_sync[2];
    if acknowledge_seen then
      acknowledge_seen_operation := acknowledge_sync_operation[2];
    else
      undefine acknowledge_seen_operation;
    endif;
    busy_seen := busy_sync[2];
    active_seen := active_sync[2];
    done_before := done;
    if done then taken_before := done_taken; else undefine taken_before; endif;
    quiet_done := quiet = quiet_cycles;
    wait_before := soft_wait;

    pass(acknowledge_sync[2], acknowledge_sync_operation[2], acknowledge_sync[1], acknowledge_sync_operation[1]);
    if !acknowledge_holds then
      pass(acknowledge_sync[1], acknowledge_sync_operation[1], slave = S_ACK, captured);
    endif;
    acknowledge_late := acknowledge_holds;
    busy_sync[2] := busy_sync[1];
    if !busy_holds then busy_sync[1] := slave != S_IDLE; endif;
    busy_late := busy_holds;
    active_sync[2] := active_sync[1];
    active_sync[1] := bunch_reset;
    ethernet_since_oscillator := ethernet_since_oscillator + 1;

    -- QUIET TIME
    if request | acknowledge_seen | (busy_seen & !plant_no_busy) then
      cover "busy alone holds off an access" busy_seen & !request & !acknowledge_seen & master = M_ISSUE;
      quiet := 0;
    elsif quiet < quiet_cycles then
      quiet := quiet + 1;
    endif;
    if quiet_done then access_cut := false; endif;

    -- BUS MASTER
    done := false;
    undefine done_taken;
    switch master
    case M_ISSUE:
      if quiet_done then
        assert !cut_owner "a cut soft reset waits for a later access";
        request := true;
        bus_operation := step;
        issued := true;
        master := M_WAIT;
      endif;

    case M_WAIT:
      if acknowledge_seen then
        assert acknowledge_seen_operation = step "stale acknowledge taken as done";
        assert executed "acknowledge without a write";
        done := true;
        done_taken := slave = S_ACK & taken;
        request := false;
        master := M_IDLE;
      endif;

    else
    endswitch;

    -- REQUEST ENGINE
    -- The next operation starts in the cycle after bus_done, and the repeat
    -- at once. No real request is that short, so the quiet time is tested
    -- harder than in service.
    if active_seen then soft_wait := false; endif;
    switch engine
    case E_START:
      if !wait_before then
        start_step();
        engine := E_ACCESS;
      endif;

    case E_ACCESS:
      if done_before then
        if step = 2 & taken_before then soft_taken := true; endif;
        if step < 2 then
          step := step + 1;
          start_step();
        else
          engine := E_REPLY;
        endif;
      endif;

    case E_REPLY:
      if soft_taken then
        reply_toggle := !reply_toggle;
        soft_wait := true;
        soft_taken := false;
      endif;
      reply_due := false;
      if repeats < repeat_limit then
        repeats := repeats + 1;
        step := 1;
        engine := E_START;
      else
        engine := E_FINISHED;
      endif;

    case E_FINISHED:
    endswitch;
  end;
end;

-- The host sends the whole request again, or only its soft-reset write.
-- Address, data, toggles and synchronizer flops keep their values. A tag
-- that the engine knows it took is released through the reply toggle, and
-- one taken by the cut access through access_cut.
ruleset start : operation_t do
  rule "ethernet reset"
    ethernet_resets < ethernet_reset_limit & engine != E_FINISHED
  ==>
  begin
    ethernet_resets := ethernet_resets + 1;
    if !plant_no_access_cut & (request | done) then access_cut := true; endif;
    master := M_IDLE;
    done := false;
    undefine done_taken;
    request := false;
    quiet := 0;
    if soft_taken then
      cover "a taken soft reset acts on the Ethernet reset" true;
      reply_toggle := !reply_toggle;
      soft_wait := true;
      soft_taken := false;
    endif;
    if reply_due then cut_owner := true; endif;
    reply_due := false;
    engine := E_START;
    step := start;
    issued := false;
    executed := false;
  end;
end;

-- OSCILLATOR CLOCK
-- The oscillator domain has only a power-on reset, so its slave never
-- drops an access.
ruleset request_holds : boolean; cut_holds : boolean do
  rule "oscillator edge"
    ethernet_since_oscillator >= oscillator_edges_low
    & (request_holds -> metastability & !request_late & request_sync[1] != request)
    & (cut_holds -> metastability & !cut_late & cut_sync[1] != access_cut)
  ==>
  var
    seen : boolean;
    seen_operation : operation_t;
    tag : tag_t;
    release : boolean;
    released_before : tag_t;
  begin
    ethernet_since_oscillator := 0;
    tag := soft_last;
    release := reply_sync[2] != reply_seen | cut_sync[2];
    released_before := released;

    -- SYNCHRONIZERS
    seen := request_sync[2];
    if seen then seen_operation := request_sync_operation[2]; else undefine seen_operation; endif;
    pass(request_sync[2], request_sync_operation[2], request_sync[1], request_sync_operation[1]);
    if !request_holds then
      pass(request_sync[1], request_sync_operation[1], request, bus_operation);
    endif;
    request_late := request_holds;
    reply_seen := reply_sync[2];
    reply_sync[2] := reply_sync[1];
    reply_sync[1] := reply_toggle;

    -- RELEASE AFTER THE REPLY OR A CUT
    if release & tag != released then
      assert !reply_due "soft reset acts before the reply";
      cover "a cut access releases its soft reset" cut_sync[2];
      cover "the soft reset acts after the reply" !cut_sync[2];
      cut_owner := false;
    endif;
    if release then released := tag; endif;
    cut_sync[2] := cut_sync[1];
    if !cut_holds then cut_sync[1] := access_cut; endif;
    cut_late := cut_holds;

    -- CLOCK MONITOR
    if released_before != monitor_last then
      monitor_last := released_before;
      bunch_reset := true;
    endif;

    switch slave
    -- CAPTURE
    case S_IDLE:
      if seen then
        assert bus_operation = seen_operation "slave takes data of another request";
        cover "the slave takes a request the master has given up" !issued;
        captured := bus_operation;
        slave := S_VALID;
      endif;

    -- SOFT-RESET TAG
    -- A write cut by the Ethernet reset may still land here, after the
    -- master has let go of the request.
    case S_VALID:
      taken := captured = 2 & soft_last = 0;
      if taken then
        soft_last := 1;
        soft_takes := soft_takes + 1;
        reply_due := issued & step = 2;
        cut_owner := !reply_due;
        cover "a soft-reset write lands after the Ethernet reset cut it" !issued;
        if plant_release_at_soft_write then
          assert !reply_due "soft reset acts before the reply";
          released := 1;
        endif;
      endif;
      if issued & captured = step then executed := true; endif;
      slave := S_DONE;

    case S_DONE:
      slave := S_ACK;

    case S_ACK:
      if !seen then
        slave := S_IDLE;
        undefine captured;
        undefine taken;
      endif;
    endswitch;
  end;
end;

-- BUNCH DOMAINS
-- The engine waits for the bunch reset before it takes the next request.
-- The release is held until the Ethernet side has seen the reset, which
-- the 2**15 oscillator cycles of a restart far exceed.
rule "monitor declares a clock loss"
  !bunch_reset & losses < loss_limit
==>
begin
  losses := losses + 1;
  bunch_reset := true;
end;

rule "bunch reset released"
  bunch_reset & released = monitor_last & (active_sync[2] | plant_short_bunch_reset)
==>
begin
  bunch_reset := false;
end;

-- PROPERTIES
invariant "the soft-reset tag is taken at most once"
  soft_takes <= 1;

invariant "idle fields are undefined"
  (slave = S_IDLE -> isundefined(captured) & isundefined(taken))
  & (!done -> isundefined(done_taken))
  & forall i : 1 .. 2 do
      (!request_sync[i] -> isundefined(request_sync_operation[i]))
      & (!acknowledge_sync[i] -> isundefined(acknowledge_sync_operation[i]))
    endforall;

liveness "the request always completes"
  engine = E_FINISHED;

liveness "a taken soft reset always acts"
  soft_last = monitor_last;
