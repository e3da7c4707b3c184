// Missing Et magnitude and direction by a vectoring CORDIC, folded to two passes.
module met_cordic (
  input  logic clock, reset,
  input  logic start,                                 // ex and ey valid, at most once in 8 cycles
  input  logic signed [23:0] ex, ey,
  output logic [23:0] met,                            // valid 11 cycles after start, then held
  output logic [11:0] met_phi
);

  localparam int STEPS = 16;
  localparam int STEPS_PER_STAGE = 2;
  localparam int STAGES = STEPS / 2 / STEPS_PER_STAGE;
  localparam int STRIDE = STAGES * STEPS_PER_STAGE;   // steps from the first pass to the second
  localparam logic [15:0] ANGLE [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };
  localparam logic [14:0] GAIN = 15'd19898;           // 2^15 / 1.64676

  typedef struct packed {
    logic [26:0] x, y;
    logic [15:0] z;
  } vector_t;

  // The carry-in rides in an extra low bit, so one adder serves both directions.
  function automatic logic [26:0] add_or_subtract(logic [26:0] a, logic [26:0] b, logic subtract);
    return 27'(({a, 1'b1} + {b ^ {27{subtract}}, subtract}) >> 1);
  endfunction

  function automatic logic [15:0] turn(logic [15:0] z, logic [15:0] angle, logic subtract);
    return 16'(({z, 1'b1} + {angle ^ {16{subtract}}, subtract}) >> 1);
  endfunction

  function automatic logic [26:0] shift(logic [26:0] value, int step, logic second);
    return second ? 27'($signed(value) >>> (step + STRIDE)) : 27'($signed(value) >>> step);
  endfunction

  function automatic vector_t rotate(vector_t v, logic [26:0] x_shifted, y_shifted, logic [15:0] angle);
    logic negative;
    vector_t result;
    negative = v.y[26];
    result.x = add_or_subtract(v.x, y_shifted, negative);
    result.y = add_or_subtract(v.y, x_shifted, !negative);
    result.z = turn(v.z, angle, negative);
    return result;
  endfunction

  // START
  // The missing Et vector is (-ex, -ey). Its left half-plane is folded onto the right by
  // a half-turn, so ex > 0 starts from (ex, ey) at angle 32768.
  vector_t [STAGES:0] vector;
  logic [STAGES:0] valid;
  logic [STAGES:1] second;                            // vector holds the second pass

  always_ff @(posedge clock)
    if (ex > 0) vector[0] <= '{x: 27'(ex), y: 27'(ey), z: 16'd32768};
    else vector[0] <= '{x: -27'(ex), y: -27'(ey), z: 16'd0};

  // ROTATIONS
  // Two passes through four stages make every shift a choice of two, which shares one LUT
  // with the direction in front of each adder. With four passes the two chained rotations
  // of a stage had five LUT levels and missed 107 MHz out of context. The loop-back select
  // is taken from the stage before the last, a cycle early, so that a register drives the
  // first stage's muxes directly.
  logic loop_back, last_pass;

  always_ff @(posedge clock)
    if (reset) loop_back <= 1'b0;
    else loop_back <= valid[STAGES-1] && !second[STAGES-1];

  assign last_pass = valid[STAGES] && second[STAGES];

  always_ff @(posedge clock) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      vector_t value;
      logic [26:0] x_shifted, y_shifted;
      logic current;
      int step;

      step = stage * STEPS_PER_STAGE;
      current = stage > 0 ? second[stage] : loop_back;
      value = stage > 0 ? vector[stage] : loop_back ? vector[STAGES] : vector[0];
      if (stage > 0) begin
        x_shifted = shift(value.x, step, current);
        y_shifted = shift(value.y, step, current);
      end else begin
        x_shifted = loop_back ? 27'($signed(vector[STAGES].x) >>> (step + STRIDE))
                              : 27'($signed(vector[0].x) >>> step);
        y_shifted = loop_back ? 27'($signed(vector[STAGES].y) >>> (step + STRIDE))
                              : 27'($signed(vector[0].y) >>> step);
      end
      value = rotate(value, x_shifted, y_shifted, ANGLE[step + (current ? STRIDE : 0)]);

      for (step = stage * STEPS_PER_STAGE + 1; step < (stage + 1) * STEPS_PER_STAGE; step++)
        value = rotate(value, shift(value.x, step, current), shift(value.y, step, current),
                       ANGLE[step + (current ? STRIDE : 0)]);
      vector[stage+1] <= value;
      second[stage+1] <= current;
    end

    if (reset) valid <= '0;
    else begin
      valid[0] <= start;
      valid[1] <= valid[0] || loop_back;
      for (int stage = 1; stage < STAGES; stage++) valid[stage+1] <= valid[stage];
    end
  end

  // GAIN
  // x is never negative after the fold and stays below 2^25 for 24-bit inputs. The product
  // is split at bit 18 to fit two multipliers, and the halves are added a cycle later.
  logic [32:0] low_product;
  logic [21:0] high_product;
  logic [11:0] direction;
  logic product_valid;

  always_ff @(posedge clock) begin
    if (last_pass) begin
      low_product <= 33'(vector[STAGES].x[17:0]) * 33'(GAIN);
      high_product <= 22'(vector[STAGES].x[24:18]) * 22'(GAIN);
      direction <= vector[STAGES].z[15:4];
    end
    if (product_valid) begin
      met <= 24'(({8'b0, high_product, 18'b0} + {15'b0, low_product}) >> 15);
      met_phi <= direction;
    end
    product_valid <= !reset && last_pass;
  end

endmodule
