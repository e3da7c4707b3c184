// Bunch clock watch, bunch-domain reset sequence and PHY reset in the oscillator domain.
module clock_monitor #(
  parameter int LOSS_CYCLES = 24,        // no bunch toggle for this long is a loss
  parameter int STABLE_CYCLES = 2 ** 15, // bunch clock present before the lock is trusted
  parameter int LOCK_CYCLES = 2 ** 12,   // lock held before the edge clocks start
  parameter int PHY_RESET_CYCLES = 250_000
) (
  input  logic        clock,             // 25 MHz oscillator
  input  logic        reset,             // power-on
  input  logic        bunch_toggle,      // divided bunch clock, asynchronous
  input  logic        pll_locked,        // asynchronous
  input  logic [7:0]  soft_reset_tag,    // oscillator_registers, moves only after the reply
  input  logic        mdio,              // PHY management data, asynchronous

  output logic        edge_stop,         // to both ECLKSYNCB
  output logic        io_reset,          // CLKDIVF and IOLOGIC
  output logic        bunch_reset,       // to the edge, gearing and processing domains
  output logic        phy_reset_n,

  output logic        bunch_present,
  output logic        lock_present,
  output logic        running,
  output logic [15:0] clock_losses,
  output logic        mdio_level
);

  localparam int LOSS_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int STABLE_BITS = $clog2(STABLE_CYCLES + 1);
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  // BUNCH CLOCK WATCH
  logic                 toggle_sync;
  logic                 toggle_last;
  logic [LOSS_BITS-1:0] quiet;

  sync_level toggle_capture (.clock(clock), .in(bunch_toggle), .out(toggle_sync));
  sync_level lock_capture (.clock(clock), .in(pll_locked), .out(lock_present));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      toggle_last   <= 1'b0;
      quiet         <= '0;
      bunch_present <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet         <= '0;
        bunch_present <= 1'b1;
      end else if (quiet != LOSS_BITS'(LOSS_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end else begin
        bunch_present <= 1'b0;
      end
    end
  end

  // MDIO LEVEL
  // Kept although no register reads it, so that synthesis keeps the input
  // side of phy_mdio.
  (* keep *) logic mdio_sync;

  sync_level mdio_capture (.clock(clock), .in(mdio), .out(mdio_sync));

  assign mdio_level = mdio_sync;

  // RESTART CONDITIONS
  // A loss of the clock or of the lock, or a new soft-reset tag, holds the
  // bunch domains in reset and starts the whole sequence again.
  logic                   lock_last;
  logic [7:0]             tag_last;
  logic                   restart;
  logic [STABLE_BITS-1:0] stable;
  logic                   stable_done;
  logic                   ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      lock_last    <= 1'b0;
      tag_last     <= '0;
      stable       <= '0;
      stable_done  <= 1'b0;
      clock_losses <= '0;
    end else begin
      lock_last <= lock_present;
      if (restart) tag_last <= soft_reset_tag;
      if (restart || !bunch_present) begin
        stable      <= '0;
        stable_done <= 1'b0;
      end else if (stable == STABLE_BITS'(STABLE_CYCLES)) begin
        stable_done <= 1'b1;
      end else begin
        stable <= stable + 1'b1;
      end
      if (running && (!bunch_present || !lock_present)) clock_losses <= clock_losses + 1'b1;
    end
  end

  assign restart = (lock_last && !lock_present) || soft_reset_tag != tag_last;

  // EDGE CLOCK START
  logic start_reset;

  assign start_reset = reset || !stable_done;

  edge_clock_start #(
    .LOCK_CYCLES(LOCK_CYCLES)
  ) start (
    .clock     (clock),
    .reset     (start_reset),
    .pll_locked(pll_locked),
    .stop      (edge_stop),
    .io_reset  (io_reset),
    .ready     (ready)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) running <= 1'b0;
    else       running <= ready && bunch_present && lock_present && stable_done;
  end

  assign bunch_reset = !running;

  // PHY RESET
  logic [PHY_BITS-1:0] phy_count;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_count == PHY_BITS'(PHY_RESET_CYCLES)) begin
      phy_reset_n <= 1'b1;
    end else begin
      phy_count <= phy_count + 1'b1;
    end
  end

endmodule
