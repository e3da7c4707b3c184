// Loss of the RGMII receive clock, watched from the ethernet clock.
module receive_clock_monitor #(
  parameter int TIMEOUT = 511,            // ethernet cycles without an RXC edge, 4.1 us
  parameter int GAP = 16
) (
  input  logic clock,                     // ethernet, 125 MHz
  input  logic reset,
  input  logic rx_clock,                  // rgmii_rxc
  output logic lost
);

  // RXC TOGGLE
  // RXC is divided by four, so that each level lasts about two ethernet
  // cycles and a change is never lost at the sampling edge. The divider has
  // no reset, since its value does not matter, only that it is known.
  logic [1:0] divider;

  initial divider = '0;

  always_ff @(posedge rx_clock) divider <= divider + 2'd1;

  // SAMPLING
  (* async_reg = "true" *) logic toggle_meta;
  (* async_reg = "true" *) logic toggle_stable;
  logic toggle_last;
  logic changed;

  // The Ethernet reset can end after two clock cycles, before the samples
  // have passed all three stages, so it clears them.
  always_ff @(posedge clock) begin
    if (reset) begin
      toggle_meta   <= 1'b0;
      toggle_stable <= 1'b0;
      toggle_last   <= 1'b0;
    end else begin
      toggle_meta   <= divider[1];
      toggle_stable <= toggle_meta;
      toggle_last   <= toggle_stable;
    end
  end

  assign changed = toggle_stable != toggle_last;

  // TIME-OUT
  // RXC counts as lost after TIMEOUT cycles without a change. It counts as
  // back only after running for TIMEOUT cycles with no gap of GAP cycles, so
  // a few runt pulses while the PHY restarts do not release the receive side.
  localparam int WIDTH = $clog2(TIMEOUT + 1);

  logic [WIDTH-1:0] silence;              // cycles since the last change
  logic [WIDTH-1:0] steady;               // cycles since the last gap

  always_ff @(posedge clock) begin
    if (reset) begin
      silence <= '0;
      steady  <= '0;
      lost    <= 1'b0;
    end else begin
      if (changed)                          silence <= '0;
      else if (silence != WIDTH'(TIMEOUT)) silence <= silence + 1'b1;

      if (silence >= WIDTH'(GAP))          steady <= '0;
      else if (steady != WIDTH'(TIMEOUT))  steady <= steady + 1'b1;

      if (silence == WIDTH'(TIMEOUT))      lost <= 1'b1;
      else if (steady == WIDTH'(TIMEOUT))  lost <= 1'b0;
    end
  end

endmodule
