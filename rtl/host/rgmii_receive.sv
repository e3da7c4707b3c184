// RGMII receive bytes and burst ends, for the crossing FIFO.
module rgmii_receive (
  input  logic       clock,            // rgmii_rxc
  input  logic       reset,
  input  logic [4:0] rise,             // IDDRX1F Q0 of {rx_ctl, rxd}
  input  logic [4:0] fall,             // IDDRX1F Q1 of {rx_ctl, rxd}
  input  logic       full,
  output logic       write_enable,
  output logic [9:0] write_data        // {burst end, error, byte}
);

  // BYTE ASSEMBLY
  logic [7:0] data;
  logic       valid;
  logic       error;

  always_ff @(posedge clock) begin
    data  <= {fall[3:0], rise[3:0]};
    valid <= rise[4];
    error <= rise[4] ^ fall[4];
  end

  // BURSTS
  // After a reset the receiver waits for RX_DV low, so that it never starts
  // in the middle of a frame, and then writes a burst end with the error
  // flag, which drops a frame that the reset cut. If it skipped bytes while
  // waiting, an error byte goes before that end, so that a cut frame is
  // counted even when none of it was written before the reset. An entry
  // refused by a full FIFO marks the next entry as an error, which drops the
  // frame it belongs to.
  logic closing;                          // burst end still to be written
  logic skipped;                          // error byte still to be written
  logic in_burst;
  logic lost;

  assign write_enable = !reset && (closing ? !valid : valid || in_burst);
  assign write_data   = closing ? {!skipped, 1'b1, 8'h00}
                      : valid   ? {1'b0, error || lost, data}
                      :           {1'b1, lost, 8'h00};

  always_ff @(posedge clock) begin
    if (reset) begin
      closing  <= 1'b1;
      skipped  <= 1'b0;
      in_burst <= 1'b0;
      lost     <= 1'b0;
    end else begin
      in_burst <= !closing && valid;
      if (closing && valid) begin
        skipped <= 1'b1;
      end else if (closing && !full) begin
        skipped <= 1'b0;
        closing <= skipped;
      end
      if (write_enable && !closing) lost <= full;
    end
  end

endmodule
