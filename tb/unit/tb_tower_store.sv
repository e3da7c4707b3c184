module tb_tower_store;
  import salado_pkg::*;

  localparam int EVENT_INTERVAL = 32;  // processing cycles
  localparam int ENTRIES = 4;          // corrected tower groups, minus rings 0-2 first
  localparam int ENTRY_TOWERS = 3;     // tower words per deskew entry
  localparam int STREAM_LAST = STREAM_FIRST + STREAM_GROUPS - 1;
  localparam int STREAM_READ_FIRST = 10;

  // The package must carry the schedule of the specification
  initial begin
    if (CORRECTED_FIRST != 9 || CORRECTED_READY != 12 || STREAM_FIRST != 12 || STREAM_GROUPS != 12
        || STREAMS != 36)
      $fatal(1, "salado_pkg schedule: CORRECTED_FIRST %0d, CORRECTED_READY %0d, STREAM_FIRST %0d, %0d groups of %0d",
             CORRECTED_FIRST, CORRECTED_READY, STREAM_FIRST, STREAM_GROUPS, STREAMS);
  end

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic event_start = 1'b0;
  logic [7:0] expected_index = '0;
  logic deskew_read_enable;
  logic [4:0] deskew_read_address;
  logic [COLUMNS-1:0][35:0] deskew_read_data;
  logic [COLUMNS-1:0] link_mask = '0;
  logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient = '0;
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] tower_stream;
  logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] corrected_tower;
  logic [11:0] event_number;
  logic tower_clamped;
  logic number_disagreement;
  logic no_majority;
  logic [5:0] zeroed_count;
  logic [COLUMNS-1:0] link_good;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS-1:0] link_disagreement;
  /* verilator lint_on UNUSEDSIGNAL */
  logic corrected_ready;

  tower_store dut (.*);

  always #6.25 clock = ~clock;

  `include "vector_file.svh"

  // RECORDS
  typedef logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] towers_t;

  typedef struct {
    int gap;
    int reset_at;
    int reset_cycles;
    logic [7:0] index;
    logic [COLUMNS-1:0] mask;
    logic [SIDES-1:0][RINGS-1:0][15:0] coefficient;
    logic [COLUMNS-1:0][4:0][35:0] entry;
    logic [COLUMNS-1:0] good;
    logic [11:0] number;
    logic [2:0] flags;  // clamped, disagreement, no majority
    logic [5:0] zeroed;
    towers_t raw;
    towers_t corrected;
  } record_t;

  record_t records[$];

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
      check_line("X", 3);
      check_range(0, 32'hFF);
      check_range(1, 32'hF);
      record.index = line_values[0][7:0];
      record.mask = {line_values[1][3:0], line_values[2]};

      expect_line("P", SIDES * RINGS);
      for (int index = 0; index < SIDES * RINGS; index++) begin
        check_range(index, 32'hFFFF);
        record.coefficient[index / RINGS][index % RINGS] = line_values[index][15:0];
      end

      for (int link = 0; link < COLUMNS; link++) begin
        expect_line("L", 16);
        if (line_values[0] != link) parse_error("links out of order");
        for (int word = 0; word < 15; word++) begin
          check_range(word + 1, 32'hFFF);
          record.entry[link][word / 3][35 - 12 * (word % 3) -: 12] = line_values[word + 1][11:0];
        end
      end

      expect_line("G", 7);
      record.good = {line_values[0][3:0], line_values[1]};
      record.number = line_values[2][11:0];
      record.flags = {line_values[3][0], line_values[4][0], line_values[5][0]};
      record.zeroed = line_values[6][5:0];

      expect_line("W", SIDES * RINGS * COLUMNS);
      for (int index = 0; index < SIDES * RINGS * COLUMNS; index++) begin
        check_range(index, 32'h3FF);
        record.raw[index / (RINGS * COLUMNS)][index / COLUMNS % RINGS][index % COLUMNS] =
          line_values[index][9:0];
      end
      expect_line("C", SIDES * RINGS * COLUMNS);
      for (int index = 0; index < SIDES * RINGS * COLUMNS; index++) begin
        check_range(index, 32'h3FF);
        record.corrected[index / (RINGS * COLUMNS)][index / COLUMNS % RINGS][index % COLUMNS] =
          line_values[index][9:0];
      end
      records.push_back(record);
    end
    $fclose(vector_file);
    if (records.size() == 0) $fatal(1, "%s holds no records", name);
  endtask

  // DESKEW BUFFERS
  logic [35:0] buffer[COLUMNS][32];

  always_ff @(posedge clock) begin
    for (int link = 0; link < COLUMNS; link++)
      if (deskew_read_enable) deskew_read_data[link] <= buffer[link][deskew_read_address];
  end

  task automatic fill_buffers(input record_t record);
    for (int link = 0; link < COLUMNS; link++) begin
      for (int address = 0; address < 32; address++) begin
        if (address[4:3] == record.index[1:0] && address[2:0] <= 3'd4)
          buffer[link][address] = record.entry[link][address[2:0]];
        else
          buffer[link][address] = 36'({$urandom(), $urandom()});
      end
    end
  endtask

  // CHECKS
  int errors;
  int stream_checks, corrected_checks, hold_checks, reset_checks, read_checks;

  task automatic fail(input string text);
    errors++;
    report(text);
  endtask

  task automatic compare_towers(input string name, input int record, input int s, input towers_t actual,
                                input towers_t wanted, input int side, input int first_ring, input int last_ring);
    for (int ring = first_ring; ring <= last_ring; ring++)
      for (int column = 0; column < COLUMNS; column++)
        if (actual[side][ring][column] !== wanted[side][ring][column])
          fail($sformatf("MISMATCH record %0d s = %0d: %s[%0d][%0d][%0d] is %0h, model %0h", record, s, name, side,
                         ring, column, actual[side][ring][column], wanted[side][ring][column]));
  endtask

  task automatic compare_flags(input int record, input int s);
    record_t wanted = records[record];
    if (link_good !== wanted.good)
      fail($sformatf("MISMATCH record %0d s = %0d: link_good %09h, model %09h", record, s, link_good, wanted.good));
    if (event_number !== wanted.number)
      fail($sformatf("MISMATCH record %0d s = %0d: event_number %03h, model %03h", record, s, event_number,
                     wanted.number));
    if ({tower_clamped, number_disagreement, no_majority} !== wanted.flags)
      fail($sformatf("MISMATCH record %0d s = %0d: flags %03b, model %03b", record, s,
                     {tower_clamped, number_disagreement, no_majority}, wanted.flags));
    if (zeroed_count !== wanted.zeroed)
      fail($sformatf("MISMATCH record %0d s = %0d: zeroed_count %0d, model %0d", record, s, zeroed_count,
                     wanted.zeroed));
  endtask

  // Deskew entry read in cycle s, or -1 for none. The status comes first,
  // then the four tower entries, a second pass for the subtractors from s = 6
  // and a third for the streams, entry k from s = 10 + 3k to s = 12 + 3k.
  function automatic int scheduled_entry(input int s);
    if (s == 0) return 4;
    if (s >= 1 && s <= ENTRIES) return s - 1;
    if (s >= 6 && s < 6 + ENTRIES) return s - 6;
    if (s >= STREAM_READ_FIRST && s < STREAM_READ_FIRST + ENTRY_TOWERS * ENTRIES)
      return (s - STREAM_READ_FIRST) / ENTRY_TOWERS;
    return -1;
  endfunction

  // Checks one cycle. current is the record whose event started s cycles ago,
  // previous the one before it while its outputs must still hold. Each output
  // belongs to the current record from its own valid cycle on and to the
  // previous record before it.
  task automatic check_cycle(input int current, input int s, input int previous);
    bit live = current >= 0;
    int entry_read = live ? scheduled_entry(s) : -1;
    int owner;
    if (deskew_read_enable !== (entry_read >= 0))
      fail($sformatf("MISMATCH record %0d s = %0d: deskew_read_enable %b", current, s, deskew_read_enable));
    if (entry_read >= 0) begin
      logic [4:0] address = {records[current].index[1:0], 3'(entry_read)};
      if (deskew_read_address !== address)
        fail($sformatf("MISMATCH record %0d s = %0d: read address %0h, expected %0h", current, s,
                       deskew_read_address, address));
      read_checks++;
    end
    if (corrected_ready !== (live && s == CORRECTED_READY))
      fail($sformatf("MISMATCH record %0d s = %0d: corrected_ready %b", current, s, corrected_ready));

    // TOWER STREAMS
    // Group g is ring g mod 6 of side g / 6, and carries no meaning outside s = 12 to 23.
    if (live && s >= STREAM_FIRST && s <= STREAM_LAST) begin
      int group = s - STREAM_FIRST;
      for (int column = 0; column < COLUMNS; column++)
        if (tower_stream[column] !== records[current].raw[group / RINGS][group % RINGS][column])
          fail($sformatf("MISMATCH record %0d s = %0d: tower_stream[%0d] is %0h, model %0h (side %0d ring %0d)",
                         current, s, column, tower_stream[column],
                         records[current].raw[group / RINGS][group % RINGS][column], group / RINGS,
                         group % RINGS));
      stream_checks++;
    end

    // FLAGS
    owner = live && s >= FLAGS_READY ? current : previous;
    if (owner >= 0) compare_flags(owner, s);

    // CORRECTED TOWERS, one deskew entry per cycle
    for (int entry = 0; entry < ENTRIES; entry++) begin
      owner = live && s >= CORRECTED_FIRST + entry ? current : previous;
      if (owner < 0) continue;
      compare_towers(owner == current ? "corrected_tower" : "held corrected_tower", owner, s, corrected_tower,
                     records[owner].corrected, entry / 2, 3 * (entry % 2), 3 * (entry % 2) + 2);
      if (owner == current && s == CORRECTED_FIRST + entry) corrected_checks++;
      else hold_checks++;
    end
  endtask

  // STIMULUS
  string vector_path;

  initial begin
    int next;
    int current;
    int previous;
    int s;
    int reset_left;
    bit first_after_reset;

    reset = 1'b1;

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors=FILE given");
    void'($value$plusargs("max_messages=%d", message_limit));
    load_records(vector_path);
    foreach (buffer[link, address]) buffer[link][address] = '0;

    next = 0;
    current = -1;
    previous = -1;
    s = 0;
    reset_left = 4;
    first_after_reset = 1'b0;

    while (next < records.size() || (current >= 0 && s <= STREAM_LAST)) begin
      @(negedge clock);
      event_start = 1'b0;
      s++;

      // RESET
      if (reset_left > 0) begin
        reset_left--;
        reset = reset_left > 0;
        first_after_reset = !reset;
      end else if (current >= 0 && records[current].reset_at == s) begin
        reset = 1'b1;
        reset_left = records[current].reset_cycles;
        current = -1;
        previous = -1;
      end

      // EVENT START, in the first cycle after a reset or after the record's gap
      if (!reset && next < records.size() && (current < 0 || s == records[next].gap)) begin
        fill_buffers(records[next]);
        expected_index = records[next].index;
        link_mask = records[next].mask;
        pileup_coefficient = records[next].coefficient;
        event_start = 1'b1;
        previous = current >= 0 && records[current].reset_at < 0 ? current : -1;
        current = next;
        next++;
        s = 0;
      end else begin
        expected_index = 8'($urandom());
      end

      #1;
      if (first_after_reset) begin
        if (link_good !== '0 || event_number !== '0 || zeroed_count !== '0
            || {tower_clamped, number_disagreement, no_majority} !== '0)
          fail("MISMATCH flags are not cleared by reset");
        reset_checks++;
        first_after_reset = 1'b0;
      end
      if (!reset) check_cycle(current, s, previous);
    end

    repeat (40) begin
      @(negedge clock);
      if (corrected_ready || deskew_read_enable) fail("MISMATCH activity with no event");
    end

    $display("tb_tower_store: %0d records, %0d stream checks, %0d corrected checks, %0d hold checks, %0d read checks, %0d reset checks, %0d errors",
             records.size(), stream_checks, corrected_checks, hold_checks, read_checks, reset_checks, errors);
    if (errors != 0) $fatal(1, "tb_tower_store FAILED");
    if (stream_checks == 0 || corrected_checks == 0 || hold_checks == 0 || read_checks == 0)
      $fatal(1, "tb_tower_store checked nothing");
    $display("tb_tower_store PASSED");
    $finish;
  end

endmodule
