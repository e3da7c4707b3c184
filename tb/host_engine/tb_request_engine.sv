// Request engine, register bus and register targets, driven byte by byte from the network side.
`timescale 1ns/1ps

module tb_request_engine;
  import engine_bench_pkg::*;

  localparam logic [31:0] BUILD = 32'h0000_2A17;

  // OPTIONS
  int    seed = 1;
  real   ethernet_mhz = 125.0;
  real   processing_mhz = 80.0;
  real   oscillator_mhz = 25.0;
  string plant = "";                            // names a check that is made to fire on purpose
  string only = "";                             // runs this test alone
  real   limit_us = 30000.0;
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'((random_next() >> 4) % unsigned'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_next() >> 8) / real'(1 << 24);
  endfunction

  // CLOCKS
  logic ethernet_clock = 1'b0;
  logic processing_clock = 1'b0;
  logic oscillator_clock = 1'b0;
  logic processing_clock_enable = 1'b1;
  real  ethernet_half;
  real  processing_half;
  real  oscillator_half;

  initial begin
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("ETHERNET_MHZ=%f", ethernet_mhz));
    void'($value$plusargs("PROCESSING_MHZ=%f", processing_mhz));
    void'($value$plusargs("OSCILLATOR_MHZ=%f", oscillator_mhz));
    void'($value$plusargs("PLANT=%s", plant));
    void'($value$plusargs("TEST=%s", only));
    void'($value$plusargs("LIMIT_US=%f", limit_us));
    random_state = 32'(seed) * 32'd7919 + 32'd17;
    ethernet_half = 500.0 / ethernet_mhz;
    processing_half = 500.0 / processing_mhz;
    oscillator_half = 500.0 / oscillator_mhz;
    $display("NOTE seed %0d, ethernet %.2f MHz, processing %.2f MHz, oscillator %.2f MHz", seed, ethernet_mhz,
             processing_mhz, oscillator_mhz);
    fork
      begin
        #(random_real(0.0, 2.0 * ethernet_half));
        forever #(ethernet_half) ethernet_clock = ~ethernet_clock;
      end
      begin
        #(random_real(0.0, 2.0 * processing_half));
        forever begin
          #(processing_half);
          if (processing_clock_enable || processing_clock) processing_clock = ~processing_clock;
        end
      end
      begin
        #(random_real(0.0, 2.0 * oscillator_half));
        forever #(oscillator_half) oscillator_clock = ~oscillator_clock;
      end
    join_none
  end

  // RESETS
  logic ethernet_reset = 1'b1;
  logic oscillator_reset = 1'b1;
  logic direct_processing_reset = 1'b0;         // a forced internal reset, cycle by cycle
  logic bunch_reset;
  logic synchronized_processing_reset;
  logic processing_reset;

  reset_synchronizer processing_reset_sync (
    .clock    (processing_clock),
    .reset_in (bunch_reset),
    .reset_out(synchronized_processing_reset)
  );

  assign processing_reset = synchronized_processing_reset || direct_processing_reset;

  // OSCILLATOR DOMAIN MONITOR
  logic [7:0]  soft_reset_tag;
  logic        bunch_present;
  logic        lock_present;
  logic        bunch_running;
  logic [15:0] clock_losses;

  bunch_monitor_model monitor (
    .clock             (oscillator_clock),
    .reset             (oscillator_reset),
    .soft_reset_tag    (soft_reset_tag),
    .bunch_present     (bunch_present),
    .lock_present      (lock_present),
    .running           (bunch_running),
    .clock_losses      (clock_losses),
    .bunch_reset       (bunch_reset)
  );

  // Levels into the Ethernet domain
  logic [1:0] active_sync = 2'b11;
  logic       soft_reset_active;

  always @(posedge ethernet_clock) active_sync <= {active_sync[0], bunch_reset};
  assign soft_reset_active = active_sync[1];

  // NETWORK SIDE SIGNALS
  logic        request_valid = 1'b0;
  logic        request_first = 1'b0;
  logic        request_last = 1'b0;
  logic [7:0]  request_data = 8'h00;
  logic [15:0] request_length = 16'h0000;
  logic        request_ready;
  logic        reply_start;
  logic [15:0] reply_length;
  logic [7:0]  reply_data;
  logic        reply_read = 1'b0;
  logic        reply_done = 1'b0;
  logic [15:0] counter_value [8];               // udp_endpoint order, frames_received first

  initial foreach (counter_value[k]) counter_value[k] = 16'(k * 4099 + 3);

  // ENGINE BUS SIGNALS
  logic        bus_start;
  logic        bus_write;
  logic [27:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [2:0]  bus_status;
  logic [31:0] bus_read_data;
  logic        soft_reset_taken;
  logic        reply_sent;

  // TARGET SIDE SIGNALS
  // Index 0 is the oscillator slave, index 1 the processing slave.
  logic        access_valid [2];
  logic        access_write [2];
  logic [27:0] access_address [2];
  logic [31:0] access_write_data [2];
  logic        access_done [2];
  logic [2:0]  access_status [2];
  logic [31:0] access_read_data [2];
  logic        host_write_enable;
  logic [19:0] host_write_address;
  logic [31:0] host_write_data;
  logic        host_write_refused;
  logic        core_running;
  logic [35:0] realign_pulse;
  logic        spy_arm_pulse;

  // DESIGN UNDER TEST
  logic        oscillator_start, processing_start;
  logic        master_done [2];
  logic [2:0]  master_status [2];
  logic [31:0] master_read_data [2];
  logic        master_taken [2];
  logic        bus_request [2];                 // master to slave, index as the targets
  logic        bus_request_write [2];
  logic [27:0] bus_request_address [2];
  logic [31:0] bus_request_write_data [2];
  logic        bus_acknowledge [2];
  logic        bus_busy [2];
  logic [2:0]  bus_acknowledge_status [2];
  logic [31:0] bus_acknowledge_read_data [2];
  logic        target_in_reset [2];
  logic        target_clock_absent [2];
  logic        target_clock [2];
  logic        target_reset [2];
  logic        target_start [2];
  logic        reply_toggle = 1'b0;
  logic        grid_acquired = 1'b1;
  logic        grid_provisional = 1'b0;
  logic [15:0] grid_acquisitions = 16'd1;
  logic        spy_armed = 1'b0;
  logic        spy_frozen = 1'b1;
  logic [11:0] spy_first_event = 12'h0;
  logic [35:0] link_mask;
  logic        access_cut [2];
  logic [9:0]  seed_view, ht_view;
  logic [11:0][15:0] pileup_view, calib_view;
  always @(posedge processing_clock) begin
    seed_view = core.stored.exists(20'h11) ? core.stored[20'h11][9:0] : 10'd1;
    ht_view = core.stored.exists(20'h12) ? core.stored[20'h12][9:0] : 10'd10;
    for (int k = 0; k < 12; k++) begin
      pileup_view[k] = core.stored.exists(20'(32'h20 + k)) ? core.stored[20'(32'h20 + k)][15:0] : 16'd1820;
      calib_view[k] = core.stored.exists(20'(32'h30 + k)) ? core.stored[20'(32'h30 + k)][15:0] : 16'd4096;
    end
  end

  request_engine #(.BUILD(BUILD)) engine (
    .clock             (ethernet_clock),
    .reset             (ethernet_reset),
    .request_valid     (request_valid),
    .request_first     (request_first),
    .request_last      (request_last),
    .request_data      (request_data),
    .request_length    (request_length),
    .request_ready     (request_ready),
    .reply_start       (reply_start),
    .reply_length      (reply_length),
    .reply_data        (reply_data),
    .reply_read        (reply_read),
    .reply_done        (reply_done),
    .bus_start         (bus_start),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_status        (bus_status),
    .bus_read_data     (bus_read_data),
    .soft_reset_taken  (soft_reset_taken),
    .reply_sent        (reply_sent),
    .soft_reset_active (soft_reset_active),
    .frames_received   (counter_value[0]),
    .fcs_errors        (counter_value[1]),
    .runt_frames       (counter_value[2]),
    .oversize_frames   (counter_value[3]),
    .receive_errors    (counter_value[4]),
    .ignored_frames    (counter_value[5]),
    .requests_dropped  (counter_value[6]),
    .frames_transmitted(counter_value[7])
  );

  bus_decoder decoder (
    .clock               (ethernet_clock),
    .reset               (ethernet_reset),
    .bus_start           (bus_start),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_done            (bus_done),
    .bus_status          (bus_status),
    .bus_read_data       (bus_read_data),
    .soft_reset_taken    (soft_reset_taken),
    .oscillator_start    (oscillator_start),
    .oscillator_done     (master_done[0]),
    .oscillator_status   (master_status[0]),
    .oscillator_read_data(master_read_data[0]),
    .oscillator_taken    (master_taken[0]),
    .processing_start    (processing_start),
    .processing_done     (master_done[1]),
    .processing_status   (master_status[1]),
    .processing_read_data(master_read_data[1])
  );

  assign target_start[0] = oscillator_start;
  assign target_start[1] = processing_start;
  assign target_in_reset[0] = oscillator_reset;
  assign target_clock_absent[0] = 1'b0;
  assign target_in_reset[1] = bunch_reset;
  assign target_clock_absent[1] = !bunch_present;
  assign target_clock[0] = oscillator_clock;
  assign target_clock[1] = processing_clock;
  assign target_reset[0] = oscillator_reset;
  assign target_reset[1] = processing_reset;

  for (genvar t = 0; t < 2; t++) begin : bus
    register_bus_master master (
      .clock                (ethernet_clock),
      .reset                (ethernet_reset),
      .bus_start            (target_start[t]),
      .bus_write            (bus_write),
      .bus_address          (bus_address),
      .bus_write_data       (bus_write_data),
      .bus_done             (master_done[t]),
      .bus_status           (master_status[t]),
      .bus_read_data        (master_read_data[t]),
      .bus_taken            (master_taken[t]),
      .target_in_reset      (target_in_reset[t]),
      .target_clock_absent  (target_clock_absent[t]),
      .request              (bus_request[t]),
      .request_write        (bus_request_write[t]),
      .request_address      (bus_request_address[t]),
      .request_write_data   (bus_request_write_data[t]),
      .acknowledge          (bus_acknowledge[t]),
      .busy                 (bus_busy[t]),
      .acknowledge_status   (bus_acknowledge_status[t]),
      .acknowledge_read_data(bus_acknowledge_read_data[t]),
      .access_cut           (access_cut[t])
    );

    register_bus_slave slave (
      .clock                (target_clock[t]),
      .reset                (target_reset[t]),
      .request              (bus_request[t]),
      .request_write        (bus_request_write[t]),
      .request_address      (bus_request_address[t]),
      .request_write_data   (bus_request_write_data[t]),
      .acknowledge          (bus_acknowledge[t]),
      .busy                 (bus_busy[t]),
      .acknowledge_status   (bus_acknowledge_status[t]),
      .acknowledge_read_data(bus_acknowledge_read_data[t]),
      .access_valid         (access_valid[t]),
      .access_write         (access_write[t]),
      .access_address       (access_address[t]),
      .access_write_data    (access_write_data[t]),
      .access_done          (access_done[t]),
      .access_status        (access_status[t]),
      .access_read_data     (access_read_data[t])
    );
  end

  // reply_sent becomes the toggle that the oscillator block synchronizes.
  always @(posedge ethernet_clock) if (reply_sent === 1'b1) reply_toggle <= !reply_toggle;

  oscillator_registers oscillator_block (
    .clock             (oscillator_clock),
    .reset             (oscillator_reset),
    .access_valid      (access_valid[0]),
    .access_write      (access_write[0]),
    .access_address    (access_address[0]),
    .access_write_data (access_write_data[0]),
    .access_done       (access_done[0]),
    .access_status     (access_status[0]),
    .access_read_data  (access_read_data[0]),
    .bunch_present     (bunch_present),
    .lock_present      (lock_present),
    .running           (bunch_running),
    .clock_losses      (clock_losses),
    .reply_toggle      (reply_toggle),
    .access_cut        (access_cut[0]),
    .soft_reset_request(soft_reset_tag)
  );

  processing_registers processing_block (
    .clock             (processing_clock),
    .reset             (processing_reset),
    .access_valid      (access_valid[1]),
    .access_write      (access_write[1]),
    .access_address    (access_address[1]),
    .access_write_data (access_write_data[1]),
    .access_done       (access_done[1]),
    .access_status     (access_status[1]),
    .access_read_data  (access_read_data[1]),
    .host_write_enable (host_write_enable),
    .host_write_address(host_write_address),
    .host_write_data   (host_write_data),
    .host_write_refused(host_write_refused),
    .host_read_enable  (),
    .host_read_address (),
    .host_read_done    (1'b0),
    .host_read_data    (32'd0),
    .running           (core_running),
    .link_mask         (link_mask),
    .seed_threshold    (seed_view),
    .ht_threshold      (ht_view),
    .pileup_coefficient(pileup_view),
    .calibration       (calib_view),
    .grid_acquired     (grid_acquired),
    .grid_provisional  (grid_provisional),
    .grid_acquisitions (grid_acquisitions),
    .spy_armed         (spy_armed),
    .spy_frozen        (spy_frozen),
    .spy_first_event   (spy_first_event),
    .spy_arm_pulse     (spy_arm_pulse),
    .realign_pulse     (realign_pulse)
  );

  core_write_model core (
    .clock             (processing_clock),
    .reset             (processing_reset),
    .host_write_enable (host_write_enable),
    .host_write_address(host_write_address),
    .host_write_data   (host_write_data),
    .host_write_refused(host_write_refused),
    .running           (core_running),
    .link_mask         (link_mask)
  );

  // ADDRESS CLASSES
  typedef enum {
    CONSTANT, CLOCK_REGISTER, SOFT_RESET_TAG, ETHERNET_COUNTER, RUN_BIT, PARAMETER, OFFSET_ENTRY, ACTION_TAG,
    GRID_REGISTER, SPY_STATUS_REGISTER, STATUS_REGISTER, TABLE_ENTRY, LINK_COUNTER, SPY_WORD, NOTHING
  } class_t;

  function automatic class_t class_of(input logic [27:0] address);
    if (address <= 28'h1) return CONSTANT;
    if (address == CLOCK) return CLOCK_REGISTER;
    if (address == SOFT_RESET) return SOFT_RESET_TAG;
    if (address >= 28'h4 && address <= 28'h7) return ETHERNET_COUNTER;
    if (address == RUN) return RUN_BIT;
    if (address >= SEED_THR && address <= MASK_HIGH) return PARAMETER;
    if (address >= PILEUP && address <= 28'h2B) return PARAMETER;
    if (address >= CALIB && address <= 28'h3B) return PARAMETER;
    if (address >= OFFSET && address <= 28'h50) return OFFSET_ENTRY;
    if (address == REALIGN || address == SPY_ARM) return ACTION_TAG;
    if (address == GRID) return GRID_REGISTER;
    if (address == SPY_STATUS) return SPY_STATUS_REGISTER;
    if (address >= LINK_STATUS && address <= 28'h123) return STATUS_REGISTER;
    if (address >= LINK_COUNTERS && address <= 28'h28F) return LINK_COUNTER;
    if (address >= COSINE && address <= 28'h11AF) return TABLE_ENTRY;
    if (address >= SINE && address <= 28'h13AF) return TABLE_ENTRY;
    if (address >= RANK && address <= 28'h6FFF) return TABLE_ENTRY;
    if (address >= SPY && address <= 28'h13FFF) return SPY_WORD;
    return NOTHING;
  endfunction

  function automatic logic [31:0] field_mask(input logic [27:0] address);
    case (class_of(address))
      RUN_BIT:        return 32'h1;
      SOFT_RESET_TAG: return 32'hFF;
      OFFSET_ENTRY:   return 32'h8000_01FF;
      ACTION_TAG:     return address == REALIGN ? 32'h3FFF : 32'hFF;
      TABLE_ENTRY:    return address >= RANK ? 32'h3F : 32'h3FFFF;
      PARAMETER: begin
        if (address == SEED_THR || address == HT_THR) return 32'h3FF;
        if (address == MASK_LOW) return 32'hFFFF_FFFF;
        if (address == MASK_HIGH) return 32'hF;
        return 32'hFFFF;
      end
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Domain behind an address: 0 oscillator, 1 processing, 2 none (local or spy)
  function automatic int target_of(input logic [27:0] address);
    case (class_of(address))
      CLOCK_REGISTER, SOFT_RESET_TAG:       return 0;
      CONSTANT, ETHERNET_COUNTER, SPY_WORD: return 2;
      default:                              return 1;
    endcase
  endfunction

  function automatic bit local_address(input logic [27:0] address);
    return class_of(address) inside {CONSTANT, ETHERNET_COUNTER};
  endfunction

  // REGISTER MODEL
  // What the registers must hold, with every domain running.
  logic        model_run = 1'b1;
  logic [31:0] model_value [logic [27:0]];
  logic [7:0]  model_soft_tag = 8'h00;
  logic [7:0]  model_spy_tag = 8'h00;
  logic [13:0] model_realign = 14'h0;

  initial begin
    model_value[SEED_THR] = 32'd1;
    model_value[HT_THR] = 32'd10;
    model_value[MASK_LOW] = 32'd0;
    model_value[MASK_HIGH] = 32'd0;
    for (int k = 0; k < 12; k++) begin
      model_value[PILEUP + 28'(k)] = 32'd1820;
      model_value[CALIB + 28'(k)] = 32'd4096;
    end
  end

  function automatic logic [31:0] clock_word();
    return {clock_losses, 13'h0, bunch_running, lock_present, bunch_present};
  endfunction

  function automatic logic [31:0] counter_word(input logic [27:0] address);
    case (address)
      28'h4:   return {counter_value[0], counter_value[7]};
      28'h5:   return {counter_value[1], counter_value[2]};
      28'h6:   return {counter_value[3], counter_value[4]};
      default: return {counter_value[5], counter_value[6]};
    endcase
  endfunction

  function automatic int tag_distance(input logic [7:0] tag, input logic [7:0] last);
    return int'(8'(tag - last));
  endfunction

  // Expected result of one operation, and the model after it
  function automatic expect_t model_step(input operation_t operation);
    logic [27:0] address = operation.address;
    class_t      kind = class_of(address);
    if (operation.opcode == READ) begin
      case (kind)
        CONSTANT:         return read_value(address == 0 ? IDENTITY : BUILD);
        CLOCK_REGISTER:   return read_value(clock_word());
        SOFT_RESET_TAG:   return read_value({24'h0, model_soft_tag});
        ETHERNET_COUNTER: return read_value(counter_word(address));
        RUN_BIT:          return read_value({31'h0, model_run});
        PARAMETER:        return read_value(model_value[address] & field_mask(address));
        OFFSET_ENTRY: begin
          // A read port for the offsets may come later, so status 1 with zero data is allowed.
          automatic expect_t result = either(read_value(model_value.exists(address) ? model_value[address] : 32'h0),
                                             NO_REGISTER);
          result.mask = model_value.exists(address) ? field_mask(address) : 32'h8000_0000;
          return result;
        end
        ACTION_TAG:       return read_value(address == REALIGN ? {18'h0, model_realign} : {24'h0, model_spy_tag});
        GRID_REGISTER:    return read_value({grid_acquisitions, 14'h0, grid_provisional, grid_acquired});
        SPY_STATUS_REGISTER:
                          return read_value({4'h0, spy_first_event, 14'h0, spy_frozen, spy_armed});
        STATUS_REGISTER,
        TABLE_ENTRY,
        LINK_COUNTER:     return zero_result(NO_REGISTER);
        SPY_WORD:         return zero_result(SPY_NOT_FROZEN);
        default:          return status_only(NO_REGISTER);
      endcase
    end else begin
      automatic expect_t result;
      case (kind)
        CONSTANT, CLOCK_REGISTER, ETHERNET_COUNTER, GRID_REGISTER, SPY_STATUS_REGISTER, STATUS_REGISTER:
          result = status_only(READ_ONLY);
        LINK_COUNTER:
          result = either(status_only(READ_ONLY), NO_REGISTER);
        SPY_WORD:
          result = either(status_only(READ_ONLY), SPY_NOT_FROZEN);
        SOFT_RESET_TAG: begin
          automatic int distance = tag_distance(operation.data[7:0], model_soft_tag);
          result = status_only(distance >= 128 ? OLDER_TAG : DONE);
          if (distance >= 1 && distance <= 127) model_soft_tag = operation.data[7:0];
        end
        ACTION_TAG: begin
          automatic logic [7:0] last = address == REALIGN ? model_realign[7:0] : model_spy_tag;
          automatic int distance = tag_distance(operation.data[7:0], last);
          result = status_only(distance >= 128 ? OLDER_TAG : DONE);
          if (distance >= 1 && distance <= 127) begin
            if (address == REALIGN) model_realign = operation.data[13:0];
            else model_spy_tag = operation.data[7:0];
          end
        end
        RUN_BIT: begin
          result = status_only(DONE);
          model_run = operation.data[0];
        end
        PARAMETER, OFFSET_ENTRY, TABLE_ENTRY: begin
          result = status_only(model_run ? RUNNING : DONE);
          if (!model_run) model_value[address] = operation.data & field_mask(address);
        end
        default:
          result = status_only(NO_REGISTER);
      endcase
      result.zero_data = 1'b1;
      return result;
    end
  endfunction

  // NETWORK LAYER AND ENGINE BUS WATCH
  // One block for the whole Ethernet side, so that the order of its steps
  // within a cycle is fixed.
  typedef struct {
    int          id;
    octets_t     bytes;
    operations_t operations;
    bit          well_formed;
    bit          hold_until_ready;              // the offer waits for request_ready instead of being dropped
  } offer_t;

  typedef struct {
    octets_t bytes;
    int      length;
    realtime done_at;
    int      done_cycle;
  } reply_t;

  typedef struct {
    bit          write;
    logic [27:0] address;
    logic [31:0] data;
    int          start_cycle;
    int          done_cycle;
    logic [2:0]  status;
    logic [31:0] read_data;
    bit          taken;
  } bus_access_t;

  offer_t      offers [$];
  int          offer_outcome [int];             // 1 accepted, 2 dropped, 3 cut by a reset
  int          next_offer_id = 1;
  int          ethernet_cycle = 0;
  offer_t      current;
  bit          delivering = 1'b0;
  int          byte_index = 0;
  int          accepted_count = 0;
  int          dropped_count = 0;
  int          last_byte_cycle = -1;
  operations_t recent_operations [$];           // of the last three accepted requests

  reply_t      replies [$];
  int          replies_received = 0;
  int          reply_state = 0;                 // 0 idle, 1 header, 2 payload, 3 pad and FCS
  int          reply_countdown = 0;
  reply_t      reply_open;

  bus_access_t bus_accesses [$];
  bus_access_t bus_current;
  bit          bus_open = 1'b0;
  int          bus_starts = 0;
  int          bus_dones = 0;
  operations_t bus_plan;                        // operations of the request in hand
  int          bus_position = 0;

  bit          busy_required = 1'b0;            // request_ready must stay low
  bit          reply_done_seen = 1'b0;
  bit          request_took_soft = 1'b0;
  bit          soft_tag_in_hand = 1'b0;
  int          ready_due = -1;                  // cycle by which request_ready must be high again
  int          reply_sent_due = -1;
  int          reply_sents = 0;
  int          reset_window_end = -1;           // reply_sent is allowed up to this cycle after an Ethernet reset
  realtime     reply_done_times [$];
  int          plant_count = 0;

  initial begin
    declare_check("reply_format");
    declare_check("status");
    declare_check("read_data");
    declare_check("unexpected_reply");
    declare_check("missing_reply");
    declare_check("reply_protocol");
    declare_check("ready");
    declare_check("bus_protocol");
    declare_check("bus_order");
    declare_check("soft_reset_order");
    declare_check("target_access");
    declare_check("target_done");
    declare_check("pulses");
    declare_check("time_out");
    declare_check("quiet");
    declare_check("effect");
    declare_check("watchdog");
  end

  always @(posedge ethernet_clock) begin
    automatic bit was_delivering = delivering;
    ethernet_cycle++;
    reply_done <= 1'b0;

    if (ethernet_reset) begin
      // REQUEST CUT BY A RESET
      if (delivering) offer_outcome[current.id] = 3;
      delivering = 1'b0;
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      reply_state = 0;
      reply_read <= 1'b0;
      bus_open = 1'b0;
      busy_required = 1'b0;
      ready_due = -1;
      reply_sent_due = -1;
      if (soft_tag_in_hand) reset_window_end = ethernet_cycle + 8;
      if (reply_sent === 1'b1) begin
        if (!soft_tag_in_hand && ethernet_cycle > reset_window_end)
          check_failed("soft_reset_order", "reply_sent in an Ethernet reset with no taken tag in hand");
        soft_tag_in_hand = 1'b0;
        reply_sents++;
      end
    end else begin
      if (busy_required && request_ready !== 1'b0)
        check_failed("ready", $sformatf("request_ready %b while a request is in hand, %0d cycles after its last byte",
                                        request_ready, ethernet_cycle - last_byte_cycle));

      // REQUEST DELIVERY
      if (delivering && request_valid && request_ready === 1'b1) begin
        if (request_last) begin
          delivering = 1'b0;
          request_valid <= 1'b0;
          request_first <= 1'b0;
          request_last <= 1'b0;
          last_byte_cycle = ethernet_cycle;
          if (current.well_formed) begin
            busy_required = 1'b1;
            ready_due = -1;
          end else begin
            ready_due = ethernet_cycle + 200;
          end
        end else begin
          byte_index++;
          request_data <= current.bytes[byte_index];
          request_first <= 1'b0;
          request_last <= byte_index == current.bytes.size() - 1;
        end
      end

      // ARRIVAL
      // A request that finds request_ready low is dropped, as udp_endpoint does.
      if (!was_delivering && !delivering && offers.size() > 0) begin
        if (request_ready === 1'b1) begin
          current = offers.pop_front();
          offer_outcome[current.id] = 1;
          accepted_count++;
          delivering = 1'b1;
          byte_index = 0;
          request_valid <= 1'b1;
          request_first <= 1'b1;
          request_last <= current.bytes.size() == 1;
          request_data <= current.bytes[0];
          request_length <= 16'(current.bytes.size());
          bus_plan = current.operations;
          bus_position = 0;
          request_took_soft = 1'b0;
          reply_done_seen = 1'b0;
          recent_operations.push_back(current.operations);
          if (recent_operations.size() > 3) void'(recent_operations.pop_front());
        end else if (!offers[0].hold_until_ready) begin
          offer_outcome[offers[0].id] = 2;
          dropped_count++;
          void'(offers.pop_front());
        end
      end

      // READY RULE
      // From the last byte of a well-formed request until the engine has
      // sampled its reply_done, and after a newly taken soft-reset tag until
      // it has sampled soft_reset_active high.
      if (reply_done) reply_done_seen = 1'b1;
      if (busy_required && reply_done_seen && (!request_took_soft || soft_reset_active === 1'b1)) begin
        busy_required = 1'b0;
        ready_due = ethernet_cycle + 100;
      end
      if (ready_due >= 0 && request_ready === 1'b1) ready_due = -1;
      if (ready_due >= 0 && ethernet_cycle > ready_due) begin
        check_failed("ready", "request_ready still low 100 cycles after the request ended");
        ready_due = -1;
      end

      // REPLY
      if (reply_start === 1'b1) begin
        if (reply_state != 0) begin
          check_failed("reply_protocol", "reply_start while a reply is open");
        end else begin
          reply_open.bytes = {};
          reply_open.length = int'(reply_length);
          reply_countdown = random_range(2, 60);
          reply_state = 1;
        end
      end
      case (reply_state)
        1: begin
          if (reply_countdown > 0) reply_countdown--;
          else if (reply_open.length == 0) begin
            reply_countdown = 4;
            reply_state = 3;
          end else begin
            reply_read <= 1'b1;
            reply_state = 2;
          end
        end
        2: begin
          if (reply_read) begin
            reply_open.bytes.push_back(reply_data);
            if (reply_open.bytes.size() == reply_open.length) begin
              reply_read <= 1'b0;
              reply_countdown = random_range(4, 12);
              reply_state = 3;
            end
          end
        end
        3: begin
          if (reply_countdown > 0) reply_countdown--;
          else begin
            reply_done <= 1'b1;
            reply_open.done_at = $realtime;
            reply_open.done_cycle = ethernet_cycle + 1;
            replies.push_back(reply_open);
            replies_received++;
            reply_done_times.push_back($realtime);
            reply_state = 0;
          end
        end
        default: ;
      endcase
      if (reply_done && soft_tag_in_hand) reply_sent_due = ethernet_cycle + 16;

      // ENGINE BUS
      if (bus_start === 1'b1) begin
        automatic int found = -1;
        if (bus_open) check_failed("bus_protocol", "bus_start while an access is open");
        bus_open = 1'b1;
        bus_starts++;
        bus_current.write = bus_write;
        bus_current.address = bus_address;
        bus_current.data = bus_write_data;
        bus_current.start_cycle = ethernet_cycle;
        bus_current.done_cycle = -1;
        if (local_address(bus_address))
          check_failed("bus_order", $sformatf("local register %05x sent to the bus", bus_address));
        for (int k = bus_position; k < bus_plan.size() && found < 0; k++)
          if (bus_plan[k].address == bus_address && (bus_plan[k].opcode == WRITE) == bus_write &&
              (!bus_write || bus_plan[k].data == bus_write_data))
            found = k;
        if (found < 0)
          check_failed("bus_order", $sformatf("bus access %s %05x = %08x is not the next operation of the request",
                                              bus_write ? "write" : "read", bus_address, bus_write_data));
        else bus_position = found + 1;
      end else if (bus_open) begin
        if (bus_write !== bus_current.write || bus_address !== bus_current.address ||
            (bus_current.write && bus_write_data !== bus_current.data))
          check_failed("bus_protocol", $sformatf("bus address or data changed in an access, %05x to %05x",
                                                 bus_current.address, bus_address));
      end
      if (bus_done === 1'b1) begin
        if (!bus_open) begin
          check_failed("bus_protocol", "bus_done with no access open");
        end else begin
          bus_current.done_cycle = ethernet_cycle;
          bus_current.status = bus_status;
          bus_current.read_data = bus_read_data;
          bus_current.taken = soft_reset_taken === 1'b1;
          bus_accesses.push_back(bus_current);
          if (bus_accesses.size() > 200) void'(bus_accesses.pop_front());
          bus_dones++;
          bus_open = 1'b0;
        end
        if (soft_reset_taken === 1'b1) begin
          soft_tag_in_hand = 1'b1;
          request_took_soft = 1'b1;
        end
      end else if (soft_reset_taken === 1'b1) begin
        check_failed("bus_protocol", "soft_reset_taken without bus_done");
      end

      // REPLY SENT
      if (reply_sent === 1'b1) begin
        reply_sents++;
        if (ethernet_cycle <= reset_window_end) begin
          // the pulse of an Ethernet reset with a taken tag
        end else if (!soft_tag_in_hand) begin
          check_failed("soft_reset_order", "reply_sent with no newly taken soft-reset tag in hand");
        end else if (!reply_done_seen) begin
          check_failed("soft_reset_order", "reply_sent before the reply's reply_done");
        end
        soft_tag_in_hand = 1'b0;
        reply_sent_due = -1;
      end
      if (reply_sent_due >= 0 && ethernet_cycle > reply_sent_due) begin
        check_failed("soft_reset_order", "no reply_sent within 16 cycles of the reply_done of a soft-reset request");
        reply_sent_due = -1;
      end
      if (reset_window_end >= 0 && ethernet_cycle == reset_window_end && soft_tag_in_hand) begin
        check_failed("soft_reset_order", "no reply_sent on an Ethernet reset with a taken soft-reset tag in hand");
        soft_tag_in_hand = 1'b0;
      end
    end
  end

  // TARGET WATCH
  // A target must answer one access at a time, within 16 of its cycles, and
  // writes reach it at least two of its cycles apart. A table read with no
  // core behind the processing registers waits 48 cycles for its status 1.
  typedef struct {
    realtime     at;
    bit          write;
    logic [27:0] address;
    logic [31:0] data;
    logic [2:0]  status;
    logic [31:0] read_data;
  } target_access_t;

  function automatic bit table_address(input logic [27:0] address);
    return address >= 28'h01000 && address <= 28'h013AF || address >= 28'h04000 && address <= 28'h06FFF;
  endfunction

  target_access_t target_accesses [2][$];
  target_access_t target_starts [2][$];         // at access_valid, kept for the tests
  int             target_counts [2] = '{0, 0};
  int             target_start_counts [2] = '{0, 0};

  function automatic void starts_since(input int target, input int mark, ref target_access_t result[$]);
    int count = target_start_counts[target] - mark;
    int size = target_starts[target].size();
    result = {};
    for (int k = size - count; k < size; k++) if (k >= 0) result.push_back(target_starts[target][k]);
  endfunction

  function automatic void match_recent(input int target, input logic write, input logic [27:0] address,
                                       input logic [31:0] data);
    bit found = 1'b0;
    foreach (recent_operations[r])
      foreach (recent_operations[r][k])
        if (recent_operations[r][k].address == address && (recent_operations[r][k].opcode == WRITE) == write &&
            (!write || recent_operations[r][k].data == data))
          found = 1'b1;
    if (!found)
      check_failed("target_access", $sformatf("%s target takes %s %05x = %08x, which no recent request holds",
                                              target == 0 ? "oscillator" : "processing", write ? "write" : "read",
                                              address, data));
  endfunction

  for (genvar t = 0; t < 2; t++) begin : watch
    logic target_clock;
    logic target_reset;
    int   cycle = 0;
    int   open_cycle = -1;
    int   last_write = -100;
    target_access_t pending;

    assign target_clock = t == 0 ? oscillator_clock : processing_clock;
    assign target_reset = t == 0 ? oscillator_reset : processing_reset;

    always @(posedge target_clock) begin
      cycle++;
      if (target_reset) begin
        open_cycle = -1;
      end else begin
        if (access_valid[t] === 1'b1) begin
          if (open_cycle >= 0) check_failed("target_done", "access_valid while an access is open");
          open_cycle = cycle;
          pending.at = $realtime;
          pending.write = access_write[t];
          pending.address = access_address[t];
          pending.data = access_write_data[t];
          target_starts[t].push_back(pending);
          target_start_counts[t]++;
          if (target_starts[t].size() > 400) void'(target_starts[t].pop_front());
          match_recent(t, access_write[t], access_address[t], access_write_data[t]);
          if (t == 0 && target_of(access_address[t]) != 0 || t == 1 && target_of(access_address[t]) != 1)
            check_failed("target_access", $sformatf("address %05x reaches the wrong target", access_address[t]));
          if (access_write[t]) begin
            if (cycle - last_write < 2)
              check_failed("write_spacing", $sformatf("target writes %0d cycle apart", cycle - last_write));
            last_write = cycle;
          end
        end
        if (access_done[t] === 1'b1) begin
          if (open_cycle < 0) begin
            check_failed("target_done", "access_done with no access open");
          end else begin
            pending.status = access_status[t];
            pending.read_data = access_read_data[t];
            target_accesses[t].push_back(pending);
            if (target_accesses[t].size() > 400) void'(target_accesses[t].pop_front());
            target_counts[t]++;
          end
          open_cycle = -1;
        end
        if (open_cycle >= 0 && cycle - open_cycle > (t == 1 && table_address(pending.address) ? 52 : 16)) begin
          check_failed("target_done", $sformatf("no access_done %0d cycles after access_valid", cycle - open_cycle));
          open_cycle = -1;
        end
      end
    end
  end

  // QUIET TIME
  // Request and acknowledge, sampled raw on the Ethernet clock, must both
  // have been low for 16 cycles before a request rises. The master sees
  // the acknowledge two cycles late, so this never fails a correct master.
  int   quiet_cycles [2] = '{16, 16};
  int   quiet_shortest [2] = '{1000, 1000};
  logic request_before [2] = '{1'b0, 1'b0};

  always @(posedge ethernet_clock) begin
    for (int t = 0; t < 2; t++) begin
      if (bus_request[t] === 1'b1 && request_before[t] !== 1'b1) begin
        if (quiet_cycles[t] < 16)
          check_failed("quiet", $sformatf("%s master raises its request after %0d quiet cycles",
                                          t == 0 ? "oscillator" : "processing", quiet_cycles[t]));
        if (quiet_cycles[t] < quiet_shortest[t]) quiet_shortest[t] = quiet_cycles[t];
      end
      if (bus_request[t] !== 1'b0 || bus_acknowledge[t] !== 1'b0) quiet_cycles[t] = 0;
      else if (quiet_cycles[t] < 1000) quiet_cycles[t]++;
      request_before[t] = bus_request[t];
    end
  end

  // ACTION PULSES
  int        spy_arm_pulses = 0;
  int        realign_pulses [36];
  bit        watch_spy_last = 1'b0;
  bit [35:0] watch_realign_last = '0;

  initial foreach (realign_pulses[k]) realign_pulses[k] = 0;

  always @(posedge processing_clock) begin
    automatic logic       spy_now = spy_arm_pulse;
    automatic logic [35:0] realign_now = realign_pulse;
    if (processing_reset) begin
      watch_spy_last = 1'b0;
      watch_realign_last = '0;
    end else begin
      if (spy_now === 1'b1) begin
        if (watch_spy_last) check_failed("pulses", "spy_arm_pulse longer than one cycle");
        else spy_arm_pulses++;
      end
      for (int k = 0; k < 36; k++)
        if (realign_now[k] === 1'b1) begin
          if (watch_realign_last[k]) check_failed("pulses", $sformatf("realign_pulse[%0d] longer than one cycle", k));
          else realign_pulses[k]++;
        end
      if ($countones(realign_now) > 1) check_failed("pulses", "two links realigned at once");
      watch_spy_last = spy_now === 1'b1;
      for (int k = 0; k < 36; k++) watch_realign_last[k] = realign_now[k] === 1'b1;
    end
  end

  // TIME
  task automatic ethernet_cycles(input int count);
    repeat (count) @(posedge ethernet_clock);
  endtask

  task automatic processing_cycles(input int count);
    repeat (count) @(posedge processing_clock);
  endtask

  task automatic oscillator_cycles(input int count);
    repeat (count) @(posedge oscillator_clock);
  endtask

  task automatic wait_running();
    fork
      wait (bunch_running === 1'b1 && processing_reset === 1'b0);
      begin
        #(200us);
        check_failed("watchdog", "bunch domains not running after 200 us");
      end
    join_any
    disable fork;
    ethernet_cycles(8);
  endtask

  task automatic wait_ready();
    fork
      begin
        @(posedge ethernet_clock);
        while (request_ready !== 1'b1 || delivering || offers.size() > 0) @(posedge ethernet_clock);
      end
      begin
        #(300us);
        check_failed("watchdog", "request_ready not high after 300 us");
      end
    join_any
    disable fork;
  endtask

  // RESET CONTROL
  realtime reset_time = 0;

  task automatic ethernet_reset_pulse(input int cycles);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b1;
    reset_time = $realtime;
    ethernet_cycles(cycles);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b0;
  endtask

  task automatic stop_processing_clock();
    @(posedge processing_clock);
    processing_clock_enable = 1'b0;
  endtask

  // A stopped processing clock is restarted under the bunch-domain reset, as the card does it.
  task automatic restore_bunch_domains();
    monitor.hold = 1'b1;
    wait (bunch_reset === 1'b1);
    processing_clock_enable = 1'b1;
    monitor.bunch_alive = 1'b1;
    monitor.pll_lock = 1'b1;
    oscillator_cycles(4);
    monitor.hold = 1'b0;
    wait_running();
  endtask

  // REQUESTS
  logic [15:0] sequence_number = 16'h0100;

  function automatic logic [15:0] next_sequence();
    sequence_number++;
    return sequence_number;
  endfunction

  task automatic offer(input octets_t bytes, input operations_t operations, input bit well_formed,
                       input bit hold_until_ready, output int id);
    offer_t item;
    item.id = next_offer_id++;
    item.bytes = bytes;
    item.operations = operations;
    item.well_formed = well_formed;
    item.hold_until_ready = hold_until_ready;
    id = item.id;
    offer_outcome[id] = 0;
    offers.push_back(item);
  endtask

  task automatic wait_outcome(input int id);
    while (offer_outcome[id] == 0) @(posedge ethernet_clock);
  endtask

  function automatic bit plant_now(input string check);
    if (plant != check || plant_count > 0) return 1'b0;
    plant_count++;
    $display("NOTE planted fault for check %s at %.1f ns", check, $realtime);
    return 1'b1;
  endfunction

  function automatic int total_realign_pulses();
    int total = 0;
    foreach (realign_pulses[k]) total += realign_pulses[k];
    return total;
  endfunction

  // PLANTED FAULTS
  // A test asks for a forced design signal here, since a force inside the
  // test class is not supported by Verilator.
  event  fault_go;
  string fault_kind = "";

  task automatic apply_fault(input string kind);
    fault_kind = kind;
    -> fault_go;
    #1;
  endtask

  initial forever begin
    @(fault_go);
    case (fault_kind)
      "reply_start": begin
        force reply_start = 1'b1;
        @(negedge ethernet_clock);
        release reply_start;
      end
      "request_ready": begin
        force request_ready = 1'b1;
        @(negedge ethernet_clock);
        release request_ready;
      end
      "reply_sent": begin
        force reply_sent = 1'b1;
        @(negedge ethernet_clock);
        release reply_sent;
      end
      "bus_address": begin
        force bus_address = 28'h0_0FFF;
        @(negedge ethernet_clock);
        release bus_address;
      end
      "bus_start": begin
        force bus_start = 1'b1;
        force bus_address = 28'h0_0000;
        @(negedge ethernet_clock);
        release bus_start;
        release bus_address;
      end
      "bus_request": begin
        force bus_request[1] = 1'b1;
        @(negedge ethernet_clock);
        release bus_request[1];
      end
      "host_write_enable": begin
        force host_write_enable = 1'b1;
        @(negedge processing_clock);
        release host_write_enable;
      end
      "spy_arm_pulse": begin
        force spy_arm_pulse = 1'b1;
        repeat (2) @(negedge processing_clock);
        release spy_arm_pulse;
      end
      "access_done": begin
        force access_done[1] = 1'b0;
        repeat (20) @(negedge processing_clock);
        release access_done[1];
      end
      "access_valid": begin
        force access_valid[1] = 1'b1;
        force access_address[1] = 28'h0_0ABC;
        @(negedge processing_clock);
        release access_valid[1];
        release access_address[1];
      end
      default: $display("NOTE unknown fault %s", fault_kind);
    endcase
  end

  // TESTS
  // The tests are methods of a class, which Verilator compiles as functions
  // of their own instead of copying them into every call.
  class bench_tests;

    // Compares a reply with its request and the expected results
    function automatic void compare_reply(input reply_t reply, input octets_t request, input operations_t operations,
                                          input expects_t expects, ref int statuses[$], ref logic [31:0] data[$],
                                          input string label);
      int count = operations.size();
      statuses = {};
      data = {};
      if (plant_now("reply_format")) reply.bytes[3] ^= 8'h01;
      if (reply.length != 8 + 8 * count || reply.bytes.size() != 8 + 8 * count) begin
        check_failed("reply_format", $sformatf("%s: reply_length %0d, %0d bytes read, %0d operations", label,
                                               reply.length, reply.bytes.size(), count));
        return;
      end
      for (int k = 0; k < 8; k++)
        if (reply.bytes[k] !== request[k])
          check_failed("reply_format", $sformatf("%s: header byte %0d is %02x, request has %02x", label, k,
                                                 reply.bytes[k], request[k]));
      for (int k = 0; k < count; k++) begin
        automatic int          at = 8 + 8 * k;
        automatic int          status = int'(reply.bytes[at]);
        automatic logic [31:0] value = get32(reply.bytes, at + 4);
        automatic expect_t     wanted = expects[k];
        automatic string       what = $sformatf("%s: operation %0d (%s)", label, k, operation_text(operations[k]));
        statuses.push_back(status);
        data.push_back(value);
        if ({reply.bytes[at+1], reply.bytes[at+2], reply.bytes[at+3]} !== 24'h0)
          check_failed("reply_format", $sformatf("%s: bytes 1 to 3 of the result are %02x %02x %02x", what,
                                                 reply.bytes[at+1], reply.bytes[at+2], reply.bytes[at+3]));
        if (status > 7 || !wanted.allowed[status]) begin
          check_failed("status", $sformatf("%s: status %0d, expected %s", what, status, status_text(wanted.allowed)));
          continue;
        end
        if ((wanted.zero_data || operations[k].opcode == WRITE) && value !== 32'h0)
          check_failed("read_data", $sformatf("%s: data %08x with status %0d, expected zero", what, value, status));
        else if (status == DONE && wanted.check_data && (value & wanted.mask) !== (wanted.value & wanted.mask) &&
                 !(wanted.has_other && (value & wanted.mask) === (wanted.other & wanted.mask)))
          check_failed("read_data", $sformatf("%s: data %08x, expected %08x%s", what, value, wanted.value & wanted.mask,
                                              wanted.has_other ? $sformatf(" or %08x", wanted.other) : ""));
      end
    endfunction

    // Sends one request and checks its reply. With reply_expected clear, the
    // request must be dropped, and no reply may come.
    task automatic transact(input string label, input operations_t operations, input expects_t expects,
                            output int statuses[$], output logic [31:0] data[$],
                            input framing_t framing = well_formed(), input bit reply_expected = 1'b1,
                            input logic [15:0] sequence_in = 16'h0, input bit hold_until_ready = 1'b0);
      logic [15:0] number = sequence_in != 16'h0 ? sequence_in : next_sequence();
      octets_t     bytes = request_bytes(number, operations, framing);
      int          id;
      int          earlier = replies_received;
      realtime     limit = 40us + 4us * operations.size();
      bit          good = framing.magic == MAGIC && framing.zero == 16'h0 && framing.extra == 0 &&
                          (framing.count < 0 || framing.count == operations.size()) && operations.size() >= 1 &&
                          operations.size() <= 64;
      statuses = {};
      data = {};
      if (replies.size() > 0) begin
        check_failed("unexpected_reply", $sformatf("%s: %0d replies that no request asked for", label, replies.size()));
        replies = {};
      end
      // A request waits for request_ready like a host waits for the reply,
      // unless it is meant to be there in the first cycle after a reset.
      if (!hold_until_ready) begin
        fork
          begin
            @(posedge ethernet_clock);
            while (request_ready !== 1'b1 || delivering || offers.size() > 0) @(posedge ethernet_clock);
          end
          ethernet_cycles(300);
        join_any
        disable fork;
      end
      if (plant == "unexpected_reply" && good && plant_now("unexpected_reply")) reply_expected = 1'b0;
      if (plant == "missing_reply" && !good && plant_now("missing_reply")) reply_expected = 1'b1;
      offer(bytes, operations, good, hold_until_ready, id);
      wait_outcome(id);
      if (offer_outcome[id] != 1) begin
        if (reply_expected)
          check_failed("missing_reply", $sformatf("%s: request dropped at arrival, request_ready low", label));
        return;
      end
      fork
        wait (replies_received > earlier);
        #(limit);
      join_any
      disable fork;
      if (!reply_expected) begin
        ethernet_cycles(200);
        if (replies.size() > 0) begin
          check_failed("unexpected_reply", $sformatf("%s: reply to a request that must be dropped", label));
          replies = {};
        end
        return;
      end
      if (replies.size() == 0) begin
        check_failed("missing_reply", $sformatf("%s: no reply within %.0f us", label, limit / 1us));
        return;
      end
      compare_reply(replies.pop_front(), bytes, operations, expects, statuses, data, label);
    endtask

    // The same, with every result taken from the register model
    task automatic modelled(input string label, input operations_t operations, output int statuses[$],
                            output logic [31:0] data[$]);
      expects_t expects;
      foreach (operations[k]) expects.push_back(model_step(operations[k]));
      transact(label, operations, expects, statuses, data);
    endtask

    task automatic modelled_quiet(input string label, input operations_t operations);
      int          statuses [$];
      logic [31:0] data [$];
      modelled(label, operations, statuses, data);
    endtask

    task automatic expect_pulses(input string label, input int spy_before, input int spy_added,
                                 input int realign_link = -1, input int realign_before = 0, input int realign_added = 0);
      processing_cycles(8);
      if (spy_arm_pulses - spy_before != spy_added)
        check_failed("pulses", $sformatf("%s: %0d spy_arm pulses, expected %0d", label, spy_arm_pulses - spy_before,
                                         spy_added));
      if (realign_link >= 0 && realign_pulses[realign_link] - realign_before != realign_added)
        check_failed("pulses", $sformatf("%s: %0d realign pulses on link %0d, expected %0d", label,
                                         realign_pulses[realign_link] - realign_before, realign_link, realign_added));
    endtask

    `include "engine_tests.svh"

  endclass

  bench_tests tests;

  // SEQUENCE
  initial begin
    ethernet_cycles(2);
    oscillator_cycles(10);
    oscillator_reset = 1'b0;
    ethernet_cycles(20);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b0;
    wait_running();
    wait_ready();
    tests = new;
    tests.run_tests();
    ethernet_cycles(200);
    if (replies.size() > 0) check_failed("unexpected_reply", $sformatf("%0d replies at the end", replies.size()));
    if (plant != "" && plant_count == 0) $display("NOTE planted fault %s never applied", plant);
    $display("NOTE shortest quiet time before a request: oscillator %0d, processing %0d Ethernet cycles",
             quiet_shortest[0], quiet_shortest[1]);
    $display("%s", check_summary());
    $display("%0d requests accepted, %0d dropped at arrival, %0d bus accesses, %0d oscillator and %0d processing target accesses",
             accepted_count, dropped_count, bus_dones, target_counts[0], target_counts[1]);
    if (total_errors() == 0 && (plant == "" || plant_count > 0)) $display("PASS tb_request_engine");
    else $display("FAIL tb_request_engine");
    $finish;
  end

  initial begin
    #(limit_us * 1us);
    check_failed("watchdog", $sformatf("run longer than %.0f us", limit_us));
    $display("%s", check_summary());
    $display("FAIL tb_request_engine");
    $finish;
  end

endmodule
