// Decision latency test: timing link in, decision blocks out, 400 bit periods apart
`timescale 1ps/1ps
module link_tx_tb;
  import ztrig_pkg::*;

  `include "link_stimulus.svh"

  localparam logic [19:0] FIRST_FRAME = 20'h0FFF0;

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

  logic core_clk = 0;
  logic ctrl_clk = 0;
  logic sclk_left;
  logic edge_left = 0;
  int seed;
  int timing_start;
  int left_delay;
  int release_route;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("decision_delay=%d", decision_delay));
    void'($value$plusargs("deadline_shift=%d", deadline_shift));
    void'($urandom(seed));
    timing_start = 200000 + $urandom_range(0, FRAME_PS - 1);
    left_delay = $urandom_range(100, 3900);
    release_route = $urandom_range(left_delay + 50, 3950);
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

  // sclk_left and sclk_tx share one divided clock, rising in the first half of the core cycle.
  // As in the clock tree it comes out of the CLKDIVF model, one simulation step after the edge
  // clock. Raised in the same step as the edge clock, it would take every IDDRX2F word a cycle
  // later and move the decisions 4 bits late.
  initial begin
    #1;
    #(4000 + left_delay - 1);
    forever begin
      edge_left = 1;
      #2000 edge_left = 0;
      #2000;
    end
  end

  // The divider is released by a falling-edge flop, as the left divider is on the clock tree
  // models, because the marker ring's latency depends on that edge. The reset reaches the divider
  // late enough for the edge clock to start sclk in the first half of the cycle. A flop is used
  // because Verilator applies a nonblocking assignment in an initial block at once, which would
  // let the ring registers see the release on the very edge that makes it.
  logic divider_hold = 1;
  logic divider_reset = 1;
  logic divider_pin = 1;

  always_ff @(negedge core_clk)
    divider_reset <= divider_hold;

  always @(divider_reset)
    divider_pin <= #(release_route) divider_reset;

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(edge_left),
    .RST(divider_pin),
    .ALIGNWD(1'b0),
    .CDIVX(sclk_left)
  );

  logic core_rst = 1;
  logic ctrl_rst = 1;
  logic config_rst = 1;
  logic [1:0] chain = 2'b11;
  logic sclk_rst;

  always_ff @(posedge sclk_left or posedge divider_reset)
    if (divider_reset)
      chain <= 2'b11;
    else
      chain <= {chain[0], 1'b0};

  assign sclk_rst = chain[1];

  initial begin
    repeat (10) @(posedge ctrl_clk);
    ctrl_rst <= 0;
    config_rst <= 0;
    @(posedge core_clk);
    core_rst <= 0;
    repeat (5) @(posedge core_clk);
    divider_hold <= 0;
  end

  // timing link
  logic timing_pin = 0;

  initial begin
    #(timing_start);
    for (int frame = 0; ; frame++) begin
      logic [19:0] number;
      logic [39:0] block;
      number = FIRST_FRAME + 20'(frame);
      block = pair_block(1, 0, HEADER_DATA, encode_word(1, number[7:0], 90'({2'b00, number[19:8]})));
      for (int b = 39; b >= 0; b--) begin
        timing_pin = block[b];
        #(BIT_PS);
      end
    end
  end

  function automatic longint last_bit_time(logic [19:0] number);
    return longint'(timing_start) + longint'(number - FIRST_FRAME) * FRAME_PS + 39 * BIT_PS;
  endfunction

  // receivers, only the timing link enabled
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
  logic frame_timing;
  logic [5:0] timing_lead;
  logic latency_unverified;
  logic signed [7:0] output_trim = 0;
  logic reference_good = 1;

  // high over the core edge between two ctrl edges, as the register file's mid edge phase
  logic core_mid_edge = 1'b0;

  always @(negedge core_clk)
    core_mid_edge <= ctrl_clk;

  link_rx_all receivers (
    .timing_rx(timing_pin),
    .axial_rx('0),
    .stereo_rx('0),
    .edge_left_bank6(edge_left),
    .edge_left_bank7(edge_left),
    .sclk_left,
    .sclk_left_rst(sclk_rst),
    .edge_right(edge_left),
    .sclk_right(sclk_left),
    .sclk_right_rst(sclk_rst),
    .link_rst({13{sclk_rst}}),
    .core_clk,
    .core_rst,
    .left_divider_reset(divider_reset),
    .left_bridge_set(divider_reset),
    .config_rst,
    .ctrl_clk,
    .ctrl_rst,
    .core_mid_edge,
    .link_enable(13'h1000),
    .retrain_request('0),
    .frames_per_tap(5'd12),
    .tap_step(4'd15),
    .alignment_point(link_pkg::ALIGNMENT_POINT_RESET),
    .phase_store(1'b0),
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
    .frame_timing,
    .timing_lead,
    .latency_unverified
  );

  // Stand-in for the datapath and decision unit, 43 cycles after the aligned frame: the arrival
  // register in front of the datapath, the datapath (36), the decision unit (5) and the arrival
  // register in front of the transmitters. In the deadline
  // test it places the decision of every even frame exactly on its deadline instead, and that of
  // every odd frame one cycle after it.
  int decision_delay = 43;
  int deadline_shift = 0;
  logic decision_valid = 0;
  logic [19:0] decision_frame = '0;
  decision_t decision_body = '0;
  int skip_frame = -1;
  int deadline = -1;
  longint core_cycle = 0;
  logic [19:0] due_frame [$];
  longint due_cycle [$];
  int aligned_delay = -1;

  function automatic decision_t body_for(logic [19:0] number);
    logic [51:0] value;
    value = {number, number ^ 20'h5A5A5, number[11:0]};
    value[12] = 1'b0;
    return decision_t'(value);
  endfunction

  // the launch of frame N is at cycle (TX_TARGET_BITS - lead + trim) / 4 after its phase 0, and a
  // decision must be valid a cycle before
  function automatic int deadline_for(int lead, int trim);
    return (link_pkg::TX_TARGET_BITS - lead + trim) / 4 - 1;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] next_phase;
    logic [19:0] next_frame;
    logic [19:0] number;
    bit fire;
    fire = 0;
    number = '0;
    if (aligned.valid) begin
      aligned_delay = int'(frame_number - aligned.frame) * 10 + int'(frame_phase);
      if (int'(aligned.frame - FIRST_FRAME) != skip_frame && deadline < 0) begin
        due_frame.push_back(aligned.frame);
        due_cycle.push_back(core_cycle + decision_delay);
      end
    end
    next_phase = (frame_phase == 4'd9) ? 4'd0 : frame_phase + 4'd1;
    next_frame = (frame_phase == 4'd9) ? frame_number + 20'd1 : frame_number;
    if (deadline >= 0) begin
      for (int late = 0; late < 2; late++)
        if (next_phase == 4'((deadline + deadline_shift + late) % 10)) begin
          number = next_frame - 20'((deadline + deadline_shift + late) / 10);
          fire = number[0] == 1'(late);
        end
    end
    if (due_cycle.size() > 0 && due_cycle[0] == core_cycle + 1) begin
      number = due_frame.pop_front();
      void'(due_cycle.pop_front());
      fire = 1;
    end
    decision_valid <= fire;
    decision_frame <= number;
    decision_body <= body_for(number);
    core_cycle <= core_cycle + 1;
  end

  // stand-in for the readout unit, one body at a fixed frame phase that changes now and then
  logic readout_valid = 0;
  logic [51:0] readout_body = '0;
  int readout_phase = 0;
  bit readout_running = 0;
  int readout_sent = 0;
  logic [51:0] readout_expected [$];

  function automatic logic [51:0] readout_body_for(int number);
    logic [31:0] hash;
    hash = 32'(number) * 32'h9E3779B1;
    return {20'(number), hash};
  endfunction

  always @(posedge core_clk) begin
    readout_valid <= 0;
    if (readout_running && frame_phase == 4'(readout_phase) && $urandom_range(0, 9) < 7) begin
      readout_valid <= 1;
      readout_body <= readout_body_for(readout_sent);
      readout_expected.push_back(readout_body_for(readout_sent));
      readout_sent++;
    end
  end

  logic [1:0] decision_tx;
  logic [1:0] readout_tx;

  link_tx transmitters (
    .core_clk,
    .core_rst,
    .tx_divider_reset(divider_reset),
    .tx_bridge_set(divider_reset),
    .sclk_tx(sclk_left),
    .sclk_tx_rst(sclk_rst),
    .edge_tx(edge_left),
    .reference_good,
    .output_trim,
    .decision_valid,
    .decision_frame(decision_frame[7:0]),
    .decision_body,
    .frame_phase,
    .frame_number(frame_number[7:0]),
    .timing_lead,
    .frame_timing,
    .readout_valid,
    .readout_body,
    .decision_tx,
    .readout_tx
  );

  // output bits, sampled in the middle of each bit
  logic [39:0] received [2];
  logic [39:0] readout_received [2];
  longint sample_time;
  int since_boundary = -1;

  always @(posedge sclk_left) begin
    for (int b = 0; b < 4; b++) begin
      #(b == 0 ? 1001 : 2000);
      for (int k = 0; k < 2; k++) begin
        received[k] = {received[k][38:0], decision_tx[k]};
        readout_received[k] = {readout_received[k][38:0], readout_tx[k]};
      end
      sample_time = $time;
      check_blocks();
      if (since_boundary >= 0)
        since_boundary++;
      if (since_boundary < 0 ? readout_block_valid() : since_boundary % 40 == 0)
        check_readout();
    end
  end

  // readout blocks: the first whole block found sets the boundary, and every block after it is
  // checked for framing, CRC, a frame field one above the last and the next expected body
  int readout_received_count = 0;
  int readout_idle = 0;
  int readout_errors = 0;
  logic [7:0] readout_last_frame;

  function automatic logic [51:0] readout_decoded();
    logic [75:0] word;
    logic [67:0] plain;
    word = {readout_received[0][37:0], readout_received[1][37:0]};
    plain = word[67:0] ^ keystream(word[75:68])[113 -: 68];
    return plain[67:16];
  endfunction

  function automatic bit readout_block_valid();
    logic [7:0] number;
    logic [1:0] header;
    logic [51:0] body;
    number = readout_received[0][37:30];
    header = readout_received[0][39:38];
    body = readout_decoded();
    return (header == HEADER_DATA || header == HEADER_IDLE) && (header == HEADER_DATA || body == '0)
           && readout_received[0] == pair_block(2, 0, header, encode_word(2, number, 90'(body)))
           && readout_received[1] == pair_block(2, 1, header, encode_word(2, number, 90'(body)));
  endfunction

  task automatic check_readout();
    logic [7:0] number;
    logic [51:0] body;
    logic [1:0] header;
    number = readout_received[0][37:30];
    header = readout_received[0][39:38];
    body = readout_decoded();
    if (since_boundary < 0)
      readout_last_frame = number - 8'd1;
    since_boundary = 0;
    if (!readout_block_valid() || number != readout_last_frame + 8'd1) begin
      readout_errors++;
      if (readout_errors < 4)
        $display("%0t: bad readout block %010h %010h", $time, readout_received[0], readout_received[1]);
      readout_last_frame = number;
    end else begin
      readout_last_frame = number;
      check_body(header, body);
    end
  endtask

  task automatic check_body(logic [1:0] header, logic [51:0] body);
    if (header == HEADER_IDLE)
      readout_idle++;
    else if (readout_expected.size() == 0 || readout_expected[0] != body) begin
      readout_errors++;
      if (readout_errors < 4)
        $display("%0t: readout body %013h, expected %013h", $time, body,
                 (readout_expected.size() == 0) ? 52'd0 : readout_expected[0]);
    end else begin
      void'(readout_expected.pop_front());
      readout_received_count++;
    end
  endtask

  // the latest frames whose decision block is awaited
  localparam logic [51:0] LOST_BODY = 52'd1 << 12;
  localparam logic [51:0] EMPTY_BODY = 52'h1FFF << 13;

  longint error_ps [int];
  logic [19:0] watch_frame = '0;
  bit watching = 0;
  int lost_blocks = 0;
  int flagged_blocks = 0;
  int empty_blocks = 0;
  int empty_frame = -1;
  bit empty_set [int];

  // Every block found, decision or no-trigger, must start on one grid of whole frames once
  // grid_ps is armed (-1). The first block found sets it.
  longint grid_ps = -2;
  int off_grid = 0;

  function automatic void on_grid();
    if (grid_ps == -2)
      return;
    if (grid_ps < 0)
      grid_ps = sample_time;
    else if ((sample_time - grid_ps) % FRAME_PS != 0) begin
      off_grid++;
      if (off_grid < 4)
        $display("%0t: block off the frame grid", sample_time);
    end
  endfunction

  task automatic check_blocks();
    logic [113:0] word;
    logic [39:0] expected;
    logic [7:0] field;
    if (!watching)
      return;
    for (int d = -1; d <= 1; d++) begin
      logic [19:0] number;
      number = watch_frame + 20'(d);
      word = encode_word(2, number[7:0], 90'(body_for(number)));
      expected = pair_block(2, 0, HEADER_DATA, word);
      if (received[0] == expected) begin
        error_ps[int'(number - FIRST_FRAME)] = sample_time - 1000 - 39 * BIT_PS - last_bit_time(number) - 800000;
        on_grid();
      end
    end

    // no-trigger blocks carry the builder's own frame number
    field = received[0][37:30];
    word = encode_word(2, field, 90'(LOST_BODY));
    expected = pair_block(2, 0, HEADER_DATA, word);
    if (received[0] == expected) begin
      flagged_blocks++;
      on_grid();
    end
    word = encode_word(2, field, 90'(EMPTY_BODY));
    expected = pair_block(2, 0, HEADER_DATA, word);
    if (received[0] == expected) begin
      empty_blocks++;
      empty_frame = int'(field);
      empty_set[empty_frame] = 1;
      on_grid();
    end
  endtask

  always @(posedge core_clk)
    watch_frame <= frame_number - 20'd10;

  task automatic measure(int frames, longint expected_ps, string what);
    int count;
    int good;
    error_ps.delete();
    #(frames * FRAME_PS);
    count = 0;
    good = 0;
    foreach (error_ps[n]) begin
      count++;
      if (error_ps[n] >= expected_ps - 1000 && error_ps[n] < expected_ps + 1000)
        good++;
      else if (count - good < 4)
        $display("frame %0d off by %0d ps", n, error_ps[n]);
    end
    $display("%s: %0d blocks, %0d within a half bit of %0d ps", what, count, good, expected_ps);
    check(count >= frames - 2 && good == count, what);
  endtask

  initial begin
    int waited = 0;
    while (!locked[12] && waited < 400) begin
      #1000000;
      waited++;
    end
    check(locked[12], "timing link locks");
    $display("timing tap %0d offset %0d lead %0d, left sclk %0d ps after core", pair_tap[32], pair_offset[32],
             timing_lead, left_delay);
    #(20 * FRAME_PS);
    watching = 1;
    #(2 * FRAME_PS);
    readout_running = 1;
    fork
      forever begin
        #(25 * FRAME_PS);
        readout_phase = (readout_phase + 7) % 10;
      end
    join_none
    measure(40, 0, "decision blocks leave 800 ns after the timing block");

    output_trim = 3;
    #(8 * FRAME_PS);
    measure(20, 6000, "trim of 3 bits moves the output by 6 ns");
    output_trim = 0;
    #(8 * FRAME_PS);

    // a missing decision gives one no-trigger block with every link unusable
    flagged_blocks = 0;
    empty_blocks = 0;
    skip_frame = int'(frame_number - FIRST_FRAME) + 3;
    #(16 * FRAME_PS);
    check(empty_blocks == 1 && empty_frame == int'(8'(FIRST_FRAME + 20'(skip_frame))) && flagged_blocks == 0,
          "missing decision sends one no-trigger block without reference_lost");

    // reference loss for ten frames
    flagged_blocks = 0;
    empty_blocks = 0;
    reference_good = 0;
    #(10 * FRAME_PS);
    reference_good = 1;
    #(4 * FRAME_PS);
    $display("%0d flagged blocks for the loss", flagged_blocks);
    check(flagged_blocks >= 9 && flagged_blocks <= 11 && empty_blocks == 0,
          "no-trigger blocks with reference_lost while the reference is lost");
    measure(20, 0, "forwarding resumes at 800 ns");

    // The decision 43 cycles after the aligned frame must meet its launch with three cycles to
    // spare, for the lead seen here by simulation and for every lead the receiver can report.
    begin
      int spare;
      int worst;
      spare = deadline_for(int'(timing_lead), 0) - (aligned_delay + decision_delay);
      worst = 1000;
      for (int lead = 14; lead <= 18; lead++)
        if (deadline_for(lead, 0) - (aligned_delay + decision_delay) < worst)
          worst = deadline_for(lead, 0) - (aligned_delay + decision_delay);
      $display("lead %0d: aligned valid %0d cycles after phase 0, decision at %0d, deadline %0d, %0d cycles to spare, %0d at worst",
               timing_lead, aligned_delay, aligned_delay + decision_delay, deadline_for(int'(timing_lead), 0), spare, worst);
      check(aligned_delay == int'(link_pkg::ALIGNMENT_POINT_RESET) + 8, "aligned valid alignment_point + 8 cycles after phase 0");
      check(spare >= 3 && worst >= 3, "decision 43 cycles after the aligned frame has three cycles to spare");
    end

    // decisions exactly on the deadline in even frames and one cycle late in odd frames
    begin
      int on_time;
      int misses;
      int wrong;
      deadline = deadline_for(int'(timing_lead), 0);
      #(16 * FRAME_PS);
      error_ps.delete();
      empty_set.delete();
      #(20 * FRAME_PS);
      deadline = -1;
      on_time = 0;
      misses = 0;
      wrong = 0;
      foreach (error_ps[n]) begin
        if (n % 2 == 0 && error_ps[n] >= -1000 && error_ps[n] < 1000)
          on_time++;
        else
          wrong++;
      end
      foreach (empty_set[n]) begin
        if (n % 2 == 1)
          misses++;
        else
          wrong++;
      end
      $display("deadline test: %0d decisions on the deadline sent at 800 ns, %0d late ones missed, %0d wrong",
               on_time, misses, wrong);
      check(on_time >= 9 && misses >= 9 && wrong == 0 && on_time - misses <= 1 && misses - on_time <= 1,
            "a decision on the deadline is sent and one a cycle later is a miss");
      #(4 * FRAME_PS);
    end

    // readout bodies: every one sent arrives once and in order, the rest of the blocks idle
    readout_running = 0;
    #(6 * FRAME_PS);
    $display("readout: %0d sent, %0d received, %0d idle blocks, %0d errors, last phase %0d", readout_sent,
             readout_received_count, readout_idle, readout_errors, readout_phase);
    check(readout_errors == 0, "readout blocks carry the bodies in order with good framing and CRC");
    check(readout_sent > 60 && readout_received_count == readout_sent && readout_expected.size() == 0,
          "no readout body lost or repeated");
    check(readout_idle > 20, "idle readout blocks in frames without a body");

    // Two core resets of ten frames in mid-traffic, one with the entry toggle set and one with it
    // clear. The decision link keeps its frame grid, sends no-trigger blocks without
    // reference_lost meanwhile and is back at 800 ns afterwards.
    for (int k = 0; k < 2; k++) begin
      #(4 * FRAME_PS);
      grid_ps = -1;
      off_grid = 0;
      empty_blocks = 0;
      flagged_blocks = 0;
      #($urandom_range(0, FRAME_PS - 1));
      @(posedge core_clk);
      while (transmitters.entry_toggle != 1'(k))
        @(posedge core_clk);
      core_rst <= 1;
      #(10 * FRAME_PS);
      @(posedge core_clk);
      core_rst <= 0;
      #(12 * FRAME_PS);
      measure(20, 0, "decision blocks leave 800 ns after a core reset");
      $display("core reset with toggle %0d: %0d no-trigger blocks, %0d with reference_lost, %0d off the grid", k,
               empty_blocks, flagged_blocks, off_grid);
      check(off_grid == 0 && grid_ps >= 0, "the block grid survives a core reset");
      check(empty_blocks >= 10 && flagged_blocks == 0, "no-trigger blocks without reference_lost during a core reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
