// Self-checking top-level testbench of the jet-finder card, driven and checked at the pins.
`timescale 1ns/1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off REALCVT */
/* verilator lint_off INITIALDLY */
module tb_salado_jf_top;

// Recovery waits cut from 2**15 and 2**12 oscillator cycles to keep runs short
`ifndef TB_TOP_PARAMETERS
`define TB_TOP_PARAMETERS #(.STABLE_CYCLES(64), .LOCK_CYCLES(32), .PHY_RESET_CYCLES(16))
`endif

  // CONSTANTS
  localparam int LINKS = 36;
  localparam int OUTPUTS = 3;
  localparam int FRAME_BITS = 192;
  localparam int FRAME_WORDS = 16;
  localparam int ROW_WORDS = OUTPUTS * FRAME_WORDS;
  localparam int LATENCY_BITS = 576;
  localparam int REFERENCE_FIRST = 18;             // bank 3 links
  localparam int REFERENCE_LAST = 26;
  localparam logic [23:0] IDLE_PATTERN = 24'hE89176;
  localparam real BIT_NS = 25.0 / 12.0;
  localparam real BUNCH_HALF_NS = 12.5;
  localparam real TAP_NS = 0.025;
  localparam real SEARCH_TAP_NS = 64 * TAP_NS;     // tap after a reset
  localparam real PI = 3.14159265358979;
  localparam int MAX_LOSSES = 32;

  // PINS
  logic [LINKS-1:0] link_in = '0;
  wire [OUTPUTS-1:0] link_out;
  logic bunch_clk = 1'b0;
  logic osc_clk = 1'b0;
`ifdef TB_NO_HOST
  logic rgmii_rxc = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic rgmii_rx_ctl = 1'b0;
`else
  wire rgmii_rxc;
  wire [3:0] rgmii_rxd;
  wire rgmii_rx_ctl;
