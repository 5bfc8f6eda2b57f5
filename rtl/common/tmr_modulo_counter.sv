// Triplicated modulo counter with load, each copy counting on from the vote
module tmr_modulo_counter #(
  parameter int WIDTH = 4,
  parameter int MODULUS = 10,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  output logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] copy [3]
);

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("modulo"), .MODULUS(MODULUS)) u_copy (
      .clk, .rst, .write_enable(load), .write_data(load_value),
      .copy_a(copy[0]), .copy_b(copy[1]), .copy_c(copy[2]), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(value));

endmodule
