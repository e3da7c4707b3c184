// Top level of the salado-jf jet finder card.
module salado_jf_top import salado_pkg::*; #(
  // Oscillator cycles of the recovery sequence, shortened by testbenches.
  parameter int STABLE_CYCLES = 2 ** 15,      // bunch clock present
  parameter int LOCK_CYCLES = 2 ** 12,        // PLL lock held
  parameter int PHY_RESET_CYCLES = 250_000,   // 10 ms
  parameter int TRANSMIT_LEAD = 20,           // see output_transmitter
  parameter int MARKER_CYCLE = 6              // see event_grid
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
  logic       osc_reset;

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
  logic        bunch_reset;
  logic        bunch_present;
  logic        lock_present;
  logic        running;
  logic [15:0] clock_losses;
  logic        mdio_level;

  clock_monitor #(
    .STABLE_CYCLES   (STABLE_CYCLES),
    .LOCK_CYCLES     (LOCK_CYCLES),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) monitor (
    .clock         (osc_clk),
    .reset         (osc_reset),
    .bunch_toggle  (bunch_divider[2]),
    .pll_locked    (bunch_locked),
    .soft_reset_tag(8'd0),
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
  logic offset_reset;
  logic cadence_reset;                        // transmit cadence, with the edge clocks

  reset_synchronizer left_reset_sync (.clock(left_sclk), .reset_in(bunch_reset), .reset_out(left_reset));
  reset_synchronizer right_reset_sync (.clock(right_sclk), .reset_in(bunch_reset), .reset_out(right_reset));
  reset_synchronizer processing_reset_sync (.clock(processing_clk), .reset_in(bunch_reset),
                                            .reset_out(processing_reset));
  reset_synchronizer offset_reset_sync (.clock(right_sclk), .reset_in(osc_reset), .reset_out(offset_reset));
  reset_synchronizer cadence_reset_sync (.clock(right_sclk), .reset_in(io_reset), .reset_out(cadence_reset));

  // EVENT GRID
  logic [5:0]  grid_cycle;
  logic [1:0][5:0] right_bank_cycle;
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

  logic [5:0]  left_grid_cycle;
  logic [1:0][5:0] left_bank_cycle;
  logic [1:0]  left_grid_bit;
  logic [7:0]  left_grid_index;

  logic [35:0] link_locked;
  logic [35:0] link_window_miss;
  logic [35:0] link_locked_right;
  logic [35:0] link_window_miss_right;
  logic [35:0] link_mask;
  logic [35:0] link_mask_right;

  logic [35:0]       header_strobe;
  logic [35:0][8:0]  header_position;
  logic [35:0][1:0]  header_skip;

  // left link levels and the host mask reach the grid through synchronizers
  sync_level #(.WIDTH(SIDE_LINKS)) left_locked_sync (
    .clock(right_sclk), .in(link_locked[SIDE_LINKS-1:0]), .out(link_locked_right[SIDE_LINKS-1:0]));
  sync_level #(.WIDTH(SIDE_LINKS)) left_window_sync (
    .clock(right_sclk), .in(link_window_miss[SIDE_LINKS-1:0]), .out(link_window_miss_right[SIDE_LINKS-1:0]));
  sync_level #(.WIDTH(36)) mask_sync (.clock(right_sclk), .in(link_mask), .out(link_mask_right));

  assign link_locked_right[35:SIDE_LINKS]      = link_locked[35:SIDE_LINKS];
  assign link_window_miss_right[35:SIDE_LINKS] = link_window_miss[35:SIDE_LINKS];

  event_grid #(
    .MARKER_CYCLE(MARKER_CYCLE)
  ) grid (
    .clock           (right_sclk),
    .reset           (right_reset),
    .offset_reset    (offset_reset),
    .header_strobe   (header_strobe[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .header_position (header_position[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .header_skip     (header_skip[REFERENCE_FIRST +: REFERENCE_LINKS]),
    .link_locked     (link_locked_right),
    .link_window_miss(link_window_miss_right),
    .link_mask       (link_mask_right),
    .offset_write    (1'b0),
    .offset_link     (4'd0),
    .offset_value    (10'd0),
    .offsets         (offsets),
    .grid_cycle      (grid_cycle),
    .bank_cycle      (right_bank_cycle),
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
    .bank_cycle    (left_bank_cycle),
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
  logic [35:0][15:0]       crc_failures;   // Gray code
  logic [35:0][15:0]       realignments;
  logic [35:0][15:0]       window_errors;
  logic [35:0]             delay_limit;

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
    // decision is then exact outside the 8-bit guard bands.
    link_receiver #(
      .WINDOW_EARLY(RIGHT ? -12 : -16)
    ) receiver (
      .clock          (sclk),
      .reset          (reset),
      .data           (data),
      .delay_load_n   (load_n),
      .delay_move     (move),
      .delay_direction(direction),
      .grid_cycle     (RIGHT ? right_bank_cycle[link >= 27] : left_bank_cycle[link >= 9]),
      .grid_bit       (RIGHT ? grid_bit : left_grid_bit),
      .grid_index     (RIGHT ? grid_index : left_grid_index),
      .realign        (1'b0),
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
      .crc_failures   (crc_failures[link]),
      .realignments   (realignments[link]),
      .window_errors  (window_errors[link])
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
  logic       host_write_refused;
  logic       run_bit;
  logic [23:0][9:0] spy_tower;                // spy buffer taps
  logic [4:0] spy_group;
  logic       spy_valid;
  logic [11:0] event_number;
  logic [9:0] seed_threshold;                 // parameters for host reads
  logic [9:0] ht_threshold;
  logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient;
  logic [SIDES-1:0][RINGS-1:0][15:0] calibration;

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
    .host_write_enable  (1'b0),
    .host_write_address (20'd0),
    .host_write_data    (32'd0),
    .host_write_refused (host_write_refused),
    .running            (run_bit),
    .spy_tower          (spy_tower),
    .spy_group          (spy_group),
    .spy_valid          (spy_valid),
    .event_number       (event_number),
    .seed_threshold     (seed_threshold),
    .ht_threshold       (ht_threshold),
    .pileup_coefficient (pileup_coefficient),
    .calibration        (calibration)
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
    .reset           (right_reset),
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

  // ETHERNET
  // The Ethernet unit is not built yet. The PHY sees an idle transmit
  // interface with a running clock, MDC low and MDIO released. The clock
  // monitor samples MDIO as a status level.
  logic ethernet_clk;
  logic ethernet_locked;
  logic ethernet_reset;

  ethernet_pll ethernet (
    .reference     (osc_clk),
    .ethernet_clock(ethernet_clk),
    .locked        (ethernet_locked)
  );

  reset_synchronizer ethernet_reset_sync (.clock(ethernet_clk), .reset_in(~ethernet_locked),
                                          .reset_out(ethernet_reset));

  ddr_out txc_launch (.clock(ethernet_clk), .reset(ethernet_reset), .data(2'b01), .pad(rgmii_txc));

  assign rgmii_txd    = '0;
  assign rgmii_tx_ctl = 1'b0;
  assign phy_mdc      = 1'b0;

  // MDIO output enable, low until the management master exists. It is kept,
  // because synthesis folds a constant release into no driver at all and
  // then turns the pin into an output.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic mdio_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) mdio_enable <= 1'b0;

  assign phy_mdio = mdio_enable ? 1'b0 : 1'bz;

  // Host status and counters are kept for the register bus.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_host;

  assign unused_host = ^{link_good, host_write_refused, run_bit, mdio_level, rgmii_rxc, rgmii_rxd, rgmii_rx_ctl, slot_id, bunch_present,
                               lock_present, running, clock_losses, acquired, provisional, acquisitions, offsets,
                               link_state, link_tap, link_skip, delay_limit, crc_failures, realignments, window_errors,
                               header_strobe[17:0], header_strobe[35:27], header_position[17:0],
                               header_position[35:27], header_skip[17:0], header_skip[35:27], spy_tower, spy_group,
                               spy_valid, event_number, seed_threshold, ht_threshold, pileup_coefficient,
                               calibration};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
