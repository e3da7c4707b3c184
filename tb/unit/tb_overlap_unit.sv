module tb_overlap_unit;
  import salado_pkg::*;

  localparam int EVENT_PERIOD = 32;
  localparam int JETS_AT = JETS_READY;
  localparam int LATENCY = FINAL_READY;
  localparam int CALIBRATION_AT = 20;
  localparam int FIRST_START = 6;   // initial reset covers cycles 0 to 5
  localparam int LANE_FIRST_RING = 10;  // minus side ring 0 on lane_tower, plus side six later
  localparam int TOWERS = RINGS * COLUMNS;

  // The package must carry the schedule of the specification
  initial begin
    if (CORRECTED_FIRST != 9 || CORRECTED_READY != 12 || JETS_READY != 28 || FINAL_READY != 44)
      $fatal(1, "salado_pkg schedule: CORRECTED_FIRST %0d, CORRECTED_READY %0d, JETS_READY %0d, FINAL_READY %0d",
             CORRECTED_FIRST, CORRECTED_READY, JETS_READY, FINAL_READY);
  end

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic event_start = 1'b0;
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] lane_tower = '0;
  logic tower_first = 1'b0;
  logic jets_ready = 1'b0;
  logic [JETS-1:0] jet_valid = '0;
  logic [JETS-1:0][SUM_WIDTH-1:0] jet_sum = '0;
  logic [JETS-1:0][5:0] jet_column = '0;
  logic [JETS-1:0][2:0] jet_ring = '0;
  logic [RINGS-1:0][15:0] calibration = '0;
  logic [SENT_JETS-1:0] final_valid;
  logic [SENT_JETS-1:0][JET_ET_WIDTH-1:0] final_et;
  logic [SENT_JETS-1:0][POSITION_WIDTH-1:0] final_position;
  logic [JETS-1:0] calibrated_valid;
  logic [JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et;
  logic jet_clamped;
  logic final_ready;

  overlap_unit dut (.*);

  always #6.25 clock = ~clock;

  `include "vector_file.svh"

  // RECORDS
  typedef struct packed {
    logic [RINGS-1:0][15:0] calibration;
    logic [TOWERS-1:0][TOWER_WIDTH-1:0] towers;  // index 6 * column + ring
    logic [JETS-1:0][23:0] jets;                     // valid << 23 | position << 15 | sum
    logic [JETS-1:0][15:0] corrected;                // diagnostics only
    logic [JETS-1:0][10:0] calibrated;               // valid << 10 | jet_et
    logic [SENT_JETS-1:0][18:0] final_jets;          // valid << 18 | position << 10 | jet_et
    logic clamped;
  } record_t;

  record_t records[$];
  int record_event[$];
  int record_side[$];
  int record_reset_at[$];
  int record_reset_cycles[$];

  task automatic load_records();
    bit found;
    forever begin
      record_t record;
      int reset_at;
      int reset_cycles;
      next_line(found);
      if (!found) break;
      check_line("E", 2);
      record_event.push_back(int'(line_values[0]));
      record_side.push_back(int'(line_values[1]));
      record = '0;
      reset_at = -1;
      reset_cycles = 0;

      next_line(found);
      if (found && line_tag == "R") begin
        check_line("R", 2);
        reset_at = int'(line_values[0]);
        reset_cycles = int'(line_values[1]);
        next_line(found);
      end
      if (!found) parse_error("file ends inside a record");
      check_line("C", RINGS);
      for (int ring = 0; ring < RINGS; ring++) begin
        check_range(ring, 32'hFFFF);
        record.calibration[ring] = line_values[ring][15:0];
      end

      expect_line("T", TOWERS);
      for (int p = 0; p < TOWERS; p++) begin
        check_range(p, 32'h3FF);
        record.towers[p] = line_values[p][9:0];
      end

      expect_line("J", JETS);
      for (int k = 0; k < JETS; k++) begin
        check_range(k, 32'hFFFFFF);
        record.jets[k] = line_values[k][23:0];
      end
      expect_line("K", JETS);
      for (int k = 0; k < JETS; k++) begin
        check_range(k, 32'h7FFF);
        record.corrected[k] = line_values[k][15:0];
      end
      expect_line("L", JETS);
      for (int k = 0; k < JETS; k++) begin
        check_range(k, 32'h7FF);
        record.calibrated[k] = line_values[k][10:0];
      end
      expect_line("F", SENT_JETS);
      for (int k = 0; k < SENT_JETS; k++) begin
        check_range(k, 32'h7FFFF);
        record.final_jets[k] = line_values[k][18:0];
      end
      expect_line("X", 1);
      check_range(0, 1);
      record.clamped = line_values[0][0];

      records.push_back(record);
      record_reset_at.push_back(reset_at);
      record_reset_cycles.push_back(reset_cycles);
    end
  endtask

  // SCHEDULE
  int record_count;
  int total_cycles;
  bit reset_map[];
  bit clean[];

  function automatic int start_cycle(int k);
    return FIRST_START + EVENT_PERIOD * k;
  endfunction

  task automatic add_reset(int first, int cycles);
    for (int c = first; c < first + cycles && c < total_cycles; c++) reset_map[c] = 1'b1;
  endtask

  task automatic build_schedule();
    int extra_record;
    int extra_at;
    int extra_cycles;
    record_count = records.size();
    total_cycles = start_cycle(record_count) + LATENCY;
    reset_map = new[total_cycles];
    clean = new[record_count];
    add_reset(0, FIRST_START);
    for (int k = 0; k < record_count; k++)
      if (record_reset_at[k] >= 0) add_reset(start_cycle(k) + record_reset_at[k], record_reset_cycles[k]);
    if ($value$plusargs("reset_record=%d", extra_record)) begin
      if (!$value$plusargs("reset_at=%d", extra_at)) extra_at = 26;
      if (!$value$plusargs("reset_cycles=%d", extra_cycles)) extra_cycles = 3;
      add_reset(start_cycle(extra_record) + extra_at, extra_cycles);
    end
    for (int k = 0; k < record_count; k++) begin
      clean[k] = 1'b1;
      for (int c = start_cycle(k); c <= start_cycle(k) + LATENCY; c++)
        if (reset_map[c]) clean[k] = 1'b0;
    end
  endtask

  // CHECKERS
  typedef enum {IDLE, HOLD, FLUSH} mode_t;
  mode_t mode = IDLE;
  int held;
  int checks;
  int data_errors;
  int hold_errors;
  int ready_errors;
  int reset_errors;
  int checked_records;
  string fault = "";
  bit fault_done;
  int fault_record = -1;
  int hold_cycles;

  function automatic string describe_final(logic [18:0] word);
    return $sformatf("valid %0d position %0d (column %0d ring %0d) et %0d",
                     word[18], word[17:10], word[17:10] / 6, word[17:10] % 6, word[9:0]);
  endfunction

  function automatic string describe_jet(logic [23:0] word);
    return $sformatf("position %0d (column %0d ring %0d) sum %0d",
                     word[22:15], word[22:15] / 6, word[22:15] % 6, word[14:0]);
  endfunction

  function automatic string slot(int cycle);
    if (cycle < FIRST_START) return $sformatf("cycle %0d, initial reset", cycle);
    return $sformatf("cycle %0d, record %0d s=%0d", cycle, (cycle - FIRST_START) / EVENT_PERIOD,
                     (cycle - FIRST_START) % EVENT_PERIOD);
  endfunction

  function automatic string where(int k, int cycle);
    return $sformatf("record %0d (event %0d side %0d) s=%0d", k, record_event[k], record_side[k],
                     cycle - start_cycle(k));
  endfunction

  task automatic mismatch(bit output_cycle, string text);
    if (output_cycle) data_errors++;
    else hold_errors++;
    report($sformatf("MISMATCH %s %s", output_cycle ? "data" : "hold", text));
  endtask

  task automatic check_outputs(int k, int cycle, bit output_cycle);
    record_t expected = records[k];
    bit expected_ready = output_cycle;

    if (fault_record < 0 && expected.final_jets[0][18]) fault_record = k;
    if (fault == "data" && output_cycle && k == fault_record && !fault_done) begin
      expected.final_jets[0][0] = ~expected.final_jets[0][0];
      fault_done = 1'b1;
      $display("fault injected: record %0d final 0 et bit 0 flipped in the expected value", k);
    end
    if (fault == "hold" && !output_cycle && k == fault_record && hold_cycles == 3 && !fault_done) begin
      expected.calibrated[0][0] = ~expected.calibrated[0][0];
      fault_done = 1'b1;
      $display("fault injected: record %0d calibrated 0 et bit 0 flipped in the held value", k);
    end
    if (fault == "ready" && output_cycle && k == fault_record && !fault_done) begin
      expected_ready = 1'b0;
      fault_done = 1'b1;
      $display("fault injected: record %0d final_ready expected low", k);
    end

    for (int j = 0; j < SENT_JETS; j++) begin
      logic [18:0] actual = {final_valid[j], final_position[j], final_et[j]};
      checks++;
      if (actual !== expected.final_jets[j])
        mismatch(output_cycle, $sformatf("%s final %0d: expected %s, actual %s", where(k, cycle), j,
                                         describe_final(expected.final_jets[j]), describe_final(actual)));
    end
    for (int j = 0; j < JETS; j++) begin
      logic [10:0] actual = {calibrated_valid[j], calibrated_et[j]};
      checks++;
      if (actual !== expected.calibrated[j])
        mismatch(output_cycle, $sformatf("%s calibrated %0d: expected valid %0d et %0d, actual valid %0d et %0d (jet %s, corrected sum %0d, calibration %0d)",
                                         where(k, cycle), j, expected.calibrated[j][10], expected.calibrated[j][9:0],
                                         actual[10], actual[9:0], describe_jet(expected.jets[j]), expected.corrected[j],
                                         expected.calibration[expected.jets[j][22:15] % 6]));
    end
    checks++;
    if (jet_clamped !== expected.clamped)
      mismatch(output_cycle, $sformatf("%s jet_clamped: expected %0d, actual %0d", where(k, cycle),
                                       expected.clamped, jet_clamped));
    checks++;
    if (final_ready !== expected_ready) begin
      ready_errors++;
      report($sformatf("MISMATCH ready %s final_ready: expected %0d, actual %0d", where(k, cycle),
                       expected_ready, final_ready));
    end
  endtask

  task automatic check_flush(int cycle, bit ready_free, string state);
    logic [SENT_JETS-1:0] expected_valid = '0;
    if (fault == "reset" && cycle > FIRST_START && !fault_done) begin
      expected_valid[0] = 1'b1;
      fault_done = 1'b1;
      $display("fault injected: %s, final_valid[0] expected high %s", slot(cycle), state);
    end
    checks += 3;
    if (final_valid !== expected_valid || calibrated_valid !== '0 || jet_clamped !== 1'b0) begin
      reset_errors++;
      report($sformatf("MISMATCH reset %s, %s: final_valid expected 0x%0h actual 0x%0h, calibrated_valid expected 0 actual 0x%0h, jet_clamped expected 0 actual %0d",
                       slot(cycle), state, expected_valid, final_valid, calibrated_valid, jet_clamped));
    end
    if (!ready_free) begin
      checks++;
      if (final_ready !== 1'b0) begin
        reset_errors++;
        report($sformatf("MISMATCH reset %s, %s: final_ready expected 0, actual 1", slot(cycle), state));
      end
    end
  endtask

  task automatic check_cycle(int cycle);
    int offset = cycle - FIRST_START - LATENCY;
    int k = (offset >= 0 && offset % EVENT_PERIOD == 0) ? offset / EVENT_PERIOD : -1;
    if (cycle == 0) return;
    if (reset_map[cycle - 1]) begin
      check_flush(cycle, 1'b0, "in reset");
      mode = FLUSH;
    end else if (k >= 0 && k < record_count) begin
      if (clean[k]) begin
        check_outputs(k, cycle, 1'b1);
        checked_records++;
        mode = HOLD;
        held = k;
        hold_cycles = 0;
      end else if (mode == FLUSH) begin
        check_flush(cycle, 1'b1, "after reset, interrupted event");
      end
    end else if (mode == HOLD) begin
      hold_cycles++;
      check_outputs(held, cycle, 1'b0);
    end else if (mode == FLUSH) begin
      check_flush(cycle, 1'b0, "after reset, before the first complete event");
    end
  endtask

  // STIMULUS
  // Outside its own side's six cycles lane_tower carries the other side of the same event,
  // where the file holds it, or noise, so a tower taken in the wrong cycle spoils the result.
  // The lanes stay silent from a reset until the next event_start. The jets change at
  // s = 28. The calibration changes at s = 20, after the previous event's final jets have
  // loaded (s = 43, which is s = 11 of this event) and before this event's first jet pair.
  bit lanes_quiet = 1'b1;
  int tower_shift;  // moves the towers off their pulse to prove the bench

  function automatic int lane_first(int side);
    return LANE_FIRST_RING + side * RINGS;
  endfunction

  function automatic int partner(int k);
    for (int other = k - 1; other <= k + 1; other += 2)
      if (other >= 0 && other < record_count && record_event[other] == record_event[k]
          && record_side[other] != record_side[k])
        return other;
    return -1;
  endfunction

  task automatic drive_lanes(int k, int s, int side);
    foreach (lane_tower[column]) lane_tower[column] = TOWER_WIDTH'($urandom());
    tower_first = 1'b0;
    if (lanes_quiet) return;

    tower_first = s == lane_first(side);
    for (int lane_side = 0; lane_side < SIDES; lane_side++) begin
      int ring = s - lane_first(lane_side) - tower_shift;
      int source = lane_side == side ? k : (k < record_count ? partner(k) : -1);
      if (ring < 0 || ring >= RINGS) continue;
      if (lane_side == side && k >= record_count) lane_tower = '0;
      else if (source >= 0)
        for (int column = 0; column < COLUMNS; column++)
          lane_tower[column] = records[source].towers[RINGS * column + ring];
    end
  endtask

  task automatic drive_cycle(int cycle);
    int k;
    int s;
    int side;
    reset = reset_map[cycle];
    event_start = 1'b0;
    jets_ready = 1'b0;
    if (reset) lanes_quiet = 1'b1;
    if (cycle < FIRST_START) begin
      drive_lanes(0, 0, 0);
      return;
    end
    k = (cycle - FIRST_START) / EVENT_PERIOD;
    s = (cycle - FIRST_START) % EVENT_PERIOD;
    side = k < record_count ? record_side[k] : 0;
    event_start = s == 0;
    if (event_start && !reset) lanes_quiet = 1'b0;
    drive_lanes(k, s, side);
    if (s == CALIBRATION_AT && k < record_count) calibration = records[k].calibration;
    if (s == JETS_AT) begin
      jets_ready = 1'b1;
      for (int j = 0; j < JETS; j++) begin
        logic [23:0] word = k < record_count ? records[k].jets[j] : '0;
        jet_valid[j] = word[23];
        jet_column[j] = 6'(word[22:15] / 6);
        jet_ring[j] = 3'(word[22:15] % 6);
        jet_sum[j] = word[14:0];
      end
    end
  endtask

  // MAIN
  initial begin
    string name;
    int errors;
    if (!$value$plusargs("vectors=%s", name)) $fatal(1, "no +vectors=FILE given");
    void'($value$plusargs("fault=%s", fault));
    if (!(fault inside {"", "data", "ready", "hold", "reset"})) $fatal(1, "unknown fault %s", fault);
    if ($value$plusargs("tower_shift=%d", tower_shift))
      $display("lane towers driven %0d cycles after their tower_first slot", tower_shift);
    void'($value$plusargs("max_messages=%d", message_limit));
    open_vectors(name);
    load_records();
    if (records.size() == 0) $fatal(1, "%s holds no records", name);
    build_schedule();

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clock);
      check_cycle(cycle);
      drive_cycle(cycle);
    end

    errors = data_errors + hold_errors + ready_errors + reset_errors;
    $display("tb_overlap_unit %s: records %0d, checked %0d, checks %0d, mismatches %0d (data %0d, ready %0d, hold %0d, reset %0d)",
             name, record_count, checked_records, checks, errors, data_errors, ready_errors, hold_errors,
             reset_errors);
    if (fault != "" && !fault_done) $fatal(1, "fault %s was never injected", fault);
    if (checks == 0 || checked_records == 0) $fatal(1, "nothing was checked");
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
