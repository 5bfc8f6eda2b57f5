// Registered copy of a triplicated modulo count, one count ahead. It votes the three copies
// itself, so that each user has its vote beside it instead of sharing one far away, and it is
// a module of its own so that synthesis keeps one copy per user instead of merging them.
(* keep_hierarchy *)
module tmr_modulo_ahead #(
  parameter int WIDTH = 4,
  parameter int MODULUS = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] counts [3],
  output logic [WIDTH-1:0] ahead
);

  logic [WIDTH-1:0] count;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(counts[0]), .b(counts[1]), .c(counts[2]), .y(count));

  always_ff @(posedge clk)
    if (rst)
      ahead <= '0;
    else
      ahead <= (count >= WIDTH'(MODULUS - 1)) ? '0 : count + 1'b1;

endmodule
