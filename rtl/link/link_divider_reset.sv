// Reset that ends two edges after a divided clock starts, for ring pointers only
module link_divider_reset (
  input  logic clk,
  input  logic divider_reset,
  output logic rst
);

  // The set is level-sensitive in the device, but a simulator only sees its rising edge, and the
  // divider reset is already high at power-up. The initial value keeps both in step.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [1:0] chain = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge divider_reset)
    if (divider_reset)
      chain <= 2'b11;
    else
      chain <= {chain[0], 1'b0};

  assign rst = chain[1];

endmodule
