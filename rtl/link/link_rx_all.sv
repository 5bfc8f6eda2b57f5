// All thirteen link receivers with their deskew slots and the core frame timing. Each link
// monitors its frames on its own sclk and writes one slot per frame, and one training engine
// per side trains the links that are not locked, one at a time. The timing link's frame
// marker reaches core_clk through a fixed-latency ring and sets the triplicated frame phase
// and number. At the alignment point every link's slot of one frame is read and the frame
// leaves as one aligned_frame_t, with the links that were masked, late or unlocked marked.
module link_rx_all
  import ztrig_pkg::*;
  import link_pkg::*;
#(
  // frames from the timing link's lock to the store of the links locked by then
  parameter int STORE_DEADLINE = 175_000
) (
  input  logic                  timing_rx,
  input  logic [7:0]            axial_rx,
  input  logic [23:0]           stereo_rx,

  input  logic                  edge_left_bank6,
  input  logic                  edge_left_bank7,
  input  logic                  sclk_left,
  input  logic                  sclk_left_rst,
  input  logic                  edge_right,
  input  logic                  sclk_right,
  input  logic                  sclk_right_rst,
  input  logic [12:0]           link_rst,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  left_divider_reset,
  input  logic                  left_bridge_set,
  input  logic                  config_rst,
  input  logic                  ctrl_clk,
  input  logic                  ctrl_rst,
  // core cycle that ends between two ctrl edges, from the register file
  input  logic                  core_mid_edge,

  // registers, ctrl_clk
  input  logic [12:0]           link_enable,
  input  logic [12:0]           retrain_request,
  input  logic [4:0]            frames_per_tap,
  input  logic [3:0]            tap_step,
  input  logic [6:0]            alignment_point,
  input  logic                  phase_store,

  // status, ctrl_clk
  output logic [12:0]           locked,
  output logic [32:0][6:0]      pair_tap,
  output logic [32:0][5:0]      pair_offset,
  output logic [12:0]           header_error,
  output logic [12:0]           crc_error,
  output logic [12:0][5:0]      arrival_phase,
  output logic [12:0][5:0]      stored_phase,
  output logic                  latency_unverified_status,

  // core_clk
  output aligned_frame_t        aligned,
  output ecc_event_t            ecc_event,
  output logic                  accept_valid,
  output logic [11:0]           accept_frame,
  output logic [3:0]            frame_phase,
  output logic [19:0]           frame_number,
  output logic                  frame_start,
  output logic                  revolution_marker,
  output logic                  timing_locked,
  output logic                  frame_timing,
  output logic [5:0]            timing_lead,
  output logic                  latency_unverified
);

  localparam int LINKS = ALL_LINKS;

  function automatic int pairs_of(int link);
    return (link < 8) ? STEREO_PAIRS : (link < 12) ? AXIAL_PAIRS : 1;
  endfunction

  function automatic bit on_right(int link);
    return link >= 4 && link < 8;
  endfunction

  function automatic int first_pair(int link);
    return (link < 8) ? 3 * link : (link < 12) ? 24 + 2 * (link - 8) : 32;
  endfunction

  // index of a link on its side's engine: left 0 to 3 and 8 to 12 as 0 to 8, right 4 to 7 as 0 to 3
  function automatic int side_index(int link);
    return (link < 4) ? link : link - 4;
  endfunction

  localparam int LEFT_LINKS = 9;
  localparam int RIGHT_LINKS = 4;
  localparam logic [LEFT_LINKS-1:0][1:0] LEFT_PAIRS = {2'd1, {4{2'd2}}, {4{2'd3}}};
  localparam logic [RIGHT_LINKS-1:0][1:0] RIGHT_PAIRS = {4{2'd3}};

  // local frame phase of each side
  logic [3:0] right_phase;
  logic [3:0] left_phases [3];
  logic [3:0] right_phases [3];

  tmr_modulo_counter left_phase_count (
    .clk(sclk_left),
    .rst(sclk_left_rst),
    .load(1'b0),
    .load_value(4'd0),
    .value(),
    .copy(left_phases)
  );

  tmr_modulo_counter right_phase_count (
    .clk(sclk_right),
    .rst(sclk_right_rst),
    .load(1'b0),
    .load_value(4'd0),
    .value(right_phase),
    .copy(right_phases)
  );

  // registers into the sclk domains, each side using its own links' bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] enable_left;
  logic [12:0] enable_right;
  logic [12:0] retrain_left;
  logic [12:0] retrain_right;
  logic [8:0] training_left;
  logic [8:0] training_right;
  /* verilator lint_on UNUSEDSIGNAL */

  link_sync #(.WIDTH(22)) left_settings (
    .clk(sclk_left),
    .rst(sclk_left_rst),
    .in({link_enable, frames_per_tap, tap_step}),
    .out({enable_left, training_left})
  );

  link_sync #(.WIDTH(22)) right_settings (
    .clk(sclk_right),
    .rst(sclk_right_rst),
    .in({link_enable, frames_per_tap, tap_step}),
    .out({enable_right, training_right})
  );

  // The training settings are static, and one more register beside each engine keeps the
  // synchronizer's second flop, which the placer puts between the two clock domains, off the
  // engine's paths.
  logic [8:0] engine_left_settings;
  logic [8:0] engine_right_settings;

  always_ff @(posedge sclk_left)
    engine_left_settings <= training_left;

  always_ff @(posedge sclk_right)
    engine_right_settings <= training_right;

  // The retrain toggles are reset with the register file, not with the ctrl units domain. A
  // soft reset of ctrl units alone would clear a toggle that the sclk side has already seen and
  // so retrain every link that was ever retrained, the timing link included.
  link_pulse_sync #(.WIDTH(13)) left_retrain (
    .source_clk(ctrl_clk),
    .source_rst(config_rst),
    .source_pulse(retrain_request),
    .target_clk(sclk_left),
    .target_rst(sclk_left_rst),
    .target_pulse(retrain_left)
  );

  link_pulse_sync #(.WIDTH(13)) right_retrain (
    .source_clk(ctrl_clk),
    .source_rst(config_rst),
    .source_pulse(retrain_request),
    .target_clk(sclk_right),
    .target_rst(sclk_right_rst),
    .target_pulse(retrain_right)
  );

  // Registers into core_clk, taken on mid edges 8 ns from either ctrl edge. The alignment
  // point is limited after the sample, so only the sample's data pins see ctrl_clk. The phase
  // alternates every cycle, so a local copy of its inverse has its timing and a short route.
  logic mid_edge;

  kept_register u_mid_edge (.clk(core_clk), .set(1'b0), .d(!core_mid_edge), .q(mid_edge));

  logic [12:0] enable_core;
  logic [6:0] alignment_sample;
  logic [6:0] alignment_core;
  logic store_core;
  logic store_previous;

  always_ff @(posedge core_clk) begin
    if (mid_edge) begin
      enable_core <= link_enable;
      alignment_sample <= alignment_point;
      store_core <= phase_store;
    end
    alignment_core <= (alignment_sample > 7'd79) ? 7'd79 : alignment_sample;
    store_previous <= store_core;
  end

  // core frame timing
  logic read_start;
  logic read_start_next;
  logic [19:0] read_frame;
  logic [19:0] read_frame_next;
  logic [LINKS-1:0] link_read_start;
  logic [7:0] link_read_frame [LINKS];
  logic [12:0] read_usable;
  logic read_last;
  logic [STEREO_BODY-1:0] stereo_body [8];
  logic [AXIAL_BODY-1:0] axial_body [4];
  ecc_event_t link_ecc [LINKS];
  logic [12:0] locked_sclk;
  logic [12:0] locked_core;
  logic [12:0] header_error_sclk;
  logic [12:0] crc_error_sclk;
  logic [5:0] pin_end [LINKS];
  logic [5:0] pin_end_core [LINKS];
  logic [3:0] timing_strobe_phase;
  logic [29:0] marker_write;
  logic [29:0] marker;

  // training engines, one per side
  logic [3:0] left_words [LEFT_LINKS];
  logic [LEFT_LINKS-1:0] left_strobes;
  logic [LEFT_LINKS-1:0] left_goods;
  logic [LEFT_LINKS-1:0] left_settleds;
  logic [LEFT_LINKS-1:0] left_requests;
  logic [LEFT_LINKS-1:0] left_restarts;
  logic [LEFT_LINKS-1:0] left_select;
  logic [2:0] left_pair;
  logic left_load;
  logic left_move;
  logic left_write;
  logic [5:0] left_offsets [3];
  logic left_checking;
  logic left_lock;
  logic [3:0] left_engine_phase;

  tmr_modulo_ahead left_engine_phase_copy (
    .clk(sclk_left),
    .rst(sclk_left_rst),
    .counts(left_phases),
    .ahead(left_engine_phase)
  );

  link_training_engine #(
    .LINKS(LEFT_LINKS),
    .PAIR_COUNTS(LEFT_PAIRS),
    .TIMING_INDEX(side_index(TIMING_LINK))
  ) left_engine (
    .clk(sclk_left),
    .rst(sclk_left_rst),
    .phase(left_engine_phase),
    .frames_per_tap(engine_left_settings[8:4]),
    .tap_step(engine_left_settings[3:0]),
    .words(left_words),
    .strobes(left_strobes),
    .goods(left_goods),
    .settleds(left_settleds),
    .requests(left_requests),
    .restarts(left_restarts),
    .select(left_select),
    .pair_select(left_pair),
    .delay_load(left_load),
    .delay_move(left_move),
    .offset_write(left_write),
    .offsets(left_offsets),
    .checking(left_checking),
    .lock(left_lock)
  );

  logic [3:0] right_words [RIGHT_LINKS];
  logic [RIGHT_LINKS-1:0] right_strobes;
  logic [RIGHT_LINKS-1:0] right_goods;
  logic [RIGHT_LINKS-1:0] right_settleds;
  logic [RIGHT_LINKS-1:0] right_requests;
  logic [RIGHT_LINKS-1:0] right_restarts;
  logic [RIGHT_LINKS-1:0] right_select;
  logic [2:0] right_pair;
  logic right_load;
  logic right_move;
  logic right_write;
  logic [5:0] right_offsets [3];
  logic right_checking;
  logic right_lock;
  logic [3:0] right_engine_phase;

  tmr_modulo_ahead right_engine_phase_copy (
    .clk(sclk_right),
    .rst(sclk_right_rst),
    .counts(right_phases),
    .ahead(right_engine_phase)
  );

  link_training_engine #(
    .LINKS(RIGHT_LINKS),
    .PAIR_COUNTS(RIGHT_PAIRS)
  ) right_engine (
    .clk(sclk_right),
    .rst(sclk_right_rst),
    .phase(right_engine_phase),
    .frames_per_tap(engine_right_settings[8:4]),
    .tap_step(engine_right_settings[3:0]),
    .words(right_words),
    .strobes(right_strobes),
    .goods(right_goods),
    .settleds(right_settleds),
    .requests(right_requests),
    .restarts(right_restarts),
    .select(right_select),
    .pair_select(right_pair),
    .delay_load(right_load),
    .delay_move(right_move),
    .offset_write(right_write),
    .offsets(right_offsets),
    .checking(right_checking),
    .lock(right_lock)
  );

  // receivers and deskew slots
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    localparam int PAIRS = pairs_of(l);
    localparam int BODY = 38 * PAIRS - 24;
    localparam bit RIGHT = on_right(l);

    logic sclk;
    logic sclk_rst;
    logic edge_clk;
    logic [3:0] side_phases [3];
    logic [3:0] phase;
    logic enable;
    logic retrain;
    logic [PAIRS-1:0] pins;
    logic command_select;
    logic [2:0] command_pair;
    logic command_load;
    logic command_move;
    logic command_write;
    logic [5:0] command_offsets [3];
    logic command_check;
    logic command_lock;
    logic [3:0] report_word;
    logic report_strobe;
    logic report_good;
    logic report_settled;
    logic report_request;
    logic report_restart;

    if (RIGHT) begin : g_right
      assign sclk = sclk_right;
      assign sclk_rst = link_rst[l];
      assign edge_clk = edge_right;
      assign side_phases = right_phases;
      assign enable = enable_right[l];
      assign retrain = retrain_right[l];
      assign command_select = right_select[side_index(l)];
      assign command_pair = right_pair;
      assign command_load = right_load;
      assign command_move = right_move;
      assign command_write = right_write;
      assign command_offsets = right_offsets;
      assign command_check = right_checking;
      assign command_lock = right_lock;
      assign right_words[side_index(l)] = report_word;
      assign right_strobes[side_index(l)] = report_strobe;
      assign right_goods[side_index(l)] = report_good;
      assign right_settleds[side_index(l)] = report_settled;
      assign right_requests[side_index(l)] = report_request;
      assign right_restarts[side_index(l)] = report_restart;
    end else begin : g_left
      assign sclk = sclk_left;
      assign sclk_rst = link_rst[l];
      assign edge_clk = (l < 4) ? edge_left_bank6 : edge_left_bank7;
      assign side_phases = left_phases;
      assign enable = enable_left[l];
      assign retrain = retrain_left[l];
      assign command_select = left_select[side_index(l)];
      assign command_pair = left_pair;
      assign command_load = left_load;
      assign command_move = left_move;
      assign command_write = left_write;
      assign command_offsets = left_offsets;
      assign command_check = left_checking;
      assign command_lock = left_lock;
      assign left_words[side_index(l)] = report_word;
      assign left_strobes[side_index(l)] = report_strobe;
      assign left_goods[side_index(l)] = report_good;
      assign left_settleds[side_index(l)] = report_settled;
      assign left_requests[side_index(l)] = report_request;
      assign left_restarts[side_index(l)] = report_restart;
    end

    // Each link registers its own copy of the side's phase, one count ahead, because a single
    // counter cannot reach every receiver of a side within one cycle. An upset in the copy lasts
    // one cycle, since the copy is reloaded from the voted counter every cycle.
    tmr_modulo_ahead phase_copy (
      .clk(sclk),
      .rst(sclk_rst),
      .counts(side_phases),
      .ahead(phase)
    );

    if (l < 8) begin : g_stereo_pins
      assign pins = stereo_rx[3*l +: 3];
    end else if (l < 12) begin : g_axial_pins
      assign pins = axial_rx[2*(l-8) +: 2];
    end else begin : g_timing_pins
      assign pins = timing_rx;
    end

    logic [3:0] words [PAIRS];
    logic [PAIRS-1:0] delay_loadn;
    logic [PAIRS-1:0] delay_move;
    logic [PAIRS-1:0] delay_direction;

    for (genvar k = 0; k < PAIRS; k++) begin : g_io
      link_rx_io io (
        .pin(pins[k]),
        .edge_clk,
        .sclk,
        .rst(sclk_rst),
        .delay_loadn(delay_loadn[k]),
        .delay_move(delay_move[k]),
        .delay_direction(delay_direction[k]),
        .word(words[k])
      );
    end

    logic [BODY-1:0] frame_body;
    logic frame_good;
    logic strobe_ahead;
    logic good_ahead;
    logic keep_ahead;
    logic [7:0] number_ahead;
    logic [6:0] taps [PAIRS];
    logic [5:0] offsets [PAIRS];
    logic [5:0] end_position;
    logic [6:0] end_tap;
    // strobe, number and data flag are only read by the timing link's marker ring
    /* verilator lint_off UNUSEDSIGNAL */
    logic frame_strobe;
    logic [7:0] frame_number_link;
    logic frame_data;
    logic [3:0] strobe_phase;
    logic last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0] pin_end_link;

    link_monitor #(.PAIRS(PAIRS)) receiver (
      .clk(sclk),
      .rst(sclk_rst),
      .words,
      .phase,
      .enable,
      .retrain,
      .command_select,
      .command_pair,
      .command_load,
      .command_move,
      .command_write,
      .command_offsets,
      .command_check,
      .command_lock,
      .report_word,
      .report_strobe,
      .report_good,
      .report_settled,
      .report_request,
      .report_restart,
      .delay_loadn,
      .delay_move,
      .delay_direction,
      .frame_strobe,
      .frame_number(frame_number_link),
      .frame_body,
      .frame_data,
      .frame_good,
      .strobe_ahead,
      .good_ahead,
      .keep_ahead,
      .number_ahead,
      .locked(locked_sclk[l]),
      .header_error(header_error_sclk[l]),
      .crc_error(crc_error_sclk[l]),
      .taps,
      .offsets,
      .end_position,
      .end_tap,
      .strobe_phase
    );

    for (genvar k = 0; k < PAIRS; k++) begin : g_status
      link_sync #(.WIDTH(13)) setting_sync (
        .clk(ctrl_clk),
        .rst(ctrl_rst),
        .in({taps[k], offsets[k]}),
        .out({pair_tap[first_pair(l) + k], pair_offset[first_pair(l) + k]})
      );
    end

    // last bit at the pins: one bit earlier once the delay passes a whole bit
    always_ff @(posedge sclk)
      pin_end_link <= (end_tap >= 7'(TAPS_PER_BIT)) ? modulo_40_difference(end_position, 6'd1) : end_position;

    assign pin_end[l] = pin_end_link;

    link_sync #(.WIDTH(6)) end_sync (
      .clk(core_clk),
      .rst(core_rst),
      .in(pin_end[l]),
      .out(pin_end_core[l])
    );

    logic [BODY-1:0] read_body;

    link_deskew #(.PAIRS(PAIRS), .LINK(l)) deskew (
      .write_clk(sclk),
      .write_rst(sclk_rst),
      .write_phase(phase),
      .write_usable(locked_sclk[l]),
      .frame_body,
      .frame_good,
      .strobe_ahead,
      .good_ahead,
      .keep_ahead,
      .number_ahead,
      .read_clk(core_clk),
      .read_rst(core_rst),
      .read_start(link_read_start[l]),
      .read_frame(link_read_frame[l]),
      .read_enable(enable_core[l] && locked_core[l]),
      .read_last(last),
      .read_body,
      .read_usable(read_usable[l]),
      .ecc_event(link_ecc[l])
    );

    if (l == 0) begin : g_last
      assign read_last = last;
    end

    if (l < 8) begin : g_stereo_body
      assign stereo_body[l] = read_body;
    end else if (l < 12) begin : g_axial_body
      assign axial_body[l-8] = read_body;
    end else begin : g_timing_marker
      /* verilator lint_off UNUSEDSIGNAL */
      logic [TIMING_BODY-1:0] unused_body;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [5:0] lead;

      assign unused_body = read_body;
      assign timing_strobe_phase = strobe_phase;
      assign lead = modulo_40_difference({strobe_phase, 2'b00}, pin_end_link);
      assign marker_write = {frame_strobe && frame_good && locked_sclk[l] && enable, frame_data,
                             frame_number_link, frame_body, lead};
    end
  end

  // Both ring pointers are reset from the divider reset alone, so that a soft reset of sclk_left
  // cannot change the marker latency and with it the core frame phase.
  // The release passes a falling-edge flop first, so that the read pointer starts at the end of
  // the core cycle in which sclk_left starts, whichever core_clk edge released the divider.
  logic left_divider_falling;
  logic left_divider_held;
  logic marker_write_rst;

  always_ff @(negedge core_clk)
    left_divider_falling <= left_divider_reset;

  always_ff @(posedge core_clk)
    left_divider_held <= left_divider_falling;

  link_divider_reset marker_reset (
    .clk(sclk_left),
    .divider_reset(left_bridge_set),
    .rst(marker_write_rst)
  );

  link_ring #(.WIDTH(30)) marker_ring (
    .write_clk(sclk_left),
    .write_rst(marker_write_rst),
    .write_data(marker_write),
    .read_clk(core_clk),
    .read_rst(left_divider_held),
    .read_data(marker)
  );

  logic marker_valid;
  logic marker_data;
  logic [7:0] marker_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  timing_t marker_body;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] marker_lead;

  assign {marker_valid, marker_data, marker_frame, marker_body, marker_lead} = marker;

  logic [3:0] phase_count;
  logic [19:0] frame_count;
  logic [11:0] upper_following;
  logic [11:0] upper_bits;

  // A frame with an accept carries no upper bits, so the count goes on. The upper bits that the
  // count will have after the next edge are formed a cycle ahead, from phase 8 or 9, because the
  // increment and compare in front of the load multiplexer were the worst core_clk path of the
  // unit alone. Two markers never come in neighbouring cycles, so no load falls between.
  tmr_increment_register #(.WIDTH(12)) upper_ahead (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(frame_count[19:8]),
    .increment(phase_count >= 4'd8 && frame_count[7:0] == 8'hFF),
    .voted(upper_following)
  );

  assign upper_bits = (marker_data && !marker_body.accept) ? marker_body.value : upper_following;

  tmr_frame_counter #(.FRAME_BITS(20)) core_frame (
    .clk(core_clk),
    .rst(core_rst),
    .load(marker_valid),
    .load_phase(4'd0),
    .load_frame({upper_bits, marker_frame}),
    .phase(phase_count),
    .frame(frame_count)
  );

  assign frame_phase = phase_count;
  assign frame_number = frame_count;

  always_ff @(posedge core_clk) begin
    accept_valid <= !core_rst && marker_valid && marker_data && marker_body.accept;
    accept_frame <= marker_body.value;
    if (marker_valid)
      timing_lead <= marker_lead;
  end

  // Alignment point in frames and cycles. The division by ten takes two stages, the tens by
  // compares and then the remainder, because in one cycle it does not meet core_clk. The start
  // phase and the read offset then switch on one edge, so no read takes its time from one point
  // and its frame from the other.
  logic [6:0] alignment_held;
  logic [3:0] alignment_phase;
  logic [2:0] alignment_frames;
  logic [2:0] alignment_frames_held;
  logic [2:0] frames_applied;

  function automatic logic [2:0] tens(logic [6:0] value);
    tens = 3'd0;
    for (int step = 1; step < 8; step++)
      if (value >= 7'(10 * step))
        tens = 3'(step);
  endfunction

  always_ff @(posedge core_clk) begin
    alignment_held <= alignment_core;
    alignment_frames <= tens(alignment_core);
    alignment_phase <= 4'(alignment_held - {alignment_frames, 3'b000} - {3'b000, alignment_frames, 1'b0});
    alignment_frames_held <= alignment_frames;
    read_start <= read_start_next;
    read_frame <= read_frame_next;
  end

  // The start is formed a cycle ahead from the phase the count will have, because the compare of
  // the voted phase in front of the thirteen copies set the worst core_clk path of a full-size run.
  // The voted phase is compared with the phase before the alignment phase, so no increment lies
  // behind the vote. A start in the first cycle of a core reset reaches only logic held by that
  // reset.
  logic [3:0] phase_after;
  logic [3:0] alignment_before;

  assign phase_after = (core_rst || marker_valid || phase_count >= 4'd9) ? 4'd0 : phase_count + 4'd1;

  logic alignment_zero;
  logic start_due;
  logic start_open;
  logic starting;

  assign start_due = marker_valid ? alignment_zero : phase_count == alignment_before;
  assign starting = !core_rst && start_open && start_due;

  always_ff @(posedge core_clk) begin
    alignment_before <= alignment_phase == 4'd0 ? 4'd9 : alignment_phase - 4'd1;
    alignment_zero <= alignment_phase == 4'd0;
    frames_applied <= alignment_frames_held;
    read_start_next <= starting;
  end

  // Reads start at least ten cycles apart, because a deskew read restarts on a new start and the
  // monitoring histograms take one frame a frame period. A lower alignment point or a count load
  // that moves the phase would otherwise bring the next start closer, so that start is skipped
  // and its frame is not read. The gap is single, because an upset in it can only skip one start.
  logic [3:0] start_gap;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      start_gap <= 4'd15;
    else if (read_start_next)
      start_gap <= 4'd1;
    else if (start_gap != 4'd15)
      start_gap <= start_gap + 4'd1;
    start_open <= !starting && !read_start_next && start_gap >= 4'd8;
  end

  // A read counts only for a frame newer than the last frame read, so a higher alignment point
  // never reads a frame twice, and only once the count has frame timing. The credit is the
  // alignment frames of the last counted read plus the frame boundaries since, and a read is newer
  // when the credit and its own boundary exceed its alignment frames. Both are judged a cycle
  // after the start from registered copies, and the read's result is dropped at its end if it
  // does not count. A count load is one boundary, so the first read on a moved count counts.
  logic boundary_before;
  logic [2:0] frames_before;
  logic [3:0] read_credit;
  logic [3:0] credit_next;
  logic [4:0] credit_counted;
  logic read_newer;
  logic read_counts;

  assign credit_counted = 5'(read_credit) + 5'(boundary_before);
  assign read_newer = credit_counted > 5'(frames_before);
  assign credit_next = (read_start_next && read_newer) ? 4'(frames_before)
                     : credit_counted[4] ? 4'd15 : credit_counted[3:0];

  always_ff @(posedge core_clk) begin
    boundary_before <= phase_after == 4'd0;
    frames_before <= frames_applied;
    if (read_start_next)
      read_counts <= read_newer && frame_timing;
  end

  tmr_register #(.WIDTH(4), .RESET_VALUE(4'd15)) credit_register (
    .clk(core_clk),
    .rst(core_rst),
    .write_enable(1'b1),
    .write_data(credit_next),
    .voted(read_credit),
    .mismatch()
  );

  // The count has frame timing from its first load by a good timing block after a core reset. It
  // keeps it while the timing link retrains, because the count runs on with the reference. Frames
  // read before that load are numbered on the free-running count, so they never reach the
  // datapath, and the transmitters launch nothing before it. The flag is triplicated, because an
  // upset that cleared it would stop every frame until the next core reset.
  tmr_register #(.WIDTH(1)) frame_timing_register (
    .clk(core_clk),
    .rst(core_rst),
    .write_enable(marker_valid),
    .write_data(1'b1),
    .voted(frame_timing),
    .mismatch()
  );

  // Phase 0 cycle of each core frame, and whether the good timing block that loaded the count
  // carries the revolution marker
  always_ff @(posedge core_clk) begin
    frame_start <= !core_rst && phase_after == 4'd0;
    revolution_marker <= !core_rst && marker_valid && marker_data && marker_body.revolution;
  end

  // The frame to read is formed a cycle ahead from the count's next value, reset and marker load
  // included, so that no adder lies in front of the thirteen copies' long routes. The increment
  // and the alignment frames are folded into one registered offset, chosen a cycle ahead from the
  // phase the count will have, so one adder remains and it takes the voted count directly.
  logic [19:0] behind;
  logic [19:0] behind_step;

  always_ff @(posedge core_clk) begin
    behind <= 20'd0 - 20'(alignment_frames_held);
    behind_step <= phase_after == 4'd9 ? 20'd1 - 20'(alignment_frames_held) : 20'd0 - 20'(alignment_frames_held);
    read_frame_next <= core_rst ? behind
                     : marker_valid ? {upper_bits, marker_frame} + behind
                     : frame_count + behind_step;
  end

  // Each link reads with its own copy of the start and frame, because one register for all of
  // them set the worst core_clk path, a route to links 58 columns away.
  for (genvar l = 0; l < LINKS; l++) begin : g_read
    kept_register #(.WIDTH(9)) u_register (
      .clk(core_clk),
      .set(1'b0),
      .d({read_start_next, read_frame_next[7:0]}),
      .q({link_read_start[l], link_read_frame[l]})
    );
  end

  // The deskew blocks hold the bodies and usable flags in their output registers, so the aligned
  // frame is wired straight from them and only the frame number is held here.
  // The valid is a register of its own, because it goes to the history as well, and a gate of
  // the read's count on a done flag set the worst core_clk path of a full-size run.
  logic [19:0] read_frame_held;
  logic [19:0] aligned_frame_number;
  logic aligned_valid;

  always_ff @(posedge core_clk) begin
    if (read_start)
      read_frame_held <= read_frame;
    if (read_last)
      aligned_frame_number <= read_frame_held;
    aligned_valid <= read_last && read_counts && !core_rst;
  end

  link_sync #(.WIDTH(13)) locked_core_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in(locked_sclk),
    .out(locked_core)
  );

  always_comb begin
    aligned.valid = aligned_valid;
    aligned.frame = aligned_frame_number;
    aligned.unusable = ~read_usable;
    for (int l = 0; l < 8; l++)
      aligned.stereo[STEREO_BODY*l +: STEREO_BODY] = stereo_body[l];
    for (int a = 0; a < 4; a++)
      aligned.axial[AXIAL_BODY*a +: AXIAL_BODY] = axial_body[a];
  end

  // ECC observations
  link_ecc_merge #(.LINKS(LINKS), .ROWS(3)) ecc_merge (
    .clk(core_clk),
    .rst(core_rst),
    .events(link_ecc),
    .merged(ecc_event)
  );

  // right side frame phase against the core frame
  logic right_toggle;
  logic right_toggle_core;
  logic right_toggle_previous;
  logic [3:0] right_reference;

  always_ff @(posedge sclk_right)
    if (sclk_right_rst)
      right_toggle <= 1'b0;
    else if (right_phase == 4'd0)
      right_toggle <= !right_toggle;

  link_sync right_toggle_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in(right_toggle),
    .out(right_toggle_core)
  );

  // the toggle is seen three cycles after the right side's phase 0
  always_ff @(posedge core_clk) begin
    right_toggle_previous <= right_toggle_core;
    if (right_toggle_core != right_toggle_previous)
      right_reference <= (phase_count <= 4'd3) ? 4'd3 - phase_count : 4'd13 - phase_count;
  end

  // Bit position less a whole-cycle reference on the 40-bit grid, modulo_40_difference(position,
  // {cycle, 2'b00}) with the two low bits passed through and one borrow in place of a compare
  function automatic logic [5:0] grid_difference(logic [5:0] position, logic [3:0] cycle);
    logic [4:0] upper;
    upper = {1'b0, position[5:2]} - {1'b0, cycle};
    return {upper[4] ? upper[3:0] + 4'd10 : upper[3:0], position[1:0]};
  endfunction

  // arrival phases
  logic [3:0] timing_phase_core;
  logic [3:0] left_reference;
  logic [5:0] arrival [LINKS];

  link_sync #(.WIDTH(4)) strobe_phase_sync (
    .clk(core_clk),
    .rst(core_rst),
    .in(timing_strobe_phase),
    .out(timing_phase_core)
  );

  always_ff @(posedge core_clk) begin
    left_reference <= (timing_phase_core + 4'(MARKER_TO_FRAME) >= 4'd10)
                      ? timing_phase_core + 4'(MARKER_TO_FRAME) - 4'd10
                      : timing_phase_core + 4'(MARKER_TO_FRAME);
    for (int l = 0; l < LINKS; l++)
      arrival[l] <= grid_difference(pin_end_core[l], on_right(l) ? right_reference : left_reference);
  end

  // stored phases, kept over relocks
  logic [5:0] stored [LINKS];
  logic [12:0] stored_links;
  logic brought_up;
  logic [12:0] usable_now;
  logic [12:0] usable_previous;
  logic all_locked;
  logic [5:0] settle;
  logic settled;

  assign usable_now = locked_core & enable_core;

  // The settle count restarts whenever the set of usable links changes, so a link that never
  // locks does not hold the latency check. The receivers' own stores wait 62 cycles after a lock.
  always_ff @(posedge core_clk) begin
    usable_previous <= usable_now;
    if (core_rst || !locked_core[TIMING_LINK] || usable_now != usable_previous)
      settle <= '0;
    else if (settle != 6'd63)
      settle <= settle + 6'd1;
  end

  assign settled = settle >= 6'd62;

  // Bring-up deadline. The count starts at 2^DEADLINE_BITS - STORE_DEADLINE and stops when its
  // top bit is set, so that the store reads one voted bit and no compare. It restarts while the
  // timing link is unlocked, because the frame phase means nothing before the timing link loads it.
  localparam int DEADLINE_BITS = $clog2(STORE_DEADLINE);
  localparam logic [DEADLINE_BITS:0] DEADLINE_START =
    (DEADLINE_BITS + 1)'((1 << DEADLINE_BITS) - STORE_DEADLINE);

  logic [DEADLINE_BITS:0] deadline_count;
  logic deadline_passed;

  assign deadline_passed = deadline_count[DEADLINE_BITS];

  tmr_load_register #(.WIDTH(DEADLINE_BITS + 1), .RESET_VALUE(DEADLINE_START)) deadline_copies (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(!locked_core[TIMING_LINK] ? DEADLINE_START
                : deadline_count + (DEADLINE_BITS + 1)'(!deadline_passed && phase_count == 4'd9)),
    .voted(deadline_count)
  );

  // What to store. The bring-up store takes every usable link once every enabled link is
  // locked, or at the deadline. After it a link that was not stored is late and is stored on
  // its own once it locks: a left link while the check passes, a right link less the common
  // shift of the right links. The host's store takes every usable link as read. A link that is
  // not usable at a store is marked not stored and its phase is cleared.
  logic host_store;
  logic bring_up_store;
  logic [12:0] late_store;
  logic [13:0] store_request;
  logic [13:0] store_enable;
  logic [12:0] store_usable;
  logic [5:0] store_phase [LINKS];
  logic [5:0] right_late [RIGHT_LINKS];

  assign host_store = store_core && !store_previous;
  assign bring_up_store = !brought_up && settled && (all_locked || deadline_passed);

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      late_store[l] = brought_up && settled && usable_now[l] && !stored_links[l]
                      && (on_right(l) || !latency_unverified);
      store_request[l] = !core_rst && (host_store || bring_up_store || late_store[l]);
    end
    store_request[13] = !core_rst && (host_store || bring_up_store);
  end

  // The enables are registered, and so is the lock condition before them, because one write
  // enable of all stored bits was the worst core_clk path of the unit alone. They are
  // triplicated, since a single upset enable would store a link that is not locked. The stored
  // phases only change with a relock, so a store two cycles later takes the same values.
  always_ff @(posedge core_clk) begin
    all_locked <= usable_now == enable_core && locked_core[TIMING_LINK];
    store_usable <= usable_now;
    for (int l = 0; l < LINKS; l++)
      store_phase[l] <= usable_now[l] ? arrival[l] : 6'd0;
    if (!host_store)
      for (int r = 0; r < RIGHT_LINKS; r++)
        if (usable_now[r + 4])
          store_phase[r + 4] <= right_late[r];
  end

  tmr_load_register #(.WIDTH(14)) store_enable_copies (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(store_request),
    .voted(store_enable)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_stored
    tmr_register #(.WIDTH(7)) stored_copies (
      .clk(core_clk),
      .rst(config_rst),
      .write_enable(store_enable[l]),
      .write_data({store_usable[l], store_phase[l]}),
      .voted({stored_links[l], stored[l]}),
      .mismatch()
    );
  end

  tmr_register brought_up_copies (
    .clk(core_clk),
    .rst(config_rst),
    .write_enable(store_enable[13]),
    .write_data(1'b1),
    .voted(brought_up),
    .mismatch()
  );

  // Latency check. A link whose bits arrive close to the middle of a grid bit can report either of
  // two phases after a retrain, so every link may differ from its stored phase by one bit. The
  // right links may also share a common shift, so they only need to agree among themselves to
  // within two bits. The left links only need to know whether the modulo-40 difference is 39, 0
  // or 1 (or 40 and 41, which the signed fold also passes), which we read from the raw 6-bit
  // difference and its borrow. Only the right links form the signed difference.
  // The flag only has to settle within a few frames, so the check is spread over five register
  // stages, and the right links compare every pair side by side instead of a running min and max.
  // Only links that are both usable and stored take part.
  logic [12:0] close;
  logic signed [5:0] difference [LINKS];
  logic [12:0] compared;
  logic left_match;
  logic right_match;
  logic [LINKS-1:0][LINKS-1:0] pair_close;
  logic [LINKS-1:0][LINKS-1:0] pair_usable;
  logic signed [6:0] pair_spread [LINKS][LINKS];

  // The arrivals are registered once more beside the check, because each is formed beside its
  // link and the check gathers all thirteen.
  logic [5:0] arrival_checked [LINKS];

  always_ff @(posedge core_clk)
    for (int l = 0; l < LINKS; l++)
      arrival_checked[l] <= arrival[l];

  always_ff @(posedge core_clk) begin
    compared <= usable_now & stored_links;
    for (int l = 0; l < LINKS; l++) begin
      logic [6:0] raw;
      logic [5:0] wrapped;
      raw = {1'b0, arrival_checked[l]} - {1'b0, stored[l]};
      close[l] <= raw[6] ? raw[5:0] inside {6'd0, 6'd1, 6'd24, 6'd25, 6'd63}
                         : raw[5:0] inside {6'd0, 6'd1, 6'd39, 6'd40, 6'd41};
      wrapped = raw[6] ? raw[5:0] + 6'd40 : raw[5:0];
      difference[l] <= (wrapped >= 6'd20) ? $signed(wrapped - 6'd40) : $signed(wrapped);
    end
  end

  always_ff @(posedge core_clk) begin
    left_match <= 1'b1;
    for (int l = 0; l < LINKS; l++)
      if (compared[l] && !on_right(l) && !close[l])
        left_match <= 1'b0;
    for (int i = 0; i < LINKS; i++)
      for (int j = 0; j < LINKS; j++) begin
        pair_usable[i][j] <= on_right(i) && on_right(j) && compared[i] && compared[j];
        pair_spread[i][j] <= $signed(7'(difference[i])) - $signed(7'(difference[j]));
        pair_close[i][j] <= !pair_usable[i][j] || pair_spread[i][j] <= 7'sd2;
      end
  end

  assign right_match = &pair_close;

  // Common shift of the right links, taken from the lowest-numbered stored usable right link,
  // and each right link's reading less it for a late store. With no such link the shift is zero.
  logic signed [5:0] right_shift;

  always_ff @(posedge core_clk) begin
    right_shift <= '0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (on_right(l) && compared[l])
        right_shift <= difference[l];
    for (int r = 0; r < RIGHT_LINKS; r++) begin
      logic signed [6:0] moved;
      moved = $signed({1'b0, arrival_checked[r + 4]}) - 7'(right_shift);
      right_late[r] <= (moved < 0) ? 6'(moved + 7'sd40) : (moved >= 7'sd40) ? 6'(moved - 7'sd40) : 6'(moved);
    end
  end

  always_ff @(posedge core_clk) begin
    timing_locked <= locked_core[TIMING_LINK];
    latency_unverified <= core_rst || !brought_up || !locked_core[TIMING_LINK] || !left_match || !right_match
                          || settle == 6'd0;
  end

  // status into ctrl_clk
  link_sync #(.WIDTH(13)) locked_status (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .in(locked_sclk),
    .out(locked)
  );

  logic [12:0] header_error_left;
  logic [12:0] header_error_right;
  logic [12:0] crc_error_left;
  logic [12:0] crc_error_right;
  logic [12:0] right_links;

  always_comb
    for (int l = 0; l < LINKS; l++)
      right_links[l] = on_right(l);

  link_pulse_sync #(.WIDTH(26)) left_errors (
    .source_clk(sclk_left),
    .source_rst(sclk_left_rst),
    .source_pulse({header_error_sclk & ~right_links, crc_error_sclk & ~right_links}),
    .target_clk(ctrl_clk),
    .target_rst(ctrl_rst),
    .target_pulse({header_error_left, crc_error_left})
  );

  link_pulse_sync #(.WIDTH(26)) right_errors (
    .source_clk(sclk_right),
    .source_rst(sclk_right_rst),
    .source_pulse({header_error_sclk & right_links, crc_error_sclk & right_links}),
    .target_clk(ctrl_clk),
    .target_rst(ctrl_rst),
    .target_pulse({header_error_right, crc_error_right})
  );

  // The phases change on any core edge, so they are held over each ctrl edge from the mid edge
  // before.
  logic [5:0] arrival_held [LINKS];
  logic [5:0] stored_held [LINKS];

  always_ff @(posedge core_clk)
    if (mid_edge)
      for (int l = 0; l < LINKS; l++) begin
        arrival_held[l] <= arrival[l];
        stored_held[l] <= stored[l];
      end

  always_ff @(posedge ctrl_clk) begin
    header_error <= header_error_left | header_error_right;
    crc_error <= crc_error_left | crc_error_right;
    for (int l = 0; l < LINKS; l++) begin
      arrival_phase[l] <= arrival_held[l];
      stored_phase[l] <= stored_held[l];
    end
    latency_unverified_status <= latency_unverified;
  end

endmodule
