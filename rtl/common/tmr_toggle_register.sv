// Triplicated register written by toggles, each copy loading the vote XOR the toggle
module tmr_toggle_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] voted
);

  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("toggle")) u_copy (
      .clk, .rst, .write_enable(1'b0), .write_data(toggle),
      .copy_a(copy[0]), .copy_b(copy[1]), .copy_c(copy[2]), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

endmodule