`endif
  wire rgmii_txc;
  wire [3:0] rgmii_txd;
  wire rgmii_tx_ctl;
  wire phy_mdc;
  wire phy_mdio;
  wire phy_reset_n;
  logic [3:0] slot_id = 4'hF;                      // straps pulled up

  pullup (phy_mdio);

  salado_jf_top `TB_TOP_PARAMETERS dut (
    .link_in(link_in),
    .link_out(link_out),
    .bunch_clk(bunch_clk),
    .osc_clk(osc_clk),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .slot_id(slot_id)
  );

  // OPTIONS
  string case_folder;
  string report_file = "";
  int unsigned seed = 1;
  real zone_ns = 0.150;
  real phase_margin_ns = 0.500;
  int free_phase = 0;
  real link_drift_ns = 0.0;
  real link_drift_period_us = 20.0;
  real osc_ppm = 0.0;
  real osc_drift_ppm = 0.0;
  real osc_drift_period_us = 50.0;
  real rxc_ppm = 0.0;
  real start_margin_ns = 2000.0;
  real startup_timeout_us = 400.0;
  real window_ns = 1.575;                          // W, header offset window [W, W + one bit)
  int latency_shift_bits = 0;
  int bad_word = 0;
  int plant_restart_frame = 0;
  int plant_cut_frame = 0;
  int late_reacquisition = 0;
  int model_care = 0;                              // compare after a re-acquisition as the model's care says
  int loss_at = -1;                                // event interval of the first loss
  int loss_count = 1;
  int loss_every = 100;
  real loss_ns = 3000.0;
  real recovery_max_us = 200.0;
  int reference_link = -1;
  int resume_after = 7;                            // events after the first frame of a recovery
  int gap_at = -1;                                 // stream interval after which the links fall silent
  int gap_intervals = 0;
  real offset_spread_ns = 0.020;                   // header offset may not move within a run
  int print_limit = 40;                            // error lines of each kind
  string host_writes_file = "";
  string moves_file = "";
  bit options_read = 1'b0;

  initial begin
    if (!$value$plusargs("CASE=%s", case_folder)) begin
      $display("top_tb: ERROR no +CASE=<folder>");
      $fatal(1);
    end
    void'($value$plusargs("REPORT=%s", report_file));
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("ZONE_PS=%f", zone_ns));
    void'($value$plusargs("PHASE_MARGIN_PS=%f", phase_margin_ns));
    void'($value$plusargs("FREE_PHASE=%d", free_phase));
    void'($value$plusargs("LINK_DRIFT_PS=%f", link_drift_ns));
    void'($value$plusargs("LINK_DRIFT_US=%f", link_drift_period_us));
    void'($value$plusargs("OSC_PPM=%f", osc_ppm));
    void'($value$plusargs("OSC_DRIFT_PPM=%f", osc_drift_ppm));
    void'($value$plusargs("OSC_DRIFT_US=%f", osc_drift_period_us));
    void'($value$plusargs("RXC_PPM=%f", rxc_ppm));
    void'($value$plusargs("START_MARGIN_NS=%f", start_margin_ns));
    void'($value$plusargs("STARTUP_TIMEOUT_US=%f", startup_timeout_us));
    void'($value$plusargs("WINDOW_PS=%f", window_ns));
    void'($value$plusargs("LATENCY_SHIFT_BITS=%d", latency_shift_bits));
    void'($value$plusargs("BAD_WORD=%d", bad_word));
    void'($value$plusargs("PLANT_RESTART_FRAME=%d", plant_restart_frame));
    void'($value$plusargs("PLANT_CUT_FRAME=%d", plant_cut_frame));
    void'($value$plusargs("LATE_REACQUISITION=%d", late_reacquisition));
    void'($value$plusargs("MODEL_CARE=%d", model_care));
    void'($value$plusargs("LOSS_AT=%d", loss_at));
    void'($value$plusargs("LOSS_COUNT=%d", loss_count));
    void'($value$plusargs("LOSS_EVERY=%d", loss_every));
    void'($value$plusargs("LOSS_NS=%f", loss_ns));
    void'($value$plusargs("RECOVERY_MAX_US=%f", recovery_max_us));
    void'($value$plusargs("REFERENCE_LINK=%d", reference_link));
    void'($value$plusargs("RESUME_AFTER=%d", resume_after));
    void'($value$plusargs("GAP_AT=%d", gap_at));
    void'($value$plusargs("GAP_INTERVALS=%d", gap_intervals));
    void'($value$plusargs("OFFSET_SPREAD_PS=%f", offset_spread_ns));
    void'($value$plusargs("PRINT_LIMIT=%d", print_limit));
    void'($value$plusargs("HOST_WRITES=%s", host_writes_file));
    void'($value$plusargs("MOVES=%s", moves_file));
    // Plusargs in picoseconds are read as reals and scaled here
    if ($test$plusargs("ZONE_PS=")) zone_ns = zone_ns / 1000.0;
    if ($test$plusargs("PHASE_MARGIN_PS=")) phase_margin_ns = phase_margin_ns / 1000.0;
    if ($test$plusargs("LINK_DRIFT_PS=")) link_drift_ns = link_drift_ns / 1000.0;
    if ($test$plusargs("WINDOW_PS=")) window_ns = window_ns / 1000.0;
    if ($test$plusargs("OFFSET_SPREAD_PS=")) offset_spread_ns = offset_spread_ns / 1000.0;
    if (loss_count > MAX_LOSSES) loss_count = MAX_LOSSES;
    read_host_options();
    options_read = 1'b1;
  end

  // RANDOM NUMBERS
  // One xorshift state per link and one for the set-up, so a seed gives the same run in
  // every simulator
  localparam int SETUP_STATE = LINKS;
  int unsigned random_state [LINKS + 1];

  function automatic int unsigned next_random(int slot);
    int unsigned state;
    state = random_state[slot];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[slot] = state;
    return state;
  endfunction

  function automatic real uniform(int slot);
    int unsigned value;
    value = next_random(slot);
    return real'(value) / 4294967296.0;
  endfunction

  function automatic real modulo(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  task automatic wait_until(real target_ns);
    if (target_ns > $realtime)
      #(target_ns - $realtime);
  endtask

  // CASE FILES
  int intervals = 0;
  logic [FRAME_BITS-1:0] stream [];              // [interval * LINKS + link], first bit in bit 191
  int rows = 0;
  int row_event [];
  int row_care [];
  int row_start_bit [];
  logic [11:0] row_word [];                      // [row * ROW_WORDS + link * FRAME_WORDS + word]

  task automatic skip_comment(int handle);
    int character;
    logic [8*4096-1:0] line;
    character = $fgetc(handle);
    if (character == "/")
      void'($fgets(line, handle));
    else
      void'($ungetc(character, handle));
  endtask

  // Loading queues are static because Icarus cannot size a queue local to a task
  logic [FRAME_BITS-1:0] buffer [$];
  int events [$];
  int cares [$];
  int starts [$];
  logic [11:0] words [$];

  task automatic load_case();
    int handle;
    int count;
    logic [FRAME_BITS-1:0] field;
    int event_index, care, start_bit;
    logic [11:0] word;

    handle = $fopen({case_folder, "/links.txt"}, "r");
    if (handle == 0) begin
      $display("top_tb: ERROR cannot open %s/links.txt", case_folder);
      $fatal(1);
    end
    skip_comment(handle);
    while ($fscanf(handle, "%h", field) == 1)
      buffer.push_back(field);
    if (!$feof(handle)) begin
      $display("top_tb: ERROR links.txt has text that is not hexadecimal after field %0d", buffer.size());
      $fatal(1);
    end
    $fclose(handle);
    if (buffer.size() == 0 || buffer.size() % LINKS != 0) begin
      $display("top_tb: ERROR links.txt holds %0d fields, not a multiple of %0d", buffer.size(), LINKS);
      $fatal(1);
    end
    intervals = buffer.size() / LINKS;
    stream = new[buffer.size()];
    for (int index = 0; index < buffer.size(); index++)
      stream[index] = buffer[index];

    handle = $fopen({case_folder, "/expected.txt"}, "r");
    if (handle == 0) begin
      $display("top_tb: ERROR cannot open %s/expected.txt", case_folder);
      $fatal(1);
    end
    skip_comment(handle);
    while ($fscanf(handle, "%d %d %d", event_index, care, start_bit) == 3) begin
      events.push_back(event_index);
      cares.push_back(care);
      starts.push_back(start_bit);
      for (int index = 0; index < ROW_WORDS; index++) begin
        count = $fscanf(handle, "%h", word);
        if (count != 1) begin
          $display("top_tb: ERROR expected.txt event %0d has fewer than %0d words", event_index, ROW_WORDS);
          $fatal(1);
        end
        words.push_back(word);
      end
    end
    if (!$feof(handle)) begin
      $display("top_tb: ERROR expected.txt cannot be read after event %0d", events.size() ? events[$] : -1);
      $fatal(1);
    end
    $fclose(handle);
    rows = events.size();
    if (rows == 0) begin
      $display("top_tb: ERROR expected.txt holds no event");
      $fatal(1);
    end
    row_event = new[rows];
    row_care = new[rows];
    row_start_bit = new[rows];
    row_word = new[rows * ROW_WORDS];
    for (int row = 0; row < rows; row++) begin
      row_event[row] = events[row];
      row_care[row] = cares[row];
      row_start_bit[row] = starts[row];
    end
    for (int index = 0; index < rows * ROW_WORDS; index++)
      row_word[index] = words[index];
  endtask

  // Host writes of the case, address and data in hexadecimal, one pair a line
  logic [19:0] host_write_address [$];
  logic [31:0] host_write_data [$];

  // Alternative expectations, for headers whose window decision the specification leaves open.
  // Each has the rows of expected.txt with other words, and the run must match one of them
  // (or expected.txt) on every compared frame.
  int alternatives = 0;
  logic [11:0] alternative_word [];              // [(alternative * rows + row) * ROW_WORDS + word]
  string alternative_path [$];
  string expected_name = "expected.txt";

  task automatic load_alternatives();
    string list;
    int start;
    int handle;
    int event_index, care, start_bit;
    logic [11:0] word;
    if (!$value$plusargs("ALTERNATIVES=%s", list))
      return;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ":") begin
        alternative_path.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    alternatives = alternative_path.size();
    alternative_word = new[alternatives * rows * ROW_WORDS];
    for (int alternative = 0; alternative < alternatives; alternative++) begin
      int row;
      handle = $fopen(alternative_path[alternative], "r");
      if (handle == 0) begin
        $display("top_tb: ERROR cannot open %s", alternative_path[alternative]);
        $fatal(1);
      end
      skip_comment(handle);
      row = 0;
      while ($fscanf(handle, "%d %d %d", event_index, care, start_bit) == 3) begin
        if (row >= rows || event_index != row_event[row] || start_bit != row_start_bit[row]) begin
          $display("top_tb: ERROR %s row %0d does not follow expected.txt", alternative_path[alternative], row);
          $fatal(1);
        end
        for (int index = 0; index < ROW_WORDS; index++) begin
          if ($fscanf(handle, "%h", word) != 1) begin
            $display("top_tb: ERROR %s event %0d has fewer than %0d words", alternative_path[alternative], event_index,
                     ROW_WORDS);
            $fatal(1);
          end
          alternative_word[(alternative * rows + row) * ROW_WORDS + index] = word;
        end
        row++;
      end
      if (!$feof(handle) || row != rows) begin
        $display("top_tb: ERROR %s holds %0d of %0d rows", alternative_path[alternative], row, rows);
        $fatal(1);
      end
      $fclose(handle);
    end
  endtask

  task automatic load_host_writes();
    int handle;
    logic [19:0] address;
    logic [31:0] data;
    if (host_writes_file == "")
      return;
    handle = $fopen(host_writes_file, "r");
    if (handle == 0) begin
      $display("top_tb: ERROR cannot open %s", host_writes_file);
      $fatal(1);
    end
    skip_comment(handle);
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      host_write_address.push_back(address);
      host_write_data.push_back(data);
    end
    if (!$feof(handle) || host_write_address.size() == 0) begin
      $display("top_tb: ERROR %s cannot be read after write %0d", host_writes_file, host_write_address.size());
      $fatal(1);
    end
    $fclose(handle);
  endtask

  // Reference link: the lowest bank 3 link whose first header lies on the first row's reference bit
  function automatic int find_reference_link();
    int reference_bit;
    int header;
    int earliest;
    int earliest_link;
    reference_bit = row_start_bit[0] - LATENCY_BITS - FRAME_BITS * row_event[0];
    earliest = intervals * FRAME_BITS;
    earliest_link = REFERENCE_FIRST;
    for (int link = REFERENCE_FIRST; link <= REFERENCE_LAST; link++) begin
      header = first_header(link);
      if (header == reference_bit)
        return link;
      if (header >= 0 && header < earliest) begin
        earliest = header;
        earliest_link = link;
      end
    end
    $display("top_tb: WARNING no bank 3 link starts on bit %0d, link %0d taken as the reference",
             reference_bit, earliest_link);
    return earliest_link;
  endfunction

  // The first idle pair ends the first frame
  function automatic int first_header(int link);
    for (int position = 0; position + 24 <= intervals * FRAME_BITS; position++)
      if (stream_window(link, position) == IDLE_PATTERN)
        return position - 168;
    return -1;
  endfunction

  function automatic logic stream_bit(int link, int position);
    logic [FRAME_BITS-1:0] field;
    if (position < 0 || position >= intervals * FRAME_BITS)
      return 1'b0;
    field = stream[(position / FRAME_BITS) * LINKS + link];
    return field[FRAME_BITS - 1 - position % FRAME_BITS];
  endfunction

  function automatic logic [23:0] stream_window(int link, int position);
    logic [23:0] value;
    for (int index = 0; index < 24; index++)
      value[23 - index] = stream_bit(link, position + index);
    return value;
  endfunction

  // HOST WRITES
  // Table loads that need no host traffic force the core's write port from here, in the
  // processing clock, before the streams start. Writes go every other cycle, because the
  // energy coefficient tables hold a write that meets a read for one cycle.
  logic host_enable = 1'b0;
  logic [19:0] host_address = '0;
  logic [31:0] host_data = '0;
  int host_writes = 0;
  int host_errors = 0;

  task automatic host_error(string message);
    host_errors++;
    if (host_errors <= print_limit)
      $display("top_tb: ERROR host write %0d (%05h <= %08h): %s", host_writes, host_address, host_data, message);
  endtask

  task write_parameters();
    real started_ns;
    if (host_write_address.size() == 0)
      return;
