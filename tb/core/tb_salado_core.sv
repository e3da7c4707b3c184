// Processing core against the model, from deskew slot contents to output frames.
`timescale 1ns/1ps
module tb_salado_core;
  import salado_pkg::*;

  localparam int MAX_EVENTS = 4096;
  localparam int SPY_FIRST = STREAM_FIRST + 1;
  localparam int SLOT_LOAD = 24;                  // s of the next event's slot load, after the last stream read

  // The package must carry the schedule of the specification
  initial begin
    if (STREAM_FIRST != 12 || STREAM_GROUPS != 12 || STREAMS != 36 || CORRECTED_FIRST != 9 || CORRECTED_READY != 12
        || SEED_FIRST_RING != 12 || SEED_SIDE_OFFSET != 6 || JETS_READY != 28 || FINAL_READY != 44
        || SUMS_READY != 46 || FRAMES_READY != 48)
      $fatal(1, "salado_pkg schedule differs from the specification");
  end

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic event_start = 1'b0;
  logic [7:0] expected_index = '0;
  logic deskew_read_enable;
  logic [4:0] deskew_read_address;
  logic [COLUMNS-1:0][35:0] deskew_read_data;
  logic [COLUMNS-1:0] link_good;
  logic frame_ready;
  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word;
  logic [COLUMNS-1:0] link_mask;
  logic host_write_enable = 1'b0;
  logic [19:0] host_write_address = '0;
  logic [31:0] host_write_data = '0;
  logic host_write_refused;
  logic host_read_enable = 1'b0;
  logic [14:0] host_read_address = '0;
  logic running;
  /* verilator lint_off UNUSEDSIGNAL */
  logic host_read_done;
  logic [31:0] host_read_data;
  logic [COLUMNS-1:0]       disagreement_toggle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] spy_tower;
  logic [3:0] spy_group;
  logic spy_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] event_number;
  logic [9:0] seed_threshold;
  logic [9:0] ht_threshold;
  logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient;
  logic [SIDES-1:0][RINGS-1:0][15:0] calibration;
  /* verilator lint_on UNUSEDSIGNAL */

  salado_core dut (.*);

  always #6.25 clock = ~clock;

  // VECTORS
  int unsigned write_count;
  logic [19:0] write_address_list [$];
  logic [31:0] write_data_list [$];
  int unsigned event_count;
  logic [7:0] event_index [MAX_EVENTS];
  logic [35:0] slot_entry [MAX_EVENTS][COLUMNS][5];
  logic [11:0] expected_word [MAX_EVENTS][48];

  task automatic read_vectors(input string path);
    int file, code, link;
    string tag, line;
    logic [35:0] value [5];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    event_count = 0;
    link = 0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code <= 0 || line.len() < 1) continue;
      if (line.substr(0, 1) == "//") continue;
      tag = line.substr(0, 0);
      if (tag == "W") begin
        logic [19:0] address;
        logic [31:0] data;
        code = $sscanf(line, "W %h %h", address, data);
        if (code != 2) $fatal(1, "bad line: %s", line);
        write_address_list.push_back(address);
        write_data_list.push_back(data);
      end else if (tag == "E") begin
        code = $sscanf(line, "E %h", event_index[event_count]);
        if (code != 1) $fatal(1, "bad line: %s", line);
        link = 0;
      end else if (tag == "D") begin
        code = $sscanf(line, "D %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
        if (code != 5) $fatal(1, "bad line: %s", line);
        for (int entry = 0; entry < 5; entry++) slot_entry[event_count][link][entry] = value[entry];
        link++;
      end else if (tag == "F") begin
        int position;
        string rest;
        rest = line.substr(2, line.len() - 1);
        for (int word = 0; word < 48; word++) begin
          code = $sscanf(rest, "%h", expected_word[event_count][word]);
          if (code != 1) $fatal(1, "short F line");
          position = 0;
          while (position < rest.len() && rest[position] != " ") position++;
          rest = rest.substr(position + 1, rest.len() - 1);
        end
        if (link != COLUMNS) $fatal(1, "event %0d has %0d links", event_count, link);
        event_count++;
      end else if (tag == "Q") begin
        break;
      end else begin
        $fatal(1, "unknown line: %s", line);
      end
    end
    $fclose(file);
    write_count = write_address_list.size();
  endtask

  // DESKEW BUFFERS
  logic [35:0] buffer [COLUMNS][32];

  task automatic load_slot(input int number);
    for (int link = 0; link < COLUMNS; link++) begin
      for (int entry = 0; entry < 5; entry++)
        buffer[link][8 * int'(event_index[number][1:0]) + entry] = slot_entry[number][link][entry];
      for (int entry = 5; entry < 8; entry++)
        buffer[link][8 * int'(event_index[number][1:0]) + entry] = '0;
    end
  endtask

  always_ff @(posedge clock) begin
    if (deskew_read_enable)
      for (int link = 0; link < COLUMNS; link++) deskew_read_data[link] <= buffer[link][deskew_read_address];
  end

  // CHECKER
  int unsigned mismatches = 0;
  int unsigned compared = 0;
  int unsigned cycle = 0;
  int unsigned start_cycle [$];
  int corrupt_word = -1;
  int corrupt_spy = -1;                           // a stream whose expected spy tower is made wrong
  int unsigned spy_mismatches = 0;
  int unsigned spy_checked = 0;

  always_ff @(posedge clock) cycle <= cycle + 1;

  always @(posedge clock) begin
    if (event_start) start_cycle.push_back(cycle);
    if (frame_ready && !reset) begin
      int number, errors;
      number = compared;
      errors = 0;
      if (number >= start_cycle.size()) begin
        $display("MISMATCH frame_ready with no event in flight at cycle %0d", cycle);
        mismatches++;
      end else begin
        if (cycle - start_cycle[number] != FRAMES_READY) begin
          $display("MISMATCH event %0d: frame_ready %0d cycles after event_start, expected %0d", number,
                   cycle - start_cycle[number], FRAMES_READY);
          errors++;
        end
        for (int word = 0; word < 48; word++) begin
          logic [11:0] expected;
          expected = expected_word[number][word];
          if (word == corrupt_word && number == 5) expected = expected ^ 12'h001;
          if (frame_word[word / 16][word % 16] !== expected) begin
            if (errors < 8)
              $display("MISMATCH event %0d link %0d word %0d: expected %03h got %03h", number, word / 16,
                       word % 16, expected, frame_word[word / 16][word % 16]);
            errors++;
          end
        end
      end
      if (errors != 0) mismatches++;
      compared++;
    end
  end

  // SPY TAP
  // Group g of event n leaves the energy sums at s = 13 + g. Stream c is the
  // saturated tower word g of link c's slot, or zero when link_good, held
  // from s = 7, says that the link contributed zeros.
  always @(posedge clock) begin
    int number, group;
    bit due;
    due = 1'b0;
    number = int'(start_cycle.size()) - 1;
    if (number >= 0 && cycle - start_cycle[number] >= SPY_FIRST && cycle - start_cycle[number] < SPY_FIRST + STREAM_GROUPS)
      due = 1'b1;
    if (!reset && spy_valid !== due) begin
      if (spy_mismatches < 8) $display("MISMATCH spy_valid %b at cycle %0d", spy_valid, cycle);
      spy_mismatches++;
    end else if (due) begin
      int errors;
      errors = 0;
      group = cycle - start_cycle[number] - SPY_FIRST;
      if (spy_group !== 4'(group)) begin
        if (spy_mismatches < 8) $display("MISMATCH event %0d: spy_group %0d, expected %0d", number, spy_group, group);
        errors++;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        logic [11:0] word;
        logic [TOWER_WIDTH-1:0] expected;
        word = slot_entry[number][column][group / 3][35 - 12 * (group % 3) -: 12];
        expected = !link_good[column] ? '0 : word > 12'h3FF ? 10'h3FF : word[9:0];
        if (number == 5 && column == corrupt_spy) expected ^= 10'h001;
        if (spy_tower[column] !== expected) begin
          if (spy_mismatches + errors < 8)
            $display("MISMATCH event %0d group %0d: spy_tower[%0d] %03h, expected %03h", number, group, column,
                     spy_tower[column], expected);
          errors++;
        end
      end
      if (errors != 0) spy_mismatches++;
      spy_checked++;
    end
  end

  // STIMULUS
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    void'($value$plusargs("corrupt_word=%d", corrupt_word));
    void'($value$plusargs("corrupt_spy=%d", corrupt_spy));
    read_vectors(path);
    repeat (8) @(posedge clock);
    reset <= 1'b0;
    @(posedge clock);

    // host writes while stopped, then run
    for (int index = 0; index < int'(write_count); index++) begin
      host_write_enable <= 1'b1;
      host_write_address <= write_address_list[index];
      host_write_data <= write_data_list[index];
      @(posedge clock);
      if (host_write_refused) $fatal(1, "write %0d refused", index - 1);
    end
    host_write_enable <= 1'b0;
    repeat (4) @(posedge clock);

    // events back to back, one every 32 cycles
    // The next slot is loaded once the store has read the current one for the
    // last time, because two events can share a slot when the model skips some.
    load_slot(0);
    for (int number = 0; number < int'(event_count); number++) begin
      event_start <= 1'b1;
      expected_index <= event_index[number];
      @(posedge clock);
      event_start <= 1'b0;
      repeat (SLOT_LOAD - 1) @(posedge clock);
      if (number + 1 < int'(event_count)) load_slot(number + 1);
      repeat (32 - SLOT_LOAD) @(posedge clock);
    end
    repeat (64) @(posedge clock);

    $display("tb_salado_core events %0d compared %0d mismatches %0d spy groups %0d spy mismatches %0d", event_count,
             compared, mismatches, spy_checked, spy_mismatches);
    if (compared != event_count || mismatches != 0 || spy_checked != STREAM_GROUPS * event_count || spy_mismatches != 0)
      $display("FAIL");
    else $display("PASS");
    $finish;
  end

endmodule
