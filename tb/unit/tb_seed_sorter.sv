module tb_seed_sorter;
  import salado_pkg::*;

  // SEED_FIRST_RING for the minus side's sorter, SEED_FIRST_RING + SEED_SIDE_OFFSET for the plus side's
  parameter int FIRST_RING = SEED_FIRST_RING;
  parameter int INPUT_STAGE = 0;              // as the sorter's, one more input register

  localparam int EVENT_PERIOD = 32;
  localparam int LATENCY = FIRST_RING + INPUT_STAGE + RINGS - 1 + 5;  // jets loaded five cycles after the last ring
  localparam int FIRST_START = 6;                       // initial reset covers cycles 0 to 5

  // The package must carry the schedule of the specification
  initial begin
    if (SEED_FIRST_RING != 12 || SEED_SIDE_OFFSET != 6 || JETS_READY != 28)
      $fatal(1, "salado_pkg schedule: SEED_FIRST_RING %0d, SEED_SIDE_OFFSET %0d, JETS_READY %0d",
             SEED_FIRST_RING, SEED_SIDE_OFFSET, JETS_READY);
    if (FIRST_RING != SEED_FIRST_RING && FIRST_RING != SEED_FIRST_RING + SEED_SIDE_OFFSET)
      $fatal(1, "FIRST_RING %0d is neither side's", FIRST_RING);
  end

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic event_start = 1'b0;
  logic seed_strobe = 1'b0;
  logic [2:0] seed_ring = '0;
  logic [COLUMNS-1:0] seed_valid = '0;
  logic [COLUMNS-1:0][SUM_WIDTH-1:0] window_sum = '0;
  logic [JETS-1:0] jet_valid;
  logic [JETS-1:0][SUM_WIDTH-1:0] jet_sum;
  logic [JETS-1:0][5:0] jet_column;
  logic [JETS-1:0][2:0] jet_ring;
  logic seed_overflow;
  logic jets_ready;

  seed_sorter #(.FIRST_RING(FIRST_RING), .INPUT_STAGE(INPUT_STAGE)) dut (.*);

  always #6.25 clock = ~clock;

  `include "vector_file.svh"

  // RECORDS
  typedef struct packed {
    logic [RINGS-1:0][COLUMNS-1:0][15:0] seeds;  // valid << 15 | window_sum
    logic [JETS-1:0][23:0] jets;                  // valid << 23 | position << 15 | sum
    logic overflow;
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
      for (int ring = 0; ring < RINGS; ring++) begin
        if (ring > 0) next_line(found);
        if (!found) parse_error("file ends inside a record");
        check_line("S", COLUMNS + 1);
        if (line_values[0] != ring) parse_error($sformatf("S line for ring %0d where ring %0d is due", line_values[0], ring));
        for (int column = 0; column < COLUMNS; column++) begin
          check_range(column + 1, 32'hFFFF);
          record.seeds[ring][column] = line_values[column + 1][15:0];
        end
      end

      expect_line("J", JETS);
      for (int k = 0; k < JETS; k++) begin
        check_range(k, 32'hFFFFFF);
        record.jets[k] = line_values[k][23:0];
      end
      expect_line("O", 1);
      check_range(0, 1);
      record.overflow = line_values[0][0];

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
      if (!$value$plusargs("reset_at=%d", extra_at)) extra_at = 17;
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
  int read_checks;  // checks at s = JETS_READY, where the overlap units read the jets

  // The sorter gives column and ring apart, so they are checked apart, and a
  // ring of 6 or 7 cannot pass as the next column's ring 0 or 1.
  function automatic logic [24:0] split_position(logic [23:0] word);
    return {word[23], 6'(word[22:15] / 6), 3'(word[22:15] % 6), word[14:0]};
  endfunction

  function automatic string describe(logic [24:0] word);
    return $sformatf("valid %0d column %0d ring %0d (position %0d) sum %0d",
                     word[24], word[23:18], word[17:15], 6 * word[23:18] + 32'(word[17:15]), word[14:0]);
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

  task automatic check_outputs(int k, int cycle, bit output_cycle);
    record_t expected = records[k];
    bit expected_ready = output_cycle;
    string kind = output_cycle ? "data" : "hold";

    if (fault_record < 0 && expected.jets[0][23]) fault_record = k;
    if (fault == "data" && output_cycle && k == fault_record && !fault_done) begin
      expected.jets[0][0] = ~expected.jets[0][0];
      fault_done = 1'b1;
      $display("fault injected: record %0d jet 0 sum bit 0 flipped in the expected value", k);
    end
    if (fault == "hold" && !output_cycle && k == fault_record && hold_cycles == 3 && !fault_done) begin
      expected.jets[0][0] = ~expected.jets[0][0];
      fault_done = 1'b1;
      $display("fault injected: record %0d jet 0 sum bit 0 flipped in the held value", k);
    end
    if (fault == "ready" && output_cycle && k == fault_record && !fault_done) begin
      expected_ready = 1'b0;
      fault_done = 1'b1;
      $display("fault injected: record %0d jets_ready expected low", k);
    end

    for (int j = 0; j < JETS; j++) begin
      logic [24:0] actual = {jet_valid[j], jet_column[j], jet_ring[j], jet_sum[j]};
      checks++;
      if (actual !== split_position(expected.jets[j])) begin
        if (output_cycle) data_errors++;
        else hold_errors++;
        report($sformatf("MISMATCH %s %s jet %0d: expected %s, actual %s", kind, where(k, cycle), j,
                         describe(split_position(expected.jets[j])), describe(actual)));
      end
    end
    checks++;
    if (seed_overflow !== expected.overflow) begin
      if (output_cycle) data_errors++;
      else hold_errors++;
      report($sformatf("MISMATCH %s %s seed_overflow: expected %0d, actual %0d", kind, where(k, cycle),
                       expected.overflow, seed_overflow));
    end
    checks++;
    if (jets_ready !== expected_ready) begin
      ready_errors++;
      report($sformatf("MISMATCH ready %s jets_ready: expected %0d, actual %0d", where(k, cycle),
                       expected_ready, jets_ready));
    end
  endtask

  task automatic check_flush(int cycle, bit ready_free, string state);
    logic [JETS-1:0] expected_valid = '0;
    if (fault == "reset" && cycle > FIRST_START && !fault_done) begin
      expected_valid[0] = 1'b1;
      fault_done = 1'b1;
      $display("fault injected: %s, jet_valid[0] expected high %s", slot(cycle), state);
    end
    checks += 2;
    if (jet_valid !== expected_valid || seed_overflow !== 1'b0) begin
      reset_errors++;
      report($sformatf("MISMATCH reset %s, %s: jet_valid expected 0x%0h actual 0x%0h, seed_overflow expected 0 actual %0d",
                       slot(cycle), state, expected_valid, jet_valid, seed_overflow));
    end
    if (!ready_free) begin
      checks++;
      if (jets_ready !== 1'b0) begin
        reset_errors++;
        report($sformatf("MISMATCH reset %s, %s: jets_ready expected 0, actual 1", slot(cycle), state));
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
        if (LATENCY == JETS_READY) read_checks++;
        mode = HOLD;
        held = k;
        hold_cycles = 0;
      end else if (mode == FLUSH) begin
        check_flush(cycle, 1'b1, "after reset, interrupted event");
      end
    end else if (mode == HOLD) begin
      hold_cycles++;
      check_outputs(held, cycle, 1'b0);
      if (cycle - start_cycle(held) == JETS_READY) read_checks++;
    end else if (mode == FLUSH) begin
      check_flush(cycle, 1'b0, "after reset, before the first complete event");
    end
  endtask

  // STIMULUS
  task automatic drive_cycle(int cycle);
    int k;
    int s;
    reset = reset_map[cycle];
    k = (cycle - FIRST_START) / EVENT_PERIOD;
    s = (cycle - FIRST_START) % EVENT_PERIOD;
    event_start = cycle >= FIRST_START && s == 0;
    if (cycle >= FIRST_START && s >= FIRST_RING && s < FIRST_RING + RINGS) begin
      int ring = s - FIRST_RING;
      seed_strobe = 1'b1;
      seed_ring = 3'(ring);
      for (int column = 0; column < COLUMNS; column++) begin
        logic [15:0] word = k < record_count ? records[k].seeds[ring][column] : '0;
        seed_valid[column] = word[15];
        window_sum[column] = word[14:0];
      end
    end else begin
      // Lane outputs are not qualified outside the strobe, so drive noise there.
      seed_strobe = 1'b0;
      seed_ring = 3'($urandom);
      seed_valid = COLUMNS'({$urandom, $urandom});
      for (int column = 0; column < COLUMNS; column++) window_sum[column] = 15'($urandom);
    end
  endtask

  // MAIN
  initial begin
    string name;
    int errors;
    if (!$value$plusargs("vectors=%s", name)) $fatal(1, "no +vectors=FILE given");
    void'($value$plusargs("fault=%s", fault));
    if (!(fault inside {"", "data", "ready", "hold", "reset"})) $fatal(1, "unknown fault %s", fault);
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
    $display("tb_seed_sorter %s first ring at s = %0d: records %0d, checked %0d, checks %0d, read at s = %0d %0d, mismatches %0d (data %0d, ready %0d, hold %0d, reset %0d)",
             name, FIRST_RING, record_count, checked_records, checks, JETS_READY, read_checks, errors, data_errors,
             ready_errors, hold_errors, reset_errors);
    if (fault != "" && !fault_done) $fatal(1, "fault %s was never injected", fault);
    if (checks == 0 || checked_records == 0 || read_checks == 0) $fatal(1, "nothing was checked");
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
