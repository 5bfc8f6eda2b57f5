// Core event pulses counted per ctrl cycle
module event_crossing #(
  parameter int LINES = 1
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  mid_edge,
  input  logic [LINES-1:0]      core_event,

  input  logic                  ctrl_clk,
  output logic [LINES-1:0][1:0] ctrl_count
);

  // Local copy of the mid edge phase. It alternates every cycle, so the
  // inverted input registered one cycle later has the same timing and a short
  // route. Kept apart, because synthesis merged the equal copies of several
  // units into one flop that then lay across the die from most of its loads.
  logic local_mid_edge;

  kept_register u_mid_edge (.clk(core_clk), .set(1'b0), .d(!mid_edge), .q(local_mid_edge));

  // First core cycle held, second added on the mid edge. The handoff changes
  // on mid edges only, its reset included, so the ctrl edge between two of
  // them takes it 8 ns after it changed and 8 ns before it changes again.
  logic [LINES-1:0]      held;
  logic [LINES-1:0][1:0] handoff;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      held <= '0;
    else if (!local_mid_edge)
      held <= core_event;
    if (local_mid_edge)
      for (int line = 0; line < LINES; line++)
        handoff[line] <= core_rst ? 2'd0 : 2'(held[line]) + 2'(core_event[line]);
  end

  always_ff @(posedge ctrl_clk)
    ctrl_count <= handoff;

endmodule
