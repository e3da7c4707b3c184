// Spy words and fault counts read in the ethernet domain, in front of the bus decoder.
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

  // event toggles, asynchronous
  input  logic [35:0][2:0] count_toggle,         // link receivers, 0 CRC, 1 realign, 2 window
  input  logic [35:0]      disagreement_toggle   // processing domain
);

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] READ_ONLY = 3'd6;
  localparam int SPY_CYCLES = 9;          // spy read data follow the read by 7 cycles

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

  // COUNTERS
  logic             counter_start;
  logic [3:0][35:0] toggles;
  logic [3:0]       kind_done;
  logic [3:0][15:0] kind_count;
  logic             counter_done;
  logic [15:0]      count;

  assign counter_start = !reset && bus_start && counter_window && !bus_write;

  always_comb begin
    for (int link = 0; link < 36; link++) begin
      for (int kind = 0; kind < 3; kind++) toggles[kind][link] = count_toggle[link][kind];
      toggles[3][link] = disagreement_toggle[link];
    end
  end

  for (genvar kind = 0; kind < 4; kind++) begin : g_kind
    event_counters counters (
      .clock,
      .event_toggle(toggles[kind]),
      .read_start  (counter_start && counter_kind == 2'(kind)),
      .read_source (counter_link),
      .read_done   (kind_done[kind]),
      .read_count  (kind_count[kind])
    );
  end

  assign counter_done = |kind_done;
  assign count        = kind_count[counter_kind];

  // ACCESS
  logic       busy;
  logic [3:0] wait_count;
  logic       spy_access;
  logic       answered;                   // a write, refused without a wait
  logic       finished;

  assign finished = busy && (answered || (spy_access ? wait_count == 4'(SPY_CYCLES) : counter_done));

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
