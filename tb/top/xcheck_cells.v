// Four-state models of the multiplier and the block RAM, which sim/primitives does not cover, for the
// Icarus run
`timescale 1ps/1ps

// 18 x 18 multiplier. Each register stage takes the clock, enable and reset named by its
// parameters, and the cascade and shift paths are not modelled.
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input  SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
  input  SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
  output SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
  output SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
  output ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
  output ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
  output ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
  output P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  // register stages
  wire [18:0] a_stage, b_stage;
  wire [17:0] c_stage;
  wire [37:0] product_stage, output_stage;

  xcheck_mult_register #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE), .RESET(REG_INPUTA_RST),
    .RESETMODE(RESETMODE)) a_register (clocks, enables, resets, {SIGNEDA, a}, a_stage);
  xcheck_mult_register #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE), .RESET(REG_INPUTB_RST),
    .RESETMODE(RESETMODE)) b_register (clocks, enables, resets, {SIGNEDB, b}, b_stage);
  xcheck_mult_register #(.WIDTH(18), .CLOCK(REG_INPUTC_CLK), .ENABLE(REG_INPUTC_CE), .RESET(REG_INPUTC_RST),
    .RESETMODE(RESETMODE)) c_register (clocks, enables, resets, c, c_stage);

  wire signed [18:0] a_value = {a_stage[18] & a_stage[17], a_stage[17:0]};
  wire signed [18:0] b_value = {b_stage[18] & b_stage[17], b_stage[17:0]};
  wire signed [37:0] product = a_value * b_value;

  xcheck_mult_register #(.WIDTH(38), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE),
    .RESET(REG_PIPELINE_RST), .RESETMODE(RESETMODE)) pipeline_register (clocks, enables, resets,
    {a_stage[18] | b_stage[18], product[36:0]}, product_stage);
  xcheck_mult_register #(.WIDTH(38), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE),
    .RESET(REG_OUTPUT_RST), .RESETMODE(RESETMODE)) output_register (clocks, enables, resets,
    product_stage, output_stage);

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage[35:0];
  assign SIGNEDP = output_stage[37];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
          ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
          ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
          ROC3, ROC2, ROC1, ROC0} = c_stage;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
          SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
          SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;
endmodule

module xcheck_mult_register #(
  parameter WIDTH = 18,
  parameter CLOCK = "NONE",
  parameter ENABLE = "CE0",
  parameter RESET = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  [3:0] clocks,
  input  [3:0] enables,
  input  [3:0] resets,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);
  localparam integer CLOCK_INDEX = CLOCK == "CLK0" ? 0 : CLOCK == "CLK1" ? 1 : CLOCK == "CLK2" ? 2 :
                                   CLOCK == "CLK3" ? 3 : -1;
  localparam integer ENABLE_INDEX = ENABLE == "CE1" ? 1 : ENABLE == "CE2" ? 2 : ENABLE == "CE3" ? 3 : 0;
  localparam integer RESET_INDEX = RESET == "RST1" ? 1 : RESET == "RST2" ? 2 : RESET == "RST3" ? 3 : 0;

  generate
    if (CLOCK_INDEX < 0) begin : bypass
      assign q = d;
    end else begin : stage
      reg [WIDTH-1:0] value;
      wire clock = clocks[CLOCK_INDEX];
      wire reset = resets[RESET_INDEX];
      if (RESETMODE == "ASYNC") begin : asynchronous
        always @(posedge clock or posedge reset)
          if (reset) value <= {WIDTH{1'b0}};
          else if (enables[ENABLE_INDEX]) value <= d;
      end else begin : synchronous
        always @(posedge clock)
          if (reset) value <= {WIDTH{1'b0}};
          else if (enables[ENABLE_INDEX]) value <= d;
      end
      assign q = value;
    end
  endgenerate
endmodule

// Block RAM in the one configuration the image uses: 1024 x 18 on both ports, port A writing
// with both byte enables (ADA0, ADA1) high, port B reading through its output register. The
// array starts at zero, as a configured EBR does. Any other configuration stops the run.
module DP16KD (
  input  CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";

  reg [17:0] memory [0:1023];
  reg [17:0] port_a_word = 18'd0;
  reg [17:0] port_b_latch = 18'd0;
  reg [17:0] port_b_word = 18'd0;
  wire [9:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire [9:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  integer word;

  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || REGMODE_A != "NOREG" || REGMODE_B != "OUTREG"
        || WRITEMODE_A != "NORMAL" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: configuration not modelled");
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = 18'd0;
  end

  always @(posedge CLKA)
    if (CEA && WEA) begin
      if (!(ADA0 === 1'b1 && ADA1 === 1'b1))
        $fatal(1, "DP16KD model: partial byte write not modelled");
      memory[address_a] <= data_a;
      port_a_word <= data_a;
    end

  always @(posedge CLKB) begin
    if (WEB === 1'b1 && CEB === 1'b1)
      $fatal(1, "DP16KD model: port B write not modelled");
    if (CEB)
      port_b_latch <= memory[address_b];
    if (OCEB)
      port_b_word <= port_b_latch;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a_word;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b_word;
endmodule
