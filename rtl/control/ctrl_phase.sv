// ctrl_clk phase as seen from core_clk.
// A ctrl_clk toggle is sampled on the falling edge of core_clk, 4 ns from
// either ctrl edge, so the sample never races the toggle. mid_edge is high in
// the core cycle that starts on a ctrl edge and ends on the core edge between
// two ctrl edges (the mid edge), on which every value crosses between the two
// clocks with 8 ns on either side.
module ctrl_phase (
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic core_clk,
  output logic mid_edge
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

  // The falling sample sees the toggle of the last ctrl edge, so the rising
  // copy changes on mid edges only. It differs from the one before in the
  // core cycle that ends on a ctrl edge, and mid_edge is registered from it.
  logic falling_sample;
  logic sampled;
  logic previous;

  always_ff @(negedge core_clk)
    falling_sample <= toggle;

  always_ff @(posedge core_clk) begin
    sampled <= falling_sample;
    previous <= sampled;
    mid_edge <= sampled != previous;
  end

endmodule
