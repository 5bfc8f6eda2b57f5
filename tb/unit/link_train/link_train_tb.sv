// Left side of the receivers at word level: nine link monitors and their shared training engine
`timescale 1ns/1ps
module link_train_tb;
  import ztrig_pkg::*;

  `include "link_stimulus.svh"

  localparam int LINKS = 9;
  localparam int PAIRS = 21;
  localparam int TIMING = 8;
  localparam logic [LINKS-1:0][1:0] PAIR_COUNTS = {2'd1, {4{2'd2}}, {4{2'd3}}};

  function automatic int pairs_of(int link);
    return int'(PAIR_COUNTS[link]);
  endfunction

  function automatic int first_pair(int link);
    return (link < 4) ? 3 * link : (link < 8) ? 12 + 2 * (link - 4) : 20;
  endfunction

  function automatic int link_of_pair(int pair);
    return (pair < 12) ? pair / 3 : (pair < 20) ? 4 + (pair - 12) / 2 : 8;
  endfunction

  int seed = 1;
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // stimulus
  int first_data = 1 << 30;
  bit dead [LINKS];
  int bad_from [LINKS];
  int start_bit [PAIRS];
  int boundary [PAIRS];
  int noise_taps = 2;
  bit idle_empty = 0;

  function automatic logic [89:0] body_of(int link, int frame);
    logic [95:0] value;
    int unsigned x;
    x = 32'(link * 7919 + frame * 104729 + 12345);
    for (int i = 0; i < 3; i++) begin
      x = x * 1664525 + 1013904223;
      value[32*i +: 32] = x;
    end
    return value[89:0] & ((90'd1 << (38 * pairs_of(link) - 24)) - 90'd1);
  endfunction

  // Empty frames carry the data header and a zero body, as the top-level testbench sends them.
  // Blocks of the last two frames of each link are kept, since the pairs of a link and their
  // delays never span more than two frames.
  logic [39:0] cache [LINKS][2][3];
  int cache_frame [LINKS][2];

  function automatic logic [39:0] block_of(int link, int pair, int frame);
    int slot;
    slot = frame % 2;
    if (cache_frame[link][slot] != frame) begin
      logic [113:0] word;
      logic [89:0] body;
      body = (frame >= first_data) ? body_of(link, frame) : '0;
      word = encode_word(pairs_of(link), 8'(frame), body);
      for (int k = 0; k < pairs_of(link); k++)
        cache[link][slot][k] = pair_block(pairs_of(link), k, (frame >= first_data || !idle_empty) ? HEADER_DATA
                                                                                                : HEADER_IDLE, word);
      if (frame >= bad_from[link] && frame < bad_from[link] + 10)
        cache[link][slot][pairs_of(link) - 1][7] ^= 1'b1;
      cache_frame[link][slot] = frame;
    end
    return cache[link][slot][pair];
  endfunction

  function automatic bit true_bit(int p, longint n);
    longint position;
    int link;
    link = link_of_pair(p);
    position = n - start_bit[p];
    if (position < 0 || dead[link])
      return 1'b0;
    return block_of(link, p - first_pair(link), int'(position / 40))[39 - int'(position % 40)];
  endfunction

  // Each DELAYF has eye edges at boundary[p] (0 to 79) and every 80 taps (one 2000 ps bit at
  // 25 ps a tap) after it. Within noise_taps - 1 taps of an edge every sample is random, and
  // past it the bit seen is one earlier.
  function automatic bit sample(int p, longint n, int tap);
    int delay;
    int distance;
    bit noise;
    delay = 0;
    distance = 1000;
    for (int edge_tap = boundary[p]; edge_tap < 128; edge_tap += 80) begin
      if (tap >= edge_tap)
        delay++;
      if ((tap - edge_tap < 0 ? edge_tap - tap : tap - edge_tap) < distance)
        distance = tap - edge_tap < 0 ? edge_tap - tap : tap - edge_tap;
    end
    noise = distance < noise_taps && (((n * 2654435761 + longint'(tap) * 40503 + longint'(p) * 977) >> 7) & 1) == 1;
    return true_bit(p, n - delay) ^ noise;
  endfunction

  // clock and side phase
  logic clk = 0;
  logic rst = 1;
  logic [3:0] phase = 0;
  longint cycle = 0;

  always #4 clk = !clk;

  always_ff @(posedge clk) begin
    phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
    cycle <= cycle + 1;
  end

  // engine
  logic [4:0] frames_per_tap = 5'd8;
  logic [3:0] tap_step = 4'd8;
  logic [LINKS-1:0] enable = '1;
  logic [LINKS-1:0] retrain = '0;

  logic [3:0] report_words [LINKS];
  logic [LINKS-1:0] report_strobes;
  logic [LINKS-1:0] report_goods;
  logic [LINKS-1:0] report_settleds;
  logic [LINKS-1:0] report_requests;
  logic [LINKS-1:0] report_restarts;
  logic [LINKS-1:0] select;
  logic [2:0] pair_select;
  logic delay_load;
  logic delay_move;
  logic offset_write;
  logic [5:0] offsets [3];
  logic checking;
  logic lock;

  link_training_engine #(
    .LINKS(LINKS),
    .PAIR_COUNTS(PAIR_COUNTS),
    .TIMING_INDEX(TIMING)
  ) engine (
    .clk,
    .rst,
    .phase,
    .frames_per_tap,
    .tap_step,
    .words(report_words),
    .strobes(report_strobes),
    .goods(report_goods),
    .settleds(report_settleds),
    .requests(report_requests),
    .restarts(report_restarts),
    .select,
    .pair_select,
    .delay_load,
    .delay_move,
    .offset_write,
    .offsets,
    .checking,
    .lock
  );

  // links
  logic [LINKS-1:0] locked;
  logic [LINKS-1:0] strobe;
  logic [LINKS-1:0] good;
  logic [LINKS-1:0] header_error;
  logic [LINKS-1:0] crc_error;
  logic [7:0] number [LINKS];
  logic [89:0] body [LINKS];
  logic [6:0] taps [PAIRS];
  logic [5:0] pair_offsets [PAIRS];
  logic [PAIRS-1:0] loadn;
  logic [PAIRS-1:0] move;
  logic [3:0] words [PAIRS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    localparam int COUNT = pairs_of(l);
    localparam int FIRST = first_pair(l);

    logic [3:0] link_words [COUNT];
    logic [COUNT-1:0] link_loadn;
    logic [COUNT-1:0] link_move;
    logic [6:0] link_taps [COUNT];
    logic [5:0] link_offsets [COUNT];
    logic [38*COUNT-25:0] link_body;

    for (genvar k = 0; k < COUNT; k++) begin : g_pair
      assign link_words[k] = words[FIRST + k];
      assign loadn[FIRST + k] = link_loadn[k];
      assign move[FIRST + k] = link_move[k];
      assign taps[FIRST + k] = link_taps[k];
      assign pair_offsets[FIRST + k] = link_offsets[k];
    end

    assign body[l] = 90'(link_body);

    link_monitor #(.PAIRS(COUNT)) monitor (
      .clk,
      .rst,
      .words(link_words),
      .phase,
      .enable(enable[l]),
      .retrain(retrain[l]),
      .command_select(select[l]),
      .command_pair(pair_select),
      .command_load(delay_load),
      .command_move(delay_move),
      .command_write(offset_write),
      .command_offsets(offsets),
      .command_check(checking),
      .command_lock(lock),
      .report_word(report_words[l]),
      .report_strobe(report_strobes[l]),
      .report_good(report_goods[l]),
      .report_settled(report_settleds[l]),
      .report_request(report_requests[l]),
      .report_restart(report_restarts[l]),
      .delay_loadn(link_loadn),
      .delay_move(link_move),
      .delay_direction(),
      .frame_strobe(strobe[l]),
      .frame_number(number[l]),
      .frame_body(link_body),
      .frame_data(),
      .frame_good(good[l]),
      .strobe_ahead(),
      .good_ahead(),
      .keep_ahead(),
      .number_ahead(),
      .locked(locked[l]),
      .header_error(header_error[l]),
      .crc_error(crc_error[l]),
      .taps(link_taps),
      .offsets(link_offsets),
      .end_position(),
      .end_tap(),
      .strobe_phase()
    );
  end

  // DELAYF tap models, and Q0 as the earliest bit in word[3]
  int tap [PAIRS];

  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++) begin
      if (!loadn[p])
        tap[p] <= 0;
      else if (move[p] && tap[p] < 127)
        tap[p] <= tap[p] + 1;
      for (int i = 0; i < 4; i++)
        words[p][3-i] <= sample(p, 4 * cycle + i, tap[p]);
    end

  // turns as the engine starts them, and moves outside the selected link
  int turns [$];
  int stray_commands = 0;
  logic [LINKS-1:0] select_previous = '0;

  always_ff @(posedge clk) begin
    select_previous <= select;
    for (int l = 0; l < LINKS; l++)
      if (select[l] && !select_previous[l])
        turns.push_back(l);
    if ((delay_load || delay_move) && $countones(select) != 1)
      stray_commands <= stray_commands + 1;
  end

  // sweeps started on pair 0, the LOAD step of the engine
  int sweep_starts = 0;

  always_ff @(posedge clk)
    if (engine.step_bits == 4'd1 && engine.pair == 2'd0 && !engine.centring)
      sweep_starts <= sweep_starts + 1;

  // Settle waits. Every SETTLE and POSITION_SETTLE must see two of the engine's frame boundaries
  // after its last load or move command before it ends. A boundary in the cycle of a command does
  // not count. An exit caused by a retrain request or a disable is not a settle and is skipped.
  int boundaries = 0;
  int settles = 0;
  int short_settles = 0;
  int first_points = 0;
  int short_first_points = 0;
  logic [3:0] settle_previous = '0;
  logic [1:0] pair_previous = '0;
  logic following_pair = 1'b0;

  always_ff @(posedge clk) begin
    bit settle_end;
    settle_previous <= engine.step_bits;
    pair_previous <= engine.pair;
    if (engine.loading || engine.moving)
      boundaries <= 0;
    else if (engine.word_phase == 4'd0)
      boundaries <= boundaries + 1;

    // LOAD of the next pair straight from POSITION_SETTLE
    if (engine.step_bits == 4'd1 && settle_previous != 4'd1)
      following_pair <= settle_previous == 4'd8 && engine.pair != 2'd0;

    settle_end = (settle_previous == 4'd2 && engine.step_bits == 4'd3)
                 || (settle_previous == 4'd8 && (engine.step_bits == 4'd9 || engine.step_bits == 4'd10
                     || (engine.step_bits == 4'd1 && engine.pair == pair_previous + 2'd1)));
    if (settle_end) begin
      bit first_point;
      first_point = settle_previous == 4'd2 && engine.sweep_tap == 8'd0;
      settles <= settles + 1;
      if (first_point && following_pair)
        first_points <= first_points + 1;
      if (boundaries < 2) begin
        short_settles <= short_settles + 1;
        if (first_point && following_pair)
          short_first_points <= short_first_points + 1;
        if (short_settles < 3)
          $display("settle of link %0d pair %0d at tap %0d ended after %0d frame boundaries (cycle %0d)",
                   engine.link, pair_previous, engine.sweep_tap, boundaries, cycle);
      end
    end
  end

  // lengths of the lock check trials, from one bad frame to the next
  int trial_lengths [int];
  longint advance_cycle = -1;
  logic [3:0] step_previous = '0;

  always_ff @(posedge clk) begin
    step_previous <= engine.step_bits;
    if (engine.step_bits == 4'd11 && step_previous == 4'd10) begin
      if (advance_cycle >= 0)
        trial_lengths[int'(cycle - advance_cycle)] = trial_lengths.exists(int'(cycle - advance_cycle))
                                                     ? trial_lengths[int'(cycle - advance_cycle)] + 1 : 1;
      advance_cycle <= cycle;
    end else if (engine.step_bits != 4'd10 && engine.step_bits != 4'd11)
      advance_cycle <= -1;
  end

  // centrings, and second sweeps at the next bit position
  int centrings = 0;
  int second_sweeps = 0;

  always_ff @(posedge clk) begin
    if (engine.step_bits == 4'd1 && engine.centring && !engine.shifting)
      centrings <= centrings + 1;
    if (engine.shift_offset)
      second_sweeps <= second_sweeps + 1;
  end

  final begin
    string text;
    text = "";
    foreach (trial_lengths[length])
      text = {text, $sformatf(" %0d:%0d", length, trial_lengths[length])};
    $display("trial lengths in cycles (length:count)%s", text);
    $display("%0d pairs centred, %0d of them swept again at the next bit position", centrings, second_sweeps);
    $display("%0d settles, %0d short, %0d first points after another pair, %0d of them short",
             settles, short_settles, first_points, short_first_points);
  end

  // +trace_pair=N prints the sweep points of one pair
  int trace_pair = -1;
  logic [39:0] survivors_seen;

  initial void'($value$plusargs("trace_pair=%d", trace_pair));

  always_ff @(posedge clk)
    if (trace_pair >= 0 && engine.pass_update && engine.pass_first
        && first_pair(int'(engine.link)) + int'(engine.pair) == trace_pair)
      $display("pair %0d point %0d: clean %0d common %0d balance %0d run %0d best %0d survivors %010h run %010h",
               trace_pair, engine.sweep_tap, engine.any_clean, engine.any_common, $signed(engine.balance),
               engine.run_length, engine.best_length, engine.survivors, engine.run_mask);

  // every good frame of a locked link against what was sent
  int frames_checked [LINKS];
  int frames_wrong [LINKS];
  int lock_drops [LINKS];
  int error_pulses [LINKS];
  logic [LINKS-1:0] locked_previous = '0;

  always_ff @(posedge clk) begin
    locked_previous <= locked;
    for (int l = 0; l < LINKS; l++) begin
      if (locked_previous[l] && !locked[l])
        lock_drops[l] <= lock_drops[l] + 1;
      if (header_error[l] || crc_error[l])
        error_pulses[l] <= error_pulses[l] + 1;
      if (locked[l] && strobe[l] && good[l]) begin
        int j;
        logic [89:0] expected;
        j = int'((cycle - 8) / 10);
        while (j > 0 && 8'(j) != number[l])
          j--;
        expected = (j >= first_data) ? body_of(l, j) : '0;
        frames_checked[l] <= frames_checked[l] + 1;
        if (body[l] != expected)
          frames_wrong[l] <= frames_wrong[l] + 1;
      end
    end
  end

  task automatic clear_counts();
    for (int l = 0; l < LINKS; l++) begin
      frames_checked[l] = 0;
      frames_wrong[l] = 0;
      lock_drops[l] = 0;
      error_pulses[l] = 0;
    end
    turns.delete();
    sweep_starts = 0;
  endtask

  // A link may wait for one turn of every other link. A pair takes its sweep points of
  // frames_per_tap + 5 frames, one or two centring sweeps of 16 points and up to 14 probes of
  // frames_per_tap + 8 frames each, and three moves of 30 frames (to the swept tap, through the
  // probes and to the centred tap). A link takes a lock check before and one after the
  // centring, at most 260 frames each. A whole round is the bound for any link.
  function automatic int round_frames();
    int points;
    points = (127 + int'(tap_step)) / int'(tap_step);
    return PAIRS * (points * (int'(frames_per_tap) + 5) + 46 * (int'(frames_per_tap) + 8) + 90) + LINKS * 520;
  endfunction

  task automatic wait_locked(logic [LINKS-1:0] mask, int frames, string what);
    int waited;
    waited = 0;
    while ((locked & mask) != mask && waited < frames * 10) begin
      @(posedge clk);
      waited++;
    end
    check((locked & mask) == mask, $sformatf("%s within %0d frames (locked %b)", what, frames, locked));
    $display("%0t: %s after %0d frames", $time, what, waited / 10);
  endtask

  task automatic check_margins(string what);
    int smallest;
    smallest = 1000;
    for (int p = 0; p < PAIRS; p++) begin
      int margin;
      if (dead[link_of_pair(p)] || !locked[link_of_pair(p)])
        continue;
      margin = 1000;
      for (int edge_tap = boundary[p]; edge_tap < 128; edge_tap += 80) begin
        int distance;
        distance = int'(taps[p]) - edge_tap;
        if (distance < 0)
          distance = -distance;
        if (distance < margin)
          margin = distance;
      end
      if (margin < smallest)
        smallest = margin;
      if (margin < 24)
        $display("pair %0d tap %0d offset %0d, eye edge at tap %0d", p, taps[p], pair_offsets[p], boundary[p]);
      if (int'(taps[p]) != tap[p])
        check(0, $sformatf("pair %0d tap copies %0d follow the DELAYF at %0d", p, taps[p], tap[p]));
    end
    // A centred tap lies about 40 taps from both edges, and a partial eye at the end of the
    // range still leaves 28. 24 taps is 600 ps.
    check(smallest >= 24, $sformatf("taps at least 24 taps from an eye edge (%0d) %s", smallest, what));
    check_centres(what);
  endtask

  // Every locked pair must sit in the middle of the clean taps around its tap, to within half a
  // tap. A tap is clean from noise_taps after an eye edge to noise_taps before the next one (the
  // last tap before it when the edges are sharp). The model has no edges outside the range, so
  // the eyes at its ends are clean up to tap 0 and tap 127. A centring sweep of 8 taps alone
  // would miss the middle by up to 4 taps, so some pair of every run must have its coarse middle
  // more than a tap off.
  task automatic check_centres(string what);
    int off_centre;
    int coarse_off;
    off_centre = 0;
    coarse_off = 0;
    for (int p = 0; p < PAIRS; p++) begin
      int edge_tap;
      int low;
      int high;
      int coarse;
      if (dead[link_of_pair(p)] || !locked[link_of_pair(p)])
        continue;
      edge_tap = boundary[p] - 80;
      while (edge_tap + 80 <= int'(taps[p]))
        edge_tap += 80;
      low = (edge_tap < 0) ? 0 : edge_tap + noise_taps;
      high = (edge_tap + 80 > 127) ? 127 : edge_tap + 80 - ((noise_taps > 1) ? noise_taps : 1);
      coarse = (8 * ((low + 7) / 8) + 8 * (high / 8)) / 2;
      if (2 * coarse - (low + high) > 2 || (low + high) - 2 * coarse > 2)
        coarse_off++;
      if (2 * int'(taps[p]) - (low + high) > 1 || (low + high) - 2 * int'(taps[p]) > 1) begin
        off_centre++;
        $display("pair %0d tap %0d, clean taps %0d to %0d", p, taps[p], low, high);
      end
    end
    check(off_centre == 0, $sformatf("every tap within half a tap of the middle of its clean taps (%0d off) %s",
                                     off_centre, what));
    check(coarse_off > 0, $sformatf("some coarse middles more than a tap off (%0d pairs) %s", coarse_off, what));
  endtask

  function automatic string turn_list();
    string text;
    text = "";
    foreach (turns[i])
      text = {text, $sformatf(" %0d", turns[i])};
    return text;
  endfunction

  initial begin
    int setting;
    int round;
    int wrong;
    int checked;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("frames_per_tap=%d", setting))
      frames_per_tap = 5'(setting);
    if ($value$plusargs("tap_step=%d", setting))
      tap_step = 4'(setting);
    void'($value$plusargs("noise_taps=%d", noise_taps));
    idle_empty = $test$plusargs("idle_empty");
    round = round_frames();
    $display("round bound %0d frames", round);

    // random bit phase per link, up to 16 bits of pair skew, random eye edges
    for (int l = 0; l < LINKS; l++) begin
      int base;
      base = 40 + int'($urandom_range(0, 39));
      dead[l] = 1'b0;
      bad_from[l] = 1 << 30;
      cache_frame[l] = '{-1, -1};
      for (int k = 0; k < pairs_of(l); k++) begin
        start_bit[first_pair(l) + k] = base + ((k == 0) ? 0 : int'($urandom_range(0, 16)));
        boundary[first_pair(l) + k] = $urandom_range(0, 79);
      end
    end

    // Stereo link 0 has no cable at power-up. The timing link must still come first, and link 0
    // must cost one turn a round and never hold the engine.
    dead[0] = 1'b1;
    clear_counts();
    repeat (5) @(posedge clk);
    rst = 0;
    wait_locked(9'h1fe, round, "every live link locks on empty frames with link 0 dead");
    check(turns.size() > 0 && turns[0] == TIMING, $sformatf("timing link trained first (turns%s)", turn_list()));
    begin
      int expected [$];
      bit in_order;
      expected = '{TIMING, 0, 1, 2, 3, 4, 5, 6, 7};
      in_order = turns.size() >= 9;
      for (int i = 0; i < 9 && i < turns.size(); i++)
        if (turns[i] != expected[i])
          in_order = 1'b0;
      check(in_order, $sformatf("first round in order 8, 0 to 7 (turns%s)", turn_list()));
    end
    check(!locked[0], "dead link 0 stays unlocked");
    check(stray_commands == 0, "tap commands only with one link selected");
    check_margins("on empty frames");

    // data frames
    first_data = int'(cycle / 10) + 4;
    repeat (300) @(posedge clk);
    clear_counts();
    repeat (2000) @(posedge clk);
    wrong = 0;
    checked = 0;
    for (int l = 1; l < LINKS; l++) begin
      wrong += frames_wrong[l] + lock_drops[l] + error_pulses[l];
      checked += frames_checked[l];
    end
    check(checked >= 8 * 190 && wrong == 0,
          $sformatf("locked links deliver the sent frames (%0d checked, %0d wrong or dropped)", checked, wrong));

    // The cable of link 0 is plugged in. Its turn may have begun before that, with the first
    // sweep points dead, so the link is retrained once before its taps are judged.
    clear_counts();
    dead[0] = 1'b0;
    wait_locked(9'h1ff, round, "link 0 locks once its cable is in");
    @(posedge clk) retrain <= 9'b0_0000_0001;
    @(posedge clk) retrain <= '0;
    repeat (20) @(posedge clk);
    wait_locked(9'h1ff, round, "link 0 locks again after a retrain request");
    check_margins("after link 0 came up");

    // Loss and retrain of axial link 1 (index 5) alone
    clear_counts();
    bad_from[5] = int'(cycle / 10) + 3;
    repeat (300) @(posedge clk);
    check(!locked[5], "link 5 loses lock over ten bad frames");
    wait_locked(9'h1ff, round, "link 5 trains again alone");
    check(turns.size() == 1 && turns[0] == 5, $sformatf("only link 5 had a turn (turns%s)", turn_list()));
    wrong = 0;
    for (int l = 0; l < LINKS; l++)
      if (l != 5)
        wrong += lock_drops[l] + error_pulses[l] + frames_wrong[l];
    check(wrong == 0, "the other links stay locked and clean meanwhile");
    check_margins("after the loss of link 5");

    // The timing link drops together with links 2 and 6 and is served first, the others in
    // round-robin order from the link after the last turn (link 5).
    clear_counts();
    @(posedge clk);
    retrain <= 9'b1_0100_0100;
    @(posedge clk);
    retrain <= '0;
    wait_locked(9'h1ff, round, "links 2, 6 and 8 train again after a retrain request");
    check(turns.size() == 3 && turns[0] == TIMING && turns[1] == 6 && turns[2] == 2,
          $sformatf("timing link first, then 6 and 2 (turns%s)", turn_list()));

    // A retrain request of the link in turn restarts its turn, and a disabled link ends it.
    clear_counts();
    @(posedge clk) retrain <= 9'b0_0000_1000;
    @(posedge clk) retrain <= '0;
    @(posedge clk iff select[3]);
    repeat (4000) @(posedge clk);
    @(posedge clk) retrain <= 9'b0_0000_1000;
    @(posedge clk) retrain <= '0;
    wait_locked(9'h1ff, round, "link 3 locks after a retrain request in its turn");
    check(turns.size() == 1 && turns[0] == 3 && sweep_starts == 2,
          $sformatf("the request started link 3's sweep again (turns%s, %0d sweeps)", turn_list(), sweep_starts));
    clear_counts();
    @(posedge clk) retrain <= 9'b0_0001_0000;
    @(posedge clk) retrain <= '0;
    @(posedge clk iff select[4]);
    repeat (2000) @(posedge clk);
    enable[4] <= 1'b0;
    repeat (200) @(posedge clk);
    check(select == '0, "disabling the link in turn ends the turn");
    enable[4] <= 1'b1;
    wait_locked(9'h1ff, round, "link 4 locks once enabled again");
    check_margins("at the end");
    check(short_settles == 0,
          $sformatf("every settle waits two frame boundaries (%0d of %0d short, %0d of %0d first points after another pair)",
                    short_settles, settles, short_first_points, first_points));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1;
    #(longint'(80) * 400000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
