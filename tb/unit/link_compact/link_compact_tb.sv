// link_receiver and link_receiver_compact side by side on the same word streams
module link_compact_tb;
  import ztrig_pkg::*;

  parameter int PAIRS = `ifdef TB_PAIRS `TB_PAIRS `else 3 `endif;
  localparam int WORD_BITS = 38 * PAIRS;
  localparam int BODY_BITS = WORD_BITS - 24;
  localparam int FRAMES = 12000;

  int seed = 1;
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // stimulus
  logic [39:0] blocks [FRAMES][PAIRS];
  logic [BODY_BITS-1:0] bodies [FRAMES];
  bit data_frame [FRAMES];
  bit bad_header [FRAMES];
  bit bad_crc [FRAMES];
  int start_bit [PAIRS];
  int boundary [PAIRS];
  int noise_taps = 3;
  bit zero_bodies = 0;
  int frames_used = 6000;

  function automatic logic [15:0] crc16(logic [WORD_BITS-1:0] word);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = WORD_BITS - 1; b >= 16; b--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[b]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  task automatic build_frame(int j);
    logic [WORD_BITS-1:0] word;
    logic [113:0] stream;
    logic [7:0] frame;
    frame = 8'(j);
    word = {frame, (data_frame[j] ? bodies[j] : {BODY_BITS{1'b0}}), 16'd0};
    word[15:0] = crc16(word);
    if (bad_crc[j])
      word[20] = !word[20];
    stream = keystream(frame);
    for (int t = 0; t < WORD_BITS - 8; t++)
      word[WORD_BITS-9-t] ^= stream[113-t];
    for (int k = 0; k < PAIRS; k++)
      blocks[j][k] = {(data_frame[j] ? HEADER_DATA : HEADER_IDLE), word[WORD_BITS-1-38*k -: 38]};
    if (bad_header[j])
      blocks[j][PAIRS-1][39:38] = 2'b11;
  endtask

  function automatic bit true_bit(int k, longint n);
    longint position;
    int j;
    position = n - start_bit[k];
    if (position < 0)
      return 1'b0;
    j = int'(position / 40);
    if (j >= frames_used)
      return 1'b0;
    return blocks[j][k][39 - int'(position % 40)];
  endfunction

  // Each DELAYF has eye edges at boundary[k] (0 to 79) and every 80 taps (one 2000 ps bit at
  // 25 ps a tap) after it. Within noise_taps - 1 taps of an edge every sample is random, and
  // past it the bit seen is one earlier. With +noise_taps=0 the edge is sharp, as with the
  // DELAYF model of the top-level testbench.
  function automatic bit sample(int k, longint n, int tap);
    int delay;
    int distance;
    bit noise;
    delay = 0;
    distance = 1000;
    for (int edge_tap = boundary[k]; edge_tap < 128; edge_tap += 80) begin
      if (tap >= edge_tap)
        delay++;
      if ((tap - edge_tap < 0 ? edge_tap - tap : tap - edge_tap) < distance)
        distance = tap - edge_tap < 0 ? edge_tap - tap : tap - edge_tap;
    end
    noise = distance < noise_taps && (((n * 2654435761 + longint'(tap) * 40503 + longint'(k) * 977) >> 7) & 1) == 1;
    return true_bit(k, n - delay) ^ noise;
  endfunction

  // clocks and phase
  logic clk = 0;
  logic rst = 1;
  logic [3:0] phase = 0;
  longint cycle = 0;

  always #4 clk = !clk;

  always_ff @(posedge clk) begin
    phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
    cycle <= cycle + 1;
  end

  // two receivers
  logic enable = 1;
  logic retrain = 0;
  logic [4:0] frames_per_tap = 5'd16;
  logic [3:0] tap_step = 4'd4;

  logic [3:0] words [2][PAIRS];
  logic [PAIRS-1:0] loadn [2];
  logic [PAIRS-1:0] move [2];
  logic [PAIRS-1:0] direction [2];
  logic strobe [2];
  logic [7:0] number [2];
  logic [BODY_BITS-1:0] body [2];
  logic data [2];
  logic good [2];
  logic locked [2];
  logic header_error [2];
  logic crc_error [2];
  logic [6:0] taps [2][PAIRS];
  logic [5:0] offsets [2][PAIRS];
  logic [5:0] end_position [2];
  logic [6:0] end_tap [2];
  logic [3:0] strobe_phase [2];

  link_receiver #(.PAIRS(PAIRS)) reference (
    .clk, .rst, .words(words[0]), .phase, .enable, .retrain, .frames_per_tap, .tap_step,
    .delay_loadn(loadn[0]), .delay_move(move[0]), .delay_direction(direction[0]),
    .frame_strobe(strobe[0]), .frame_number(number[0]), .frame_body(body[0]), .frame_data(data[0]),
    .frame_good(good[0]), .locked(locked[0]), .header_error(header_error[0]), .crc_error(crc_error[0]),
    .taps(taps[0]), .offsets(offsets[0]), .end_position(end_position[0]), .end_tap(end_tap[0]),
    .strobe_phase(strobe_phase[0])
  );

`ifdef BROKEN
  link_receiver_compact_broken #(.PAIRS(PAIRS)) compact (
`else
  link_receiver_compact #(.PAIRS(PAIRS)) compact (
`endif
    .clk, .rst, .words(words[1]), .phase, .enable, .retrain, .frames_per_tap, .tap_step,
    .delay_loadn(loadn[1]), .delay_move(move[1]), .delay_direction(direction[1]),
    .frame_strobe(strobe[1]), .frame_number(number[1]), .frame_body(body[1]), .frame_data(data[1]),
    .frame_good(good[1]), .locked(locked[1]), .header_error(header_error[1]), .crc_error(crc_error[1]),
    .taps(taps[1]), .offsets(offsets[1]), .end_position(end_position[1]), .end_tap(end_tap[1]),
    .strobe_phase(strobe_phase[1])
  );

  // DELAYF tap models
  int tap [2][PAIRS];

  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < PAIRS; k++)
        if (!loadn[r][k])
          tap[r][k] <= 0;
        else if (move[r][k] && !direction[r][k] && tap[r][k] < 127)
          tap[r][k] <= tap[r][k] + 1;

  // Q0 is the earliest bit and lands in word[3]
  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < PAIRS; k++)
        for (int i = 0; i < 4; i++)
          words[r][k][3-i] <= sample(k, 4 * cycle + i, tap[r][k]);

  // comparison while both are locked
  bit compare = 0;
  bit cycle_exact = 0;
  int compared_frames = 0;
  int frame_mismatches = 0;
  int error_mismatches = 0;
  int spec_frames = 0;
  int spec_errors = 0;
  int header_pulses [2];
  int crc_pulses [2];
  bit lost [2];
  longint last_frame = -1;

  function automatic longint sent_index(logic [7:0] frame);
    longint j;
    j = (cycle - 8) / 10;
    while (j >= 0 && 8'(j) != frame)
      j--;
    return j;
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (header_error[r])
        header_pulses[r] <= header_pulses[r] + 1;
      if (crc_error[r])
        crc_pulses[r] <= crc_pulses[r] + 1;
      if (!locked[r])
        lost[r] <= 1'b1;
    end

    if (compare && cycle_exact && locked[0] && locked[1]) begin
      if (strobe[0] != strobe[1] || header_error[0] != header_error[1] || crc_error[0] != crc_error[1])
        error_mismatches <= error_mismatches + 1;
      if (strobe[0] && strobe[1]) begin
        compared_frames <= compared_frames + 1;
        if (number[0] != number[1] || body[0] != body[1] || good[0] != good[1] || data[0] != data[1])
          frame_mismatches <= frame_mismatches + 1;
      end
    end

    // the compact receiver against what was sent
    if (compare && locked[1] && strobe[1] && good[1]) begin
      longint j;
      j = sent_index(number[1]);
      spec_frames <= spec_frames + 1;
      if (j < 0 || data[1] != data_frame[j] || (data_frame[j] && body[1] != bodies[j]))
        spec_errors <= spec_errors + 1;
    end
  end

  task automatic wait_lock(string what, int frames);
    int waited;
    waited = 0;
    while (!(locked[0] && locked[1]) && waited < frames * 10) begin
      @(posedge clk);
      waited++;
    end
    check(locked[0], {"reference locks ", what});
    check(locked[1], {"compact locks ", what});
    if (locked[0] && locked[1]) begin
      bit same_taps;
      bit same_offsets;
      int margin [2];
      int smallest;
      same_taps = 1'b1;
      same_offsets = 1'b1;
      smallest = 1000;
      for (int k = 0; k < PAIRS; k++) begin
        margin = '{1000, 1000};
        for (int r = 0; r < 2; r++)
          for (int edge_tap = boundary[k]; edge_tap < 128; edge_tap += 80) begin
            int distance;
            distance = int'(taps[r][k]) - edge_tap;
            if (distance < 0)
              distance = -distance;
            if (distance < margin[r])
              margin[r] = distance;
          end
        $display("%s: pair %0d tap %0d/%0d offset %0d/%0d, %0d/%0d taps from an edge", what, k,
                 taps[0][k], taps[1][k], offsets[0][k], offsets[1][k], margin[0], margin[1]);
        if (taps[0][k] != taps[1][k])
          same_taps = 1'b0;
        if (offsets[0][k] != offsets[1][k])
          same_offsets = 1'b0;
        if (margin[1] < smallest)
          smallest = margin[1];
      end
      // A centred tap lies about 40 taps from both edges, less half a sweep step, and a
      // partial eye at the end of the range still leaves 30. 24 taps is 600 ps.
      check(smallest >= 24, $sformatf("compact taps at least 24 taps from an eye edge (%0d) %s",
                                      smallest, what));
      // The two sweeps see different frames and end runs by different rules, so their taps can
      // differ. The compact choice is then held against the eye and the sent frames only.
      if (same_taps)
        check(same_offsets, {"same offsets ", what});
      else
        $display("%s: taps differ, compact choice checked against the eye", what);
      cycle_exact = same_offsets;
      compare = 1'b1;
      repeat (8) @(posedge clk);
      if (same_offsets)
        check(end_position[0] == end_position[1] && strobe_phase[0] == strobe_phase[1]
              && (!same_taps || end_tap[0] == end_tap[1]), {"same end position and strobe phase ", what});
    end
  endtask

  task automatic run_frames(int frames);
    repeat (frames * 10) @(posedge clk);
  endtask

  task automatic check_agreement(string what, int minimum);
    if (cycle_exact) begin
      check(compared_frames >= minimum, $sformatf("%s: %0d frames compared", what, compared_frames));
      check(frame_mismatches == 0, $sformatf("%s: %0d frames differ", what, frame_mismatches));
      check(error_mismatches == 0, $sformatf("%s: %0d cycles of strobe or error pulses differ", what,
                                             error_mismatches));
    end else
      $display("%s: offsets differ, compact frames checked against the sent ones only", what);
    check(spec_frames >= minimum && spec_errors == 0,
          $sformatf("%s: %0d good frames against the sent ones, %0d wrong", what, spec_frames, spec_errors));
    compared_frames = 0;
    frame_mismatches = 0;
    error_mismatches = 0;
    spec_frames = 0;
    spec_errors = 0;
  endtask

  int loss_frame;
  int first_data;
  int base_bit;
  int setting;
  int lock_frames;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("frames_per_tap=%d", setting))
      frames_per_tap = 5'(setting);
    if ($value$plusargs("tap_step=%d", setting))
      tap_step = 4'(setting);
    void'($value$plusargs("noise_taps=%d", noise_taps));
    zero_bodies = $test$plusargs("zero_bodies");

    // Training deadline of the top-level testbench, at least 1000 frames. A full sweep at one tap
    // a step needs the longer run.
    lock_frames = (127 / (tap_step == 0 ? 1 : int'(tap_step)) + 1)
                  * ((frames_per_tap == 0 ? 1 : int'(frames_per_tap)) + 5) + 260;
    if (lock_frames < 1000)
      lock_frames = 1000;
    frames_used = 3 * lock_frames + 3000;
    if (frames_used < 6000)
      frames_used = 6000;
    if (frames_used > FRAMES) begin
      $display("FAIL: %0d frames needed, %0d built", frames_used, FRAMES);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end

    // frame content: idle frames first, then data with errors
    first_data = lock_frames;
    loss_frame = lock_frames + 1000;
    for (int j = 0; j < frames_used; j++) begin
      data_frame[j] = j >= first_data && $urandom_range(0, 3) != 0;
      for (int b = 0; b < BODY_BITS; b++)
        bodies[j][b] = 1'($urandom_range(0, 1));
      bad_header[j] = 1'b0;
      bad_crc[j] = 1'b0;
    end
    // Empty frames as the top-level testbench sends them, with the data header and a zero body
    if (zero_bodies)
      for (int j = 0; j < first_data; j++) begin
        data_frame[j] = 1'b1;
        bodies[j] = '0;
      end
    bad_header[first_data + 300] = 1'b1;
    bad_crc[first_data + 500] = 1'b1;
    for (int i = 0; i < 7; i++)
      bad_crc[loss_frame - 100 + 2 * i] = 1'b1;
    for (int j = loss_frame; j < loss_frame + 10; j++)
      bad_crc[j] = 1'b1;
    for (int j = 0; j < frames_used; j++)
      build_frame(j);

    // random bit phase per pair, up to 16 bits of skew, random eye edges
    base_bit = 40 + int'($urandom_range(0, 39));
    for (int k = 0; k < PAIRS; k++) begin
      start_bit[k] = base_bit + int'($urandom_range(0, 16));
      boundary[k] = $urandom_range(0, 79);
      $display("pair %0d: block start bit %0d, eye edge at tap %0d", k, start_bit[k], boundary[k]);
    end

    repeat (5) @(posedge clk);
    rst = 0;

    // training on empty frames
    wait_lock("on empty frames", lock_frames);
    while (cycle < longint'(first_data) * 10)
      @(posedge clk);
    check_agreement("empty frames", 50);

    // data frames with one header and one CRC error
    header_pulses = '{0, 0};
    crc_pulses = '{0, 0};
    lost = '{0, 0};
    while (cycle < longint'(loss_frame - 120) * 10)
      @(posedge clk);
    check_agreement("data frames", 800);
    check(header_pulses[0] == 1 && header_pulses[1] == 1,
          $sformatf("one header error pulse each (%0d, %0d)", header_pulses[0], header_pulses[1]));
    check(crc_pulses[0] == 1 && crc_pulses[1] == 1,
          $sformatf("one CRC error pulse each (%0d, %0d)", crc_pulses[0], crc_pulses[1]));
    check(!lost[0] && !lost[1], "no loss of lock over single errors");

    // seven bad frames within 16 keep the lock
    crc_pulses = '{0, 0};
    while (cycle < longint'(loss_frame - 20) * 10)
      @(posedge clk);
    check_agreement("seven bad frames", 50);
    check(crc_pulses[0] == 7 && crc_pulses[1] == 7,
          $sformatf("seven CRC error pulses each (%0d, %0d)", crc_pulses[0], crc_pulses[1]));
    check(!lost[0] && !lost[1], "no loss of lock over seven bad frames in 16");

    // ten bad frames in a row
    while (cycle < longint'(loss_frame + 12) * 10)
      @(posedge clk);
    check(lost[0] && lost[1], "both lose lock over ten bad frames");
    wait_lock("after loss", lock_frames + 500);
    run_frames(300);
    check_agreement("after loss", 200);

    // retrain request
    lost = '{0, 0};
    @(posedge clk);
    retrain <= 1'b1;
    @(posedge clk);
    retrain <= 1'b0;
    repeat (3) @(posedge clk);
    check(lost[0] && lost[1], "both leave lock on a retrain request");
    wait_lock("after a retrain request", lock_frames + 500);
    run_frames(300);
    check_agreement("after a retrain request", 200);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1;
    #(longint'(frames_used - 100) * 80);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
