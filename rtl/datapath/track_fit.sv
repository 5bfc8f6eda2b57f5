// Straight-line fit of z against arc length for the lane stream.
// The arc-length sums, the determinant D and the reciprocal read depend only
// on the hit mask, so they run while candidate selection is still busy. The
// chosen z values arrive POINT_DELAY cycles after the mask and meet the
// reciprocal at the final multiplies.
module track_fit
  import ztrig_pkg::*;
  import datapath_pkg::*;
#(
  parameter        TABLE_DIR = "rtl/tables",
  parameter int    POINT_DELAY = CANDIDATE_Z_LATENCY + SELECT_LATENCY
) (
  input  logic                         core_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t                        arc_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SUPERLAYERS-1:0]       mask,
  input  point_t [SUPERLAYERS-1:0]     chosen,
  output logic                         fit_valid,
  output logic signed [15:0]           z0,
  output logic signed [11:0]           cot_theta,

  input  logic                         ctrl_clk,
  input  table_port_t [19:0]           table_port,
  output logic [19:0][17:0]            table_read_data,
  output ecc_event_t                   ecc
);

  localparam int ARC_RAMS = LANES / 2 * SUPERLAYERS;
  localparam int RECIP_RAMS = LANES / 2;
  localparam int RECIP_STAGE = 8;
  localparam int RECIP_DATA_STAGE = RECIP_STAGE + 3;
  localparam int SHIFT_STAGE = POINT_DELAY + 8;

  // lane pipeline, stage 0 is the mask stage
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [8:0] index;
  } read_slot_t;

  read_slot_t [RECIP_DATA_STAGE:-ARC_LEAD+1] lane_delay;

  always_ff @(posedge core_clk) begin
    lane_delay[-ARC_LEAD+1].valid <= arc_slot.valid;
    lane_delay[-ARC_LEAD+1].lane <= arc_slot.lane;
    lane_delay[-ARC_LEAD+1].index <= arc_slot.omega[13:5];
    for (int stage = -ARC_LEAD + 2; stage <= RECIP_DATA_STAGE; stage++)
      lane_delay[stage] <= lane_delay[stage-1];
  end

  // Arc-length tables, index lane[1] * 4 + superlayer. Lanes 2p and 2p + 1
  // share an EBR, and so do the reciprocal tables of lanes 2p and 2p + 1.
  logic [11:0] arc_data [ARC_RAMS];
  logic        arc_corrected [ARC_RAMS];
  logic        arc_uncorrectable [ARC_RAMS];

  for (genvar ram = 0; ram < ARC_RAMS; ram++) begin : g_arc
    localparam int LOWER = ram + (ram / SUPERLAYERS) * SUPERLAYERS;
    localparam int UPPER = LOWER + SUPERLAYERS;

    logic [17:0] port_read_data;

    ecc_table_ram #(
      .DEPTH(512),
      .TABLES(2),
      .INIT_FILE($sformatf("%s/arc_sl%0d.hex", TABLE_DIR, ram % SUPERLAYERS)),
      .UPPER_INIT_FILE($sformatf("%s/arc_sl%0d.hex", TABLE_DIR, ram % SUPERLAYERS))
    ) u_table (
      .core_clk,
      .read_address({arc_slot.lane[0], arc_slot.omega[13:5]}),
      .read_data(arc_data[ram]),
      .read_corrected(arc_corrected[ram]),
      .read_uncorrectable(arc_uncorrectable[ram]),
      .ctrl_clk,
      .port_enable({table_port[UPPER].enable, table_port[LOWER].enable}),
      .port_write(table_port[LOWER].write),
      .port_address(table_port[LOWER].address[8:0]),
      .port_write_data(table_port[LOWER].write_data),
      .port_read_data
    );

    assign table_read_data[LOWER] = port_read_data;
    assign table_read_data[UPPER] = port_read_data;
  end

  // reciprocal tables
  logic [8:0]  recip_address;
  logic [11:0] recip_data [RECIP_RAMS];
  logic        recip_corrected [RECIP_RAMS];
  logic        recip_uncorrectable [RECIP_RAMS];

  for (genvar ram = 0; ram < RECIP_RAMS; ram++) begin : g_recip
    localparam int LOWER = LANES * SUPERLAYERS + 2 * ram;
    localparam int UPPER = LOWER + 1;

    logic [17:0] port_read_data;

    ecc_table_ram #(
      .DEPTH(512),
      .TABLES(2),
      .INIT_FILE({TABLE_DIR, "/recip.hex"}),
      .UPPER_INIT_FILE({TABLE_DIR, "/recip.hex"})
    ) u_table (
      .core_clk,
      .read_address({lane_delay[RECIP_STAGE].lane[0], recip_address}),
      .read_data(recip_data[ram]),
      .read_corrected(recip_corrected[ram]),
      .read_uncorrectable(recip_uncorrectable[ram]),
      .ctrl_clk,
      .port_enable({table_port[UPPER].enable, table_port[LOWER].enable}),
      .port_write(table_port[LOWER].write),
      .port_address(table_port[LOWER].address[8:0]),
      .port_write_data(table_port[LOWER].write_data),
      .port_read_data
    );

    assign table_read_data[LOWER] = port_read_data;
    assign table_read_data[UPPER] = port_read_data;
  end

  // ECC reports: the lane's flags are registered first, then the lowest RAM
  // wins within the arc tables, and the arc report wins over the reciprocal.
  logic [SUPERLAYERS-1:0] arc_corrected_1;
  logic [SUPERLAYERS-1:0] arc_uncorrectable_1;
  logic [1:0]             arc_lane_1;
  logic [8:0]             arc_index_1;
  logic                   recip_corrected_1;
  logic                   recip_uncorrectable_1;
  logic [1:0]             recip_lane_1;
  logic [8:0]             recip_address_1;

  logic [8:0] recip_address_delay [RECIP_STAGE+1:RECIP_DATA_STAGE];

  always_ff @(posedge core_clk) begin
    recip_address_delay[RECIP_STAGE+1] <= recip_address;
    for (int stage = RECIP_STAGE + 2; stage <= RECIP_DATA_STAGE; stage++)
      recip_address_delay[stage] <= recip_address_delay[stage-1];
  end

  always_ff @(posedge core_clk) begin
    read_slot_t arc_read;
    logic       recip_valid;
    logic [1:0] recip_lane;
    arc_read = lane_delay[0];
    recip_valid = lane_delay[RECIP_DATA_STAGE].valid;
    recip_lane = lane_delay[RECIP_DATA_STAGE].lane;
    for (int j = 0; j < SUPERLAYERS; j++) begin
      arc_corrected_1[j] <= arc_read.valid && arc_corrected[arc_read.lane[1] * SUPERLAYERS + j];
      arc_uncorrectable_1[j] <= arc_read.valid
                                && arc_uncorrectable[arc_read.lane[1] * SUPERLAYERS + j];
    end
    arc_lane_1 <= arc_read.lane;
    arc_index_1 <= arc_read.index;
    recip_corrected_1 <= recip_valid && recip_corrected[recip_lane[1]];
    recip_uncorrectable_1 <= recip_valid && recip_uncorrectable[recip_lane[1]];
    recip_lane_1 <= recip_lane;
    recip_address_1 <= recip_address_delay[RECIP_DATA_STAGE];
  end

  ecc_event_t arc_event_2;
  ecc_event_t recip_event_2;

  always_ff @(posedge core_clk) begin
    ecc_event_t merged;
    merged = '0;
    for (int j = SUPERLAYERS - 1; j >= 0; j--)
      merged = ecc_pick(ecc_event(arc_corrected_1[j], arc_uncorrectable_1[j],
                                  8'(ARC_TABLE_BASE) + {4'd0, arc_lane_1, 2'(j)},
                                  10'(arc_index_1)),
                        merged);
    arc_event_2 <= merged;
    recip_event_2 <= ecc_event(recip_corrected_1, recip_uncorrectable_1,
                               8'(RECIP_TABLE_BASE) + {6'd0, recip_lane_1},
                               10'(recip_address_1));
  end

  always_ff @(posedge core_clk)
    ecc <= ecc_pick(arc_event_2, recip_event_2);

  // arc lengths of the hit superlayers
  logic [9:0] arc_1 [SUPERLAYERS];
  logic [2:0] count_1;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++)
      arc_1[j] <= mask[j] ? arc_data[lane_delay[0].lane[1] * SUPERLAYERS + j][9:0] : 10'd0;
    count_1 <= 3'($countones(mask));
  end

  // squares and pair sums
  logic [19:0] square_2 [SUPERLAYERS];
  logic [10:0] arc_pair_2 [2];

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_square
    dsp_multiply #(
      .A_WIDTH(10),
      .B_WIDTH(10),
      .A_SIGNED(1'b0),
      .B_SIGNED(1'b0)
    ) u_multiply (
      .clk(core_clk),
      .a(arc_1[j]),
      .b(arc_1[j]),
      .product(square_2[j])
    );
  end

  always_ff @(posedge core_clk) begin
    arc_pair_2[0] <= 11'(arc_1[0]) + 11'(arc_1[1]);
    arc_pair_2[1] <= 11'(arc_1[2]) + 11'(arc_1[3]);
  end

  logic [11:0] sum_x_3;
  logic [20:0] square_pair_3 [2];

  always_ff @(posedge core_clk) begin
    sum_x_3 <= 12'(arc_pair_2[0]) + 12'(arc_pair_2[1]);
    square_pair_3[0] <= 21'(square_2[0]) + 21'(square_2[1]);
    square_pair_3[1] <= 21'(square_2[2]) + 21'(square_2[3]);
  end

  logic [21:0] sum_xx_4;
  logic [23:0] sum_x_squared_4;

  always_ff @(posedge core_clk)
    sum_xx_4 <= 22'(square_pair_3[0]) + 22'(square_pair_3[1]);

  dsp_multiply #(
    .A_WIDTH(12),
    .B_WIDTH(12),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_sum_x_squared (
    .clk(core_clk),
    .a(sum_x_3),
    .b(sum_x_3),
    .product(sum_x_squared_4)
  );

  // n * Sxx, n is at most four
  logic [2:0] count_delay [2:5];
  logic [24:0] count_xx_5;
  logic [23:0] sum_x_squared_5;

  always_ff @(posedge core_clk) begin
    count_delay[2] <= count_1;
    for (int stage = 3; stage <= 5; stage++)
      count_delay[stage] <= count_delay[stage-1];
  end

  always_ff @(posedge core_clk) begin
    case (count_delay[4])
      3'd0:    count_xx_5 <= '0;
      3'd1:    count_xx_5 <= 25'(sum_xx_4);
      3'd2:    count_xx_5 <= 25'(sum_xx_4) << 1;
      3'd3:    count_xx_5 <= (25'(sum_xx_4) << 1) + 25'(sum_xx_4);
      default: count_xx_5 <= 25'(sum_xx_4) << 2;
    endcase
    sum_x_squared_5 <= sum_x_squared_4;
  end

  // determinant, exponent and mantissa
  logic [25:0] determinant_6;
  logic [25:0] determinant_7;
  logic [4:0]  exponent_7;
  logic        solvable_7;
  logic [8:0]  mantissa_8;
  logic [4:0]  exponent_8;

  always_ff @(posedge core_clk)
    determinant_6 <= 26'(count_xx_5) - 26'(sum_x_squared_5);

  always_ff @(posedge core_clk) begin
    logic [4:0] leading;
    leading = '0;
    for (int position = 0; position < 26; position++)
      if (determinant_6[position])
        leading = 5'(position);
    determinant_7 <= determinant_6;
    exponent_7 <= leading;
    solvable_7 <= determinant_6 != '0;
  end

  always_ff @(posedge core_clk) begin
    mantissa_8 <= 9'({determinant_7, 9'd0} >> exponent_7);
    exponent_8 <= exponent_7;
  end

  assign recip_address = mantissa_8;

  // reciprocal, valid RECIP_DATA_STAGE after the mask
  logic [12:0] recip;

  always_comb
    recip = 13'(recip_data[lane_delay[RECIP_DATA_STAGE].lane[1]]) + 13'd2048;

  // geometry held until the points arrive
  localparam int POINT_STAGE = POINT_DELAY;

  logic [9:0]  arc_hold [SUPERLAYERS][2:POINT_STAGE];
  logic [11:0] sum_x_hold [4:POINT_STAGE+3];
  logic [21:0] sum_xx_hold [5:POINT_STAGE+3];
  logic [2:0]  count_hold [6:POINT_STAGE+3];

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++) begin
      arc_hold[j][2] <= arc_1[j];
      for (int stage = 3; stage <= POINT_STAGE; stage++)
        arc_hold[j][stage] <= arc_hold[j][stage-1];
    end
    sum_x_hold[4] <= sum_x_3;
    for (int stage = 5; stage <= POINT_STAGE + 3; stage++)
      sum_x_hold[stage] <= sum_x_hold[stage-1];
    sum_xx_hold[5] <= sum_xx_4;
    for (int stage = 6; stage <= POINT_STAGE + 3; stage++)
      sum_xx_hold[stage] <= sum_xx_hold[stage-1];
    count_hold[6] <= count_delay[5];
    for (int stage = 7; stage <= POINT_STAGE + 3; stage++)
      count_hold[stage] <= count_hold[stage-1];
  end

  // point sums, stage POINT_STAGE is the chosen input
  logic signed [25:0] product_p1 [SUPERLAYERS];
  logic signed [16:0] z_pair_p1 [2];

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_point_product
    dsp_multiply #(
      .A_WIDTH(10),
      .B_WIDTH(16),
      .A_SIGNED(1'b0),
      .B_SIGNED(1'b1)
    ) u_multiply (
      .clk(core_clk),
      .a(arc_hold[j][POINT_STAGE]),
      .b(chosen[j].z),
      .product(product_p1[j])
    );
  end

  always_ff @(posedge core_clk) begin
    z_pair_p1[0] <= 17'($signed(chosen[0].z)) + 17'($signed(chosen[1].z));
    z_pair_p1[1] <= 17'($signed(chosen[2].z)) + 17'($signed(chosen[3].z));
  end

  logic signed [17:0] sum_y_p2;
  logic signed [26:0] product_pair_p2 [2];

  always_ff @(posedge core_clk) begin
    sum_y_p2 <= 18'(z_pair_p1[0]) + 18'(z_pair_p1[1]);
    product_pair_p2[0] <= 27'(product_p1[0]) + 27'(product_p1[1]);
    product_pair_p2[1] <= 27'(product_p1[2]) + 27'(product_p1[3]);
  end

  logic signed [27:0] sum_xy_p3;
  logic signed [17:0] sum_y_p3;

  always_ff @(posedge core_clk) begin
    sum_xy_p3 <= 28'(product_pair_p2[0]) + 28'(product_pair_p2[1]);
    sum_y_p3 <= sum_y_p2;
  end

  // partial products, wide operands split at bit 17
  logic [21:0]        sum_xx_p3;
  logic [11:0]        sum_x_p3;
  logic [34:0]        xx_y_low_p4;
  logic [22:0]        xx_y_high_p4;
  logic [28:0]        x_xy_low_p4;
  logic [22:0]        x_xy_high_p4;
  logic [29:0]        x_y_p4;
  logic signed [29:0] count_xy_p4;

  assign sum_xx_p3 = sum_xx_hold[POINT_STAGE+3];
  assign sum_x_p3 = sum_x_hold[POINT_STAGE+3];

  dsp_multiply #(
    .A_WIDTH(17),
    .B_WIDTH(18),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1)
  ) u_xx_y_low (
    .clk(core_clk),
    .a(sum_xx_p3[16:0]),
    .b(sum_y_p3),
    .product(xx_y_low_p4)
  );

  dsp_multiply #(
    .A_WIDTH(5),
    .B_WIDTH(18),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1)
  ) u_xx_y_high (
    .clk(core_clk),
    .a(sum_xx_p3[21:17]),
    .b(sum_y_p3),
    .product(xx_y_high_p4)
  );

  dsp_multiply #(
    .A_WIDTH(12),
    .B_WIDTH(17),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_x_xy_low (
    .clk(core_clk),
    .a(sum_x_p3),
    .b(sum_xy_p3[16:0]),
    .product(x_xy_low_p4)
  );

  dsp_multiply #(
    .A_WIDTH(12),
    .B_WIDTH(11),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1)
  ) u_x_xy_high (
    .clk(core_clk),
    .a(sum_x_p3),
    .b(sum_xy_p3[27:17]),
    .product(x_xy_high_p4)
  );

  dsp_multiply #(
    .A_WIDTH(12),
    .B_WIDTH(18),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1)
  ) u_x_y (
    .clk(core_clk),
    .a(sum_x_p3),
    .b(sum_y_p3),
    .product(x_y_p4)
  );

  always_ff @(posedge core_clk) begin
    case (count_hold[POINT_STAGE+3])
      3'd0:    count_xy_p4 <= '0;
      3'd1:    count_xy_p4 <= 30'(sum_xy_p3);
      3'd2:    count_xy_p4 <= 30'(sum_xy_p3) <<< 1;
      3'd3:    count_xy_p4 <= (30'(sum_xy_p3) <<< 1) + 30'(sum_xy_p3);
      default: count_xy_p4 <= 30'(sum_xy_p3) <<< 2;
    endcase
  end

  logic signed [39:0] xx_y_p5;
  logic signed [39:0] x_xy_p5;
  logic signed [29:0] x_y_p5;
  logic signed [29:0] count_xy_p5;

  always_ff @(posedge core_clk) begin
    xx_y_p5 <= (40'($signed(xx_y_high_p4)) <<< 17) + 40'($signed(xx_y_low_p4));
    x_xy_p5 <= (40'($signed(x_xy_high_p4)) <<< 17) + 40'(x_xy_low_p4);
    x_y_p5 <= $signed(x_y_p4);
    count_xy_p5 <= count_xy_p4;
  end

  logic signed [41:0] numerator0_p6;
  logic signed [31:0] numerator1_p6;

  always_ff @(posedge core_clk) begin
    numerator0_p6 <= 42'(xx_y_p5) - 42'(x_xy_p5);
    numerator1_p6 <= 32'(count_xy_p5) - 32'(x_y_p5);
  end

  // reciprocal held from its read
  localparam int RECIP_HOLD = POINT_STAGE + 6 - RECIP_DATA_STAGE;

  logic [12:0] recip_hold [RECIP_HOLD];

  always_ff @(posedge core_clk) begin
    recip_hold[0] <= recip;
    for (int stage = 1; stage < RECIP_HOLD; stage++)
      recip_hold[stage] <= recip_hold[stage-1];
  end

  // numerator times reciprocal, split at bits 17 and 34
  logic [29:0] z_low_p7;
  logic [29:0] z_middle_p7;
  logic [20:0] z_high_p7;
  logic [29:0] cot_low_p7;
  logic [27:0] cot_high_p7;

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_z_low (
    .clk(core_clk), .a(numerator0_p6[16:0]), .b(recip_hold[RECIP_HOLD-1]), .product(z_low_p7));

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_z_middle (
    .clk(core_clk), .a(numerator0_p6[33:17]), .b(recip_hold[RECIP_HOLD-1]), .product(z_middle_p7));

  dsp_multiply #(.A_WIDTH(8), .B_WIDTH(13), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_z_high (
    .clk(core_clk), .a(numerator0_p6[41:34]), .b(recip_hold[RECIP_HOLD-1]), .product(z_high_p7));

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_cot_low (
    .clk(core_clk), .a(numerator1_p6[16:0]), .b(recip_hold[RECIP_HOLD-1]), .product(cot_low_p7));

  dsp_multiply #(.A_WIDTH(15), .B_WIDTH(13), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_cot_high (
    .clk(core_clk), .a(numerator1_p6[31:17]), .b(recip_hold[RECIP_HOLD-1]), .product(cot_high_p7));

  logic signed [54:0] z_product_p8;
  logic signed [44:0] cot_product_p8;

  always_ff @(posedge core_clk) begin
    z_product_p8 <= (55'($signed(z_high_p7)) <<< 34) + (55'(z_middle_p7) <<< 17) + 55'(z_low_p7);
    cot_product_p8 <= (45'($signed(cot_high_p7)) <<< 17) + 45'(cot_low_p7);
  end

  // exponent held to the shift
  logic [4:0] exponent_hold [9:SHIFT_STAGE];

  always_ff @(posedge core_clk) begin
    exponent_hold[9] <= exponent_8;
    for (int stage = 10; stage <= SHIFT_STAGE; stage++)
      exponent_hold[stage] <= exponent_hold[stage-1];
  end

  // scale in two steps, eights then ones
  logic signed [42:0] z_coarse_p9;
  logic signed [38:0] cot_coarse_p9;
  logic [2:0]         fine_p9;
  logic signed [42:0] z_shifted_p10;
  logic signed [38:0] cot_shifted_p10;

  always_ff @(posedge core_clk) begin
    logic [4:0] exponent;
    exponent = exponent_hold[SHIFT_STAGE];
    z_coarse_p9 <= 43'(z_product_p8 >>> (6'd12 + 6'({exponent[4:3], 3'd0})));
    cot_coarse_p9 <= 39'(cot_product_p8 >>> (6'd6 + 6'({exponent[4:3], 3'd0})));
    fine_p9 <= exponent[2:0];
  end

  always_ff @(posedge core_clk) begin
    z_shifted_p10 <= z_coarse_p9 >>> fine_p9;
    cot_shifted_p10 <= cot_coarse_p9 >>> fine_p9;
  end

  // A zero determinant (all arc lengths equal) counts as no fit.
  logic [2:0] count_out [POINT_STAGE+4:POINT_STAGE+10];
  logic       solvable_hold [8:POINT_STAGE+10];

  always_ff @(posedge core_clk) begin
    count_out[POINT_STAGE+4] <= count_hold[POINT_STAGE+3];
    for (int stage = POINT_STAGE + 5; stage <= POINT_STAGE + 10; stage++)
      count_out[stage] <= count_out[stage-1];
    solvable_hold[8] <= solvable_7;
    for (int stage = 9; stage <= POINT_STAGE + 10; stage++)
      solvable_hold[stage] <= solvable_hold[stage-1];
  end

  // saturate
  always_ff @(posedge core_clk) begin
    if (z_shifted_p10 > 43'sd32767)
      z0 <= 16'sh7fff;
    else if (z_shifted_p10 < -43'sd32768)
      z0 <= 16'sh8000;
    else
      z0 <= 16'(z_shifted_p10);
    if (cot_shifted_p10 > 39'sd2047)
      cot_theta <= 12'sh7ff;
    else if (cot_shifted_p10 < -39'sd2048)
      cot_theta <= 12'sh800;
    else
      cot_theta <= 12'(cot_shifted_p10);
    fit_valid <= count_out[POINT_STAGE+10] >= 3'd2 && solvable_hold[POINT_STAGE+10];
  end

endmodule
