// Output framer against the model, with rank table writes and resets in traffic.
module tb_output_framer;
  import salado_pkg::*;

  parameter RANK_FILE = "rtl/tables/rank_table.mem";

  localparam int TAIL_CYCLES = 100;
  localparam int LINKS = 3;

  // The package must carry the schedule of the specification
  initial begin
    if (FLAGS_READY != 7 || JETS_READY != 28 || FINAL_READY != 44 || SUMS_READY != 46 || FRAMES_READY != 48)
      $fatal(1, "salado_pkg schedule: FLAGS_READY %0d, JETS_READY %0d, FINAL_READY %0d, SUMS_READY %0d, FRAMES_READY %0d",
             FLAGS_READY, JETS_READY, FINAL_READY, SUMS_READY, FRAMES_READY);
  end

  logic clock;
  logic reset = 1'b0;
  logic event_start = 1'b0;
  logic [SIDES-1:0][SENT_JETS-1:0] final_valid = '0;
  logic [SIDES-1:0][SENT_JETS-1:0][JET_ET_WIDTH-1:0] final_et = '0;
  logic [SIDES-1:0][SENT_JETS-1:0][POSITION_WIDTH-1:0] final_position = '0;
  logic [SIDES-1:0] jet_clamped = '0, seed_overflow = '0;
  logic [11:0] event_number = '0;
  logic tower_clamped = 1'b0, number_disagreement = 1'b0, no_majority = 1'b0;
  logic [5:0] zeroed_count = '0;
  logic [18:0] et = '0;
  logic signed [23:0] ex = '0, ey = '0;
  logic [23:0] met = '0;
  logic [11:0] met_phi = '0;
  logic [14:0] ht = '0;
  logic rank_write_enable = 1'b0;
  logic [13:0] rank_write_address = '0;
  logic [5:0] rank_write_data = '0;
  logic rank_read_enable = 1'b0;
  logic [13:0] rank_read_address = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rank_read_done;
  logic [5:0] rank_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINKS-1:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word;
  logic frame_ready;

  output_framer #(.RANK_FILE(RANK_FILE)) dut (.*);

  initial begin
    clock = 1'b0;
    forever #6.25 clock = ~clock;
  end

  `include "vector_file.svh"

  // RECORDS
  typedef struct packed {
    logic [11:0] event_number;
    logic tower_clamped, disagreement, no_majority;
    logic [5:0] zeroed;
  } link_flags_t;

  typedef struct packed {
    logic [SIDES-1:0][SENT_JETS-1:0] valid;
    logic [SIDES-1:0][SENT_JETS-1:0][JET_ET_WIDTH-1:0] jet_et;
    logic [SIDES-1:0][SENT_JETS-1:0][POSITION_WIDTH-1:0] position;
    logic [SIDES-1:0] clamped;
  } jets_t;

  typedef struct packed {
    logic [18:0] et;
    logic [23:0] ex, ey, met;
    logic [11:0] met_phi;
    logic [14:0] ht;
  } sums_t;

  typedef logic [LINKS-1:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frames_t;

  int event_cycle[$];
  bit event_check[$];
  link_flags_t event_flags[$];
  logic [SIDES-1:0] event_overflow[$];
  jets_t event_jets[$];
  sums_t event_sums[$];
  frames_t event_frames[$];

  int write_cycle[$];
  logic [13:0] write_address[$];
  logic [5:0] write_data[$];

  int reset_start[$];
  int reset_count[$];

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
          check_line("W", 3);
          check_range(1, 32'h2FFF);
          check_range(2, 32'h3F);
          write_cycle.push_back(int'(line_values[0]));
          write_address.push_back(line_values[1][13:0]);
          write_data.push_back(line_values[2][5:0]);
        end
        "E": begin
          link_flags_t flags;
          jets_t jets;
          sums_t sums;
          frames_t frames;
          check_line("E", 2);
          event_cycle.push_back(int'(line_values[0]));
          event_check.push_back(line_values[1][0]);

          expect_line("N", 5);
          check_range(0, 32'hFFF);
          check_range(4, 32'h3F);
          flags = '{event_number: line_values[0][11:0], tower_clamped: line_values[1][0],
                    disagreement: line_values[2][0], no_majority: line_values[3][0], zeroed: line_values[4][5:0]};
          event_flags.push_back(flags);

          expect_line("O", 1);
          event_overflow.push_back(line_values[0][1:0]);

          expect_line("F", SIDES * SENT_JETS + 1);
          for (int side = 0; side < SIDES; side++)
            for (int slot = 0; slot < SENT_JETS; slot++) begin
              check_range(side * SENT_JETS + slot, 32'h7FFFF);
              jets.valid[side][slot] = line_values[side * SENT_JETS + slot][18];
              jets.position[side][slot] = line_values[side * SENT_JETS + slot][17:10];
              jets.jet_et[side][slot] = line_values[side * SENT_JETS + slot][9:0];
            end
          jets.clamped = line_values[SIDES * SENT_JETS][1:0];
          event_jets.push_back(jets);

          expect_line("S", 6);
          sums = '{et: line_values[0][18:0], ex: line_values[1][23:0], ey: line_values[2][23:0],
                   met: line_values[3][23:0], met_phi: line_values[4][11:0], ht: line_values[5][14:0]};
          event_sums.push_back(sums);

          expect_line("X", LINKS * FRAME_WORDS);
          for (int link = 0; link < LINKS; link++)
            for (int word = 0; word < FRAME_WORDS; word++) begin
              check_range(link * FRAME_WORDS + word, 32'hFFF);
              frames[link][word] = line_values[link * FRAME_WORDS + word][11:0];
            end
          event_frames.push_back(frames);
        end
        default: parse_error($sformatf("unknown line %s", line_tag));
      endcase
    end
    if (reset_start.size() == 0 || reset_start[0] != 0) parse_error("the run must start with a reset at cycle 0");
    if (event_cycle.size() == 0) parse_error("no events");
  endtask

  // CHECKS
  int passed, failed;

  task automatic compare_frames(input int cycle, input int start, input frames_t expected);
    for (int link = 0; link < LINKS; link++)
      for (int word = 0; word < FRAME_WORDS; word++)
        if (frame_word[link][word] !== expected[link][word])
          report($sformatf("cycle %0d: event at %0d link %0d word %0d is %03h, expected %03h",
                           cycle, start, link, word, frame_word[link][word], expected[link][word]));
  endtask

  initial begin
    int last_cycle;
    int next_start, next_flags, next_overflow, next_jets, next_sums, next_header, next_ready, next_write;
    bit holding;
    frames_t held;

    load_vectors();
    last_cycle = event_cycle[$] + FRAMES_READY + TAIL_CYCLES;
    next_start = 0;
    next_flags = 0;
    next_overflow = 0;
    next_jets = 0;
    next_sums = 0;
    next_header = 0;
    next_ready = 0;
    next_write = 0;
    holding = 1'b0;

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
      rank_write_enable = 1'b0;
      if (next_write < write_cycle.size() && write_cycle[next_write] == cycle) begin
        rank_write_enable = 1'b1;
        rank_write_address = write_address[next_write];
        rank_write_data = write_data[next_write];
        next_write++;
      end

      // EVENT INPUTS
      event_start = 1'b0;
      if (next_start < event_cycle.size() && event_cycle[next_start] == cycle) begin
        event_start = 1'b1;
        next_start++;
      end
      if (next_flags < event_cycle.size() && event_cycle[next_flags] + FLAGS_READY - 1 == cycle) begin
        event_number = event_flags[next_flags].event_number;
        tower_clamped = event_flags[next_flags].tower_clamped;
        number_disagreement = event_flags[next_flags].disagreement;
        no_majority = event_flags[next_flags].no_majority;
        zeroed_count = event_flags[next_flags].zeroed;
        next_flags++;
      end
      if (next_overflow < event_cycle.size() && event_cycle[next_overflow] + JETS_READY == cycle) begin
        seed_overflow = event_overflow[next_overflow];
        next_overflow++;
      end
      if (next_jets < event_cycle.size() && event_cycle[next_jets] + FINAL_READY == cycle) begin
        final_valid = event_jets[next_jets].valid;
        final_et = event_jets[next_jets].jet_et;
        final_position = event_jets[next_jets].position;
        jet_clamped = event_jets[next_jets].clamped;
        next_jets++;
      end
      if (next_sums < event_cycle.size() && event_cycle[next_sums] + SUMS_READY == cycle) begin
        et = event_sums[next_sums].et;
        ex = event_sums[next_sums].ex;
        ey = event_sums[next_sums].ey;
        met = event_sums[next_sums].met;
        met_phi = event_sums[next_sums].met_phi;
        ht = event_sums[next_sums].ht;
        next_sums++;
      end

      // OUTPUTS
      // The header word leads the rest of its frame and replaces the held one
      if (next_header < event_cycle.size() && event_cycle[next_header] + JETS_READY + 1 == cycle) begin
        if (event_check[next_header]) begin
          bit header_good = 1'b1;
          for (int link = 0; link < LINKS; link++)
            if (frame_word[link][0] !== event_frames[next_header][link][0]) begin
              report($sformatf("cycle %0d: event at %0d link %0d header is %03h, expected %03h", cycle,
                               event_cycle[next_header], link, frame_word[link][0], event_frames[next_header][link][0]));
              header_good = 1'b0;
            end
          if (header_good) passed++;
          else failed++;
        end
        for (int link = 0; link < LINKS; link++) held[link][0] = event_frames[next_header][link][0];
        next_header++;
      end

      ready_due = 1'b0;
      ready_checked = 1'b0;
      if (next_ready < event_cycle.size() && event_cycle[next_ready] + FRAMES_READY == cycle) begin
        ready_due = event_check[next_ready];
        ready_checked = 1'b1;
        if (ready_due) begin
          if (frame_ready !== 1'b1) begin
            report($sformatf("cycle %0d: event at %0d has no frame_ready", cycle, event_cycle[next_ready]));
            failed++;
          end else if (frame_word !== event_frames[next_ready]) begin
            compare_frames(cycle, event_cycle[next_ready], event_frames[next_ready]);
            failed++;
          end else begin
            passed++;
          end
          held = event_frames[next_ready];
          holding = 1'b1;
        end
        next_ready++;
      end
      // Outputs are undefined until the first reset has been clocked in
      if (cycle > reset_start[0] && !ready_due && frame_ready !== 1'b0) begin
        report($sformatf("cycle %0d: frame_ready%s", cycle,
                         ready_checked ? " for an event cut by a reset" : " out of schedule"));
        failed++;
      end else if (ready_checked && !ready_due) begin
        passed++;
      end
      if (holding && !ready_due && frame_word !== held) begin
        report($sformatf("cycle %0d: frames changed between events", cycle));
        compare_frames(cycle, -1, held);
        failed++;
        holding = 1'b0;
      end
    end

    if (next_ready != event_cycle.size()) begin
      report("vectors left unchecked at the end of the run");
      failed++;
    end
    $display("tb_output_framer: %0d events, %0d rank writes", event_cycle.size(), write_cycle.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_output_framer failed");
    $finish;
  end

endmodule
