// Processing-domain datapath from the deskew read-out to the output frames.
module salado_core import salado_pkg::*; (
  input  logic clock,
  input  logic reset,
  input  logic event_start,
  input  logic [7:0] expected_index,
  output logic deskew_read_enable,
  output logic [4:0] deskew_read_address,
  input  logic [COLUMNS-1:0][35:0] deskew_read_data,
  output logic [COLUMNS-1:0] link_good,
  output logic frame_ready,
  output logic [2:0][FRAME_WORDS-1:0][WORD_WIDTH-1:0] frame_word,
  output logic [COLUMNS-1:0] link_mask,
  input  logic host_write_enable,                      // register bus slave, writes only
  input  logic [19:0] host_write_address,
  input  logic [31:0] host_write_data,
  output logic host_write_refused,                     // one cycle after a refused write
  input  logic host_read_enable,                       // register bus slave, table addresses only
  input  logic [14:0] host_read_address,
  output logic host_read_done,                         // one cycle, with host_read_data
  output logic [31:0] host_read_data,
  output logic running,
  output logic [STREAMS-1:0][TOWER_WIDTH-1:0] spy_tower,  // energy sums' tower streams, one group a cycle
  output logic [3:0] spy_group,
  output logic spy_valid,
  output logic [11:0] event_number,                    // s = 7
  output logic [9:0] seed_threshold,                   // parameters for host reads
  output logic [9:0] ht_threshold,
  output logic [SIDES-1:0][RINGS-1:0][15:0] pileup_coefficient,
  output logic [SIDES-1:0][RINGS-1:0][15:0] calibration,
  output logic [COLUMNS-1:0] disagreement_toggle      // one change per disagreement, for the Ethernet domain
);

  // HOST WRITES
  // Tables and parameters take writes only while the run bit is clear. The
  // decode is registered once here, and each table unit registers the write
  // again in its own stages. The table bases 0x1000, 0x1200 and 0x4000 have
  // no bits in the entry field, so each table takes the low address bits.
  logic        run_bit;
  logic        table_write;
  logic        parameter_write;
  logic        cosine_write;
  logic        sine_write;
  logic        rank_write;
  logic [13:0] write_address;
  logic [31:0] write_data;

  // The run bit is kept through bunch-domain resets, so only the
  // configuration sets it. The strobes start low as the configuration
  // leaves every flip-flop, so no table sees a write before the first edge.
  initial begin
    run_bit            = 1'b1;
    parameter_write    = 1'b0;
    cosine_write       = 1'b0;
    sine_write         = 1'b0;
    rank_write         = 1'b0;
    host_write_refused = 1'b0;
  end

  always_ff @(posedge clock) begin
    parameter_write    <= 1'b0;
    cosine_write       <= 1'b0;
    sine_write         <= 1'b0;
    rank_write         <= 1'b0;
    host_write_refused <= 1'b0;
    write_address      <= host_write_address[13:0];
    write_data         <= host_write_data;
    if (host_write_enable && !reset) begin
      if (host_write_address == 20'h00010) begin
        run_bit <= host_write_data[0];
      end else if (run_bit && table_write) begin
        host_write_refused <= 1'b1;
      end else begin
        parameter_write <= host_write_address >= 20'h00011 && host_write_address <= 20'h0003B;
        cosine_write    <= host_write_address >= 20'h01000 && host_write_address <= 20'h011AF;
        sine_write      <= host_write_address >= 20'h01200 && host_write_address <= 20'h013AF;
        rank_write      <= host_write_address >= 20'h04000 && host_write_address <= 20'h06FFF;
      end
    end
  end

  assign table_write = host_write_address >= 20'h00011 && host_write_address <= 20'h06FFF;
  assign running = run_bit;

  // HOST READS
  // Only table addresses come with host_read_enable, so bit 14 marks the rank
  // tables and bit 9 the sine. Each unit answers once the datapath leaves its
  // read port free.
  logic        coefficient_read;
  logic        rank_read;
  logic [13:0] read_address;
  logic        coefficient_read_done;
  logic [17:0] coefficient_read_data;
  logic        rank_read_done;
  logic [RANK_WIDTH-1:0] rank_read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      coefficient_read <= 1'b0;
      rank_read        <= 1'b0;
      host_read_done   <= 1'b0;
    end else begin
      coefficient_read <= host_read_enable && !host_read_address[14];
      rank_read        <= host_read_enable && host_read_address[14];
      host_read_done   <= coefficient_read_done || rank_read_done;
    end
    read_address   <= host_read_address[13:0];
    host_read_data <= coefficient_read_done ? 32'(coefficient_read_data) : 32'(rank_read_data);
  end

  // PARAMETERS
  parameter_registers parameters (
    .clock,
    .reset,
    .write_enable      (parameter_write),
    .write_address     (write_address[7:0]),
    .write_data        (write_data),
    .seed_threshold,
    .ht_threshold,
    .pileup_coefficient,
    .calibration,
    .link_mask
  );

  // TOWER STORE
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower_stream;
  logic [SIDES-1:0][RINGS-1:0][COLUMNS-1:0][TOWER_WIDTH-1:0] corrected_tower;
  logic        tower_clamped;
  logic        number_disagreement;
  logic        no_majority;
  logic [5:0]  zeroed_count;
  logic [COLUMNS-1:0] link_disagreement;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected_ready;     // schedule marker, kept for probes
  /* verilator lint_on UNUSEDSIGNAL */

  tower_store store (
    .clock,
    .reset,
    .event_start,
    .expected_index,
    .deskew_read_enable,
    .deskew_read_address,
    .deskew_read_data,
    .link_mask,
    .pileup_coefficient,
    .tower_stream,
    .corrected_tower,
    .event_number,
    .tower_clamped,
    .number_disagreement,
    .no_majority,
    .zeroed_count,
    .link_good,
    .link_disagreement,
    .corrected_ready
  );

  // DISAGREEMENT COUNTERS
  disagreement_counters counters (
    .clock,
    .reset,
    .event_start,
    .link_disagreement,
    .disagreement_toggle
  );

  // SEED LANES
  logic [COLUMNS-1:0][TOWER_WIDTH-1:0]             lane_tower;
  logic [SIDES-1:0]                                tower_first;
  logic [SIDES-1:0]                                seed_strobe;
  logic [SIDES-1:0][2:0]                           seed_ring;
  logic [SIDES-1:0][COLUMNS-1:0]                   seed_valid;
  logic [SIDES-1:0][COLUMNS-1:0][SUM_WIDTH-1:0]    window_sum;

  seed_lanes lanes (
    .clock,
    .reset,
    .event_start,
    .corrected_tower,
    .seed_threshold,
    .lane_tower,
    .tower_first,
    .seed_strobe,
    .seed_ring,
    .seed_valid,
    .window_sum
  );

  // SORT AND OVERLAP, ONE PER SIDE
  logic [SIDES-1:0][JETS-1:0]                          jet_valid;
  logic [SIDES-1:0][JETS-1:0][SUM_WIDTH-1:0]           jet_sum;
  logic [SIDES-1:0][JETS-1:0][5:0]                     jet_column;
  logic [SIDES-1:0][JETS-1:0][2:0]                     jet_ring;
  logic [SIDES-1:0]                                    seed_overflow;
  logic [SIDES-1:0]                                    jets_ready;
  logic [SIDES-1:0][SENT_JETS-1:0]                     final_valid;
  logic [SIDES-1:0][SENT_JETS-1:0][JET_ET_WIDTH-1:0]   final_et;
  logic [SIDES-1:0][SENT_JETS-1:0][POSITION_WIDTH-1:0] final_position;
  logic [SIDES-1:0][JETS-1:0]                          calibrated_valid;
  logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0]        calibrated_et;
  logic [SIDES-1:0]                                    jet_clamped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SIDES-1:0]                                    final_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    // The minus side's sorter has six cycles to spare before JETS_READY and
    // takes one of them for a register at its inputs.
    seed_sorter #(.FIRST_RING(SEED_FIRST_RING + side * SEED_SIDE_OFFSET), .INPUT_STAGE(side == 0 ? 1 : 0)) sorter (
      .clock,
      .reset,
      .event_start,
      .seed_strobe  (seed_strobe[side]),
      .seed_ring    (seed_ring[side]),
      .seed_valid   (seed_valid[side]),
      .window_sum   (window_sum[side]),
      .jet_valid    (jet_valid[side]),
      .jet_sum      (jet_sum[side]),
      .jet_column   (jet_column[side]),
      .jet_ring     (jet_ring[side]),
      .seed_overflow(seed_overflow[side]),
      .jets_ready   (jets_ready[side])
    );

    overlap_unit overlap (
      .clock,
      .reset,
      .event_start,
      .lane_tower,
      .tower_first     (tower_first[side]),
      .jets_ready      (jets_ready[side]),
      .jet_valid       (jet_valid[side]),
      .jet_sum         (jet_sum[side]),
      .jet_column      (jet_column[side]),
      .jet_ring        (jet_ring[side]),
      .calibration     (calibration[side]),
      .final_valid     (final_valid[side]),
      .final_et        (final_et[side]),
      .final_position  (final_position[side]),
      .calibrated_valid(calibrated_valid[side]),
      .calibrated_et   (calibrated_et[side]),
      .jet_clamped     (jet_clamped[side]),
      .final_ready     (final_ready[side])
    );
  end

  // ENERGY SUMS
  logic [18:0]        et;
  logic signed [23:0] ex;
  logic signed [23:0] ey;
  logic [23:0]        met;
  logic [11:0]        met_phi;
  logic [14:0]        ht;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               sums_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  energy_sums sums (
    .clock,
    .reset,
    .event_start,
    .tower_stream,
    .calibrated_valid,
    .calibrated_et,
    .ht_threshold,
    .coefficient_write_enable   (cosine_write || sine_write),
    .coefficient_write_component(sine_write),
    .coefficient_write_address  (write_address[8:0]),
    .coefficient_write_data     (write_data[17:0]),
    .coefficient_read_enable    (coefficient_read),
    .coefficient_read_component (read_address[9]),
    .coefficient_read_address   (read_address[8:0]),
    .coefficient_read_done,
    .coefficient_read_data,
    .et,
    .ex,
    .ey,
    .met,
    .met_phi,
    .ht,
    .sums_ready,
    .spy_tower,
    .spy_group,
    .spy_valid
  );

  // FRAMER
  output_framer framer (
    .clock,
    .reset,
    .event_start,
    .final_valid,
    .final_et,
    .final_position,
    .jet_clamped,
    .seed_overflow,
    .event_number,
    .tower_clamped,
    .number_disagreement,
    .no_majority,
    .zeroed_count,
    .et,
    .ex,
    .ey,
    .met,
    .met_phi,
    .ht,
    .rank_write_enable  (rank_write),
    .rank_write_address (write_address),
    .rank_write_data    (write_data[RANK_WIDTH-1:0]),
    .rank_read_enable   (rank_read),
    .rank_read_address  (read_address[13:0]),
    .rank_read_done,
    .rank_read_data,
    .frame_word,
    .frame_ready
  );

endmodule
