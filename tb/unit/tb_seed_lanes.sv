module tb_seed_lanes;
  import salado_pkg::*;

  localparam int EVENT_INTERVAL = 32;  // processing cycles
  localparam int ENTRIES = 4;          // corrected tower groups, minus rings 0-2 first
  localparam int LANE_FIRST_RING = 10; // minus side ring 0 on lane_tower, plus side six later

  // The package must carry the schedule of the specification
  initial begin
    if (CORRECTED_FIRST != 9 || SEED_FIRST_RING != 12 || SEED_SIDE_OFFSET != 6)
      $fatal(1, "salado_pkg schedule: CORRECTED_FIRST %0d, SEED_FIRST_RING %0d, SEED_SIDE_OFFSET %0d",
             CORRECTED_FIRST, SEED_FIRST_RING, SEED_SIDE_OFFSET);
  end

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic event_start = 1'b0;
  logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] corrected_tower = '0;
  logic [9:0] seed_threshold = '0;
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] lane_tower;
  logic [SIDES-1:0] tower_first;
  logic [SIDES-1:0] seed_strobe;
  logic [SIDES-1:0][2:0] seed_ring;
  logic [SIDES-1:0][COLUMNS-1:0] seed_valid;
  logic [SIDES-1:0][COLUMNS-1:0][SUM_WIDTH-1:0] window_sum;

  seed_lanes dut (.*);

  always #6.25 clock = ~clock;

  `include "vector_file.svh"

  // RECORDS
  typedef logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] towers_t;

  typedef struct {
    int gap;
    int reset_at;
    int reset_cycles;
    logic [9:0] threshold;
    towers_t towers;
    logic [RINGS-1:0][SIDES-1:0][COLUMNS-1:0] valid;
    logic [RINGS-1:0][SIDES-1:0][COLUMNS-1:0][SUM_WIDTH-1:0] sum;
  } record_t;

  record_t records[$];
  int seeds_expected;

  task automatic load_records(input string name);
    bit found;
    open_vectors(name);
    forever begin
      record_t record;
      next_line(found);
      if (!found) break;
      check_line("E", 2);
      record.gap = int'(line_values[1]);
      record.reset_at = -1;
      record.reset_cycles = 0;
      if (record.gap < EVENT_INTERVAL) parse_error("events closer than 32 cycles");

      next_line(found);
      if (found && line_tag == "R") begin
        check_line("R", 2);
        record.reset_at = int'(line_values[0]);
        record.reset_cycles = int'(line_values[1]);
        next_line(found);
      end
      if (!found) parse_error("file ends inside a record");
      check_line("T", 1);
      check_range(0, 32'h3FF);
      record.threshold = line_values[0][9:0];

      expect_line("C", SIDES * RINGS * COLUMNS);
      for (int index = 0; index < SIDES * RINGS * COLUMNS; index++) begin
        check_range(index, 32'h3FF);
        record.towers[index / (RINGS * COLUMNS)][index / COLUMNS % RINGS][index % COLUMNS] =
          line_values[index][9:0];
      end

      for (int side = 0; side < SIDES; side++) begin
        for (int ring = 0; ring < RINGS; ring++) begin
          expect_line("S", 4 + COLUMNS);
          if (line_values[0] != side || line_values[1] != ring) parse_error("seed rows out of order");
          check_range(2, 32'hF);
          record.valid[ring][side] = {line_values[2][3:0], line_values[3]};
          for (int column = 0; column < COLUMNS; column++) begin
            check_range(4 + column, 32'h7FFF);
            record.sum[ring][side][column] = line_values[4 + column][SUM_WIDTH-1:0];
            if (record.valid[ring][side][column]) seeds_expected++;
          end
        end
      end
      records.push_back(record);
    end
    $fclose(vector_file);
    if (records.size() == 0) $fatal(1, "%s holds no records", name);
  endtask

  // CHECKS
  int errors;
  int ring_checks, seeds_seen, reset_checks, tower_checks;
  string fault = "";
  int first_shift, tower_shift;

  task automatic fail(input string text);
    errors++;
    report(text);
  endtask

  function automatic int first_ring(input int side);
    return SEED_FIRST_RING + side * SEED_SIDE_OFFSET;
  endfunction

  function automatic int lane_first(input int side);
    return LANE_FIRST_RING + side * RINGS;
  endfunction

  // A side's seeds and sums carry meaning only while its own strobe is high
  task automatic check_cycle(input int current, input int s);
    logic [SIDES-1:0] strobe;
    logic [SIDES-1:0] pulse;
    for (int side = 0; side < SIDES; side++)
      strobe[side] = current >= 0 && s >= first_ring(side) && s < first_ring(side) + RINGS;
    if (seed_strobe !== strobe)
      fail($sformatf("MISMATCH record %0d s = %0d: seed_strobe %b, expected %b", current, s, seed_strobe, strobe));

    for (int side = 0; side < SIDES; side++) begin
      int ring;
      if (!strobe[side]) continue;
      ring = s - first_ring(side);
      if (seed_ring !== {SIDES{3'(ring)}})
        fail($sformatf("MISMATCH record %0d s = %0d side %0d: seed_ring %0h, expected %0d on each side", current,
                       s, side, seed_ring, ring));
      for (int column = 0; column < COLUMNS; column++) begin
        logic wanted_valid = records[current].valid[ring][side][column];
        logic [SUM_WIDTH-1:0] wanted_sum = records[current].sum[ring][side][column];
        if (seed_valid[side][column] !== wanted_valid
            || (wanted_valid && window_sum[side][column] !== wanted_sum))
          fail($sformatf("MISMATCH record %0d s = %0d side %0d ring %0d column %0d: seed %b sum %0d, model %b %0d",
                         current, s, side, ring, column, seed_valid[side][column], window_sum[side][column],
                         wanted_valid, wanted_sum));
        if (seed_valid[side][column] === 1'b1) seeds_seen++;
      end
      ring_checks++;
    end

    // Lane towers
    for (int side = 0; side < SIDES; side++)
      pulse[side] = current >= 0 && s == lane_first(side) + first_shift;
    if (tower_first !== pulse)
      fail($sformatf("MISMATCH record %0d s = %0d: tower_first %b, expected %b", current, s, tower_first, pulse));

    for (int side = 0; side < SIDES; side++) begin
      int ring = s - lane_first(side) - tower_shift;
      if (current < 0 || ring < 0 || ring >= RINGS) continue;
      for (int column = 0; column < COLUMNS; column++)
        if (lane_tower[column] !== records[current].towers[side][ring][column])
          fail($sformatf("MISMATCH record %0d s = %0d side %0d ring %0d column %0d: lane_tower %0d, expected %0d",
                         current, s, side, ring, column, lane_tower[column],
                         records[current].towers[side][ring][column]));
      tower_checks++;
    end
  endtask

  // STIMULUS
  // Tower group k of an event is applied at s = 9 + k and held until the same cycle of the
  // next event, as the tower store does. Outside an event the towers are noise. The
  // threshold changes at event_start, ten cycles clear of any comparison.
  string vector_path;

  task automatic load_group(input int record, input int group);
    for (int ring = 3 * (group % 2); ring < 3 * (group % 2) + 3; ring++)
      corrected_tower[group / 2][ring] = records[record].towers[group / 2][ring];
  endtask

  initial begin
    int next;
    int current;
    int s;
    int reset_left;
    bit flushing;
    int quiet_starts;

    reset = 1'b1;
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors=FILE given");
    void'($value$plusargs("max_messages=%d", message_limit));
    void'($value$plusargs("fault=%s", fault));
    if (!(fault inside {"", "first", "tower", "reset"})) $fatal(1, "unknown fault %s", fault);
    first_shift = int'(fault == "first");
    tower_shift = int'(fault == "tower");
    load_records(vector_path);

    next = 0;
    current = -1;
    s = 0;
    reset_left = 4;
    flushing = 1'b0;
    quiet_starts = 0;

    while (next < records.size() || (current >= 0 && s < first_ring(SIDES - 1) + RINGS)) begin
      @(negedge clock);
      event_start = 1'b0;
      s++;

      // RESET
      // The outputs are cleared from the cycle after reset is first sampled until the
      // next event starts.
      if (reset) begin
        flushing = 1'b1;
        quiet_starts = fault == "reset" ? 2 : 1;
      end
      if (reset_left > 0) begin
        reset_left--;
        reset = reset_left > 0;
      end else if (current >= 0 && records[current].reset_at == s) begin
        reset = 1'b1;
        reset_left = records[current].reset_cycles;
        current = -1;
      end

      // EVENT START
      if (!reset && next < records.size() && (current < 0 || s == records[next].gap)) begin
        event_start = 1'b1;
        seed_threshold = records[next].threshold;
        current = next;
        next++;
        s = 0;
      end

      if (current < 0) begin
        foreach (corrected_tower[side, ring, column]) corrected_tower[side][ring][column] = 10'($urandom());
      end else begin
        for (int group = 0; group < ENTRIES; group++)
          if (s == CORRECTED_FIRST + group) load_group(current, group);
      end

      #1;
      if (flushing) begin
        if (seed_strobe !== '0 || seed_valid !== '0)
          fail($sformatf("MISMATCH after reset: seed_strobe %b, seed_valid %018h %018h", seed_strobe,
                         seed_valid[1], seed_valid[0]));
        reset_checks++;
      end
      if (quiet_starts > 0) begin
        if (tower_first !== '0)
          fail($sformatf("MISMATCH after reset s = %0d: tower_first %b, expected 00", s, tower_first));
        reset_checks++;
      end
      if (event_start) begin
        flushing = 1'b0;
        if (quiet_starts > 0) quiet_starts--;
      end
      if (!reset) check_cycle(current, s);
    end

    repeat (40) begin
      @(negedge clock);
      if (seed_strobe !== '0) fail($sformatf("MISMATCH seed_strobe %b with no event", seed_strobe));
      if (tower_first !== '0) fail($sformatf("MISMATCH tower_first %b with no event", tower_first));
    end

    $display("tb_seed_lanes: %0d records, %0d ring checks, %0d lane tower rings, %0d seeds seen, %0d reset checks, %0d errors",
             records.size(), ring_checks, tower_checks, seeds_seen, reset_checks, errors);
    if (errors != 0) $fatal(1, "tb_seed_lanes FAILED");
    if (ring_checks == 0 || tower_checks == 0 || seeds_seen == 0 || reset_checks == 0) $fatal(1, "tb_seed_lanes checked nothing");
    $display("tb_seed_lanes PASSED");
    $finish;
  end

endmodule
