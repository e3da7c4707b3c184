-- CONSTANTS
const
  quiet_cycles : 16;                  -- QUIET_CYCLES of the processing master
  read_settle : 5;                    -- SETTLE_CYCLES of a link_status read
  read_last : 16;                     -- LAST_CYCLE of a link_status read
  disturbance_limit : 2;              -- clock losses and resets from the oscillator domain
  ethernet_reset_limit : 1;
  repeat_limit : 1;                   -- the host sends the request once more
  metastability : true;               -- a first synchronizer flop may resolve one edge late

  -- The plant flags each insert one bug.
  plant_no_busy : false;              -- the master ignores the slave's busy level
  plant_tag_cleared_by_reset : false;
  plant_action_at_compare : false;    -- spy arm fires with the tag compare, tag stored a stage later

-- TYPES
type
  operation_t : 1 .. 3;               -- spy_arm tag 1, a parameter write, a link_status read
  tag_t : 0 .. 1;
  count_t : 0 .. 2;

  engine_t : enum { E_START, E_ACCESS, E_REPLY, E_FINISHED };
  master_t : enum { M_IDLE, M_ISSUE, M_WAIT };

  -- The one access in flight moves through access_valid, stage_valid,
  -- the take registers, result_valid and access_done to the acknowledge, or
  -- waits in S_READ for two link_status samples that agree. Busy is high
  -- outside S_IDLE.
  slave_t : enum { S_IDLE, S_VALID, S_STAGE, S_TAKE, S_RESULT, S_READ, S_DONE, S_ACK };

-- STATE
var
  -- ETHERNET DOMAIN
  engine : engine_t;
  step : operation_t;
  repeats : 0 .. repeat_limit;
  master : master_t;
  done : boolean;                     -- bus_done, one cycle
  request : boolean;
  bus_operation : operation_t;        -- address and data, no reset
  quiet : 0 .. quiet_cycles;
  acknowledge_sync : array [1 .. 2] of boolean;
  acknowledge_sync_operation : array [1 .. 2] of operation_t;
  busy_sync : array [1 .. 2] of boolean;
  reset_sync : array [1 .. 2] of boolean;
  acknowledge_late : boolean;         -- acknowledge_sync[1] kept its value at the last edge
  busy_late : boolean;

  -- PROCESSING DOMAIN
  request_sync : array [1 .. 2] of boolean;
  request_sync_operation : array [1 .. 2] of operation_t;
  request_late : boolean;
  slave : slave_t;
  captured : operation_t;             -- access_address and access_write_data
  read_wait : 0 .. read_last;         -- wait_count of processing_reads
  arm_take : boolean;                 -- spy_arm_take
  arm_last : tag_t;                   -- power-on reset only

  -- RESETS AND CLOCKS
  bunch_reset : boolean;              -- from the oscillator domain
  processing_reset : 0 .. 2;          -- processing edges that still see the reset
  clock_running : boolean;
  ethernet_since_processing : 0 .. 2;
  disturbances : 0 .. disturbance_limit;
  ethernet_resets : 0 .. ethernet_reset_limit;

  -- CHECKS
  issued : boolean;                   -- the master has raised its request for this step
  executed : boolean;                 -- the slave has carried out this step's operation since
  processing_since_write : 0 .. 2;
  arm_acts : count_t;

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

procedure assert_bunch_reset();
begin
  bunch_reset := true;
  processing_reset := 2;
end;

-- START
startstate "power-on"
begin
  engine := E_START;
  step := 1;
  repeats := 0;
  master := M_IDLE;
  done := false;
  request := false;
  undefine bus_operation;
  quiet := 0;
  for i : 1 .. 2 do
    acknowledge_sync[i] := false;
    undefine acknowledge_sync_operation[i];
    busy_sync[i] := false;
    reset_sync[i] := false;
    request_sync[i] := false;
    undefine request_sync_operation[i];
  endfor;
  acknowledge_late := false;
  busy_late := false;
  request_late := false;

  slave := S_IDLE;
  undefine captured;
  undefine read_wait;
  undefine arm_take;
  arm_last := 0;

  bunch_reset := false;
  processing_reset := 0;
  clock_running := true;
  ethernet_since_processing := 0;
  disturbances := 0;
  ethernet_resets := 0;

  issued := false;
  executed := false;
  processing_since_write := 2;
  arm_acts := 0;
