// Core event pulses counted per ctrl cycle
module event_crossing #(
  parameter int LINES = 1
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  ctrl_edge,
  input  logic [LINES-1:0]      core_event,

  input  logic                  ctrl_clk,
  output logic [LINES-1:0][1:0] ctrl_count
);

  // Local copy of the ctrl phase. It alternates every cycle, so the inverted
  // input registered one cycle later has the same timing and a short route.
  // Kept apart, because synthesis merged the equal copies of several units
  // into one flop that then lay across the die from most of its loads.
  logic shared_edge;

  kept_register u_shared_edge (.clk(core_clk), .set(1'b0), .d(!ctrl_edge), .q(shared_edge));

  // first core cycle held, second added on the shared edge
  logic [LINES-1:0]      held;
  logic [LINES-1:0][1:0] handoff;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held <= '0;
      handoff <= '0;
    end else if (shared_edge) begin
      for (int line = 0; line < LINES; line++)
        handoff[line] <= 2'(held[line]) + 2'(core_event[line]);
      held <= '0;
    end else begin
      held <= core_event;
    end
  end

  // handoff is stable for a whole ctrl cycle
  always_ff @(posedge ctrl_clk)
    ctrl_count <= handoff;

endmodule
