// A register that synthesis keeps apart from equal ones, so each copy of a wide fan-out can be
// placed beside its own users
(* keep_hierarchy *)
module kept_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INITIAL = '0,
  parameter bit ASYNC_SET = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  (* keep *) output logic [WIDTH-1:0] q
);

  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] value = INITIAL;
  /* verilator lint_on PROCASSINIT */

  if (ASYNC_SET) begin : g_set
    always_ff @(posedge clk or posedge set)
      if (set)
        value <= '1;
      else
        value <= d;
  end else begin : g_plain
    always_ff @(posedge clk)
      value <= d;
  end

  assign q = value;

endmodule
