// The 36 seed lanes, wired around the phi wrap.
module seed_lanes import salado_pkg::*; (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] corrected_tower,
  input  logic [9:0] seed_threshold,
  output logic [COLUMNS-1:0][TOWER_WIDTH-1:0] lane_tower,  // centre tower of each lane
  output logic [SIDES-1:0] tower_first,                    // lane_tower holds ring 0 of the side
  output logic [SIDES-1:0] seed_strobe,
  output logic [SIDES-1:0][2:0] seed_ring,                 // one copy per sorter
  output logic [SIDES-1:0][COLUMNS-1:0] seed_valid,
  output logic [SIDES-1:0][COLUMNS-1:0][SUM_WIDTH-1:0] window_sum
);

  // A side's rings 0 to 2 load in the cycle before its ring 0 is compared,
  // which is three cycles before the ring's seeds leave the lanes.
  localparam int FIRST_LOAD = SEED_FIRST_RING - 3;
  localparam int LAST_STROBE = SEED_FIRST_RING + SEED_SIDE_OFFSET + RINGS - 1;

  if (FIRST_LOAD < CORRECTED_FIRST) begin : early
    $error("seed_lanes: the minus side is loaded before the tower store holds it");
  end

  if (SEED_SIDE_OFFSET < RINGS) begin : overlap
    $error("seed_lanes: the plus side starts before the minus side ends");
  end

  // SCHEDULE
  logic [LAST_STROBE-1:1] at;  // at[k] is high in cycle s = k
  logic [SIDES-1:0] strobe_next;
  logic [2:0] ring_next;

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock) begin
    if (reset) at <= '0;
    else       at <= {at[LAST_STROBE-2:1], event_start};
  end

  always_comb begin
    ring_next = '0;
    for (int side = 0; side < SIDES; side++) begin
      strobe_next[side] = |at[SEED_FIRST_RING + side * SEED_SIDE_OFFSET - 1 +: RINGS];
      for (int ring = 1; ring < RINGS; ring++)
        if (at[SEED_FIRST_RING + side * SEED_SIDE_OFFSET - 1 + ring]) ring_next = 3'(ring);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      seed_strobe <= '0;
      tower_first <= '0;
    end else begin
      seed_strobe <= strobe_next;
      for (int side = 0; side < SIDES; side++) tower_first[side] <= at[FIRST_LOAD + side * SEED_SIDE_OFFSET];
    end
  end

  // Each sorter has its own ring number, because with one register synthesis
  // shared the sorters' position lookup and compaction, and the placed paths
  // of one sorter ran through the other.
  for (genvar side = 0; side < SIDES; side++) begin : g_ring
    (* keep *) always_ff @(posedge clock) begin
      if (reset) seed_ring[side] <= '0;
      else       seed_ring[side] <= ring_next;
    end
  end

  logic [TOWER_WIDTH-1:0] threshold;

  always_ff @(posedge clock) threshold <= seed_threshold == '0 ? TOWER_WIDTH'(1) : seed_threshold;

  // LANES
  logic [COLUMNS-1:0][2:0][TOWER_WIDTH-1:0] rows;
  logic [COLUMNS-1:0][12:0] column_sum;
  logic [COLUMNS-1:0][13:0] pair_sum;
  logic [COLUMNS-1:0][1:0] right_later_wins;
  logic [COLUMNS-1:0][4:0] upper_one_later_wins, upper_two_later_wins;
  logic [COLUMNS-1:0][SIDES-1:0] lane_seed;
  logic [COLUMNS-1:0][SUM_WIDTH-1:0] lane_sum;

  for (genvar column = 0; column < COLUMNS; column++) begin : lane
    localparam int LEFT_TWO = (column + COLUMNS - 2) % COLUMNS;
    localparam int LEFT_ONE = (column + COLUMNS - 1) % COLUMNS;
    localparam int RIGHT_ONE = (column + 1) % COLUMNS;
    localparam int RIGHT_TWO = (column + 2) % COLUMNS;

    logic [SIDES-1:0][RINGS-1:0][TOWER_WIDTH-1:0] tower;
    logic [1:0] left_later_wins;
    logic [3:0] lower_one_later_wins, lower_two_later_wins;

    // A neighbour at offset dc compared this column at its own offset -dc, index 2 - dc.
    always_comb begin
      for (int side = 0; side < SIDES; side++)
        for (int ring = 0; ring < RINGS; ring++) tower[side][ring] = corrected_tower[side][ring][column];
      left_later_wins = {right_later_wins[LEFT_TWO][1], right_later_wins[LEFT_ONE][0]};
      lower_one_later_wins = {upper_one_later_wins[RIGHT_TWO][0], upper_one_later_wins[RIGHT_ONE][1],
                              upper_one_later_wins[LEFT_ONE][3], upper_one_later_wins[LEFT_TWO][4]};
      lower_two_later_wins = {upper_two_later_wins[RIGHT_TWO][0], upper_two_later_wins[RIGHT_ONE][1],
                              upper_two_later_wins[LEFT_ONE][3], upper_two_later_wins[LEFT_TWO][4]};
    end

    // Each lane keeps its own copy of the load and compare enables, one
    // register from the schedule, because a shared copy drove some 1,900
    // loads around the ring and was the most congested net of the design.
    logic [SIDES-1:0][3:0] lane_feed;
    logic [SIDES-1:0] lane_compare;

    // The threshold is loaded only while the card is stopped (interface,
    // Requests that meet), so each lane takes it through a copy of its own
    // instead of one register that drove all 36 lanes across the die.
    logic [TOWER_WIDTH-1:0] lane_threshold;

    (* keep *) always_ff @(posedge clock) lane_threshold <= threshold;

    (* keep *) always_ff @(posedge clock) begin
      if (reset) begin
        lane_feed <= '0;
        lane_compare <= '0;
      end else begin
        for (int side = 0; side < SIDES; side++)
          for (int index = 0; index < 4; index++)
            lane_feed[side][index] <= at[FIRST_LOAD + side * SEED_SIDE_OFFSET + index - 1];
        for (int side = 0; side < SIDES; side++)
          lane_compare[side] <= |at[FIRST_LOAD + side * SEED_SIDE_OFFSET +: RINGS];
      end
    end

    seed_lane finder (
      .clock          (clock),
      .reset          (reset),
      .feed           (lane_feed),
      .compare        (lane_compare),
      .threshold      (lane_threshold),
      .tower          (tower),
      .rows           (rows[column]),
      .neighbour_rows ({rows[RIGHT_TWO], rows[RIGHT_ONE], rows[LEFT_ONE], rows[LEFT_TWO]}),
      .column_sum     (column_sum[column]),
      .next_column_sum(column_sum[RIGHT_ONE]),
      .pair_sum       (pair_sum[column]),
      .left_pair_sum  (pair_sum[LEFT_TWO]),
      .right_pair_sum (pair_sum[RIGHT_ONE]),
      .right_later_wins    (right_later_wins[column]),
      .left_later_wins     (left_later_wins),
      .upper_one_later_wins(upper_one_later_wins[column]),
      .upper_two_later_wins(upper_two_later_wins[column]),
      .lower_one_later_wins(lower_one_later_wins),
      .lower_two_later_wins(lower_two_later_wins),
      .seed_valid     (lane_seed[column]),
      .window_sum     (lane_sum[column])
    );
  end

  // Both sides' sums come from the same registers, and the valid bits and
  // strobes say which side is meant.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_centre
    assign lane_tower[column] = rows[column][0];
    for (genvar side = 0; side < SIDES; side++) begin : g_side_valid
      assign seed_valid[side][column] = lane_seed[column][side];
    end
  end

  assign window_sum = {SIDES{lane_sum}};

endmodule
