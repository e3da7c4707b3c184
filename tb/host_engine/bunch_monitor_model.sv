// Oscillator-domain clock watch and bunch-domain reset, shortened for the request engine bench.
`timescale 1ns/1ps

module bunch_monitor_model #(
  parameter int  LOSS_CYCLES = 24,
  parameter int  RESTART_CYCLES = 40         // in place of the stable, lock and edge clock waits
) (
  input  logic        clock,                 // 25 MHz oscillator
  input  logic        reset,                 // power-on
  input  logic [7:0]  soft_reset_tag,        // a change resets the bunch domains
  output logic        bunch_present,
  output logic        lock_present,
  output logic        running,
  output logic [15:0] clock_losses,
  output logic        bunch_reset
);

  // BENCH CONTROLS
  logic bunch_alive = 1'b1;                  // the bunch clock toggles
  logic pll_lock = 1'b1;
  logic hold = 1'b0;                         // holds the bunch domains in reset with the clock present

  int      soft_resets = 0;
  realtime soft_reset_times [$];

  logic [1:0] alive_sync = 2'b00;
  logic [1:0] lock_sync = 2'b00;
  logic [7:0] tag_last = 8'h00;
  int         quiet = 0;
  int         restart = 0;
  logic       soft_act;

  initial begin
    bunch_present = 1'b0;
    running = 1'b0;
    clock_losses = '0;
  end

  assign lock_present = lock_sync[1];
  assign bunch_reset = !running;
  assign soft_act = soft_reset_tag !== tag_last;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      alive_sync    <= 2'b00;
      lock_sync     <= 2'b00;
      tag_last      <= 8'h00;
      quiet         <= 0;
      restart       <= 0;
      bunch_present <= 1'b0;
      running       <= 1'b0;
      clock_losses  <= '0;
    end else begin
      alive_sync   <= {alive_sync[0], bunch_alive};
      lock_sync    <= {lock_sync[0], pll_lock};
      tag_last     <= soft_reset_tag;

      // CLOCK WATCH
      if (alive_sync[1]) begin
        quiet         <= 0;
        bunch_present <= 1'b1;
      end else if (quiet < LOSS_CYCLES) begin
        quiet <= quiet + 1;
      end else begin
        bunch_present <= 1'b0;
      end

      // SOFT RESET
      if (soft_act) begin
        soft_resets++;
        soft_reset_times.push_back($realtime);
      end

      // RESTART
      if (soft_act || !bunch_present || !lock_present || hold) begin
        running <= 1'b0;
        restart <= 0;
      end else if (restart < RESTART_CYCLES) begin
        restart <= restart + 1;
      end else begin
        running <= 1'b1;
      end
      if (running && (!bunch_present || !lock_present)) clock_losses <= clock_losses + 1'b1;
    end
  end

endmodule
