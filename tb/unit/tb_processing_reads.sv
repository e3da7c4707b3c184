// Link status and offset reads of processing_reads against sources that hold, change slowly or change every cycle.
`timescale 1ns/1ps

module tb_processing_reads;

  localparam real CLOCK_NS = 12.5;
  localparam real GEARING_NS = 25.0 / 3.0;
  localparam int LINKS = 36;
  localparam int OFFSETS = 9;                 // links 18 to 26
  localparam int REGISTER_CYCLES = 4;         // cycle of the register block's done in this bench
  // A link_status read holds the slave for 18 cycles at most, so access_done may come as late
  // as cycle 18 when access_valid is high in cycle 0
  localparam int BOUND_CYCLES = 18;
  localparam int GIVE_UP_CYCLES = 200;

  typedef enum int {HELD, SLOW, FAST} source_mode_t;

  // OPTIONS
  int unsigned seed = 1;
  string plant = "";                          // value or bound, one wrong expectation
  int max_messages = 20;

  // CLOCKS
  logic clock = 1'b0;
  logic gearing_clock = 1'b0;
  int cycle = 0;

  always #(CLOCK_NS / 2.0) clock = ~clock;
  always @(posedge clock) cycle <= cycle + 1;

  // The gearing clock starts off the processing edges, so no source changes on a sampling edge
  initial begin
    #1.3;
    forever #(GEARING_NS / 2.0) gearing_clock = ~gearing_clock;
  end

  // DEVICE UNDER TEST
  logic                reset = 1'b1;
  logic                access_valid = 1'b0;
  logic                copy_write = 1'b0;
  logic [27:0]         copy_address = '0;
  logic                access_done;
  logic [2:0]          access_status;
  logic [31:0]         access_read_data;
  logic                register_valid;
  logic                register_done = 1'b0;
  logic [2:0]          register_status = '0;
  logic [31:0]         register_read_data = '0;
  logic [8:0][9:0]     offsets = '0;
  logic [35:0][23:0]   link_status = '0;

  processing_reads dut (
    .clock(clock), .reset(reset),
    .access_valid(access_valid), .copy_valid(access_valid), .copy_write(copy_write), .copy_address(copy_address),
    .access_done(access_done), .access_status(access_status), .access_read_data(access_read_data),
    .register_valid(register_valid), .register_done(register_done), .register_status(register_status),
    .register_read_data(register_read_data),
    .offsets(offsets), .link_status(link_status)
  );

  // CHECKS
  int errors [string];
  string check_names [$] = '{"bound", "value", "register", "done"};
  int reads = 0;
  int longest = 0;

  function automatic void check_failed(string check, string message);
    errors[check]++;
    if (errors[check] <= max_messages)
      $display("MISMATCH %s: %s", check, message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'(((random_state * 64'h2545_F491_4F6C_DD1D) >> 32) % longint'(range));
  endfunction

  // SOURCES
  // Every source other than the selected one changes in each gearing cycle. The selected one
  // holds, changes once in two gearing cycles as the specification allows, or changes in every
  // gearing cycle, so that no two processing samples of it agree.
  source_mode_t mode = HELD;
  bit           selected_offset = 1'b0;
  int           selected = 0;
  logic [23:0]  held_value = '0;
  logic [23:0]  fast_count = '0;
  bit           slow_phase = 1'b0;
  logic [23:0]  value_seen [$];

  function automatic logic [23:0] selected_value();
    return selected_offset ? 24'(offsets[selected]) : link_status[selected];
  endfunction

  always @(posedge gearing_clock) begin
    logic [23:0] next;
    for (int link = 0; link < LINKS; link++)
      if (selected_offset || link != selected) link_status[link] <= 24'(draw(1 << 24));
    for (int link = 0; link < OFFSETS; link++)
      if (!selected_offset || link != selected) offsets[link] <= 10'(draw(1 << 10));
    next = held_value;
    if (mode == SLOW) begin
      slow_phase = !slow_phase;
      if (slow_phase) next = 24'(draw(1 << 24));
    end else if (mode == FAST) begin
      fast_count = fast_count + 24'h5A_5A5B;
      next = fast_count;
    end
    if (selected_offset) begin
      next = {14'd0, next[9:0]};
      offsets[selected] <= next[9:0];
    end else
      link_status[selected] <= next;
    held_value = next;
    if (value_seen.size() == 0 || value_seen[$] != next)
      value_seen.push_back(next);
  end

  // REGISTER BLOCK
  // Answers every access passed to it after a fixed latency, with its address in the data
  int register_accesses = 0;
  int register_wait = 0;
  logic [27:0] register_address;

  always @(posedge clock) begin
    register_done <= 1'b0;
    if (register_valid) begin
      register_accesses++;
      register_address <= copy_address;
      register_wait <= REGISTER_CYCLES - 1;
    end else if (register_wait > 0) begin
      register_wait <= register_wait - 1;
      if (register_wait == 1) begin
        register_done <= 1'b1;
        register_status <= 3'd6;
        register_read_data <= {4'hA, register_address};
      end
    end
  end

  // ACCESSES
  int outstanding = 0;
  int done_seen = 0;
  int done_cycle = 0;
  logic [2:0] done_status;
  logic [31:0] done_data;

  always @(negedge clock)
    if (access_done === 1'b1) begin
      if (outstanding == 0)
        check_failed("done", $sformatf("access_done in cycle %0d with no access outstanding", cycle));
      done_seen++;
      done_cycle = cycle;
      done_status = access_status;
      done_data = access_read_data;
      outstanding = 0;
    end

  // One access as the slave gives it: access_valid in cycle 0, the copy of the address held until
  // the next access. Gives the cycle in which access_done is high, or -1. A selected source that
  // still changes after GIVE_UP_CYCLES holds from then on, so that a read waiting for two equal
  // samples can end.
  task automatic access(logic [27:0] address, bit write, output int cycles);
    int start;
    int earlier;
    @(negedge clock);
    copy_address = address;
    copy_write = write;
    access_valid = 1'b1;
    outstanding = 1;
    earlier = done_seen;
    start = cycle;
    @(negedge clock);
    access_valid = 1'b0;
    while (done_seen == earlier && cycle - start < 2 * GIVE_UP_CYCLES) begin
      if (cycle - start >= GIVE_UP_CYCLES)
        mode = HELD;
      @(negedge clock);
    end
    cycles = done_seen == earlier ? -1 : done_cycle - start;
  endtask

  function automatic logic [27:0] address_of(bit offset, int index);
    return offset ? 28'h48 + 28'(index) : 28'h100 + 28'(index);
  endfunction

  function automatic logic [31:0] read_data_of(bit offset, logic [23:0] value);
    return offset ? {value[9], 22'd0, value[8:0]} : {8'd0, value};
  endfunction

  task automatic status_read(bit offset, int index, source_mode_t how);
    int cycles;
    int bound;
    int accesses;
    bit found;
    logic [31:0] expected;
    string what;
    if (offset)
      what = $sformatf("%s read of offset %0d", how.name(), index + 18);
    else
      what = $sformatf("%s read of link %0d", how.name(), index);

    // Select the source and let it run in its mode before the read
    @(negedge clock);
    selected_offset = offset;
    selected = index;
    held_value = offset ? 24'(draw(1 << 10)) : 24'(draw(1 << 24));
    fast_count = held_value;
    mode = how;
    repeat (3) @(negedge clock);
    value_seen = '{selected_value()};
    accesses = register_accesses;
    reads++;

    access(address_of(offset, index), 1'b0, cycles);
    mode = HELD;

    if (cycles > longest)
      longest = cycles;
    bound = plant == "bound" && reads == 1 ? 4 : BOUND_CYCLES;
    if (cycles < 0)
      check_failed("bound", $sformatf("%s: no access_done within %0d cycles", what, 2 * GIVE_UP_CYCLES));
    else if (cycles > bound)
      check_failed("bound", $sformatf("%s: access_done in cycle %0d after access_valid, bound %0d", what,
                                      cycles, bound));
    if (register_accesses != accesses)
      check_failed("register", $sformatf("%s: passed to the register block", what));
    if (cycles < 0) begin
      recover();
      return;
    end
    if (done_status !== 3'd0)
      check_failed("value", $sformatf("%s: status %0d", what, done_status));
    if (how == FAST)
      return;

    found = 1'b0;
    foreach (value_seen[position]) begin
      expected = read_data_of(offset, value_seen[position]);
      if (plant == "value" && reads == 1)
        expected = expected ^ 32'h1;
      if (done_data === expected)
        found = 1'b1;
    end
    if (!found)
      check_failed("value", $sformatf("%s: data %08h is no value that the source held, last %08h", what, done_data,
                                      read_data_of(offset, value_seen[$])));
  endtask

  task automatic recover();
    @(negedge clock);
    reset = 1'b1;
    outstanding = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (2) @(negedge clock);
  endtask

  // Any other address goes to the register block and comes back from it
  task automatic register_access(logic [27:0] address, bit write);
    int cycles;
    int accesses;
    string what;
    what = $sformatf("%s of %05h", write ? "write" : "read", address);
    accesses = register_accesses;
    access(address, write, cycles);
    if (register_accesses != accesses + 1)
      check_failed("register", $sformatf("%s: %0d accesses reached the register block", what,
                                         register_accesses - accesses));
    if (cycles < 0) begin
      check_failed("register", $sformatf("%s: no access_done", what));
      recover();
    end else if (cycles != REGISTER_CYCLES || done_status !== 3'd6 || done_data !== {4'hA, address})
      check_failed("register", $sformatf("%s: done after %0d cycles with status %0d data %08h", what, cycles,
                                         done_status, done_data));
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("max_messages=%d", max_messages));
    if (plant != "" && plant != "value" && plant != "bound")
      $fatal(1, "unknown +plant=%s", plant);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17);
    foreach (check_names[index]) errors[check_names[index]] = 0;
    repeat (8) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);

    // Held sources
    for (int link = 0; link < LINKS; link++) status_read(1'b0, link, HELD);
    for (int link = 0; link < OFFSETS; link++) status_read(1'b1, link, HELD);

    // Other addresses, among them writes to the read-only status
    register_access(28'h12, 1'b0);
    register_access(28'h11, 1'b1);
    register_access(28'h100, 1'b1);
    register_access(28'h51, 1'b0);
    register_access(28'h124, 1'b0);

    // Sources that change once in two gearing cycles
    for (int link = 0; link < LINKS; link++) status_read(1'b0, link, SLOW);
    for (int link = 0; link < OFFSETS; link++) status_read(1'b1, link, SLOW);

    // Sources that never give two equal samples, each followed by accesses that must not wait
    for (int index = 0; index < 12; index++) begin
      bit offset;
      offset = index % 4 == 3;
      status_read(offset, offset ? draw(OFFSETS) : draw(LINKS), FAST);
      register_access(28'h12, 1'b0);
      status_read(1'b0, draw(LINKS), HELD);
    end

    report();
  end

  task automatic report();
    int total;
    string line;
    total = 0;
    line = "";
    foreach (check_names[index]) begin
      total += errors[check_names[index]];
      line = {line, index == 0 ? "" : ", ", $sformatf("%s %0d", check_names[index], errors[check_names[index]])};
    end
    if (plant != "")
      $display("fault injected: %s", plant);
    $display("tb_processing_reads seed %0d, %0d status reads ending by cycle %0d, %0d register accesses, mismatches %0d (%s)",
             seed, reads, longest, register_accesses, total, line);
    if (total == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  endtask

  initial begin
    #5ms;
    $display("MISMATCH done: the bench did not finish");
    $display("FAIL");
    $finish;
  end

endmodule
