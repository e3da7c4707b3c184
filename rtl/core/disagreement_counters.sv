// Per-link counts of the events in which a good link disagreed with the majority event number.
module disagreement_counters import salado_pkg::*; #(
  parameter int COUNTER_WIDTH = 16
) (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [COLUMNS-1:0] link_disagreement,                // tower store, s = 7
  output logic [COLUMNS-1:0][COUNTER_WIDTH-1:0] disagreements  // Gray code, for the Ethernet domain
);

  localparam int STEP_WIDTH = $clog2(COUNTER_WIDTH);

  // SCHEDULE
  logic [FLAGS_READY:1] step;                                  // step[k] is high in cycle s = k

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock)
    if (reset) step <= '0;
    else step <= {step[FLAGS_READY-1:1], event_start};

  // COUNTERS
  // The counts are kept through bunch-domain resets, so only the configuration
  // clears them, and the shifting below runs on through a reset. Each counter
  // holds its next value in binary and in Gray code. A counted event loads the
  // Gray one into the output register, and the value after it is worked out one
  // bit per cycle in the next 16 cycles, long before the next event.
  logic                                  shifting;
  logic [STEP_WIDTH-1:0]                 bit_step;
  logic [COLUMNS-1:0]                    carry;
  logic [COLUMNS-1:0][COUNTER_WIDTH-1:0] next_binary;
  logic [COLUMNS-1:0][COUNTER_WIDTH-1:0] next_gray;
  logic [COLUMNS-1:0][COUNTER_WIDTH-1:0] gray;
  logic                                  count_now;
  logic                                  last_bit;

  initial begin
    shifting    = 1'b0;
    bit_step    = '0;
    next_binary = {COLUMNS{COUNTER_WIDTH'(1)}};
    next_gray   = {COLUMNS{COUNTER_WIDTH'(1)}};
    gray        = '0;
  end

  // An event that meets the shifting is not counted, because its load would
  // take a half-shifted value. Only an event right after a reset can do so.
  assign count_now = step[FLAGS_READY] && !reset && !shifting;
  assign last_bit  = bit_step == STEP_WIDTH'(COUNTER_WIDTH - 1);

  always_ff @(posedge clock) begin
    if (count_now)     shifting <= 1'b1;
    else if (last_bit) shifting <= 1'b0;
    bit_step <= shifting ? bit_step + 1'b1 : '0;

    for (int link = 0; link < COLUMNS; link++) begin
      if (count_now) begin
        if (link_disagreement[link]) gray[link] <= next_gray[link];
        carry[link] <= link_disagreement[link];
      end else if (shifting) begin
        // serial increment, least significant bit first
        automatic logic sum = next_binary[link][0] ^ carry[link];
        automatic logic above = last_bit ? 1'b0 : next_binary[link][1] ^ (next_binary[link][0] && carry[link]);
        carry[link]       <= next_binary[link][0] && carry[link];
        next_binary[link] <= {sum, next_binary[link][COUNTER_WIDTH-1:1]};
        next_gray[link]   <= {sum ^ above, next_gray[link][COUNTER_WIDTH-1:1]};
      end
    end
  end

  assign disagreements = gray;

endmodule
