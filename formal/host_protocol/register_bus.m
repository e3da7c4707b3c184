-- CONSTANTS
const
  quiet_limit : 8;                    -- Ethernet cycles with request and acknowledge low
  loss_limit : 2;
  ethernet_reset_limit : 1;
  repeat_limit : 1;                   -- the host sends the request once more

  -- The plant flags each insert one bug.
  plant_no_quiet : false;             -- next request as soon as the acknowledge is low
  plant_tag_cleared_by_reset : false;
  plant_action_at_compare : false;    -- spy arm fires in stage 1, tag written in stage 2
  plant_reset_at_soft_write : false;

-- TYPES
type
  -- Operations of the request: spy arm tag 1, a parameter write, soft reset tag 1
  operation_t : 1 .. 3;
  step_t : 1 .. 4;                    -- 4 is the reply
  count_t : 0 .. 2;

  master_t : enum { M_ISSUE, M_WAIT, M_GO, M_DONE };
  slave_t : enum { S_IDLE, S_COMPARE, S_ACK };

-- STATE
var
  -- ETHERNET DOMAIN
  master : master_t;
  step : step_t;
  repeats : 0 .. repeat_limit;
  request : boolean;
  bus_operation : operation_t;        -- address and data, no reset
  quiet : 0 .. quiet_limit;
  acknowledge_sync : array [1 .. 2] of boolean;
  acknowledge_sync_operation : array [1 .. 2] of operation_t;
  reset_sync : array [1 .. 2] of boolean;
  soft_toggle : boolean;              -- no reset
  soft_done_sync : array [1 .. 2] of boolean;
  go_toggle : boolean;                -- no reset
  go_done_sync : array [1 .. 2] of boolean;
  reply_sent : boolean;

  -- PROCESSING DOMAIN
  clock_running : boolean;
  request_sync : array [1 .. 2] of boolean;
  request_sync_operation : array [1 .. 2] of operation_t;
  slave : slave_t;
  captured : operation_t;
  compare_newer : boolean;
  acknowledge : boolean;
  acknowledge_operation : operation_t;
  arm_last : 0 .. 1;                  -- power-on reset only
  parameter : boolean;                -- power-on reset only

  -- OSCILLATOR DOMAIN
  bunch_reset : boolean;
  soft_last : 0 .. 1;
  soft_pending : boolean;
  soft_sync : array [1 .. 2] of boolean;
  soft_done : boolean;
  go_sync : array [1 .. 2] of boolean;
  go_done : boolean;

  -- ENVIRONMENT AND CHECKS
  ethernet_since_processing : 0 .. 2;
  processing_since_write : 0 .. 2;
  losses : 0 .. loss_limit;
  ethernet_resets : 0 .. ethernet_reset_limit;
  issued : boolean;                   -- the master has raised its request for this step
  executed : boolean;                 -- the slave has written this step's operation
  arm_acts : count_t;
  soft_taken : count_t;

-- FUNCTIONS
function processing_step() : boolean;
begin
  return step <= 2;
end;

procedure clear_processing();
begin
  for i : 1 .. 2 do
    request_sync[i] := false;
    undefine request_sync_operation[i];
  endfor;
  slave := S_IDLE;
  undefine captured;
  undefine compare_newer;
  acknowledge := false;
  undefine acknowledge_operation;
  if plant_tag_cleared_by_reset then arm_last := 0; endif;
end;

procedure assert_bunch_reset();
begin
  bunch_reset := true;
  clear_processing();
end;

-- A dropped request has no reply to wait for
procedure soft_reset_acts(request_dropped : boolean);
begin
  assert reply_sent | request_dropped "soft reset acts before the reply";
  soft_pending := false;
  assert_bunch_reset();
end;

-- The operation is over for the master, whatever its status
procedure next_step();
begin
  step := step + 1;
  issued := false;
  executed := false;
  master := M_ISSUE;
end;

-- START
startstate "power-on"
begin
  master := M_ISSUE;
  step := 1;
  repeats := 0;
  request := false;
  undefine bus_operation;
  quiet := 0;
  for i : 1 .. 2 do
    acknowledge_sync[i] := false;
    undefine acknowledge_sync_operation[i];
    reset_sync[i] := false;
    soft_done_sync[i] := false;
    go_done_sync[i] := false;
    request_sync[i] := false;
    undefine request_sync_operation[i];
    soft_sync[i] := false;
    go_sync[i] := false;
  endfor;
  soft_toggle := false;
  go_toggle := false;
  reply_sent := false;

  clock_running := true;
  slave := S_IDLE;
  undefine captured;
  undefine compare_newer;
  acknowledge := false;
  undefine acknowledge_operation;
  arm_last := 0;
  parameter := false;

  bunch_reset := false;
  soft_last := 0;
  soft_pending := false;
  soft_done := false;
  go_done := false;

  ethernet_since_processing := 0;
  processing_since_write := 2;
  losses := 0;
  ethernet_resets := 0;
  issued := false;
  executed := false;
  arm_acts := 0;
  soft_taken := 0;
