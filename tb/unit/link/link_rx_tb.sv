// Receiver, deskew and alignment test on all thirteen links at bit level
`timescale 1ps/1ps
module link_rx_tb;
  import ztrig_pkg::*;

  `include "link_stimulus.svh"

  localparam logic [19:0] FIRST_FRAME = 20'h123F0;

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

  // clocks: core and ctrl rise together, the left sclk follows core by 600 ps, the right side at a random phase
  logic core_clk = 0;
  logic ctrl_clk = 0;
  logic sclk_left = 0;
  logic edge_left = 0;
  logic sclk_right = 0;
  logic edge_right = 0;
  int seed;
  int right_delay;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    right_delay = $urandom_range(0, 7999);
  end

  initial forever begin
    #4000 core_clk = 1;
    #4000 core_clk = 0;
  end

  initial begin
    #4000;
    forever begin
      ctrl_clk = 1;
      #8000 ctrl_clk = 0;
      #8000;
    end
  end

  initial begin
    #4600;
    forever begin
      sclk_left = 1;
      edge_left = 1;
      #2000 edge_left = 0;
      #2000 sclk_left = 0;
      edge_left = 1;
      #2000 edge_left = 0;
      #2000;
    end
  end

  initial begin
    #1;
    #(4000 + right_delay);
    forever begin
      sclk_right = 1;
      edge_right = 1;
      #2000 edge_right = 0;
      #2000 sclk_right = 0;
      edge_right = 1;
      #2000 edge_right = 0;
      #2000;
    end
  end

  // resets, the sclk sides released two edges after the divider release
  logic core_rst = 1;
  logic ctrl_rst = 1;
  logic config_rst = 1;
  logic left_divider_reset = 1;
  logic [1:0] left_chain = 2'b11;
  logic [1:0] right_chain = 2'b11;
  logic sclk_left_rst;
  logic sclk_right_rst;

  always_ff @(posedge sclk_left or posedge left_divider_reset)
    if (left_divider_reset)
      left_chain <= 2'b11;
    else
      left_chain <= {left_chain[0], 1'b0};

  always_ff @(posedge sclk_right or posedge left_divider_reset)
    if (left_divider_reset)
      right_chain <= 2'b11;
    else
      right_chain <= {right_chain[0], 1'b0};

  logic left_soft_reset = 0;

  assign sclk_left_rst = left_chain[1] | left_soft_reset;
  assign sclk_right_rst = right_chain[1];

  initial begin
    repeat (10) @(posedge ctrl_clk);
    ctrl_rst <= 0;
    config_rst <= 0;
    @(posedge core_clk);
    core_rst <= 0;
    repeat (5) @(posedge core_clk);
    left_divider_reset <= 0;
  end

  // registers
  logic [12:0] link_enable = '1;
  logic [12:0] retrain_request = '0;
  logic [4:0] frames_per_tap = 5'd12;
  logic [3:0] tap_step = 4'd16 - 4'd1;
  logic [6:0] alignment_point = link_pkg::ALIGNMENT_POINT_RESET;

  initial begin
    int value;
    if ($value$plusargs("alignment=%d", value))
      alignment_point = 7'(value);
  end
  logic phase_store = 0;

  // transmitters
  function automatic int pairs_of(int link);
    return (link < 8) ? 3 : (link < 12) ? 2 : 1;
  endfunction

  function automatic int link_of_pair(int pair);
    return (pair < 24) ? pair / 3 : (pair < 32) ? 8 + (pair - 24) / 2 : 12;
  endfunction

  function automatic int index_in_link(int pair);
    return (pair < 24) ? pair % 3 : (pair < 32) ? (pair - 24) % 2 : 0;
  endfunction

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

  int link_start [13];
  int data_from [13];
  int bad_header_frame [13];
  int bad_crc_frame [13];
  int loss_from [13];

  // links 1 and 6 end exactly three frames after the timing link, link 9 runs a frame ahead
  localparam int LATE_START = 200000 + 3 * FRAME_PS - 16 * BIT_PS;

  initial begin
    for (int l = 0; l < 13; l++) begin
      link_start[l] = (l == 12) ? 200000
                    : (l == 1 || l == 6) ? LATE_START
                    : (l == 9) ? 200000 - FRAME_PS
                    : 200000 + $urandom_range(0, 2 * FRAME_PS);
      data_from[l] = 1 << 30;
      bad_header_frame[l] = -1;
      bad_crc_frame[l] = -1;
      loss_from[l] = 1 << 30;
    end
  end

  function automatic logic [39:0] make_block(int link, int pair, int frame);
    logic [19:0] number;
    logic [89:0] body;
    logic [1:0] header;
    logic [39:0] block;
    number = FIRST_FRAME + 20'(frame);
    if (link == 12) begin
      body = 90'({1'b0, 1'b0, number[19:8]});
      header = HEADER_DATA;
    end else if (frame >= data_from[link]) begin
      body = body_of(link, frame);
      header = HEADER_DATA;
    end else begin
      body = '0;
      header = HEADER_IDLE;
    end
    block = pair_block(pairs_of(link), pair, header, encode_word(pairs_of(link), number[7:0], body));
    if (pair == 0 && (frame == bad_header_frame[link]
                      || (frame >= loss_from[link] && frame < loss_from[link] + 16 && frame % 2 == 0)))
      block[39:38] = 2'b11;
    if (pair == pairs_of(link) - 1 && frame == bad_crc_frame[link])
      block[7] = !block[7];
    return block;
  endfunction

  logic [32:0] pins = '0;
  int pair_start [33];

  for (genvar p = 0; p < 33; p++) begin : g_driver
    initial begin
      int link;
      int pair;
      int skew;
      link = link_of_pair(p);
      pair = index_in_link(p);
      #1;
      skew = (link == 12) ? 0 : (pair == pairs_of(link) - 1 && link_start[link] == LATE_START) ? 16 * BIT_PS
                                                                                       : $urandom_range(0, 16 * BIT_PS);
      pair_start[p] = link_start[link] + skew;
      #(link_start[link] + skew);
      for (int frame = 0; ; frame++) begin
        logic [39:0] block;
        block = make_block(link, pair, frame);
        for (int b = 39; b >= 0; b--) begin
          pins[p] = block[b];
          #(BIT_PS);
        end
      end
    end
  end

  // device
  logic [12:0] locked;
  logic [32:0][6:0] pair_tap;
  logic [32:0][5:0] pair_offset;
  logic [12:0] header_error;
  logic [12:0] crc_error;
  logic [12:0][5:0] arrival_phase;
  logic latency_unverified_status;
  aligned_frame_t aligned;
  ecc_event_t ecc_event;
  logic accept_valid;
  logic [11:0] accept_frame;
  logic [3:0] frame_phase;
  logic [19:0] frame_number;
  logic timing_locked;
  logic [5:0] timing_lead;
  logic latency_unverified;

  // high over the core edge between two ctrl edges, as the register file's mid edge phase
  logic core_mid_edge = 1'b0;

  always @(negedge core_clk)
    core_mid_edge <= ctrl_clk;

  link_rx_all dut (
    .timing_rx(pins[32]),
    .axial_rx(pins[31:24]),
    .stereo_rx(pins[23:0]),
    .edge_left_bank6(edge_left),
    .edge_left_bank7(edge_left),
    .sclk_left,
    .sclk_left_rst,
    .edge_right,
    .sclk_right,
    .sclk_right_rst,
    .link_rst({{5{sclk_left_rst}}, {4{sclk_right_rst}}, {4{sclk_left_rst}}}),
    .core_clk,
    .core_rst,
    .left_divider_reset,
    .left_bridge_set(left_divider_reset),
    .config_rst,
    .ctrl_clk,
    .ctrl_rst,
    .core_mid_edge,
    .link_enable,
    .retrain_request,
    .frames_per_tap,
    .tap_step,
    .alignment_point,
    .phase_store,
    .locked,
    .pair_tap,
    .pair_offset,
    .header_error,
    .crc_error,
    .arrival_phase,
    .stored_phase(),
    .latency_unverified_status,
    .aligned,
    .ecc_event,
    .accept_valid,
    .accept_frame,
    .frame_phase,
    .frame_number,
    .timing_locked,
    .frame_timing(),
    .timing_lead,
    .latency_unverified
  );

  // aligned frames against the transmitted content
  int unusable_count [13];
  int last_unusable [13];
  int body_errors = 0;
  int header_errors [13];
  int crc_errors [13];
  int aligned_frames = 0;
  bit checking = 0;

  int aligned_delay_low = 1000;
  int aligned_delay_high = -1000;

  always @(posedge core_clk) begin
    if (aligned.valid && checking) begin
      int frame;
      int delay;
      delay = int'(frame_number - aligned.frame) * 10 + int'(frame_phase);
      if (delay < aligned_delay_low)
        aligned_delay_low = delay;
      if (delay > aligned_delay_high)
        aligned_delay_high = delay;
      aligned_frames++;
      frame = int'(aligned.frame - FIRST_FRAME);
      for (int l = 0; l < 12; l++) begin
        logic [89:0] expected;
        logic [89:0] seen;
        expected = (frame >= data_from[l]) ? body_of(l, frame) : '0;
        seen = (l < 8) ? 90'(aligned.stereo[90*l +: 90]) : 90'(aligned.axial[52*(l-8) +: 52]);
        if (aligned.unusable[l]) begin
          unusable_count[l]++;
          last_unusable[l] = frame;
        end else if (seen != expected) begin
          body_errors++;
          if (body_errors < 5)
            $display("body mismatch link %0d frame %0d seen %023h expected %023h", l, frame, seen, expected);
        end
      end
      if (aligned.unusable[12]) begin
        unusable_count[12]++;
        last_unusable[12] = frame;
      end
    end
  end

  always @(posedge ctrl_clk)
    if (checking)
      for (int l = 0; l < 13; l++) begin
        header_errors[l] += int'(header_error[l]);
        crc_errors[l] += int'(crc_error[l]);
      end

  // the core frame count must never jump once it runs
  int frame_jumps = 0;
  bit watch_frames = 0;
  logic [3:0] previous_phase;
  logic [19:0] previous_frame;

  always @(posedge core_clk) begin
    if (watch_frames) begin
      if (frame_phase != ((previous_phase == 4'd9) ? 4'd0 : previous_phase + 4'd1)
          || frame_number != ((previous_phase == 4'd9) ? previous_frame + 20'd1 : previous_frame)) begin
        frame_jumps++;
        if (frame_jumps < 4)
          $display("%0t: core frame jumped from %0d/%0d to %0d/%0d", $time, previous_frame, previous_phase,
                   frame_number, frame_phase);
      end
    end
    previous_phase = frame_phase;
    previous_frame = frame_number;
  end

  // ECC events per deskew RAM
  int ecc_corrected [13];
  int ecc_uncorrectable [13];
  int ecc_wrong_address = 0;
  logic [2:0] ecc_slot;
  logic [9:0] ecc_address [13];

  always @(posedge core_clk)
    if (ecc_event.corrected || ecc_event.uncorrectable) begin
      int link;
      link = int'(ecc_event.ram) - 64;
      if (link < 0 || link > 12 || ecc_event.address != ecc_address[link])
        ecc_wrong_address++;
      else begin
        ecc_corrected[link] += int'(ecc_event.corrected);
        ecc_uncorrectable[link] += int'(ecc_event.uncorrectable);
      end
    end

  task automatic clear_counts();
    for (int l = 0; l < 13; l++) begin
      unusable_count[l] = 0;
      header_errors[l] = 0;
      crc_errors[l] = 0;
      last_unusable[l] = -1;
    end
    body_errors = 0;
    aligned_frames = 0;
  endtask

  function automatic int current_frame();
    return ($time - link_start[12]) / FRAME_PS;
  endfunction

  task automatic wait_frames(int count);
    #(count * FRAME_PS);
  endtask

  task automatic wait_locked(logic [12:0] mask, int limit_us, string what);
    int waited = 0;
    while ((locked & mask) != mask && waited < limit_us) begin
      #1000000;
      waited++;
    end
    check((locked & mask) == mask, what);
    $display("%0t: %s after %0d us, locked %b", $time, what, waited, locked);
  endtask

  initial begin
    int frame;
    int target;
    clear_counts();

    // deskew correction against the package decoder on every word
    begin
      int wrong = 0;
      for (int w = 0; w < (1 << 18); w++) begin
        logic [17:0] word;
        word = 18'(w);
        if (dut.g_link[0].deskew.correct(word[17:12] ^ secded_check(word[11:0]), word[11:0]) != secded_decode(word))
          wrong++;
      end
      check(wrong == 0, "deskew correction equals secded_decode on every word");
    end

    // Training on empty frames. The left side trains its 21 pairs one after the other, each
    // over 9 sweep points of 17 frames, up to two centring sweeps of 16 points and 14 probes of
    // 20 frames each and three moves of up to 30 frames, and runs two lock checks of up to 260
    // frames for each of its nine links, 29103 frames (2328 us) in all. The wait gives it 2380 us.
    wait_locked('1, 2380, "all links lock on empty frames");
    begin
      int worst = 2000;
      for (int p = 0; p < 33; p++) begin
        int sample;
        int margin;
        sample = ((link_of_pair(p) >= 4 && link_of_pair(p) < 8) ? 4001 + right_delay : 4600)
                 - 25 * int'(pair_tap[p]) - pair_start[p];
        sample = ((sample % BIT_PS) + BIT_PS) % BIT_PS;
        margin = (sample < BIT_PS - sample) ? sample : BIT_PS - sample;
        if (margin < worst)
          worst = margin;
        if (margin < 350)
          $display("pair %0d tap %0d offset %0d margin %0d", p, pair_tap[p], pair_offset[p], margin);
      end
      $display("smallest sampling margin %0d ps", worst);
      check(worst >= 350, "every pair samples at least 350 ps from a transition");
    end

    watch_frames = 1;

    // data frames
    frame = current_frame();
    for (int l = 0; l < 12; l++)
      data_from[l] = frame + 4;
    wait_frames(16);
    clear_counts();
    checking = 1;
    wait_frames(48);
    check(aligned_frames >= 47, "an aligned frame every frame");
    check(body_errors == 0, "aligned bodies match");
    begin
      int unusable_total = 0;
      for (int l = 0; l < 13; l++)
        unusable_total += unusable_count[l] + header_errors[l] + crc_errors[l];
      check(unusable_total == 0, "no link unusable and no errors in clean traffic");
    end
    check(!latency_unverified, "arrival phases stored and matching");
    $display("aligned valid %0d to %0d cycles after phase 0 of its frame", aligned_delay_low, aligned_delay_high);
    check(aligned_delay_low == int'(alignment_point) + 8 && aligned_delay_high == int'(alignment_point) + 8,
          "aligned valid alignment_point + 8 cycles after phase 0");

    // one header error and one CRC error
    clear_counts();
    frame = current_frame();
    bad_header_frame[2] = frame + 3;
    bad_crc_frame[9] = frame + 5;
    wait_frames(16);
    check(header_errors[2] == 1 && crc_errors[2] == 0, "one header error counted on link 2");
    check(crc_errors[9] == 1 && header_errors[9] == 0, "one CRC error counted on link 9");
    check(unusable_count[2] == 1 && last_unusable[2] == frame + 3, "link 2 unusable for its bad frame only");
    check(unusable_count[9] == 1 && last_unusable[9] == frame + 5, "link 9 unusable for its bad frame only");
    check(body_errors == 0 && locked == '1, "other frames and links unaffected");

    // an upset in the write slot of link 5 costs one frame
    clear_counts();
    @(posedge dut.g_link[5].deskew.writing);
    @(posedge sclk_right);
    target = int'(dut.g_link[5].deskew.expected_frame - 8'd1);
    force dut.g_link[5].deskew.write_slot = dut.g_link[5].deskew.expected_frame[2:0];
    @(negedge dut.g_link[5].deskew.writing);
    release dut.g_link[5].deskew.write_slot;
    wait_frames(16);
    check(unusable_count[5] == 1 && 8'(last_unusable[5] + int'(FIRST_FRAME)) == 8'(target),
          "slot index upset costs exactly one frame");
    check(body_errors == 0, "no wrong body after the slot upset");

    // loss of lock and retraining of link 10 alone
    clear_counts();
    frame = current_frame();
    loss_from[10] = frame + 2;
    wait_frames(24);
    check(!locked[10], "link 10 loses lock after 8 bad frames in 16");
    check(unusable_count[10] >= 8, "link 10 masked while bad");
    check((locked | 13'b0_0100_0000_0000) == '1, "other links stay locked");
    begin
      int others = 0;
      for (int l = 0; l < 13; l++)
        if (l != 10)
          others += unusable_count[l];
      check(others == 0 && body_errors == 0, "other links stay usable");
    end
    wait_locked(13'b0_0100_0000_0000, 200, "link 10 retrains and locks again");
    wait_frames(8);
    clear_counts();
    wait_frames(24);
    check(unusable_count[10] == 0 && body_errors == 0, "link 10 usable again");
    if (unusable_count[10] != 0)
      $display("link 10 unusable %0d times, last frame %0d", unusable_count[10], last_unusable[10]);

    // retrain request
    @(posedge ctrl_clk) retrain_request[3] <= 1;
    @(posedge ctrl_clk) retrain_request[3] <= 0;
    wait_frames(4);
    check(!locked[3], "retrain request drops the lock of link 3");
    wait_locked('1, 200, "link 3 locks again after the request");
    check(frame_jumps == 0, "core frame never jumped");

    // single upsets in row 0 of one slot on seven links, read in the same cycle
    begin
      int expected_links;
      int other_events;
      for (int l = 0; l < 13; l++) begin
        ecc_corrected[l] = 0;
        ecc_uncorrectable[l] = 0;
      end
      @(posedge core_clk iff frame_phase == 4'd6);
      // the next slot to be read, written by now on these links, which are at most two frames late
      ecc_slot = 3'(frame_number - 20'(alignment_point / 7'd10) + ((alignment_point % 7'd10 < 7'd6) ? 20'd1 : 20'd0));
      // the upsets sit in the lowest word of row 0, word 3 of a stereo row and word 1 of the others
      for (int l = 0; l < 13; l++)
        ecc_address[l] = {2'd0, ecc_slot, 3'd0, (l < 8) ? 2'd3 : 2'd1};
      #1;
      dut.g_link[0].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[2].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[3].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[4].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[8].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[10].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      dut.g_link[11].deskew.ram.memory[{ecc_slot, 3'd0}][5] ^= 1'b1;
      wait_frames(3);
      expected_links = 0;
      other_events = 0;
      for (int l = 0; l < 13; l++)
        if (l inside {0, 2, 3, 4, 8, 10, 11})
          expected_links += (ecc_corrected[l] == 1 && ecc_uncorrectable[l] == 0) ? 1 : 0;
        else
          other_events += ecc_corrected[l] + ecc_uncorrectable[l];
      $display("corrected events per link %p, wrong address %0d", ecc_corrected, ecc_wrong_address);
      check(expected_links == 7 && other_events == 0 && ecc_wrong_address == 0,
            "seven upsets read in one cycle give seven corrected events");
    end

    // Upsets in rows no slot uses: a single one on a stereo, an axial and the timing link and a
    // double one on another stereo link. Each is counted once and the row is zero again. The
    // check of unused rows comes round every 48 frames at most, so after 100 frames a row that
    // was counted but not rewritten would have been counted twice.
    begin
      int unused_right;
      int other_events;
      int dirty_rows;
      clear_counts();
      for (int l = 0; l < 13; l++) begin
        ecc_corrected[l] = 0;
        ecc_uncorrectable[l] = 0;
        ecc_address[l] = '1;
      end
      ecc_wrong_address = 0;
      ecc_address[1] = {2'd0, 3'd5, 3'd6, 2'd2};
      ecc_address[6] = {2'd0, 3'd0, 3'd7, 2'd3};
      ecc_address[9] = {2'd0, 3'd2, 3'd3, 2'd1};
      ecc_address[12] = {2'd0, 3'd7, 3'd2, 2'd0};
      @(posedge core_clk);
      #1;
      dut.g_link[1].deskew.ram.memory[{3'd5, 3'd6}][18 + 4] ^= 1'b1;
      dut.g_link[6].deskew.ram.memory[{3'd0, 3'd7}][2] ^= 1'b1;
      dut.g_link[6].deskew.ram.memory[{3'd0, 3'd7}][9] ^= 1'b1;
      dut.g_link[9].deskew.ram.memory[{3'd2, 3'd3}][7] ^= 1'b1;
      dut.g_link[12].deskew.ram.memory[{3'd7, 3'd2}][18 + 13] ^= 1'b1;
      wait_frames(100);
      unused_right = 0;
      other_events = 0;
      for (int l = 0; l < 13; l++)
        if (l inside {1, 9, 12})
          unused_right += (ecc_corrected[l] == 1 && ecc_uncorrectable[l] == 0) ? 1 : 0;
        else if (l == 6)
          unused_right += (ecc_corrected[l] == 0 && ecc_uncorrectable[l] == 1) ? 1 : 0;
        else
          other_events += ecc_corrected[l] + ecc_uncorrectable[l];
      dirty_rows = int'(dut.g_link[1].deskew.ram.memory[{3'd5, 3'd6}] != '0)
                   + int'(dut.g_link[6].deskew.ram.memory[{3'd0, 3'd7}] != '0)
                   + int'(dut.g_link[9].deskew.ram.memory[{3'd2, 3'd3}] != '0)
                   + int'(dut.g_link[12].deskew.ram.memory[{3'd7, 3'd2}] != '0);
      $display("unused rows: corrected %p, uncorrectable %p, wrong address %0d, rows not zero %0d",
               ecc_corrected, ecc_uncorrectable, ecc_wrong_address, dirty_rows);
      check(unused_right == 4 && other_events == 0 && ecc_wrong_address == 0,
            "upsets in unused deskew rows are counted once each");
      check(dirty_rows == 0, "unused deskew rows are zero again after their upsets");
      check(body_errors == 0, "no wrong body while unused rows are repaired");
    end

    // soft reset of sclk_left alone in mid-traffic
    begin
      logic [5:0] lead_before;
      logic [12:0] right_mask;
      int right_unusable;
      right_mask = 13'b0_0000_1111_0000;
      wait_frames(8);
      clear_counts();
      lead_before = timing_lead;
      @(posedge sclk_left) left_soft_reset <= 1;
      repeat (20) @(posedge sclk_left);
      left_soft_reset <= 0;
      wait_frames(4);
      check((locked & ~right_mask) == '0 && (locked & right_mask) == right_mask,
            "left reset drops the left links only");
      wait_locked('1, 2380, "left links lock again after their reset");
      wait_frames(4);
      right_unusable = 0;
      for (int l = 4; l < 8; l++)
        right_unusable += unusable_count[l];
      check(right_unusable == 0 && body_errors == 0, "right links stay usable through the left reset");
      check(frame_jumps == 0, "core frame runs on through the left reset");
      check(timing_lead == lead_before, "timing lead unchanged by the left reset");
      check(!latency_unverified, "arrival phases match the stored ones after the left reset");
      if (latency_unverified)
        for (int l = 0; l < 13; l++)
          $display("link %0d arrival %0d stored %0d", l, dut.arrival[l], dut.stored[l]);
      clear_counts();
      wait_frames(24);
      begin
        int unusable_total = 0;
        for (int l = 0; l < 13; l++)
          unusable_total += unusable_count[l];
        check(unusable_total == 0 && body_errors == 0 && aligned_frames >= 23,
              "every link usable and correct after the left reset");
      end
    end

    $display("right delay %0d ps, arrival phases %p", right_delay, arrival_phase);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
