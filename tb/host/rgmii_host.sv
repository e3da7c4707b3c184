// PHY side of an RGMII link at 1000 Mb/s, driving the receive pins and taking frames off the transmit pins.
`timescale 1ns/1ps

module rgmii_host #(
  parameter string NAME = "host"
) (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);
  import host_frames_pkg::*;
  import frame_scoreboard_pkg::*;

  localparam logic [7:0] IDLE_STATUS = 8'hDD;   // in-band status: link up, 1000 Mb/s, full duplex

  // SETTINGS
  real ppm = 0.0;                               // RXC against 125 MHz
  real phase_ns = 0.0;                          // first data change after start
  real skew_ns = 2.0;                           // data change to RXC edge at the pins
  real tx_delay_ns = 2.0;                       // delay the PHY applies to TXC before sampling
  real txc_period_ns = 8.0;
  int  minimum_gap = 12;                        // transmit inter-frame gap, byte times
  int  preamble_length = 7;                     // transmit preamble before the SFD
  int  planted_error = 0;                       // TX_ER read into this many bytes on purpose
  bit  tx_error_allowed = 1'b0;                 // a reset may end a frame with TX_ER
  bit  monitoring = 1'b0;                       // off until the power-on reset has ended

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rxd = IDLE_STATUS[3:0];
    rgmii_rx_ctl = 1'b0;
    declare_check("txc");
    declare_check("tx_error");
    declare_check("gap");
    declare_check("preamble");
  end

  // RECEIVE SYMBOLS
  typedef struct {
    logic [7:0] data;
    bit         valid;
    bit         error;
    int         frame_id;
    bit         first;
    bit         last;
  } symbol_t;

  symbol_t queued_symbols [$];
  int      next_frame_id = 0;
  realtime frame_start [int];
  realtime frame_end [int];                     // time the frame's last byte was driven

  function automatic symbol_t idle_symbol();
    symbol_t symbol;
    symbol.data = IDLE_STATUS;
    symbol.valid = 1'b0;
    symbol.error = 1'b0;
    symbol.frame_id = -1;
    symbol.first = 1'b0;
    symbol.last = 1'b0;
    return symbol;
  endfunction

  // Queues a frame behind whatever is still waiting, so that frames queued
  // together are separated by exactly their gaps.
  function automatic int queue_frame(input octets_t frame, input int gap = 12, input int preamble = 7,
                                     input int error_at = -1);
    symbol_t symbol = idle_symbol();
    int id = next_frame_id++;
    symbol.valid = 1'b1;
    symbol.frame_id = id;
    for (int k = 0; k <= preamble; k++) begin
      symbol.data = k == preamble ? 8'hD5 : 8'h55;
      symbol.first = k == 0;
      queued_symbols.push_back(symbol);
    end
    symbol.first = 1'b0;
    foreach (frame[k]) begin
      symbol.data = frame[k];
      symbol.error = k == error_at;
      symbol.last = k == frame.size() - 1;
      queued_symbols.push_back(symbol);
    end
    repeat (gap) queued_symbols.push_back(idle_symbol());
    return id;
  endfunction

  task automatic wait_sent(input int id);
    while (!frame_end.exists(id)) @(posedge rgmii_rxc);
  endtask

  task automatic wait_wire_empty();
    while (queued_symbols.size() > 0) @(posedge rgmii_rxc);
  endtask

  // RECEIVE CLOCK AND DATA
  // Edges are placed from one origin, so the frequency offset holds over the
  // run to within the 1 ps step. The low nibble and RX_DV go with the rising
  // RXC edge, the high nibble and RX_DV xor RX_ER with the falling one.
  task automatic run_receive();
    realtime half = 4.0 / (1.0 + ppm * 1.0e-6);
    realtime origin = $realtime + phase_ns;
    longint  step = 0;
    symbol_t current = idle_symbol();
    forever begin
      realtime change = origin + step * half;
      if (change > $realtime) #(change - $realtime);
      if (step % 2 == 0) begin
        current = queued_symbols.size() > 0 ? queued_symbols.pop_front() : idle_symbol();
        if (current.first) frame_start[current.frame_id] = $realtime;
        if (current.last) frame_end[current.frame_id] = $realtime;
        rgmii_rxd = current.data[3:0];
        rgmii_rx_ctl = current.valid;
      end else begin
        rgmii_rxd = current.data[7:4];
        rgmii_rx_ctl = current.valid ^ current.error;
      end
      #(skew_ns);
      rgmii_rxc = step % 2 == 0;
      step++;
    end
  endtask

  task automatic start();
    fork
      run_receive();
    join_none
  endtask

  // TRANSMIT MONITOR
  frame_record received [$];
  event        frame_done;
  logic        transmitting = 1'b0;
  int          frames_seen = 0;
  int          idle_bytes = 1_000_000;
  octets_t     current_frame;
  logic [3:0]  rise_data;
  logic        rise_ctl;
  realtime     last_rise = -1.0;

  function automatic void finish_frame();
    int      leading = 0;
    octets_t frame;
    frame_record record;
    while (leading < current_frame.size() && current_frame[leading] == 8'h55) leading++;
    if (leading != preamble_length || leading >= current_frame.size() || current_frame[leading] != 8'hD5)
      check_failed("preamble", $sformatf("%s: frame %0d starts %s, expected %0d bytes 0x55 and 0xD5", NAME,
                                         frames_seen, hex(slice(current_frame, 0, 12)), preamble_length));
    if (leading < current_frame.size() && current_frame[leading] == 8'hD5) leading++;
    frame = slice(current_frame, leading, current_frame.size() - leading);
    record = new($sformatf("%s frame %0d", NAME, frames_seen), frame);
    record.at = $realtime;
    received.push_back(record);
    frames_seen++;
    -> frame_done;
  endfunction

  function automatic void take_byte(input logic [7:0] data, input logic enable, input logic error);
    if (!monitoring) return;
    if (error && !tx_error_allowed)
      check_failed("tx_error", $sformatf("%s: TX_ER with TX_EN %0d, data %02x", NAME, enable, data));
    if (enable) begin
      if (!transmitting) begin
        if (idle_bytes < minimum_gap)
          check_failed("gap", $sformatf("%s: frame %0d follows after %0d idle byte times, at least %0d needed",
                                        NAME, frames_seen, idle_bytes, minimum_gap));
        current_frame = {};
        transmitting = 1'b1;
      end
      current_frame.push_back(data);
    end else if (transmitting) begin
      transmitting = 1'b0;
      idle_bytes = 1;
      finish_frame();
    end else if (idle_bytes < 1_000_000) begin
      idle_bytes++;
    end
  endfunction

  // TXC stopping (in a reset) is allowed, a short or stretched period is not.
  always @(posedge rgmii_txc) begin
    automatic realtime period = $realtime - last_rise;
    if (last_rise >= 0.0 && period < 2.0 * txc_period_ns && (period < txc_period_ns - 0.05 || period > txc_period_ns + 0.05))
      check_failed("txc", $sformatf("%s: TXC period %0.3f ns", NAME, period));
    last_rise = $realtime;
    #(tx_delay_ns);
    rise_data = rgmii_txd;
    rise_ctl = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    automatic logic planted = planted_error > 0 && rise_ctl && monitoring;
    #(tx_delay_ns);
    if (planted) planted_error--;
    take_byte({rgmii_txd, rise_data}, rise_ctl, rise_ctl ^ rgmii_tx_ctl ^ planted);
  end

endmodule
