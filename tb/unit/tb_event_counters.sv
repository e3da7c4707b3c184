// Event counters fed by toggles from a clock unrelated to the Ethernet clock.
`timescale 1ns/1ps

module tb_event_counters;

  localparam int SOURCES = 36;
  localparam real CLOCK_NS = 8.0;
  localparam int READ_LIMIT = 6;              // largest READ_CYCLES and LAG_CYCLES allowed
  localparam int LAG_LIMIT = 48;
  localparam int SPACING = 41;                // Ethernet cycles between changes of one toggle, at least
  localparam int READ_GAP = 17;               // Ethernet cycles between read_start pulses, at least
  localparam int COUNT_RANGE = 65536;
  localparam int WRAP_WINDOW = 64;            // events either side of a wrap that count as across it
  localparam int HISTORY = 8;                 // change times kept per source, more than any read window holds

  // OPTIONS
  real         source_ns = 8.33;
  int unsigned seed = 1;
  int          run_cycles = 2_850_000;
  int          require_wrap = 1;
  int          max_messages = 20;
  string       fault = "";                    // fast or expect

  task automatic read_options();
    void'($value$plusargs("source_ns=%f", source_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("require_wrap=%d", require_wrap));
    void'($value$plusargs("max_messages=%d", max_messages));
    void'($value$plusargs("fault=%s", fault));
    if (fault != "" && fault != "fast" && fault != "expect") $fatal(1, "unknown +fault=%s", fault);
  endtask

  // RANDOM NUMBERS
  // Each process has its own generator, so the stimulus does not depend on
  // the order in which the simulator runs them.
  function automatic int unsigned draw(inout longint unsigned state, input int unsigned range);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return int'(((state * 64'h2545_F491_4F6C_DD1D) >> 32) % longint'(range));
  endfunction

  longint unsigned source_random;
  longint unsigned host_random;

  // CLOCKS
  logic clock = 1'b0;
  logic source_clock = 1'b0;

  always #(CLOCK_NS / 2.0) clock = ~clock;

  // The source clock starts at a random phase once the options, generators
  // and profiles are set, in that order
  initial begin
    read_options();
    source_random = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17);
    host_random = 64'hC2B2_AE3D_27D4_EB4F ^ longint'(seed);
    void'(draw(source_random, 2));
    void'(draw(host_random, 2));
    choose_profiles();
    #(real'(draw(source_random, int'(source_ns * 1000.0))) / 1000.0);
    forever #(source_ns / 2.0) source_clock = ~source_clock;
  end

  // DEVICE UNDER TEST
  logic [SOURCES-1:0] event_toggle = '0;
  logic               read_start = 1'b0;
  logic [5:0]         read_source = '0;
  logic               read_done;
  logic [15:0]        read_count;

  event_counters #(.SOURCES(SOURCES)) dut (
    .clock(clock), .event_toggle(event_toggle),
    .read_start(read_start), .read_source(read_source),
    .read_done(read_done), .read_count(read_count)
  );

  // MISMATCHES
  typedef enum int {COUNT, DONE, POWER_UP, FINAL, SPACING_RULE, LIMITS, COVERAGE} check_t;

  int mismatches [COVERAGE + 1] = '{default: 0};
  int messages = 0;

  task automatic mismatch(input check_t check, input string text);
    mismatches[check]++;
    if (messages < max_messages) $display("MISMATCH %s: %s", check.name(), text);
    messages++;
  endtask

  int read_cycles;
  int lag_cycles;

  initial begin
    read_cycles = dut.READ_CYCLES;
    lag_cycles = dut.LAG_CYCLES;
    if (read_cycles < 1 || read_cycles > READ_LIMIT)
      mismatch(LIMITS, $sformatf("READ_CYCLES is %0d, outside 1 to %0d", read_cycles, READ_LIMIT));
    if (lag_cycles < 0 || lag_cycles > LAG_LIMIT)
      mismatch(LIMITS, $sformatf("LAG_CYCLES is %0d, outside 0 to %0d", lag_cycles, LAG_LIMIT));
  end

  // SOURCE PROFILES
  // At least four sources change at the fastest rate allowed and at least
  // three never change. The others change at random, steadily or in bursts
  // at the fastest rate.
  typedef enum int {IDLE, FASTEST, STEADY, BURSTS} profile_t;

  profile_t    profile [SOURCES];
  int          countdown [SOURCES];           // source cycles to the next change
  int unsigned toggled [SOURCES];             // changes so far, not wrapped
  real         recent [SOURCES][HISTORY];     // times of the latest changes, by toggled modulo HISTORY
  int          minimum;                       // source cycles between changes
  int          plant_source = -1;
  int          plants = 0;

  task automatic choose_profiles();
    minimum = int'($ceil(SPACING * CLOCK_NS / source_ns));
    for (int s = 0; s < SOURCES; s++) begin
      automatic int pick = draw(source_random, 10);
      profile[s] = s < 4 ? FASTEST : s < 7 ? IDLE : pick < 5 ? STEADY : pick < 8 ? BURSTS : pick < 9 ? FASTEST : IDLE;
      toggled[s] = 0;
      for (int k = 0; k < HISTORY; k++) recent[s][k] = -1.0e9;
    end

    // Sources are shuffled so that the busy ones sit anywhere in the scan
    for (int s = SOURCES - 1; s > 0; s--) begin
      automatic int other = draw(source_random, s + 1);
      automatic profile_t held = profile[s];
      profile[s] = profile[other];
      profile[other] = held;
    end
    for (int s = 0; s < SOURCES; s++) begin
      countdown[s] = 1 + draw(source_random, 3000);
      if (plant_source < 0 && profile[s] == STEADY) plant_source = s;
    end
  endtask

  function automatic int interval(input int s);
    case (profile[s])
      FASTEST: return minimum;
      STEADY:  return minimum + draw(source_random, 400);
      default: return draw(source_random, 5) != 0 ? minimum + draw(source_random, 3)
                                                  : 1000 + draw(source_random, 30000);
    endcase
  endfunction

  // SOURCES
  logic sources_running = 1'b0;
  logic sources_stopped = 1'b0;
  int   source_cycle = 0;
  int   next_plant = 20_000;

  task automatic change(input int s);
    automatic real now = $realtime;
    automatic real last = recent[s][(toggled[s] + HISTORY - 1) % HISTORY];
    if (now - last < SPACING * CLOCK_NS)
      mismatch(SPACING_RULE, $sformatf("source %0d changed %.3f ns after its last change", s, now - last));
    event_toggle[s] <= !event_toggle[s];
    recent[s][toggled[s] % HISTORY] = now;
    toggled[s]++;
  endtask

  always @(posedge source_clock) begin
    source_cycle <= source_cycle + 1;
    if (sources_running && !sources_stopped)
      for (int s = 0; s < SOURCES; s++) begin
        if (profile[s] == IDLE) continue;
        if (countdown[s] > 1) countdown[s] <= countdown[s] - 1;
        else begin
          change(s);

          // Planted fault: a second change three cycles after the first
          if (fault == "fast" && s == plant_source && source_cycle >= next_plant) begin
            countdown[s] <= 3;
            next_plant <= next_plant + 12_000;
            plants <= plants + 1;
          end else begin
            countdown[s] <= interval(s);
          end
        end
      end
  end

  // Changes of source s strictly before the time limit, or up to it with inclusive set
  function automatic int unsigned changes_before(input int s, input real limit, input bit inclusive);
    automatic int unsigned count = toggled[s];
    for (int k = 0; k < HISTORY; k++)
      if (recent[s][k] > limit || (!inclusive && recent[s][k] == limit)) count--;
    return count;
  endfunction

  // HOST READS
  typedef enum int {POWER_UP_READ, TRAFFIC_READ, FINAL_READ} read_kind_t;

  int   cycle = 0;
  logic reading = 1'b0;
  int   reads = 0;
  int   longest_read = 0;
  int   planted_read = -1;
  int   straddles = 0;
  bit   below_wrap [SOURCES] = '{default: 1'b0};
  bit   above_wrap [SOURCES] = '{default: 1'b0};

  // The host drives and samples at the falling edge, clear of the rising edge
  // where the counters sample. Every wait goes through here, so a read_done
  // outside a read is seen.
  task automatic tick();
    @(negedge clock);
    cycle++;
    if (read_done && !reading) mismatch(DONE, $sformatf("read_done at cycle %0d without a read", cycle));
  endtask

  function automatic int pick_source();
    automatic int s;
    if (draw(host_random, 2) == 0)
      for (int tries = 0; tries < 100; tries++) begin
        s = draw(host_random, SOURCES);
        if (profile[s] == FASTEST) return s;
      end
    return draw(host_random, SOURCES);
  endfunction

  task automatic read(input int s, input read_kind_t kind);
    automatic int gap = draw(host_random, 5) < 2 ? READ_GAP : READ_GAP + draw(host_random, 30);
    automatic int latency = 0;
    automatic int unsigned low, high;
    automatic logic [15:0] offset;
    automatic check_t check = kind == POWER_UP_READ ? POWER_UP : kind == FINAL_READ ? FINAL : COUNT;

    read_start <= 1'b1;
    read_source <= 6'(s);
    low = changes_before(s, $realtime - CLOCK_NS / 2.0 - lag_cycles * CLOCK_NS, 1'b0);
    reading = 1'b1;
    do begin
      tick();
      read_start <= 1'b0;
      latency++;
    end while (!read_done && latency < read_cycles);
    if (!read_done) begin
      mismatch(DONE, $sformatf("read %0d of source %0d: no read_done within %0d cycles", reads, s, read_cycles));
      while (!read_done && latency < 30) begin
        tick();
        latency++;
      end
    end
    if (latency > longest_read) longest_read = latency;

    if (read_done) begin
      high = changes_before(s, $realtime - CLOCK_NS / 2.0, 1'b1);
      if (fault == "expect" && planted_read < 0 && kind == TRAFFIC_READ && reads >= 2000 && low == high) begin
        low++;
        high++;
        planted_read = reads;
        $display("fault injected: read %0d of source %0d expects one more event", reads, s);
      end
      offset = read_count - 16'(low);
      if (offset > 16'(high - low))
        mismatch(check, $sformatf("read %0d of source %0d at cycle %0d: count %0d, expected %0d to %0d",
                                  reads, s, cycle, read_count, low % COUNT_RANGE, high % COUNT_RANGE));

      // Reads near a wrap
      if (low / COUNT_RANGE != high / COUNT_RANGE) straddles++;
      if (low >= COUNT_RANGE - WRAP_WINDOW && low < COUNT_RANGE) below_wrap[s] = 1'b1;
      if (low >= COUNT_RANGE && low < COUNT_RANGE + WRAP_WINDOW) above_wrap[s] = 1'b1;
    end
    reads++;

    // The source select is held through the cycle of read_done and no longer
    reading = 1'b0;
    for (int k = latency; k < gap; k++) begin
      tick();
      if (k == latency) read_source <= 6'(draw(host_random, SOURCES));
    end
  endtask

  // SEQUENCE
  initial begin
    automatic int wrapped = 0;
    automatic int wrap_checked = 0;
    automatic longint unsigned events = 0;

    repeat (2) tick();

    // Counts after configuration, before any change
    for (int s = 0; s < SOURCES; s++) read(s, POWER_UP_READ);
    sources_running = 1'b1;

    while (cycle < run_cycles) read(pick_source(), TRAFFIC_READ);
    sources_stopped = 1'b1;

    // Every count exact once the sources are quiet
    repeat (2 * LAG_LIMIT) tick();
    for (int s = 0; s < SOURCES; s++) read(s, FINAL_READ);

    for (int s = 0; s < SOURCES; s++) begin
      events += longint'(toggled[s]);
      wrapped += int'(toggled[s] >= COUNT_RANGE);
      wrap_checked += int'(below_wrap[s] && above_wrap[s]);
    end
    if (require_wrap != 0 && wrap_checked == 0)
      mismatch(COVERAGE, $sformatf("no source was read within %0d events either side of its wrap", WRAP_WINDOW));
    if (fault == "fast")
      $display("fault injected: source %0d changed twice within three source cycles %0d times", plant_source, plants);
    if (fault == "expect" && planted_read < 0) $display("no read suited the planted expectation");

    $display("tb_event_counters seed %0d: %0d cycles, %0d reads, %0d events, source clock %.3f ns, READ_CYCLES %0d, LAG_CYCLES %0d, longest read %0d cycles, %0d sources wrapped, %0d read on both sides of their wrap, %0d reads spanning a wrap, mismatches %0d (count %0d, done %0d, power-up %0d, final %0d, spacing %0d, limits %0d, coverage %0d)",
             seed, cycle, reads, events, source_ns, read_cycles, lag_cycles, longest_read, wrapped, wrap_checked,
             straddles, mismatches.sum(), mismatches[COUNT], mismatches[DONE], mismatches[POWER_UP], mismatches[FINAL],
             mismatches[SPACING_RULE], mismatches[LIMITS], mismatches[COVERAGE]);
    if (mismatches.sum() != 0) begin
      $display("FAIL");
      $fatal(1, "event counter mismatches");
    end
    $display("PASS");
    $finish;
  end

endmodule
