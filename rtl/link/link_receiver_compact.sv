// Receiver of one link with the ports and behaviour of link_receiver at a fraction of its area.
// Training keeps the offset masks of every pair as rings that turn one nibble a cycle, so the
// header search, the run bookkeeping and the lock-check trials each touch four offsets a cycle
// and judge a tap over one frame. Blocks are collected from the aligned word stream, each pair
// forms its CRC term as the words arrive, and the link word is descrambled with parities of the
// frame number's two nibbles. Only the mode, the taps and the offsets are triplicated.
module link_receiver_compact
  import ztrig_pkg::*;
  import link_pkg::*;
#(
  parameter int PAIRS = 3,
  localparam int WORD_BITS = 38 * PAIRS,
  localparam int BODY_BITS = WORD_BITS - 24,
  localparam int INDEX_BITS = (PAIRS > 2) ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           words [PAIRS],
  input  logic [3:0]           phase,

  input  logic                 enable,
  input  logic                 retrain,
  input  logic [4:0]           frames_per_tap,
  input  logic [3:0]           tap_step,

  output logic [PAIRS-1:0]     delay_loadn,
  output logic [PAIRS-1:0]     delay_move,
  output logic [PAIRS-1:0]     delay_direction,

  output logic                 frame_strobe,
  output logic [7:0]           frame_number,
  output logic [BODY_BITS-1:0] frame_body,
  output logic                 frame_data,
  output logic                 frame_good,

  output logic                 locked,
  output logic                 header_error,
  output logic                 crc_error,
  output logic [6:0]           taps [PAIRS],
  output logic [5:0]           offsets [PAIRS],
  output logic [5:0]           end_position,
  output logic [6:0]           end_tap,
  output logic [3:0]           strobe_phase
);

  // modes, triplicated
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] TRAINING = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [1:0] mode;
  logic [1:0] mode_next;

  link_rx_compact_tmr #(.WIDTH(2)) mode_copies (
    .clk,
    .rst,
    .toggle(mode_next ^ mode),
    .voted(mode)
  );

  // training steps, single
  typedef enum logic [3:0] {
    LOAD,
    SETTLE,
    MEASURE,
    EVALUATE,
    UPDATE,
    DECIDE,
    POSITION_LOAD,
    POSITION_SETTLE,
    RELOAD,
    LOWEST,
    CHECK,
    ADVANCE
  } step_t;

  step_t step;
  logic training;
  logic in_check;

  assign training = mode == TRAINING;
  assign in_check = training && (step == CHECK || step == ADVANCE || step == LOWEST);

  // frame groups and passes
  logic [3:0] group;
  logic pass_step;
  logic pass_running;
  logic pass_cycle;
  logic pass_first;
  logic pass_last;

  assign group = (phase == 4'd0) ? 4'd9 : phase - 4'd1;
  // The step alone starts a pass, because it returns to LOAD the cycle after the mode leaves
  // training, and this keeps the mode vote off the mask paths.
  assign pass_step = step == EVALUATE || step == UPDATE || step == RELOAD || step == LOWEST
                     || step == ADVANCE;
  assign pass_cycle = pass_step && (phase == 4'd1 || pass_running);
  assign pass_first = pass_cycle && phase == 4'd1;
  assign pass_last = pass_cycle && phase == 4'd0;

  always_ff @(posedge clk)
    pass_running <= !rst && pass_cycle && phase != 4'd0;

  // pairs
  logic [PAIRS-1:0] clean;
  logic [PAIRS-1:0] multiple;
  logic [PAIRS-1:0] advance;
  logic [PAIRS-1:0] reload;
  logic [PAIRS-1:0] block_end;
  logic [6:0] chosen_tap [PAIRS];
  logic [5:0] lowest [PAIRS];
  logic [37:0] data [PAIRS];
  logic [1:0] header [PAIRS];
  logic [15:0] checksum [PAIRS];
  logic [7:0] sweep_tap;
  logic measure_clear;
  logic measure_enable;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    link_rx_compact_pair #(
      .FRAME_FIELD(k == 0),
      .TRAILING_BITS(38 * (PAIRS - 1 - k))
    ) pair (
      .clk,
      .rst,
      .word(words[k]),
      .phase,
      .group,
      .offset(offsets[k]),
      .measure_clear,
      .measure_enable,
      .pass_first,
      .pass_last,
      .pass_evaluate(pass_cycle && step == EVALUATE),
      .pass_update(pass_cycle && step == UPDATE),
      .pass_lowest(pass_cycle && step == LOWEST),
      .pass_advance(pass_cycle && (step == RELOAD || step == ADVANCE)),
      .advance(advance[k]),
      .reload(reload[k]),
      .sweep_load(training && step == LOAD),
      .decide(training && step == DECIDE),
      .sweep_tap(sweep_tap[6:0]),
      .clean(clean[k]),
      .chosen_tap(chosen_tap[k]),
      .lowest(lowest[k]),
      .multiple(multiple[k]),
      .block_end(block_end[k]),
      .data(data[k]),
      .header(header[k]),
      .checksum(checksum[k])
    );
  end

  // Trials step like an odometer with pair 1 fastest and pair 0 last. A pair whose trial holds
  // one offset goes back to its whole mask and carries to the next pair.
  always_comb begin
    logic running;
    running = 1'b1;
    for (int j = 0; j < PAIRS; j++) begin
      advance[(j + 1) % PAIRS] = running || step == RELOAD;
      reload[(j + 1) % PAIRS] = !multiple[(j + 1) % PAIRS] || step == RELOAD;
      running &= !multiple[(j + 1) % PAIRS];
    end
  end

  // DELAYF moves, one step every second cycle
  logic loading;
  logic in_settle;
  logic settle_started;
  logic move_slot;
  logic [PAIRS-1:0] need_move;
  logic [PAIRS-1:0] moving;
  logic sweep_behind;

  assign loading = training && (step == LOAD || step == POSITION_LOAD);
  assign moving = (in_settle && settle_started && move_slot) ? need_move : '0;

  // Every tap is cleared together and moved together during the sweep, so pair 0 stands for all
  // of them there.
  assign sweep_behind = taps[0] != sweep_tap[6:0];

  // The settle flag is registered to keep the mode vote out of the tap write path. It lags the
  // step by a cycle, which is harmless because a settle step only ends with no move pending.
  always_ff @(posedge clk) begin
    in_settle <= !rst && training && (step == SETTLE || step == POSITION_SETTLE);
    move_slot <= !rst && !move_slot;
    settle_started <= in_settle;
    for (int k = 0; k < PAIRS; k++)
      need_move[k] <= (step == POSITION_SETTLE) ? taps[k] != chosen_tap[k] : sweep_behind;
    delay_loadn <= loading ? '0 : '1;
    delay_move <= moving;
    delay_direction <= '0;
  end

  // Triplicated taps and offsets. The offsets are written in the cycle after the search, once its
  // last nibble is in.
  logic write_offsets;

  always_ff @(posedge clk)
    write_offsets <= !rst && pass_last && step == LOWEST;

  for (genvar k = 0; k < PAIRS; k++) begin : g_setting
    logic [6:0] carry;

    always_comb
      for (int i = 0; i < 7; i++)
        carry[i] = &(taps[k] | ~(7'h7f >> (7 - i)));

    // A load clears the copies through their synchronous reset, which keeps the mode vote off
    // the toggle inputs.
    link_rx_compact_tmr #(.WIDTH(7)) tap_copies (
      .clk,
      .rst(rst || loading),
      .toggle(moving[k] ? carry : 7'd0),
      .voted(taps[k])
    );

    link_rx_compact_tmr #(.WIDTH(6)) offset_copies (
      .clk,
      .rst,
      .toggle(write_offsets ? lowest[k] ^ offsets[k] : 6'd0),
      .voted(offsets[k])
    );
  end

  // sweep
  logic [4:0] frames_needed;
  logic [3:0] tap_increment;
  logic [7:0] sweep_tap_next;
  logic [4:0] measured_frames;
  logic [1:0] settle_count;
  logic [PAIRS-1:0] never_clean;
  logic settled;

  assign frames_needed = (frames_per_tap == 5'd0) ? 5'd1 : frames_per_tap;
  assign tap_increment = (tap_step == 4'd0) ? 4'd1 : tap_step;
  assign sweep_tap_next = sweep_tap + 8'(tap_increment);
  assign measure_clear = training && step == MEASURE && measured_frames == 5'd0;
  assign measure_enable = training && step == MEASURE && measured_frames != 5'd0;
  assign settled = settle_count == 2'd2;

  always_ff @(posedge clk) begin
    if (training && step == LOAD) begin
      sweep_tap <= '0;
      never_clean <= '1;
    end else if (pass_last && step == UPDATE) begin
      sweep_tap <= sweep_tap_next;
      never_clean <= never_clean & ~clean;
    end

    if (!in_settle)
      settle_count <= '0;
    else if (settle_started && need_move == '0 && phase == 4'd0 && settle_count != 2'd3)
      settle_count <= settle_count + 2'd1;

    if (!(training && step == MEASURE))
      measured_frames <= '0;
    else if (phase == 4'd0 && measured_frames != frames_needed)
      measured_frames <= measured_frames + 5'd1;
  end

  // lock check
  logic [4:0] good_run;
  logic [7:0] check_frames;
  logic [1:0] skip;
  logic strobe_counted;
  logic bad_trial;
  logic lock_now;

  assign strobe_counted = step == CHECK && frame_strobe && skip == 2'd0;
  assign bad_trial = strobe_counted && !frame_good;
  assign lock_now = training && strobe_counted && frame_good && good_run == 5'd15;

  always_ff @(posedge clk) begin
    if (!in_check) begin
      good_run <= '0;
      check_frames <= '0;
    end else if (frame_strobe) begin
      if (check_frames != 8'd255)
        check_frames <= check_frames + 8'd1;
      if (strobe_counted)
        good_run <= frame_good ? good_run + 5'd1 : 5'd0;
    end

    // Every pair's CRC term restarts at its own block start, so the first judged frame must
    // begin after the new offsets and after the last pair is found again.
    if (step == LOWEST || write_offsets)
      skip <= 2'd3;
    else if (step == CHECK && phase == 4'd0 && skip != 2'd0)
      skip <= skip - 2'd1;
  end

  // loss over the last 16 frames
  logic [14:0] history;
  logic [3:0] bad_count;
  logic loss_if_good;
  logic loss_if_bad;
  logic loss;

  always_ff @(posedge clk) begin
    if (mode != LOCKED)
      history <= '0;
    else if (frame_strobe)
      history <= {history[13:0], !frame_good};
    bad_count <= 4'($countones(history));
    loss_if_good <= bad_count >= 4'd8;
    loss_if_bad <= bad_count >= 4'd7;
  end

  assign loss = frame_good ? loss_if_good : loss_if_bad;

  // training sequence
  always_ff @(posedge clk)
    if (rst || !training)
      step <= LOAD;
    else if (retrain)
      step <= LOAD;
    else
      case (step)
        LOAD: step <= SETTLE;
        SETTLE: if (settled) step <= MEASURE;
        MEASURE: if (phase == 4'd0 && measured_frames == frames_needed) step <= EVALUATE;
        EVALUATE: if (pass_last) step <= UPDATE;
        UPDATE: if (pass_last) step <= (sweep_tap_next <= 8'd127) ? SETTLE : DECIDE;
        DECIDE: step <= (never_clean != '0) ? LOAD : POSITION_LOAD;
        POSITION_LOAD: step <= POSITION_SETTLE;
        POSITION_SETTLE: if (settled) step <= RELOAD;
        RELOAD: if (pass_last) step <= LOWEST;
        LOWEST: if (pass_last) step <= CHECK;
        CHECK:
          if (frame_strobe && check_frames == 8'd255 && !lock_now)
            step <= LOAD;
          else if (bad_trial)
            step <= ADVANCE;
        ADVANCE: if (pass_last) step <= LOWEST;
        default: step <= LOAD;
      endcase

  always_comb begin
    mode_next = mode;
    case (mode)
      IDLE: mode_next = TRAINING;
      TRAINING: if (lock_now) mode_next = LOCKED;
      LOCKED: if (frame_strobe && loss) mode_next = TRAINING;
      default: mode_next = IDLE;
    endcase
    if (retrain)
      mode_next = TRAINING;
    if (!enable)
      mode_next = IDLE;
  end

  assign locked = mode == LOCKED;

  // Last pair and arrival of the link's last bit. The pairs are visited one a cycle, because
  // the offsets only move during training and the status may follow a few cycles later.
  logic [INDEX_BITS-1:0] visit;
  logic [INDEX_BITS-1:0] visit_offset_index;
  logic [INDEX_BITS-1:0] visit_ahead_index;
  logic [INDEX_BITS-1:0] leader;
  logic [INDEX_BITS-1:0] last_index;
  logic [5:0] visit_offset;
  logic [5:0] base_offset;
  logic [5:0] visit_ahead;
  logic [5:0] leader_ahead;
  logic [5:0] last_offset;
  logic take_visit;

  // 20 bits or more after pair 0 means the pair ends before it
  assign take_visit = visit_ahead < 6'd20 && (visit_ahead_index == '0 || visit_ahead > leader_ahead);

  always_ff @(posedge clk) begin
    visit <= (visit == INDEX_BITS'(PAIRS - 1)) ? '0 : visit + 1'b1;
    visit_offset <= offsets[visit];
    base_offset <= offsets[0];
    visit_offset_index <= visit;
    visit_ahead <= modulo_40_difference(visit_offset, base_offset);
    visit_ahead_index <= visit_offset_index;
    if (take_visit) begin
      leader <= visit_ahead_index;
      leader_ahead <= visit_ahead;
    end
    if (visit_ahead_index == INDEX_BITS'(PAIRS - 1))
      last_index <= take_visit ? visit_ahead_index : leader;
  end

  assign last_offset = offsets[last_index];

  always_ff @(posedge clk) begin
    end_position <= (last_offset >= 6'd1) ? last_offset - 6'd1 : 6'd39;
    end_tap <= taps[last_index];
    strobe_phase <= (last_offset[5:2] >= 4'd6) ? last_offset[5:2] - 4'd6 : last_offset[5:2] + 4'd4;
  end

  // descrambling and CRC constants
  localparam logic [113:0] KEY_ZERO = keystream(8'd0);

  function automatic logic [113:0] key_column(int j);
    return keystream(8'(1 << j)) ^ KEY_ZERO;
  endfunction

  function automatic logic [15:0] crc_step(logic [15:0] state, logic bit_in);
    return {state[14:0], 1'b0} ^ ((state[15] ^ bit_in) ? 16'h1021 : 16'h0000);
  endfunction

  // sum of the pair terms for a good word of this frame number, which is the same for every body
  function automatic logic [15:0] expected_sum(logic [7:0] frame);
    logic [113:0] stream;
    logic [15:0] crc;
    logic [15:0] sum;
    logic [WORD_BITS-1:0] word;
    stream = keystream(frame);
    crc = 16'hFFFF;
    for (int b = 7; b >= 0; b--)
      crc = crc_step(crc, frame[b]);
    for (int b = 0; b < BODY_BITS; b++)
      crc = crc_step(crc, 1'b0);
    word = {frame, {BODY_BITS{1'b0}}, crc};
    for (int b = 0; b < WORD_BITS - 8; b++)
      word[b] ^= stream[122 - WORD_BITS + b];
    sum = '0;
    for (int b = WORD_BITS - 1; b >= 0; b--)
      sum = crc_step(sum, word[b]);
    return sum;
  endfunction

  localparam logic [15:0] SUM_ZERO = expected_sum(8'd0);

  function automatic logic [15:0] sum_column(int j);
    return expected_sum(8'(1 << j)) ^ SUM_ZERO;
  endfunction

  // frame bits that each keystream and sum bit depends on
  typedef logic [BODY_BITS-1:0][7:0] key_table_t;
  typedef logic [15:0][7:0] sum_table_t;

  function automatic key_table_t key_table();
    key_table_t table_bits;
    for (int j = 0; j < 8; j++) begin
      logic [113:0] column;
      column = key_column(j);
      for (int b = 0; b < BODY_BITS; b++)
        table_bits[b][j] = column[138 - WORD_BITS + b];
    end
    return table_bits;
  endfunction

  function automatic sum_table_t sum_table();
    sum_table_t table_bits;
    for (int j = 0; j < 8; j++) begin
      logic [15:0] column;
      column = sum_column(j);
      for (int r = 0; r < 16; r++)
        table_bits[r][j] = column[r];
    end
    return table_bits;
  endfunction

  localparam key_table_t KEY_SUBSETS = key_table();
  localparam sum_table_t SUM_SUBSETS = sum_table();
  localparam logic [BODY_BITS-1:0] KEY_BODY = KEY_ZERO[138 - WORD_BITS +: BODY_BITS];

  // link word
  logic combine;
  logic combined;
  logic staged;
  logic checked;
  logic [WORD_BITS-1:0] link_word;
  logic [7:0] frame;
  logic [15:0] high_parity;
  logic [15:0] low_parity;
  logic headers_valid;
  logic headers_data;
  logic headers_valid_q;
  logic headers_data_q;
  logic crc_good;

  always_comb
    for (int k = 0; k < PAIRS; k++)
      link_word[WORD_BITS-1-38*k -: 38] = data[k];

  assign frame = link_word[WORD_BITS-1 -: 8];
  assign combine = block_end[last_index];

  // Parities of every subset of each frame nibble, so that any keystream bit is the XOR of one
  // high and one low parity.
  always_ff @(posedge clk) begin
    combined <= !rst && combine;
    staged <= !rst && combined;
    checked <= !rst && staged;
    for (int s = 0; s < 16; s++) begin
      high_parity[s] <= ^(frame[7:4] & 4'(s));
      low_parity[s] <= ^(frame[3:0] & 4'(s));
    end
    headers_valid <= 1'b1;
    headers_data <= 1'b1;
    for (int k = 0; k < PAIRS; k++) begin
      if (!(header[k][1] ^ header[k][0]))
        headers_valid <= 1'b0;
      if (header[k] != HEADER_DATA)
        headers_data <= 1'b0;
    end
    headers_valid_q <= headers_valid;
    headers_data_q <= headers_data;
  end

  logic [15:0] syndrome;

  always_comb begin
    syndrome = SUM_ZERO;
    for (int r = 0; r < 16; r++) begin
      syndrome[r] ^= high_parity[SUM_SUBSETS[r][7:4]] ^ low_parity[SUM_SUBSETS[r][3:0]];
      for (int k = 0; k < PAIRS; k++)
        syndrome[r] ^= checksum[k][r];
    end
  end

  always_ff @(posedge clk)
    crc_good <= syndrome == '0;

  // outputs
  always_ff @(posedge clk) begin
    frame_strobe <= !rst && checked;
    header_error <= !rst && checked && (in_check || locked) && !headers_valid_q;
    crc_error <= !rst && checked && (in_check || locked) && !crc_good;
    if (checked) begin
      frame_number <= frame;
      frame_data <= headers_data_q;
      frame_good <= headers_valid_q && crc_good;
      for (int b = 0; b < BODY_BITS; b++)
        frame_body[b] <= link_word[b + 16] ^ KEY_BODY[b] ^ high_parity[KEY_SUBSETS[b][7:4]]
                         ^ low_parity[KEY_SUBSETS[b][3:0]];
    end
  end

endmodule
