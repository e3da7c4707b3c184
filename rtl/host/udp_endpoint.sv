// Host network layer with its RGMII I/O cells.
module udp_endpoint (
  input  logic        clock,              // ethernet, 125 MHz
  input  logic        reset,
  input  logic        rx_clock,           // rgmii_rxc
  input  logic        rx_reset,
  input  logic [3:0]  slot,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        request_valid, request_first, request_last,
  output logic [7:0]  request_data,
  output logic [15:0] request_length,
  input  logic        request_ready,
  input  logic        reply_start,
  input  logic [15:0] reply_length,
  input  logic [7:0]  reply_data,
  output logic        reply_read,
  output logic        reply_done,
  output logic [15:0] frames_received, fcs_errors, runt_frames, oversize_frames, receive_errors,
                      ignored_frames, requests_dropped, frames_transmitted
);

  // RECEIVE CELLS
  // The I/O cells have no reset. The registers behind them wait for an idle
  // RX_DV, and those in front of them are reset to an idle line.
  logic [4:0] rx_pads;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pads = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar pin = 0; pin < 5; pin++) begin : rx_cell
    IDDRX1F capture (
      .D   (rx_pads[pin]),
      .SCLK(rx_clock),
      .RST (1'b0),
      .Q0  (rx_rise[pin]),
      .Q1  (rx_fall[pin])
    );
  end

  // NETWORK LAYER
  logic       transmit_enable;
  logic [7:0] transmit_data;

  network_core core (
    .clock             (clock),
    .reset             (reset),
    .rx_clock          (rx_clock),
    .rx_reset          (rx_reset),
    .slot              (slot),
    .rx_rise           (rx_rise),
    .rx_fall           (rx_fall),
    .transmit_enable   (transmit_enable),
    .transmit_data     (transmit_data),
    .request_valid     (request_valid),
    .request_first     (request_first),
    .request_last      (request_last),
    .request_data      (request_data),
    .request_length    (request_length),
    .request_ready     (request_ready),
    .reply_start       (reply_start),
    .reply_length      (reply_length),
    .reply_data        (reply_data),
    .reply_read        (reply_read),
    .reply_done        (reply_done),
    .frames_received   (frames_received),
    .fcs_errors        (fcs_errors),
    .runt_frames       (runt_frames),
    .oversize_frames   (oversize_frames),
    .receive_errors    (receive_errors),
    .ignored_frames    (ignored_frames),
    .requests_dropped  (requests_dropped),
    .frames_transmitted(frames_transmitted)
  );

  // TRANSMIT CELLS
  // TXC is launched with its data, and the PHY adds the 2 ns clock delay.
  logic [5:0] tx_first;
  logic [5:0] tx_second;
  logic [5:0] tx_pads;

  assign tx_first  = {1'b1, transmit_enable, transmit_data[3:0]};
  assign tx_second = {1'b0, transmit_enable, transmit_data[7:4]};

  for (genvar pin = 0; pin < 6; pin++) begin : tx_cell
    ODDRX1F launch (
      .SCLK(clock),
      .RST (1'b0),
      .D0  (tx_first[pin]),
      .D1  (tx_second[pin]),
      .Q   (tx_pads[pin])
    );
  end

  assign {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = tx_pads;

endmodule
