// Monitoring histograms of z0 and event time over many frames, and of z0 per bunch.
// Every frame_result adds its z0 and track-time bins to two EBR histograms
// while accumulation is enabled, and its z0 to the coarse bins of its bunch
// slot, which the slot ring gives by frame number. A clear is a four-phase
// handshake with the ctrl side, in which the core stops taking frames, lets
// the pipelines drain and writes zero to every word, with its state
// triplicated on core_clk. Host reads are a second four-phase handshake.
module monitor_histograms
  import ztrig_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              mid_edge,
  input  logic              ctrl_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_result_t     frame_result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              enable,
  input  logic              clear_request,
  output logic              clear_done,
  output logic              frame_taken,
  output ecc_event_t [11:0] ecc_events,

  // core frame timing for the bunch slots
  input  logic              frame_start,
  input  logic [3:0]        frame_number,
  input  logic              timing_locked,
  input  logic              revolution_marker,
  output logic              revolution_synced,
  output logic [7:0]        revolution_length,
  output logic [23:0]       bunch_counters,

  input  logic              host_request,
  input  logic              host_select_time,
  input  logic              host_select_bunch,
  input  logic [10:0]       host_address,
  output logic              host_done,
  output logic [23:0]       host_count,
  output logic              host_corrected,
  output logic              host_uncorrectable,

  // the register file's own host read, for the EBR read ports on ctrl_clk
  input  logic              ctrl_host_request,
  input  logic              ctrl_host_select_time,
  input  logic              ctrl_host_select_bunch,
  input  logic [10:0]       ctrl_host_address
);

  localparam logic [7:0] Z_RAM_BASE = 8'd80;
  localparam logic [7:0] TIME_RAM_BASE = 8'd82;
  localparam logic [7:0] BUNCH_RAM_BASE = 8'd84;

  // entries of the frame
  logic [LANES-1:0]      z_valid;
  logic [LANES-1:0][5:0] z_bin;
  logic [LANES-1:0]      time_valid;
  logic [LANES-1:0][5:0] time_bin;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      logic track;
      track = frame_result.lane[a].track_valid && !frame_result.unusable[axial_link_bit(a)];
      z_valid[a] = track && frame_result.lane[a].fit_valid
                   && frame_result.lane[a].z0[15:11] inside {5'b00000, 5'b11111};
      z_bin[a] = frame_result.lane[a].z0[11:6] ^ 6'b100000;
      time_valid[a] = track;
      time_bin[a] = frame_result.lane[a].time_ns[8:3];
    end
  end

  // clear handshake state
  typedef struct packed {
    logic        clearing;
    logic        done;
    logic [10:0] address;
  } clear_state_t;

  clear_state_t state;
  clear_state_t state_next;
  logic         z_idle;
  logic         time_idle;
  logic         idle;

  // Idle is registered. It stays true once reached, because nothing new
  // starts while the clear state holds the histograms.
  always_ff @(posedge core_clk)
    idle <= z_idle && time_idle && state.clearing;

  always_comb begin
    state_next = state;
    if (state.done) begin
      if (!clear_request)
        state_next.done = 1'b0;
    end else if (state.clearing) begin
      if (idle) begin
        state_next.address = state.address + 11'd1;
        if (state.address == 11'd2047) begin
          state_next.clearing = 1'b0;
          state_next.done = 1'b1;
        end
      end
    end else if (clear_request) begin
      state_next.clearing = 1'b1;
      state_next.address = '0;
    end
  end

  tmr_load_register #(
    .WIDTH($bits(clear_state_t))
  ) u_clear_state (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(state_next),
    .voted(state)
  );

  assign clear_done = state.done;

  // The zero writes reach the ports from registers loaded with the next
  // state, which keeps the voters off the port address path. The state
  // itself still steps on the voted copies and the registered idle.
  logic        port_clear_write;
  logic [10:0] port_clear_address;

  always_ff @(posedge core_clk) begin
    port_clear_write <= !core_rst && !state_next.done && state_next.clearing
                        && z_idle && time_idle && state.clearing;
    port_clear_address <= state_next.address;
  end

  // Frames are taken only outside a clear. The permission is registered to
  // keep the voted clear state off the frame path, so a frame can still be
  // taken in the first cycle of a clear, before the pipeline drains.
  logic take;
  logic accepting;

  always_ff @(posedge core_clk)
    accepting <= !core_rst && enable && !clear_request && !state.clearing && !state.done;

  assign take = frame_result.valid && accepting;

  always_ff @(posedge core_clk)
    frame_taken <= take && !core_rst;

  // bunch slots, the counters cleared in the first cycle of a clear
  logic [7:0] frame_code;
  logic       no_slot_event;
  logic       counter_clear;

  always_ff @(posedge core_clk) begin
    no_slot_event <= !core_rst && take && frame_code[7];
    counter_clear <= !core_rst && state_next.clearing && !state.clearing;
  end

  bunch_slot u_slots (
    .core_clk,
    .core_rst,
    .frame_start,
    .frame_number,
    .timing_locked,
    .marker(revolution_marker),
    .counter_clear,
    .no_slot_event,
    .read_frame(frame_result.frame[3:0]),
    .read_code(frame_code),
    .synced(revolution_synced),
    .length(revolution_length),
    .counters(bunch_counters)
  );

  // histograms
  logic             z_done;
  logic             z_load;
  logic [1:0][17:0] z_word;
  logic             time_done;
  logic             time_load;
  logic [1:0][17:0] time_word;

  histogram_rmw #(
    .RAM_BASE(Z_RAM_BASE),
    .BUNCH(1'b1),
    .BUNCH_RAM_BASE(BUNCH_RAM_BASE)
  ) u_z (
    .core_clk,
    .core_rst,
    .mid_edge,
    .ctrl_clk,
    .frame_take(take),
    .lane_valid(z_valid),
    .lane_bin(z_bin),
    .frame_code,
    .clear_hold(state.clearing),
    .clear_write(port_clear_write),
    .clear_address(port_clear_address),
    .idle(z_idle),
    .host_request(host_request && (host_select_bunch || !host_select_time)),
    .host_select_bunch,
    .host_address,
    .host_done(z_done),
    .host_load(z_load),
    .ctrl_host_word(z_word),
    .ctrl_host_request(ctrl_host_request && (ctrl_host_select_bunch || !ctrl_host_select_time)),
    .ctrl_host_select_bunch,
    .ctrl_host_address,
    .ecc_events(ecc_events[3:0]),
    .bunch_events(ecc_events[11:8])
  );

  histogram_rmw #(
    .RAM_BASE(TIME_RAM_BASE)
  ) u_time (
    .core_clk,
    .core_rst,
    .mid_edge,
    .ctrl_clk,
    .frame_take(take),
    .lane_valid(time_valid),
    .lane_bin(time_bin),
    .frame_code(8'h80),
    .clear_hold(state.clearing),
    .clear_write(port_clear_write),
    .clear_address(port_clear_address),
    .idle(time_idle),
    .host_request(host_request && host_select_time && !host_select_bunch),
    .host_select_bunch(1'b0),
    .host_address,
    .host_done(time_done),
    .host_load(time_load),
    .ctrl_host_word(time_word),
    .ctrl_host_request(ctrl_host_request && ctrl_host_select_time && !ctrl_host_select_bunch),
    .ctrl_host_select_bunch(1'b0),
    .ctrl_host_address,
    .ecc_events(ecc_events[7:4]),
    .bunch_events()
  );

  // One decoder for the host reads of all three histograms. Only the EBR
  // that was read has a word on its port B output, the others hold zero.
  secded_result_t [1:0] host_decoded;

  always_ff @(posedge ctrl_clk)
    for (int word = 0; word < 2; word++) begin
      logic [17:0] joined;
      joined = z_word[word] | time_word[word];
      host_decoded[word] <= secded_correct(joined, joined[17:12] ^ secded_check(joined[11:0]));
    end

  always_ff @(posedge core_clk)
    if (z_load || time_load) begin
      host_count <= {host_decoded[1].data, host_decoded[0].data};
      host_corrected <= host_decoded[0].corrected || host_decoded[1].corrected;
      host_uncorrectable <= host_decoded[0].uncorrectable || host_decoded[1].uncorrectable;
    end

  // the selects are held by the register file for the access
  assign host_done = host_select_time && !host_select_bunch ? time_done : z_done;

endmodule
