// Spy words and link fault counters read in the ethernet domain, in front of the bus decoder.
module ethernet_reads (
  input  logic        clock,              // ethernet, 125 MHz
  input  logic        reset,

  // request engine
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [27:0] bus_address,        // from a cycle before bus_start until bus_done
  output logic        bus_done,
  output logic [2:0]  bus_status,
  output logic [31:0] bus_read_data,

  // bus_decoder, every other access
  output logic        decoder_start,
  input  logic        decoder_done,
  input  logic [2:0]  decoder_status,
  input  logic [31:0] decoder_read_data,

  // spy buffer read port
  output logic        spy_read_enable,
  output logic [13:0] spy_read_address,
  input  logic [31:0] spy_read_data,
  input  logic        spy_frozen,         // ethernet domain

  // link receivers, Gray code, asynchronous
  input  logic [35:0][15:0] crc_failures,
  input  logic [35:0][15:0] realignments,
  input  logic [35:0][15:0] window_errors,
  input  logic [35:0][15:0] disagreements       // processing domain, Gray code, asynchronous
);

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] READ_ONLY = 3'd6;
  localparam int SPY_CYCLES = 9;          // spy read data follow the read by 7 cycles
  localparam int COUNTER_CYCLES = 6;      // select register, partial OR, two synchronizer stages, settling
  localparam int GROUP_LINKS = 9;         // counters in one partial OR
  localparam int GROUPS = 36 / GROUP_LINKS;

  // ADDRESS DECODE
  logic       spy_window;
  logic       counter_window;
  logic [5:0] counter_link;
  logic [1:0] counter_kind;               // 0 CRC, 1 realign, 2 window, 3 disagreement
  logic       own;

  // The address settles a cycle before bus_start, so the windows are
  // registered and the decoder's start takes one gate.
  always_ff @(posedge clock) begin
    spy_window     <= bus_address[27:14] == 14'd4;
    counter_window <= bus_address[27:8] == 20'h00002 && bus_address[7:4] <= 4'h8;
  end

  assign counter_link = bus_address[7:2];
  assign counter_kind = bus_address[1:0];

  // A spy access while the buffer is not frozen goes on to the decoder,
  // which answers it with status 5.
  assign own           = counter_window || (spy_window && spy_frozen);
  assign decoder_start = bus_start && !own;

  // COUNTER SELECT AND SYNCHRONIZER
  // The address is held through the access, so the selected counter is a
  // single Gray-coded value and at most one of its bits can change while it
  // is sampled. A one-hot select with an AND-OR takes fewer LUTs than an
  // indexed multiplexer over the 144 counters. The AND-OR is split into
  // registered partial ORs of nine counters. Each partial register samples
  // at most the one selected counter and the others hold zero, so a sample
  // still differs from a count in at most one bit. The extra stage adds one
  // cycle to COUNTER_CYCLES.
  logic [3:0][35:0]              counter_select;
  logic [3:0][35:0][15:0]        counters;
  logic [3:0][GROUPS-1:0][15:0]  selected_gray;
  (* async_reg = "true" *) logic [3:0][GROUPS-1:0][15:0] gray_partial;
  logic [15:0]                   partial_or;
  (* async_reg = "true" *) logic [15:0] gray_meta;
  (* async_reg = "true" *) logic [15:0] gray_stable;
  logic [15:0]                   count;

  assign counters = {disagreements, window_errors, realignments, crc_failures};

  always_ff @(posedge clock)
    for (int kind = 0; kind < 4; kind++)
      for (int link = 0; link < 36; link++)
        counter_select[kind][link] <= counter_kind == 2'(kind) && counter_link == 6'(link);

  always_comb begin
    selected_gray = '0;
    for (int kind = 0; kind < 4; kind++)
      for (int link = 0; link < 36; link++)
        selected_gray[kind][link / GROUP_LINKS] |= counters[kind][link] & {16{counter_select[kind][link]}};
  end

  always_comb begin
    partial_or = '0;
    for (int kind = 0; kind < 4; kind++)
      for (int group = 0; group < GROUPS; group++)
        partial_or |= gray_partial[kind][group];
  end

  always_ff @(posedge clock) begin
    gray_partial <= selected_gray;
    gray_meta    <= partial_or;
    gray_stable  <= gray_meta;
  end

  always_comb
    for (int bit_index = 0; bit_index < 16; bit_index++) count[bit_index] = ^(gray_stable >> bit_index);

  // ACCESS
  logic       busy;
  logic [3:0] wait_count;
  logic       spy_access;
  logic       answered;                   // a write, refused without a wait
  logic       finished;

  assign finished = busy && (answered || wait_count == 4'(spy_access ? SPY_CYCLES : COUNTER_CYCLES));

  assign spy_read_address = bus_address[13:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      busy            <= 1'b0;
      spy_read_enable <= 1'b0;
    end else begin
      spy_read_enable <= 1'b0;
      if (bus_start && own) begin
        busy            <= 1'b1;
        wait_count      <= '0;
        spy_access      <= spy_window;
        answered        <= bus_write;
        spy_read_enable <= spy_window && !bus_write;
      end else if (busy) begin
        wait_count <= wait_count + 1'b1;
        if (finished) busy <= 1'b0;
      end
    end
  end

  // RESULT
  logic [2:0]  own_status;
  logic [31:0] own_read_data;
  logic        own_done;

  assign bus_done = decoder_done || own_done;

  always_ff @(posedge clock) begin
    own_done <= !reset && finished;
    if (finished) begin
      own_status    <= answered ? READ_ONLY : DONE;
      own_read_data <= answered ? '0 : spy_access ? spy_read_data : {16'd0, count};
    end
  end

  always_comb begin
    if (decoder_done) begin
      bus_status    = decoder_status;
      bus_read_data = decoder_read_data;
    end else begin
      bus_status    = own_status;
      bus_read_data = own_read_data;
    end
  end

endmodule
