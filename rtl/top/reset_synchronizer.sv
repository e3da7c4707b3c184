// Reset asserted at once and released on the local clock.
module reset_synchronizer #(
  parameter int COPIES = 1             // output registers, each fed by the first stage
) (
  input  logic              clock,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset_out
);

  (* async_reg = "true" *) logic first;

  // Asserted by the configuration, so that a domain whose clock starts after
  // the power-on pulse still sees its reset.
  initial begin
    first = 1'b1;
    reset_out = '1;
  end

  // Kept, or synthesis merges every synchronizer of one clock and input into
  // one, whose output then reaches every load of the domain. The copies of
  // the second stage take the same first stage, so they release together,
  // and each can be placed beside its own loads.
  (* keep *) always_ff @(posedge clock or posedge reset_in)
    if (reset_in) first <= 1'b1;
    else          first <= 1'b0;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clock or posedge reset_in)
      if (reset_in) reset_out[copy] <= 1'b1;
      else          reset_out[copy] <= first;
  end

endmodule
