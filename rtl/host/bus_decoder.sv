// Address decode from the request engine to the oscillator and processing bus masters.
module bus_decoder (
  input  logic        clock,              // ethernet
  input  logic        reset,

  // request engine
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [27:0] bus_address,        // from a cycle before bus_start until bus_done
  output logic        bus_done,
  output logic [2:0]  bus_status,
  output logic [31:0] bus_read_data,
  output logic        soft_reset_taken,

  // oscillator master, registers 0x00002 and 0x00003
  output logic        oscillator_start,
  input  logic        oscillator_done,
  input  logic [2:0]  oscillator_status,
  input  logic [31:0] oscillator_read_data,
  input  logic        oscillator_taken,

  // processing master, every other address outside the spy window
  output logic        processing_start,
  input  logic        processing_done,
  input  logic [2:0]  processing_status,
  input  logic [31:0] processing_read_data
);

  localparam logic [27:0] SOFT_RESET_ADDRESS = 28'h000_0003;
  localparam logic [2:0] STATUS_SPY_NOT_FROZEN = 3'd5;

  logic oscillator_register;
  logic spy_window;
  logic spy_done;
  logic soft_reset_write;

  // ADDRESS DECODE
  // The address settles a cycle before bus_start, so the decodes are
  // registered and each start takes one gate.
  always_ff @(posedge clock) begin
    oscillator_register <= bus_address[27:1] == 27'd1;
    spy_window          <= bus_address[27:14] == 14'd4;
  end

  assign oscillator_start = bus_start && oscillator_register;
  assign processing_start = bus_start && !oscillator_register && !spy_window;

  // SPY WINDOW
  // A spy access reaches the decoder only while the buffer is not frozen,
  // because ethernet_reads answers the others.
  always_ff @(posedge clock) begin
    if (reset) spy_done <= 1'b0;
    else       spy_done <= bus_start && spy_window;
    if (bus_start) soft_reset_write <= bus_write && bus_address == SOFT_RESET_ADDRESS;
  end

  // RESULT
  assign bus_done         = oscillator_done || processing_done || spy_done;
  assign soft_reset_taken = oscillator_done && oscillator_taken && soft_reset_write;

  always_comb begin
    if (oscillator_done) begin
      bus_status    = oscillator_status;
      bus_read_data = oscillator_read_data;
    end else if (processing_done) begin
      bus_status    = processing_status;
      bus_read_data = processing_read_data;
    end else begin
      bus_status    = STATUS_SPY_NOT_FROZEN;
      bus_read_data = '0;
    end
  end

endmodule
