// Domain reset from the clock unit's reset and a host soft reset in ctrl_clk
module domain_reset_bridge #(
  parameter logic INITIAL = 1'b1,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              clock_reset,
  input  logic              soft_reset,
  output logic              reset,
  output logic [COPIES-1:0] copies
);

  (* async_reg = "true" *) logic [1:0] soft_sync = {2{INITIAL}};

  always_ff @(posedge clk)
    soft_sync <= {soft_sync[0], soft_reset};

  // The clock unit's reset sets the output at once, so a domain whose clock has stopped is reset
  // too. It ends on an edge of clk, so the output is still released on the edge after that, as
  // before. A simulator only sees the rising edge of the set, and the clock unit's reset is high
  // from time zero, so the initial value stands in for the level.
  /* verilator lint_off PROCASSINIT */
  logic held = INITIAL;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge clock_reset)
    if (clock_reset)
      held <= 1'b1;
    else
      held <= soft_sync[1];

  assign reset = held;

  // Copies of the output for users far apart, each set and loaded exactly as the output, so
  // they never differ from it
  for (genvar c = 0; c < COPIES; c++) begin : g_duplicate
    kept_register #(.INITIAL(INITIAL), .ASYNC_SET(1'b1)) u_register (
      .clk,
      .set(clock_reset),
      .d(soft_sync[1]),
      .q(copies[c])
    );
  end

endmodule