end;

-- ETHERNET CLOCK
-- At most two Ethernet edges fall between two processing edges (125 and 80 MHz).
rule "ethernet edge"
  !clock_running | ethernet_since_processing < 2
==>
var
  acknowledge_seen : boolean;
  acknowledge_seen_operation : operation_t;
  reset_seen : boolean;
  soft_done_seen : boolean;
  go_done_seen : boolean;
begin
  acknowledge_seen := acknowledge_sync[2];
  if isundefined(acknowledge_sync_operation[2]) then
    undefine acknowledge_seen_operation;
  else
    acknowledge_seen_operation := acknowledge_sync_operation[2];
  endif;
  reset_seen := reset_sync[2];
  soft_done_seen := soft_done_sync[2];
  go_done_seen := go_done_sync[2];

  -- SYNCHRONIZERS
  acknowledge_sync[2] := acknowledge_sync[1];
  if isundefined(acknowledge_sync_operation[1]) then
    undefine acknowledge_sync_operation[2];
  else
    acknowledge_sync_operation[2] := acknowledge_sync_operation[1];
  endif;
  acknowledge_sync[1] := acknowledge;
  if acknowledge then
    acknowledge_sync_operation[1] := acknowledge_operation;
  else
    undefine acknowledge_sync_operation[1];
  endif;
  reset_sync[2] := reset_sync[1];
  reset_sync[1] := bunch_reset;
  soft_done_sync[2] := soft_done_sync[1];
  soft_done_sync[1] := soft_done;
  go_done_sync[2] := go_done_sync[1];
  go_done_sync[1] := go_done;
  if clock_running then
    ethernet_since_processing := ethernet_since_processing + 1;
  endif;

  -- BUS MASTER
  switch master
  case M_ISSUE:
    if processing_step() then
      if reset_seen then
        cover "an access is refused in reset" true;
        next_step();
      elsif !request & !acknowledge_seen & (quiet = quiet_limit | plant_no_quiet) then
        bus_operation := step;
        request := true;
        issued := true;
        master := M_WAIT;
      endif;
    elsif step = 3 then
      if soft_done_seen = soft_toggle then
        soft_toggle := !soft_toggle;
        master := M_WAIT;
      endif;
    else
      reply_sent := true;
      go_toggle := !go_toggle;
      master := M_GO;
    endif;

  case M_WAIT:
    if processing_step() then
      if acknowledge_seen then
        assert acknowledge_seen_operation = step "stale acknowledge taken as done";
        assert executed "acknowledge without a write";
        assert step != 2 | parameter "parameter reported written but not written";
        request := false;
        next_step();
      elsif reset_seen then
        cover "a write done before the reset is answered with an error" executed;
        request := false;
        next_step();
      endif;
    elsif soft_done_seen = soft_toggle then
      next_step();
    endif;

  case M_GO:
    if go_done_seen = go_toggle then
      if repeats < repeat_limit then
        repeats := repeats + 1;
        step := 1;
        reply_sent := false;
        master := M_ISSUE;
      else
        master := M_DONE;
      endif;
    endif;

  case M_DONE:
  endswitch;

  if !request & !acknowledge_seen then
    if quiet < quiet_limit then quiet := quiet + 1; endif;
  else
    quiet := 0;
  endif;
end;

-- The 2 us time-out can only expire while the processing clock is stopped,
-- because a running slave answers within a few cycles.
rule "bus time-out"
  master = M_WAIT & processing_step() & !clock_running
==>
begin
  cover "the bus time-out expires" true;
  request := false;
  quiet := 0;
  next_step();
end;

-- The host repeats the whole request after the reset. Address, data and the
-- toggles keep their values, and so do the synchronizer flops.
rule "ethernet reset"
  ethernet_resets < ethernet_reset_limit & master != M_DONE
==>
begin
  ethernet_resets := ethernet_resets + 1;
  master := M_ISSUE;
  step := 1;
  request := false;
  quiet := 0;
  issued := false;
  executed := false;
  reply_sent := false;
  if soft_pending then
    cover "a pending soft reset acts on the Ethernet reset" true;
    soft_reset_acts(true);
  endif;
