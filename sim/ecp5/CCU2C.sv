// Behavioural model of the ECP5 CCU2C carry cell for simulation only.

/* verilator lint_off WIDTHEXPAND */
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input CIN,
    input A0, B0, C0, D0,
    input A1, B1, C1, D1,
    output S0, S1,
    output COUT
);

    // Each half has a LUT4 on D C B A and a LUT2 on B A, the low four bits of
    // the same INIT (Lattice FPGA Libraries Reference Guide, CCU2C). The LUT4
    // selects between the carry in and the LUT2 as the carry out, and its
    // output xor the carry in is the sum. INJECT1 set to YES takes the carry
    // in out of the sum and the LUT2 out of the carry.
    wire lut4_0 = INIT0[{D0, C0, B0, A0}];
    wire lut2_0 = INIT0[{2'b00, B0, A0}];
    wire lut4_1 = INIT1[{D1, C1, B1, A1}];
    wire lut2_1 = INIT1[{2'b00, B1, A1}];
    wire inject_0 = INJECT1_0 == "YES";
    wire inject_1 = INJECT1_1 == "YES";
    wire carry_0 = lut4_0 ? CIN : (!inject_0 && lut2_0);

    assign S0 = lut4_0 ^ (!inject_0 && CIN);
    assign S1 = lut4_1 ^ (!inject_1 && carry_0);
    assign COUT = lut4_1 ? carry_0 : (!inject_1 && lut2_1);

endmodule
/* verilator lint_on WIDTHEXPAND */
