// Preamble, frame check sequence and length checks of received frames.
module mac_receive (
  input  logic        clock,
  input  logic        reset,
  input  logic        entry_valid,
  input  logic [9:0]  entry,              // {burst end, error, byte}

  // frame bytes from the destination address on
  output logic        frame_start,        // one cycle, after the SFD
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [10:0] byte_index,
  output logic [10:0] frame_length,       // bytes so far, FCS included
  output logic        frame_good,         // one cycle, after the last byte

  output logic [15:0] frames_received,
  output logic [15:0] fcs_errors,
  output logic [15:0] runt_frames,
  output logic [15:0] oversize_frames,
  output logic [15:0] receive_errors
);

  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam int MINIMUM_LENGTH = 64;
  localparam int MAXIMUM_LENGTH = 1518;

  localparam logic [1:0] START = 2'd0;
  localparam logic [1:0] PREAMBLE = 2'd1;
  localparam logic [1:0] BODY = 2'd2;
  localparam logic [1:0] SKIP = 2'd3;

  logic       entry_end;
  logic       entry_error;
  logic [7:0] entry_data;

  assign {entry_end, entry_error, entry_data} = entry;

  // CRC
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_byte crc_update (.crc(crc), .data(entry_data), .next(crc_next));

  // BURST STATE
  logic [1:0] state;
  logic       burst_error;
  logic       too_long;
  logic       ended;                      // registered end of a burst
  logic       ended_empty;                // no byte since the last end
  logic       ended_error;
  logic       ended_body;
  logic       ended_long;
  logic       ended_short;
  logic       ended_crc;
  logic       good;

  always_ff @(posedge clock) begin
    if (reset) begin
      state        <= START;
      burst_error  <= 1'b0;
      too_long     <= 1'b0;
      frame_start  <= 1'b0;
      byte_valid   <= 1'b0;
      frame_length <= '0;
      ended        <= 1'b0;
      frame_good   <= 1'b0;
    end else begin
      frame_good  <= good;
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      ended       <= 1'b0;

      if (entry_valid && entry_end) begin
        state       <= START;
        burst_error <= 1'b0;
        ended       <= 1'b1;
      end else if (entry_valid) begin
        burst_error <= burst_error || entry_error;
        unique case (state)
          START: state <= entry_data == 8'h55 ? PREAMBLE : SKIP;
          PREAMBLE: begin
            if (entry_data == 8'hD5) begin
              state        <= BODY;
              frame_start  <= 1'b1;
              frame_length <= '0;
              too_long     <= 1'b0;
            end else if (entry_data != 8'h55) begin
              state <= SKIP;
            end
          end
          BODY: begin
            byte_valid <= 1'b1;
            byte_index <= frame_length;
            if (frame_length == 11'(MAXIMUM_LENGTH)) too_long <= 1'b1;
            else                                     frame_length <= frame_length + 11'd1;
          end
          SKIP: ;
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    if (entry_valid && !entry_end) byte_data <= entry_data;

    if (state != BODY)                   crc <= '1;
    else if (entry_valid && !entry_end) crc <= crc_next;

    ended_empty <= state == START;
    ended_error <= burst_error || entry_error;
    ended_body  <= state == BODY;
    ended_long  <= too_long;
    ended_short <= frame_length < 11'(MINIMUM_LENGTH);
    ended_crc   <= crc == RESIDUE;
  end

  // COUNTERS
  // Kept through the Ethernet reset, so only the configuration clears them.
  // They hold still during the reset, because the registers that feed them
  // are only defined once the reset has acted. A burst end with no byte
  // before it comes from a receive reset between frames and is not counted.
  initial begin
    frames_received = '0;
    fcs_errors      = '0;
    runt_frames     = '0;
    oversize_frames = '0;
    receive_errors  = '0;
  end

  assign good = ended && !ended_error && ended_body && !ended_long && !ended_short && ended_crc;

  always_ff @(posedge clock) begin
    if (!reset && ended && ended_error && !ended_empty) receive_errors <= receive_errors + 16'd1;
    if (!reset && ended && !ended_error && ended_body) begin
      if (ended_long)       oversize_frames <= oversize_frames + 16'd1;
      else if (ended_short) runt_frames     <= runt_frames + 16'd1;
      else if (!ended_crc)  fcs_errors      <= fcs_errors + 16'd1;
      else                  frames_received <= frames_received + 16'd1;
    end
  end

endmodule
