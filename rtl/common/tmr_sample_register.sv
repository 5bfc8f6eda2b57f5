// Triplicated register loaded on a sample strobe, for values taken from another clock
module tmr_sample_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sample,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] voted
);

  // Each copy holds its own value between samples instead of taking the vote back, so that the
  // sample strobe stays on the flop enable and the value from the other clock reaches only the
  // data pin. An upset is overwritten at the next sample.
  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("sample")) u_copy (
      .clk, .rst, .write_enable(sample), .write_data,
      .copy_a('0), .copy_b('0), .copy_c('0), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

endmodule