end;

-- PROCESSING CLOCK
rule "processing edge"
  clock_running & ethernet_since_processing >= 1 & !bunch_reset
==>
var
  seen : boolean;
  seen_operation : operation_t;
begin
  ethernet_since_processing := 0;
  if processing_since_write < 2 then
    processing_since_write := processing_since_write + 1;
  endif;
  seen := request_sync[2];
  if seen then
    seen_operation := request_sync_operation[2];
  else
    undefine seen_operation;
  endif;
  request_sync[2] := request_sync[1];
  if isundefined(request_sync_operation[1]) then
    undefine request_sync_operation[2];
  else
    request_sync_operation[2] := request_sync_operation[1];
  endif;
  request_sync[1] := request;
  if request then
    request_sync_operation[1] := bus_operation;
  else
    undefine request_sync_operation[1];
  endif;

  switch slave
  -- STAGE 1, CAPTURE AND COMPARE
  case S_IDLE:
    if seen then
      assert bus_operation = seen_operation "slave takes data of another request";
      cover "the slave takes a request the master has given up" !issued;
      captured := bus_operation;
      if captured = 1 then
        compare_newer := arm_last = 0;
        if plant_action_at_compare & compare_newer then
          arm_acts := arm_acts + 1;
        endif;
      endif;
      slave := S_COMPARE;
    endif;

  -- STAGE 2, WRITE AND ACKNOWLEDGE
  case S_COMPARE:
    assert processing_since_write = 2 "writes closer than two processing cycles";
    processing_since_write := 0;
    if captured = 1 then
      cover "the spy-arm tag arrives again and does nothing" !compare_newer;
      if compare_newer then
        arm_last := 1;
        if !plant_action_at_compare then
          arm_acts := arm_acts + 1;
        endif;
      endif;
    else
      parameter := true;
    endif;
    if issued & captured = step then
      executed := true;
    endif;
    acknowledge := true;
    acknowledge_operation := captured;
    undefine captured;
    undefine compare_newer;
    slave := S_ACK;

  case S_ACK:
    if !seen then
      acknowledge := false;
      undefine acknowledge_operation;
      slave := S_IDLE;
    endif;
  endswitch;
end;

-- A processing edge while the domain is held in reset changes nothing, and
-- the release takes effect at the next edge.
rule "processing edge in reset"
  clock_running & ethernet_since_processing >= 1 & bunch_reset
==>
begin
  ethernet_since_processing := 0;
  if processing_since_write < 2 then
    processing_since_write := processing_since_write + 1;
  endif;
end;

-- OSCILLATOR CLOCK
-- The oscillator runs from power-on, so its edges need no rate bound here.
rule "oscillator edge"
  true
==>
var
  soft_seen : boolean;
  go_seen : boolean;
begin
  soft_seen := soft_sync[2];
  go_seen := go_sync[2];
  soft_sync[2] := soft_sync[1];
  soft_sync[1] := soft_toggle;
  go_sync[2] := go_sync[1];
  go_sync[1] := go_toggle;

  -- SOFT-RESET TAG
  if soft_seen != soft_done then
    if soft_last = 0 then
      soft_last := 1;
      soft_taken := soft_taken + 1;
      soft_pending := true;
      if plant_reset_at_soft_write then
        soft_reset_acts(false);
      endif;
    endif;
    soft_done := soft_seen;
  endif;

  -- SOFT RESET AFTER THE REPLY
  if go_seen != go_done then
    if soft_pending then
      soft_reset_acts(false);
      cover "the soft reset acts after the reply" true;
    endif;
    go_done := go_seen;
  endif;
end;

-- BUNCH CLOCK AND MONITOR
rule "bunch clock stops"
  clock_running & losses < loss_limit
==>
begin
  losses := losses + 1;
  clock_running := false;
end;

-- The monitor asserts the reset asynchronously, so the synchronizers of the
-- stopped domain are cleared before its clock returns.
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

rule "bunch reset released"
  clock_running & bunch_reset
==>
begin
  bunch_reset := false;
end;

-- PROPERTIES
invariant "the spy-arm tag acts at most once"
  arm_acts <= 1;

invariant "the soft-reset tag is taken at most once"
  soft_taken <= 1;

invariant "stage registers are undefined when idle"
  (slave != S_COMPARE -> isundefined(captured))
  & (!acknowledge -> isundefined(acknowledge_operation));

liveness "the request always completes"
  master = M_DONE;

liveness "a pending soft reset always acts"
  !soft_pending;
