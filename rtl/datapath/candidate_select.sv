// Candidate selection for one slot per cycle.
// A hit mask scores at most two contrasts, X over three superlayers with
// superlayer 0 first and Y over 1, 2 and 3, so we build the 8 values of each
// once, with the mask choosing X's inputs and weights. Fixing the two choices
// that the terms share leaves four groups whose best member is found with one
// compare per term, and the lowest {invalid, score, index} of the four groups
// is the lowest of all 16 combinations, tie rule included.
module candidate_select
  import ztrig_pkg::*;
  import datapath_pkg::*;
(
  input  logic                              core_clk,
  input  point_t [SUPERLAYERS-1:0][1:0]     point,
  output logic [SUPERLAYERS-1:0]            hit_mask,
  output point_t [SUPERLAYERS-1:0]          chosen
);

  localparam int GROUPS = 4;

  typedef logic signed [18:0] sum_t;
  typedef struct packed {
    logic        invalid;
    logic [18:0] score;
    logic [3:0]  index;
  } key_t;

  // six pairwise compares of four keys, then the one that is lower than the rest
  function automatic logic [5:0] compare_four(key_t first, key_t second, key_t third,
                                              key_t fourth);
    return {third <= fourth, second <= fourth, second <= third,
            first <= fourth, first <= third, first <= second};
  endfunction

  function automatic logic [3:0] winner(logic [5:0] lower);
    return {!lower[2] && !lower[4] && !lower[5],
            !lower[1] && !lower[3] && lower[5],
            !lower[0] && lower[3] && lower[4],
            lower[0] && lower[1] && lower[2]};
  endfunction

  function automatic sum_t z_of(logic signed [15:0] value);
    return sum_t'(value);
  endfunction

  // X is A = z0 - 2 z1 + z2 for masks 1111 and 0111, E = 2 z0 - 3 z1 + z3 for
  // 1011 and F = z0 - 3 z2 + 2 z3 for 1101, built as T - M with
  // T = x z0 + y zr and M = (x + y) zq. The raw found bits pick the inputs, so
  // other masks get some mix that is never scored.
  logic [SUPERLAYERS-1:0] mask;

  always_comb
    for (int j = 0; j < SUPERLAYERS; j++)
      mask[j] = point[j][0].found;

  // outer sums, triples and the Y pair sums
  logic [SUPERLAYERS-1:0] mask_1;
  logic [SUPERLAYERS-1:0] second_1;
  logic use_x_1;
  logic use_y_1;
  sum_t outer_1 [2][2];
  sum_t triple_1 [2][2];
  sum_t ends_1 [2][2];
  point_t [SUPERLAYERS-1:0][1:0] point_1;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++)
      second_1[j] <= point[j][1].found;
    for (int x = 0; x < 2; x++) begin
      sum_t first_term;
      first_term = mask[2] ? z_of(point[0][x].z) : z_of(point[0][x].z) <<< 1;
      for (int r = 0; r < 2; r++) begin
        sum_t last_term;
        if (!mask[2])
          last_term = z_of(point[3][r].z);
        else if (mask[1])
          last_term = z_of(point[2][r].z);
        else
          last_term = z_of(point[3][r].z) <<< 1;
        outer_1[x][r] <= first_term + last_term;
        ends_1[x][r] <= z_of(point[1][x].z) + z_of(point[3][r].z);
      end
      triple_1[0][x] <= (z_of(point[1][x].z) <<< 1) + z_of(point[1][x].z);
      triple_1[1][x] <= (z_of(point[2][x].z) <<< 1) + z_of(point[2][x].z);
    end
    mask_1 <= mask;
    use_x_1 <= mask == 4'b1111 || mask == 4'b0111 || mask == 4'b1011 || mask == 4'b1101;
    use_y_1 <= mask == 4'b1111 || mask == 4'b1110;
    point_1 <= point;
  end

  // contrasts, X[c0][cq][cr] and Y[c1][c2][c3]
  logic [SUPERLAYERS-1:0] mask_2;
  logic [SUPERLAYERS-1:0] second_2;
  logic use_x_2;
  logic use_y_2;
  sum_t contrast_x [2][2][2];
  sum_t contrast_y [2][2][2];
  point_t [SUPERLAYERS-1:0][1:0] point_2;

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 2; q++) begin
      sum_t middle;
      if (!mask_1[2])
        middle = triple_1[0][q];
      else if (mask_1[1])
        middle = z_of(point_1[1][q].z) <<< 1;
      else
        middle = triple_1[1][q];
      for (int x = 0; x < 2; x++)
        for (int r = 0; r < 2; r++)
          contrast_x[x][q][r] <= outer_1[x][r] - middle;
    end
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < 2; c++)
          contrast_y[a][b][c] <= ends_1[a][c] - (z_of(point_1[2][b].z) <<< 1);
    mask_2 <= mask_1;
    second_2 <= second_1;
    use_x_2 <= use_x_1;
    use_y_2 <= use_y_1;
    point_2 <= point_1;
  end

  // magnitudes
  logic [SUPERLAYERS-1:0] mask_3;
  logic [SUPERLAYERS-1:0] second_3;
  logic use_x_3;
  logic use_y_3;
  logic [17:0] size_x [2][2][2];
  logic [17:0] size_y [2][2][2];
  point_t [SUPERLAYERS-1:0][1:0] point_3;

  function automatic logic [17:0] magnitude(sum_t value);
    return value < 0 ? 18'(-value) : 18'(value);
  endfunction

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < 2; c++) begin
          size_x[a][b][c] <= magnitude(contrast_x[a][b][c]);
          size_y[a][b][c] <= magnitude(contrast_y[a][b][c]);
        end
    mask_3 <= mask_2;
    second_3 <= second_2;
    use_x_3 <= use_x_2;
    use_y_3 <= use_y_2;
    point_3 <= point_2;
  end

  // best c0 and c3 in each group, group g holding {cr, cq} for X and {c2, c1} for Y
  logic [SUPERLAYERS-1:0] mask_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUPERLAYERS-1:0] second_4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0] pick_x_4;
  logic [GROUPS-1:0] pick_y_4;
  logic [17:0] best_x_4 [GROUPS];
  logic [17:0] best_y_4 [GROUPS];
  point_t [SUPERLAYERS-1:0][1:0] point_4;

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic pick_x;
      logic pick_y;
      pick_x = use_x_3 && second_3[0] && size_x[1][g % 2][g / 2] < size_x[0][g % 2][g / 2];
      pick_y = use_y_3 && second_3[3] && size_y[g % 2][g / 2][1] < size_y[g % 2][g / 2][0];
      pick_x_4[g] <= pick_x;
      pick_y_4[g] <= pick_y;
      best_x_4[g] <= use_x_3 ? size_x[int'(pick_x)][g % 2][g / 2] : 18'd0;
      best_y_4[g] <= use_y_3 ? size_y[g % 2][g / 2][int'(pick_y)] : 18'd0;
    end
    mask_4 <= mask_3;
    second_4 <= second_3;
    point_4 <= point_3;
  end

  // group keys
  key_t [GROUPS-1:0] key_5;
  logic [SUPERLAYERS-1:0] mask_5;
  point_t [SUPERLAYERS-1:0][1:0] point_5;

  always_ff @(posedge core_clk) begin
    logic q_second;
    logic r_third;
    q_second = mask_4[2] && !mask_4[1];
    r_third = !mask_4[2] || !mask_4[1];
    for (int g = 0; g < GROUPS; g++) begin
      logic cq;
      logic cr;
      cq = g % 2 == 1;
      cr = g / 2 == 1;
      key_5[g].invalid <= (cq && !(q_second ? second_4[2] : second_4[1]))
                          || (cr && !(r_third ? second_4[3] : second_4[2]));
      key_5[g].score <= 19'(best_x_4[g]) + 19'(best_y_4[g]);
      key_5[g].index <= {r_third ? cr : pick_y_4[g],
                         q_second ? cq : !r_third && cr,
                         !q_second && cq,
                         pick_x_4[g]};
    end
    mask_5 <= mask_4;
    point_5 <= point_4;
  end

  // Minimum of the four groups. The winner is decoded beside the compares, so the last stage
  // starts from the one-hot winner and is only the index pick and the point select.
  logic [3:0] wins_6;
  logic [GROUPS-1:0][3:0] index_6;
  logic [SUPERLAYERS-1:0] mask_6;
  point_t [SUPERLAYERS-1:0][1:0] point_6;

  always_ff @(posedge core_clk) begin
    logic scored;
    scored = mask_5 == 4'b1111 || mask_5 == 4'b0111 || mask_5 == 4'b1110
             || mask_5 == 4'b1011 || mask_5 == 4'b1101;
    wins_6 <= winner(compare_four(key_5[0], key_5[1], key_5[2], key_5[3]));
    for (int g = 0; g < GROUPS; g++)
      index_6[g] <= scored ? key_5[g].index : 4'd0;
    mask_6 <= mask_5;
    point_6 <= point_5;
  end

  // chosen points, index 0 when fewer than three superlayers score
  logic [3:0] index;

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++)
      index = index | (wins_6[g] ? index_6[g] : 4'd0);
  end

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_chosen
    always_ff @(posedge core_clk)
      chosen[j] <= mask_6[j] ? point_6[j][index[j]] : '0;
  end

  always_ff @(posedge core_clk)
    hit_mask <= mask_6;

endmodule
