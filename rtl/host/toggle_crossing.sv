// One-cycle strobe and its data carried to another clock as a toggle.
module toggle_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             source_clock,
  input  logic             source_strobe,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clock,
  input  logic             target_reset,  // drops a strobe that arrives during it
  output logic             target_strobe,
  output logic [WIDTH-1:0] target_data
);

  // SOURCE SIDE
  // The data is held from the strobe on, and the target takes it only after
  // the toggle has passed two flip-flops, so strobes must come at least four
  // target cycles apart. Neither side has a reset, because a reset of one
  // side alone would otherwise show as a toggle.
  logic             toggle;
  logic [WIDTH-1:0] held;

  initial toggle = 1'b0;

  always_ff @(posedge source_clock) begin
    if (source_strobe) begin
      toggle <= !toggle;
      held   <= source_data;
    end
  end

  // TARGET SIDE
  (* async_reg = "true" *) logic toggle_meta;
  (* async_reg = "true" *) logic toggle_stable;
  logic toggle_last;

  initial begin
    toggle_meta   = 1'b0;
    toggle_stable = 1'b0;
    toggle_last   = 1'b0;
    target_strobe = 1'b0;
  end

  always_ff @(posedge target_clock) begin
    toggle_meta   <= toggle;
    toggle_stable <= toggle_meta;
    toggle_last   <= toggle_stable;
    target_strobe <= !target_reset && toggle_stable != toggle_last;
    if (toggle_stable != toggle_last) target_data <= held;
  end

endmodule
