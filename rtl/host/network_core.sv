// Ethernet MAC, ARP, IPv4 and UDP of the host link, without its I/O cells.
module network_core (
  input  logic        clock,              // ethernet, 125 MHz
  input  logic        reset,
  input  logic        rx_clock,           // rgmii_rxc
  input  logic        rx_reset,
  input  logic [3:0]  slot,

  input  logic [4:0]  rx_rise,            // IDDRX1F Q0 of {rx_ctl, rxd}
  input  logic [4:0]  rx_fall,            // IDDRX1F Q1 of {rx_ctl, rxd}
  output logic        transmit_enable,
  output logic [7:0]  transmit_data,      // low nibble first

  output logic        request_valid,
  output logic        request_first,
  output logic        request_last,
  output logic [7:0]  request_data,
  output logic [15:0] request_length,
  input  logic        request_ready,
  input  logic        reply_start,
  input  logic [15:0] reply_length,
  input  logic [7:0]  reply_data,
  output logic        reply_read,
  output logic        reply_done,

  output logic [15:0] frames_received,
  output logic [15:0] fcs_errors,
  output logic [15:0] runt_frames,
  output logic [15:0] oversize_frames,
  output logic [15:0] receive_errors,
  output logic [15:0] ignored_frames,
  output logic [15:0] requests_dropped,
  output logic [15:0] frames_transmitted
);

  // STATION ADDRESS
  // The slot straps are read once after the reset ends.
  (* async_reg = "true" *) logic [3:0] slot_meta;
  (* async_reg = "true" *) logic [3:0] slot_stable;
  logic [3:0]  station;
  logic        station_loaded;
  logic [47:0] own_mac;
  logic [31:0] own_ip;

  always_ff @(posedge clock) begin
    slot_meta   <= slot;
    slot_stable <= slot_meta;
    if (reset) station_loaded <= 1'b0;
    else if (!station_loaded) begin
      station_loaded <= 1'b1;
      station        <= slot_stable;
    end
  end

  assign own_mac = {40'h02_5A_1A_00_00, 4'h1, station};
  assign own_ip  = {8'd10, 8'd74, 8'd1, 4'h1, station};

  // RECEIVE DOMAIN
  // A loss of RXC flushes the FIFO, and the flush holds the RXC domain in
  // reset. It is asserted without RXC and released on it.
  logic       rx_lost;
  logic       rx_flushing;
  logic       rx_domain_reset;
  logic       fifo_write;
  logic [9:0] fifo_write_data;
  logic       fifo_full;
  logic       entry_valid;
  logic [9:0] entry;

  receive_clock_monitor rx_monitor (
    .clock   (clock),
    .reset   (reset),
    .rx_clock(rx_clock),
    .lost    (rx_lost)
  );

  assign rx_domain_reset = rx_reset || rx_flushing;

  rgmii_receive receive (
    .clock       (rx_clock),
    .reset       (rx_domain_reset),
    .rise        (rx_rise),
    .fall        (rx_fall),
    .full        (fifo_full),
    .write_enable(fifo_write),
    .write_data  (fifo_write_data)
  );

  cdc_fifo #(.WIDTH(10), .DEPTH_BITS(4)) crossing (
    .write_clock   (rx_clock),
    .write_enable  (fifo_write),
    .write_data    (fifo_write_data),
    .full          (fifo_full),
    .write_flushing(rx_flushing),
    .read_clock    (clock),
    .read_reset    (reset),
    .flush         (rx_lost),
    .read_valid    (entry_valid),
    .read_data     (entry)
  );

  // RECEIVE
  logic        frame_start;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [10:0] byte_index;
  logic [10:0] frame_length;
  logic        frame_good;

  mac_receive mac_rx (
    .clock          (clock),
    .reset          (reset),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_index     (byte_index),
    .frame_length   (frame_length),
    .frame_good     (frame_good),
    .frames_received(frames_received),
    .fcs_errors     (fcs_errors),
    .runt_frames    (runt_frames),
    .oversize_frames(oversize_frames),
    .receive_errors (receive_errors)
  );

  logic        payload_start;
  logic        payload_valid;
  logic [7:0]  payload_data;
  logic        request;
  logic [10:0] payload_length;
  logic        accepted;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic        arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  packet_receive packet_rx (
    .clock         (clock),
    .reset         (reset),
    .own_mac       (own_mac),
    .own_ip        (own_ip),
    .frame_start   (frame_start),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_index    (byte_index),
    .frame_length  (frame_length),
    .frame_good    (frame_good),
    .payload_start (payload_start),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .request       (request),
    .request_length(payload_length),
    .accepted      (accepted),
    .request_mac   (request_mac),
    .request_ip    (request_ip),
    .request_port  (request_port),
    .arp_request   (arp_request),
    .arp_mac       (arp_mac),
    .arp_ip        (arp_ip),
    .ignored_frames(ignored_frames)
  );

  logic reply_waiting;

  request_buffer requests (
    .clock           (clock),
    .reset           (reset),
    .payload_start   (payload_start),
    .payload_valid   (payload_valid),
    .payload_data    (payload_data),
    .request         (request),
    .length          (payload_length),
    .hold            (reply_waiting || reply_start),
    .accepted        (accepted),
    .request_valid   (request_valid),
    .request_first   (request_first),
    .request_last    (request_last),
    .request_data    (request_data),
    .request_length  (request_length),
    .request_ready   (request_ready),
    .requests_dropped(requests_dropped)
  );

  // TRANSMIT
  mac_transmit mac_tx (
    .clock             (clock),
    .reset             (reset),
    .own_mac           (own_mac),
    .own_ip            (own_ip),
    .arp_request       (arp_request),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .request_mac       (request_mac),
    .request_ip        (request_ip),
    .request_port      (request_port),
    .reply_start       (reply_start),
    .reply_length      (reply_length),
    .reply_data        (reply_data),
    .reply_read        (reply_read),
    .reply_done        (reply_done),
    .reply_waiting     (reply_waiting),
    .transmit_enable   (transmit_enable),
    .transmit_data     (transmit_data),
    .frames_transmitted(frames_transmitted)
  );

endmodule