end;

-- ETHERNET CLOCK
-- At most two Ethernet edges fall between two processing edges (125 and
-- 80 MHz). The 2 us time-out can only expire while the processing clock is
-- stopped, because a running slave answers within a few cycles.
ruleset time_out : boolean; acknowledge_holds : boolean; busy_holds : boolean do
  rule "ethernet edge"
    (!clock_running | ethernet_since_processing < 2)
    & (time_out -> master = M_WAIT & !clock_running)
    & (acknowledge_holds -> metastability & !acknowledge_late & acknowledge_sync[1] != (slave = S_ACK))
    & (busy_holds -> metastability & !busy_late & busy_sync[1] != (slave != S_IDLE))
  ==>
  var
    acknowledge_seen : boolean;
    acknowledge_seen_operation : operation_t;
    busy_seen : boolean;
    reset_seen : boolean;
    done_before : boolean;
    quiet_done : boolean;
  begin
    -- SYNCHRONIZERS
    acknowledge_seen := acknowledge_sync[2];
    if acknowledge_seen then
      acknowledge_seen_operation := acknowledge_sync_operation[2];
    else
      undefine acknowledge_seen_operation;
    endif;
    busy_seen := busy_sync[2];
    reset_seen := reset_sync[2];
    done_before := done;
    quiet_done := quiet = quiet_cycles;

    pass(acknowledge_sync[2], acknowledge_sync_operation[2], acknowledge_sync[1], acknowledge_sync_operation[1]);
    if !acknowledge_holds then
      pass(acknowledge_sync[1], acknowledge_sync_operation[1], slave = S_ACK, captured);
    endif;
    acknowledge_late := acknowledge_holds;
    busy_sync[2] := busy_sync[1];
    if !busy_holds then busy_sync[1] := slave != S_IDLE; endif;
    busy_late := busy_holds;
    reset_sync[2] := reset_sync[1];
    reset_sync[1] := bunch_reset;
    if clock_running then
      ethernet_since_processing := ethernet_since_processing + 1;
    endif;

    -- QUIET TIME
    if request | acknowledge_seen | (busy_seen & !plant_no_busy) then
      cover "busy alone holds off an access" busy_seen & !request & !acknowledge_seen
        & master = M_ISSUE & !reset_seen;
      quiet := 0;
    elsif quiet < quiet_cycles then
      quiet := quiet + 1;
    endif;

    -- BUS MASTER
    done := false;
    switch master
    case M_ISSUE:
      if reset_seen then
        cover "an access is refused in reset" true;
        done := true;
        master := M_IDLE;
      elsif quiet_done then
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
        request := false;
        master := M_IDLE;
      elsif reset_seen | time_out then
        cover "a write done before the reset is answered with an error" executed;
        cover "the bus time-out expires" time_out & !reset_seen;
        done := true;
        request := false;
        master := M_IDLE;
      endif;

    else
    endswitch;

    -- REQUEST ENGINE
    -- The next operation starts in the cycle after bus_done, and the repeat
    -- at once. No real request is that short, so the quiet time is tested
    -- harder than in service.
    switch engine
    case E_START:
      start_step();
      engine := E_ACCESS;

    case E_ACCESS:
      if done_before then
        if step < 3 then
          step := step + 1;
          start_step();
        else
          engine := E_REPLY;
        endif;
      endif;

    case E_REPLY:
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

-- The host sends the whole request again, or only its last operations.
-- Address, data and the synchronizer flops keep their values.
ruleset start : operation_t do
  rule "ethernet reset"
    ethernet_resets < ethernet_reset_limit & engine != E_FINISHED
  ==>
  begin
    ethernet_resets := ethernet_resets + 1;
    master := M_IDLE;
    done := false;
    request := false;
    quiet := 0;
    engine := E_START;
    step := start;
    issued := false;
    executed := false;
  end;
end;

