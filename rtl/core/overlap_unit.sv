// Removes shared towers from the sorted jets, calibrates them and keeps the six highest.
module overlap_unit
  import salado_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [COLUMNS-1:0][TOWER_WIDTH-1:0] lane_tower,      // ring r at tower_first + r
  input  logic tower_first,                                    // ring 0 of this side
  input  logic jets_ready,
  input  logic [JETS-1:0] jet_valid,
  input  logic [JETS-1:0][SUM_WIDTH-1:0] jet_sum,
  input  logic [JETS-1:0][5:0] jet_column,
  input  logic [JETS-1:0][2:0] jet_ring,
  input  logic [RINGS-1:0][15:0] calibration,
  output logic [SENT_JETS-1:0] final_valid,
  output logic [SENT_JETS-1:0][JET_ET_WIDTH-1:0] final_et,
  output logic [SENT_JETS-1:0][POSITION_WIDTH-1:0] final_position,
  output logic [JETS-1:0] calibrated_valid,
  output logic [JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et,
  output logic jet_clamped,
  output logic final_ready
);

  localparam int BANKS = 6;                       // phi-interleaved, column mod 6
  localparam int BANK_DEPTH = COLUMNS / BANKS;
  localparam int TOWERS = BANKS * RINGS;          // read per jet, one bank unused
  localparam int IDLE = 63;
  localparam int FIRST_PAIR = JETS_READY;
  localparam int PAIR_IDLE = 31;

  // The schedule is fixed by event_start, so jets_ready is not needed. The
  // minus side's sorter raises it before FIRST_PAIR and holds its jets.
  logic unused_ready;
  assign unused_ready = jets_ready;

  // SCHEDULE
  // The pairs and the outputs run past the next event_start, so they count
  // on their own from s = 28.
  logic [5:0] step;        // s, from 1 on
  logic [4:0] pair_step;   // s - 28

  // Both counters are kept, so that the two sides' units, which are identical,
  // keep a copy each instead of sharing one across the die.
  (* keep *) always_ff @(posedge clock) begin
    if (reset)
      step <= 6'(IDLE);
    else if (event_start)
      step <= 6'd1;
    else if (step != 6'(IDLE))
      step <= step + 6'd1;
  end

  logic first_pair;        // pair_step = 0

  (* keep *) always_ff @(posedge clock) begin
    if (reset) begin
      pair_step <= 5'(PAIR_IDLE);
      first_pair <= 1'b0;
    end else begin
      first_pair <= step == 6'(FIRST_PAIR - 1);
      if (step == 6'(FIRST_PAIR - 1))
        pair_step <= '0;
      else if (pair_step != 5'(PAIR_IDLE))
        pair_step <= pair_step + 5'd1;
    end
  end

  // Select codes for pick_bit of the pair and of the next pair, a cycle ahead
  logic [2:0] pair_following;
  logic [3:0] pair_group, next_group;
  logic pair_low, next_low;

  assign pair_following = step == 6'(FIRST_PAIR - 1) ? 3'd0 : 3'(pair_step) + 3'd1;

  always_ff @(posedge clock) begin
    pair_low <= pair_following[0];
    pair_group <= 4'b1 << pair_following[2:1];
    next_low <= !pair_following[0];
    next_group <= 4'b1 << 2'(pair_following[2:1] + 2'(pair_following[0]));
  end

  // One of eight inputs in four LUT4. Each step either picks one of its two
  // inputs, when its group bit is set, or passes the low select bit on, so
  // group must be one-hot.
  function automatic logic pick_bit(logic [7:0] data, logic low, logic [3:0] group);
    logic chain;
    chain = low;
    for (int level = 0; level < 4; level++)
      chain = group[level] ? data[2 * level + 32'(chain)] : chain;
    return chain;
  endfunction

  // Pair p of jets 2p and 2p + 1 is in stage A at s = 28 + p, in stage B one
  // cycle later and so on to stage I at s = 36 + p.
  function automatic logic in_stage(logic [4:0] now, logic [4:0] delay);
    return now >= delay && now < delay + 5'(JETS / 2);
  endfunction

  function automatic logic first_in_stage(logic [4:0] now, logic [4:0] delay);
    return now == delay;
  endfunction

  // TOWER TABLE
  // Bank b holds columns b, b + 6, ... b + 30, so the five columns of a window
  // sit in five different banks, and each ring of a bank is a block RAM of its
  // own. Port A is written in the eleven cycles after tower_first and later
  // serves the first jet of each pair, port B the second. A tower that is not
  // claimed is cleared by the output reset of its port, which does the masking.
  //
  // The lanes deliver one ring of every column per cycle. Column 6i + b is
  // delayed by i cycles more than column b, so ring r's block RAM of bank b
  // takes column 6i + b at tower_first + 1 + r + i, one write a cycle, and each
  // column needs one tower of wire to this unit instead of its six rings.
  logic [BANKS-1:0][RINGS-1:0] table_write;
  logic [BANKS-1:0][RINGS-1:0][2:0] write_index;
  logic [BANKS-1:0][RINGS-1:0] write_low;  // write_index 0 or 1
  logic [2:0] read_address_b [2][BANKS];
  logic [BANKS-1:0][RINGS-1:0] claim [2];
  logic [TOWER_WIDTH-1:0] write_data [BANKS][RINGS];
  logic [TOWER_WIDTH-1:0] table_data [2][BANKS][RINGS];
  logic [BANK_DEPTH-1:0][BANKS-1:0][TOWER_WIDTH-1:0] delayed;

  // Column 6i + b reaches the tables after i + 1 registers, the first of which
  // takes the wire from the lanes.
  for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_delay
    logic [index:0][BANKS-1:0][TOWER_WIDTH-1:0] stage;

    always_ff @(posedge clock) begin
      stage[0] <= lane_tower[BANKS * index +: BANKS];
      for (int depth = 1; depth <= index; depth++) stage[depth] <= stage[depth - 1];
    end

    assign delayed[index] = stage[index];
  end

  // Ring 0 of each bank counts its own writes, and ring r repeats ring r - 1
  // one cycle later. Each bank keeps its own copy, because one shared decode
  // drove every bank's write multiplexers and led the router's congestion map.
  // A tower_first also stops the writes still running in the later rings.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    (* keep *) always_ff @(posedge clock) begin
      if (reset)
        table_write[bank][0] <= 1'b0;
      else if (tower_first)
        table_write[bank][0] <= 1'b1;
      else if (write_index[bank][0] == 3'(BANK_DEPTH - 1))
        table_write[bank][0] <= 1'b0;
      write_index[bank][0] <= tower_first ? 3'd0 : write_index[bank][0] + 3'd1;
      write_low[bank][0] <= tower_first || write_index[bank][0] == 3'd0;

      for (int ring = 1; ring < RINGS; ring++) begin
        if (reset || tower_first)
          table_write[bank][ring] <= 1'b0;
        else
          table_write[bank][ring] <= table_write[bank][ring - 1];
        write_index[bank][ring] <= write_index[bank][ring - 1];
        write_low[bank][ring] <= write_low[bank][ring - 1];
      end
    end
  end

  // one of the six delayed columns for each ring's block RAM
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick
    for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring_pick
      always_comb begin
        for (int bit_index = 0; bit_index < TOWER_WIDTH; bit_index++) begin
          logic [7:0] column_bits;
          column_bits = '0;
          for (int index = 0; index < BANK_DEPTH; index++)
            column_bits[index] = delayed[index][bank][bit_index];
          write_data[bank][ring][bit_index] = pick_bit(column_bits, write_index[bank][ring][0],
              {1'b0, write_index[bank][ring][2:1], write_low[bank][ring]});
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
      overlap_tower_bank #(
        .WIDTH(TOWER_WIDTH),
        .DEPTH(8)
      ) tower_bank (
        .clock,
        .write_enable(table_write[bank][ring]),
        .address_a(table_write[bank][ring] ? write_index[bank][ring] : read_address_b[0][bank]),
        .write_data(write_data[bank][ring]),
        .clear_a(!table_write[bank][ring] && !claim[0][bank][ring]),
        .read_data_a(table_data[0][bank][ring]),
        .address_b(read_address_b[1][bank]),
        .clear_b(!claim[1][bank][ring]),
        .read_data_b(table_data[1][bank][ring])
      );
    end
  end

  // STAGE A, pair select and window decode
  // The jets are read at s = 28 and pair 0 must reach the claim map at s = 29,
  // so the pair select feeds the window decode directly. The sorter delivers
  // column and ring apart, which keeps tables and carry chains out of this
  // stage.
  logic [1:0] valid_a;
  logic [5:0] column_a [2];
  logic [2:0] ring_a [2];
  logic [SUM_WIDTH-1:0] sum_a [2];

  // Pair 0 takes jets 0 and 1 straight from the sorter's registers, because
  // the plus side's sorter loads them at the end of s = 27. The later pairs
  // are selected one cycle ahead.
  logic [1:0] valid_next;
  logic [5:0] column_next [2];
  logic [2:0] ring_next [2];

  always_ff @(posedge clock) begin
    for (int jet = 0; jet < 2; jet++) begin
      logic [7:0] valid_bits;
      logic [7:0] column_bits [6];
      logic [7:0] ring_bits [3];
      for (int index = 0; index < JETS / 2; index++) begin
        valid_bits[index] = jet_valid[2 * index + jet];
        for (int bit_index = 0; bit_index < 6; bit_index++)
          column_bits[bit_index][index] = jet_column[2 * index + jet][bit_index];
        for (int bit_index = 0; bit_index < 3; bit_index++)
          ring_bits[bit_index][index] = jet_ring[2 * index + jet][bit_index];
      end
      valid_next[jet] <= pick_bit(valid_bits, next_low, next_group);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        column_next[jet][bit_index] <= pick_bit(column_bits[bit_index], next_low, next_group);
      for (int bit_index = 0; bit_index < 3; bit_index++)
        ring_next[jet][bit_index] <= pick_bit(ring_bits[bit_index], next_low, next_group);
    end
  end

  // The windows must be empty outside the pairs, because the claim map takes
  // every window it sees. The decode below applies valid_a itself.
  always_comb begin
    for (int jet = 0; jet < 2; jet++) begin
      logic [7:0] sum_bits;
      valid_a[jet] = in_stage(pair_step, 5'd0) && (first_pair ? jet_valid[jet] : valid_next[jet]);
      for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
        for (int index = 0; index < JETS / 2; index++)
          sum_bits[index] = jet_sum[2 * index + jet][bit_index];
        sum_a[jet][bit_index] = pick_bit(sum_bits, pair_low, pair_group);
      end
      column_a[jet] = first_pair ? jet_column[jet] : column_next[jet];
      ring_a[jet] = first_pair ? jet_ring[jet] : ring_next[jet];
    end
  end

  logic [COLUMNS-1:0] column_window_a [2];
  logic [RINGS-1:0] ring_window_a [2];
  logic [2:0] read_address_a [2][BANKS];

  always_comb begin
    for (int jet = 0; jet < 2; jet++) begin
      column_window_a[jet] = '0;
      for (int column = 0; column < COLUMNS; column++)
        for (int offset = -2; offset <= 2; offset++)
          if (column_a[jet] == 6'(column))
            column_window_a[jet][(column + offset + COLUMNS) % COLUMNS] = valid_a[jet];

      for (int ring = 0; ring < RINGS; ring++)
        ring_window_a[jet][ring] = valid_a[jet]
            && 32'(ring_a[jet]) + 2 >= ring && 32'(ring_a[jet]) <= ring + 2;

      // the window column held by each bank, decoded straight from the column
      for (int bank = 0; bank < BANKS; bank++) begin
        read_address_a[jet][bank] = '0;
        for (int column = 0; column < COLUMNS; column++)
          for (int offset = -2; offset <= 2; offset++)
            if (column_a[jet] == 6'(column) && (column + offset + COLUMNS) % BANKS == bank)
              read_address_a[jet][bank] = 3'((column + offset + COLUMNS) % COLUMNS / BANKS);
      end
    end
  end

  logic [COLUMNS-1:0] column_window_b [2];
  logic [RINGS-1:0] ring_window_b [2];
  logic [SUM_WIDTH-1:0] sum_b [2];
  logic [5:0] column_b [2];
  logic [2:0] ring_b [2];
  logic [1:0] valid_b;

  always_ff @(posedge clock) begin
    read_address_b <= read_address_a;
    column_window_b <= column_window_a;
    ring_window_b <= ring_window_a;
    valid_b <= valid_a;
    column_b <= column_a;
    ring_b <= ring_a;
    for (int jet = 0; jet < 2; jet++)
      if (valid_a[jet])
        sum_b[jet] <= sum_a[jet];
      else
        sum_b[jet] <= '0;
  end

  // STAGE B, claim map and table read
  // The map holds every tower in the window of a jet already taken. Its update
  // is the only loop in the unit. Bits are only ever set, so each one loads a
  // constant on its own enable, and the map is cleared at s = 28.
  logic [COLUMNS-1:0][RINGS-1:0] claim_map;

  // A window holds at most one column of each bank. Where both windows of the
  // pair hold the same column of a bank, the second jet loses the rings of
  // that column that lie in the first jet's window.
  logic [BANKS-1:0] shared_column;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      shared_column[bank] = 1'b0;
      for (int index = 0; index < BANK_DEPTH; index++)
        shared_column[bank] = shared_column[bank]
            || (column_window_b[0][BANKS * index + bank] && column_window_b[1][BANKS * index + bank]);

      for (int ring = 0; ring < RINGS; ring++) begin
        logic [1:0] held;
        held = '0;
        for (int index = 0; index < BANK_DEPTH; index++)
          for (int jet = 0; jet < 2; jet++)
            held[jet] = held[jet]
                || (column_window_b[jet][BANKS * index + bank] && claim_map[BANKS * index + bank][ring]);
        claim[0][bank][ring] = ring_window_b[0][ring] && held[0];
        claim[1][bank][ring] = ring_window_b[1][ring]
            && (held[1] || (shared_column[bank] && ring_window_b[0][ring]));
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int column = 0; column < COLUMNS; column++)
      for (int ring = 0; ring < RINGS; ring++)
        if (first_in_stage(pair_step, 5'd0))
          claim_map[column][ring] <= 1'b0;
        else if ((column_window_b[0][column] && ring_window_b[0][ring])
                 || (column_window_b[1][column] && ring_window_b[1][ring]))
          claim_map[column][ring] <= 1'b1;
  end

  logic [1:0] valid_c, valid_d, valid_e, valid_f;
  logic [SUM_WIDTH-1:0] sum_c [2];
  logic [SUM_WIDTH-1:0] sum_d [2];
  logic [SUM_WIDTH-1:0] sum_e [2];
  logic [SUM_WIDTH-1:0] sum_f [2];
  logic [2:0] ring_c [2];
  logic [2:0] ring_d [2];
  logic [2:0] ring_e [2];
  logic [2:0] ring_group_f [2];    // one-hot ring / 2, the select code of pick_bit
  logic [1:0] ring_low_f;
  logic [POSITION_WIDTH-1:0] position_c [2];      // 6c + r, formed after stage A
  logic [POSITION_WIDTH-1:0] position_d [2];
  logic [POSITION_WIDTH-1:0] position_e [2];
  logic [POSITION_WIDTH-1:0] position_f [2];

  always_ff @(posedge clock) begin
    valid_c <= valid_b;
    valid_d <= valid_c;
    valid_e <= valid_d;
    valid_f <= valid_e;
    sum_c <= sum_b;
    sum_d <= sum_c;
    sum_e <= sum_d;
    sum_f <= sum_e;
    ring_c <= ring_b;
    ring_d <= ring_c;
    ring_e <= ring_d;
    for (int jet = 0; jet < 2; jet++) begin
      ring_group_f[jet] <= 3'b1 << ring_e[jet][2:1];
      ring_low_f[jet] <= ring_e[jet][0];
      // Shifts rather than a product by RINGS, which synthesis put in a multiplier
      position_c[jet] <= valid_b[jet]
          ? POSITION_WIDTH'({column_b[jet], 2'b0}) + POSITION_WIDTH'({column_b[jet], 1'b0}) + POSITION_WIDTH'(ring_b[jet])
          : '0;
    end
    position_d <= position_c;
    position_e <= position_d;
    position_f <= position_e;
  end

  // STAGES C TO E, claimed sum
  // Each adder of stage C takes two towers straight from the table, and the
  // later stages add three sums each on two carry chains.
  logic [TOWER_WIDTH:0] sum_of_two [2][TOWERS / 2];
  logic [TOWER_WIDTH+2:0] sum_of_six [2][TOWERS / 6];
  logic [TOWER_WIDTH+4:0] sum_of_eighteen [2][2];

  // The low bit is added apart. This gives the first sum a second reader,
  // which keeps yosys from merging both additions into carry-save logic in
  // LUTs, at about one LUT4 per bit and operand.
  function automatic logic [15:0] sum_of_three(logic [14:0] first, logic [14:0] second, logic [14:0] third);
    logic [15:0] partial;
    partial = 16'(first) + 16'(second);
    return {partial[15:1] + 15'(third[14:1]) + 15'(partial[0] & third[0]), partial[0] ^ third[0]};
  endfunction

  always_ff @(posedge clock) begin
    for (int jet = 0; jet < 2; jet++) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int ring = 0; ring < RINGS; ring += 2)
          sum_of_two[jet][(RINGS * bank + ring) / 2] <= 11'(table_data[jet][bank][ring])
              + 11'(table_data[jet][bank][ring + 1]);
      for (int group = 0; group < TOWERS / 6; group++)
        sum_of_six[jet][group] <= 13'(sum_of_three(15'(sum_of_two[jet][3 * group]),
            15'(sum_of_two[jet][3 * group + 1]), 15'(sum_of_two[jet][3 * group + 2])));
      for (int group = 0; group < 2; group++)
        sum_of_eighteen[jet][group] <= 15'(sum_of_three(15'(sum_of_six[jet][3 * group]),
            15'(sum_of_six[jet][3 * group + 1]), 15'(sum_of_six[jet][3 * group + 2])));
    end
  end

  // STAGE F, correction and coefficient
  // The difference is formed in 17 bits, and a negative one is floored at zero.
  logic [SUM_WIDTH-1:0] corrected_g [2];
  logic [15:0] coefficient_g [2];
  logic [1:0] valid_g;
  logic [POSITION_WIDTH-1:0] position_g [2];

  always_ff @(posedge clock) begin
    for (int jet = 0; jet < 2; jet++) begin
      logic [SUM_WIDTH+1:0] difference;
      difference = 17'(sum_f[jet]) - 17'(sum_of_eighteen[jet][0]) - 17'(sum_of_eighteen[jet][1]);
      corrected_g[jet] <= difference[SUM_WIDTH+1] ? '0 : difference[SUM_WIDTH-1:0];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        logic [7:0] coefficient_bits;
        coefficient_bits = '0;
        for (int ring = 0; ring < RINGS; ring++)
          coefficient_bits[ring] = calibration[ring][bit_index];
        coefficient_g[jet][bit_index] <= pick_bit(coefficient_bits, ring_low_f[jet], {1'b0, ring_group_f[jet]});
      end
    end
    valid_g <= valid_f;
    position_g <= position_f;
  end

  // STAGE G, calibration product
  logic [SUM_WIDTH+15:0] product_h [2];
  logic [1:0] valid_h;
  logic [POSITION_WIDTH-1:0] position_h [2];

  always_ff @(posedge clock) begin
    for (int jet = 0; jet < 2; jet++)
      product_h[jet] <= (SUM_WIDTH + 16)'(corrected_g[jet]) * (SUM_WIDTH + 16)'(coefficient_g[jet]);
    valid_h <= valid_g;
    position_h <= position_g;
  end

  // STAGE H, scale, clamp and order the pair
  // Items are the jet Et, a constant tie field and the position. The pair is
  // put in order here, ahead of the insertion into the six highest.
  localparam int ITEM_WIDTH = JET_ET_WIDTH + 1 + POSITION_WIDTH;

  logic [JET_ET_WIDTH-1:0] et_h [2];
  logic [1:0] clamped_h;
  logic [1:0][ITEM_WIDTH-1:0] item_h;
  logic [1:0] ordered_valid;
  logic [1:0][ITEM_WIDTH-1:0] ordered;

  always_comb begin
    for (int jet = 0; jet < 2; jet++) begin
      clamped_h[jet] = |product_h[jet][SUM_WIDTH+15:12+JET_ET_WIDTH];
      et_h[jet] = clamped_h[jet] ? '1 : product_h[jet][12 +: JET_ET_WIDTH];
      item_h[jet] = {et_h[jet], 1'b0, position_h[jet]};
    end
  end

  seed_sort_order #(
    .LANES(2),
    .KEY_WIDTH(JET_ET_WIDTH),
    .TIE_WIDTH(1),
    .WIDTH(ITEM_WIDTH)
  ) pair_order (
    .item_valid(valid_h),
    .item(item_h),
    .sorted_valid(ordered_valid),
    .sorted(ordered)
  );

  logic [JET_ET_WIDTH-1:0] et_i [2];
  logic [1:0] clamped_i;
  logic [1:0] valid_i;
  logic [1:0] item_valid_i;
  logic [1:0][ITEM_WIDTH-1:0] item_i;

  always_ff @(posedge clock) begin
    et_i <= et_h;
    clamped_i <= clamped_h;
    valid_i <= valid_h;
    item_valid_i <= ordered_valid;
    item_i <= ordered;
  end

  // STAGE I, collection in rank order, two jets per cycle
  logic [JETS-3:0] calibrated_valid_all;
  logic [JETS-3:0][JET_ET_WIDTH-1:0] calibrated_et_all;
  logic [JETS-1:0] calibrated_valid_next;
  logic [JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et_next;
  logic clamped_any;
  logic clamped_next;

  assign calibrated_valid_next = {valid_i, calibrated_valid_all};
  assign calibrated_et_next = {et_i[1], et_i[0], calibrated_et_all};
  assign clamped_next = (first_in_stage(pair_step, 5'd8) ? 1'b0 : clamped_any) | |clamped_i;

  always_ff @(posedge clock) begin
    if (in_stage(pair_step, 5'd8)) begin
      calibrated_valid_all <= calibrated_valid_next[JETS-1:2];
      calibrated_et_all <= calibrated_et_next[JETS-1:2];
      clamped_any <= clamped_next;
    end
  end

  // STAGE I, final sort
  logic [SENT_JETS-1:0] top_valid;
  logic [SENT_JETS-1:0][ITEM_WIDTH-1:0] top;
  logic [SENT_JETS-1:0] inserted_valid;
  logic [SENT_JETS-1:0][ITEM_WIDTH-1:0] inserted;

  seed_sort_insert #(
    .ENTRIES(SENT_JETS),
    .LANES(2),
    .KEY_WIDTH(JET_ET_WIDTH),
    .TIE_WIDTH(1),
    .WIDTH(ITEM_WIDTH)
  ) final_sort (
    .entry_valid(top_valid),
    .entry(top),
    .lane_valid(item_valid_i),
    .lane(item_i),
    .lane_copy(item_i),
    .lane_copy_valid(item_valid_i),
    .inserted_valid,
    .inserted
  );

  // The list is cleared the cycle before the first pair, to keep the clear
  // out of the insertion loop.
  always_ff @(posedge clock) begin
    if (first_in_stage(pair_step, 5'd7)) begin
      top_valid <= '0;
      top <= '0;
    end else if (in_stage(pair_step, 5'd8)) begin
      top_valid <= inserted_valid;
      top <= inserted;
    end
  end

  // OUTPUTS
  // Loaded at the end of s = 43 with the last pair, so straight from the
  // insertion and collection logic.
  logic load_outputs;

  assign load_outputs = pair_step == 5'(FINAL_READY - 1 - FIRST_PAIR);

  always_ff @(posedge clock) begin
    if (reset) begin
      final_valid <= '0;
      final_et <= '0;
      final_position <= '0;
      calibrated_valid <= '0;
      calibrated_et <= '0;
      jet_clamped <= 1'b0;
      final_ready <= 1'b0;
    end else begin
      final_ready <= load_outputs;
      if (load_outputs) begin
        final_valid <= inserted_valid;
        for (int index = 0; index < SENT_JETS; index++) begin
          final_et[index] <= inserted[index][ITEM_WIDTH-1 -: JET_ET_WIDTH];
          final_position[index] <= inserted[index][POSITION_WIDTH-1:0];
        end
        calibrated_valid <= calibrated_valid_next;
        calibrated_et <= calibrated_et_next;
        jet_clamped <= clamped_next;
      end
    end
  end

endmodule