`ifdef TB_FLAT_DESIGN
    // Names inside the yosys elaboration are read_slang's best effort, so nothing is forced there
    host_error("host writes are not forced into the yosys elaboration");
    finish_run(1'b1);
`else
    while (dut.core.reset !== 1'b0 && $realtime < startup_timeout_us * 1000.0)
      #100.0;
    if (dut.core.reset !== 1'b0) begin
      host_error("the processing domain stays in reset");
      finish_run(1'b1);
    end
    started_ns = $realtime;
    force dut.core.host_write_enable = host_enable;
    force dut.core.host_write_address = host_address;
    force dut.core.host_write_data = host_data;
    for (int index = 0; index < host_write_address.size(); index++) begin
      @(negedge dut.core.clock);
      host_address = host_write_address[index];
      host_data = host_write_data[index];
      host_enable = 1'b1;
      @(negedge dut.core.clock);
      host_enable = 1'b0;
      host_writes++;
      if (dut.core.host_write_refused !== 1'b0)
        host_error("refused");
      if (dut.core.reset !== 1'b0)
        host_error("processing domain in reset");
      if (host_address == 20'h00010 && dut.core.running !== host_data[0])
        host_error("run bit not taken");
      if (host_address != 20'h00010 && dut.core.running !== 1'b0)
        host_error("table write while running");
    end
    @(negedge dut.core.clock);
    if (dut.core.running !== 1'b1)
      host_error("run bit clear after the last write");
    release dut.core.host_write_enable;
    release dut.core.host_write_address;
    release dut.core.host_write_data;
    $display("top_tb: %0d host writes from %0.3f to %0.3f ns, %0d errors", host_writes, started_ns, $realtime,
             host_errors);
`endif
  endtask

`ifndef TB_NO_HOST
`include "host_tests.sv"
`elsif TB_HOST_SMOKE
`include "host_smoke.sv"
`else
  bit host_mode = 1'b0;
  real host_budget_us = 0.0;
  real soft_reset_ns [$];
  function automatic bit in_soft_reset(real time_ns);
    return 1'b0;
  endfunction
  bit host_done = 1'b0;
  real host_done_ns = 0.0;
  function automatic void read_host_options();
  endfunction
  task automatic host_prepare(int host);
  endtask
  task automatic run_host_sequence();
  endtask
  function automatic bit plant(string check);
    return 1'b0;
  endfunction
  function automatic void host_check_failed(string check, string message);
  endfunction
  function automatic void judge_arrivals();
  endfunction
  function automatic int host_check_errors();
    return 0;
  endfunction
  function automatic void report_host_checks();
  endfunction
  function automatic int host_planted();
    return 0;
  endfunction
  function automatic int planted_fired();
    return 0;
  endfunction
`endif

  // CLOCKS
  real stream_start_ns = -1.0;                   // bit 0 of every stream, on a bunch rising edge
  real loss_start_ns [MAX_LOSSES];
  real loss_end_ns [MAX_LOSSES];
  int losses = 0;

  function automatic bit in_loss(real time_ns);
    for (int index = 0; index < losses; index++)
      if (time_ns >= loss_start_ns[index] && time_ns < loss_end_ns[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // The stopped clock rests low and returns on the same edge grid, as a fanout fault would
  initial begin : bunch_clock
    longint half;
    half = 1;
    forever begin
      wait_until(half * BUNCH_HALF_NS);
      bunch_clk = in_loss(half * BUNCH_HALF_NS) ? 1'b0 : half[0];
      half = half + 1;
    end
  end

  // The oscillator rests low from osc_stop_ns for its length, which costs the Ethernet PLL its lock
  real osc_stop_ns = -1.0;
  real osc_stop_length_ns = 0.0;

  initial begin : oscillator
    real now_ns;
    real ppm;
    wait (options_read);
    now_ns = 3.7;
    forever begin
      ppm = osc_ppm + osc_drift_ppm * $sin(2.0 * PI * now_ns / (osc_drift_period_us * 1000.0));
      now_ns = now_ns + 20.0 / (1.0 + ppm * 1.0e-6);
      wait_until(now_ns);
      if (osc_stop_ns >= 0.0 && now_ns >= osc_stop_ns && now_ns < osc_stop_ns + osc_stop_length_ns)
        osc_clk = 1'b0;
      else
        osc_clk = !osc_clk;
    end
  end

`ifdef TB_NO_HOST
  initial begin : rgmii_receive_clock
    real now_ns;
    wait (options_read);
    now_ns = 1.1;
    forever begin
      now_ns = now_ns + 4.0 / (1.0 + rxc_ppm * 1.0e-6);
      wait_until(now_ns);
      rgmii_rxc = !rgmii_rxc;
    end
  end
`endif

  // OUTPUT GRID AND LINK PHASES
  // Search runs at tap 64 only, and the model expects it to find the first idle words. Each
  // link's phase is therefore drawn so that the tap-64 sample, placed from the phase of the
  // output edges, lies at least the margin away from a transition. The phases spread around
  // one centre without wrapping, so the model's whole-bit skews hold on the card.
  real grid_phase_ns = 0.0;
  real link_phase_ns [LINKS];
  real drift_phase [LINKS];
  real drift_amplitude_ns [LINKS];
  event stream_go;
  real first_activity_ns = -1.0;
  int activity_edges = 0;

  initial begin : startup
    real spread;
    real centre_phase;
    real stream_start;
    wait (options_read);
    load_host_writes();
    load_case();
    load_alternatives();
    load_moves();
    if (reference_link < 0)
      reference_link = find_reference_link();

    while (activity_edges < 40 && $realtime < startup_timeout_us * 1000.0)
      #100.0;
    if (activity_edges < 40) begin
      $display("top_tb: ERROR no output activity within %0.1f us of power-on", startup_timeout_us);
      finish_run(1'b1);
    end
    if (host_mode)
      host_prepare(1);
    else
      write_parameters();

    random_state[SETUP_STATE] = seed * 2654435761 + 12345;
    if (random_state[SETUP_STATE] == 0) random_state[SETUP_STATE] = 1;
    for (int index = 0; index < 8; index++) void'(next_random(SETUP_STATE));
    centre_phase = modulo(grid_phase_ns - SEARCH_TAP_NS - BIT_NS / 2.0, BIT_NS);
    spread = BIT_NS / 2.0 - phase_margin_ns;
    if (spread < 0.0) spread = 0.0;
    for (int link = 0; link < LINKS; link++) begin
      if (free_phase != 0)
        link_phase_ns[link] = uniform(SETUP_STATE) * BIT_NS;
      else
        link_phase_ns[link] = centre_phase - (2.0 * uniform(SETUP_STATE) - 1.0) * spread;
      drift_phase[link] = 2.0 * PI * uniform(SETUP_STATE);
      drift_amplitude_ns[link] = link_drift_ns * (0.5 + 0.5 * uniform(SETUP_STATE));
      random_state[link] = next_random(SETUP_STATE) | 1;
    end

    stream_start = $ceil(($realtime + start_margin_ns - BUNCH_HALF_NS) / 25.0) * 25.0 + BUNCH_HALF_NS;
    stream_start_ns = stream_start;
    for (int index = 0; index < loss_count && loss_at >= 0; index++) begin
      loss_start_ns[index] = $floor((stream_start + (loss_at + index * loss_every) * FRAME_BITS * BIT_NS) / 25.0)
                             * 25.0 + 3.0;
      loss_end_ns[index] = loss_start_ns[index] + loss_ns;
      losses = index + 1;
    end

    $display("top_tb: case %s, seed %0d, %0d intervals, %0d expected events", case_folder, seed, intervals, rows);
    $display("top_tb: outputs active at %0.3f ns, output grid phase %0.0f ps", first_activity_ns,
             grid_phase_ns * 1000.0);
    $display("top_tb: stream start %0.3f ns, reference link %0d, phase %0.0f ps", stream_start_ns,
             reference_link, link_phase_ns[reference_link] * 1000.0);
    if ($test$plusargs("SHOW_PHASES"))
      for (int link = 0; link < LINKS; link++)
        $display("top_tb: link %0d phase %0.0f ps, drift %0.0f ps", link, link_phase_ns[link] * 1000.0,
                 drift_amplitude_ns[link] * 1000.0);
    for (int index = 0; index < losses; index++)
      $display("top_tb: bunch clock lost from %0.3f to %0.3f ns", loss_start_ns[index], loss_end_ns[index]);
    if ($test$plusargs("SHOW_GRID"))
      for (int row = 0; row < rows; row++)
        $display("top_tb: event %0d care %0d, reference header at %0.3f ns", row_event[row], row_care[row],
                 expected_start_ns(row) - LATENCY_BITS * BIT_NS);
    -> stream_go;
    if (host_mode)
      fork
        run_host_sequence();
      join_none
  end

  // The links fall silent for a whole number of intervals from GAP_AT on, and the case resumes
  // after the gap, so that a long recovery needs no frames in its case
  function automatic int gap_bits(int position);
    return gap_at >= 0 && position >= gap_at * FRAME_BITS ? gap_intervals * FRAME_BITS : 0;
  endfunction

  // Phase moves of single links, each a linear ramp over a span of bits
  int move_link [$];
  int move_from [$];
  int move_length [$];
  real move_ns [$];

  task automatic load_moves();
    int handle;
    int link, from, length;
    real size_ps;
    if (moves_file == "")
      return;
    handle = $fopen(moves_file, "r");
    if (handle == 0) begin
      $display("top_tb: ERROR cannot open %s", moves_file);
      $fatal(1);
    end
    skip_comment(handle);
    while ($fscanf(handle, "%d %d %d %f", link, from, length, size_ps) == 4) begin
      move_link.push_back(link);
      move_from.push_back(from);
      move_length.push_back(length);
      move_ns.push_back(size_ps / 1000.0);
    end
    if (!$feof(handle) || move_link.size() == 0) begin
      $display("top_tb: ERROR %s cannot be read after move %0d", moves_file, move_link.size());
      $fatal(1);
    end
    $fclose(handle);
    for (int index = 0; index < move_link.size(); index++)
      $display("top_tb: link %0d moves by %0.0f ps over bits %0d to %0d", move_link[index], move_ns[index] * 1000.0,
               move_from[index], move_from[index] + move_length[index]);
  endtask

  function automatic real moved_ns(int link, int position);
    real total;
    total = 0.0;
    for (int index = 0; index < move_link.size(); index++)
      if (move_link[index] == link && position >= move_from[index] + move_length[index])
        total += move_ns[index];
      else if (move_link[index] == link && position > move_from[index])
        total += move_ns[index] * (position - move_from[index]) / move_length[index];
    return total;
  endfunction

  function automatic real link_edge_ns(int link, int position);
    real nominal;
    real elapsed;
    nominal = stream_start_ns + (position + gap_bits(position)) * BIT_NS + link_phase_ns[link] +
              moved_ns(link, position);
    if (drift_amplitude_ns[link] == 0.0)
      return nominal;
    elapsed = nominal - stream_start_ns;
    return nominal + drift_amplitude_ns[link] *
           ($sin(2.0 * PI * elapsed / (link_drift_period_us * 1000.0) + drift_phase[link]) - $sin(drift_phase[link]));
  endfunction

  // LINK DRIVERS
  for (genvar link = 0; link < LINKS; link++) begin : driver
    initial begin : run
      logic value;
      logic previous;
      real edge_ns;
      @(stream_go);
      previous = 1'b0;
      for (int position = 0; position < intervals * FRAME_BITS; position++) begin
        value = stream_bit(link, position);
        if (value != previous) begin
          edge_ns = link_edge_ns(link, position);
          if (zone_ns > 0.0) begin
            wait_until(edge_ns - zone_ns);
            link_in[link] = next_random(link) >> 31;
            wait_until(edge_ns);
            link_in[link] = next_random(link) >> 31;
            wait_until(edge_ns + zone_ns);
          end else
            wait_until(edge_ns);
          link_in[link] = value;
          previous = value;
        end
      end
      if (previous) begin
        wait_until(link_edge_ns(link, intervals * FRAME_BITS));
        link_in[link] = 1'b0;
      end
    end
  end

  // OUTPUT RECORDERS
  // Every output transition lies on the edge clock grid, so the bit count between two
  // transitions is their distance in bit times, and each bit's start time is exact.
  int recorded [OUTPUTS];
  int capacity = 0;
  logic out_value [];                            // [output * capacity + bit]
  real out_time [];
  int unknown_samples = 0;
  int off_grid_edges = 0;
  real off_grid_time [$];
  real off_grid_bits [$];
  int off_grid_output [$];
  bit checking_unknowns = 1'b0;

  initial begin
    wait (rows > 0);
    capacity = (intervals + gap_intervals + 16) * FRAME_BITS + 64;
    capacity = capacity + int'($ceil((start_margin_ns + startup_timeout_us * 1000.0 +
                                      losses * loss_ns + host_write_address.size() * 25.0 +
                                      host_budget_us * 1000.0) / BIT_NS));
    out_value = new[OUTPUTS * capacity];
    out_time = new[OUTPUTS * capacity];
  end

  task automatic record_run(int output_index, logic value, real from_ns, int bits);
    for (int index = 0; index < bits; index++) begin
      if (recorded[output_index] < capacity) begin
        out_value[output_index * capacity + recorded[output_index]] = value;
        out_time[output_index * capacity + recorded[output_index]] = from_ns + index * BIT_NS;
        recorded[output_index]++;
      end
    end
  endtask

  real last_edge_ns [OUTPUTS];
  logic last_value [OUTPUTS];

  for (genvar index = 0; index < OUTPUTS; index++) begin : recorder
    initial begin : run
      real now_ns;
      real bits;
      recorded[index] = 0;
      wait (capacity > 0);
      last_edge_ns[index] = -1.0;
      last_value[index] = 1'b0;
      forever begin
        @(link_out[index]);
        now_ns = $realtime;
        if (now_ns == 0.0)
          continue;
        activity_edges++;
        if (first_activity_ns < 0.0) begin
          first_activity_ns = now_ns;
          checking_unknowns = 1'b1;
        end
        if (activity_edges == 20)
          grid_phase_ns = modulo(now_ns, BIT_NS);
        if ($isunknown(link_out[index])) begin
          unknown_samples++;
          if (unknown_samples <= 10)
            $display("top_tb: ERROR link_out[%0d] is %b at %0.3f ns", index, link_out[index], now_ns);
        end
        if (last_edge_ns[index] >= 0.0) begin
          bits = (now_ns - last_edge_ns[index]) / BIT_NS;
          // Edges within a clock loss come from a stopped or unlocked PLL and a run over a loss
          // may end on another grid, so only short runs outside the losses are held to it
          // They are judged at the end, once every soft reset's time is known
          if (bits < 200.0 && !in_loss(now_ns) && !in_loss(last_edge_ns[index]) &&
              (bits - $floor(bits + 0.5) > 0.1 || bits - $floor(bits + 0.5) < -0.1)) begin
            off_grid_time.push_back(now_ns);
            off_grid_bits.push_back(bits);
            off_grid_output.push_back(index);
          end
          record_run(index, last_value[index], last_edge_ns[index], int'($floor(bits + 0.5)));
        end
        last_edge_ns[index] = now_ns;
        last_value[index] = link_out[index] === 1'b1;
      end
    end
  end

  // GRID TRACE
  // Restarts, markers and event starts with their times, for +SHOW_GRID
`ifndef TB_FLAT_DESIGN
  always @(posedge dut.right_sclk)
    if ($test$plusargs("SHOW_GRID")) begin
      if (dut.grid.restart)
        $display("top_tb: grid restart at %0.3f ns, cycle %0d bit %0d index %0d to cycle %0d bit %0d",
                 $realtime, dut.grid.grid_cycle, dut.grid.grid_bit, dut.grid.grid_index, dut.grid.restart_cycle,
                 dut.grid.restart_bit);
      if (dut.grid.pass == dut.grid.DECIDE && dut.grid.acquired)
        $display("top_tb: grid decision at %0.3f ns, cycle %0d index %0d, moved %0d displaced %0d pending %0d",
                 $realtime, dut.grid.grid_cycle, dut.grid.grid_index, dut.grid.decide_moved,
                 dut.grid.displaced, dut.grid.pending);
    end

  always @(posedge dut.processing_clk)
    if ($test$plusargs("SHOW_GRID") && dut.event_start)
      $display("top_tb: event start at %0.3f ns, index %0d, grid cycle %0d", $realtime, dut.expected_index,
               dut.grid_cycle);
`endif

  // Four-state check of every output at each bunch clock edge after the outputs first move
  always @(posedge bunch_clk)
    if (checking_unknowns && $isunknown(link_out)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("top_tb: ERROR link_out is %b at %0.3f ns", link_out, $realtime);
    end

  // FOUR-STATE CHECKS OF THE PHY PINS
  // The management and reset pins are sampled at every oscillator edge after the power-on
  // reset's four cycles. The transmit pins are sampled where an RGMII-ID PHY takes them, 2 ns
  // after each TXC edge, from the first rising TXC edge on, and every change of TXC itself is
  // checked. A group without samples has not been checked, which fails the run.
  // +PLANT_UNKNOWN=<port> drives one of these pins unknown for 100 ns, to show the check firing.
  int oscillator_edges = 0;
  int phy_samples = 0;
  int transmit_samples = 0;
  bit transmit_started = 1'b0;

  function automatic void unknown_pin(string name, string value);
    unknown_samples++;
    if (unknown_samples <= 10)
      $display("top_tb: ERROR %s is %s at %0.3f ns", name, value, $realtime);
  endfunction

  always @(posedge osc_clk) begin
    oscillator_edges++;
    if (oscillator_edges > 4) begin
      phy_samples++;
      if ($isunknown(phy_reset_n)) unknown_pin("phy_reset_n", $sformatf("%b", phy_reset_n));
      if ($isunknown(phy_mdc)) unknown_pin("phy_mdc", $sformatf("%b", phy_mdc));
      // An unknown MDIO output enable shows through the pull-up as an unknown pin
      if ($isunknown(phy_mdio)) unknown_pin("phy_mdio", $sformatf("%b", phy_mdio));
    end
  end

  always @(rgmii_txc) begin
    if (rgmii_txc === 1'b1)
      transmit_started = 1'b1;
    if (transmit_started && $isunknown(rgmii_txc))
      unknown_pin("rgmii_txc", $sformatf("%b", rgmii_txc));
    else if (transmit_started) begin
      #2.0;
      transmit_samples++;
      if ($isunknown(rgmii_txd)) unknown_pin("rgmii_txd", $sformatf("%b", rgmii_txd));
      if ($isunknown(rgmii_tx_ctl)) unknown_pin("rgmii_tx_ctl", $sformatf("%b", rgmii_tx_ctl));
    end
  end

  function automatic void judge_phy_samples();
    $display("top_tb: PHY pins sampled %0d times, transmit pins %0d times", phy_samples, transmit_samples);
    if (phy_samples == 0 || transmit_samples == 0) begin
      unknown_samples++;
      $display("top_tb: ERROR the %s pins were never sampled", phy_samples == 0 ? "PHY" : "transmit");
    end
  endfunction

  initial begin : planted_unknown
    string port;
    if ($value$plusargs("PLANT_UNKNOWN=%s", port)) begin
      @(stream_go);
      wait_until(stream_start_ns + 8 * FRAME_BITS * BIT_NS);
      $display("top_tb: %s driven unknown on purpose from %0.3f ns", port, $realtime);
      if (port == "rgmii_txc")
        force rgmii_txc = 1'bx;
      else if (port == "rgmii_txd")
        force rgmii_txd = 4'bxxxx;
      else if (port == "rgmii_tx_ctl")
        force rgmii_tx_ctl = 1'bx;
      else if (port == "phy_reset_n")
        force phy_reset_n = 1'bx;
      else if (port == "phy_mdc")
        force phy_mdc = 1'bx;
      else if (port == "link_out")
        force link_out = 3'bxxx;
      else begin
        $display("top_tb: ERROR +PLANT_UNKNOWN names no output pin: %s", port);
        unknown_samples++;
      end
      #100.0;
      release rgmii_txc;
      release rgmii_txd;
      release rgmii_tx_ctl;
      release phy_reset_n;
      release phy_mdc;
      release link_out;
    end
  end

  // FRAME RECOVERY
  int frames = 0;
  int frame_output [$];
  real frame_time [$];
  int frame_position [$];
  bit frame_crc_good [$];
  logic [11:0] frame_word [$];                   // 16 per frame
  real break_time [$];                           // word alignment lost
  int break_output [$];
  int break_skipped [$];                         // bits from the break to the next idle pair, -1 for none
  int break_frame [$];                           // frame kept where the hunt ends, -1 for none
  int crc_errors = 0;

  function automatic logic [11:0] recorded_word(int output_index, int position);
    logic [11:0] value;
    for (int index = 0; index < 12; index++)
      value[11 - index] = out_value[output_index * capacity + position + index];
    return value;
  endfunction

  function automatic logic [11:0] crc12(logic [155:0] bits);
    logic [11:0] register;
    logic feedback;
    register = 12'hFFF;
    for (int index = 155; index >= 0; index--) begin
      feedback = register[11] ^ bits[index];
      register = {register[10:0], 1'b0};
      if (feedback)
        register = register ^ 12'h80F;
    end
    return register;
  endfunction

  task automatic add_frame(int output_index, int position);
    frame_output.push_back(output_index);
    frame_time.push_back(out_time[output_index * capacity + position]);
    frame_position.push_back(position);
    frame_crc_good.push_back(frame_crc_ok(output_index, position));
    for (int word = 0; word < FRAME_WORDS; word++)
      frame_word.push_back(recorded_word(output_index, position + 12 * word));
    frames++;
  endtask

  function automatic bit frame_crc_ok(int output_index, int position);
    logic [155:0] bits;
    for (int word = 0; word < 13; word++)
      bits[155 - 12 * word -: 12] = recorded_word(output_index, position + 12 * word);
    return crc12(bits) == recorded_word(output_index, position + 156);
  endfunction

  // Word alignment comes from the idle words. At a pair boundary anything but the idle pair
  // starts a frame, which must end in the idle pair. When it does not, the stream is hunted
  // again, and the frame that ends in the first idle pair found is kept if its CRC holds.
  // Each break keeps the length of its hunt and that frame for the scoreboard.
  task automatic split_frames(int output_index);
    int position;
    int total;
    int hunt_from;
    int hunt_break;
    bit aligned;
    total = recorded[output_index];
    position = 0;
    aligned = 1'b0;
    hunt_from = 0;
    hunt_break = -1;
    while (position + 24 <= total) begin
      if (!aligned) begin
        if ({recorded_word(output_index, position), recorded_word(output_index, position + 12)} ==
            IDLE_PATTERN) begin
          aligned = 1'b1;
          if (hunt_break >= 0)
            break_skipped[hunt_break] = position - hunt_from;
          if (position >= 168 && position - 168 >= hunt_from - 23 &&
              {recorded_word(output_index, position - 168), recorded_word(output_index, position - 156)} !=
              IDLE_PATTERN && frame_crc_ok(output_index, position - 168)) begin
            add_frame(output_index, position - 168);
            if (hunt_break >= 0)
              break_frame[hunt_break] = frames - 1;
          end
          hunt_break = -1;
          position += 24;
        end else
          position++;
        continue;
      end
      if ({recorded_word(output_index, position), recorded_word(output_index, position + 12)} == IDLE_PATTERN) begin
        position += 24;
        continue;
      end
      if (position + FRAME_BITS > total)
        break;
      if ({recorded_word(output_index, position + 168), recorded_word(output_index, position + 180)} ==
          IDLE_PATTERN) begin
        add_frame(output_index, position);
        if (!frame_crc_good[frames - 1]) begin
          crc_errors++;
          if (crc_errors <= print_limit)
            $display("top_tb: ERROR link_out[%0d] frame at %0.3f ns fails its CRC", output_index,
                     out_time[output_index * capacity + position]);
        end
        position += FRAME_BITS;
      end else begin
        break_time.push_back(out_time[output_index * capacity + position]);
        break_output.push_back(output_index);
        break_skipped.push_back(-1);
        break_frame.push_back(-1);
        hunt_break = break_time.size() - 1;
        aligned = 1'b0;
        hunt_from = position;
        position++;
      end
    end
  endtask

  // SCOREBOARD
  int compared = 0;
  int compared_events = 0;
  int mismatches = 0;
  int missing = 0;
  int latency_violations = 0;
  int off_grid_frames = 0;
  int unexpected = 0;
  int after_case = 0;                              // on the grid after the last expected event
  int duplicates = 0;
  int framing_errors = 0;
  int accepted_breaks = 0;
  int first_compared_event = -1;
  real first_compared_ns = 0.0;
  real offset_min_ns = 1.0e9;
  real offset_max_ns = -1.0e9;
  int recovery_failures = 0;
  int dropped_sent = 0;                            // frames of an event that a re-acquisition drops
  real recovery_ns = 0.0;                          // longest, bunch clock back to the first frame

  // PAUSES
  // Clock losses and soft resets, in time order. A soft reset's pause starts at its reply and
  // ends where the first expected frame after it is missing, which must happen within four
  // event intervals.
  int pauses = 0;
  real pause_start_ns [];
  real pause_end_ns [];
  real score_until_ns = 1.0e30;                    // rows whose frame ends later are not compared

  task automatic build_pauses(int row_frame []);
    int taken;
    int next_loss;
    pauses = losses + soft_reset_ns.size();
    pause_start_ns = new[pauses];
    pause_end_ns = new[pauses];
    taken = 0;
    next_loss = 0;
    for (int index = 0; index < pauses; index++) begin
      if (next_loss < losses && (taken >= soft_reset_ns.size() || loss_start_ns[next_loss] < soft_reset_ns[taken])) begin
        pause_start_ns[index] = loss_start_ns[next_loss];
        pause_end_ns[index] = loss_end_ns[next_loss];
        next_loss++;
      end else begin
        pause_start_ns[index] = soft_reset_ns[taken];
        pause_end_ns[index] = -1.0;
        for (int row = 0; row < rows && pause_end_ns[index] < 0.0; row++)
          if (expected_start_ns(row) >= soft_reset_ns[taken] &&
              expected_start_ns(row) < soft_reset_ns[taken] + 4 * FRAME_BITS * BIT_NS && row_frame[row * OUTPUTS] < 0 &&
              row_frame[row * OUTPUTS + 1] < 0 && row_frame[row * OUTPUTS + 2] < 0)
            pause_end_ns[index] = expected_start_ns(row);
        if (pause_end_ns[index] < 0.0) begin
          host_check_failed("soft_reset", $sformatf("no output frame is missing after the soft reset answered at %0.3f ns",
                                                    soft_reset_ns[taken]));
          pause_end_ns[index] = soft_reset_ns[taken];
        end else
          $display("top_tb: outputs stop after the soft reset answered at %0.3f ns, first missing frame at %0.3f ns",
                   soft_reset_ns[taken], pause_end_ns[index]);
        taken++;
      end
    end
  endtask

  // Clock losses and soft resets that begin before the row's frame ends
  function automatic int row_segment(int row);
    int count;
    count = 0;
    for (int loss = 0; loss < pauses; loss++)
      if (expected_start_ns(row) + FRAME_BITS * BIT_NS > pause_start_ns[loss])
        count++;
    return count;
  endfunction

  // The model's reference moves between this row and the one before
  function automatic bit moved_row(int row);
    return row > 0 && row_start_bit[row] - row_start_bit[row - 1] != FRAME_BITS * (row_event[row] - row_event[row - 1]);
  endfunction

  function automatic int reference_move_bits(int row);
    return row_start_bit[row] - row_start_bit[row - 1] - FRAME_BITS * (row_event[row] - row_event[row - 1]);
  endfunction

  function automatic real expected_start_ns(int row);
    return stream_start_ns + (row_start_bit[row] + gap_bits(row_start_bit[row] - LATENCY_BITS) + latency_shift_bits) * BIT_NS +
           link_phase_ns[reference_link];
  endfunction

  task automatic score();
    int row_frame [];
    int row_checked [];
    int resume_event [];
    real resume_ns [];
    int nearest;
    bit frame_on_grid [];
    bit frame_compared [];
    int window_breaks [];
    int break_window [];
    real first_grid_ns;
    real offset;
    real best;
    real distance;
    int row;
    int bad_row;
    int row_mismatch;
    logic [11:0] expected;
    logic [11:0] actual;

    row_frame = new[rows * OUTPUTS];
    row_checked = new[rows];
    frame_on_grid = new[frames];
    frame_compared = new[frames];
    for (int index = 0; index < rows * OUTPUTS; index++)
      row_frame[index] = -1;

    // Corrupted expectation for the checker's own test
    bad_row = -1;
    if (bad_word != 0 || (host_mode && plant("trigger")))
      for (int index = 0; index < rows && bad_row < 0; index++)
        if (row_care[index] != 0) begin
          bad_row = index;
          row_word[index * ROW_WORDS + 5] = row_word[index * ROW_WORDS + 5] ^ 12'h001;
          $display("top_tb: expected word 5 of link 0 of event %0d is corrupted on purpose", row_event[index]);
        end

    // Expectation one event late at the first re-acquisition, for the checker's own test
    if (late_reacquisition != 0)
      for (int index = 1; index < rows; index++)
        if (moved_row(index)) begin
          row_start_bit[index] = row_start_bit[index - 1] + FRAME_BITS * (row_event[index] - row_event[index - 1]);
          $display("top_tb: event %0d expected at the old reference on purpose", row_event[index]);
          break;
        end

    // Match every frame to the event whose start it lies nearest. A frame is on the output
    // grid when its header leaves in the window of a slot of that event's grid, as after the
    // last event of the case.
    for (int frame = 0; frame < frames; frame++) begin
      int slots;
      real residual;
      nearest = -1;
      best = 1.0e30;
      for (int index = 0; index < rows; index++) begin
        distance = frame_time[frame] - expected_start_ns(index);
        if (distance < 0.0) distance = -distance;
        if (distance < best) begin
          best = distance;
          nearest = index;
        end
      end
      offset = frame_time[frame] - expected_start_ns(nearest);
      slots = int'($floor((offset - window_ns + FRAME_BITS * BIT_NS / 2.0) / (FRAME_BITS * BIT_NS)));
      offset = offset - slots * FRAME_BITS * BIT_NS;
      frame_on_grid[frame] = 1'b0;
      residual = frame_time[frame] - expected_start_ns(nearest);
      residual = residual - FRAME_BITS * BIT_NS *
                 $floor((residual - window_ns + FRAME_BITS * BIT_NS / 2.0) / (FRAME_BITS * BIT_NS));
      if (residual >= window_ns && residual < window_ns + BIT_NS)
        frame_on_grid[frame] = 1'b1;
      // A link that locks for the first time since the reset searches on its receiver's own
      // frame timing, so it can lock one frame after the model, whose Search periods fall on
      // the frames. The re-acquisition that replaces a provisional reference is then decided
      // an event late, and the model's first event at the new reference leaves at the old one.
      if (model_care != 0 && moved_row(nearest) && residual + reference_move_bits(nearest) * BIT_NS >= window_ns &&
          residual + reference_move_bits(nearest) * BIT_NS < window_ns + BIT_NS)
        frame_on_grid[frame] = 1'b1;
      if (!frame_on_grid[frame]) begin
        off_grid_frames++;
        if (off_grid_frames <= print_limit)
          $display("top_tb: ERROR frame on link_out[%0d] at %0.3f ns, header %03h, lies %0.0f ps off the output grid",
                   frame_output[frame], frame_time[frame], frame_word[frame * FRAME_WORDS], (offset - window_ns) * 1000.0);
      end
      if (slots > 0 && nearest == rows - 1 && frame_on_grid[frame]) begin
        after_case++;
        if (after_case <= OUTPUTS)
          $display("top_tb: NOTE frame on link_out[%0d] at %0.3f ns, header %03h, follows the last expected event",
                   frame_output[frame], frame_time[frame], frame_word[frame * FRAME_WORDS]);
      end else if (slots != 0) begin
        unexpected++;
        if (unexpected <= print_limit)
          $display("top_tb: ERROR frame on link_out[%0d] at %0.3f ns matches no expected event",
                   frame_output[frame], frame_time[frame]);
      end else if (row_frame[nearest * OUTPUTS + frame_output[frame]] >= 0) begin
        duplicates++;
        $display("top_tb: ERROR second frame for event %0d on link_out[%0d] at %0.3f ns",
                 row_event[nearest], frame_output[frame], frame_time[frame]);
      end else
        row_frame[nearest * OUTPUTS + frame_output[frame]] = frame;
      if ($test$plusargs("SHOW_FRAMES"))
        $display("top_tb: frame on link_out[%0d] at %0.3f ns, header %03h, CRC %s, nearest event %0d at %0.0f ps",
                 frame_output[frame], frame_time[frame], frame_word[frame * FRAME_WORDS],
                 frame_crc_good[frame] ? "good" : "bad", row_event[nearest],
                 (frame_time[frame] - expected_start_ns(nearest)) * 1000.0);
    end

    // Comparison stops at each clock loss and resumes a fixed number of events after the
    // first frame on the grid that leaves once the clock is back
    build_pauses(row_frame);
    resume_event = new[pauses];
    resume_ns = new[pauses];
    for (int loss = 0; loss < pauses; loss++) begin
      resume_event[loss] = -1;
      resume_ns[loss] = 0.0;
      for (int frame = 0; frame < frames; frame++)
        if (frame_time[frame] > pause_end_ns[loss] && frame_on_grid[frame] &&
            (loss + 1 == pauses || frame_time[frame] < pause_start_ns[loss + 1]) &&
            (resume_event[loss] < 0 || frame_time[frame] < resume_ns[loss])) begin
          resume_ns[loss] = frame_time[frame];
          resume_event[loss] = -2;
          for (int index = 0; index < rows; index++)
            for (int output_index = 0; output_index < OUTPUTS; output_index++)
              if (row_frame[index * OUTPUTS + output_index] == frame)
                resume_event[loss] = row_event[index];
        end
      if (resume_event[loss] == -1) begin
        recovery_failures++;
        $display("top_tb: ERROR no frame after the bunch clock returned at %0.3f ns", pause_end_ns[loss]);
      end else begin
        $display("top_tb: first frame after the clock loss at %0.3f ns, %0.3f us after the clock returned, event %0d",
                 resume_ns[loss], (resume_ns[loss] - pause_end_ns[loss]) / 1000.0, resume_event[loss]);
        if (resume_ns[loss] - pause_end_ns[loss] > recovery_ns)
          recovery_ns = resume_ns[loss] - pause_end_ns[loss];
        if (resume_ns[loss] - pause_end_ns[loss] > recovery_max_us * 1000.0) begin
          recovery_failures++;
          $display("top_tb: ERROR recovery took more than %0.1f us", recovery_max_us);
        end
      end
    end

    // BREAKS IN THE IDLE PATTERN
    // Each output may lose word alignment once when the grid first acquires, twice for a
    // clock loss (the pins fall, then the grid acquires again), and once where a
    // re-acquisition moves the output grid, before the first frame at the new grid.
    // Windows: power-up, loss w at 1 + w, and the step into row r at 1 + pauses + r.
    first_grid_ns = 1.0e30;
    for (int frame = 0; frame < frames; frame++)
      if (frame_on_grid[frame] && frame_time[frame] < first_grid_ns && (pauses == 0 || frame_time[frame] < pause_start_ns[0]))
        first_grid_ns = frame_time[frame];
    window_breaks = new[(1 + pauses + rows) * OUTPUTS];
    foreach (window_breaks[index]) window_breaks[index] = 0;
    break_window = new[break_time.size()];
    for (int index = 0; index < break_time.size(); index++) begin
      int window;
      int output_index;
      real time_ns;
      time_ns = break_time[index];
      output_index = break_output[index];
      window = -1;
      if (time_ns < first_grid_ns && window_breaks[output_index] < 1)
        window = 0;
      for (int loss = 0; loss < pauses && window < 0; loss++)
        if (time_ns >= pause_start_ns[loss] - FRAME_BITS * BIT_NS &&
            (resume_event[loss] == -1 || time_ns < resume_ns[loss]) &&
            window_breaks[(1 + loss) * OUTPUTS + output_index] < 2)
          window = 1 + loss;
      for (row = 1; row < rows && window < 0; row++)
        if (moved_row(row) && time_ns >= expected_start_ns(row - 1) &&
            time_ns < expected_start_ns(row) + 2 * FRAME_BITS * BIT_NS &&
            window_breaks[(1 + pauses + row) * OUTPUTS + output_index] < 1)
          window = 1 + pauses + row;
      break_window[index] = window;
      if (window >= 0) begin
        window_breaks[window * OUTPUTS + output_index]++;
        accepted_breaks++;
        if (accepted_breaks <= 3 * OUTPUTS && window > pauses)
          $display("top_tb: NOTE link_out[%0d] word alignment lost at %0.3f ns, at a move of the output grid, idle pair after %0d bits",
                   output_index, time_ns, break_skipped[index]);
        else if (accepted_breaks <= 3 * OUTPUTS)
          $display("top_tb: NOTE link_out[%0d] word alignment lost at %0.3f ns, %s", output_index, time_ns,
                   window == 0 ? "before the first frame" : "at a clock loss");
      end else begin
        framing_errors++;
        if (framing_errors <= print_limit)
          $display("top_tb: ERROR link_out[%0d] word alignment lost at %0.3f ns", output_index, time_ns);
      end
    end

    // After a re-acquisition the model leaves eight events uncompared, but the card must
    // follow the specification from the event that completed the four (the last row at the
    // old reference). The first row at the new reference is sent only when the reference
    // moved later, and no frame may be found for it otherwise.
    for (row = 0; row < rows; row++)
      row_checked[row] = row_care[row];
    for (row = 1; row < rows && model_care == 0; row++)
      if (moved_row(row)) begin
        int moved_bits;
        moved_bits = row_start_bit[row] - row_start_bit[row - 1] - FRAME_BITS * (row_event[row] - row_event[row - 1]);
        for (int index = row - 1; index < rows && row_event[index] < row_event[row] + 8; index++)
          row_checked[index] = 1;
        // After a move of 92 bits or more later the row before is e + 1, still at the old reference
        if (moved_bits >= 92 && row >= 2)
          row_checked[row - 2] = 1;
        if (moved_bits < 0) begin
          row_checked[row] = 0;
          for (int output_index = 0; output_index < OUTPUTS; output_index++)
            if (row_frame[row * OUTPUTS + output_index] >= 0) begin
              dropped_sent++;
              $display("top_tb: ERROR event %0d was sent on link_out[%0d], although the re-acquisition moved the reference %0d bits earlier",
                       row_event[row], output_index, -moved_bits);
            end
        end
        $display("top_tb: re-acquisition moves the reference by %0d bits from event %0d, compared from event %0d",
                 moved_bits, row_event[row], row_event[moved_bits >= 92 && row >= 2 ? row - 2 : row - 1]);
      end
    for (row = 0; row < rows; row++) begin
      if (expected_start_ns(row) + FRAME_BITS * BIT_NS > score_until_ns)
        row_checked[row] = 0;
      for (int loss = 0; loss < pauses; loss++)
        if (expected_start_ns(row) + FRAME_BITS * BIT_NS > pause_start_ns[loss] &&
            (resume_event[loss] < 0 || row_event[row] < resume_event[loss] + resume_after))
          row_checked[row] = 0;
    end
    if (pauses > 0)
      for (int loss = 0; loss < pauses; loss++)
        for (row = 0; row < rows; row++)
          if (row_checked[row] != 0 && expected_start_ns(row) > pause_end_ns[loss]) begin
            $display("top_tb: first event compared after the clock loss of %0.3f ns: %0d at %0.3f ns",
                     pause_start_ns[loss], row_event[row], expected_start_ns(row));
            break;
          end

    // The expectation that the frames match best becomes the one compared, chosen again after
    // each clock loss, because the left gearing clock restarts with another phase to the grid
    if (alternatives > 0)
      for (int segment = 0; segment <= pauses; segment++) begin
        int best;
        int best_count;
        best = -1;
        best_count = 0;
        for (int alternative = -1; alternative < alternatives; alternative++) begin
          int count;
          count = 0;
          for (row = 0; row < rows; row++)
            for (int output_index = 0; output_index < OUTPUTS && row_checked[row] != 0 &&
                 row_segment(row) == segment; output_index++)
              if (row_frame[row * OUTPUTS + output_index] >= 0)
                for (int word = 0; word < FRAME_WORDS; word++)
                  if (frame_word[row_frame[row * OUTPUTS + output_index] * FRAME_WORDS + word] !==
                      (alternative < 0 ? row_word[row * ROW_WORDS + output_index * FRAME_WORDS + word] :
                       alternative_word[(alternative * rows + row) * ROW_WORDS + output_index * FRAME_WORDS + word]))
                    count++;
          if (alternative < 0 || count < best_count) begin
            best = alternative;
            best_count = count;
          end
        end
        $display("top_tb: events after %0d clock pauses compared against %s, %0d mismatched words", segment,
                 best < 0 ? expected_name : alternative_path[best], best_count);
        if (best >= 0)
          for (row = 0; row < rows; row++)
            if (row_segment(row) == segment)
              for (int word = 0; word < ROW_WORDS; word++)
                row_word[row * ROW_WORDS + word] = alternative_word[(best * rows + row) * ROW_WORDS + word];
      end

    for (row = 0; row < rows; row++) begin
      if (row_checked[row] == 0)
        continue;
      compared_events++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        int frame;
        frame = row_frame[row * OUTPUTS + output_index];
        if (frame < 0) begin
          missing++;
          if (missing <= print_limit)
            $display("top_tb: ERROR MISSING event %0d link_out[%0d], expected at %0.3f ns",
                     row_event[row], output_index, expected_start_ns(row));
          continue;
        end
        compared++;
        frame_compared[frame] = 1'b1;
        if (first_compared_event < 0) begin
          first_compared_event = row_event[row];
          first_compared_ns = frame_time[frame];
        end
        offset = frame_time[frame] - expected_start_ns(row);
        if (offset < offset_min_ns) offset_min_ns = offset;
        if (offset > offset_max_ns) offset_max_ns = offset;
        if (offset < window_ns || offset >= window_ns + BIT_NS) begin
          latency_violations++;
          if (latency_violations <= print_limit)
            $display("top_tb: ERROR LATENCY event %0d link_out[%0d] header at %0.3f ns, %0.0f ps after the reference header plus 576 bit times (window %0.0f to %0.0f ps)",
                     row_event[row], output_index, frame_time[frame], offset * 1000.0,
                     window_ns * 1000.0, (window_ns + BIT_NS) * 1000.0);
        end
        row_mismatch = 0;
        for (int word = 0; word < FRAME_WORDS; word++) begin
          expected = row_word[row * ROW_WORDS + output_index * FRAME_WORDS + word];
          actual = frame_word[frame * FRAME_WORDS + word];
          if (expected !== actual) begin
            mismatches++;
            row_mismatch++;
            if (mismatches <= print_limit)
              $display("top_tb: ERROR MISMATCH event %0d link_out[%0d] word %0d expected %03h actual %03h, header at %0.3f ns",
                       row_event[row], output_index, word, expected, actual, frame_time[frame]);
          end
        end
      end
    end

    // HUNTS AFTER A MOVE
    // After a break at a move of the output grid the idle pair must return within 24 bits, or
    // right behind a whole frame that starts within 24 bits of the break, passes its CRC and is
    // compared. Any other hunt skipped a frame that the move cut short or lost.
    foreach (break_time[index]) begin
      int skipped;
      int frame;
      string behind;
      skipped = break_skipped[index];
      frame = break_frame[index];
      if (break_window[index] <= pauses || (skipped >= 0 && skipped < 24) ||
          (frame >= 0 && skipped < 24 + 168 && frame_compared[frame]))
        continue;
      accepted_breaks--;
      framing_errors++;
      if (framing_errors <= print_limit && skipped < 0)
        $display("top_tb: ERROR link_out[%0d] word alignment lost at %0.3f ns at a move of the output grid, and no idle pair follows",
                 break_output[index], break_time[index]);
      else if (framing_errors <= print_limit) begin
        behind = "no frame with a good CRC";
        if (frame >= 0 && frame_compared[frame])
          behind = "a frame that starts too late";
        else if (frame >= 0)
          behind = "a frame that is not compared";
        $display("top_tb: ERROR link_out[%0d] word alignment lost at %0.3f ns at a move of the output grid, and the idle pair returns %0d bits later behind %s",
                 break_output[index], break_time[index], skipped, behind);
      end
    end
  endtask

  // END OF RUN
  // Raw output words from a given time, for debug
  task automatic dump_words(real from_ns);
    int first;
    string line;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      first = -1;
      for (int index = 0; index < recorded[output_index] && first < 0; index++)
        if (out_time[output_index * capacity + index] >= from_ns - 0.001)
          first = index;
      if (first < 0)
        continue;
      line = "";
      for (int word = 0; word < 24 && first + 12 * word + 12 <= recorded[output_index]; word++)
        line = {line, $sformatf(" %03h", recorded_word(output_index, first + 12 * word))};
      $display("top_tb: link_out[%0d] from %0.3f ns:%s", output_index,
               out_time[output_index * capacity + first], line);
    end
  endtask

  // Planted restart pattern for the checker's own test: the CRC of zero words just before
  // the first idle words after the first clock loss, after zeros as the pins give them
  task automatic plant_frame(int output_index);
    int first;
    logic [11:0] crc;
    first = -1;
    for (int position = 168; position + 24 <= recorded[output_index] && first < 0; position++)
      if (losses > 0 && out_time[output_index * capacity + position] > loss_end_ns[0] &&
          {recorded_word(output_index, position), recorded_word(output_index, position + 12)} == IDLE_PATTERN)
        first = position;
    if (first < 0) begin
      $display("top_tb: ERROR no idle words after a clock loss on link_out[%0d] to plant a frame before", output_index);
      return;
    end
    crc = crc12('0);
    for (int index = 0; index < 168; index++)
      out_value[output_index * capacity + first - 168 + index] = index < 156 ? 1'b0 : crc[167 - index];
    $display("top_tb: frame of zero words planted on link_out[%0d] at %0.3f ns", output_index,
             out_time[output_index * capacity + first - 168]);
  endtask

  // Planted cut frame for the checker's own test: the idle slot after the first move earlier
  // gets the frame of the event before it, less the bits that the move took from the slot
  task automatic plant_cut(int output_index);
    int row;
    int old_header;
    int new_header;
    int cut;
    row = -1;
    for (int index = 1; index < rows && row < 0; index++)
      if (moved_row(index) &&
          row_start_bit[index] - row_start_bit[index - 1] < FRAME_BITS * (row_event[index] - row_event[index - 1]))
        row = index;
    old_header = -1;
    new_header = -1;
    for (int position = 0; position < recorded[output_index] && row > 0 && new_header < 0; position++) begin
      if (old_header < 0 && out_time[output_index * capacity + position] >= expected_start_ns(row - 1) + window_ns)
        old_header = position;
      if (out_time[output_index * capacity + position] >= expected_start_ns(row) + window_ns)
        new_header = position;
    end
    cut = 0;
    if (new_header >= 0 && old_header >= 0 && new_header + FRAME_BITS <= recorded[output_index] &&
        {recorded_word(output_index, old_header + 168), recorded_word(output_index, old_header + 180)} == IDLE_PATTERN &&
        {recorded_word(output_index, new_header + 168), recorded_word(output_index, new_header + 180)} == IDLE_PATTERN)
      cut = old_header + FRAME_BITS * (row_event[row] - row_event[row - 1]) - new_header;
    if (cut <= 0 || cut >= 168) begin
      $display("top_tb: ERROR no idle slot after a move earlier on link_out[%0d] to plant a cut frame in", output_index);
      return;
    end
    for (int index = cut; index < 168; index++)
      out_value[output_index * capacity + new_header + index] = out_value[output_index * capacity + old_header + index];
    $display("top_tb: frame of event %0d less its first %0d bits planted on link_out[%0d] at %0.3f ns", row_event[row - 1],
             cut, output_index, out_time[output_index * capacity + new_header + cut]);
  endtask

  task automatic finish_run(bit aborted);
    int handle;
    bit failed;
    bit offset_moved;
    real dump_ns;
    for (int output_index = 0; output_index < OUTPUTS && plant_restart_frame != 0; output_index++)
      plant_frame(output_index);
    if (plant_cut_frame != 0)
      plant_cut(0);
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      split_frames(output_index);
    foreach (off_grid_time[index])
      if (!in_soft_reset(off_grid_time[index])) begin
        off_grid_edges++;
        if (off_grid_edges <= 10)
          $display("top_tb: ERROR link_out[%0d] edge off the bit grid at %0.3f ns (%0.3f bits)",
                   off_grid_output[index], off_grid_time[index], off_grid_bits[index]);
      end else
        $display("top_tb: NOTE link_out[%0d] edge off the bit grid at %0.3f ns (%0.3f bits), in a soft reset",
                 off_grid_output[index], off_grid_time[index], off_grid_bits[index]);
    if ($value$plusargs("DUMP_NS=%f", dump_ns))
      dump_words(dump_ns);
    if (!aborted)
      score();
    judge_phy_samples();
    offset_moved = compared > 0 && offset_max_ns - offset_min_ns > offset_spread_ns;
    if (offset_moved)
      $display("top_tb: ERROR the header offset moved by %0.0f ps within the run",
               (offset_max_ns - offset_min_ns) * 1000.0);
    failed = aborted || mismatches > 0 || missing > 0 || latency_violations > 0 || duplicates > 0 || offset_moved ||
             crc_errors > 0 || off_grid_frames > 0 || unexpected > 0 || framing_errors > 0 ||
             unknown_samples > 0 || off_grid_edges > 0 || recovery_failures > 0 || compared == 0 || host_errors > 0 ||
             dropped_sent > 0;
    // The trigger outputs count as one named check of the host runs
    if (host_mode) begin
      if (failed)
        host_check_failed("trigger", "the trigger outputs differ from the model");
      if (!host_done)
        host_check_failed("sequence", "the host sequence did not finish within the case");
      judge_arrivals();
      report_host_checks();
      failed = failed || host_check_errors() > 0;
    end
    $display("top_tb: bits recorded %0d %0d %0d", recorded[0], recorded[1], recorded[2]);
    $display("top_tb: frames found %0d, off the grid %0d, unexpected %0d, duplicates %0d, after the case %0d, CRC errors %0d",
             frames, off_grid_frames, unexpected, duplicates, after_case, crc_errors);
    $display("top_tb: idle pattern breaks accepted %0d, framing errors %0d", accepted_breaks, framing_errors);
    $display("top_tb: events compared %0d, frames compared %0d, mismatched words %0d, missing frames %0d, latency violations %0d",
             compared_events, compared, mismatches, missing, latency_violations);
    if (first_compared_event >= 0)
      $display("top_tb: first frame compared: event %0d at %0.3f ns", first_compared_event, first_compared_ns);
    if (compared > 0)
      $display("top_tb: header offset after the reference header plus 576 bit times %0.0f to %0.0f ps (window %0.0f to %0.0f ps)",
               offset_min_ns * 1000.0, offset_max_ns * 1000.0, window_ns * 1000.0, (window_ns + BIT_NS) * 1000.0);
    $display("top_tb: unknown output samples %0d, off-grid edges %0d, recovery failures %0d, host writes %0d with %0d errors",
             unknown_samples, off_grid_edges, recovery_failures, host_writes, host_errors);
    $display("top_tb: RESULT %s", failed ? "FAIL" : "PASS");
    if (compared == 0) begin
      offset_min_ns = 0.0;
      offset_max_ns = 0.0;
    end
    if (report_file != "") begin
      handle = $fopen(report_file, "w");
      $fdisplay(handle, "result=%s compared_events=%0d compared=%0d mismatches=%0d missing=%0d latency=%0d first=%0d offset_min_ps=%0.0f offset_max_ps=%0.0f window_ps=%0.0f moved=%0d unexpected=%0d framing=%0d crc=%0d unknown=%0d off_grid=%0d recovery=%0d host_writes=%0d host_errors=%0d off_grid_frames=%0d after_case=%0d breaks=%0d dropped=%0d recovery_us=%0.3f host_checks_failed=%0d host_planted=%0d host_planted_fired=%0d",
                failed ? "FAIL" : "PASS", compared_events, compared, mismatches, missing, latency_violations,
                first_compared_event, offset_min_ns * 1000.0, offset_max_ns * 1000.0, window_ns * 1000.0, offset_moved,
                unexpected, framing_errors, crc_errors, unknown_samples, off_grid_edges, recovery_failures, host_writes,
                host_errors, off_grid_frames, after_case, accepted_breaks, dropped_sent, recovery_ns / 1000.0,
                host_check_errors(), host_planted(), planted_fired());
      $fclose(handle);
    end
    $finish;
  endtask

  initial begin : run_length
    real end_ns;
    @(stream_go);
    end_ns = expected_start_ns(rows - 1) + 3 * FRAME_BITS * BIT_NS;
    if (end_ns < stream_start_ns + (intervals + gap_intervals + 3) * FRAME_BITS * BIT_NS)
      end_ns = stream_start_ns + (intervals + gap_intervals + 3) * FRAME_BITS * BIT_NS;
    // A host run ends soon after its sequence, and the events after that are not compared
    if (host_mode) begin
      while (!host_done && $realtime < end_ns)
        #1000.0;
      if (host_done && host_done_ns + 6 * FRAME_BITS * BIT_NS < end_ns) begin
        end_ns = host_done_ns + 6 * FRAME_BITS * BIT_NS;
        score_until_ns = host_done_ns + 2 * FRAME_BITS * BIT_NS;
      end
    end
    wait_until(end_ns);
    // Close the run of the last value on every output
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (last_edge_ns[output_index] >= 0.0)
        record_run(output_index, last_value[output_index], last_edge_ns[output_index],
                   int'($floor(($realtime - last_edge_ns[output_index]) / BIT_NS)));
    finish_run(1'b0);
  end

endmodule
/* verilator lint_on INITIALDLY */
/* verilator lint_on REALCVT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
