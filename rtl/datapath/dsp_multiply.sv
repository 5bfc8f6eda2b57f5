// Multiply with the product register inside a MULT18X18D
module dsp_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  localparam int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] product
);

`ifdef SYNTHESIS
  // Yosys leaves MULT18X18D without registers, so we place the output
  // register by hand. Without it the block alone takes half the cycle.
  // The clock, enable and reset inputs 1 to 3 serve no register and are left open, because
  // nextpnr routes every tied input of a multiplier from one constant driver for the device.
  logic [17:0] a_wide;
  logic [17:0] b_wide;
  logic [35:0] p;

  assign a_wide = A_SIGNED ? 18'($signed(a)) : 18'(a);
  assign b_wide = B_SIGNED ? 18'($signed(b)) : 18'(b);
  assign product = p[P_WIDTH-1:0];

  MULT18X18D #(
    .REG_OUTPUT_CLK("CLK0"),
    .REG_OUTPUT_CE("CE0"),
    .REG_OUTPUT_RST("RST0"),
    .GSR("DISABLED"),
    .RESETMODE("SYNC")
  ) u_multiply (
      .A17(a_wide[17]), .A16(a_wide[16]), .A15(a_wide[15]), .A14(a_wide[14]), .A13(a_wide[13]), .A12(a_wide[12]),
      .A11(a_wide[11]), .A10(a_wide[10]), .A9(a_wide[9]), .A8(a_wide[8]), .A7(a_wide[7]), .A6(a_wide[6]),
      .A5(a_wide[5]), .A4(a_wide[4]), .A3(a_wide[3]), .A2(a_wide[2]), .A1(a_wide[1]), .A0(a_wide[0]),
      .B17(b_wide[17]), .B16(b_wide[16]), .B15(b_wide[15]), .B14(b_wide[14]), .B13(b_wide[13]), .B12(b_wide[12]),
      .B11(b_wide[11]), .B10(b_wide[10]), .B9(b_wide[9]), .B8(b_wide[8]), .B7(b_wide[7]), .B6(b_wide[6]),
      .B5(b_wide[5]), .B4(b_wide[4]), .B3(b_wide[3]), .B2(b_wide[2]), .B1(b_wide[1]), .B0(b_wide[0]),
      .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
      .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
      .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
      .SIGNEDA(A_SIGNED), .SIGNEDB(B_SIGNED), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
      .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
      .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
      .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
      .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]),
      .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
  );
`else
  always_ff @(posedge clk)
    if (A_SIGNED && B_SIGNED)
      product <= $signed(a) * $signed(b);
    else if (A_SIGNED)
      product <= $signed(a) * $signed({1'b0, b});
    else if (B_SIGNED)
      product <= $signed({1'b0, a}) * $signed(b);
    else
      product <= a * b;
`endif

endmodule
