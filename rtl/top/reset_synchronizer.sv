// Reset asserted at once and released on the local clock.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  (* async_reg = "true" *) logic [1:0] stages;

  // Asserted by the configuration, so that a domain whose clock starts after
  // the power-on pulse still sees its reset.
  initial stages = '1;

  // Kept, or synthesis merges every synchronizer of one clock and input into
  // one, whose output then reaches every load of the domain.
  (* keep *) always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) stages <= '1;
    else          stages <= {stages[0], 1'b0};
  end

  assign reset_out = stages[1];

endmodule
