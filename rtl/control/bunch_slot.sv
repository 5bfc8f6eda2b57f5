// Bunch slot of each core frame, counted from the revolution marker of the timing link.
// At every frame timing the slot count steps once and restarts on a marker. The slot state and
// the three event counters are triplicated. Each frame's slot code {no_slot, slot} goes into a
// ring of 16 entries at the low bits of its frame number, where the monitoring histograms find
// it again when the frame's result arrives some frames later.
module bunch_slot (
  input  logic        core_clk,
  input  logic        core_rst,

  // phase 0 cycle of a core frame, with the frame's number and timing block
  input  logic        frame_start,
  input  logic [3:0]  frame_number,
  input  logic        timing_locked,
  input  logic        marker,

  input  logic        counter_clear,
  input  logic        no_slot_event,

  input  logic [3:0]  read_frame,
  output logic [7:0]  read_code,

  output logic        synced,
  output logic [7:0]  length,
  output logic [23:0] counters
);

  typedef struct packed {
    logic       synced;
    logic       wrapped;
    logic       suspect;
    logic [7:0] position;
    logic [7:0] length;
  } slot_state_t;

  slot_state_t state;
  slot_state_t state_next;
  logic        missing_marker;
  logic        other_length;

  // The wrap compare and the measured length are formed a cycle ahead from the voted state,
  // because the two adders and the compare in front of the state and the counters did not meet
  // core_clk in one cycle. The state only changes on frame starts, which are ten cycles apart
  // while the frame phase runs on.
  logic       expected;
  logic [7:0] measured;
  logic [8:0] ahead_next;

  always_comb begin
    logic [8:0] following;
    logic [8:0] across;

    following = {1'b0, state.position} + 9'd1;
    across = following + (state.wrapped ? {1'b0, state.length} : 9'd0);
    ahead_next = {state.length != 8'd0 && following == {1'b0, state.length},
                  across[8] ? 8'd255 : across[7:0]};
  end

  tmr_load_register #(
    .WIDTH(9)
  ) u_ahead (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(ahead_next),
    .voted({expected, measured})
  );

  // slot step
  always_comb begin
    logic [8:0] following;
    logic [7:0] stepped;

    following = {1'b0, state.position} + 9'd1;
    stepped = following[8] ? 8'd255 : following[7:0];

    state_next = state;
    missing_marker = 1'b0;
    other_length = 1'b0;
    if (frame_start) begin
      if (!timing_locked) begin
        state_next.synced = 1'b0;
        state_next.wrapped = 1'b0;
        state_next.suspect = 1'b0;
      end else if (marker) begin
        state_next.synced = 1'b1;
        state_next.position = 8'd0;
        state_next.wrapped = 1'b0;
        if (state.synced && expected) begin
          // Two markers in a row after wraps without one: the length is a part of the
          // revolution, so it is measured again at the next marker.
          state_next.suspect = state.wrapped && !state.suspect;
          if (state.wrapped && state.suspect)
            state_next.length = 8'd0;
        end else if (state.synced) begin
          state_next.length = measured;
          state_next.suspect = 1'b0;
          other_length = state.length != 8'd0;
        end else begin
          state_next.suspect = 1'b0;
        end
      end else if (state.synced) begin
        state_next.position = expected ? 8'd0 : stepped;
        state_next.wrapped = state.wrapped || expected;
        missing_marker = expected;
      end
    end
  end

  tmr_load_register #(
    .WIDTH($bits(slot_state_t))
  ) u_state (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(state_next),
    .voted(state)
  );

  assign synced = state.synced;
  assign length = state.length;

  // counters: no slot, missing marker, other length
  // The marker events are counted a cycle late, for the same reason as the compare above.
  logic [1:0]      marker_events;
  logic [2:0]      step;
  logic [23:0]     counters_next;

  tmr_load_register #(
    .WIDTH(2)
  ) u_marker_events (
    .clk(core_clk),
    .rst(core_rst),
    .write_data({other_length, missing_marker}),
    .voted(marker_events)
  );

  assign step = {marker_events, no_slot_event};

  // A clear in the cycle of an event leaves that event counted.
  always_comb
    for (int counter = 0; counter < 3; counter++) begin
      logic [8:0] sum;
      sum = {1'b0, counters[8 * counter +: 8]} + 9'(step[counter]);
      counters_next[8 * counter +: 8] = counter_clear ? 8'(step[counter]) : sum[7:0] | {8{sum[8]}};
    end

  tmr_load_register #(
    .WIDTH(24)
  ) u_counters (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(counters_next),
    .voted(counters)
  );

`ifndef SYNTHESIS
  // The compare formed a cycle ahead is only right if the state did not change in the cycle
  // before a frame start.
  logic previous_start;

  always_ff @(posedge core_clk) begin
    previous_start <= frame_start && !core_rst;
    if (!core_rst && frame_start && previous_start && state.synced)
      $error("bunch_slot: frame starts in neighbouring cycles");
  end
`endif

  // slot ring, flip-flops
  logic [15:0][7:0] ring;

  always_ff @(posedge core_clk)
    if (core_rst)
      ring <= {16{8'h80}};
    else if (frame_start)
      ring[frame_number] <= {!state_next.synced || state_next.position[7], state_next.position[6:0]};

  assign read_code = ring[read_frame];

endmodule
