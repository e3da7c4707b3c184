// Small designs that probe the hold analysis of nextpnr-ecp5.

// FAR CLOCK
// The capture clock runs from the pin to a LUT in the opposite corner and
// back. Each clock has one register, so that neither is promoted to a
// global and every clock delay is a routed one.
module hold_probe_far_clock (
  input  logic bunch_clk,
  input  logic link_in,
  output logic probe_out
);

  logic late_clk;
  logic launch;
  logic capture;

  (* keep, BEL = "X120/Y80/SLICEA.K0" *)
  LUT4 #(.INIT(16'hAAAA)) delay_buffer (.A(bunch_clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk));

  always_ff @(posedge bunch_clk) launch <= !launch ^ link_in;
  always_ff @(posedge late_clk) capture <= launch;

  assign probe_out = capture;

endmodule

// FAR CLOCK ON A GLOBAL
// The same far LUT, with eight capture registers, so that both clocks are
// promoted to globals.
module hold_probe_far_global (
  input  logic bunch_clk,
  input  logic link_in,
  output logic probe_out
);

  logic       late_clk;
  logic [7:0] launch;
  logic [7:0] capture;

  (* keep, BEL = "X120/Y80/SLICEA.K0" *)
  LUT4 #(.INIT(16'hAAAA)) delay_buffer (.A(bunch_clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk));

  always_ff @(posedge bunch_clk) launch <= {launch[6:0], !launch[7] ^ link_in};
  always_ff @(posedge late_clk) capture <= launch;

  assign probe_out = ^capture;

endmodule

// CLOCK CHAIN
// Eight LUT buffers delay the second clock, and both clocks reach their
// registers on globals. One path runs each way between the two clocks.
module hold_probe_clock_chain (
  input  logic bunch_clk,
  input  logic link_in,
  output logic probe_out
);

  logic [8:0] chain;
  logic [7:0] launch_early;
  logic [7:0] capture_late;
  logic [7:0] launch_late;
  logic [7:0] capture_early;

  assign chain[0] = bunch_clk;

  for (genvar stage = 0; stage < 8; stage++) begin : g_chain
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) delay_buffer (.A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage + 1]));
  end

  always_ff @(posedge bunch_clk) launch_early <= {launch_early[6:0], !launch_early[7] ^ link_in};
  always_ff @(posedge chain[8]) capture_late <= launch_early;

  always_ff @(posedge chain[8]) launch_late <= {launch_late[6:0], !launch_late[7]};
  always_ff @(posedge bunch_clk) capture_early <= launch_late;

  assign probe_out = ^capture_late ^ ^capture_early;

endmodule

// PLL PHASE
// CLKOS runs at the frequency of CLKOP, one VCO period (2.08 ns) behind it.
module hold_probe_pll_phase (
  input  logic bunch_clk,
  input  logic link_in,
  output logic probe_out
);

  logic       early_clk;
  logic       late_clk;
  logic       feedback;
  logic [7:0] launch;
  logic [7:0] capture;
  logic [7:0] back;

  EHXPLLL #(
    .CLKI_DIV    (1),
    .CLKFB_DIV   (2),
    .FEEDBK_PATH ("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV   (6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV   (6),
    .CLKOS_CPHASE(6),
    .CLKOS_FPHASE(0)
  ) pll (
    .CLKI        (bunch_clk),
    .CLKFB       (feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (early_clk),
    .CLKOS       (late_clk),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    (feedback)
  );

  always_ff @(posedge early_clk) launch <= {launch[6:0], !launch[7] ^ link_in};
  always_ff @(posedge late_clk) capture <= launch;
  always_ff @(posedge early_clk) back <= capture;

  assign probe_out = ^back;

endmodule

// GEARING
// The clocking of the left side as in the top level, with one link input,
// registers on the gearing clock, a crossing each way to the processing
// clock and the probe output through ODDRX2F.
module hold_probe_gearing (
  input  logic bunch_clk,
  input  logic link_in,
  output logic probe_out
);

  logic       edge_source;
  logic       processing_clk;
  logic       eclk;
  logic       sclk;
  logic [3:0] bits;
  logic       delay_limit;
  logic [7:0] gear_shift;
  logic [7:0] processing_shift;
  logic [7:0] gear_back;
  logic [3:0] transmit;

  bunch_pll bunch (
    .reference       (bunch_clk),
    .edge_clock      (edge_source),
    .processing_clock(processing_clk),
    .locked          ()
  );

  edge_clock left_clock (
    .source       (edge_source),
    .stop         (1'b0),
    .divider_reset(1'b0),
    .eclk         (eclk),
    .sclk         (sclk)
  );

  link_rx receiver (
    .pad            (link_in),
    .eclk           (eclk),
    .sclk           (sclk),
    .reset          (1'b0),
    .delay_load_n   (1'b1),
    .delay_move     (1'b0),
    .delay_direction(1'b0),
    .delay_limit    (delay_limit),
    .data           (bits)
  );

  always_ff @(posedge sclk) gear_shift <= {gear_shift[3:0], bits};
  always_ff @(posedge processing_clk) processing_shift <= gear_shift;
  always_ff @(posedge sclk) gear_back <= processing_shift;
  always_ff @(posedge sclk) transmit <= gear_back[3:0] ^ gear_back[7:4] ^ {3'b000, delay_limit};

  link_tx transmitter (
    .eclk (eclk),
    .sclk (sclk),
    .reset(1'b0),
    .data (transmit),
    .pad  (probe_out)
  );

endmodule
