// ctrl_clk phase as seen from core_clk
module ctrl_phase (
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic core_clk,
  output logic ctrl_edge
);

  // ctrl toggle, triplicated so that one upset cannot invert the phase for good
  logic toggle;

  tmr_load_register #(
    .WIDTH(1)
  ) u_toggle (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(~toggle),
    .voted(toggle)
  );

  // The toggle is sampled on every core edge. It changes just after a shared
  // edge, so the first core sample differs from the second one in the core
  // cycle that ends on the next shared edge. ctrl_edge is registered from the
  // cycle before, where the two samples disagree in the opposite way.
  logic sampled;
  logic previous;

  always_ff @(posedge core_clk) begin
    sampled <= toggle;
    previous <= sampled;
    ctrl_edge <= sampled == previous;
  end

endmodule
