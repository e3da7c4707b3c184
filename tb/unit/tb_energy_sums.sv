// Energy sums against the model, with host writes and resets in traffic.
module tb_energy_sums;
  import salado_pkg::*;

  parameter COSINE_FILE = "rtl/tables/cosine.mem";
  parameter SINE_FILE = "rtl/tables/sine.mem";

  localparam int CORDIC_LATENCY = 11;
  localparam int CORDIC_INTERVAL = 8;
  localparam int TAIL_CYCLES = 100;
  localparam int LANES = COLUMNS / 2;            // one coefficient word serves two streams
  localparam int SPY_FIRST = STREAM_FIRST + 1;

  // The package must carry the schedule of the specification
  initial begin
    if (STREAM_FIRST != 12 || STREAM_GROUPS != 12 || STREAMS != 36 || FINAL_READY != 44 || SUMS_READY != 46)
      $fatal(1, "salado_pkg schedule: STREAM_FIRST %0d, %0d groups of %0d, FINAL_READY %0d, SUMS_READY %0d",
             STREAM_FIRST, STREAM_GROUPS, STREAMS, FINAL_READY, SUMS_READY);
  end

  logic clock;
  logic reset = 1'b0;
  logic event_start = 1'b0;
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] tower_stream = '0;
  logic [SIDES-1:0][JETS-1:0] calibrated_valid = '0;
  logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et = '0;
  logic [9:0] ht_threshold = '0;
  logic coefficient_write_enable = 1'b0;
  logic coefficient_write_component = 1'b0;
  logic [8:0] coefficient_write_address = '0;
  logic [17:0] coefficient_write_data = '0;
  logic coefficient_read_enable = 1'b0;
  logic coefficient_read_component = 1'b0;
  logic [8:0] coefficient_read_address = '0;
  logic [18:0] et;
  logic signed [23:0] ex, ey;
  logic [23:0] met;
  logic [11:0] met_phi;
  logic [14:0] ht;
  logic sums_ready;
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] spy_tower;
  logic [3:0] spy_group;
  logic spy_valid;
  logic coefficient_read_done;
  logic [17:0] coefficient_read_data;

  energy_sums #(.COSINE_FILE(COSINE_FILE), .SINE_FILE(SINE_FILE)) dut (.*);

  logic cordic_reset = 1'b0, cordic_start = 1'b0;
  logic signed [23:0] cordic_ex = '0, cordic_ey = '0;
  logic [23:0] cordic_met;
  logic [11:0] cordic_phi;

  met_cordic cordic_alone (
    .clock, .reset(cordic_reset), .start(cordic_start), .ex(cordic_ex), .ey(cordic_ey), .met(cordic_met), .met_phi(cordic_phi)
  );

  initial begin
    clock = 1'b0;
    forever #6.25 clock = ~clock;
  end

  `include "vector_file.svh"

  // RECORDS
  typedef struct packed {
    logic [18:0] et;
    logic [23:0] ex, ey, met;
    logic [11:0] met_phi;
    logic [14:0] ht;
  } sums_t;

  typedef logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] towers_t;

  int event_cycle[$];
  bit event_check[$];
  towers_t event_towers[$];
  logic [SIDES-1:0][JETS-1:0] event_valid[$];
  logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0] event_et[$];
  logic [9:0] event_threshold[$];
  sums_t event_sums[$];

  int write_cycle[$];
  logic write_component[$];
  logic [8:0] write_address[$];
  logic [17:0] write_data[$];
  logic [1:0] write_delays[$];                        // bit 0 lands 3 cycles later, bit 1 lands 4

  int read_cycle[$];
  logic read_component[$];
  logic [8:0] read_address[$];
  int read_first[$];                                  // the answer may come in any cycle of this window
  int read_last[$];
  logic [17:0] read_data[$];

  int reset_start[$];
  int reset_count[$];

  logic [23:0] cordic_input_ex[$], cordic_input_ey[$], cordic_output_met[$];
  logic [11:0] cordic_output_phi[$];

  task automatic load_vectors();
    bit found;
    string name;
    if (!$value$plusargs("vectors=%s", name)) $fatal(1, "no +vectors= file given");
    open_vectors(name);
    forever begin
      next_line(found);
      if (!found) break;
      case (line_tag)
        "R": begin
          check_line("R", 2);
          reset_start.push_back(int'(line_values[0]));
          reset_count.push_back(int'(line_values[1]));
        end
        "W": begin
          check_line("W", 5);
          check_range(4, 32'h3);
          write_cycle.push_back(int'(line_values[0]));
          write_component.push_back(line_values[1][0]);
          write_address.push_back(line_values[2][8:0]);
          write_data.push_back(line_values[3][17:0]);
          write_delays.push_back(line_values[4][1:0]);
        end
        "Q": begin
          check_line("Q", 6);
          if (line_values[3] <= line_values[0]) parse_error("read answered before it is made");
          if (line_values[4] < line_values[3]) parse_error("read window ends before it starts");
          if (read_last.size() > 0 && int'(line_values[3]) <= read_last[$])
            parse_error("read windows overlap");
          read_cycle.push_back(int'(line_values[0]));
          read_component.push_back(line_values[1][0]);
          read_address.push_back(line_values[2][8:0]);
          read_first.push_back(int'(line_values[3]));
          read_last.push_back(int'(line_values[4]));
          read_data.push_back(line_values[5][17:0]);
        end
        "E": begin
          towers_t towers;
          logic [SIDES-1:0][JETS-1:0] valid;
          logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0] jet_et;
          sums_t sums;
          check_line("E", 2);
          event_cycle.push_back(int'(line_values[0]));
          event_check.push_back(line_values[1][0]);

          expect_line("T", SIDES * RINGS * COLUMNS);
          for (int side = 0; side < SIDES; side++)
            for (int ring = 0; ring < RINGS; ring++)
              for (int column = 0; column < COLUMNS; column++) begin
                check_range((side * RINGS + ring) * COLUMNS + column, 32'h3FF);
                towers[side][ring][column] = line_values[(side * RINGS + ring) * COLUMNS + column][9:0];
              end
          event_towers.push_back(towers);

          expect_line("J", SIDES * JETS);
          for (int side = 0; side < SIDES; side++)
            for (int jet = 0; jet < JETS; jet++) begin
              check_range(side * JETS + jet, 32'h7FF);
              valid[side][jet] = line_values[side * JETS + jet][10];
              jet_et[side][jet] = line_values[side * JETS + jet][9:0];
            end
          event_valid.push_back(valid);
          event_et.push_back(jet_et);

          expect_line("H", 1);
          check_range(0, 32'h3FF);
          event_threshold.push_back(line_values[0][9:0]);

          expect_line("S", 6);
          sums = '{et: line_values[0][18:0], ex: line_values[1][23:0], ey: line_values[2][23:0],
                   met: line_values[3][23:0], met_phi: line_values[4][11:0], ht: line_values[5][14:0]};
          event_sums.push_back(sums);
        end
        "C": begin
          check_line("C", 4);
          cordic_input_ex.push_back(line_values[0][23:0]);
          cordic_input_ey.push_back(line_values[1][23:0]);
          cordic_output_met.push_back(line_values[2][23:0]);
          cordic_output_phi.push_back(line_values[3][11:0]);
        end
        default: parse_error($sformatf("unknown line %s", line_tag));
      endcase
    end
    if (reset_start.size() == 0 || reset_start[0] != 0) parse_error("the run must start with a reset at cycle 0");
    if (event_cycle.size() == 0) parse_error("no events");
    if (cordic_input_ex.size() == 0) parse_error("no CORDIC lines");
  endtask

  // CHECKS
  int passed, failed;

  function automatic string show(input sums_t value);
    return $sformatf("et %05h ex %06h ey %06h met %06h phi %03h ht %04h",
                     value.et, value.ex, value.ey, value.met, value.met_phi, value.ht);
  endfunction

  sums_t observed;
  assign observed = '{et: et, ex: ex, ey: ey, met: met, met_phi: met_phi, ht: ht};

  // A reset driven in any cycle from an event's start to cycle - 1 ends that event.
  function automatic bit cut_by_reset(input int start, input int cycle);
    foreach (reset_start[index])
      if (reset_start[index] < cycle && reset_start[index] + reset_count[index] > start) return 1'b1;
    return 1'b0;
  endfunction

  // The event whose group cycle - start - first is due, the latest one if two overlap
  function automatic int event_in_group(input int cycle, input int first);
    int found = -1;
    foreach (event_cycle[index])
      if (cycle - event_cycle[index] >= first && cycle - event_cycle[index] < first + STREAM_GROUPS) found = index;
    return found;
  endfunction

  // Group g is ring g mod 6 of side g / 6, stream c its column c
  function automatic logic [COLUMNS-1:0][TOWER_WIDTH-1:0] group_towers(input int index, input int group);
    return event_towers[index][group / RINGS][group % RINGS];
  endfunction

  // COEFFICIENT WRITE HAZARD
  // Simulation reads old data when a block RAM word is written and read in one cycle, but
  // the device does not, so every such cycle is an error here.
  int collisions, held_writes;
  int streamed_groups, spy_groups;
  int read_waits[STREAM_GROUPS + 1];

  always @(posedge clock) begin
    logic read_now;
    read_now = 1'b0;
    if (dut.coefficients.read_enable)
      for (int lane = 0; lane < LANES; lane++)
        if (dut.coefficients.read_word[lane] == dut.coefficients.ram_address[8:1]) read_now = 1'b1;
    if (dut.coefficients.host_issue && dut.coefficients.read_word[0] == dut.coefficients.ram_address[8:1])
      read_now = 1'b1;
    if (dut.coefficients.ram_write && read_now) begin
      if (dut.coefficients.host_issue)
        report($sformatf("coefficient write to %0d in the cycle a host read takes its word",
                         dut.coefficients.ram_address));
      else
        report($sformatf("coefficient write to %0d in the cycle its group %0d is read",
                         dut.coefficients.ram_address, dut.coefficients.read_group));
      collisions++;
    end
    if (dut.coefficients.held_valid) held_writes++;
  end

  initial begin
    int last_cycle, cordic_checked;
    int next_start, next_jets, next_ready, next_write;
    int next_landing, next_read, next_answer, landed_writes;
    bit holding;
    sums_t held;

    load_vectors();
    last_cycle = event_cycle[$] + SUMS_READY + TAIL_CYCLES;
    if (CORDIC_INTERVAL * (cordic_input_ex.size() + 2) + CORDIC_LATENCY > last_cycle)
      last_cycle = CORDIC_INTERVAL * (cordic_input_ex.size() + 2) + CORDIC_LATENCY;
    next_start = 0;
    next_jets = 0;
    next_ready = 0;
    next_write = 0;
    next_landing = 0;
    next_read = 0;
    next_answer = 0;
    landed_writes = 0;
    holding = 1'b0;
    cordic_checked = 0;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      bit in_reset, ready_due, ready_checked;
      @(negedge clock);

      // RESET
      in_reset = 1'b0;
      foreach (reset_start[index])
        if (cycle >= reset_start[index] && cycle < reset_start[index] + reset_count[index]) in_reset = 1'b1;
      reset = in_reset;
      if (in_reset) holding = 1'b0;

      // HOST WRITES
      coefficient_write_enable = 1'b0;
      if (next_write < write_cycle.size() && write_cycle[next_write] == cycle) begin
        coefficient_write_enable = 1'b1;
        coefficient_write_component = write_component[next_write];
        coefficient_write_address = write_address[next_write];
        coefficient_write_data = write_data[next_write];
        next_write++;
      end

      // WRITE LANDINGS
      // Each write must reach the lane RAM write port, in order, 3 or 4 cycles after it
      // is made as its delays allow. A write made during a reset must never reach it.
      while (next_landing < write_cycle.size() && write_delays[next_landing] == 2'b00) next_landing++;
      if (dut.coefficients.ram_write === 1'b1) begin
        if (next_landing < write_cycle.size() && cycle >= write_cycle[next_landing] + 3
            && cycle <= write_cycle[next_landing] + 4) begin
          int delay;
          delay = cycle - write_cycle[next_landing];
          if (!write_delays[next_landing][delay - 3]) begin
            report($sformatf("cycle %0d: write of cycle %0d to %0d lands after %0d cycles, expected %0d", cycle,
                             write_cycle[next_landing], write_address[next_landing], delay, 7 - delay));
            failed++;
          end else if (dut.coefficients.ram_component !== write_component[next_landing]
                       || dut.coefficients.ram_address !== write_address[next_landing]
                       || dut.coefficients.ram_data !== write_data[next_landing]) begin
            report($sformatf("cycle %0d: write of cycle %0d lands as %0d %0d %05h, expected %0d %0d %05h",
                             cycle, write_cycle[next_landing], dut.coefficients.ram_component,
                             dut.coefficients.ram_address, dut.coefficients.ram_data, write_component[next_landing],
                             write_address[next_landing], write_data[next_landing]));
            failed++;
          end else begin
            passed++;
            landed_writes++;
          end
          next_landing++;
        end else begin
          report($sformatf("cycle %0d: coefficient write to %0d out of schedule", cycle, dut.coefficients.ram_address));
          failed++;
        end
      end else if (next_landing < write_cycle.size() && cycle == write_cycle[next_landing] + 4) begin
        report($sformatf("cycle %0d: write of cycle %0d to %0d has not reached the lane RAMs", cycle,
                         write_cycle[next_landing], write_address[next_landing]));
        failed++;
        next_landing++;
      end

      // HOST READS
      coefficient_read_enable = 1'b0;
      if (next_read < read_cycle.size() && read_cycle[next_read] == cycle) begin
        coefficient_read_enable = 1'b1;
        coefficient_read_component = read_component[next_read];
        coefficient_read_address = read_address[next_read];
        next_read++;
      end
      // Each read is answered once, in its window of 0 to 12 cycles of waiting for the port
      if (next_answer < read_cycle.size() && cycle >= read_first[next_answer] && cycle <= read_last[next_answer]
          && coefficient_read_done === 1'b1) begin
        if (coefficient_read_data !== read_data[next_answer]) begin
          report($sformatf("cycle %0d: read of %0d %0d gives %05h, expected %05h", cycle, read_component[next_answer],
                           read_address[next_answer], coefficient_read_data, read_data[next_answer]));
          failed++;
        end else begin
          passed++;
          read_waits[cycle - read_first[next_answer]]++;
        end
        next_answer++;
      end else if (next_answer < read_cycle.size() && cycle == read_last[next_answer]) begin
        report($sformatf("cycle %0d: read of cycle %0d has no answer", cycle, read_cycle[next_answer]));
        failed++;
        next_answer++;
      end else if (cycle > reset_start[0] && coefficient_read_done !== 1'b0) begin
        report($sformatf("cycle %0d: coefficient_read_done out of schedule", cycle));
        failed++;
      end

      // EVENT INPUTS
      event_start = 1'b0;
      if (next_start < event_cycle.size() && event_cycle[next_start] == cycle) begin
        event_start = 1'b1;
        next_start++;
      end

      // TOWER STREAMS
      // Group g of an event at s = 12 + g, and random values in every other cycle, which
      // carry no meaning
      begin
        int index;
        index = event_in_group(cycle, STREAM_FIRST);
        if (index >= 0) begin
          tower_stream = group_towers(index, cycle - event_cycle[index] - STREAM_FIRST);
          streamed_groups++;
        end else begin
          for (int column = 0; column < COLUMNS; column++) tower_stream[column] = TOWER_WIDTH'($urandom());
        end
      end
      if (next_jets < event_cycle.size() && event_cycle[next_jets] + FINAL_READY == cycle) begin
        calibrated_valid = event_valid[next_jets];
        calibrated_et = event_et[next_jets];
        ht_threshold = event_threshold[next_jets];
        next_jets++;
      end

      // OUTPUTS
      ready_due = 1'b0;
      ready_checked = 1'b0;
      if (next_ready < event_cycle.size() && event_cycle[next_ready] + SUMS_READY == cycle) begin
        ready_due = event_check[next_ready];
        ready_checked = 1'b1;
        if (ready_due) begin
          if (sums_ready !== 1'b1) begin
            report($sformatf("cycle %0d: event at %0d has no sums_ready", cycle, event_cycle[next_ready]));
            failed++;
          end else if (observed !== event_sums[next_ready]) begin
            report($sformatf("cycle %0d: event at %0d gives %s, expected %s", cycle, event_cycle[next_ready],
                             show(observed), show(event_sums[next_ready])));
            failed++;
          end else begin
            passed++;
          end
          held = event_sums[next_ready];
          holding = 1'b1;
        end
        next_ready++;
      end
      // Outputs are undefined until the first reset has been clocked in
      if (cycle > reset_start[0] && !ready_due && sums_ready !== 1'b0) begin
        report($sformatf("cycle %0d: sums_ready%s", cycle,
                         ready_checked ? " for an event cut by a reset" : " out of schedule"));
        failed++;
      end else if (ready_checked && !ready_due) begin
        passed++;
      end
      if (holding && !ready_due && observed !== held) begin
        report($sformatf("cycle %0d: outputs changed to %s between events", cycle, show(observed)));
        failed++;
        holding = 1'b0;
      end

      // SPY TAP
      // Group g of every event that no reset has cut, at s = 13 + g, and spy_valid low in
      // every other cycle once the first reset is in
      begin
        int index, group;
        bit due;
        index = event_in_group(cycle, SPY_FIRST);
        due = index >= 0 && !cut_by_reset(event_cycle[index], cycle);
        group = index >= 0 ? cycle - event_cycle[index] - SPY_FIRST : 0;
        if (cycle > reset_start[0] && spy_valid !== due) begin
          report($sformatf("cycle %0d: spy_valid %b, expected %b", cycle, spy_valid, due));
          failed++;
        end else if (due && (spy_group !== 4'(group) || spy_tower !== group_towers(index, group))) begin
          report($sformatf("cycle %0d: event at %0d spy group %0d, expected %0d", cycle, event_cycle[index],
                           spy_group, group));
          for (int column = 0; column < COLUMNS; column++)
            if (spy_tower[column] !== group_towers(index, group)[column])
              report($sformatf("  spy_tower[%0d] %03h, expected %03h", column, spy_tower[column],
                               group_towers(index, group)[column]));
          failed++;
        end else if (due) begin
          passed++;
          spy_groups++;
        end
      end

      // STANDALONE CORDIC
      // One vector every 8 cycles from cycle 16, checked 11 cycles later. Only the first
      // reset of the program reaches it.
      cordic_reset = cycle < reset_start[0] + reset_count[0];
      cordic_start = 1'b0;
      if (cycle >= 2 * CORDIC_INTERVAL && cycle % CORDIC_INTERVAL == 0
          && cycle / CORDIC_INTERVAL - 2 < cordic_input_ex.size()) begin
        int index;
        index = cycle / CORDIC_INTERVAL - 2;
        cordic_start = 1'b1;
        cordic_ex = cordic_input_ex[index];
        cordic_ey = cordic_input_ey[index];
      end
      if (cycle >= 2 * CORDIC_INTERVAL + CORDIC_LATENCY && (cycle - CORDIC_LATENCY) % CORDIC_INTERVAL == 0
          && (cycle - CORDIC_LATENCY) / CORDIC_INTERVAL - 2 < cordic_input_ex.size()) begin
        int index;
        index = (cycle - CORDIC_LATENCY) / CORDIC_INTERVAL - 2;
        cordic_checked++;
        if (cordic_met !== cordic_output_met[index] || cordic_phi !== cordic_output_phi[index]) begin
          report($sformatf("CORDIC ex %06h ey %06h gives met %06h phi %03h, expected %06h %03h",
                           cordic_input_ex[index], cordic_input_ey[index], cordic_met, cordic_phi,
                           cordic_output_met[index], cordic_output_phi[index]));
          failed++;
        end else begin
          passed++;
        end
      end
    end

    if (next_ready != event_cycle.size() || cordic_checked != cordic_input_ex.size()
        || next_landing != write_cycle.size() || next_answer != read_cycle.size()) begin
      report("vectors left unchecked at the end of the run");
      failed++;
    end
    failed += collisions;
    if (held_writes == 0) begin
      report("no coefficient write was held, so the write hazard went untested");
      failed++;
    end
    $display("tb_energy_sums: %0d events, %0d CORDIC vectors, %0d coefficient writes landed, %0d held",
             event_cycle.size(), cordic_input_ex.size(), landed_writes, held_writes);
    $display("tb_energy_sums: %0d coefficient reads, %0d write hazards", read_cycle.size(), collisions);
    $display("tb_energy_sums: %0d stream groups driven, %0d spy groups checked", streamed_groups, spy_groups);
    begin
      string line;
      line = "tb_energy_sums: coefficient read answers after a wait of";
      foreach (read_waits[wait_cycles])
        if (read_waits[wait_cycles] > 0) line = {line, $sformatf(" %0d: %0d,", wait_cycles, read_waits[wait_cycles])};
      $display("%s", line.substr(0, line.len() - 2));
    end
    if (spy_groups == 0) begin
      report("no spy group was checked");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_energy_sums failed");
    $finish;
  end

endmodule
