// Top level of the salado-jf jet finder card.
module salado_jf_top import salado_pkg::*; #(
  // Oscillator cycles of the recovery sequence, shortened by testbenches.
  parameter int STABLE_CYCLES = 2 ** 15,      // bunch clock present
  parameter int LOCK_CYCLES = 2 ** 12,        // PLL lock held
  parameter int PHY_RESET_CYCLES = 250_000,   // 10 ms
  parameter int TRANSMIT_LEAD = 20,           // see output_transmitter
  parameter int MARKER_CYCLE = 6,             // see event_grid
  parameter logic [31:0] BUILD = 32'd0        // host register 0x00001
) (
  input  logic [35:0] link_in,
  output logic [2:0]  link_out,
  input  logic        bunch_clk,
  input  logic        osc_clk,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic [3:0]  slot_id
);

  localparam int SIDE_LINKS = 18;
  localparam int REFERENCE_FIRST = 18;        // bank 3, links 18 to 26
  localparam int REFERENCE_LINKS = 9;

  // OSCILLATOR DOMAIN
  // The configuration loads the initial value, which is the only reset at power-on.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on = '0;
  logic [2:0] bunch_divider = '0;
  /* verilator lint_on PROCASSINIT */
  // Resets that are synchronous to their own domain also start reset
  // synchronizers and synchronized levels in others.
  /* verilator lint_off SYNCASYNCNET */
  logic       osc_reset;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge osc_clk) power_on <= {power_on[2:0], 1'b1};
  assign osc_reset = ~power_on[3];

  // Divided bunch clock for the loss monitor
  always_ff @(posedge bunch_clk) bunch_divider <= bunch_divider + 3'd1;

  // BUNCH CLOCK PLL
  logic edge_source;
  logic processing_clk;
  logic bunch_locked;

  bunch_pll bunch (
    .reference       (bunch_clk),
    .edge_clock      (edge_source),
    .processing_clock(processing_clk),
    .locked          (bunch_locked)
  );

  // CLOCK MONITOR AND RESET SEQUENCE
  logic        edge_stop;
  logic        io_reset;
  /* verilator lint_off SYNCASYNCNET */
  logic        bunch_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic        bunch_present;
  logic        lock_present;
  logic        running;
  logic [15:0] clock_losses;
  logic        mdio_level;
  logic [7:0]  soft_reset_tag;

  clock_monitor #(
    .STABLE_CYCLES   (STABLE_CYCLES),
    .LOCK_CYCLES     (LOCK_CYCLES),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) monitor (
    .clock         (osc_clk),
    .reset         (osc_reset),
    .bunch_toggle  (bunch_divider[2]),
    .pll_locked    (bunch_locked),
    .soft_reset_tag(soft_reset_tag),
    .mdio          (phy_mdio),
    .edge_stop     (edge_stop),
    .io_reset      (io_reset),
    .bunch_reset   (bunch_reset),
    .phy_reset_n   (phy_reset_n),
    .bunch_present (bunch_present),
    .lock_present  (lock_present),
    .running       (running),
    .clock_losses  (clock_losses),
    .mdio_level    (mdio_level)
  );

  // EDGE CLOCKS
  // One edge clock and one gearing clock per side, the right side through
  // the edge clock bridge, as in the routed I/O skeleton.
  logic left_eclk, left_sclk;                 // banks 7 and 6, links 0 to 17
  logic right_eclk, right_sclk;               // banks 3 and 2, links 18 to 35, grid, transmitters

  edge_clock left_clock (
    .source       (edge_source),
    .stop         (edge_stop),
    .divider_reset(io_reset),
    .eclk         (left_eclk),
    .sclk         (left_sclk)
  );

  edge_clock #(
    .BRIDGE(1'b1)
  ) right_clock (
    .source       (edge_source),
    .stop         (edge_stop),
    .divider_reset(io_reset),
    .eclk         (right_eclk),
    .sclk         (right_sclk)
  );

  // DOMAIN RESETS
  logic left_reset;
  logic right_reset;
  logic processing_reset;
  /* verilator lint_off SYNCASYNCNET */
  logic offset_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic cadence_reset;                        // transmit cadence, with the edge clocks

  reset_synchronizer left_reset_sync (.clock(left_sclk), .reset_in(bunch_reset), .reset_out(left_reset));
  // The grid, the transmitter and the realign requests each take their own
  // copy of the right reset, because one register placed at the bank 2 loads
  // drove the transmitter from across the die.
  logic transmitter_reset;
  logic realign_reset;

  reset_synchronizer #(.COPIES(3)) right_reset_sync (
    .clock(right_sclk), .reset_in(bunch_reset), .reset_out({realign_reset, transmitter_reset, right_reset}));
  reset_synchronizer processing_reset_sync (.clock(processing_clk), .reset_in(bunch_reset),
                                            .reset_out(processing_reset));
  reset_synchronizer offset_reset_sync (.clock(right_sclk), .reset_in(osc_reset), .reset_out(offset_reset));
  reset_synchronizer cadence_reset_sync (.clock(right_sclk), .reset_in(io_reset), .reset_out(cadence_reset));

  // EVENT GRID
  logic [5:0]  grid_cycle;
  logic [SIDE_LINKS-1:0][5:0] right_link_cycle;
  logic [SIDE_LINKS-1:0][7:0] right_link_index;
  logic [1:0]  grid_bit;
  logic [7:0]  grid_index;
  logic [7:0]  grid_index_gray;
  logic        marker_toggle;
  logic [7:0]  marker_index;
  logic [3:0]  frame_due;
  logic        grid_restarted;
  logic        acquired;
  logic        provisional;
  logic [15:0] acquisitions;
  logic [REFERENCE_LINKS-1:0][9:0] offsets;
  logic        grid_offset_write;
  logic [3:0]  grid_offset_link;
  logic [9:0]  grid_offset_value;

  logic [5:0]  left_grid_cycle;
  logic [SIDE_LINKS-1:0][5:0] left_link_cycle;
  logic [SIDE_LINKS-1:0][7:0] left_link_index;
  logic [1:0][1:0] left_grid_bit;
  logic [7:0]  left_grid_index;

  logic [35:0] link_locked;
  logic [35:0] link_window_miss;
  logic [35:0][1:0] event_locked;             // per index parity, from each receiver
  logic [35:0][1:0] event_outside;
  logic [35:0][1:0] event_locked_right;
  logic [35:0][1:0] event_outside_right;
  logic [35:0] link_mask;
  logic [35:0] link_mask_right;

  logic [35:0]       header_strobe;
  logic [35:0][8:0]  header_position;
  logic [35:0][1:0]  header_skip;

  // left event levels and the host mask reach the grid through synchronizers
  sync_level #(.WIDTH(2 * SIDE_LINKS)) left_locked_sync (
    .clock(right_sclk), .in(event_locked[SIDE_LINKS-1:0]), .out(event_locked_right[SIDE_LINKS-1:0]));
  sync_level #(.WIDTH(2 * SIDE_LINKS)) left_outside_sync (
    .clock(right_sclk), .in(event_outside[SIDE_LINKS-1:0]), .out(event_outside_right[SIDE_LINKS-1:0]));
  sync_level #(.WIDTH(36)) mask_sync (.clock(right_sclk), .in(link_mask), .out(link_mask_right));

  // The right links' levels are registered once, because the grid's link
  // counts lay across the side from some receivers.
  always_ff @(posedge right_sclk) begin
    event_locked_right[35:SIDE_LINKS]  <= event_locked[35:SIDE_LINKS];
    event_outside_right[35:SIDE_LINKS] <= event_outside[35:SIDE_LINKS];
  end

  event_grid #(
    .MARKER_CYCLE(MARKER_CYCLE)
  ) grid (
    .clock           (right_sclk),
    .reset           (right_reset),
    .offset_reset    (offset_reset),
    .header_strobe   (header_strobe[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .header_position (header_position[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .header_skip     (header_skip[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .event_locked    (event_locked_right),
    .event_outside   (event_outside_right),
    .link_mask       (link_mask_right),
    .offset_write    (grid_offset_write),
    .offset_link     (grid_offset_link),
    .offset_value    (grid_offset_value),
    .offsets         (offsets),
    .grid_cycle      (grid_cycle),
    .link_cycle      (right_link_cycle),
    .link_index      (right_link_index),
    .grid_bit        (grid_bit),
    .grid_index      (grid_index),
    .grid_index_gray (grid_index_gray),
    .marker_toggle   (marker_toggle),
    .marker_index    (marker_index),
    .frame_due       (frame_due),
    .restarted       (grid_restarted),
    .acquired        (acquired),
    .provisional     (provisional),
    .acquisitions    (acquisitions)
  );

  grid_follower left_grid (
    .clock         (left_sclk),
    .reset         (left_reset),
    .index_gray    (grid_index_gray),
    .grid_bit      (grid_bit),
    .grid_cycle    (left_grid_cycle),
    .link_cycle    (left_link_cycle),
    .link_index    (left_link_index),
    .grid_bit_local(left_grid_bit),
    .grid_index    (left_grid_index)
  );

  // LINK RECEIVERS AND DESKEW BUFFERS
  logic                    deskew_read_enable;
  logic [4:0]              deskew_read_address;
  logic [35:0][35:0]       deskew_read_data;
  logic [35:0][1:0]        link_state;
  logic [35:0][6:0]        link_tap;
  logic [35:0][1:0]        link_skip;
  logic [35:0][2:0]        count_toggle;   // CRC failure, realignment, window error
  logic [35:0]             delay_limit;
  logic [35:0][7:0]        link_index;
  logic [35:0]             realign;

  for (genvar link = 0; link < 36; link++) begin : g_link
    localparam bit RIGHT = link >= SIDE_LINKS;

    logic        sclk;
    logic        eclk;
    logic        reset;
    logic [3:0]  data;
    logic        load_n, move, direction;
    logic        write_enable;
    logic [4:0]  write_address;
    logic [35:0] write_data;

    assign sclk  = RIGHT ? right_sclk : left_sclk;
    assign eclk  = RIGHT ? right_eclk : left_eclk;

    // Each receiver releases its own reset, because one synchronizer per side
    // drove some 2,900 loads across the die.
    reset_synchronizer reset_sync (.clock(sclk), .reset_in(bunch_reset), .reset_out(reset));

    link_rx #(
      .DELAY_VALUE(64)
    ) pins (
      .pad            (link_in[link]),
      .eclk           (eclk),
      .sclk           (sclk),
      .reset          (io_reset),
      .delay_load_n   (load_n),
      .delay_move     (move),
      .delay_direction(direction),
      .delay_limit    (delay_limit[link]),
      .data           (data)
    );

    // The left grid follows the right one up to a gearing cycle late, so
    // the left links accept headers from 16 bits early. Every window
    // decision is then exact outside the 8-bit guard bands. For the same
    // reason a left header from 92 bits on sets the next event's levels,
    // since it may start 96 bits early of the next event.
    link_receiver #(
      .LEVEL_WRAP  (RIGHT ? 96 : 92),
      .WINDOW_EARLY(RIGHT ? -12 : -16)
    ) receiver (
      .clock          (sclk),
      .reset          (reset),
      .data           (data),
      .delay_load_n   (load_n),
      .delay_move     (move),
      .delay_direction(direction),
      .grid_cycle     (RIGHT ? right_link_cycle[link % SIDE_LINKS] : left_link_cycle[link % SIDE_LINKS]),
      .grid_bit       (RIGHT ? grid_bit : left_grid_bit[link >= 9]),
      .grid_index     (RIGHT ? right_link_index[link % SIDE_LINKS] : left_link_index[link % SIDE_LINKS]),
      .realign        (realign[link]),
      .write_enable   (write_enable),
      .write_address  (write_address),
      .write_data     (write_data),
      .state          (link_state[link]),
      .tap            (link_tap[link]),
      .skip           (link_skip[link]),
      .locked         (link_locked[link]),
      .header_strobe  (header_strobe[link]),
      .header_position(header_position[link]),
      .header_skip    (header_skip[link]),
      .window_miss    (link_window_miss[link]),
      .event_locked   (event_locked[link]),
      .event_outside  (event_outside[link]),
      .count_toggle   (count_toggle[link]),
      .event_index    (link_index[link])
    );

    deskew_buffer buffer (
      .write_clock  (sclk),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .read_clock   (processing_clk),
      .read_enable  (deskew_read_enable),
      .read_address (deskew_read_address),
      .read_data    (deskew_read_data[link])
    );
  end

  // PROCESSING
  logic       event_start;
  logic [7:0] expected_index;
  logic       frame_ready;
  logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word;
  logic [COLUMNS-1:0] link_good;
  logic       host_write_enable;
  logic [19:0] host_write_address;
  logic [31:0] host_write_data;
  logic       host_write_refused;
  logic       host_read_enable;
  logic [14:0] host_read_address;
  logic       host_read_done;
  logic [31:0] host_read_data;
  logic       run_bit;
  logic [35:0][9:0] spy_tower;                // spy buffer taps
  logic [3:0] spy_group;
  logic       spy_valid;
  logic [11:0] event_number;
  logic [9:0] seed_threshold;                 // parameters for host reads
  logic [9:0] ht_threshold;
  logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient;
  logic [SIDES-1:0][RINGS-1:0][15:0] calibration;
  logic [35:0] disagreement_toggle;

  event_marker marker (
    .clock         (processing_clk),
    .reset         (processing_reset),
    .marker_toggle (marker_toggle),
    .marker_index  (marker_index),
    .event_start   (event_start),
    .expected_index(expected_index)
  );

  salado_core core (
    .clock              (processing_clk),
    .reset              (processing_reset),
    .event_start        (event_start),
    .expected_index     (expected_index),
    .deskew_read_enable (deskew_read_enable),
    .deskew_read_address(deskew_read_address),
    .deskew_read_data   (deskew_read_data),
    .link_good          (link_good),
    .frame_ready        (frame_ready),
    .frame_word         (frame_word),
    .link_mask          (link_mask),
    .host_write_enable  (host_write_enable),
    .host_write_address (host_write_address),
    .host_write_data    (host_write_data),
    .host_write_refused (host_write_refused),
    .host_read_enable   (host_read_enable),
    .host_read_address  (host_read_address),
    .host_read_done     (host_read_done),
    .host_read_data     (host_read_data),
    .running            (run_bit),
    .spy_tower          (spy_tower),
    .spy_group          (spy_group),
    .spy_valid          (spy_valid),
    .event_number       (event_number),
    .seed_threshold     (seed_threshold),
    .ht_threshold       (ht_threshold),
    .pileup_coefficient (pileup_coefficient),
    .calibration        (calibration),
    .disagreement_toggle(disagreement_toggle)
  );

  // OUTPUT LINKS
  logic [2:0][3:0] transmit_data;

  output_transmitter #(
    .TRANSMIT_LEAD(TRANSMIT_LEAD)
  ) transmitter (
    .processing_clock(processing_clk),
    .processing_reset(processing_reset),
    .event_start     (event_start),
    .expected_index  (expected_index),
    .frame_ready     (frame_ready),
    .frame_word      (frame_word),
    .clock           (right_sclk),
    .cadence_reset   (cadence_reset),
    .reset           (transmitter_reset),
    .grid_cycle      (grid_cycle),
    .grid_bit        (grid_bit),
    .grid_index      (grid_index),
    .frame_due       (frame_due),
    .restarted       (grid_restarted),
    .transmit_data   (transmit_data)
  );

  for (genvar i = 0; i < 3; i++) begin : g_link_out
    link_tx serializer (
      .eclk (right_eclk),
      .sclk (right_sclk),
      .reset(io_reset),
      .data (transmit_data[i]),
      .pad  (link_out[i])
    );
  end

  // ETHERNET CLOCK AND RESETS
  logic ethernet_clk;
  logic ethernet_locked;
  /* verilator lint_off SYNCASYNCNET */
  logic ethernet_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic receive_reset;

  ethernet_pll ethernet (
    .reference     (osc_clk),
    .ethernet_clock(ethernet_clk),
    .locked        (ethernet_locked)
  );

  reset_synchronizer ethernet_reset_sync (.clock(ethernet_clk), .reset_in(~ethernet_locked),
                                          .reset_out(ethernet_reset));
  reset_synchronizer receive_reset_sync (.clock(rgmii_rxc), .reset_in(ethernet_reset), .reset_out(receive_reset));

  // NETWORK LAYER
  logic        request_valid, request_first, request_last, request_ready;
  logic [7:0]  request_data;
  logic [15:0] request_length;
  logic        reply_start, reply_read, reply_done;
  logic [15:0] reply_length;
  logic [7:0]  reply_data;
  logic [15:0] frames_received, fcs_errors, runt_frames, oversize_frames, receive_errors, ignored_frames,
               requests_dropped, frames_transmitted;

  udp_endpoint network (
    .clock             (ethernet_clk),
    .reset             (ethernet_reset),
    .rx_clock          (rgmii_rxc),
    .rx_reset          (receive_reset),
    .slot              (slot_id),
    .rgmii_rxd         (rgmii_rxd),
    .rgmii_rx_ctl      (rgmii_rx_ctl),
    .rgmii_txc         (rgmii_txc),
    .rgmii_txd         (rgmii_txd),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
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

  // REQUEST ENGINE
  logic        bus_start, bus_write, bus_done;
  logic [27:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [2:0]  bus_status;
  logic        soft_reset_taken;
  logic        reply_toggle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        reply_sent;                    // the toggle carries it
  /* verilator lint_on UNUSEDSIGNAL */

  request_engine #(
    .BUILD(BUILD)
  ) engine (
    .clock             (ethernet_clk),
    .reset             (ethernet_reset),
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
    .bus_start         (bus_start),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_status        (bus_status),
    .bus_read_data     (bus_read_data),
    .soft_reset_taken  (soft_reset_taken),
    .reply_sent        (reply_sent),
    .reply_toggle      (reply_toggle),
    .soft_reset_active (bunch_reset),
    .frames_received   (frames_received),
    .fcs_errors        (fcs_errors),
    .runt_frames       (runt_frames),
    .oversize_frames   (oversize_frames),
    .receive_errors    (receive_errors),
    .ignored_frames    (ignored_frames),
    .requests_dropped  (requests_dropped),
    .frames_transmitted(frames_transmitted)
  );

  // ETHERNET-DOMAIN READS AND DECODE
  logic        decoder_start, decoder_done;
  logic [2:0]  decoder_status;
  logic [31:0] decoder_read_data;
  logic        spy_read_enable;
  logic [13:0] spy_read_address;
  logic [31:0] spy_read_data;
  logic        spy_read_frozen;

  ethernet_reads local_reads (
    .clock              (ethernet_clk),
    .reset              (ethernet_reset),
    .bus_start          (bus_start),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_done           (bus_done),
    .bus_status         (bus_status),
    .bus_read_data      (bus_read_data),
    .decoder_start      (decoder_start),
    .decoder_done       (decoder_done),
    .decoder_status     (decoder_status),
    .decoder_read_data  (decoder_read_data),
    .spy_read_enable    (spy_read_enable),
    .spy_read_address   (spy_read_address),
    .spy_read_data      (spy_read_data),
    .spy_frozen         (spy_read_frozen),
    .count_toggle       (count_toggle),
    .disagreement_toggle(disagreement_toggle)
  );

  logic        oscillator_start, oscillator_done, oscillator_taken;
  logic [2:0]  oscillator_status;
  logic [31:0] oscillator_read_data;
  logic        processing_start, processing_done;
  logic [2:0]  processing_status;
  logic [31:0] processing_read_data;

  bus_decoder decoder (
    .clock               (ethernet_clk),
    .reset               (ethernet_reset),
    .bus_start           (decoder_start),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_done            (decoder_done),
    .bus_status          (decoder_status),
    .bus_read_data       (decoder_read_data),
    .soft_reset_taken    (soft_reset_taken),
    .oscillator_start    (oscillator_start),
    .oscillator_done     (oscillator_done),
    .oscillator_status   (oscillator_status),
    .oscillator_read_data(oscillator_read_data),
    .oscillator_taken    (oscillator_taken),
    .processing_start    (processing_start),
    .processing_done     (processing_done),
    .processing_status   (processing_status),
    .processing_read_data(processing_read_data)
  );

  // OSCILLATOR REGISTER BUS
  // The quiet time is twice the slave's synchronizer and register delay at
  // 25 MHz, counted in ethernet cycles.
  logic        oscillator_request, oscillator_request_write;
  logic [27:0] oscillator_request_address;
  logic [31:0] oscillator_request_write_data;
  logic        oscillator_acknowledge, oscillator_busy;
  logic [2:0]  oscillator_acknowledge_status;
  logic [31:0] oscillator_acknowledge_read_data;
  logic        oscillator_cut;
  logic        oscillator_access_valid, oscillator_access_write, oscillator_access_done;
  logic [27:0] oscillator_access_address;
  logic        oscillator_copy_valid, oscillator_copy_write;   // no copy in this slave, constant
  logic [27:0] oscillator_copy_address;
  logic [31:0] oscillator_access_write_data, oscillator_access_read_data;
  logic [2:0]  oscillator_access_status;

  register_bus_master #(
    .QUIET_CYCLES(36)
  ) oscillator_master (
    .clock                (ethernet_clk),
    .reset                (ethernet_reset),
    .bus_start            (oscillator_start),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (oscillator_done),
    .bus_status           (oscillator_status),
    .bus_read_data        (oscillator_read_data),
    .bus_taken            (oscillator_taken),
    .target_in_reset      (osc_reset),
    .target_clock_absent  (1'b0),
    .request              (oscillator_request),
    .request_write        (oscillator_request_write),
    .request_address      (oscillator_request_address),
    .request_write_data   (oscillator_request_write_data),
    .acknowledge          (oscillator_acknowledge),
    .busy                 (oscillator_busy),
    .acknowledge_status   (oscillator_acknowledge_status),
    .acknowledge_read_data(oscillator_acknowledge_read_data),
    .access_cut           (oscillator_cut)
  );

  register_bus_slave oscillator_slave (
    .clock                (osc_clk),
    .reset                (osc_reset),
    .request              (oscillator_request),
    .request_write        (oscillator_request_write),
    .request_address      (oscillator_request_address),
    .request_write_data   (oscillator_request_write_data),
    .acknowledge          (oscillator_acknowledge),
    .busy                 (oscillator_busy),
    .acknowledge_status   (oscillator_acknowledge_status),
    .acknowledge_read_data(oscillator_acknowledge_read_data),
    .access_valid         (oscillator_access_valid),
    .access_write         (oscillator_access_write),
    .access_address       (oscillator_access_address),
    .access_write_data    (oscillator_access_write_data),
    .access_done          (oscillator_access_done),
    .access_status        (oscillator_access_status),
    .access_read_data     (oscillator_access_read_data),
    .copy_valid           (oscillator_copy_valid),
    .copy_write           (oscillator_copy_write),
    .copy_address         (oscillator_copy_address)
  );

  oscillator_registers oscillator_block (
    .clock             (osc_clk),
    .reset             (osc_reset),
    .access_valid      (oscillator_access_valid),
    .access_write      (oscillator_access_write),
    .access_address    (oscillator_access_address),
    .access_write_data (oscillator_access_write_data),
    .access_done       (oscillator_access_done),
    .access_status     (oscillator_access_status),
    .access_read_data  (oscillator_access_read_data),
    .bunch_present     (bunch_present),
    .lock_present      (lock_present),
    .running           (running),
    .clock_losses      (clock_losses),
    .reply_toggle      (reply_toggle),
    .access_cut        (oscillator_cut),
    .soft_reset_request(soft_reset_tag)
  );

  // PROCESSING REGISTER BUS
  logic        processing_request, processing_request_write;
  logic [27:0] processing_request_address;
  logic [31:0] processing_request_write_data;
  logic        processing_acknowledge, processing_busy;
  logic [2:0]  processing_acknowledge_status;
  logic [31:0] processing_acknowledge_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        processing_cut;                // the processing registers keep no soft-reset tag
  logic        processing_taken;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        access_valid, access_write, access_done;
  logic [27:0] access_address;
  logic        copy_valid, copy_write;      // the slave's copy of the access fields, for processing_reads
  logic [27:0] copy_address;
  logic [31:0] access_write_data, access_read_data;
  logic [2:0]  access_status;

  register_bus_master processing_master (
    .clock                (ethernet_clk),
    .reset                (ethernet_reset),
    .bus_start            (processing_start),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (processing_done),
    .bus_status           (processing_status),
    .bus_read_data        (processing_read_data),
    .bus_taken            (processing_taken),
    .target_in_reset      (bunch_reset),
    .target_clock_absent  (!bunch_present),
    .request              (processing_request),
    .request_write        (processing_request_write),
    .request_address      (processing_request_address),
    .request_write_data   (processing_request_write_data),
    .acknowledge          (processing_acknowledge),
    .busy                 (processing_busy),
    .acknowledge_status   (processing_acknowledge_status),
    .acknowledge_read_data(processing_acknowledge_read_data),
    .access_cut           (processing_cut)
  );

  register_bus_slave #(.ACCESS_COPY(1'b1)) processing_slave (
    .clock                (processing_clk),
    .reset                (processing_reset),
    .request              (processing_request),
    .request_write        (processing_request_write),
    .request_address      (processing_request_address),
    .request_write_data   (processing_request_write_data),
    .acknowledge          (processing_acknowledge),
    .busy                 (processing_busy),
    .acknowledge_status   (processing_acknowledge_status),
    .acknowledge_read_data(processing_acknowledge_read_data),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .copy_valid           (copy_valid),
    .copy_write           (copy_write),
    .copy_address         (copy_address)
  );

  // PROCESSING REGISTERS
  logic              register_valid, register_done;
  logic [2:0]        register_status;
  logic [31:0]       register_read_data;
  logic [35:0][23:0] link_status;
  logic              spy_armed, spy_frozen, spy_arm_pulse;
  logic [11:0]       spy_first_event;
  logic [35:0]       realign_pulse;
  logic              offset_write;
  logic [3:0]        offset_link;
  logic [9:0]        offset_value;

  for (genvar link = 0; link < 36; link++) begin : g_status
    assign link_status[link] = {link_index[link], 2'd0, 4'(link_skip[link]), link_tap[link],
                                !link_window_miss[link], link_state[link]};
  end

  processing_reads status_reads (
    .clock             (processing_clk),
    .reset             (processing_reset),
    .access_valid      (access_valid),
    .copy_valid        (copy_valid),
    .copy_write        (copy_write),
    .copy_address      (copy_address),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data),
    .register_valid    (register_valid),
    .register_done     (register_done),
    .register_status   (register_status),
    .register_read_data(register_read_data),
    .offsets           (offsets),
    .link_status       (link_status)
  );

  processing_registers processing_block (
    .clock             (processing_clk),
    .reset             (processing_reset),
    .access_valid      (register_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (register_done),
    .access_status     (register_status),
    .access_read_data  (register_read_data),
    .host_write_enable (host_write_enable),
    .host_write_address(host_write_address),
    .host_write_data   (host_write_data),
    .host_write_refused(host_write_refused),
    .host_read_enable  (host_read_enable),
    .host_read_address (host_read_address),
    .host_read_done    (host_read_done),
    .host_read_data    (host_read_data),
    .running           (run_bit),
    .link_mask         (link_mask),
    .seed_threshold    (seed_threshold),
    .ht_threshold      (ht_threshold),
    .pileup_coefficient(pileup_coefficient),
    .calibration       (calibration),
    .grid_acquired     (acquired),
    .grid_provisional  (provisional),
    .grid_acquisitions (acquisitions),
    .spy_armed         (spy_armed),
    .spy_frozen        (spy_frozen),
    .spy_first_event   (spy_first_event),
    .spy_arm_pulse     (spy_arm_pulse),
    .realign_pulse     (realign_pulse),
    .offset_write      (offset_write),
    .offset_link       (offset_link),
    .offset_value      (offset_value)
  );

  // SPY BUFFER
  spy_buffer spy (
    .clock             (processing_clk),
    .reset             (processing_reset),
    .event_start       (event_start),
    .arm               (spy_arm_pulse),
    .tower             (spy_tower),
    .tower_group       (spy_group),
    .tower_valid       (spy_valid),
    .link_good         (link_good),
    .event_number      (event_number),
    .frame_ready       (frame_ready),
    .frame_word        (frame_word),
    .armed             (spy_armed),
    .frozen            (spy_frozen),
    .first_event_number(spy_first_event),
    .read_clock        (ethernet_clk),
    .read_enable       (spy_read_enable),
    .read_address      (spy_read_address),
    .read_data         (spy_read_data),
    .read_frozen       (spy_read_frozen)
  );

  // HOST STROBES TO THE GEARING DOMAINS
  // A realign crosses as a toggle with its link number, once for each side,
  // and a stored offset write as a toggle with its link and value. The
  // offset crossing is reset by power-on only, so a write that a bunch-domain
  // reset meets still reaches the grid when the clock returns.
  logic       realign_strobe;
  logic [5:0] realign_link;
  logic       left_realign, right_realign;
  logic [5:0] left_realign_link, right_realign_link;

  // At most one pulse is high, since the register decodes one link number,
  // so each bit of the number is an OR and not a priority chain.
  always_comb begin
    realign_link = '0;
    for (int link = 0; link < 36; link++)
      realign_link |= realign_pulse[link] ? 6'(link) : 6'd0;
  end

  assign realign_strobe = |realign_pulse;

  toggle_crossing #(.WIDTH(6)) left_realign_crossing (
    .source_clock (processing_clk),
    .source_strobe(realign_strobe),
    .source_data  (realign_link),
    .target_clock (left_sclk),
    .target_reset (left_reset),
    .target_strobe(left_realign),
    .target_data  (left_realign_link)
  );

  toggle_crossing #(.WIDTH(6)) right_realign_crossing (
    .source_clock (processing_clk),
    .source_strobe(realign_strobe),
    .source_data  (realign_link),
    .target_clock (right_sclk),
    .target_reset (realign_reset),
    .target_strobe(right_realign),
    .target_data  (right_realign_link)
  );

  // Each link registers its own decoded realign, so that the crossing's
  // output register, which is placed near its source, drives one gate only.
  for (genvar link = 0; link < 36; link++) begin : g_realign
    logic requested;

    if (link < SIDE_LINKS) begin : g_left
      always_ff @(posedge left_sclk)
        requested <= !left_reset && left_realign && left_realign_link == 6'(link);
    end else begin : g_right
      always_ff @(posedge right_sclk)
        requested <= !realign_reset && right_realign && right_realign_link == 6'(link);
    end

    assign realign[link] = requested;
  end

  toggle_crossing #(.WIDTH(14)) offset_crossing (
    .source_clock (processing_clk),
    .source_strobe(offset_write),
    .source_data  ({offset_link, offset_value}),
    .target_clock (right_sclk),
    .target_reset (offset_reset),
    .target_strobe(grid_offset_write),
    .target_data  ({grid_offset_link, grid_offset_value})
  );

  // PHY MANAGEMENT
  // No management access is specified, so MDC stays low and MDIO released.
  // The output enable is kept, because synthesis folds a constant release
  // into no driver at all and then turns the pin into an output. The clock
  // monitor samples MDIO as a status level.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic mdio_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) mdio_enable <= 1'b0;

  assign phy_mdc  = 1'b0;
  assign phy_mdio = mdio_enable ? 1'b0 : 1'bz;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused;

  assign unused = ^{mdio_level, delay_limit, left_grid_cycle, left_grid_index, header_strobe[17:0], header_strobe[35:27],
                         oscillator_copy_valid, oscillator_copy_write, oscillator_copy_address,
                         header_position[17:0], header_position[35:27], header_skip[17:0], header_skip[35:27],
                         link_locked};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
