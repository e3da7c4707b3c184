// Tower read-out, event number vote, link gating and ring pileup subtraction.
module tower_store import salado_pkg::*; (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [7:0] expected_index,
  output logic deskew_read_enable,
  output logic [4:0] deskew_read_address,
  input  logic [COLUMNS-1:0][35:0] deskew_read_data,
  input  logic [COLUMNS-1:0] link_mask,
  input  logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient,
  output logic [COLUMNS-1:0][TOWER_WIDTH-1:0] tower_stream,  // group g at s = STREAM_FIRST + g
  output logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] corrected_tower,
  output logic [11:0] event_number,
  output logic tower_clamped,
  output logic number_disagreement,
  output logic no_majority,
  output logic [5:0] zeroed_count,
  output logic [COLUMNS-1:0] link_good,
  output logic [COLUMNS-1:0] link_disagreement,  // eligible links against the majority, s = 7
  output logic corrected_ready
);

  localparam int ENTRY_TOWERS = 3;                  // towers per 36-bit entry
  localparam int COUNT_WIDTH = $clog2(COLUMNS + 1);
  localparam logic [2:0] STATUS_ENTRY = 3'd4;

  typedef logic [COLUMNS-1:0][ENTRY_TOWERS-1:0][TOWER_WIDTH-1:0] entry_towers_t;

  function automatic logic [COUNT_WIDTH-1:0] count_ones(input logic [COLUMNS-1:0] bits);
    count_ones = '0;
    for (int link = 0; link < COLUMNS; link++) count_ones += COUNT_WIDTH'(bits[link]);
  endfunction

  // SCHEDULE
  // The pipeline below writes the flags at the end of s = 6, entry k's
  // corrected towers at the end of s = 8 + k and stream group g at the end of
  // s = 11 + g.
  if (FLAGS_READY != 7 || CORRECTED_FIRST != 9 || CORRECTED_READY != CORRECTED_FIRST + 3 || STREAM_FIRST != 12)
  begin : schedule
    $error("tower_store: the package schedule differs from the store's pipeline");
  end

  logic [20:1] at;  // at[k] is high in cycle s = k

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock) begin
    if (reset) at <= '0;
    else       at <= {at[19:1], event_start};
  end

  // Each bank of nine columns loads its corrected towers on its own copy of
  // the schedule, because one copy enabled 4,320 flip-flops around the die and
  // led the router's congestion map.
  localparam int LOAD_BANKS = 4;
  localparam int BANK_COLUMNS = COLUMNS / LOAD_BANKS;

  logic [LOAD_BANKS-1:0][3:0] corrected_load;       // entry k at s = 8 + k

  for (genvar bank = 0; bank < LOAD_BANKS; bank++) begin : g_load
    (* keep *) always_ff @(posedge clock) begin
      if (reset) corrected_load[bank] <= '0;
      else       corrected_load[bank] <= at[10:7];
    end
  end

  assign corrected_ready = at[CORRECTED_READY];

  // DESKEW READS
  // The status read at s = 0 takes its address straight from event_start and
  // expected_index, because the schedule leaves no cycle to register it.
  logic [1:0] slot;
  logic [LOAD_BANKS-1:0][7:0] expected;

  always_ff @(posedge clock) begin
    if (reset)            slot <= '0;
    else if (event_start) slot <= expected_index[1:0];
  end

  // One copy of the expected index per bank of nine links, because a single
  // copy reached the status comparisons all around the die and then the
  // vote's registers in the middle, two long wires in one cycle.
  for (genvar bank = 0; bank < LOAD_BANKS; bank++) begin : g_expected
    (* keep *) always_ff @(posedge clock)
      if (event_start) expected[bank] <= expected_index;
  end

  // Tower entries are read at s = 1 to 4, again at s = 6 to 9, and a third
  // time for the streams, entry k from s = 10 + 3k to s = 12 + 3k. Their
  // enable and entry are registered a cycle ahead, which leaves one gate
  // before the 36 read ports.
  logic tower_read;
  logic [1:0] tower_entry;

  always_ff @(posedge clock) begin
    if (reset) begin
      tower_read <= 1'b0;
      tower_entry <= '0;
    end else begin
      tower_read <= event_start | (|at[3:1]) | (|at[20:5]);
      tower_entry <= {at[2] | at[3] | at[7] | at[8] | (|at[20:15]),
                      at[1] | at[3] | at[6] | at[8] | (|at[14:12]) | (|at[20:18])};
    end
  end

  assign deskew_read_enable = event_start | tower_read;
  assign deskew_read_address = event_start ? {expected_index[1:0], STATUS_ENTRY}
                                           : {slot, 1'b0, tower_entry};

  // LINK STATUS
  // An ineligible link's number is cleared on capture, which takes one logic
  // level out of the bit counts in the next cycle.
  logic [COLUMNS-1:0] eligible;
  logic [COLUMNS-1:0] mask_held;

  // Parameters are written only while the card is stopped (interface,
  // Requests that meet), so the mask is taken a cycle late into a register
  // near the links' status logic. The parameter register sits with the host's
  // registers across the die.
  (* keep *) always_ff @(posedge clock) mask_held <= link_mask;
  logic [COLUMNS-1:0][11:0] number;

  // The index comparison is kept as four LUTs of two bits each and their AND,
  // because ABC9 otherwise spends 9 to 12 LUT4 per link on the status check
  // instead of 7.
  (* keep *) logic [COLUMNS-1:0][3:0] index_pair_same;
  (* keep *) logic [COLUMNS-1:0] index_same;

  always_comb begin
    for (int link = 0; link < COLUMNS; link++) begin
      for (int pair = 0; pair < 4; pair++)
        index_pair_same[link][pair] = deskew_read_data[link][28 + 2 * pair +: 2]
                                      == expected[link / BANK_COLUMNS][2 * pair +: 2];
      index_same[link] = &index_pair_same[link];
    end
  end

  always_ff @(posedge clock) begin
    for (int link = 0; link < COLUMNS; link++) begin
      logic [14:0] status;  // number and the three good bits
      logic accepted;
      status = deskew_read_data[link][27:13];
      accepted = index_same[link] && &status[2:0] && !mask_held[link];
      if (at[1] && !accepted) begin
        eligible[link] <= 1'b0;
        number[link] <= '0;
      end else if (at[1]) begin
        eligible[link] <= 1'b1;
        number[link] <= status[14:3];
      end
    end
  end

  // EVENT NUMBER VOTE
  // A number held by more than half of the eligible links also holds more than
  // half of every bit, so the per-bit majority is the only possible winner.
  // Counting the links that carry it confirms or rejects it.
  logic [11:0][COUNT_WIDTH-1:0] ones;
  logic [COUNT_WIDTH-1:0] eligible_count;
  logic [11:0] candidate_next, candidate;
  logic [COLUMNS-1:0] dissenting;                  // not an eligible link with the candidate
  logic [COUNT_WIDTH:0] bias, agree_total, zeroed_base;
  logic majority;
  logic [COLUMNS-1:0] good;
  logic disagreement;

  always_ff @(posedge clock) begin
    if (at[2]) begin
      eligible_count <= count_ones(eligible);
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        logic [COLUMNS-1:0] column_bits;
        for (int link = 0; link < COLUMNS; link++) column_bits[link] = number[link][bit_index];
        ones[bit_index] <= count_ones(column_bits);
      end
    end
  end

  // The count is compared with half the eligible links in LUTs, written out
  // bit by bit, because each comparison on a carry chain of its own took
  // twelve logic cells with the chain's feed cells.
  function automatic logic above_half(input logic [COUNT_WIDTH-1:0] count, input logic [COUNT_WIDTH-1:0] total);
    logic [COUNT_WIDTH-1:0] half;
    half = total >> 1;
    above_half = 1'b0;
    for (int bit_index = 0; bit_index < COUNT_WIDTH; bit_index++)
      above_half = (count[bit_index] & !half[bit_index]) | (!(count[bit_index] ^ half[bit_index]) & above_half);
  endfunction

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++)
      candidate_next[bit_index] = above_half(ones[bit_index], eligible_count);
  end

  // Each pair of number bits is compared in one LUT that is kept, because ABC9
  // otherwise spends about 15 LUTs on a link's comparison instead of 11.
  (* keep *) logic [COLUMNS-1:0][5:0] pair_differs;

  always_comb begin
    for (int link = 0; link < COLUMNS; link++)
      for (int pair = 0; pair < 6; pair++)
        pair_differs[link][pair] = number[link][2 * pair +: 2] != candidate_next[2 * pair +: 2];
  end

  always_ff @(posedge clock) begin
    if (at[3]) begin
      bias <= 7'(63) - 7'(eligible_count[COUNT_WIDTH-1:1]);
      zeroed_base <= 7'(COLUMNS + 63) - 7'(eligible_count[COUNT_WIDTH-1:1]);
      candidate <= candidate_next;
      for (int link = 0; link < COLUMNS; link++)
        dissenting[link] <= !eligible[link] || pair_differs[link] != '0;
    end
  end

  // The majority is decided in s = 4, so that only one gate per link stands
  // between a flip-flop and the raw tower resets, whose nets cross the die.
  // The bias, 63 less half the eligible links, makes bit 6 of the count the
  // majority and saves a comparison after the count.
  always_ff @(posedge clock) begin
    if (at[4]) begin
      agree_total <= 7'(count_ones(~dissenting)) + bias;
      disagreement <= (eligible & dissenting) != '0;
    end
  end

  assign majority = agree_total[COUNT_WIDTH];
  assign good = majority ? ~dissenting : '0;

  // TOWER PIPELINE
  // Entries pass arrived, held and gated one cycle apart, so the three ring
  // adders see entry k at s = 5 + k. Gating by agreement alone is enough for the
  // sums, because without a majority every raw and corrected tower is zero.
  // The second read of entry k is gated into reread, which the subtractors
  // take at s = 8 + k. The same data enters arrived from s = 8, after the
  // last entry has left it for the ring sums and outside the clamp window.
  logic [COLUMNS-1:0][ENTRY_TOWERS-1:0] over;
  entry_towers_t saturated, arrived, held, gated;
  entry_towers_t reread;  // entry k at s = 8 + k
  logic [COLUMNS-1:0] clamped;

  always_comb begin
    for (int link = 0; link < COLUMNS; link++) begin
      for (int k = 0; k < ENTRY_TOWERS; k++) begin
        logic [11:0] word;
        word = deskew_read_data[link][35 - 12 * k -: 12];
        over[link][k] = |word[11:10];
        saturated[link][k] = over[link][k] ? '1 : word[9:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    arrived <= saturated;
    held <= arrived;
    for (int link = 0; link < COLUMNS; link++) begin
      gated[link] <= dissenting[link] ? '0 : held[link];
      reread[link] <= dissenting[link] ? '0 : saturated[link];
    end
  end

  // A clamp sets the flag through the flip-flop's set, and s = 1 clears it
  // through the enable, which leaves two LUTs per link.
  always_ff @(posedge clock) begin
    for (int link = 0; link < COLUMNS; link++) begin
      if (|at[5:2] && |over[link]) clamped[link] <= 1'b1;
      else if (at[1])              clamped[link] <= 1'b0;
    end
  end

  // FLAGS
  // The flags follow the last entry by one cycle, so that its clamp is
  // registered before the OR over all links. Straight from the
  // block RAM read port that path failed the processing clock.
  always_ff @(posedge clock) begin
    if (reset) begin
      link_good <= '0;
      link_disagreement <= '0;
      event_number <= '0;
      tower_clamped <= 1'b0;
      number_disagreement <= 1'b0;
      no_majority <= 1'b0;
      zeroed_count <= '0;
    end else if (at[6]) begin
      link_good <= good;
      link_disagreement <= majority ? eligible & dissenting : '0;
      event_number <= majority ? candidate : '0;
      tower_clamped <= majority && (~dissenting & clamped) != '0;
      number_disagreement <= majority && disagreement;
      no_majority <= !majority;
      zeroed_count <= majority ? 6'(zeroed_base - agree_total) : 6'(COLUMNS);
    end
  end

  // TOWER STREAMS
  // Stream c takes word g mod 3 of the entry read for group g. The word select
  // is registered per link with the link's agreement gate, and entry k's data
  // holds on the read port from s = 11 + 3k to s = 13 + 3k.
  logic [2:0] word_select;                          // word of the data read in the next cycle
  logic [COLUMNS-1:0][2:0] stream_select;

  always_ff @(posedge clock) begin
    word_select <= {at[11] | at[14] | at[17] | at[20], at[10] | at[13] | at[16] | at[19],
                    at[9] | at[12] | at[15] | at[18]};
    for (int link = 0; link < COLUMNS; link++) stream_select[link] <= good[link] ? word_select : '0;
  end

  // An AND-OR rather than a priority select, so that no synchronous reset is
  // inferred for each link's ten bits.
  always_ff @(posedge clock) begin
    for (int link = 0; link < COLUMNS; link++) begin
      logic [TOWER_WIDTH-1:0] chosen;
      chosen = '0;
      for (int k = 0; k < ENTRY_TOWERS; k++) chosen |= saturated[link][k] & {TOWER_WIDTH{stream_select[link][k]}};
      tower_stream[link] <= chosen;
    end
  end

  // RING SUMS
  // Each group of six columns is summed next to its columns, and the six
  // partial sums of a ring are added in the next cycle, three adder levels in
  // each cycle.
  localparam int SUM_GROUPS = 6;
  localparam int GROUP_COLUMNS = COLUMNS / SUM_GROUPS;
  localparam int PARTIAL_WIDTH = TOWER_WIDTH + 3;

  if (GROUP_COLUMNS != SUM_GROUPS) begin : sum_groups
    $error("tower_store: one adder tree must serve the groups and the ring");
  end

  // A constant low bit under each operand keeps the sum's readers on a slice
  // of it. Yosys then maps every addition to its own carry chain instead of
  // merging the tree into carry-save logic in LUTs, which took half as many
  // LUT4 again.
  function automatic logic [15:0] add_pair(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] sum;
    sum = {first, 1'b1} + {second, 1'b0};
    return 16'(sum >> 1);
  endfunction

  function automatic logic [15:0] tree_sum(input logic [SUM_GROUPS-1:0][15:0] operands);
    logic [SUM_GROUPS-1:0][15:0] level;
    int count;
    level = operands;
    count = SUM_GROUPS;
    while (count > 1) begin
      for (int index = 0; index < count / 2; index++) level[index] = add_pair(level[2 * index], level[2 * index + 1]);
      if (count % 2 == 1) level[count / 2] = level[count - 1];
      count = (count + 1) / 2;
    end
    return level[0];
  endfunction

  logic [ENTRY_TOWERS-1:0][SUM_GROUPS-1:0][PARTIAL_WIDTH-1:0] partial_sum;
  logic [ENTRY_TOWERS-1:0][15:0] ring_sum;

  always_ff @(posedge clock) begin
    for (int k = 0; k < ENTRY_TOWERS; k++) begin
      logic [SUM_GROUPS-1:0][15:0] partials;
      for (int group = 0; group < SUM_GROUPS; group++) begin
        logic [GROUP_COLUMNS-1:0][15:0] towers;
        for (int member = 0; member < GROUP_COLUMNS; member++)
          towers[member] = 16'(gated[GROUP_COLUMNS * group + member][k]);
        partial_sum[k][group] <= PARTIAL_WIDTH'(tree_sum(towers));
        partials[group] = 16'(partial_sum[k][group]);
      end
      ring_sum[k] <= tree_sum(partials);
    end
  end

  // PILEUP ESTIMATE
  // One multiplier per ring of an entry serves the four entries in turn, with
  // each entry's coefficient registered the cycle before its product. The
  // product goes straight into the limit below, because the multiplier's own
  // delay is a third of the cycle.
  logic [ENTRY_TOWERS-1:0][15:0] coefficient;
  logic [ENTRY_TOWERS-1:0][31:0] product;

  always_ff @(posedge clock) begin
    for (int k = 0; k < ENTRY_TOWERS; k++) begin
      coefficient[k] <= '0;
      for (int entry = 0; entry < 4; entry++)
        if (at[6 + entry]) coefficient[k] <= pileup_coefficient[entry / 2][3 * (entry % 2) + k];
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRY_TOWERS; k++) product[k] = ring_sum[k] * coefficient[k];
  end

  // SUBTRACTION LIMIT
  // The estimate is registered straight from the product, in one copy per bank
  // of nine columns, because a single copy behind the no-majority gate fanned
  // out to all 108 subtractors and led the placed paths. An estimate above
  // 1023, or an event without a majority, sets clear_all, which leaves every
  // tower at zero. No-majority is settled from s = 7, the cycle of the first product.
  logic [LOAD_BANKS-1:0][ENTRY_TOWERS-1:0][TOWER_WIDTH-1:0] limit;  // entry k at s = 8 + k
  logic [LOAD_BANKS-1:0][ENTRY_TOWERS-1:0][1:0] clear_all;

  for (genvar copy = 0; copy < LOAD_BANKS; copy++) begin : g_limit
    (* keep *) always_ff @(posedge clock) begin
      for (int k = 0; k < ENTRY_TOWERS; k++) begin
        limit[copy][k] <= product[k][16 +: TOWER_WIDTH];
        clear_all[copy][k] <= {|product[k][31:28], no_majority || |product[k][27:26]};
      end
    end
  end

  // CORRECTED TOWERS
  // 108 subtractors take the entries in turn from s = 8 to s = 11, and each
  // entry's results are written the same cycle, so that the seed lanes can start
  // on the minus side's first rings at s = 9. The difference and the comparison
  // share one carry chain.
  logic [COLUMNS-1:0][ENTRY_TOWERS-1:0] below;
  entry_towers_t difference;

  always_comb begin
    for (int link = 0; link < COLUMNS; link++) begin
      for (int k = 0; k < ENTRY_TOWERS; k++) begin
        below[link][k] = !(reread[link][k] >= limit[link / BANK_COLUMNS][k])
                         || clear_all[link / BANK_COLUMNS][k] != '0;
        difference[link][k] = reread[link][k] - limit[link / BANK_COLUMNS][k];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int link = 0; link < COLUMNS; link++) begin
        for (int k = 0; k < ENTRY_TOWERS; k++) begin
          int side, ring;
          side = entry / 2;
          ring = 3 * (entry % 2) + k;
          if (corrected_load[link / BANK_COLUMNS][entry] && below[link][k])
            corrected_tower[side][ring][link] <= '0;
          else if (corrected_load[link / BANK_COLUMNS][entry])
            corrected_tower[side][ring][link] <= difference[link][k];
        end
      end
    end
  end

endmodule
