// Sorts the seeds of one side and keeps the sixteen highest.
module seed_sorter
  import salado_pkg::*;
#(
  parameter int FIRST_RING = SEED_FIRST_RING,  // cycle of this side's ring 0
  parameter int INPUT_STAGE = 0               // 1: the inputs are registered once more
) (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic seed_strobe,
  input  logic [2:0] seed_ring,
  input  logic [COLUMNS-1:0] seed_valid,
  input  logic [COLUMNS-1:0][SUM_WIDTH-1:0] window_sum,
  output logic [JETS-1:0] jet_valid,
  output logic [JETS-1:0][SUM_WIDTH-1:0] jet_sum,
  output logic [JETS-1:0][5:0] jet_column,
  output logic [JETS-1:0][2:0] jet_ring,
  output logic seed_overflow,
  output logic jets_ready
);

  localparam int GROUPS = COLUMNS / 3;  // aligned three-column groups
  localparam int FEED = 3;              // slots inserted per cycle
  localparam int IDLE = 63;
  localparam int FIRST = FIRST_RING + INPUT_STAGE;    // ring 0 inside the sorter
  localparam int FIRST_HALF_DONE = FIRST + 2;         // ring 2
  localparam int LAST_RING = FIRST + 5;
  localparam int LAST_INSERT = LAST_RING + 4;         // jets held from five cycles after the last ring

  if (LAST_INSERT + 1 > JETS_READY) begin : late
    $error("seed_sorter: jets are not ready when the overlap units read them");
  end

  // Each seed carries its column and ring instead of the position 6c + r, so
  // that the overlap units read both without a table. Ties compare the column
  // and ring / 2 only, which orders two seeds as their positions do because
  // seeds in one column lie at least three rings apart. With the valid bit
  // the compare is then 24 bits wide, and an even width takes the result
  // straight from the carry chain instead of through one more LUT4.
  localparam int PLACE_WIDTH = 6 + 3;
  localparam int TIE_WIDTH = 6 + 2;

  typedef struct packed {
    logic valid;
    logic [SUM_WIDTH-1:0] sum;
    logic [5:0] column;
    logic [2:0] ring;
  } seed_t;

  // SCHEDULE
  logic [5:0] step;  // s, from 1 on

  always_ff @(posedge clock) begin
    if (reset)
      step <= 6'(IDLE);
    else if (event_start)
      step <= 6'd1;
    else if (step != 6'(IDLE))
      step <= step + 6'd1;
  end

  // GROUP COMPACTION
  // At most one seed lies in an aligned block of three columns by three rings,
  // so each group holds one slot per half side and the choice is one-hot.
  // The strobe is left out here, because every use below is gated by it or
  // by the schedule. The ring is added later, so that the ring-2 and ring-5
  // slots can take a constant instead.
  function automatic seed_t gather(input int group);
    seed_t result;
    result = '0;
    for (int offset = 0; offset < 3; offset++)
      if (seed_valid[3 * group + offset])
        result = result | seed_t'{
            valid: 1'b1,
            sum: window_sum[3 * group + offset],
            column: 6'(3 * group + offset),
            ring: 3'd0};
    return result;
  endfunction

  // INPUTS
  logic ring_strobe;
  logic [2:0] ring_number;
  seed_t group_seed [GROUPS];  // ring left at zero

  if (INPUT_STAGE == 1) begin : g_input_stage
    // The lanes lie across the die from this sorter, and it has cycles to
    // spare before JETS_READY, so it registers its inputs once more. The
    // compaction is done in front of that register, which then holds one
    // valid bit, sum and offset per group. With the 36 raw lanes registered,
    // the register was placed beside the lanes, and the paths from it through
    // the compaction and the order network were the processing clock's worst
    // at full size (run record of the seventeenth attempt).
    logic [GROUPS-1:0] group_valid;
    logic [GROUPS-1:0][SUM_WIDTH-1:0] group_sum;
    logic [GROUPS-1:0][1:0] group_offset;  // 0 to 2, as the choice is one-hot
    seed_t gathered [GROUPS];

    always_comb begin
      for (int group = 0; group < GROUPS; group++)
        gathered[group] = gather(group);
    end

    always_ff @(posedge clock) begin
      ring_strobe <= seed_strobe;
      ring_number <= seed_ring;
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= gathered[group].valid;
        group_sum[group] <= gathered[group].sum;
        group_offset[group] <= {seed_valid[3 * group + 2], seed_valid[3 * group + 1]};
      end
    end

    // An empty group must stay all zero, because slots are merged with OR
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_seed[group] = seed_t'{valid: group_valid[group], sum: group_sum[group], column: 6'd0, ring: 3'd0};
        for (int offset = 0; offset < 3; offset++)
          if (group_valid[group] && group_offset[group] == 2'(offset))
            group_seed[group].column = 6'(3 * group + offset);
      end
    end
  end else begin : g_input_direct
    assign ring_strobe = seed_strobe;
    assign ring_number = seed_ring;

    always_comb begin
      for (int group = 0; group < GROUPS; group++)
        group_seed[group] = gather(group);
    end
  end

  // RING NUMBER
  function automatic seed_t with_ring(input seed_t seed, input logic [2:0] ring);
    seed_t result;
    result = seed;
    result.ring = seed.valid ? ring : 3'd0;
    return result;
  endfunction

  seed_t compact [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      compact[group] = with_ring(group_seed[group], ring_number);
  end

  // KNOWN-RING COMPACTION
  // The feed, the preload and the slot shift take the compaction only at the
  // last ring of a half, ring 2 or ring 5, so their rings come from a local
  // register instead of the ring number. The ring number's register sits with
  // the lanes, and its path through the compaction and the order network to
  // the lane registers was the processing clock's worst path at full size
  // (eleventh full-size run, seed 4).
  function automatic seed_t compact_at(input seed_t seed, input logic second_half);
    return with_ring(seed, second_half ? 3'(RINGS - 1) : 3'(RINGS / 2 - 1));
  endfunction

  // SLOTS
  // Each half holds twelve slots. Once the last ring of a half has arrived the
  // slots move up three places per cycle, so that the feed always takes slots
  // 0 to 2. A slot and the ring arriving in it never both hold a seed, so they
  // are merged with OR.
  seed_t slot [2][GROUPS];
  logic [1:0] half_start;
  logic [1:0] half_active;
  logic [1:0] half_last;    // last ring of the half
  logic [1:0] half_shift;   // two cycles from ring 2, three from ring 5
  seed_t last_ring [GROUPS];

  assign half_start = {ring_number == 3'd3, ring_number == 3'd0};
  assign half_active = {ring_number >= 3'd3, ring_number < 3'd3};

  always_ff @(posedge clock) begin
    half_last[0] <= step == 6'(FIRST_HALF_DONE - 1);
    half_last[1] <= step == 6'(LAST_RING - 1);
    half_shift[0] <= step >= 6'(FIRST_HALF_DONE - 1) && step <= 6'(FIRST_HALF_DONE);
    half_shift[1] <= step >= 6'(LAST_RING - 1) && step <= 6'(LAST_RING + 1);
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      last_ring[group] = half_last != '0 ? compact_at(group_seed[group], half_last[1]) : '0;
  end

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++)
      for (int group = 0; group < GROUPS; group++)
        if (half_shift[half]) begin
          if (group < GROUPS - FEED)
            slot[half][group] <= slot[half][group + FEED] | last_ring[group + FEED];
        end else if (ring_strobe && half_active[half] && (half_start[half] || compact[group].valid)) begin
          slot[half][group] <= compact[group];
        end
  end

  // FEED, three slots per cycle for seven cycles from ring 2
  // Every lane has its own copy of the gates, because one copy drives some
  // two hundred loads. Each copy also excludes a different step that never
  // occurs in operation, which keeps synthesis from merging the copies.
  logic [2:0] feed_gate [FEED];  // last ring, first half, second half
  logic feed_second [FEED];      // the last ring is ring 5
  seed_t feed_next [FEED];

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < FEED; lane++) begin
      feed_gate[lane][0] <= (step == 6'(FIRST_HALF_DONE - 1) || step == 6'(LAST_RING - 1))
          && step != 6'(40 + lane);
      feed_second[lane] <= step == 6'(LAST_RING - 1) && step != 6'(40 + lane);
      feed_gate[lane][1] <= step >= 6'(FIRST_HALF_DONE - 1) && step <= 6'(LAST_RING - 2)
          && step != 6'(40 + lane);
      feed_gate[lane][2] <= step >= 6'(LAST_RING - 1) && step <= 6'(LAST_INSERT - 2)
          && step != 6'(40 + lane);
    end
  end

  always_comb begin
    for (int lane = 0; lane < FEED; lane++)
      feed_next[lane] = (feed_gate[lane][0] ? compact_at(group_seed[lane], feed_second[lane]) : '0)
          | (feed_gate[lane][1] ? slot[0][lane] : '0) | (feed_gate[lane][2] ? slot[1][lane] : '0);
  end

  // PRELOAD
  // The list is empty at ring 2, so slots 9 to 11 of the first half are put in
  // order and written into its first three entries without an insertion. This
  // gives the seven insertions room for the other 21 slots.
  logic preload_gate;
  seed_t preload_next [FEED];

  always_ff @(posedge clock)
    preload_gate <= step == 6'(FIRST_HALF_DONE - 1);

  always_comb begin
    for (int index = 0; index < FEED; index++)
      preload_next[index] = preload_gate
          ? slot[0][GROUPS - FEED + index] | compact_at(group_seed[GROUPS - FEED + index], 1'b0) : '0;
  end

  // ORDER WITHIN THE TRIPLES
  localparam int ITEM_WIDTH = SUM_WIDTH + PLACE_WIDTH;

  logic [FEED-1:0] unsorted_valid;
  logic [FEED-1:0][ITEM_WIDTH-1:0] unsorted;
  logic [FEED-1:0] sorted_valid;
  logic [FEED-1:0][ITEM_WIDTH-1:0] sorted;
  logic [FEED-1:0] preload_unsorted_valid;
  logic [FEED-1:0][ITEM_WIDTH-1:0] preload_unsorted;
  logic [FEED-1:0] preload_sorted_valid;
  logic [FEED-1:0][ITEM_WIDTH-1:0] preload_sorted;

  always_comb begin
    for (int lane = 0; lane < FEED; lane++) begin
      unsorted_valid[lane] = feed_next[lane].valid;
      unsorted[lane] = {feed_next[lane].sum, feed_next[lane].column, feed_next[lane].ring};
      preload_unsorted_valid[lane] = preload_next[lane].valid;
      preload_unsorted[lane] = {preload_next[lane].sum, preload_next[lane].column, preload_next[lane].ring};
    end
  end

  seed_sort_order #(
    .LANES(FEED),
    .KEY_WIDTH(SUM_WIDTH),
    .TIE_WIDTH(TIE_WIDTH),
    .WIDTH(ITEM_WIDTH)
  ) order (
    .item_valid(unsorted_valid),
    .item(unsorted),
    .sorted_valid,
    .sorted
  );

  seed_sort_order #(
    .LANES(FEED),
    .KEY_WIDTH(SUM_WIDTH),
    .TIE_WIDTH(TIE_WIDTH),
    .WIDTH(ITEM_WIDTH)
  ) preload_order (
    .item_valid(preload_unsorted_valid),
    .item(preload_unsorted),
    .sorted_valid(preload_sorted_valid),
    .sorted(preload_sorted)
  );

  // Two copies serve the comparisons with the upper and lower half of the
  // list. Each is cleared by a signal of its own, which has no effect on the
  // result but keeps synthesis from merging the copies.
  logic [FEED-1:0] lane_valid;
  logic [FEED-1:0][ITEM_WIDTH-1:0] lane;
  logic [1:0][FEED-1:0] lane_copy_valid;
  logic [1:0][FEED-1:0][ITEM_WIDTH-1:0] lane_copy;

  always_ff @(posedge clock) begin
    lane_valid <= sorted_valid;
    lane <= sorted;
    lane_copy_valid[0] <= reset ? '0 : sorted_valid;
    lane_copy[0] <= reset ? '0 : sorted;
    lane_copy_valid[1] <= event_start ? '0 : sorted_valid;
    lane_copy[1] <= event_start ? '0 : sorted;
  end

  // INSERTION
  logic [JETS-1:0] entry_valid;
  logic [JETS-1:0][ITEM_WIDTH-1:0] entry;
  logic [JETS-1:0] inserted_valid;
  logic [JETS-1:0][ITEM_WIDTH-1:0] inserted;

  seed_sort_insert #(
    .ENTRIES(JETS),
    .LANES(FEED),
    .KEY_WIDTH(SUM_WIDTH),
    .TIE_WIDTH(TIE_WIDTH),
    .WIDTH(ITEM_WIDTH),
    .COPIES(2)
  ) insert (
    .entry_valid,
    .entry,
    .lane_valid,
    .lane,
    .lane_copy,
    .lane_copy_valid,
    .inserted_valid,
    .inserted
  );

  // The entries and the lanes are empty at ring 2, so the preload is ORed into
  // the insertion result rather than selected, to keep a multiplexer out of
  // the loop.
  always_ff @(posedge clock) begin
    if (step == 6'(FIRST_HALF_DONE - 1)) begin
      entry_valid <= '0;
      entry <= '0;
    end else if (step >= 6'(FIRST_HALF_DONE) && step <= 6'(LAST_INSERT - 1)) begin
      entry_valid <= {inserted_valid[JETS-1:FEED], inserted_valid[FEED-1:0] | preload_sorted_valid};
      entry <= {inserted[JETS-1:FEED], inserted[FEED-1:0] | preload_sorted};
    end
  end

  // OVERFLOW COUNT
  logic [4:0] seed_count;
  logic [4:0] seed_count_next;

  // The preload is counted in a register of its own, which keeps the order
  // network out of the accumulation.
  logic [1:0] preload_count;

  always_comb begin
    seed_count_next = seed_count;
    for (int index = 0; index < FEED; index++)
      seed_count_next = seed_count_next + 5'(lane_valid[index]);
  end

  always_ff @(posedge clock) begin
    if (preload_gate) begin
      seed_count <= '0;
      preload_count <= 2'($countones(preload_sorted_valid));
    end else begin
      seed_count <= seed_count_next;
    end
  end

  // OUTPUTS
  always_ff @(posedge clock) begin
    if (reset) begin
      jet_valid <= '0;
      seed_overflow <= 1'b0;
      jets_ready <= 1'b0;
    end else begin
      jets_ready <= step == 6'(LAST_INSERT);
      if (step == 6'(LAST_INSERT)) begin
        jet_valid <= inserted_valid;
        seed_overflow <= seed_count_next + 5'(preload_count) > 5'(JETS);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < JETS; index++)
      if (reset) begin
        jet_sum[index] <= '0;
        jet_column[index] <= '0;
        jet_ring[index] <= '0;
      end else if (step == 6'(LAST_INSERT)) begin
        jet_sum[index] <= inserted[index][ITEM_WIDTH-1 -: SUM_WIDTH];
        jet_column[index] <= inserted[index][PLACE_WIDTH-1 -: 6];
        jet_ring[index] <= inserted[index][2:0];
      end
  end

endmodule
