// Rank lookup and the three output frames of one event.
module output_framer import salado_pkg::*; #(
  parameter RANK_FILE = "rtl/tables/rank_table.mem"
) (
  input  logic clock, reset, event_start,
  input  logic [SIDES-1:0][SENT_JETS-1:0] final_valid,
  input  logic [SIDES-1:0][SENT_JETS-1:0][JET_ET_WIDTH-1:0] final_et,
  input  logic [SIDES-1:0][SENT_JETS-1:0][POSITION_WIDTH-1:0] final_position,
  input  logic [SIDES-1:0] jet_clamped, seed_overflow,
  input  logic [11:0] event_number,
  input  logic tower_clamped, number_disagreement, no_majority,
  input  logic [5:0] zeroed_count,
  input  logic [18:0] et,
  input  logic signed [23:0] ex, ey,
  input  logic [23:0] met,
  input  logic [11:0] met_phi,
  input  logic [14:0] ht,
  input  logic rank_write_enable,
  input  logic [13:0] rank_write_address,             // (side*6 + ring)*1024 + jet_et
  input  logic [RANK_WIDTH-1:0] rank_write_data,
  input  logic rank_read_enable,                      // host read, one cycle
  input  logic [13:0] rank_read_address,              // (side*6 + ring)*1024 + jet_et
  output logic rank_read_done,                        // one cycle, with rank_read_data
  output logic [RANK_WIDTH-1:0] rank_read_data,
  output logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word,
  output logic frame_ready
);

  localparam int RANK_ENTRIES = SIDES * RINGS * (1 << JET_ET_WIDTH);
  localparam logic [2:0] EMPTY_RING = 3'd7;

  // POSITION SPLIT
  // position = 6*column + ring, the column held as a 256-entry constant table
  typedef logic [5:0] column_table_t [1 << POSITION_WIDTH];

  function automatic column_table_t column_table();
    column_table_t table_value;
    for (int position = 0; position < (1 << POSITION_WIDTH); position++)
      table_value[position] = 6'(position / RINGS);
    return table_value;
  endfunction

  localparam column_table_t COLUMN = column_table();

  // The ring decides the table address, so it is found in three LUT levels from the residue
  // modulo 3 of each half of the position, since 16 is 1 modulo 3, and the position's parity.
  typedef logic [1:0] residue_table_t [16];
  typedef logic [3:0] index_table_t [8];

  function automatic residue_table_t residue_table(bit sum);
    residue_table_t table_value;
    for (int value = 0; value < 16; value++)
      table_value[value] = 2'((sum ? (value >> 2) + (value & 3) : value) % 3);
    return table_value;
  endfunction

  // Table number side*6 + ring, by {position % 3, position % 2}
  function automatic index_table_t index_table(int side);
    index_table_t table_value = '{default: '0};
    for (int ring = 0; ring < RINGS; ring++) table_value[2 * (ring % 3) + ring % 2] = 4'(side * RINGS + ring);
    return table_value;
  endfunction

  localparam residue_table_t NIBBLE_RESIDUE = residue_table(1'b0);
  localparam residue_table_t SUM_RESIDUE = residue_table(1'b1);

  function automatic logic [2:0] position_residue(logic [POSITION_WIDTH-1:0] position);
    return {SUM_RESIDUE[{NIBBLE_RESIDUE[position[7:4]], NIBBLE_RESIDUE[position[3:0]]}], position[0]};
  endfunction

  // SCHEDULE
  logic [FRAMES_READY-1:1] step;                       // step[k] is high in cycle s = k

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock)
    if (reset) step <= '0;
    else step <= {step[FRAMES_READY-2:1], event_start};

  // EARLY INPUTS
  // The header and link flags are replaced at s = 6 of the next event, which is s = 38 of
  // this one. They are copied at s = 28 with the seed overflow, which both sorters hold by
  // then, because a copy taken before s = 15 would be overwritten by the next event before
  // the frames load.
  logic [11:0] header;
  logic tower_clamped_held, disagreement_held, no_majority_held, overflow_held;
  logic [5:0] zeroed_held;

  always_ff @(posedge clock)
    if (step[JETS_READY]) begin
      header <= no_majority ? 12'h000 : event_number;
      tower_clamped_held <= tower_clamped;
      disagreement_held <= number_disagreement;
      no_majority_held <= no_majority;
      zeroed_held <= zeroed_count;
      overflow_held <= |seed_overflow;
    end

  // RANK LOOKUP
  // Three copies of the tables give six lookups per cycle, so that the jets of both sides are
  // read in two rounds from registered addresses, a cycle after their selection. Copy c reads
  // jet c of each side at s = 45 and jet c + 3 at s = 46, the minus side on its first port.
  localparam int ROUNDS = 2;
  localparam int COPIES = SENT_JETS / ROUNDS;

  logic rank_write;

  assign rank_write = rank_write_enable && !reset && rank_write_address < 14'(RANK_ENTRIES);

  logic [SIDES-1:0][SENT_JETS-1:0] jet_valid;
  logic [SIDES-1:0][SENT_JETS-1:0][5:0] jet_column;
  logic [SIDES-1:0][SENT_JETS-1:0][2:0] jet_ring;
  logic [SIDES-1:0][COPIES-1:0][RANK_WIDTH-1:0] jet_rank;     // first round
  logic [COPIES-1:0][SIDES-1:0][RANK_WIDTH-1:0] table_rank;
  logic host_issue;                                    // host read on the second port of copy 0
  logic [13:0] host_address;

  for (genvar copy = 0; copy < COPIES; copy++) begin : copy_lookup
    logic [SIDES-1:0][13:0] read_address;
    logic [SIDES-1:0][RANK_WIDTH-1:0] rank;
    logic [SIDES-1:0] selected_valid;
    logic [SIDES-1:0][5:0] selected_column;
    logic [SIDES-1:0][2:0] selected_ring;
    logic [SIDES-1:0][JET_ET_WIDTH-1:0] selected_et;

    // Jet selection
    for (genvar side = 0; side < SIDES; side++) begin : side_select
      localparam int LATE_JET = COPIES + copy;
      localparam index_table_t RING = index_table(0);
      localparam index_table_t TABLE_NUMBER = index_table(side);
      logic [POSITION_WIDTH-1:0] position;
      logic [2:0] residue;
      logic [3:0] table_number;

      always_comb begin
        if (step[FINAL_READY]) begin
          position = final_position[side][copy];
          selected_et[side] = final_et[side][copy];
          selected_valid[side] = final_valid[side][copy];
        end else begin
          position = final_position[side][LATE_JET];
          selected_et[side] = final_et[side][LATE_JET];
          selected_valid[side] = final_valid[side][LATE_JET];
        end
        residue = position_residue(position);
        selected_column[side] = COLUMN[position];
        selected_ring[side] = RING[residue][2:0];
        table_number = TABLE_NUMBER[residue];
      end

      always_ff @(posedge clock) begin
        if (step[FINAL_READY] || step[FINAL_READY+1])
          read_address[side] <= {table_number, selected_et[side]};
        if (step[FINAL_READY])
          {jet_valid[side][copy], jet_column[side][copy], jet_ring[side][copy]} <=
              {selected_valid[side], selected_column[side], selected_ring[side]};
        if (step[FINAL_READY+1])
          {jet_valid[side][LATE_JET], jet_column[side][LATE_JET], jet_ring[side][LATE_JET]} <=
              {selected_valid[side], selected_column[side], selected_ring[side]};
      end
    end

    framer_rank_table #(.RANK_FILE(RANK_FILE)) rank_table (
      .clock,
      .write_enable(rank_write),
      .write_address(rank_write_address),
      .write_data(rank_write_data),
      .read_address,
      .host_read(copy == 0 && host_issue),
      .host_address,
      .rank
    );

    assign table_rank[copy] = rank;
  end

  always_ff @(posedge clock)
    if (step[FINAL_READY+2])
      for (int side = 0; side < SIDES; side++)
        for (int copy = 0; copy < COPIES; copy++) jet_rank[side][copy] <= table_rank[copy][side];

  // HOST READS
  // A host read waits for a cycle outside s = 44 to 46 and takes the second port of copy 0,
  // which holds every table. The lookups leave s = 44 free, but the read still waits it out
  // so that its answer keeps the timing of the host port. The issue is registered a cycle
  // ahead, so that the port's address select starts from a flip-flop.
  logic host_pending, host_delay;

  always_ff @(posedge clock) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_issue <= 1'b0;
      host_delay <= 1'b0;
      rank_read_done <= 1'b0;
    end else begin
      host_pending <= (host_pending || rank_read_enable) && !host_issue;
      host_issue <= (host_pending || rank_read_enable) && !host_issue &&
                    !(step[FINAL_READY-1] || step[FINAL_READY] || step[FINAL_READY+1]);
      host_delay <= host_issue;
      rank_read_done <= host_delay;
    end
    if (rank_read_enable) host_address <= rank_read_address;
    if (host_delay) rank_read_data <= table_rank[0][1];
  end

  // FRAMES
  function automatic logic [1:0][WORD_WIDTH-1:0] jet_words(logic valid, logic [5:0] column, logic [2:0] ring,
                                                            logic [RANK_WIDTH-1:0] rank);
    return {{valid ? ring : EMPTY_RING, 9'h000}, valid ? {rank, column} : 12'h000};
  endfunction

  logic [2:0][12:0][WORD_WIDTH-1:0] payload;

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      payload[side][0] = header;
      for (int jet = 0; jet < SENT_JETS; jet++)
        payload[side][1 + 2*jet +: 2] = jet_words(jet_valid[side][jet], jet_column[side][jet], jet_ring[side][jet],
                                                  jet < COPIES ? jet_rank[side][jet] : table_rank[jet - COPIES][side]);
    end

    payload[2][0] = header;
    {payload[2][1], payload[2][2]} = 24'(et);
    {payload[2][3], payload[2][4]} = 24'(ht);
    {payload[2][5], payload[2][6]} = met;
    payload[2][7] = met_phi;
    {payload[2][8], payload[2][9]} = ex;
    {payload[2][10], payload[2][11]} = ey;
    payload[2][12] = {zeroed_held, 1'b0, no_majority_held, disagreement_held, overflow_held, |jet_clamped,
                      tower_clamped_held};
  end

  // CRC
  // The CRC is linear in its inputs, so each frame's CRC is put together from parts as they
  // become known: the header from s = 29, the positions of each round's jets in the cycle after
  // their selection, the energy link at s = 46, and the ranks of each round in the cycle they
  // leave the block RAM. Every other part is registered before the ranks arrive, so the path
  // from a block RAM ends in one parity tree.
  logic [11:0] header_crc, header_crc_value, energy_crc, energy_crc_value;
  logic [SIDES-1:0][ROUNDS-1:0][11:0] position_crc, rank_crc;
  logic [SIDES-1:0][11:0] first_crc, jet_crc, late_position_crc;

  crc12 #(.WORDS(13)) header_part (
    .crc_in(CRC_INITIAL), .word({{12{12'h000}}, header}), .crc_out(header_crc_value)
  );

  crc12 #(.WORDS(13)) energy_part (
    .crc_in(12'h000), .word({payload[2][12:1], 12'h000}), .crc_out(energy_crc_value)
  );

  for (genvar side = 0; side < SIDES; side++) begin : side_crc
    for (genvar index = 0; index < ROUNDS; index++) begin : round_part
      logic [COPIES-1:0][1:0][WORD_WIDTH-1:0] position_words, rank_words;

      for (genvar copy = 0; copy < COPIES; copy++) begin : jet_part
        localparam int JET = COPIES*index + copy;

        assign position_words[copy] = jet_words(jet_valid[side][JET], jet_column[side][JET], jet_ring[side][JET], '0);
        assign rank_words[copy] = {12'h000, jet_valid[side][JET] ? {table_rank[copy][side], 6'h00} : 12'h000};
      end

      crc12 #(.WORDS(13)) position_part (
        .crc_in(12'h000), .word((13*WORD_WIDTH)'(position_words) << (WORD_WIDTH * (1 + 2*COPIES*index))),
        .crc_out(position_crc[side][index])
      );

      crc12 #(.WORDS(13)) rank_part (
        .crc_in(12'h000), .word((13*WORD_WIDTH)'(rank_words) << (WORD_WIDTH * (1 + 2*COPIES*index))),
        .crc_out(rank_crc[side][index])
      );
    end
  end

  always_ff @(posedge clock) begin
    header_crc <= header_crc_value;
    if (step[SUMS_READY]) energy_crc <= header_crc ^ energy_crc_value;
    for (int side = 0; side < SIDES; side++) begin
      if (step[FINAL_READY+1]) first_crc[side] <= header_crc ^ position_crc[side][0];
      if (step[FINAL_READY+2]) begin
        jet_crc[side] <= first_crc[side] ^ rank_crc[side][0];
        late_position_crc[side] <= position_crc[side][1];
      end
    end
  end

  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame;

  for (genvar link = 0; link < 3; link++) begin : link_frame
    logic [11:0] crc;

    if (link < SIDES) begin : jet_link
      assign crc = jet_crc[link] ^ late_position_crc[link] ^ rank_crc[link][ROUNDS-1];
    end else begin : energy_link
      assign crc = energy_crc;
    end

    assign frame[link] = {IDLE_WORD_1, IDLE_WORD_0, crc, payload[link]};
  end

  // The header word is given from s = 29, long before the rest, so that the transmit
  // buffer can take it early. The header is the first word read on the other side.
  always_ff @(posedge clock)
    if (reset) begin
      frame_word <= '0;
      frame_ready <= 1'b0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        if (step[JETS_READY]) frame_word[link][0] <= no_majority ? 12'h000 : event_number;
        if (step[FRAMES_READY-1]) frame_word[link][FRAME_WORDS-1:1] <= frame[link][FRAME_WORDS-1:1];
      end
      frame_ready <= step[FRAMES_READY-1];
    end

endmodule
