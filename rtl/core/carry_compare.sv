// Unsigned comparisons on one ECP5 carry chain, without the cells that nextpnr adds to an inferred chain.
module carry_compare #(
  parameter int WIDTH = 10,
  parameter int COUNT = 1,
  parameter logic [COUNT-1:0] STRICT = '0           // bit k set: result[k] = first[k] > second[k]
) (
  input  logic [COUNT-1:0][WIDTH-1:0] first,
  input  logic [COUNT-1:0][WIDTH-1:0] second,
  output logic [COUNT-1:0] result                   // first[k] >= second[k], or > where STRICT[k]
);

  // nextpnr puts a feed-in carry cell before every chain whose carry input is
  // a net, a constant included, and a feed-out carry cell after every chain
  // whose carry output drives logic, so an inferred comparison of 10 bits
  // takes 14 logic cells. Here each bit is one half of a CCU2C, and a half
  // whose LUT4 gives 0 passes its LUT2 on as the carry and its carry input
  // on as its sum. Bit 0 of each comparison is such a half: its LUT2 starts
  // the comparison, and its sum is the result of the comparison before. The
  // chain's carry input is left open, and one more half gives the last
  // result, so COUNT comparisons take COUNT * WIDTH + 1 halves.
  //
  // A half computes S = LUT4 ^ CIN and COUT = LUT4 ? CIN : LUT2, with INIT
  // bit D C B A for the LUT4 and bit B A for the LUT2. C and D are tied
  // high, which nextpnr leaves open, so the LUT4 reads INIT bits 15 to 12.
  localparam int HALVES = COUNT * WIDTH + 1;
  localparam int CELLS = (HALVES + 1) / 2;

  if (WIDTH < 2) begin : narrow
    $error("carry_compare: WIDTH must be at least 2");
  end

  // Bits 1 and up: the LUT4 propagates while A equals B (1001), and the LUT2
  // generates A where they differ (1010). Bit 0: the LUT4 gives 0 and the
  // LUT2 gives A >= B (1011) or A > B (0010). The last half passes its carry
  // to its sum.
  function automatic logic [15:0] half_init(int half);
    if (half >= COUNT * WIDTH) return 16'h0000;
    if (half % WIDTH != 0) return 16'h900A;
    return STRICT[half / WIDTH] ? 16'h0002 : 16'h000B;
  endfunction

  logic [2*CELLS-1:0] a, b, sum;

  always_comb begin
    a = '0;
    b = '0;
    for (int index = 0; index < COUNT; index++) begin
      a[index * WIDTH +: WIDTH] = first[index];
      b[index * WIDTH +: WIDTH] = second[index];
    end
  end

  // The chain's carry input and last carry output are left open. yosys ties
  // the input to 0 and gives the output a net, and flow/open_carry.py opens
  // both again, so that nextpnr adds no feed-in or feed-out cell.
  logic [CELLS:0] carry;     // into each slice, and out of the last
  logic unused_carry;

  assign carry[0] = 1'bx;
  assign unused_carry = carry[CELLS];

  for (genvar slice = 0; slice < CELLS; slice++) begin : g_cell
    CCU2C #(
      .INIT0(half_init(2 * slice)), .INIT1(half_init(2 * slice + 1)), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[slice]),
      .A0(a[2 * slice]), .B0(b[2 * slice]), .C0(1'b1), .D0(1'b1),
      .A1(a[2 * slice + 1]), .B1(b[2 * slice + 1]), .C1(1'b1), .D1(1'b1),
      .S0(sum[2 * slice]), .S1(sum[2 * slice + 1]), .COUT(carry[slice + 1])
    );
  end

  for (genvar index = 0; index < COUNT; index++) begin : g_result
    assign result[index] = sum[(index + 1) * WIDTH];
  end

endmodule