-- PROCESSING CLOCK
-- The slave and the register block have a synchronous reset, so they clear
-- only at an edge that sees the synchronized reset.
ruleset request_holds : boolean; samples_agree : boolean do
  rule "processing edge"
    clock_running & ethernet_since_processing >= 1
    & (request_holds -> metastability & !request_late & processing_reset = 0 & request_sync[1] != request)
    & (samples_agree -> slave = S_READ & processing_reset = 0)
  ==>
  var
    in_reset : boolean;
    seen : boolean;
    seen_operation : operation_t;
  begin
    ethernet_since_processing := 0;
    if processing_since_write < 2 then
      processing_since_write := processing_since_write + 1;
    endif;
    in_reset := processing_reset > 0;
    if !bunch_reset & processing_reset > 0 then
      processing_reset := processing_reset - 1;
    endif;

    -- REQUEST SYNCHRONIZER
    seen := request_sync[2];
    if seen then seen_operation := request_sync_operation[2]; else undefine seen_operation; endif;
    pass(request_sync[2], request_sync_operation[2], request_sync[1], request_sync_operation[1]);
    if !request_holds then
      pass(request_sync[1], request_sync_operation[1], request, bus_operation);
    endif;
    request_late := request_holds;

    if in_reset then
      for i : 1 .. 2 do
        request_sync[i] := false;
        undefine request_sync_operation[i];
      endfor;
      slave := S_IDLE;
      undefine captured;
      undefine read_wait;
      undefine arm_take;
      if plant_tag_cleared_by_reset then arm_last := 0; endif;
    else
      switch slave
      -- CAPTURE
      case S_IDLE:
        if seen then
          assert bus_operation = seen_operation "slave takes data of another request";
          cover "the slave takes a request the master has given up" !issued;
          captured := bus_operation;
          slave := S_VALID;
        endif;

      case S_VALID:
        if captured = 3 then
          read_wait := 0;
          slave := S_READ;
        else
          slave := S_STAGE;
        endif;

      -- TAG COMPARE
      case S_STAGE:
        arm_take := captured = 1 & arm_last = 0;
        if plant_action_at_compare & arm_take then arm_acts := arm_acts + 1; endif;
        slave := S_TAKE;

      -- TAG AND CORE WRITE
      case S_TAKE:
        assert processing_since_write = 2 "writes closer than two processing cycles";
        processing_since_write := 0;
        cover "the spy-arm tag arrives again and does nothing" captured = 1 & !arm_take;
        if arm_take then
          arm_last := 1;
          if !plant_action_at_compare then arm_acts := arm_acts + 1; endif;
        endif;
        undefine arm_take;
        if issued & captured = step then executed := true; endif;
        slave := S_RESULT;

      case S_RESULT:
        slave := S_DONE;

      -- LINK STATUS READ
      case S_READ:
        if (read_wait >= read_settle & samples_agree) | read_wait = read_last then
          cover "a link_status read takes its last cycle" read_wait = read_last;
          if issued & captured = step then executed := true; endif;
          undefine read_wait;
          slave := S_DONE;
        else
          read_wait := read_wait + 1;
        endif;

      case S_DONE:
        slave := S_ACK;

      case S_ACK:
        if !seen then
          slave := S_IDLE;
          undefine captured;
        endif;
      endswitch;
    endif;
  end;
end;

-- BUNCH CLOCK AND RESET
-- A reset may be shorter than the master's synchronizer, as a forced
-- internal reset is.
rule "bunch clock stops"
  clock_running & disturbances < disturbance_limit
==>
begin
  disturbances := disturbances + 1;
  clock_running := false;
end;

rule "monitor declares the loss"
  !clock_running & !bunch_reset
==>
begin
  assert_bunch_reset();
end;

rule "bunch clock returns"
  !clock_running & bunch_reset
==>
begin
  clock_running := true;
  ethernet_since_processing := 0;
end;

-- A soft reset, or a lock loss that the monitor sees first
rule "oscillator domain resets the bunch domains"
  clock_running & !bunch_reset & disturbances < disturbance_limit
==>
begin
  disturbances := disturbances + 1;
  assert_bunch_reset();
end;

rule "bunch reset released"
  clock_running & bunch_reset
==>
begin
  bunch_reset := false;
end;

-- PROPERTIES
invariant "the spy-arm tag acts at most once"
  arm_acts <= 1;

invariant "idle fields are undefined"
  (slave = S_IDLE -> isundefined(captured))
  & (slave != S_READ -> isundefined(read_wait))
  & (slave != S_TAKE -> isundefined(arm_take))
  & forall i : 1 .. 2 do
      (!request_sync[i] -> isundefined(request_sync_operation[i]))
      & (!acknowledge_sync[i] -> isundefined(acknowledge_sync_operation[i]))
    endforall;

liveness "the request always completes"
  engine = E_FINISHED;
