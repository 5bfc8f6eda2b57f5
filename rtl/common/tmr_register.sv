// Triplicated register, each copy votes its own feedback
module tmr_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] voted,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("hold")) u_copy (
      .clk, .rst, .write_enable, .write_data,
      .copy_a(copy[0]), .copy_b(copy[1]), .copy_c(copy[2]), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

  assign mismatch = (copy[0] != copy[1]) || (copy[1] != copy[2]);

endmodule
