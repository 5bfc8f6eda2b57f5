// Triplicated register loaded on every cycle, the hold folded into its next value
module tmr_load_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] voted
);

  // A hold is written into write_data from the voted value, so each copy
  // has no feedback mux of its own. A constant write enable of tmr_register
  // does not reach into its kept copies, which then cost two LUTs a bit.
  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("load")) u_copy (
      .clk, .rst, .write_enable(1'b1), .write_data,
      .copy_a('0), .copy_b('0), .copy_c('0), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

endmodule
