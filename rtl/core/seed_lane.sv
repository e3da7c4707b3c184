// Seed test and window sum of one phi column, minus side then plus side, one ring per cycle.
module seed_lane import salado_pkg::*; (
  input  logic clock,
  input  logic reset,
  input  logic [SIDES-1:0][3:0] feed,                          // feed[side][k] loads ring k + 2 into slot 4
  input  logic [SIDES-1:0] compare,                            // minus s = 10 to 15, plus 16 to 21
  input  logic [TOWER_WIDTH-1:0] threshold,                    // at least 1
  input  logic [SIDES-1:0][RINGS-1:0][TOWER_WIDTH-1:0] tower,  // own column

  // WINDOW ROWS, rings r to r + 2
  output logic [2:0][TOWER_WIDTH-1:0] rows,
  input  logic [3:0][2:0][TOWER_WIDTH-1:0] neighbour_rows,     // columns c-2, c-1, c+1, c+2

  // COLUMN SUMS
  output logic [12:0] column_sum,                              // rings r-2 to r+2
  input  logic [12:0] next_column_sum,                         // column c+1
  output logic [13:0] pair_sum,                                // columns c and c+1
  input  logic [13:0] left_pair_sum,                           // columns c-2 and c-1
  input  logic [13:0] right_pair_sum,                          // columns c+1 and c+2

  // SHARED COMPARISONS, set when the later tower of a pair is at least the earlier one
  output logic [1:0] right_later_wins,                         // centres of c+1 and c+2, same ring
  input  logic [1:0] left_later_wins,                          // from c-1 and c-2, with this centre later
  output logic [4:0] upper_one_later_wins,                     // ring r+1 at dc = -2 to 2, one ring later
  output logic [4:0] upper_two_later_wins,                     // ring r+2, two rings later
  input  logic [3:0] lower_one_later_wins,                     // ring r-1 at dc = -2, -1, 1, 2
  input  logic [3:0] lower_two_later_wins,                     // ring r-2

  output logic [SIDES-1:0] seed_valid,                         // minus ring r at s = 12 + r, plus at 18 + r
  output logic [SUM_WIDTH-1:0] window_sum
);

  // Every pair of towers in one window is compared once, and a tie goes to the
  // later tower (higher wrapped column, or the higher ring in one column). A lane
  // compares its centre with rings r+1 and r+2 and with the centres to its right,
  // and takes the rest of its window from the lanes that compared it.

  // CONTROL
  logic [SIDES-1:0] side_start;     // rings 0 to 2 of a side into slots 2 to 4
  logic [SIDES-1:0] second_ring;    // ring 3 into slot 4, one cycle later

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      side_start[side] = feed[side][0];
      second_ring[side] = feed[side][1];
    end
  end

  // RING WINDOW
  // Slots hold rings r-2 to r+2 of the ring under test, with zeros outside the
  // detector. A zero neighbour always loses because a seed is at least 1. Slot 4
  // takes each ring from ring 2 on straight from the tower store, which holds
  // them, and is zero in every other cycle. The other slots shift down and load
  // only at the start of a side, so the plus side never sees a minus ring.
  logic [4:0][TOWER_WIDTH-1:0] slot;
  logic [TOWER_WIDTH-1:0] next_top;

  always_comb begin
    next_top = '0;
    for (int side = 0; side < SIDES; side++)
      for (int ring = 2; ring < RINGS; ring++)
        next_top |= tower[side][ring] & {TOWER_WIDTH{feed[side][ring - 2]}};
  end

  always_ff @(posedge clock) begin
    if (side_start != '0) slot[1:0] <= '0;
    else                  slot[1:0] <= slot[2:1];
    for (int index = 2; index < 4; index++)
      slot[index] <= (tower[0][index - 2] & {TOWER_WIDTH{side_start[0]}})
                     | (tower[1][index - 2] & {TOWER_WIDTH{side_start[1]}})
                     | (slot[index + 1] & {TOWER_WIDTH{side_start == '0}});
    slot[4] <= next_top;
  end

  assign rows = slot[4:2];

  logic [4:0][2:0][TOWER_WIDTH-1:0] window_rows;
  assign window_rows = {neighbour_rows[3:2], rows, neighbour_rows[1:0]};

  // COMPARE
  // Outside the twelve rings no centre passes the threshold, so no seed is
  // left over after a reset. The delayed results stand in for rings r-1 and
  // r-2. At the start of a side they are replaced by results that block no
  // seed, the right values for the rings below ring 0, so the plus side's
  // rings 0 and 1 never see the comparisons of the minus side's rings 4 and 5.
  // The control nets reach all 36 lanes, so they end in the compare stage and
  // the decide stage has none.
  localparam logic [4:0] NEUTRAL = 5'b11100;

  logic threshold_ok;
  logic [SIDES-1:0] side_now;     // side of the ring in the decide stage
  logic [1:0] right;
  logic [4:0] upper_one, upper_two, upper_one_late, upper_two_middle, upper_two_late;

  // The thirteen comparisons of the centre run on two carry chains, which
  // take fewer logic cells than thirteen inferred ones (carry_compare).
  logic [5:0][TOWER_WIDTH-1:0] first_one, second_one;   // threshold, then ring r+1
  logic [6:0][TOWER_WIDTH-1:0] first_two, second_two;   // ring r+2, then the centres to the right
  logic [5:0] result_one;
  logic [6:0] result_two;

  always_comb begin
    logic [TOWER_WIDTH-1:0] centre;
    centre = slot[2];
    first_one[0] = centre;
    second_one[0] = threshold;
    for (int offset = 0; offset < 5; offset++) begin
      if (offset < 2) begin
        first_one[offset + 1] = centre;
        second_one[offset + 1] = window_rows[offset][1];
        first_two[offset] = centre;
        second_two[offset] = window_rows[offset][2];
      end else begin
        first_one[offset + 1] = window_rows[offset][1];
        second_one[offset + 1] = centre;
        first_two[offset] = window_rows[offset][2];
        second_two[offset] = centre;
      end
    end
    first_two[5] = window_rows[3][0];
    second_two[5] = centre;
    first_two[6] = window_rows[4][0];
    second_two[6] = centre;
  end

  carry_compare #(.WIDTH(TOWER_WIDTH), .COUNT(6)) compare_one (
    .first (first_one),
    .second(second_one),
    .result(result_one)
  );

  carry_compare #(.WIDTH(TOWER_WIDTH), .COUNT(7)) compare_two (
    .first (first_two),
    .second(second_two),
    .result(result_two)
  );

  always_ff @(posedge clock) begin
    threshold_ok <= compare != '0 && !reset && result_one[0];
    side_now <= compare;
    upper_one <= result_one[5:1];
    upper_two <= result_two[4:0];
    right <= result_two[6:5];
    column_sum <= 13'(slot[0]) + 13'(slot[1]) + 13'(slot[2]) + 13'(slot[3]) + 13'(slot[4]);

    if (second_ring != '0) upper_one_late <= NEUTRAL;
    else                   upper_one_late <= upper_one;
    if (side_start != '0 || second_ring != '0) upper_two_middle <= NEUTRAL;
    else                                       upper_two_middle <= upper_two;
    upper_two_late <= upper_two_middle;
  end

  assign right_later_wins = right;
  assign upper_one_later_wins = upper_one_late;
  assign upper_two_later_wins = upper_two_late;

  // DECIDE
  logic seed;
  logic [SUM_WIDTH-1:0] total;

  always_comb begin
    pair_sum = 14'(column_sum) + 14'(next_column_sum);
    total = SUM_WIDTH'(left_pair_sum) + SUM_WIDTH'(column_sum) + SUM_WIDTH'(right_pair_sum);
    // The centre is the later tower towards lower columns and lower rings.
    seed = threshold_ok
           && upper_one == 5'b00011 && upper_two == 5'b00011
           && right == '0 && left_later_wins == '1
           && upper_one_late[2] && lower_one_later_wins == 4'b0011
           && upper_two_late[2] && lower_two_later_wins == 4'b0011;
  end

  // Each side has its own valid bit, so that the two sorters' input logic
  // differs and synthesis does not share it between them across the die.
  always_ff @(posedge clock) begin
    if (reset || !seed) begin
      seed_valid <= '0;
      window_sum <= '0;
    end else begin
      seed_valid <= side_now;
      window_sum <= total;
    end
  end

endmodule
