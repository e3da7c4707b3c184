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

  localparam int ROUNDS = SENT_JETS / 2;               // two lookups per side and cycle
  localparam int RANK_ENTRIES = SIDES * RINGS * (1 << JET_ET_WIDTH);
  localparam logic [2:0] EMPTY_RING = 3'd7;

  // POSITION SPLIT
  // position = 6*column + ring, held as a 256-entry constant table
  typedef logic [8:0] split_table_t [1 << POSITION_WIDTH];

  function automatic split_table_t split_table();
    split_table_t table_value;
    for (int position = 0; position < (1 << POSITION_WIDTH); position++)
      table_value[position] = {6'(position / RINGS), 3'(position % RINGS)};
    return table_value;
  endfunction

  localparam split_table_t SPLIT = split_table();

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
  // Round r reads jets 2r and 2r + 1 of each side in cycle FINAL_READY + r.
  logic [ROUNDS-1:0] round;
  logic rank_write;

  assign round = step[FINAL_READY+ROUNDS-1:FINAL_READY];
  assign rank_write = rank_write_enable && !reset && rank_write_address < 14'(RANK_ENTRIES);

  logic [SIDES-1:0][SENT_JETS-1:0] jet_valid;
  logic [SIDES-1:0][SENT_JETS-1:0][5:0] jet_column;
  logic [SIDES-1:0][SENT_JETS-1:0][2:0] jet_ring;
  logic [SIDES-1:0][SENT_JETS-1:0][RANK_WIDTH-1:0] jet_rank;
  logic [SIDES-1:0][1:0][RANK_WIDTH-1:0] table_rank;
  logic host_issue;                                    // host read on port 1 of the minus side's copy
  logic [13:0] host_address;

  for (genvar side = 0; side < SIDES; side++) begin : side_lookup
    logic [1:0][13:0] read_address;
    logic [1:0][RANK_WIDTH-1:0] rank;
    logic [1:0] selected_valid;
    logic [1:0][5:0] selected_column;
    logic [1:0][2:0] selected_ring;

    for (genvar port = 0; port < 2; port++) begin : port_select
      logic [POSITION_WIDTH-1:0] position;
      logic [JET_ET_WIDTH-1:0] jet_et;

      always_comb begin
        position = '0;
        jet_et = '0;
        selected_valid[port] = 1'b0;
        for (int index = 0; index < ROUNDS; index++)
          if (round[index]) begin
            position = final_position[side][2*index + port];
            jet_et = final_et[side][2*index + port];
            selected_valid[port] = final_valid[side][2*index + port];
          end
        {selected_column[port], selected_ring[port]} = SPLIT[position];
        read_address[port] = {4'(side * RINGS) + 4'(selected_ring[port]), jet_et};
      end
    end

    framer_rank_table #(.RANK_FILE(RANK_FILE)) rank_table (
      .clock,
      .write_enable(rank_write),
      .write_address(rank_write_address),
      .write_data(rank_write_data),
      .read_address,
      .host_read(side == 0 && host_issue),
      .host_address,
      .rank
    );

    assign table_rank[side] = rank;

    always_ff @(posedge clock)
      for (int index = 0; index < ROUNDS; index++)
        for (int port = 0; port < 2; port++) begin
          if (round[index]) begin
            jet_valid[side][2*index + port] <= selected_valid[port];
            jet_column[side][2*index + port] <= selected_column[port];
            jet_ring[side][2*index + port] <= selected_ring[port];
          end
          if (index < ROUNDS - 1 && step[FINAL_READY+index+1])
            jet_rank[side][2*index + port] <= rank[port];
        end
  end

  // HOST READS
  // A host read waits for a cycle outside the rounds. The copy of either side
  // holds every table. The ranks of each round are used in the cycle after
  // their read, so a host read right after the last round leaves them intact.
  logic host_pending, host_delay;

  assign host_issue = host_pending && round == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_delay <= 1'b0;
      rank_read_done <= 1'b0;
    end else begin
      host_pending <= (host_pending || rank_read_enable) && !host_issue;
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
                                                  jet < 2 * (ROUNDS - 1) ? jet_rank[side][jet] : table_rank[side][jet % 2]);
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
  // become known: the header from s = 29, the energy link at s = 46, and each round of jets
  // in the cycle its ranks leave the block RAM. The last part goes straight into the frames.
  logic [11:0] header_crc, header_crc_value, energy_crc, energy_crc_value;
  logic [SIDES-1:0][ROUNDS-1:0][11:0] round_crc;
  logic [SIDES-1:0][ROUNDS-2:0][11:0] round_crc_held;

  crc12 #(.WORDS(13)) header_part (
    .crc_in(CRC_INITIAL), .word({{12{12'h000}}, header}), .crc_out(header_crc_value)
  );

  crc12 #(.WORDS(13)) energy_part (
    .crc_in(12'h000), .word({payload[2][12:1], 12'h000}), .crc_out(energy_crc_value)
  );

  for (genvar side = 0; side < SIDES; side++) begin : side_crc
    for (genvar index = 0; index < ROUNDS; index++) begin : round_part
      logic [3:0][WORD_WIDTH-1:0] words;

      assign words = {jet_words(jet_valid[side][2*index + 1], jet_column[side][2*index + 1],
                                jet_ring[side][2*index + 1], table_rank[side][1]),
                      jet_words(jet_valid[side][2*index], jet_column[side][2*index],
                                jet_ring[side][2*index], table_rank[side][0])};

      crc12 #(.WORDS(13)) part (
        .crc_in(12'h000), .word((13*WORD_WIDTH)'(words) << (WORD_WIDTH * (1 + 4*index))), .crc_out(round_crc[side][index])
      );
    end
  end

  // Each round's part is held on its own, so the path from the block RAM ends in one parity tree.
  always_ff @(posedge clock) begin
    header_crc <= header_crc_value;
    if (step[SUMS_READY]) energy_crc <= header_crc ^ energy_crc_value;
    for (int index = 0; index < ROUNDS - 1; index++)
      if (step[FINAL_READY+1+index])
        for (int side = 0; side < SIDES; side++) round_crc_held[side][index] <= round_crc[side][index];
  end

  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame;

  for (genvar link = 0; link < 3; link++) begin : link_frame
    logic [11:0] crc;

    if (link < SIDES) begin : jet_link
      assign crc = header_crc ^ round_crc_held[link][0] ^ round_crc_held[link][1] ^ round_crc[link][ROUNDS-1];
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
