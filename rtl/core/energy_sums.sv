// Et, Ex, Ey, missing Et and Ht of one event.
module energy_sums import salado_pkg::*; #(
  parameter COSINE_FILE = "rtl/tables/cosine.mem",
  parameter SINE_FILE = "rtl/tables/sine.mem"
) (
  input  logic clock, reset, event_start,
  input  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower_stream,
  input  logic [SIDES-1:0][JETS-1:0] calibrated_valid,
  input  logic [SIDES-1:0][JETS-1:0][JET_ET_WIDTH-1:0] calibrated_et,
  input  logic [9:0] ht_threshold,
  input  logic coefficient_write_enable,
  input  logic coefficient_write_component,
  input  logic [8:0] coefficient_write_address,
  input  logic [17:0] coefficient_write_data,
  input  logic coefficient_read_enable,            // host read, one cycle
  input  logic coefficient_read_component,
  input  logic [8:0] coefficient_read_address,
  output logic coefficient_read_done,              // one cycle, with coefficient_read_data
  output logic [17:0] coefficient_read_data,
  output logic [18:0] et,
  output logic signed [23:0] ex, ey,
  output logic [23:0] met,
  output logic [11:0] met_phi,
  output logic [14:0] ht,
  output logic sums_ready,
  output logic [STREAMS-1:0][TOWER_WIDTH-1:0] spy_tower,  // tower streams of one group, for the spy buffer
  output logic [3:0] spy_group,
  output logic spy_valid
);

  localparam int LANES = STREAMS / 2;                 // two streams per coefficient word
  localparam int GROUPS = STREAM_GROUPS;
  localparam int PRODUCT_WIDTH = TOWER_WIDTH + 18;    // signed, |tower * coefficient| < 2^27
  localparam int GROUP_SUM_WIDTH = PRODUCT_WIDTH + $clog2(STREAMS);
  localparam int ACCUMULATOR_WIDTH = 37;              // 432 products
  localparam int TOWER_SUM_WIDTH = TOWER_WIDTH + $clog2(STREAMS);
  localparam logic [7:0] TREE_REGISTERS = 8'b0011_1110;
  localparam int TREE_LATENCY = $countones(TREE_REGISTERS);
  localparam int CORDIC_LATENCY = 11;

  // The last group leaves the accumulators in cycle STREAM_FIRST + GROUPS + 2 + TREE_LATENCY,
  // and the CORDIC result must then be ready before the outputs load at SUMS_READY - 1.
  if (STREAM_FIRST + GROUPS + 2 + TREE_LATENCY + CORDIC_LATENCY > SUMS_READY - 1) begin : late
    $error("energy_sums: pipeline does not fit the schedule");
  end

  // SCHEDULE
  logic [SUMS_READY-1:1] step;                         // step[k] is high in cycle s = k

  // Kept, because the other units' schedule registers are identical and synthesis
  // would merge them into one register whose loads span the die.
  (* keep *) always_ff @(posedge clock)
    if (reset) step <= '0;
    else step <= {step[SUMS_READY-2:1], event_start};

  // The coefficients are read a cycle ahead of the towers' register.
  logic read_active, group_active, next_active;
  logic [3:0] read_group, group, next_group;

  // The reset is left out of next_active, which also feeds the coefficient
  // RAMs' write hold, so that the reset net does not reach the hold register
  // of all 36 RAMs. A write held in a reset only waits one more cycle.
  always_comb
    if (step[STREAM_FIRST-2]) begin
      next_active = 1'b1;
      next_group = '0;
    end else if (read_active && read_group != 4'(GROUPS - 1)) begin
      next_active = 1'b1;
      next_group = read_group + 4'd1;
    end else begin
      next_active = 1'b0;
      next_group = '0;
    end

  always_ff @(posedge clock) begin
    read_active <= !reset && next_active;
    read_group <= next_group;
  end

  always_ff @(posedge clock)
    if (reset) begin
      group_active <= 1'b0;
      group <= '0;
    end else begin
      group_active <= read_active;
      group <= read_group;
    end

  // COEFFICIENTS
  logic [STREAMS-1:0][17:0] cosine, sine;

  energy_coefficients #(.COSINE_FILE(COSINE_FILE), .SINE_FILE(SINE_FILE), .LANES(LANES), .GROUPS(GROUPS))
    coefficients (
      .clock, .reset,
      .write_enable(coefficient_write_enable),
      .write_component(coefficient_write_component),
      .write_address(coefficient_write_address),
      .write_data(coefficient_write_data),
      .read_enable(read_active),
      .read_group,
      .next_read_enable(next_active),
      .next_read_group(next_group),
      .cosine, .sine,
      .host_read_enable(coefficient_read_enable),
      .host_read_component(coefficient_read_component),
      .host_read_address(coefficient_read_address),
      .host_read_done(coefficient_read_done),
      .host_read_data(coefficient_read_data)
    );

  // TOWERS
  // Group tags are {last, valid}. The multipliers take their own copy of the
  // streams, because a register shared with the tower tree was placed far from
  // the multiplier rows. Both copies are kept, or synthesis merges them.
  logic [STREAMS-1:0][TOWER_WIDTH-1:0] tower, multiplier_tower;
  logic [1:0] tower_tag;
  logic [3:0] tower_group;

  (* keep *) always_ff @(posedge clock) tower <= tower_stream;
  (* keep *) always_ff @(posedge clock) multiplier_tower <= tower_stream;

  always_ff @(posedge clock) begin
    tower_tag <= reset ? 2'b00 : {group == 4'(GROUPS - 1), group_active};
    tower_group <= group;
  end

  // MULTIPLIERS
  logic [STREAMS-1:0][PRODUCT_WIDTH-1:0] cosine_product, sine_product;
  logic [1:0] product_tag;

  always_ff @(posedge clock) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      cosine_product[stream] <= PRODUCT_WIDTH'($signed({1'b0, multiplier_tower[stream]}) * $signed(cosine[stream]));
      sine_product[stream] <= PRODUCT_WIDTH'($signed({1'b0, multiplier_tower[stream]}) * $signed(sine[stream]));
    end
    product_tag <= reset ? 2'b00 : tower_tag;
  end

  // GROUP SUMS
  logic [GROUP_SUM_WIDTH-1:0] cosine_group_sum, sine_group_sum;
  logic [TOWER_SUM_WIDTH-1:0] tower_group_sum;
  logic [TREE_LATENCY:0][1:0] product_tag_delay, tower_tag_delay;
  logic [1:0] product_sum_tag, tower_sum_tag;

  energy_adder_tree #(.INPUTS(STREAMS), .WIDTH(PRODUCT_WIDTH), .SIGNED(1'b1), .REGISTERED(TREE_REGISTERS))
    cosine_tree (.clock, .addend(cosine_product), .sum(cosine_group_sum));

  energy_adder_tree #(.INPUTS(STREAMS), .WIDTH(PRODUCT_WIDTH), .SIGNED(1'b1), .REGISTERED(TREE_REGISTERS))
    sine_tree (.clock, .addend(sine_product), .sum(sine_group_sum));

  energy_adder_tree #(.INPUTS(STREAMS), .WIDTH(TOWER_WIDTH), .SIGNED(1'b0), .REGISTERED(TREE_REGISTERS))
    tower_tree (.clock, .addend(tower), .sum(tower_group_sum));

  assign product_tag_delay[0] = product_tag;
  assign tower_tag_delay[0] = tower_tag;

  always_ff @(posedge clock)
    if (reset) begin
      product_tag_delay[TREE_LATENCY:1] <= '0;
      tower_tag_delay[TREE_LATENCY:1] <= '0;
    end else begin
      product_tag_delay[TREE_LATENCY:1] <= product_tag_delay[TREE_LATENCY-1:0];
      tower_tag_delay[TREE_LATENCY:1] <= tower_tag_delay[TREE_LATENCY-1:0];
    end

  assign product_sum_tag = product_tag_delay[TREE_LATENCY];
  assign tower_sum_tag = tower_tag_delay[TREE_LATENCY];

  // ACCUMULATORS
  logic signed [ACCUMULATOR_WIDTH-1:0] cosine_total, sine_total, cosine_next, sine_next;
  logic [18:0] tower_total, tower_next;
  logic [18:0] et_sum;
  logic signed [22:0] ex_sum, ey_sum;
  logic sums_done;

  // The totals restart from zero after the last group and during a reset, which the
  // registers do by their synchronous clear instead of a gate in front of each adder.
  assign cosine_next = cosine_total + ACCUMULATOR_WIDTH'($signed(cosine_group_sum));
  assign sine_next = sine_total + ACCUMULATOR_WIDTH'($signed(sine_group_sum));
  assign tower_next = tower_total + 19'(tower_group_sum);

  always_ff @(posedge clock) begin
    if (reset || (product_sum_tag[0] && product_sum_tag[1])) begin
      cosine_total <= '0;
      sine_total <= '0;
    end else if (product_sum_tag[0]) begin
      cosine_total <= cosine_next;
      sine_total <= sine_next;
    end
    if (product_sum_tag[0] && product_sum_tag[1]) begin
      ex_sum <= cosine_next[ACCUMULATOR_WIDTH-1:14];
      ey_sum <= sine_next[ACCUMULATOR_WIDTH-1:14];
    end
    sums_done <= !reset && product_sum_tag[0] && product_sum_tag[1];
    if (reset || (tower_sum_tag[0] && tower_sum_tag[1])) tower_total <= '0;
    else if (tower_sum_tag[0]) tower_total <= tower_next;
    if (tower_sum_tag[0] && tower_sum_tag[1]) et_sum <= tower_next;
  end

  // MISSING ET
  logic [23:0] met_value;
  logic [11:0] met_phi_value;

  met_cordic cordic (
    .clock, .reset, .start(sums_done), .ex(24'(ex_sum)), .ey(24'(ey_sum)), .met(met_value), .met_phi(met_phi_value)
  );

  // HT
  // Gating and the first two levels take cycle FINAL_READY, the last three the next cycle.
  logic [SIDES*JETS-1:0][JET_ET_WIDTH-1:0] ht_addend;
  logic [14:0] ht_value;

  always_comb
    for (int side = 0; side < SIDES; side++)
      for (int jet = 0; jet < JETS; jet++)
        ht_addend[side*JETS + jet] = calibrated_valid[side][jet] && calibrated_et[side][jet] >= ht_threshold
                                     ? calibrated_et[side][jet] : '0;

  energy_adder_tree #(.INPUTS(SIDES * JETS), .WIDTH(JET_ET_WIDTH), .SIGNED(1'b0), .REGISTERED(8'b0000_0100))
    ht_tree (.clock, .addend(ht_addend), .sum(ht_value));

  // OUTPUTS
  always_ff @(posedge clock)
    if (reset) begin
      et <= '0;
      ex <= '0;
      ey <= '0;
      met <= '0;
      met_phi <= '0;
      ht <= '0;
      sums_ready <= 1'b0;
    end else begin
      if (step[SUMS_READY-1]) begin
        et <= et_sum;
        ex <= 24'(ex_sum);
        ey <= 24'(ey_sum);
        met <= met_value;
        met_phi <= met_phi_value;
        ht <= ht_value;
      end
      sums_ready <= step[SUMS_READY-1];
    end

  // SPY BUFFER TAP
  assign spy_tower = tower;
  assign spy_group = tower_group;
  assign spy_valid = tower_tag[0];

endmodule
