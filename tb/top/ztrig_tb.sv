// Self-checking top-level testbench
`timescale 1ps/1ps

module ztrig_tb #(
  parameter string TABLE_DIR = "rtl/tables"
);
  import ztrig_tb_pkg::*;

  // pins
  logic ref_clk = 1'b0;
  logic osc_clk = 1'b0;
  logic [7:0] axial_rx;
  logic [23:0] stereo_rx;
  logic timing_rx;
  wire [1:0] decision_tx;
  wire [1:0] readout_tx;
  wire eth_rxc;
  wire eth_rx_ctl;
  wire [3:0] eth_rxd;
  wire eth_txc;
  wire eth_tx_ctl;
  wire [3:0] eth_txd;
  wire eth_mdc;
  wire eth_mdio;
  wire eth_reset_n;
  wire i2c_scl;
  wire i2c_sda;
  wire flash_cs_n;
  wire flash_mosi;
  logic flash_miso = 1'b1;
  wire [3:0] led;

  pullup (eth_mdio);
  pullup (i2c_scl);
  pullup (i2c_sda);

  // The clock unit runs with short lock waits (osc_clk cycles), so bring-up takes about 140 us.
  // The design values are kept beside them for the relock time.
  localparam int TB_GOOD_WINDOWS = 1;
  localparam int TB_LOCK_STABLE = 100;
  localparam int TB_PLL_RESET_MIN = 250;
  localparam int TB_RESET_WAIT = 100;
  localparam int DESIGN_GOOD_WINDOWS = 16;
  localparam int DESIGN_LOCK_STABLE = 1000;
  localparam int DESIGN_PLL_RESET_MIN = 25000;
  localparam int DESIGN_RESET_WAIT = 2500;

  ztrig_top #(
    .TABLE_DIR     (TABLE_DIR),
    .STORE_DEADLINE(75_000),
    .GOOD_WINDOWS  (TB_GOOD_WINDOWS),
    .LOCK_STABLE   (TB_LOCK_STABLE),
    .LOCK_TIMEOUT  (5000),
    .PLL_RESET_MIN (TB_PLL_RESET_MIN),
    .RESET_WAIT    (TB_RESET_WAIT)
  ) dut (
    .ref_clk     (ref_clk),
    .axial_rx    (axial_rx),
    .stereo_rx   (stereo_rx),
    .timing_rx   (timing_rx),
    .decision_tx (decision_tx),
    .readout_tx  (readout_tx),
    .osc_clk     (osc_clk),
    .eth_rxc     (eth_rxc),
    .eth_rx_ctl  (eth_rx_ctl),
    .eth_rxd     (eth_rxd),
    .eth_txc     (eth_txc),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_txd     (eth_txd),
    .eth_mdc     (eth_mdc),
    .eth_mdio    (eth_mdio),
    .eth_reset_n (eth_reset_n),
    .i2c_scl     (i2c_scl),
    .i2c_sda     (i2c_sda),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso),
    .led         (led)
  );

  tb_link_monitor decision_rx (.line(decision_tx));
  tb_link_monitor readout_rx (.line(readout_tx));

  tb_rgmii_host host (
    .phy_reset_n (eth_reset_n),
    .rxc         (eth_rxc),
    .rx_ctl      (eth_rx_ctl),
    .rxd         (eth_rxd),
    .txc         (eth_txc),
    .tx_ctl      (eth_tx_ctl),
    .txd         (eth_txd)
  );

  // registers used here
  localparam bit [15:0] REG_IDENT = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_LINK_LOCKED = 16'h0003;
  localparam bit [15:0] REG_LINK_MASKED = 16'h0004;
  localparam bit [15:0] REG_SOFT_RESET = 16'h0005;
  localparam bit [15:0] REG_LINK_ENABLE = 16'h0010;
  localparam bit [15:0] REG_LINK_RETRAIN = 16'h0011;
  localparam bit [15:0] REG_FRAMES_PER_TAP = 16'h0012;
  localparam bit [15:0] REG_TAP_STEP = 16'h0013;
  localparam bit [15:0] REG_LINK_CONTROL = 16'h0014;
  localparam bit [15:0] REG_OUTPUT_TRIM = 16'h0019;
  localparam bit [15:0] REG_Z_WINDOW = 16'h0020;
  localparam bit [15:0] REG_INSIDE_THRESHOLD = 16'h0021;
  localparam bit [15:0] REG_OUTSIDE_THRESHOLD = 16'h0022;
  localparam bit [15:0] REG_TABLE_ADDRESS = 16'h0051;
  localparam bit [15:0] REG_HISTOGRAM_CONTROL = 16'h0060;
  localparam bit [15:0] REG_LINK_BASE = 16'h0100;
  localparam bit [31:0] IDENT_VALUE = 32'h5a545247;
  localparam int STATUS_OK = 0;
  localparam int STATUS_IN_RESET = 1;

  // scenario settings
  string test_name = "";
  bit started = 0;
  int seed = 1;
  int kind_mode = KIND_PHYSICS;
  int run_frames = 400;
  int settle_frames = 100;
  int relock_frames = 50;
  int relock_us = 5000;
  int frames_per_tap = 16;
  int tap_step = 8;
  bit fast_training = 1;
  longint origin_ps = 88000;
  int timing_phase_ps = 0;
  int revolution_frames = 128;
  int accept_period = 400;
  int latency_tolerance_ps = 1000;
  int inject_mismatch = -1;
  int inject_latency_ps = 0;
  int bridge_delay_ps = 0;
  bit verbose = 0;
  bit fail_fast = 0;
  bit [19:0] frame_base;

  int link_delay [ALL_LINKS];
  int link_phase [ALL_LINKS];
  int wander_amplitude [ALL_LINKS];
  int wander_period [ALL_LINKS];
  real wander_start [ALL_LINKS];
  int pair_phase [INPUT_PAIRS];
  int pair_offset [INPUT_PAIRS];

  // link disturbances
  int error_every = 0;
  int loss_link = -1;
  longint loss_frame = -1;
  int loss_frames = 24;
  int loss_slip = 13;
  int loss_budget = 0;
  int loss_others [$];
  int dead_link = -1;
  bit ref_enable = 1'b1;

  // links enabled at bring-up, training settings written before reference_good, and the first
  // rising edge of ref_clk
  bit [12:0] link_enabled = '1;
  bit early_training = 0;
  longint ref_first_ps = REF_PERIOD_PS / 2;
  int timing_tap = -1;

  // stored phase and relock checks
  int inject_phase_bits = 0;
  int inject_retrain = -1;
  longint relock_limit_us = 50000;
  longint pll_lock_ps = 50_000_000;
  string want_right_phase = "";
  bit worst_lead = 0;
  bit timing_phase_given = 0;

  // phase stores without the host
  bit host_store = 1;
  bit timing_held = 0;
  longint unaided_from_ps = 0;
  string unaided_event = "power-up";
  bit was_stored [ALL_LINKS];
  localparam int DESIGN_TRAINING_FRAMES = 86202;
  localparam longint DESIGN_STORE_DEADLINE = 175000;
  // the STORE_DEADLINE given to ztrig_top above
  localparam longint TB_STORE_DEADLINE = 75000;

  int unsigned rng_state;

  function automatic int unsigned random_next();
    rng_state = rng_state * 1664525 + 1013904223;
    return rng_state >> 8;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // sent frames, a ring indexed by frame index
  localparam int STORE = 1024;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  typedef enum int {EXPECT_USABLE, EXPECT_UNUSABLE} expect_t;

  bit [119:0] tx_blocks [STORE][ALL_LINKS];
  bit [207:0] sent_axial [STORE];
  bit [719:0] sent_stereo [STORE];
  longint sent_index [STORE];
  expect_t expectation [STORE][ALL_LINKS];
  bit [51:0] received_body [STORE];
  longint received_index [STORE];
  longint accepted [$];

  // Per link, frames before clean_from are not checked, the link must be usable from
  // ready_by on, and once seen usable it must stay so.
  longint ready_by [ALL_LINKS];
  longint clean_from [ALL_LINKS];
  bit seen_usable [ALL_LINKS];
  int recent_errors [ALL_LINKS][$];

  // Arrival (LINK_STATUS[13:8]) and stored (STORED_PHASE[5:0]) phases as last read, and as
  // left by the last store. A disturbed link may come back at another arrival phase.
  bit read_locked [ALL_LINKS];
  bit [5:0] read_arrival [ALL_LINKS];
  bit [5:0] read_stored [ALL_LINKS];
  bit [5:0] kept_arrival [ALL_LINKS];
  bit [5:0] kept_stored [ALL_LINKS];
  bit arrival_kept [ALL_LINKS];

  // results
  int mismatches = 0;
  string first_reason = "";
  longint checked_frames = 0;
  longint latency_checked = 0;
  longint lost_blocks = 0;
  longint readout_blocks = 0;
  longint invalid_blocks = 0;
  longint tolerated_flag_blocks = 0;
  longint latency_low_ps = NEVER;
  longint latency_high_ps = -1;

  function automatic void mismatch(string reason);
    mismatches++;
    if (first_reason == "")
      first_reason = reason;
    $display("MISMATCH t=%0t %s", $time, reason);
    if (fail_fast) begin
      $display("RESULT %s FAIL checked=%0d latency=%0d lost=%0d mismatches=%0d reason=%s", test_name, checked_frames,
               latency_checked, lost_blocks, mismatches, first_reason);
      $finish;
    end
  endfunction

  function automatic longint frame_start_ps(longint index);
    return origin_ps + index * FRAME_PS;
  endfunction

  function automatic longint last_timing_bit_ps(longint index);
    return origin_ps + timing_phase_ps + (index + 1) * FRAME_PS - BIT_PS;
  endfunction

  function automatic longint current_index();
    return (longint'($time) - origin_ps) / FRAME_PS;
  endfunction

  function automatic bit [19:0] frame_number(longint index);
    return frame_base + 20'(index);
  endfunction

  // Each side trains one link at a time, so a link may wait for one turn of every other link
  // of its side. The left side is the longer: 21 pairs, each swept at its points of
  // frames_per_tap + 5 frames, centred in one or two sweeps of 16 points and up to 14 probes
  // of frames_per_tap + 8 frames, with three moves of 30 frames (to the swept tap, through the
  // probes and to the centred tap), and two lock checks of up to 260 frames for each of nine links.
  function automatic int pair_frames();
    int step = fast_training ? tap_step : 1;
    int frames = fast_training ? frames_per_tap : 16;
    return ((127 + step) / step) * (frames + 5) + 46 * (frames + 8) + 90;
  endfunction

  function automatic int training_frames();
    return 21 * pair_frames() + 9 * 520;
  endfunction

  // One turn of a side's training engine: every pair of the link swept, centred and moved, and
  // two lock checks, as in training_frames.
  function automatic int turn_frames(int link);
    return link_pairs(link) * pair_frames() + 520;
  endfunction

  // Links retrained from the same queue: the turn that is running when they return, and then
  // one turn each, a failed turn going to the back of the queue.
  function automatic int queue_frames(int links [$]);
    int total = 0;
    int longest = 0;
    foreach (links[k]) begin
      total += turn_frames(links[k]);
      if (turn_frames(links[k]) > longest)
        longest = turn_frames(links[k]);
    end
    return total + longest;
  endfunction

  function automatic bit on_right_side(int link);
    return link >= 4 && link < 8;
  endfunction

  // link expectations
  function automatic void disturb(int link);
    clean_from[link] = NEVER;
    seen_usable[link] = 0;
    arrival_kept[link] = 0;
  endfunction

  function automatic void settle(int link, int budget);
    clean_from[link] = current_index() + 2;
    ready_by[link] = clean_from[link] + budget;
    seen_usable[link] = 0;
  endfunction

  function automatic bit always_late(int link);
    return link < DATA_LINKS && link_delay[link] > 3;
  endfunction

  function automatic bit never_usable(int link);
    return always_late(link) || link == dead_link || !link_enabled[link];
  endfunction

  function automatic bit [12:0] never_usable_mask();
    bit [12:0] mask = '0;
    for (int l = 0; l < ALL_LINKS; l++)
      mask[l] = never_usable(l);
    return mask;
  endfunction

  // scenario setup
  function automatic void defaults();
    for (int l = 0; l < ALL_LINKS; l++) begin
      link_delay[l] = 0;
      link_phase[l] = 0;
      wander_amplitude[l] = 0;
      wander_period[l] = 400;
      wander_start[l] = 0.0;
      clean_from[l] = 0;
      ready_by[l] = NEVER;
      seen_usable[l] = 0;
      arrival_kept[l] = 0;
    end
    for (int p = 0; p < INPUT_PAIRS; p++) begin
      pair_phase[p] = 0;
      pair_offset[p] = 0;
    end
  endfunction

  // Data links get a random phase, wander and pair offsets, and the timing link stays on
  // the reference grid because latency is measured against it.
  function automatic void randomize_links(int max_delay, int max_offset, int max_wander, bit pair_phases);
    for (int l = 0; l < DATA_LINKS; l++) begin
      link_delay[l] = random_range(0, max_delay);
      link_phase[l] = random_range(-600, 600);
      wander_amplitude[l] = random_range(0, max_wander);
      wander_period[l] = random_range(100, 600);
      wander_start[l] = real'(random_range(0, 999)) / 1000.0;
    end
    for (int p = 0; p < 32; p++) begin
      pair_offset[p] = random_range(0, max_offset);
      pair_phase[p] = pair_phases ? random_range(0, int'(BIT_PS) - 1) : 0;
    end
  endfunction

  // A link at the full three frames gets no extra offset, phase or wander, so the skew
  // stays within the specification's three frames.
  function automatic void limit_skew();
    for (int l = 0; l < DATA_LINKS; l++)
      if (link_delay[l] == 3) begin
        link_phase[l] = -random_range(0, 600);
        wander_amplitude[l] = 0;
        for (int p = 0; p < 32; p++)
          if (pair_link(p) == l) begin
            pair_offset[p] = 0;
            pair_phase[p] = 0;
          end
      end
  endfunction

  // The latency scenarios put the timing link at its worst lead (18 bits) and ask for one
  // sclk_right phase. A left and a right stereo link end exactly three frames after the timing
  // link, the latest that the alignment point must catch.
  function automatic void latency_corners(string right_phase);
    int left = random_range(0, 3);
    int right = random_range(4, 7);
    worst_lead = 1;
    want_right_phase = right_phase;
    link_delay[left] = 3;
    link_delay[right] = 3;
  endfunction

  function automatic bit configure(string name);
    defaults();
    case (name)
      "bunch_slots",
      "bunch_alignment",
      "bunch_marker_loss",
      "bunch_relock",
      "bunch_clear",
      "bunch_reset": begin
        kind_mode = KIND_PHYSICS;
        bunch_test = 1;
        run_frames = 200;
        randomize_links(0, 2, 200, 0);
      end
      "empty": begin
        kind_mode = KIND_EMPTY;
        randomize_links(0, 2, 200, 0);
        latency_corners("late");
      end
      "one_track": begin
        kind_mode = KIND_ONE_TRACK;
        randomize_links(0, 2, 200, 0);
        latency_corners("early");
      end
      "full": begin
        kind_mode = KIND_FULL;
        randomize_links(0, 2, 200, 0);
        latency_corners("late");
      end
      "physics": begin
        kind_mode = KIND_PHYSICS;
        run_frames = 800;
        randomize_links(1, 3, 200, 0);
      end
      "sparse": begin
        kind_mode = 4;
        randomize_links(0, 2, 200, 0);
      end
      "skew": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(3, 3, 200, 0);
        link_delay[random_range(0, 7)] = 3;
        link_delay[random_range(8, 11)] = 0;
      end
      "late_link": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(2, 2, 200, 0);
        link_delay[random_range(0, 11)] = 5;
      end
      "slot_compare": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(2, 2, 200, 0);
        link_delay[random_range(0, 7)] = 8;
        link_delay[random_range(8, 11)] = 8;
      end
      "link_errors": begin
        kind_mode = KIND_PHYSICS;
        run_frames = 800;
        randomize_links(2, 2, 200, 0);
      end
      "framing_loss": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
      end
      "drift": begin
        kind_mode = KIND_PHYSICS;
        run_frames = 800;
        randomize_links(1, 2, 0, 0);
        for (int l = 0; l < DATA_LINKS; l++) begin
          wander_amplitude[l] = random_range(350, 500);
          wander_period[l] = random_range(60, 200);
        end
      end
      "train_empty": begin
        kind_mode = KIND_EMPTY;
        fast_training = 0;
        randomize_links(1, 2, 100, 0);
      end
      "train_random_phase": begin
        kind_mode = KIND_PHYSICS;
        fast_training = 0;
        randomize_links(2, 12, 100, 1);
      end
      "readout": begin
        kind_mode = KIND_PHYSICS;
        run_frames = 1200;
        accept_period = 200;
        randomize_links(1, 2, 200, 0);
      end
      "tx_phase_sweep": begin
        kind_mode = KIND_PHYSICS;
        run_frames = 150;
        randomize_links(1, 2, 200, 0);
      end
      "dead_link": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        dead_link = random_range(0, 7);
        host_store = 0;
      end
      "dead_left_link": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        dead_link = random_range(0, 7);
        if (dead_link >= 4)
          dead_link += 4;
        host_store = 0;
      end
      "late_timing_link": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        timing_held = 1;
        host_store = 0;
      end
      "late_right_link": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        dead_link = random_range(4, 7);
        host_store = 0;
      end
      "relock_time": begin
        kind_mode = KIND_PHYSICS;
        fast_training = 0;
        randomize_links(1, 2, 100, 0);
      end
      "timing_regain": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        link_enabled = 13'h1100;
        frames_per_tap = 4;
        slot_watch = 1;
      end
      "trim_change": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        link_enabled = 13'h1111;
        frames_per_tap = 4;
        trim_test = 1;
      end
      "wrap_reload": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        link_enabled = 13'h1111;
        frames_per_tap = 4;
        slot_watch = 1;
        read_watch = 1;
        accept_period = 0;
        frame_base = WRAP_NUMBER - 20'(WRAP_INDEX);
      end
      "alignment_change",
      "alignment_drop": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        bunch_test = 1;
        bunch_content = 1;
        tracks_everywhere = 1;
        slot_watch = 1;
        read_watch = 1;
        accept_period = 0;
        run_frames = 200;
      end
      "coarse_tap_step",
      "latency_sweep": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
        link_enabled = 13'h1100;
        early_training = 1;
        frames_per_tap = 4;
        tap_step = 15;
        ref_first_ps = 5000;
        timing_phase_ps = 567;
        run_frames = name == "latency_sweep" ? 150 : 400;
      end
      "one_link_loss",
      "three_link_loss",
      "reference_loss",
      "relock_random_phase",
      "domain_reset",
      "config": begin
        kind_mode = KIND_PHYSICS;
        randomize_links(1, 2, 200, 0);
      end
      default: return 0;
    endcase
    limit_skew();
    if (worst_lead)
      for (int l = 0; l < DATA_LINKS; l++)
        if (link_delay[l] == 3)
          link_phase[l] = 0;
    return 1;
  endfunction

  // frame content
  function automatic int frame_kind(longint index);
    if (bunch_content)
      return bunch_kind(index);
    if (kind_mode == 4)
      return (random_next() & 1) ? KIND_ONE_TRACK : KIND_EMPTY;
    return kind_mode;
  endfunction

  // An accept names a frame up to 450 frames back, so the history is exercised past the
  // 256 frames that the 8-bit link frame field covers.
  function automatic bit [13:0] timing_body(longint index);
    bit [19:0] number = frame_number(index);
    bit revolution = marker_at(index);
    int age;
    if (accept_period > 0 && index > 500 && random_range(1, accept_period) == 1) begin
      age = random_range(1, 450);
      accepted.push_back(index - age);
      return {revolution, 1'b1, 12'(number - 20'(age))};
    end
    return {revolution, 1'b0, number[19:8]};
  endfunction

  function automatic bit in_loss(int link);
    if (link == loss_link)
      return 1;
    foreach (loss_others[k])
      if (loss_others[k] == link)
        return 1;
    return 0;
  endfunction

  function automatic bit link_lost(int link, longint index);
    return in_loss(link) && loss_frame >= 0 && index >= loss_frame && index < loss_frame + loss_frames;
  endfunction

  // Errors stay below 4 in any 16 frames of a link, so it keeps its lock.
  function automatic int pick_error_link(longint index);
    int link = random_range(0, DATA_LINKS - 1);
    while (recent_errors[link].size() > 0 && recent_errors[link][0] <= index - 16)
      void'(recent_errors[link].pop_front());
    if (recent_errors[link].size() >= 3)
      return -1;
    if (recent_errors[link].size() > 0 && recent_errors[link][$] > index - 3)
      return -1;
    recent_errors[link].push_back(int'(index));
    return link;
  endfunction

  function automatic void produce(longint index);
    int slot = int'(index % STORE);
    bit [19:0] number = frame_number(index);
    bit [207:0] axial;
    bit [719:0] stereo;
    bit [89:0] body;
    bit [119:0] blocks;
    int error_link = -1;

    zt_generate_frame(seed, int'(number), frame_kind(index), axial, stereo);
    sent_axial[slot] = axial;
    sent_stereo[slot] = stereo;
    sent_index[slot] = index;
    frame_reads[slot] = 0;

    if (error_every > 0 && random_range(1, error_every) == 1)
      error_link = pick_error_link(index);

    for (int l = 0; l < ALL_LINKS; l++) begin
      if (l == TIMING_LINK) begin
        body = '0;
        body[13:0] = timing_body(index);
      end else
        body = link_body(axial, stereo, l);
      zt_encode_link(int'(number[7:0]), link_pairs(l), 2, body, blocks);
      expectation[slot][l] = never_usable(l) ? EXPECT_UNUSABLE : EXPECT_USABLE;

      // header or CRC error on one pair, never in the frame field
      if (l == error_link) begin
        int pair = random_range(0, link_pairs(l) - 1);
        int position = random_range(0, pair == 0 ? 29 : 37);
        bit [39:0] block = get_block(blocks, pair);
        if (random_next() & 1)
          block[39:38] = (random_next() & 1) ? 2'b00 : 2'b11;
        else
          block[position] = ~block[position];
        blocks = put_block(blocks, pair, block);
        expectation[slot][l] = EXPECT_UNUSABLE;
        if (verbose)
          $display("error on link %0d pair %0d frame %0d", l, pair, index);
      end

      // sender out of framing
      if (link_lost(l, index)) begin
        for (int p = 0; p < link_pairs(l); p++)
          blocks = put_block(blocks, p, {2'b00, 6'(random_next()), 32'(random_next())});
        expectation[slot][l] = EXPECT_UNUSABLE;
      end

      // A dead link sends random bits on its even pairs and a steady line on the odd one.
      if (l == dead_link)
        for (int p = 0; p < link_pairs(l); p++)
          blocks = put_block(blocks, p, p % 2 == 0 ? {8'(random_next()), 32'(random_next())} : 40'd0);
      if (l == TIMING_LINK && timing_held)
        blocks = '0;
      tx_blocks[slot][l] = blocks;
    end

    // The sender comes back with its blocks slipped, so the receiver must find a new boundary.
    if (loss_link >= 0 && index == loss_frame + loss_frames)
      for (int l = 0; l < DATA_LINKS; l++)
        if (in_loss(l)) begin
          for (int p = 0; p < 32; p++)
            if (pair_link(p) == l)
              pair_offset[p] += loss_slip;
          settle(l, loss_budget > 0 ? loss_budget : training_frames());
        end

    if (bunch_test)
      bunch_produce(index);
  endfunction

  // Frames are produced two frames ahead of their start, so a sender that skips
  // unchanged bits never reads a frame that is not there yet.
  initial begin : producer
    longint index = 0;
    longint due;
    wait (started);
    forever begin
      due = frame_start_ps(index) - 2 * FRAME_PS;
      if (due > longint'($time))
        #(due - longint'($time));
      produce(index);
      index++;
    end
  end

  // link senders
  function automatic longint wander_ps(int link, longint bit_index);
    real position, triangle;
    if (wander_amplitude[link] == 0)
      return 0;
    position = real'(bit_index) / (40.0 * real'(wander_period[link])) + wander_start[link];
    position = position - $floor(position);
    triangle = 4.0 * (position < 0.5 ? position : 1.0 - position) - 1.0;
    return longint'(triangle * real'(wander_amplitude[link]));
  endfunction

  function automatic longint bit_time_ps(int pair, longint bit_index);
    int link = pair_link(pair);
    return origin_ps + bit_index * BIT_PS + link_phase[link] + pair_phase[pair] + wander_ps(link, bit_index);
  endfunction

  function automatic bit sent_bit(int pair, longint bit_index);
    int link = pair_link(pair);
    longint position = bit_index - pair_offset[pair] - 40 * link_delay[link];
    longint index;
    int offset;
    if (position < 0)
      return 1'b0;
    index = position / 40;
    offset = 39 - int'(position % 40);
    return tx_blocks[int'(index % STORE)][link][40 * pair_lane(pair) + offset];
  endfunction

  logic [INPUT_PAIRS-1:0] pair_line = '0;

  // A sender runs ahead over bits that do not change the line, but waits at every block
  // start so that it never gets more than a block ahead of time.
  for (genvar p = 0; p < INPUT_PAIRS; p++) begin : sender
    initial begin
      longint bit_index = 0;
      longint due;
      bit value;
      wait (started);
      forever begin
        value = sent_bit(p, bit_index);
        if (value != pair_line[p] || bit_index % 40 == 0) begin
          due = bit_time_ps(p, bit_index);
          if (due > longint'($time))
            #(due - longint'($time));
          pair_line[p] = value;
        end
        bit_index++;
      end
    end
  end

  assign axial_rx = pair_line[7:0];
  assign stereo_rx = pair_line[31:8];
  assign timing_rx = pair_line[32];

  // clocks
  initial begin
    wait (started);
    #(ref_first_ps);
    forever begin
      ref_clk = ref_enable ? ~ref_clk : 1'b0;
      #(REF_PERIOD_PS / 2);
    end
  end

  // The local oscillator is 25 ppm fast so that it drifts against the reference.
  initial begin
    #3170;
    forever #19999 osc_clk = ~osc_clk;
  end

  // Windows in which the decision link may carry flagged or broken blocks: a reference loss,
  // or a core or transmit domain reset. end_ps stays at NEVER until the cause is over.
  typedef enum int {EPISODE_REFERENCE, EPISODE_CORE, EPISODE_TX} episode_kind_t;

  typedef struct {
    longint start_ps;
    longint end_ps;
    episode_kind_t kind;
    longint first_lost_ps;
    longint resumed_ps;
    int invalid;
  } episode_t;

  episode_t episodes [$];

  function automatic int open_episode(episode_kind_t kind);
    episode_t episode;
    episode.start_ps = longint'($time);
    episode.end_ps = NEVER;
    episode.kind = kind;
    episode.first_lost_ps = -1;
    episode.resumed_ps = -1;
    episode.invalid = 0;
    episodes.push_back(episode);
    return episodes.size() - 1;
  endfunction

  function automatic int episode_at(longint at_ps);
    for (int k = 0; k < episodes.size(); k++)
      if (at_ps >= episodes[k].start_ps && at_ps < episodes[k].end_ps)
        return k;
    return -1;
  endfunction

  // sclk_tx phase, from a core_clk rising edge to the next sclk_tx rising edge
  localparam longint EDGE_PERIOD_PS = 4000;
  longint core_rise_ps = -1;
  longint tx_phase_ps = -1;
  longint tx_phase_low_ps = NEVER;
  longint tx_phase_high_ps = -1;

  always @(posedge dut.core_clk)
    core_rise_ps = longint'($time);

  always @(posedge dut.sclk_tx)
    if (core_rise_ps >= 0)
      tx_phase_ps = longint'($time) - core_rise_ps;

  // sclk_left and sclk_right against the frame grid, and sclk_right after core_clk
  longint left_phase_ps = -1;
  longint right_grid_ps = -1;
  longint right_phase_ps = -1;

  always @(posedge dut.sclk_left)
    left_phase_ps = (longint'($time) - origin_ps) % (4 * BIT_PS);

  always @(posedge dut.sclk_right) begin
    right_grid_ps = (longint'($time) - origin_ps) % (4 * BIT_PS);
    if (core_rise_ps >= 0)
      right_phase_ps = longint'($time) - core_rise_ps;
  end

  // Relock time, from the reference's return to reference_good, to the first decision on time
  // with every working link usable, and to the first such decision without latency_unverified.
  // The last is taken before the host stores the phases.
  bit measure_relock = 0;
  longint relock_design_ps = -1;
  longint resume_design_ps = -1;
  longint reference_return_ps = -1;
  longint reference_good_ps = -1;
  longint resumed_ps = -1;
  longint unflagged_ps = -1;
  longint unflagged_unaided_ps = -1;

  always @(posedge dut.reference_good)
    if (reference_return_ps >= 0 && reference_good_ps < 0)
      reference_good_ps = longint'($time);

  // decision checking
  longint first_timing_usable = -1;
  longint last_decision_index = -1;
  int last_lost_frame = -1;
  int last_lost_episode = -1;
  longint last_latency_unverified = -1;
  longint last_block_ps = -1;

  // configuration in force, and the one before the last change
  int config_now [3] = '{320, 1, 2};
  int config_before [3] = '{320, 1, 2};
  longint config_from = -1;
  longint config_until = -1;

  function automatic void check_mask(longint index, bit [12:0] unusable);
    int slot = int'(index % STORE);
    for (int l = 0; l < ALL_LINKS; l++) begin
      expect_t expected = expectation[slot][l];
      if (index < clean_from[l])
        continue;
      if (expected == EXPECT_UNUSABLE && !unusable[l])
        mismatch($sformatf("frame %0d link %0d carried errors or arrived late but is usable", index, l));
      if (expected == EXPECT_USABLE) begin
        if (!unusable[l])
          seen_usable[l] = 1;
        else if (seen_usable[l])
          mismatch($sformatf("frame %0d clean link %0d is unusable after it was usable", index, l));
        else if (index >= ready_by[l])
          mismatch($sformatf("frame %0d clean link %0d is still unusable, due by frame %0d", index, l,
                             ready_by[l]));
      end
    end
  endfunction

  // Inside an episode the mask is not checked, but a usable link still counts as trained, so
  // that bring-up and relock end as soon as every link works.
  function automatic void note_usable(longint index, bit [12:0] unusable);
    for (int l = 0; l < ALL_LINKS; l++)
      if (index >= clean_from[l] && !unusable[l])
        seen_usable[l] = 1;
  endfunction

  function automatic void check_reference_lost(received_t item, int episode);
    bit [51:0] expected = 52'd1 << BODY_REFERENCE_LOST;
    if (episode < 0) begin
      mismatch($sformatf("reference_lost set in frame field %0d with the reference present", item.frame));
      return;
    end
    if (item.body[51:0] != expected)
      mismatch($sformatf("reference-lost block frame field %0d body %s expected %s",
                         item.frame, hex52(item.body[51:0]), hex52(expected)));
    if (last_lost_frame >= 0 && last_lost_episode == episode && !item.resync &&
        item.frame != ((last_lost_frame + 1) % 256))
      mismatch($sformatf("reference-lost block frame field %0d follows %0d", item.frame, last_lost_frame));
    last_lost_episode = episode;
    if (episodes[episode].first_lost_ps < 0)
      episodes[episode].first_lost_ps = item.start_ps;
    if (episodes[episode].kind != EPISODE_REFERENCE)
      tolerated_flag_blocks++;
    last_lost_frame = item.frame;
    lost_blocks++;
  endfunction

  function automatic bit [51:0] model_body(longint index, bit [12:0] unusable, int flags,
                                           const ref int config_values [3]);
    int slot = int'(index % STORE);
    bit [51:0] body;
    zt_set_config(config_values[0], config_values[1], config_values[2]);
    zt_decide(int'(frame_number(index)), sent_axial[slot], sent_stereo[slot], int'(unusable), flags, body);
    return body;
  endfunction

  // Decision slots. From the write of OUTPUT_TRIM until eight frames after its reply the slots
  // of the old trim count too, a no-trigger block is allowed, and one block may be cut by the
  // move of the grid.
  bit slot_watch = 0;
  bit slot_armed = 0;
  bit trim_test = 0;
  int trim_now = 0;
  int trim_before = 0;
  longint trim_from_ps = -1;
  longint trim_until_ps = -1;
  int change_cuts = 0;
  longint slot_last_ps = -1;
  longint slot_blocks = 0;
  longint slot_cut_blocks = 0;
  longint slot_no_trigger = 0;

  localparam bit [51:0] NO_TRIGGER_BODY = 52'h1fff << 13;

  function automatic longint slot_latency_ps(int trim);
    return LATENCY_PS + longint'(trim) * BIT_PS;
  endfunction

  // the slot of one trim's grid nearest to a block start, and the block's offset from it
  function automatic longint slot_index(longint start_ps, int trim, output longint offset_ps);
    longint index = (start_ps - slot_latency_ps(trim) - last_timing_bit_ps(0) + FRAME_PS / 2) / FRAME_PS;
    offset_ps = start_ps - last_timing_bit_ps(index) - slot_latency_ps(trim);
    return index;
  endfunction

  function automatic void slot_trims(longint start_ps, output int trims [$]);
    trims = {};
    if (trim_from_ps < 0 || start_ps >= trim_until_ps)
      trims.push_back(trim_now);
    else if (start_ps < trim_from_ps)
      trims.push_back(trim_before);
    else begin
      trims.push_back(trim_now);
      trims.push_back(trim_before);
    end
  endfunction

  // Before frame timing the builder sends its own blocks on a grid of its own, so the watch
  // starts at the first block that carries anything else.
  localparam int DECODE_GOOD_DATA = DECODE_HEADERS_VALID | DECODE_DATA | DECODE_CRC_GOOD;

  function automatic bit slot_taken(received_t item);
    if (!slot_watch)
      return 0;
    if (!slot_armed) begin
      if ((item.status & DECODE_GOOD_DATA) != DECODE_GOOD_DATA || item.body[51:0] == NO_TRIGGER_BODY ||
          item.body[51:0] == 52'd1 << BODY_REFERENCE_LOST)
        return 0;
      slot_armed = 1;
      $display("decision slots checked from the block at %0t, frame field %0d body %s", item.start_ps, item.frame,
               hex52(item.body[51:0]));
    end
    return 1;
  endfunction

  // Returns 1 when the block goes on to the usual checks, with the latency of its slot.
  function automatic bit check_slot(received_t item, output longint latency_ps);
    bit valid = (item.status & (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) == (DECODE_HEADERS_VALID | DECODE_CRC_GOOD);
    bit changing = trim_from_ps >= 0 && item.start_ps >= trim_from_ps && item.start_ps < trim_until_ps;
    int trims [$];
    longint index, offset;
    string slots = "";
    latency_ps = LATENCY_PS;
    slot_blocks++;
    // The builder starts a block at every phase 0 of its count, and an entry that moves the count
    // delays its block by at most three bits, so a longer gap hides a block that was not sent or
    // not valid, which the monitor does not hand over while it looks for a new lock.
    if (slot_last_ps >= 0 && item.start_ps - slot_last_ps > FRAME_PS + 3 * BIT_PS + BIT_PS / 2)
      mismatch($sformatf("no valid decision block from %0t to %0t", slot_last_ps + FRAME_PS, item.start_ps));
    slot_last_ps = item.start_ps;
    slot_trims(item.start_ps, trims);
    foreach (trims[k]) begin
      index = slot_index(item.start_ps, trims[k], offset);
      if (offset >= -latency_tolerance_ps && offset < latency_tolerance_ps) begin
        if (!valid && changing && change_cuts == 0) begin
          change_cuts++;
          slot_cut_blocks++;
          return 0;
        end
        if (valid && item.frame == int'(8'(frame_number(index)))) begin
          latency_ps = slot_latency_ps(trims[k]);
          if (changing && item.body[51:0] == NO_TRIGGER_BODY) begin
            slot_no_trigger++;
            return 0;
          end
          return 1;
        end
      end
      slots = {slots, $sformatf(", frame %0d (field %0d) due at trim %0d, %0d ps from its slot", index,
                                8'(frame_number(index)), trims[k], offset)};
    end
    if (valid)
      mismatch($sformatf("decision block at %0t frame field %0d body %s%s", item.start_ps, item.frame,
                         hex52(item.body[51:0]), slots));
    else
      mismatch($sformatf("broken decision block at %0t status %0d%s", item.start_ps, item.status, slots));
    return 0;
  endfunction

  // Frame reads of the receivers and frame results of the datapath come at least ten core cycles
  // apart. The pulses are sampled on the falling edge, where they are stable.
  localparam int READ_SPACING = 10;
  localparam longint CORE_PS = 8000;
  int aligned_gap = READ_SPACING;
  int result_gap = READ_SPACING;

  always @(negedge dut.core_clk) begin
    if (aligned_gap < READ_SPACING)
      aligned_gap++;
    if (result_gap < READ_SPACING)
      result_gap++;
    if (dut.aligned.valid) begin
      if (aligned_gap < READ_SPACING)
        mismatch($sformatf("aligned.valid of frame %05h %0d core cycles after the one before", dut.aligned.frame,
                           aligned_gap));
      aligned_gap = 0;
    end
    if (dut.frame_result.valid) begin
      if (result_gap < READ_SPACING)
        mismatch($sformatf("frame_result.valid of frame %05h %0d core cycles after the one before",
                           dut.frame_result.frame, result_gap));
      result_gap = 0;
    end
  end

  // Read watch. The read of frame N gives aligned.valid alignment_point + 8 core cycles after phase 0
  // of core frame N, and phase 0 keeps its place against N's timing block, so the time of a read
  // tells the point it was read at. Reads must come in frame order, each frame once, and a frame
  // is left out only where a lower point or a core reset allows it.
  bit read_watch = 0;
  bit read_armed = 0;
  bit read_calibrated = 0;
  longint read_from = -1;
  longint read_place_ps = 0;
  longint last_read = -1;
  int frame_reads [STORE];
  longint frames_read = 0;
  longint frames_unread = 0;
  longint unread_untaken = 0;
  longint unread_slots = 0;

  // alignment point in force, the one before the last write, and that write's window
  int point_now = 30;
  int point_before = 30;
  longint point_from_ps = -1;
  longint point_until_ps = -1;
  bit point_moved = 1;

  // core reset of wrap_reload: the release, the first count load after it (frame loaded_number),
  // the first frame that must be read and decided, and the frames that may get either block
  longint core_release_ps = -1;
  bit load_seen = 1;
  bit [19:0] loaded_number;
  longint loaded_ps = -1;
  longint decide_from = -1;
  longint either_from = NEVER;
  longint either_until = NEVER;

  function automatic longint read_offset_ps(longint place_ps, int point);
    int effective = point > 79 ? 79 : point;
    return place_ps - read_place_ps - longint'(effective + 8) * CORE_PS;
  endfunction

  function automatic string frame_text(longint index);
    return $sformatf("frame %0d (%05h)", index, frame_number(index));
  endfunction

  function automatic void note_read(bit [19:0] number);
    longint index = index_of(number);
    longint place_ps = longint'($time) - last_timing_bit_ps(index);
    longint offset_now, offset_before;
    bit at_before = 0;
    longint missing = 0;
    longint allowed = 0;
    int slot = int'(index % STORE);

    if (!read_calibrated) begin
      read_calibrated = 1;
      read_place_ps = place_ps - longint'(point_now + 8) * CORE_PS;
      read_from = index;
      last_read = index;
      frame_reads[slot]++;
      frames_read++;
      $display("reads watched from %s, aligned.valid %0d ps after the start of its last timing bit", frame_text(index),
               place_ps);
      return;
    end

    if (core_release_ps >= 0 && !load_seen) begin
      mismatch($sformatf("%s read at %0t, after the core reset and before the first count load", frame_text(index),
                         $time));
      return;
    end

    offset_now = read_offset_ps(place_ps, point_now);
    offset_before = read_offset_ps(place_ps, point_before);
    if (offset_now < -CORE_PS / 2 || offset_now >= CORE_PS / 2) begin
      if (!point_moved && point_until_ps > longint'($time) && offset_before >= -CORE_PS / 2 &&
          offset_before < CORE_PS / 2)
        at_before = 1;
      else begin
        mismatch($sformatf("%s read %0d ps off its place at alignment point %0d", frame_text(index), offset_now,
                           point_now));
        return;
      end
    end

    if (index <= last_read) begin
      mismatch($sformatf("%s read again, after %s", frame_text(index), frame_text(last_read)));
      return;
    end
    missing = index - last_read - 1;

    // A lower point leaves ceil(d / 10) frames unread after the last read at the old point.
    if (!at_before && !point_moved) begin
      point_moved = 1;
      if (point_before > point_now)
        allowed = (point_before - point_now + 9) / 10;
      if (missing != allowed)
        mismatch($sformatf("alignment point %0d to %0d: %0d frames unread before %s, expected %0d", point_before,
                           point_now, missing, frame_text(index), allowed));
      else if (verbose || allowed > 0)
        $display("alignment point %0d to %0d: first read at the new point %s, %0d frames unread", point_before,
                 point_now, frame_text(index), missing);
    end else if (missing > 0) begin
      // After a core reset every frame from decide_from on is read.
      if (decide_from >= 0 && index > decide_from && last_read < decide_from)
        mismatch($sformatf("%s to %s not read after the count load with frame %05h", frame_text(decide_from),
                           frame_text(index - 1), loaded_number));
      else if (index - 1 >= either_until || last_read + 1 < either_from || index > decide_from)
        mismatch($sformatf("%s to %s not read", frame_text(last_read + 1), frame_text(index - 1)));
    end
    frames_unread += missing;
    last_read = index;
    frame_reads[slot]++;
    frames_read++;
  endfunction

  // The first load after a core reset shows as a step of the core frame count other than one
  // cycle on. The count restarts well away from the timing link's frame, so the load always moves
  // it. After a load by the timing block of frame L, every frame from L + 1 - alignment_point / 10
  // on is read.
  bit count_followed = 0;
  bit [19:0] count_number;
  bit [3:0] count_phase;

  always @(negedge dut.core_clk) begin
    if (read_armed && core_release_ps >= 0 && !load_seen) begin
      if (count_followed && (dut.frame_phase != (count_phase == 4'd9 ? 4'd0 : count_phase + 4'd1) ||
                             dut.frame_number != (count_phase == 4'd9 ? count_number + 20'd1 : count_number))) begin
        load_seen = 1;
        loaded_number = dut.frame_number;
        loaded_ps = longint'($time);
        decide_from = index_of(loaded_number) + 1 - point_now / 10;
        either_until = decide_from;
        $display("first count load after the core reset at %0t: count %05h phase %0d to %05h phase %0d, every frame read from %s",
                 $time, count_number, count_phase, dut.frame_number, dut.frame_phase, frame_text(decide_from));
      end
      count_followed = 1;
      count_number = dut.frame_number;
      count_phase = dut.frame_phase;
    end
    if (read_armed && dut.aligned.valid)
      note_read(dut.aligned.frame);
  end

  longint core_reset_ps = -1;

  always @(posedge dut.core_rst)
    core_reset_ps = longint'($time);

  always @(negedge dut.core_rst)
    if (read_armed)
      core_release_ps = longint'($time);

  // A watched frame that was read leaves with its decision in its own slot, and one that was not
  // read leaves with the builder's no-trigger block. Around a core reset either may come.
  function automatic bit check_read_block(longint index, bit [51:0] body);
    bit builder = body == NO_TRIGGER_BODY;
    bit read = sent_index[int'(index % STORE)] == index && frame_reads[int'(index % STORE)] > 0;
    bit either = index >= either_from && index < either_until;
    if (!read_armed || !read_calibrated || index < read_from)
      return 0;
    if (builder && read && !either)
      mismatch($sformatf("%s was read but its slot carries the builder's no-trigger block", frame_text(index)));
    else if (!builder && !read && !either)
      mismatch($sformatf("%s was not read but its slot carries the body %s", frame_text(index), hex52(body)));
    if (builder)
      unread_slots++;
    return builder;
  endfunction

  function automatic void check_decision(received_t item);
    int episode = episode_at(item.start_ps);
    bit [51:0] body = item.body[51:0];
    bit [51:0] expected;
    bit [12:0] unusable;
    longint estimate, index, latency;
    longint slot_latency = LATENCY_PS;
    bit in_slots;
    int slot;

    if (verbose)
      $display("decision block at %0t status %0d frame field %0d resync %0d body %s", item.start_ps,
               item.status, item.frame, item.resync, hex52(body));

    // One block every frame on a steady bit grid, except across a clock switch or a
    // transmit reset.
    in_slots = slot_taken(item);
    if (in_slots) begin
      if (!check_slot(item, slot_latency))
        return;
    end else if (last_block_ps >= 0 && item.start_ps - last_block_ps != FRAME_PS && first_timing_usable >= 0 &&
                 !(episode >= 0 && episodes[episode].kind != EPISODE_CORE))
      mismatch($sformatf("decision blocks at %0t and %0t are not one frame apart", last_block_ps, item.start_ps));
    last_block_ps = item.start_ps;

    // framing and CRC
    if ((item.status & (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) != (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) begin
      invalid_blocks++;
      if (episode >= 0) begin
        episodes[episode].invalid++;
        if (episodes[episode].invalid <= 8)
          return;
      end
      if (first_timing_usable >= 0 || episode >= 0)
        mismatch($sformatf("invalid decision block at %0t status %0d blocks %020h", item.start_ps,
                           item.status, item.blocks[79:0]));
      return;
    end
    if ((item.status & DECODE_DATA) == 0) begin
      if (first_timing_usable >= 0)
        mismatch($sformatf("idle block on the decision link at %0t", item.start_ps));
      return;
    end

    if (body[BODY_REFERENCE_LOST]) begin
      check_reference_lost(item, episode);
      return;
    end
    last_lost_frame = -1;
    if (episode >= 0 && episodes[episode].first_lost_ps >= 0 && episodes[episode].resumed_ps < 0)
      episodes[episode].resumed_ps = item.start_ps;

    // frame index from the block time and its frame field
    unusable = body_unusable(body);
    estimate = (item.start_ps - slot_latency - last_timing_bit_ps(0) + FRAME_PS / 2) / FRAME_PS;
    index = estimate + longint'($signed(8'(item.frame - int'(frame_number(estimate)))));
    if (in_slots && check_read_block(estimate, body))
      return;
    // Frames without the timing link are not compared, so the frame sequence starts again after them.
    if (unusable[TIMING_LINK]) begin
      if (first_timing_usable >= 0)
        check_mask(estimate, unusable);
      last_decision_index = -1;
      return;
    end
    if (first_timing_usable < 0) begin
      first_timing_usable = index;
      $display("first decision with the timing link usable: frame %0d at %0t", index, item.start_ps);
    end
    if (index != estimate && !(episode >= 0 && body[BODY_LATENCY_UNVERIFIED]))
      mismatch($sformatf("decision frame field %0d belongs to frame %0d but left at the time of frame %0d",
                         item.frame, index, estimate));
    if (last_decision_index >= 0 && index != last_decision_index + 1 && !item.resync && episode < 0 && !in_slots)
      mismatch($sformatf("decision for frame %0d follows frame %0d", index, last_decision_index));
    last_decision_index = index;

    slot = int'(index % STORE);
    if (index < 0 || sent_index[slot] != index) begin
      mismatch($sformatf("decision for frame %0d, which the testbench has not sent", index));
      return;
    end

    // latency, first bit of the decision against the start of the last timing bit, less the trim
    latency = item.start_ps - last_timing_bit_ps(index) - inject_latency_ps - (slot_latency - LATENCY_PS);
    // In the sweep the pins follow the sclk_tx grid, so the latency moves by its phase and by
    // nothing else. A slip of the ring shows as a whole cycle, a wrong divider edge as 4 ns.
    if (test_name == "tx_phase_sweep" && episode < 0) begin
      latency -= tx_phase_ps;
      if (tx_phase_ps < tx_phase_low_ps)
        tx_phase_low_ps = tx_phase_ps;
      if (tx_phase_ps > tx_phase_high_ps)
        tx_phase_high_ps = tx_phase_ps;
    end
    if (body[BODY_LATENCY_UNVERIFIED])
      last_latency_unverified = index;
    else if (episode < 0) begin
      if (latency >= LATENCY_PS + latency_tolerance_ps || latency < LATENCY_PS - latency_tolerance_ps)
        mismatch($sformatf("frame %0d latency %0d ps, expected %0d ps", index, latency, LATENCY_PS));
      else
        latency_checked++;
      if (latency < latency_low_ps)
        latency_low_ps = latency;
      if (latency > latency_high_ps)
        latency_high_ps = latency;
    end
    if (measure_relock && reference_return_ps >= 0 && (unusable & ~never_usable_mask()) == 0 &&
        latency < LATENCY_PS + latency_tolerance_ps && latency >= LATENCY_PS - latency_tolerance_ps) begin
      if (resumed_ps < 0)
        resumed_ps = item.start_ps;
      if (unflagged_ps < 0 && !body[BODY_LATENCY_UNVERIFIED])
        unflagged_ps = item.start_ps;
    end
    if (body[BODY_ECC_ALARM])
      mismatch($sformatf("frame %0d ecc_alarm set with no upset injected", index));

    // body against the model, either configuration around a change, and the old one for
    // frames decided before the request
    if (index < config_from)
      expected = model_body(index, unusable, body_flags(body), config_before);
    else
      expected = model_body(index, unusable, body_flags(body), config_now);
    // The three writes of the request land one after another, so a frame in the window may
    // see the first one or two of them already.
    if (body != expected && index >= config_from && index <= config_until)
      for (int written = 0; written < 3; written++) begin
        int mixed [3];
        for (int k = 0; k < 3; k++)
          mixed[k] = k < written ? config_now[k] : config_before[k];
        if (body == model_body(index, unusable, body_flags(body), mixed))
          expected = body;
      end
    if (checked_frames == inject_mismatch)
      expected[51] = ~expected[51];
    if (body != expected)
      mismatch($sformatf("frame %0d body %s expected %s", index, hex52(body), hex52(expected)));
    else if (verbose)
      $display("frame %0d body %s", index, hex52(body));

    if (episode < 0)
      check_mask(index, unusable);
    else
      note_usable(index, unusable);
    received_body[slot] = body;
    received_index[slot] = index;
    checked_frames++;
  endfunction

  // readout events
  typedef struct {
    bit active;
    bit [19:0] accepted_frame;
    int frames_before;
    int frames_after;
    bit miss;
    int number;
    int following;
    int blocks;
    int record;
    bit [19:0] record_frame;
    bit [2:0] present;
    bit [11:0] words [$];
  } event_t;

  event_t readout_event;
  int last_event_number = -1;
  bit readout_resync = 1;
  longint events_checked = 0;

  function automatic longint index_of(bit [19:0] number);
    return current_index() - longint'(20'(frame_number(current_index()) - number));
  endfunction

  // One record: the link part against the sent bodies, the decision part against the
  // decision that left for the same frame. The result part has no model counterpart.
  function automatic void check_record(event_t e);
    longint index = index_of(e.record_frame);
    int slot = int'(index % STORE);
    bit [959:0] link_part;
    bit [71:0] decision_part;
    bit [12:0] unusable;
    string where = $sformatf("readout event %0d frame %0d", e.number, index);
    if (e.words.size() != 108) begin
      mismatch($sformatf("%s has %0d words, expected 108", where, e.words.size()));
      return;
    end
    for (int w = 0; w < 80; w++)
      link_part[12 * (79 - w) +: 12] = e.words[w];
    for (int w = 0; w < 6; w++)
      decision_part[12 * (5 - w) +: 12] = e.words[100 + w];
    if (verbose)
      $display("%s parts %03b unusable %04h decision %s", where, e.present, link_part[947:935],
               hex52(decision_part[59:8]));
    if (e.present[2]) begin
      unusable = link_part[947:935];
      if (link_part[959] != 1'b1 || link_part[958:948] != e.record_frame[19:9])
        mismatch($sformatf("%s link tag %03h", where, link_part[959:948]));
      if (sent_index[slot] == index) begin
        for (int l = 0; l < DATA_LINKS; l++) begin
          bit [89:0] got = '0, sent = link_body(sent_axial[slot], sent_stereo[slot], l);
          if (unusable[l])
            continue;
          if (l < 8)
            got = link_part[7 + 90 * l +: 90];
          else
            got[51:0] = link_part[727 + 52 * (l - 8) +: 52];
          if (got != sent)
            mismatch($sformatf("%s link %0d content %023h sent %023h", where, l, got, sent));
        end
      end
      if (received_index[slot] == index && unusable != body_unusable(received_body[slot]))
        mismatch($sformatf("%s unusable %04h, decision had %04h", where, unusable,
                           body_unusable(received_body[slot])));
    end
    if (e.present[0]) begin
      if (decision_part[71] != 1'b1 || decision_part[70:60] != e.record_frame[19:9])
        mismatch($sformatf("%s decision tag %03h", where, decision_part[71:60]));
      if (received_index[slot] == index && decision_part[59:8] != received_body[slot])
        mismatch($sformatf("%s decision %s, decision link sent %s", where, hex52(decision_part[59:8]),
                           hex52(received_body[slot])));
    end
  endfunction

  function automatic void finish_record();
    if (readout_event.record >= 0)
      check_record(readout_event);
    readout_event.words = {};
    readout_event.record = -1;
  endfunction

  function automatic void readout_block(bit [51:0] block);
    bit [3:0] kind = block[51:48];
    int position;
    if (!readout_event.active) begin
      if (kind != 4'ha) begin
        if (!readout_resync)
          mismatch($sformatf("readout block of kind %h outside an event", kind));
        return;
      end
      readout_resync = 0;
      readout_event.active = 1;
      readout_event.accepted_frame = block[47:28];
      readout_event.frames_before = block[27:26];
      readout_event.frames_after = block[25:24];
      readout_event.miss = block[23];
      readout_event.number = block[21:14];
      readout_event.following = block[7:0];
      readout_event.blocks = 0;
      readout_event.record = -1;
      readout_event.words = {};
      if (last_event_number >= 0 && readout_event.number != (last_event_number + 1) % 256)
        mismatch($sformatf("readout event %0d follows event %0d", readout_event.number, last_event_number));
      last_event_number = readout_event.number;
      // Events leave in the order of their accepts, and an accept that was dropped or
      // never received leaves no event.
      position = -1;
      foreach (accepted[k])
        if (position < 0 && accepted[k] == index_of(readout_event.accepted_frame))
          position = k;
      if (position < 0)
        mismatch($sformatf("readout event %0d for frame %05h, which was not accepted", readout_event.number,
                           readout_event.accepted_frame));
      else
        repeat (position + 1)
          void'(accepted.pop_front());
      if (!readout_event.miss && readout_event.following !=
          28 * (readout_event.frames_before + readout_event.frames_after + 1) + 1)
        mismatch($sformatf("readout event %0d announces %0d blocks", readout_event.number,
                           readout_event.following));
      return;
    end

    readout_event.blocks++;
    case (kind)
      4'h5: begin
        finish_record();
        readout_event.record = block[24:22];
        readout_event.record_frame = block[47:28];
        readout_event.present = block[27:25];
        if (block[47:28] != readout_event.accepted_frame - 20'(readout_event.frames_before) + 20'(block[24:22]))
          mismatch($sformatf("readout event %0d record %0d is frame %05h", readout_event.number,
                             block[24:22], block[47:28]));
      end
      4'h1, 4'h2, 4'h3:
        for (int w = 3; w >= 0; w--)
          readout_event.words.push_back(block[12 * w +: 12]);
      4'hc: begin
        finish_record();
        if (block[47:28] != readout_event.accepted_frame || block[27:20] != 8'(readout_event.number))
          mismatch($sformatf("readout trailer %h does not close event %0d", block, readout_event.number));
        if (block[19])
          mismatch($sformatf("readout event %0d has an uncorrectable word", readout_event.number));
        if (readout_event.blocks != readout_event.following)
          mismatch($sformatf("readout event %0d has %0d blocks after its header, announced %0d",
                             readout_event.number, readout_event.blocks, readout_event.following));
        readout_event.active = 0;
        events_checked++;
      end
      default:
        mismatch($sformatf("readout block of kind %h in event %0d", kind, readout_event.number));
    endcase
  endfunction

  function automatic void check_readout(received_t item);
    int episode = episode_at(item.start_ps);
    readout_blocks++;
    if ((item.status & (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) != (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) begin
      if (episode < 0 && first_timing_usable >= 0)
        mismatch($sformatf("invalid readout block at %0t status %0d blocks %020h", item.start_ps,
                           item.status, item.blocks[79:0]));
      readout_event.active = 0;
      readout_resync = 1;
      return;
    end

    // An event cut by a reset or a clock switch is dropped, and checking starts again at
    // the next header.
    if (episode >= 0) begin
      readout_event.active = 0;
      readout_resync = 1;
      last_event_number = -1;
      return;
    end
    if ((item.status & DECODE_DATA) != 0)
      readout_block(item.body[51:0]);
  endfunction

  initial begin : check_loop
    wait (started);
    forever begin
      #10000;
      while (decision_rx.queue.size() > 0)
        check_decision(decision_rx.queue.pop_front());
      while (readout_rx.queue.size() > 0)
        check_readout(readout_rx.queue.pop_front());
    end
  end

  // register access
  task automatic access(input int code, input bit [15:0] address, input bit [31:0] data,
                        output int result, output bit [31:0] reply_data);
    bit replied;
    host.add_op(code, address, data);
    host.transact(replied);
    result = -1;
    if (replied && host.reply_packet_status() == 0)
      result = host.reply_status(0);
    reply_data = host.reply_data(0);
    if (!replied)
      mismatch($sformatf("no reply to the access of register %04h, code %0d", address, code));
    else if (result < 0)
      mismatch($sformatf("access of register %04h, code %0d, got packet status %0d", address, code,
                         host.reply_packet_status()));
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    int write_result;
    bit [31:0] echo;
    access(host.OP_WRITE, address, data, write_result, echo);
    if (write_result > 0)
      mismatch($sformatf("write of register %04h returned status %0d", address, write_result));
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] register_value);
    int read_result;
    bit [31:0] read_value;
    access(host.OP_READ, address, 0, read_result, read_value);
    register_value = read_value;
    if (read_result > 0)
      mismatch($sformatf("read of register %04h returned status %0d", address, read_result));
  endtask

  task automatic wait_frames(input longint count);
    longint target = current_index() + count;
    while (current_index() < target)
      #(frame_start_ps(current_index() + 1) - longint'($time));
  endtask

  // The image answers once its PLLs have locked and its register bus is out of reset.
  task automatic bring_up_host();
    bit answered = 0;
    host.retries = 0;
    host.reply_timeout_ps = 20_000_000;
    for (int attempt = 0; attempt < 40 && !answered; attempt++) begin
      host.add_op(host.OP_READ, REG_IDENT, 0);
      host.transact(answered);
      answered = answered && host.packet_status == 0 && host.op_status[0] == STATUS_OK &&
                 host.op_data[0] == IDENT_VALUE;
    end
    host.retries = 3;
    host.reply_timeout_ps = 200_000_000;
    if (!answered) begin
      mismatch("the register bus never answered a read of IDENT");
      return;
    end
    $display("register bus up at %0t, frame %0d", $time, current_index());

    // The receivers leave reset shortly before reference_good, so settings written now are in
    // force for their first training, which is then not restarted.
    if (early_training) begin
      write_register(REG_FRAMES_PER_TAP, frames_per_tap);
      write_register(REG_TAP_STEP, tap_step);
      write_register(REG_LINK_ENABLE, 32'(link_enabled));
    end
    wait_reference_good();
    if (want_right_phase != "")
      reach_right_phase();
    if (worst_lead)
      place_timing_link();

    // Training is shortened through the registers and restarted, so every link is retrained
    // with the short sweep whatever the reset sweep had reached.
    if (fast_training && !early_training) begin
      for (int l = 0; l < ALL_LINKS; l++)
        disturb(l);
      write_register(REG_FRAMES_PER_TAP, frames_per_tap);
      write_register(REG_TAP_STEP, tap_step);
      if (link_enabled != '1)
        write_register(REG_LINK_ENABLE, 32'(link_enabled));
      write_register(REG_LINK_RETRAIN, 32'h1fff);
    end
    for (int l = 0; l < ALL_LINKS; l++)
      settle(l, training_frames());
  endtask

  // The right divider starts on either of two edge_right edges, which puts sclk_right in the
  // first or the second half of the frame grid's 8 ns and moves every right arrival phase by
  // 2 bits. Short reference losses redraw the PLL phases until the asked half comes up. They
  // fall inside the bring-up, before any link has trained, and each may break up to eight
  // blocks, as a relock may.
  task automatic reach_right_phase();
    string half;
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_frames(2);
      half = right_grid_ps < 2 * BIT_PS ? "early" : "late";
      $display("sclk_right %0d ps into the frame grid's 8 ns (%s half), %0d ps after core_clk", right_grid_ps,
               half, right_phase_ps);
      if (half == want_right_phase)
        return;
      episodes[0].invalid = 0;
      ref_enable = 1'b0;
      #5_000_000;
      wait (ref_clk == 1'b0);
      ref_enable = 1'b1;
      wait_reference_good();
    end
    mismatch($sformatf("sclk_right never came up in the %s half of the frame grid's 8 ns", want_right_phase));
  endtask

  // Worst lead. The receiver reports a lead of 18 bits only when the timing link's last bit
  // starts about 2.6 to 3.1 ns after an sclk_left rising edge (modulo 8 ns), found by moving the
  // timing link in steps of 100 ps on one PLL seed, so we aim for the middle. Its training then
  // restarts with every link's. The links that end three frames late move with it.
  localparam longint WORST_LEAD_PS = 2850;

  task automatic place_timing_link();
    longint last_bit_ps = 39 * BIT_PS % (4 * BIT_PS);
    if (!timing_phase_given) begin
      timing_phase_ps = int'((left_phase_ps + WORST_LEAD_PS - last_bit_ps + 8 * BIT_PS) % (4 * BIT_PS));
      if (timing_phase_ps >= 2 * BIT_PS)
        timing_phase_ps -= 4 * BIT_PS;
    end
    link_phase[TIMING_LINK] = timing_phase_ps;
    for (int l = 0; l < DATA_LINKS; l++)
      if (link_delay[l] == 3)
        link_phase[l] = timing_phase_ps;
    $display("sclk_left %0d ps into the frame grid's 8 ns, timing link moved by %0d ps", left_phase_ps,
             timing_phase_ps);
  endtask

  // STATUS bit 3 is reference_good and bits 12 to 8 the domain resets. Reading it is no
  // host action, the image relocks on its own.
  task automatic wait_reference_good();
    bit [31:0] value;
    longint deadline = longint'($time) + longint'(relock_us) * 1000000;
    do begin
      #10_000_000;
      read_register(REG_STATUS, value);
    end while (!(value[3] && value[12:8] == 0) && longint'($time) < deadline);
    if (!(value[3] && value[12:8] == 0))
      mismatch($sformatf("reference_good not set %0d us after the reference came back, STATUS %08h",
                         relock_us, value));
    else
      $display("reference good at %0t, frame %0d, STATUS %08h", $time, current_index(), value);
  endtask

  // Wait until every link that should work has been seen usable, or its time is up.
  task automatic wait_links_ready();
    bit ready;
    bit late;
    do begin
      wait_frames(1);
      ready = 1;
      late = 0;
      for (int l = 0; l < ALL_LINKS; l++)
        if (!never_usable(l) && !seen_usable[l]) begin
          if (current_index() < ready_by[l] + 12)
            ready = 0;
          else
            late = 1;
        end
    end while (!ready);
    if (late)
      report_link_state();
    // With +fail_fast a missed deadline fails at once. Without it the links get a second
    // training time before the phase store fails the run.
    if (late && fail_fast)
      mismatch("clean links still unusable after their training deadline");
    wait_late_links_locked();
  endtask

  // A late link is never usable, but it still trains, and with one link trained at a time it
  // may lock after the others. Its arrival phase means nothing before that, so the phases are
  // read and stored only once it is locked or its training time is up.
  task automatic wait_late_links_locked();
    bit [31:0] locked_word;
    bit waiting;
    bit any_late = 0;
    for (int l = 0; l < ALL_LINKS; l++)
      any_late |= always_late(l);
    if (!any_late)
      return;
    do begin
      waiting = 0;
      read_register(REG_LINK_LOCKED, locked_word);
      for (int l = 0; l < ALL_LINKS; l++)
        if (always_late(l) && !locked_word[l] && current_index() < ready_by[l])
          waiting = 1;
      if (waiting)
        wait_frames(50);
    end while (waiting);
  endtask

  task automatic report_link_state();
    bit [31:0] status_word, locked_word, masked_word, link_word;
    read_register(REG_STATUS, status_word);
    read_register(REG_LINK_LOCKED, locked_word);
    read_register(REG_LINK_MASKED, masked_word);
    $display("links not ready at frame %0d: STATUS %08h LINK_LOCKED %04h LINK_MASKED %04h", current_index(),
             status_word, locked_word, masked_word);
    for (int l = 0; l < ALL_LINKS; l++) begin
      read_register(REG_LINK_BASE + 16'(16 * l), link_word);
      $display("  link %0d LINK_STATUS %08h", l, link_word);
    end
  endtask

  // phase reads, LINK_STATUS and STORED_PHASE of every link in one request
  task automatic read_phases(input string when, output bit complete);
    bit replied;
    bit [15:0] base;
    bit [31:0] status_word, stored_word;
    for (int l = 0; l < ALL_LINKS; l++) begin
      base = REG_LINK_BASE + 16'(16 * l);
      host.add_op(host.OP_READ, base, 0);
      host.add_op(host.OP_READ, base + 16'h1, 0);
    end
    host.transact(replied);
    complete = replied && host.reply_packet_status() == 0;
    if (!complete) begin
      mismatch($sformatf("no reply to the phase read %s", when));
      return;
    end
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (host.reply_status(2 * l) != STATUS_OK || host.reply_status(2 * l + 1) != STATUS_OK) begin
        mismatch($sformatf("phase read of link %0d %s returned status %0d and %0d", l, when,
                           host.reply_status(2 * l), host.reply_status(2 * l + 1)));
        complete = 0;
      end
      status_word = host.reply_data(2 * l);
      stored_word = host.reply_data(2 * l + 1);
      read_locked[l] = status_word[0];
      read_arrival[l] = status_word[13:8];
      read_stored[l] = stored_word[5:0];
    end
    $write("phases %s at frame %0d, sclk_left %0d ps, sclk_right %0d ps, arrival/stored:", when, current_index(),
           left_phase_ps, right_grid_ps);
    for (int l = 0; l < ALL_LINKS; l++)
      $write(" %0s%0d/%0d", read_locked[l] ? "" : "unlocked ", read_arrival[l], read_stored[l]);
    $display("");
  endtask

  // Where a link's last bit arrives after the timing link's last bit, in bits, from the offsets
  // and phases of its senders. The whole frames of delay drop out modulo 40.
  function automatic real stimulus_arrival(int link);
    real latest = -100.0;
    for (int p = 0; p < INPUT_PAIRS; p++)
      if (pair_link(p) == link) begin
        real position = real'(pair_offset[p]) +
                        real'(link_phase[link] + pair_phase[p] - link_phase[TIMING_LINK]) / real'(BIT_PS);
        if (position > latest)
          latest = position;
      end
    return latest + real'(link == 0 ? inject_phase_bits : 0);
  endfunction

  // Stored phases against the stimulus. The timing link's own phase is 20 bits less its lead
  // of 14 to 18 bits. A left link samples on the timing link's grid, so it lands on one of the
  // two grid bits around its arrival, widened by its wander and 250 ps of tap placement. The
  // right links are measured a whole core cycle coarse and share a common shift, so each may
  // be off by up to a cycle and a bit, and they must agree with each other to within two bits.
  function automatic void check_stimulus_phases(string when);
    int timing = read_stored[TIMING_LINK];
    real right_low = 100.0;
    real right_high = -100.0;
    real right_margin = 0.0;
    if (timing < 2 || timing > 6)
      mismatch($sformatf("timing link STORED_PHASE %0d %s, expected 2 to 6", timing, when));
    else if (worst_lead && timing != 2)
      mismatch($sformatf("timing link lead %0d bits %s, expected the worst lead of 18", 20 - timing, when));
    for (int l = 0; l < DATA_LINKS; l++) begin
      real arrival = stimulus_arrival(l);
      real margin = real'(wander_amplitude[l] + 250) / real'(BIT_PS);
      int centre = $rtoi($floor(arrival + 0.5));
      int folded = (int'(read_stored[l]) - timing - centre) % 40;
      real error;
      if (never_usable(l))
        continue;
      if (folded < -20)
        folded += 40;
      if (folded >= 20)
        folded -= 40;
      error = real'(centre + folded) - arrival;
      if (!on_right_side(l)) begin
        if (real'(centre + folded) < $floor(arrival - margin) || real'(centre + folded) > $ceil(arrival + margin))
          mismatch($sformatf("link %0d STORED_PHASE %0d %s, expected %.2f bits after the timing link's %0d", l,
                             read_stored[l], when, arrival, timing));
      end else begin
        if (margin > right_margin)
          right_margin = margin;
        if (error < right_low)
          right_low = error;
        if (error > right_high)
          right_high = error;
        if (error < -5.0 - margin || error > 5.0 + margin)
          mismatch($sformatf("right link %0d STORED_PHASE %0d %s, %.2f bits from its arrival %.2f after the timing link",
                             l, read_stored[l], when, error, arrival));
      end
    end
    if (right_high - right_low > 2.0 + 2.0 * right_margin)
      mismatch($sformatf("right links' STORED_PHASE %s spread over %.2f bits against their arrivals", when,
                         right_high - right_low));
    if (right_high >= right_low)
      $display("stored phases %s match the stimulus, right links off by %.2f to %.2f bits", when, right_low,
               right_high);
    else
      $display("stored phases %s match the stimulus, no right link compared", when);
  endfunction

  // The comparison runs in a process of its own, because Verilator would copy its unrolled
  // loops into every caller of check_store.
  event stimulus_check;
  string stimulus_when;

  initial
    forever begin
      @(stimulus_check);
      check_stimulus_phases(stimulus_when);
    end

  // Right after a store every locked link reads its arrival phase back as stored. The
  // receivers store on their own only once every link is locked, so a link that is not locked
  // at the read has lost its lock since, and the read is repeated until it is back. Scenarios
  // without host stores check the automatic store in check_unaided_store instead.
  task automatic check_store(input string when, input bit automatic_store);
    bit complete;
    bit all_locked;
    longint deadline = current_index() + training_frames();
    if (!host_store)
      return;
    do begin
      read_phases(when, complete);
      if (!complete)
        return;
      all_locked = 1;
      for (int l = 0; l < ALL_LINKS; l++)
        if (!read_locked[l] && !never_usable(l))
          all_locked = 0;
      if (automatic_store && !all_locked)
        wait_frames(20);
    end while (automatic_store && !all_locked && current_index() < deadline);
    if (automatic_store && !all_locked)
      mismatch($sformatf("links still unlocked %0d frames after the automatic store", training_frames()));
    for (int l = 0; l < ALL_LINKS; l++) begin
      kept_stored[l] = read_stored[l];
      kept_arrival[l] = read_arrival[l];
      arrival_kept[l] = read_locked[l];
      if (!read_locked[l]) begin
        if (!never_usable(l))
          mismatch($sformatf("link %0d not locked %s", l, when));
        continue;
      end
      if (read_arrival[l] > 39)
        mismatch($sformatf("link %0d arrival phase %0d %s, beyond 39", l, read_arrival[l], when));
      if (read_stored[l] != read_arrival[l])
        mismatch($sformatf("link %0d STORED_PHASE %0d %s, arrival phase %0d", l, read_stored[l], when,
                           read_arrival[l]));
    end
    stimulus_when = when;
    -> stimulus_check;
  endtask

  // Stored phases change only on a store, and a link that was not disturbed keeps its lock
  // and its arrival phase.
  task automatic check_kept(input string when);
    bit complete;
    read_phases(when, complete);
    if (!complete)
      return;
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (read_stored[l] != kept_stored[l])
        mismatch($sformatf("link %0d STORED_PHASE %0d %s, %0d after the last store", l, read_stored[l], when,
                           kept_stored[l]));
      if (arrival_kept[l] && !read_locked[l])
        mismatch($sformatf("link %0d not locked %s", l, when));
      else if (arrival_kept[l] && read_arrival[l] != kept_arrival[l])
        mismatch($sformatf("link %0d arrival phase %0d %s, %0d at the last store", l, read_arrival[l], when,
                           kept_arrival[l]));
    end
  endtask

  // The host confirms the arrival phases that the receivers report (LINK_CONTROL bit 1), which
  // clears latency_unverified. Without host stores the same call sites wait for the receivers'
  // own store instead.
  task automatic store_phases();
    if (!host_store) begin
      check_unaided_store();
      return;
    end
    write_register(REG_LINK_CONTROL, 32'h2);
    check_store("after the host store", 0);
  endtask

  // phase stores without the host

  // The recovery limit in testbench time. Each wait the testbench shortens (the clock unit's
  // waits, the PLL lock, the training bound and the bring-up deadline) is taken off the limit by
  // what it saves, so a run within this figure would be within the limit at the design's waits.
  function automatic longint recovery_limit_ps();
    longint cycle_ps = 40000;
    longint tb_reference = TB_GOOD_WINDOWS * 1024 > TB_PLL_RESET_MIN ? TB_GOOD_WINDOWS * 1024 : TB_PLL_RESET_MIN;
    longint design_reference = (DESIGN_GOOD_WINDOWS + 1) * 1024 > DESIGN_PLL_RESET_MIN ?
                               (DESIGN_GOOD_WINDOWS + 1) * 1024 : DESIGN_PLL_RESET_MIN;
    longint clock_waits = (design_reference - tb_reference) * cycle_ps + (64'd15_000_000_000 - pll_lock_ps) +
                          longint'(DESIGN_LOCK_STABLE - TB_LOCK_STABLE) * cycle_ps +
                          longint'(DESIGN_RESET_WAIT - TB_RESET_WAIT) * cycle_ps;
    longint training = (longint'(DESIGN_TRAINING_FRAMES) - longint'(training_frames())) * FRAME_PS;
    longint deadline = (DESIGN_STORE_DEADLINE - TB_STORE_DEADLINE) * FRAME_PS;
    return longint'(relock_limit_us) * 1_000_000 - clock_waits - training - deadline;
  endfunction

  function automatic int phase_distance(bit [5:0] a, bit [5:0] b);
    int difference = (int'(a) - int'(b) + 60) % 40 - 20;
    return difference < 0 ? -difference : difference;
  endfunction

  // The lowest-numbered right link that is stored, locked and usable gives the common shift.
  function automatic int right_reference();
    for (int l = 4; l < 8; l++)
      if (was_stored[l] && read_locked[l] && !never_usable(l))
        return l;
    return -1;
  endfunction

  function automatic int right_shift();
    int reference = right_reference();
    if (reference < 0)
      return 0;
    return (int'(read_arrival[reference]) - int'(read_stored[reference]) + 60) % 40 - 20;
  endfunction

  // The last decision, which must be recent, had the timing link usable and no flag.
  function automatic bit unflagged_now();
    return last_decision_index >= current_index() - 20 && last_decision_index > last_latency_unverified;
  endfunction

  task automatic wait_unaided_unflagged(input longint from_ps, input string from);
    longint give_up = current_index() + 2 * training_frames() + TB_STORE_DEADLINE;
    longint taken_ps;
    while (!unflagged_now() && current_index() < give_up)
      wait_frames(1);
    taken_ps = longint'($time) - from_ps;
    if (!unflagged_now()) begin
      mismatch($sformatf("decisions still carry latency_unverified %.1f us after %s", real'(taken_ps) / 1.0e6, from));
      return;
    end
    $display("decisions without latency_unverified %.1f us after %s, limit %.3f ms", real'(taken_ps) / 1.0e6, from,
             real'(recovery_limit_ps()) / 1.0e9);
    if (taken_ps > recovery_limit_ps())
      mismatch($sformatf("latency_unverified cleared %.3f ms after %s, limit %.3f ms", real'(taken_ps) / 1.0e9, from,
                         real'(recovery_limit_ps()) / 1.0e9));
  endtask

  // Once the decisions are unflagged, a link stored before keeps its stored phase, a link that
  // locked since is stored (a right link less the common shift), and a link that has not locked
  // is not stored, which reads as 0. The first store is the bring-up store, which must come by
  // the deadline after the timing link is first usable.
  task automatic check_unaided_store();
    longint from_ps = unaided_from_ps;
    string from = unaided_event;
    string when;
    bit complete;
    bit first = 1;
    int shift;
    bit [5:0] expected;
    longint since_timing_ps;

    if (reference_return_ps > from_ps) begin
      from_ps = reference_return_ps;
      from = "the reference came back";
    end
    if (loss_frame >= 0 && frame_start_ps(loss_frame + loss_frames) > from_ps &&
        frame_start_ps(loss_frame + loss_frames) <= longint'($time)) begin
      from_ps = frame_start_ps(loss_frame + loss_frames);
      from = "the lost links came back";
    end
    wait_unaided_unflagged(from_ps, from);
    when = {"once unflagged after ", from};

    for (int l = 0; l < ALL_LINKS; l++)
      if (was_stored[l])
        first = 0;
    if (first && first_timing_usable >= 0) begin
      since_timing_ps = longint'($time) - (last_timing_bit_ps(first_timing_usable) + LATENCY_PS);
      $display("bring-up store seen %.1f us after the first decision with the timing link usable, deadline %.1f us",
               real'(since_timing_ps) / 1.0e6, real'(TB_STORE_DEADLINE * FRAME_PS) / 1.0e6);
      if (since_timing_ps > TB_STORE_DEADLINE * FRAME_PS + 64 * FRAME_PS)
        mismatch($sformatf("bring-up store seen %.1f us after the timing link was usable, deadline %.1f us",
                           real'(since_timing_ps) / 1.0e6, real'(TB_STORE_DEADLINE * FRAME_PS) / 1.0e6));
      if (dead_link >= 0 && since_timing_ps < TB_STORE_DEADLINE * FRAME_PS - 64 * FRAME_PS)
        mismatch($sformatf("bring-up store seen %.1f us after the timing link was usable with link %0d dead, deadline %.1f us",
                           real'(since_timing_ps) / 1.0e6, dead_link, real'(TB_STORE_DEADLINE * FRAME_PS) / 1.0e6));
    end

    read_phases(when, complete);
    if (!complete)
      return;
    shift = right_shift();
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (was_stored[l]) begin
        if (read_stored[l] != kept_stored[l])
          mismatch($sformatf("link %0d STORED_PHASE %0d %s, %0d when it was stored", l, read_stored[l], when,
                             kept_stored[l]));
      end else if (read_locked[l] && !never_usable(l)) begin
        expected = on_right_side(l) ? 6'((int'(read_arrival[l]) - shift + 40) % 40) : read_arrival[l];
        if (read_stored[l] != expected)
          mismatch($sformatf("link %0d STORED_PHASE %0d %s, expected %0d, its arrival phase %0d less a shift of %0d", l,
                             read_stored[l], when, expected, read_arrival[l], on_right_side(l) ? shift : 0));
        was_stored[l] = 1;
      end else if (read_stored[l] != 0)
        mismatch($sformatf("link %0d STORED_PHASE %0d %s, though it has not locked", l, read_stored[l], when));
      kept_stored[l] = read_stored[l];
      kept_arrival[l] = read_arrival[l];
      arrival_kept[l] = read_locked[l];
    end
    stimulus_when = when;
    -> stimulus_check;
  endtask

  // The timing link is held at a steady line until every data link has locked, and then sent.
  // Nothing may be stored before it has locked.
  task automatic release_timing_link();
    bit [31:0] locked_word;
    bit complete;
    int timing [$] = '{TIMING_LINK};
    longint deadline = current_index() + training_frames();
    disturb(TIMING_LINK);
    do begin
      wait_frames(20);
      read_register(REG_LINK_LOCKED, locked_word);
    end while (locked_word[DATA_LINKS-1:0] != '1 && current_index() < deadline);
    if (locked_word[DATA_LINKS-1:0] != '1)
      mismatch($sformatf("LINK_LOCKED %04h %0d frames after the training restart, with the timing link held",
                         locked_word[12:0], training_frames()));
    read_phases("before the timing link is sent", complete);
    for (int l = 0; l < ALL_LINKS; l++)
      if (complete && read_stored[l] != 0)
        mismatch($sformatf("link %0d STORED_PHASE %0d before the timing link was sent", l, read_stored[l]));
    timing_held = 0;
    unaided_from_ps = longint'($time);
    unaided_event = "the timing link was sent";
    settle(TIMING_LINK, queue_frames(timing));
    $display("timing link sent from frame %0d, LINK_LOCKED %04h", current_index(), locked_word[12:0]);
  endtask

  // The dead link starts sending good frames and must lock in its side's queue. The frame of
  // waiting lets the stimulus comparison of the last store finish while the link still counts as
  // dead.
  task automatic revive_dead_link();
    int link = dead_link;
    int queue [$] = '{dead_link};
    wait_frames(1);
    dead_link = -1;
    unaided_from_ps = longint'($time);
    unaided_event = $sformatf("link %0d came alive", link);
    settle(link, queue_frames(queue));
    $display("dead link %0d sends from frame %0d", link, current_index());
    wait_links_ready();
    store_phases();
  endtask

  // Relock until the right readings have moved against the stored right links while the left
  // grid has kept to within a bit. Most relocks miss one or the other, so each is judged as soon
  // as the timing link and the first stored right link are back, and only a relock that passes
  // waits for the rest of the training.
  task automatic shift_right_readings();
    bit [31:0] locked_word;
    bit complete;
    bit left_kept;
    int episode;
    int first_right = -1;
    for (int l = 7; l >= 4; l--)
      if (was_stored[l])
        first_right = l;
    if (first_right < 0) begin
      mismatch("no right link stored before the relocks");
      return;
    end
    for (int attempt = 1; attempt <= 12; attempt++) begin
      #(random_range(0, 15999));
      ref_enable = 1'b0;
      episode = open_episode(EPISODE_REFERENCE);
      for (int l = 0; l < ALL_LINKS; l++)
        disturb(l);
      #(longint'(random_range(5, 20)) * 1000000);
      wait (ref_clk == 1'b0);
      ref_enable = 1'b1;
      reference_return_ps = longint'($time);
      $display("relock %0d, reference back at frame %0d", attempt, current_index());
      wait_reference_good();
      for (int l = 0; l < ALL_LINKS; l++)
        settle(l, training_frames());

      do begin
        wait_frames(20);
        read_register(REG_LINK_LOCKED, locked_word);
      end while (!(locked_word[TIMING_LINK] && locked_word[first_right]) && current_index() < ready_by[TIMING_LINK]);
      read_phases($sformatf("with the timing link and link %0d back after relock %0d", first_right, attempt), complete);
      left_kept = complete && read_locked[TIMING_LINK] &&
                  phase_distance(read_arrival[TIMING_LINK], read_stored[TIMING_LINK]) <= 1;
      if (left_kept && right_shift() != 0) begin
        wait_links_ready();
        read_phases($sformatf("after relock %0d", attempt), complete);
        for (int l = 0; l < ALL_LINKS; l++)
          if (!on_right_side(l) && was_stored[l] && (!read_locked[l] ||
              phase_distance(read_arrival[l], read_stored[l]) > 1))
            left_kept = 0;
      end
      episodes[episode].end_ps = longint'($time) + longint'(relock_frames) * FRAME_PS;
      if (left_kept && right_shift() != 0) begin
        $display("relock %0d moved the right readings by %0d bits and kept the left grid", attempt, right_shift());
        return;
      end
    end
    mismatch("twelve relocks gave no right shift with the left grid kept");
  endtask

  // scenario actions
  task automatic remove_reference(int loss_us);
    int episode;
    #(random_range(0, 15999));
    ref_enable = 1'b0;
    episode = open_episode(EPISODE_REFERENCE);
    for (int l = 0; l < ALL_LINKS; l++)
      disturb(l);
    $display("reference removed at %0t, frame %0d", $time, current_index());
    #(longint'(loss_us) * 1000000);
    wait (ref_clk == 1'b0);
    ref_enable = 1'b1;
    reference_return_ps = longint'($time);
    reference_good_ps = -1;
    resumed_ps = -1;
    unflagged_ps = -1;
    $display("reference restored at %0t, frame %0d", $time, current_index());
    wait_reference_good();
    for (int l = 0; l < ALL_LINKS; l++)
      settle(l, training_frames());

    // The relocked image has no frame timing until the timing link has trained again, so the
    // episode ends with the training, as it does at bring-up.
    wait_links_ready();
    episodes[episode].end_ps = longint'($time) + longint'(relock_frames) * FRAME_PS;
    if (measure_relock)
      wait_unflagged();

    // The arrival phases after a relock are unconfirmed until the host stores them.
    check_kept("after the relock");
    store_phases();
    if (episodes[episode].first_lost_ps < 0)
      mismatch($sformatf("no reference-lost block after the removal at %0t", episodes[episode].start_ps));
    else if (episodes[episode].first_lost_ps > episodes[episode].start_ps + 12_000_000)
      mismatch($sformatf("reference removed at %0t but flagged only at %0t", episodes[episode].start_ps,
                         episodes[episode].first_lost_ps));
    if (episodes[episode].resumed_ps < 0)
      mismatch($sformatf("no decision resumed after the relock of the removal at %0t",
                         episodes[episode].start_ps));
  endtask

  // One domain reset with a probe of the domain while in reset and an access right behind
  // the release in the same request.
  task automatic reset_domain(int domain);
    bit [15:0] probe [5] = '{REG_HISTOGRAM_CONTROL, REG_TABLE_ADDRESS, REG_LINK_BASE + 16'h0002,
                             REG_LINK_BASE + 16'h0042, REG_OUTPUT_TRIM};
    string names [5] = '{"core", "ctrl units", "rx left", "rx right", "tx"};
    bit [31:0] previous, readback;
    bit done;
    int episode = -1;
    int status;

    // a value the release access can change, so execution shows in the read-back
    if (domain == 1)
      write_register(REG_TABLE_ADDRESS, 32'h2a);
    read_register(probe[domain], previous);

    if (domain == 0)
      episode = open_episode(EPISODE_CORE);
    if (domain == 4)
      episode = open_episode(EPISODE_TX);
    if (domain == 0)
      for (int l = 0; l < ALL_LINKS; l++)
        disturb(l);
    if (domain == 2)
      for (int l = 0; l < ALL_LINKS; l++)
        if (l < 4 || l >= 8)
          disturb(l);
    if (domain == 3)
      for (int l = 4; l < 8; l++)
        disturb(l);

    host.add_op(host.OP_WRITE, REG_SOFT_RESET, 32'(1) << domain);
    host.add_op(host.OP_READ, probe[domain], 0);
    host.add_op(host.OP_READ, REG_IDENT, 0);
    host.transact(done);
    if (!done || host.packet_status != 0)
      mismatch($sformatf("no reply to the reset request of domain %s", names[domain]));
    else begin
      if (host.op_status[0] != STATUS_OK)
        mismatch($sformatf("SOFT_RESET write for domain %s returned status %0d", names[domain], host.op_status[0]));
      if (host.op_status[1] != STATUS_IN_RESET)
        mismatch($sformatf("access to domain %s in reset returned status %0d", names[domain], host.op_status[1]));
      if (host.op_status[2] != STATUS_OK || host.op_data[2] != IDENT_VALUE)
        mismatch($sformatf("IDENT read beside the reset of domain %s returned status %0d data %08h",
                           names[domain], host.op_status[2], host.op_data[2]));
    end
    $display("domain %s in reset at %0t, frame %0d", names[domain], $time, current_index());

    wait_frames(40);

    host.add_op(host.OP_WRITE, REG_SOFT_RESET, 0);
    if (domain <= 1)
      host.add_op(host.OP_WRITE, probe[domain], previous ^ 32'h1);
    else
      host.add_op(host.OP_READ, probe[domain], 0);
    host.transact(done);
    $display("domain %s released at %0t, frame %0d", names[domain], $time, current_index());
    if (!done || host.packet_status != 0)
      mismatch($sformatf("no reply to the release request of domain %s", names[domain]));
    else if (host.op_status[0] != STATUS_OK)
      mismatch($sformatf("SOFT_RESET release of domain %s returned status %0d", names[domain], host.op_status[0]));
    else begin
      status = host.op_status[1];
      if (status != STATUS_OK && status != STATUS_IN_RESET)
        mismatch($sformatf("first access after the reset of domain %s returned status %0d", names[domain], status));
      if (domain == 4 && status == STATUS_OK && host.op_data[1] != previous)
        mismatch($sformatf("OUTPUT_TRIM read %08h after the tx reset, was %08h", host.op_data[1], previous));
      if (domain <= 1) begin
        read_register(probe[domain], readback);
        if (readback != (status == STATUS_OK ? previous ^ 32'h1 : previous))
          mismatch($sformatf("register %04h reads %08h after a write with status %0d, was %08h",
                             probe[domain], readback, status, previous));
        write_register(probe[domain], previous);
      end
      if (status == STATUS_IN_RESET)
        $display("note: first access after the reset of domain %s was refused", names[domain]);
    end

    if (domain == 0)
      for (int l = 0; l < ALL_LINKS; l++)
        settle(l, relock_frames);
    if (domain == 2)
      for (int l = 0; l < ALL_LINKS; l++)
        if (l < 4 || l >= 8)
          settle(l, training_frames());
    if (domain == 3)
      for (int l = 4; l < 8; l++)
        settle(l, training_frames());
    if (episode >= 0)
      episodes[episode].end_ps = longint'($time) + longint'(relock_frames) * FRAME_PS;
    wait_links_ready();
    wait_frames(settle_frames);
  endtask

  // One link slips by a few bits in mid-traffic and keeps sending good frames. Three links of
  // one side lose framing together. With a dead link, a second link on its side loses framing
  // while the dead one keeps failing its turns.
  function automatic void choose_lost_links(string name);
    int side [$];
    int lost [$];
    bit right = random_next() & 1;
    if (name == "dead_link")
      right = on_right_side(dead_link);
    for (int l = 0; l < DATA_LINKS; l++)
      if (on_right_side(l) == right && l != dead_link)
        side.push_back(l);
    for (int k = 0; k < (name == "three_link_loss" ? 3 : 1); k++) begin
      int pick = random_range(0, side.size() - 1);
      lost.push_back(side[pick]);
      side.delete(pick);
    end
    loss_link = lost[0];
    for (int k = 1; k < lost.size(); k++)
      loss_others.push_back(lost[k]);
    if (name == "one_link_loss") begin
      loss_frames = 0;
      loss_slip = random_range(5, 9);
    end
    // A whole frame of slip brings the link back at its stored arrival phase, which it must
    // reach without a host store.
    if (name == "dead_link")
      loss_slip = 40;
    void'($value$plusargs("loss_slip=%d", loss_slip));
    loss_frame = current_index() + 4;
    foreach (lost[k])
      disturb(lost[k]);
    $display("links %p lose framing from frame %0d for %0d frames, then slip %0d bits, dead link %0d", lost,
             loss_frame, loss_frames, loss_slip, dead_link);
    if (dead_link >= 0)
      lost.push_back(dead_link);
    loss_budget = queue_frames(lost);
    void'($value$plusargs("loss_budget=%d", loss_budget));
  endfunction

  function automatic bit [12:0] lost_mask();
    bit [12:0] mask = '0;
    for (int l = 0; l < DATA_LINKS; l++)
      mask[l] = in_loss(l);
    return mask;
  endfunction

  // While links are lost and retrained, LINK_MASKED shows no other working link, and each lost
  // link reads as masked at least once.
  task automatic watch_masks(input bit [12:0] lost);
    bit [31:0] masked;
    bit [12:0] seen = '0;
    bit back;
    do begin
      wait_frames(8);
      if (inject_retrain >= 0)
        write_register(REG_LINK_RETRAIN, 32'(1) << inject_retrain);
      inject_retrain = -1;
      read_register(REG_LINK_MASKED, masked);
      if ((masked[12:0] & ~lost & ~never_usable_mask()) != 0)
        mismatch($sformatf("LINK_MASKED %04h at frame %0d while only %04h are retrained", masked[12:0],
                           current_index(), lost));
      seen |= masked[12:0] & lost;
      back = current_index() >= loss_frame + loss_frames + 2;
      for (int l = 0; l < DATA_LINKS; l++)
        if (lost[l] && !seen_usable[l] && current_index() < ready_by[l] + 12)
          back = 0;
    end while (!back);
    if (seen != lost)
      mismatch($sformatf("lost links %04h read as masked only %04h", lost, seen));
  endtask

  task automatic wait_unflagged();
    longint deadline = current_index() + 2 * training_frames();
    while (unflagged_ps < 0 && current_index() < deadline)
      wait_frames(1);
    unflagged_unaided_ps = unflagged_ps;
  endtask

  // The relock time at the design's settings. The training ran at the design settings and
  // counts as measured. The clock unit's waits are replaced by their design values, the
  // testbench's reference check by its shortest (one frequency window), and the PLL model's
  // lock time by the assumed 15 ms.
  function automatic longint design_time_ps(longint after_good);
    longint cycle_ps = 40000;
    longint tb_reference = TB_GOOD_WINDOWS * 1024 > TB_PLL_RESET_MIN ? TB_GOOD_WINDOWS * 1024 : TB_PLL_RESET_MIN;
    longint design_reference = (DESIGN_GOOD_WINDOWS + 1) * 1024 > DESIGN_PLL_RESET_MIN ?
                               (DESIGN_GOOD_WINDOWS + 1) * 1024 : DESIGN_PLL_RESET_MIN;
    return reference_good_ps - reference_return_ps + (design_reference - tb_reference) * cycle_ps +
           (64'd15_000_000_000 - pll_lock_ps) + longint'(DESIGN_LOCK_STABLE - TB_LOCK_STABLE) * cycle_ps +
           longint'(DESIGN_RESET_WAIT - TB_RESET_WAIT) * cycle_ps + after_good;
  endfunction

  function automatic void report_relock();
    if (reference_good_ps < 0 || resumed_ps < 0) begin
      mismatch($sformatf("relock not measured: reference_good at %0d ps, first decision on time at %0d ps",
                         reference_good_ps, resumed_ps));
      return;
    end
    $display("relock: reference_good %.1f us, decisions on time with every link %.1f us after the return",
             real'(reference_good_ps - reference_return_ps) / 1.0e6, real'(resumed_ps - reference_return_ps) / 1.0e6);
    resume_design_ps = design_time_ps(resumed_ps - reference_good_ps);
    $display("relock: decisions resume %.3f ms after the return at the design's waits and a 15 ms PLL lock",
             real'(resume_design_ps) / 1.0e9);
    if (unflagged_unaided_ps < 0) begin
      mismatch($sformatf("no decision without latency_unverified %0d frames after the relock without a host store",
                         2 * training_frames()));
      if (unflagged_ps >= 0)
        $display("relock: the first decision without a flag left %.1f us after the return, after the host store",
                 real'(unflagged_ps - reference_return_ps) / 1.0e6);
      return;
    end
    relock_design_ps = design_time_ps(unflagged_unaided_ps - reference_good_ps);
    $display("relock: first decision without a flag %.1f us after the return, %.3f ms at the design's waits, limit %.1f ms",
             real'(unflagged_unaided_ps - reference_return_ps) / 1.0e6, real'(relock_design_ps) / 1.0e9,
             real'(relock_limit_us) / 1.0e3);
    if (relock_design_ps > relock_limit_us * 1_000_000)
      mismatch($sformatf("relock takes %.3f ms at the design's waits, limit %.1f ms", real'(relock_design_ps) / 1.0e9,
                         real'(relock_limit_us) / 1.0e3));
  endfunction

  // The three writes go in one request, in the order of config_now.
  task automatic change_config();
    bit [31:0] value;
    bit replied;
    config_before = config_now;
    config_now = '{160, 2, 1};
    config_from = current_index() - 2;
    config_until = NEVER;
    host.add_op(host.OP_WRITE, REG_Z_WINDOW, config_now[0]);
    host.add_op(host.OP_WRITE, REG_INSIDE_THRESHOLD, config_now[1]);
    host.add_op(host.OP_WRITE, REG_OUTSIDE_THRESHOLD, config_now[2]);
    host.transact(replied);
    config_until = current_index() + 12;
    if (!replied || host.reply_packet_status() != 0)
      mismatch("no reply to the configuration request");
    read_register(REG_Z_WINDOW, value);
    if (value != 32'(config_now[0]))
      mismatch($sformatf("Z_WINDOW reads %0d after writing %0d", value, config_now[0]));
  endtask

  // Where the restarted core count falls against the timing link's frames depends on the cycle of
  // the release, so the release comes at a random point of a frame, in each of several rounds.
  int regain_rounds = 4;

  task automatic regain_timing();
    int episode;
    bit done;
    for (int round = 1; round <= regain_rounds; round++) begin
      episode = open_episode(EPISODE_CORE);
      for (int l = 0; l < ALL_LINKS; l++)
        disturb(l);
      host.add_op(host.OP_WRITE, REG_LINK_ENABLE, 32'(link_enabled) & ~(32'(1) << TIMING_LINK));
      host.add_op(host.OP_WRITE, REG_SOFT_RESET, 32'h1);
      host.transact(done);
      if (!done || host.reply_packet_status() != 0 || host.reply_status(0) != STATUS_OK ||
          host.reply_status(1) != STATUS_OK)
        mismatch("the request that disables the timing link and resets the core was not executed");
      $display("round %0d: timing link disabled and core in reset at frame %0d", round, current_index());
      wait_frames(20);
      #(random_range(0, int'(FRAME_PS) - 1));
      write_register(REG_SOFT_RESET, 0);
      $display("round %0d: core released at frame %0d", round, current_index());

      wait_frames(random_range(100, 120));
      write_register(REG_LINK_ENABLE, 32'(link_enabled));
      $display("round %0d: timing link enabled again at frame %0d", round, current_index());
      for (int l = 0; l < ALL_LINKS; l++)
        settle(l, training_frames());
      wait_links_ready();
      episodes[episode].end_ps = longint'($time) + longint'(relock_frames) * FRAME_PS;
      check_kept("after the timing link came back");
      store_phases();
      wait_frames(relock_frames);
    end
  endtask

  // 24 writes of OUTPUT_TRIM, the first two 43 and 0, each at a random point of a frame
  task automatic change_trims();
    int values [8] = '{0, 43, 90, 127, -8, 5, 47, 60};
    int next;
    longint offset_ps;
    slot_watch = 1;
    for (int change = 0; change < 24; change++) begin
      if (change < 2)
        next = change == 0 ? 43 : 0;
      else
        do
          next = values[random_range(0, 7)];
        while (next == trim_now);
      wait_frames(1);
      offset_ps = random_range(0, int'(FRAME_PS) - 1);
      #(offset_ps);
      trim_before = trim_now;
      trim_now = next;
      trim_from_ps = longint'($time);
      trim_until_ps = NEVER;
      change_cuts = 0;
      write_register(REG_OUTPUT_TRIM, 32'(8'(next)));
      trim_until_ps = longint'($time) + 8 * FRAME_PS;
      $display("OUTPUT_TRIM %0d to %0d written %0d ps into frame %0d, replied at frame %0d", trim_before, next,
               offset_ps, (trim_from_ps - origin_ps) / FRAME_PS, current_index());
      wait_frames(random_range(12, 24));
    end
  endtask

  // Core reset released while the timing link carries a chosen frame. The frame base puts frame
  // WRAP_NUMBER well after the bring-up, so the count that restarts just below zero runs among the
  // real frame numbers until the load.
  localparam bit [19:0] WRAP_NUMBER = 20'hffffb;
  localparam int WRAP_INDEX = 6500;

  task automatic reload_at(input bit [19:0] number);
    longint index = current_index() + longint'(20'(number - frame_number(current_index())));
    longint request_ps, delay_ps, aim_ps, carried, loaded_index;
    int episode;
    if (index < current_index() + 160 || index > current_index() + 2000) begin
      mismatch($sformatf("frame %05h comes at frame %0d, too far from frame %0d for the core reset", number, index,
                         current_index()));
      return;
    end
    wait_until_frame(index - 150);

    episode = open_episode(EPISODE_CORE);
    for (int l = 0; l < ALL_LINKS; l++)
      disturb(l);
    either_from = current_index() - 12;
    either_until = NEVER;
    decide_from = -1;
    load_seen = 0;
    count_followed = 0;
    core_release_ps = -1;
    core_reset_ps = -1;
    request_ps = longint'($time);
    write_register(REG_SOFT_RESET, 32'h1);
    if (core_reset_ps < 0) begin
      mismatch("core_rst not set by the reply to the SOFT_RESET write");
      return;
    end
    delay_ps = core_reset_ps - request_ps;

    // The release takes as long as the set, so the request goes out that much before the middle
    // of the frame's timing block.
    aim_ps = last_timing_bit_ps(index) - FRAME_PS / 2 - delay_ps;
    if (aim_ps <= longint'($time)) begin
      mismatch($sformatf("release of the core reset for frame %05h due at %0t, already past", number, aim_ps));
      return;
    end
    #(aim_ps - longint'($time));
    write_register(REG_SOFT_RESET, 32'h0);
    if (core_release_ps < 0) begin
      mismatch("core_rst still set after the reply to the SOFT_RESET release");
      return;
    end
    carried = (core_release_ps - origin_ps - timing_phase_ps) / FRAME_PS;
    episodes[episode].end_ps = core_release_ps;
    $display("core reset at %0t, %0d ps after its request, released at %0t while the timing link carries %s",
             core_reset_ps, delay_ps, core_release_ps, frame_text(carried));
    if (carried != index)
      mismatch($sformatf("core released during %s, aimed at %s", frame_text(carried), frame_text(index)));

    wait_frames(4);
    if (!load_seen) begin
      mismatch("no count load within four frames of the core release");
      return;
    end
    loaded_index = index_of(loaded_number);
    if (loaded_ps < last_timing_bit_ps(loaded_index) || loaded_ps > last_timing_bit_ps(loaded_index) + 2 * FRAME_PS)
      mismatch($sformatf("count loaded with %s at %0t, more than two frames after its timing block", frame_text(loaded_index),
                         loaded_ps));
    for (int l = 0; l < ALL_LINKS; l++) begin
      clean_from[l] = decide_from;
      ready_by[l] = decide_from;
    end
    wait_frames(relock_frames);
  endtask

  // One write of ALIGNMENT_POINT at a point of the frame. Reads at the old point may come until
  // two frames after the reply.
  task automatic write_alignment(input int value, input longint offset_ps);
    wait_frames(1);
    #(offset_ps);
    point_before = point_now;
    point_now = value;
    point_from_ps = longint'($time);
    point_until_ps = NEVER;
    point_moved = 0;
    write_register(REG_ALIGNMENT_POINT, 32'(value));
    point_until_ps = longint'($time) + 2 * FRAME_PS;
    $display("ALIGNMENT_POINT %0d to %0d written %0d ps into frame %0d, replied at frame %0d", point_before, value,
             offset_ps, (point_from_ps - origin_ps) / FRAME_PS, current_index());
  endtask

  // Forty writes among 30 to 33, the first two 33 and 30, or ten drops from 33 to 20 at phases
  // 8 ns apart, each followed by a return to 33. The histograms are compared at the end.
  task automatic change_alignment(input string name);
    int next;
    read_armed = 1;
    wait_frames(4);
    bunch_step(BUNCH_CLEAR, "", BUNCH_BINS * 5 + 8);
    random_markers_from = produced_last + 3;
    random_marker_next = random_markers_from;
    $display("revolutions of %0d to %0d frames from frame %0d", REVOLUTION_SHORTEST, REVOLUTION_LONGEST,
             random_markers_from);
    wait_frames(30);
    if (name == "alignment_change")
      for (int change = 0; change < 40; change++) begin
        if (change < 2)
          next = change == 0 ? 33 : 30;
        else
          do
            next = random_range(30, 33);
          while (next == point_now);
        write_alignment(next, random_range(0, int'(FRAME_PS) - 1));
        wait_frames(random_range(10, 40));
      end
    else begin
      write_alignment(33, random_range(0, int'(FRAME_PS) - 1));
      for (int drop = 0; drop < 10; drop++) begin
        wait_frames(random_range(30, 60));
        write_alignment(20, longint'(drop) * CORE_PS + random_range(0, int'(CORE_PS) - 1));
        wait_frames(random_range(30, 60));
        write_alignment(33, random_range(0, int'(FRAME_PS) - 1));
      end
    end
    wait_frames(20);
    bunch_step(BUNCH_FREEZE);
    for (int s = 0; s < REVOLUTION_LONGEST; s++)
      step_list.push_back(s);
    step_list.push_back(127);
    bunch_step(BUNCH_COMPARE, "after the changes of the alignment point");
    $display("%0d unread frames left out of the model", unread_untaken);
  endtask

  // chosen tap of the timing pair (PAIR_ALIGNMENT of the timing link)
  task automatic read_timing_tap(input string when);
    bit [31:0] value;
    read_register(REG_LINK_BASE + 16'(16 * TIMING_LINK) + 16'h4, value);
    timing_tap = int'(value[6:0]);
    $display("timing pair at tap %0d, offset %0d bits, %s", value[6:0], value[13:8], when);
  endtask

  task automatic retrain_timing_link(input int step);
    int links [$] = '{TIMING_LINK};
    tap_step = step;
    disturb(TIMING_LINK);
    write_register(REG_TAP_STEP, tap_step);
    write_register(REG_LINK_RETRAIN, 32'(1) << TIMING_LINK);
    $display("timing link retrained at a tap step of %0d from frame %0d", tap_step, current_index());
    settle(TIMING_LINK, queue_frames(links));
    wait_links_ready();
    check_kept("after the timing link retrain");
    store_phases();
    wait_frames(settle_frames);
  endtask

  task automatic run_scenario(string name);
    case (name)
      "timing_regain":
        regain_timing();
      "trim_change":
        change_trims();
      "wrap_reload": begin
        read_armed = 1;
        wait_frames(10);
        reload_at(WRAP_NUMBER);
        wait_frames(100);
        reload_at(WRAP_NUMBER + 20'h200);
      end
      "alignment_change",
      "alignment_drop":
        change_alignment(name);
      "coarse_tap_step",
      "latency_sweep": begin
        read_timing_tap($sformatf("after bring-up at a tap step of %0d", tap_step));
        if (name == "coarse_tap_step") begin
          retrain_timing_link(9);
          read_timing_tap("after the retrain at a tap step of 9");
          reset_domain(0);
        end
      end
      "bunch_slots",
      "bunch_alignment",
      "bunch_marker_loss",
      "bunch_relock",
      "bunch_clear",
      "bunch_reset":
        run_bunch(name);
      "link_errors": begin
        error_every = 6;
        wait_frames(run_frames);
        error_every = 0;
        wait_frames(20);
      end
      "framing_loss": begin
        loss_link = random_range(0, DATA_LINKS - 1);
        loss_frame = current_index() + 4;
        disturb(loss_link);
        $display("link %0d loses framing from frame %0d", loss_link, loss_frame);
        wait_frames(loss_frames + 8);
        wait_links_ready();

        // The link came back at another arrival phase, which latency_unverified reports until
        // the host stores the phases again.
        check_kept("after the framing loss");
        if (read_locked[loss_link] && read_arrival[loss_link] == read_stored[loss_link])
          mismatch($sformatf("link %0d came back at its stored arrival phase %0d", loss_link,
                             read_arrival[loss_link]));
        store_phases();
      end
      // These share their call sites, because Verilator copies a task with timing into every
      // place that calls it.
      "reference_loss",
      "one_link_loss",
      "three_link_loss",
      "dead_link",
      "relock_time": begin
        if (name == "reference_loss" || name == "dead_link" || name == "relock_time") begin
          measure_relock = name == "relock_time";
          remove_reference(name == "reference_loss" ? 40 : measure_relock ? 20 : random_range(5, 20));
          if (measure_relock)
            report_relock();
          if (name == "dead_link")
            wait_frames(settle_frames);
        end
        if (name != "reference_loss" && name != "relock_time") begin
          choose_lost_links(name);
          watch_masks(lost_mask());
          wait_links_ready();
          check_kept("after the loss");
          store_phases();
        end
      end
      "dead_left_link",
      "late_right_link": begin
        if (name == "dead_left_link")
          remove_reference(random_range(5, 20));
        else begin
          shift_right_readings();
          check_kept("after the relock");
          store_phases();
        end
        revive_dead_link();
      end
      "relock_random_phase":
        for (int k = 0; k < 2; k++) begin
          remove_reference(random_range(5, 20));
          wait_frames(settle_frames);
        end
      "domain_reset":
        for (int domain = 0; domain < 5; domain++)
          reset_domain(domain);
      "config": begin
        wait_frames(100);
        change_config();
      end
      default: ;
    endcase
  endtask

  // per-bunch z histogram
  localparam bit [15:0] REG_ALIGNMENT_POINT = 16'h0018;
  localparam bit [15:0] REG_HISTOGRAM_FRAMES = 16'h0061;
  localparam bit [15:0] REG_REVOLUTION = 16'h0062;
  localparam bit [15:0] REG_BUNCH_COUNTERS = 16'h0063;
  localparam bit [15:0] REG_Z_HISTOGRAM = 16'h0200;
  localparam bit [15:0] REG_TIME_HISTOGRAM = 16'h0240;
  localparam bit [15:0] REG_BUNCH_HISTOGRAM = 16'h0800;
  localparam int BUNCH_BINS = 16;
  localparam int NO_SLOT = 8'h80;

  // A frame enters the monitoring histograms between these many frames after its start: phase 0
  // about two frames after the start, frame_result alignment_point + 45 cycles later (7.5 frames
  // at 30, 9 at 45 in bunch_alignment) and the read-modify-write within a frame of that.
  localparam int TAKE_EARLIEST = 7;
  localparam int TAKE_LATEST = 15;

  // From frame from on the timing link sets its marker in frames first + k * length, and in
  // none when length is 0. A plan with markers starts at its first marker, and the one before
  // runs until then. Before the first plan the bring-up markers (every 128 frames) run.
  typedef struct {
    longint from;
    longint first;
    int length;
  } plan_t;

  typedef enum int {TAKE_NO, TAKE_YES, TAKE_MAYBE} take_t;

  bit bunch_test = 0;
  bit bunch_content = 0;

  // Revolutions of random length from random_markers_from on, the next marker in random_marker_next
  localparam int REVOLUTION_SHORTEST = 9;
  localparam int REVOLUTION_LONGEST = 28;
  longint random_markers_from = -1;
  longint random_marker_next = -1;
  plan_t plans [$];
  longint plan_first = -1;
  bit track_position [256];
  bit tracks_everywhere = 0;
  bit bunch_quiet = 0;
  bit accumulating = 1;
  bit model_locked = 1;
  longint dropped_markers [$];
  longint timing_loss_from = -1;
  int timing_loss_frames = 24;

  // timing link state and take of every frame, as produced
  bit frame_locked [STORE];
  bit frame_good [STORE];
  bit frame_marker [STORE];
  bit [12:0] frame_unusable [STORE];
  take_t frame_take [STORE];
  longint produced_last = -1;

  // Model progress. frames_known counts the taken frames since the last clear that the model
  // has applied, and the maybe counts the empty frames around a write that may have been taken.
  longint model_next = 0;
  bit model_hold = 0;
  longint frames_known = 0;
  longint maybe_slotted = 0;
  longint maybe_unslotted = 0;

  longint bunch_words = 0;
  longint bunch_nonzero = 0;
  longint live_reads = 0;
  longint live_moving = 0;

  function automatic int plan_at(longint index);
    int found = -1;
    foreach (plans[k])
      if (plans[k].from <= index)
        found = k;
    return found;
  endfunction

  function automatic bit marker_at(longint index);
    int k = plan_at(index);
    if (random_markers_from >= 0 && index >= random_markers_from) begin
      while (index > random_marker_next)
        random_marker_next += random_range(REVOLUTION_SHORTEST, REVOLUTION_LONGEST);
      return index == random_marker_next;
    end
    if (k < 0)
      return (index % revolution_frames) == 0;
    if (plans[k].length == 0 || index < plans[k].first)
      return 0;
    return (index - plans[k].first) % plans[k].length == 0;
  endfunction

  // position in the revolution of the plan, -1 where the plan has no marker yet
  function automatic int plan_position(longint index);
    int k = plan_at(index);
    if (k < 0 || plans[k].length == 0 || index < plans[k].first)
      return -1;
    return int'((index - plans[k].first) % plans[k].length);
  endfunction

  function automatic void add_plan(longint first, int length);
    plan_t plan;
    plan.from = length > 0 ? first : produced_last + 1;
    plan.first = first;
    plan.length = length;
    if (plan.from <= produced_last)
      mismatch($sformatf("revolution plan starts at frame %0d, already sent", first));
    plans.push_back(plan);
    $display("revolution of %0d frames from frame %0d, first marker in frame %0d", length, plan.from, first);
  endfunction

  function automatic int bunch_kind(longint index);
    int position = plan_position(index);
    bit tracks = tracks_everywhere || (position >= 0 && track_position[position]);
    if (bunch_quiet || !tracks)
      return KIND_EMPTY;
    case (random_next() % 4)
      0: return KIND_ONE_TRACK;
      1: return KIND_FULL;
      default: return KIND_PHYSICS;
    endcase
  endfunction

  // Timing link faults of the scenario and the record of the frame for the model. A dropped
  // marker is a CRC error in the body of the marker frame's timing block.
  function automatic void bunch_produce(longint index);
    int slot = int'(index % STORE);
    bit [119:0] blocks = tx_blocks[slot][TIMING_LINK];
    bit lost = timing_loss_from >= 0 && index >= timing_loss_from && index < timing_loss_from + timing_loss_frames;
    bit dropped = 0;
    foreach (dropped_markers[k])
      if (dropped_markers[k] == index)
        dropped = 1;

    if (dropped) begin
      bit [39:0] block = get_block(blocks, 0);
      bit [89:0] body;
      int frame;
      int status;
      int position = random_range(0, 29);
      block[position] = ~block[position];
      blocks = put_block(blocks, 0, block);
      status = zt_decode_link(blocks, 1, frame, body);
      if ((status & DECODE_HEADERS_VALID) == 0 || (status & DECODE_CRC_GOOD) != 0)
        mismatch($sformatf("timing block of frame %0d with bit %0d flipped decodes with status %0d", index,
                           position, status));
      expectation[slot][TIMING_LINK] = EXPECT_UNUSABLE;
      $display("marker of frame %0d dropped, timing block bit %0d flipped", index, position);
    end
    if (lost) begin
      blocks = put_block(blocks, 0, {2'b00, 6'(random_next()), 32'(random_next())});
      expectation[slot][TIMING_LINK] = EXPECT_UNUSABLE;
    end
    tx_blocks[slot][TIMING_LINK] = blocks;

    frame_locked[slot] = model_locked && !lost;
    frame_good[slot] = !dropped && !lost;
    frame_marker[slot] = marker_at(index);
    for (int l = 0; l < ALL_LINKS; l++)
      frame_unusable[slot][l] = expectation[slot][l] == EXPECT_UNUSABLE;
    if (bunch_quiet)
      frame_take[slot] = TAKE_MAYBE;
    else
      frame_take[slot] = accumulating ? TAKE_YES : TAKE_NO;
    produced_last = index;
  endfunction

  // One model step per frame, and the frame's take when the histograms take it
  function automatic void bunch_model_until(longint last);
    if (last > produced_last)
      last = produced_last;
    for (; model_next <= last; model_next++) begin
      int slot = int'(model_next % STORE);
      bit [7:0] code;
      if (sent_index[slot] != model_next) begin
        mismatch($sformatf("frame %0d left the store before the model took it", model_next));
        continue;
      end
      code = 8'(zt_bunch_step(int'(frame_locked[slot]), int'(frame_good[slot]), int'(frame_marker[slot])));
      if (verbose)
        $display("bunch frame %0d locked %0d good %0d marker %0d take %s slot code %02h", model_next,
                 frame_locked[slot], frame_good[slot], frame_marker[slot], frame_take[slot].name(), code);
      // A frame that the receivers never read has no result to take.
      if (read_watch && read_from >= 0 && model_next >= read_from && frame_reads[slot] == 0 &&
          frame_take[slot] != TAKE_NO) begin
        unread_untaken++;
        continue;
      end
      case (frame_take[slot])
        TAKE_YES: begin
          zt_bunch_take(int'(code), sent_axial[slot], sent_stereo[slot], int'(frame_unusable[slot]));
          frames_known++;
        end
        TAKE_MAYBE:
          if (code[7])
            maybe_unslotted++;
          else
            maybe_slotted++;
        default: ;
      endcase
    end
  endfunction

  initial begin : bunch_follower
    wait (started);
    forever begin
      wait_frames(1);
      if (bunch_test && !model_hold)
        bunch_model_until(current_index() - 20);
    end
  end

  function automatic void note_frame(string what);
    $display("%s at frame %0d, plan position %0d", what, current_index(), plan_position(current_index()));
  endfunction

  task automatic wait_until_frame(longint index);
    if (current_index() < index)
      wait_frames(index - current_index());
  endtask

  // Frames are empty from the next one produced, and every frame produced before is in the
  // histograms (or left out) before the wait ends.
  task automatic quiet_begin();
    bunch_quiet = 1;
    wait_frames(TAKE_LATEST + 3);
  endtask

  task automatic quiet_end();
    bunch_quiet = 0;
    wait_frames(3);
  endtask

  // HISTOGRAM_CONTROL[0], written under empty frames
  task automatic set_accumulate(bit on);
    quiet_begin();
    write_register(REG_HISTOGRAM_CONTROL, 32'(on));
    accumulating = on;
    quiet_end();
    note_frame(on ? "accumulation on" : "accumulation off");
  endtask

  // With accumulation off, HISTOGRAM_FRAMES tells how many of the empty frames around the
  // writes were taken. That decides the no_slot count when all of them had no slot.
  task automatic resolve_taken();
    bit [31:0] frames;
    longint extra;
    longint unslotted;
    bit [207:0] no_axial = '0;
    bit [719:0] no_stereo = '0;
    bunch_model_until(current_index());
    read_register(REG_HISTOGRAM_FRAMES, frames);
    extra = longint'(frames) - frames_known;
    $display("HISTOGRAM_FRAMES %0d: %0d frames known taken, %0d of %0d slotted and %0d unslotted empty frames taken",
             frames, frames_known, extra, maybe_slotted, maybe_unslotted);
    if (extra < 0 || extra > maybe_slotted + maybe_unslotted)
      mismatch($sformatf("HISTOGRAM_FRAMES %0d, expected %0d to %0d", frames, frames_known,
                         frames_known + maybe_slotted + maybe_unslotted));
    else if (maybe_slotted > 0 && maybe_unslotted > 0 && extra != 0 && extra != maybe_slotted + maybe_unslotted)
      mismatch($sformatf("%0d of %0d empty frames taken around a write, slotted and unslotted ones mixed", extra,
                         maybe_slotted + maybe_unslotted));
    else begin
      unslotted = maybe_slotted == 0 ? extra : extra == 0 ? 0 : maybe_unslotted;
      repeat (unslotted)
        zt_bunch_take(NO_SLOT, no_axial, no_stereo, 0);
    end
    frames_known = frames;
    maybe_slotted = 0;
    maybe_unslotted = 0;
  endtask

  function automatic void check_word(int word, int status, bit [31:0] value, string when);
    bit [31:0] expected = 32'(zt_bunch_count(word / BUNCH_BINS, word % BUNCH_BINS));
    bunch_words++;
    if (expected != 0)
      bunch_nonzero++;
    if (status != STATUS_OK)
      mismatch($sformatf("read of BUNCH_HISTOGRAM slot %0d bin %0d %s returned status %0d", word / BUNCH_BINS,
                         word % BUNCH_BINS, when, status));
    else if (value != expected)
      mismatch($sformatf("BUNCH_HISTOGRAM slot %0d bin %0d reads %08h %s, model %08h", word / BUNCH_BINS,
                         word % BUNCH_BINS, value, when, expected));
  endfunction

  // every bin of the listed slots, 64 words a request
  task automatic compare_slots(int slots [$], string when);
    int words [$];
    int batch [$];
    bit done;
    longint nonzero = bunch_nonzero;
    foreach (slots[k])
      for (int b = 0; b < BUNCH_BINS; b++)
        words.push_back(BUNCH_BINS * slots[k] + b);
    bunch_model_until(current_index());
    while (words.size() > 0) begin
      batch = {};
      while (batch.size() < 64 && words.size() > 0)
        batch.push_back(words.pop_front());
      foreach (batch[k])
        host.add_op(host.OP_READ, REG_BUNCH_HISTOGRAM + 16'(batch[k]), 0);
      host.transact(done);
      if (!done || host.reply_packet_status() != 0) begin
        mismatch($sformatf("no reply to the per-bunch read %s", when));
        return;
      end
      foreach (batch[k])
        check_word(batch[k], host.reply_status(k), host.reply_data(k), when);
    end
    $display("per-bunch counts %s: %0d slots compared, %0d nonzero words", when, slots.size(), bunch_nonzero - nonzero);
  endtask

  task automatic compare_bunch_status(string when);
    bit done;
    bit [31:0] revolution, counters;
    bunch_model_until(current_index());
    host.add_op(host.OP_READ, REG_REVOLUTION, 0);
    host.add_op(host.OP_READ, REG_BUNCH_COUNTERS, 0);
    host.transact(done);
    if (!done || host.reply_packet_status() != 0 || host.reply_status(0) != STATUS_OK ||
        host.reply_status(1) != STATUS_OK) begin
      mismatch($sformatf("REVOLUTION and BUNCH_COUNTERS read %s failed", when));
      return;
    end
    revolution = host.reply_data(0);
    counters = host.reply_data(1);
    $display("REVOLUTION %03h BUNCH_COUNTERS %06h %s, frame %0d", revolution, counters, when, current_index());
    if (revolution != 32'(zt_bunch_revolution()))
      mismatch($sformatf("REVOLUTION %03h %s, model %03h", revolution, when, zt_bunch_revolution()));
    if (counters != 32'(zt_bunch_counters()))
      mismatch($sformatf("BUNCH_COUNTERS %06h %s, model %06h", counters, when, zt_bunch_counters()));
  endtask

  // Reads while frames are taken. Each count must be one the model had after some frame that
  // may have entered the histograms between the request and the reply.
  task automatic read_live(int words [$], string when);
    int seen [64][$];
    longint first, last;
    bit done;
    bit [31:0] value;
    bit found;
    model_hold = 1;
    first = current_index() - TAKE_LATEST - 1;
    bunch_model_until(first);
    foreach (words[k]) begin
      seen[k] = {};
      seen[k].push_back(zt_bunch_count(words[k] / BUNCH_BINS, words[k] % BUNCH_BINS));
      host.add_op(host.OP_READ, REG_BUNCH_HISTOGRAM + 16'(words[k]), 0);
    end
    host.transact(done);
    last = current_index() - TAKE_EARLIEST + 1;
    while (model_next <= last) begin
      bunch_model_until(model_next);
      foreach (words[k]) begin
        int count = zt_bunch_count(words[k] / BUNCH_BINS, words[k] % BUNCH_BINS);
        if (count != seen[k][$])
          seen[k].push_back(count);
      end
    end
    model_hold = 0;
    if (!done || host.reply_packet_status() != 0) begin
      mismatch($sformatf("no reply to the per-bunch read %s", when));
      return;
    end
    foreach (words[k]) begin
      value = host.reply_data(k);
      found = 0;
      foreach (seen[k][n])
        if (value == 32'(seen[k][n]))
          found = 1;
      live_reads++;
      if (seen[k].size() > 1)
        live_moving++;
      if (host.reply_status(k) != STATUS_OK)
        mismatch($sformatf("read of BUNCH_HISTOGRAM slot %0d bin %0d %s returned status %0d", words[k] / BUNCH_BINS,
                           words[k] % BUNCH_BINS, when, host.reply_status(k)));
      else if (!found)
        mismatch($sformatf("BUNCH_HISTOGRAM slot %0d bin %0d reads %08h %s, model %p from frame %0d to %0d",
                           words[k] / BUNCH_BINS, words[k] % BUNCH_BINS, value, when, seen[k], first, last));
    end
  endtask

  // The clear goes in one request with reads that must see it: HISTOGRAM_CONTROL[1] still set, and
  // a per-bunch word, the counters and a bin of the z0 and track-time histograms, all zero. Frames
  // stay empty until the clear has finished.
  task automatic clear_histograms(int probe_word);
    bit done;
    bit [31:0] control;
    longint sent;
    int polls = 0;
    quiet_begin();
    model_hold = 1;
    sent = current_index();
    host.add_op(host.OP_WRITE, REG_HISTOGRAM_CONTROL, 32'(accumulating) | 32'h2);
    host.add_op(host.OP_READ, REG_HISTOGRAM_CONTROL, 0);
    host.add_op(host.OP_READ, REG_BUNCH_HISTOGRAM + 16'(probe_word), 0);
    host.add_op(host.OP_READ, REG_BUNCH_COUNTERS, 0);
    host.add_op(host.OP_READ, REG_Z_HISTOGRAM + 16'd32, 0);
    host.add_op(host.OP_READ, REG_TIME_HISTOGRAM + 16'd32, 0);
    host.transact(done);

    // Frames produced before the request are in the histograms before the clear or never.
    bunch_model_until(sent);
    zt_bunch_clear();
    frames_known = 0;
    maybe_slotted = 0;
    maybe_unslotted = 0;
    model_hold = 0;
    note_frame("histograms cleared");

    if (!done || host.reply_packet_status() != 0) begin
      mismatch("no reply to the histogram clear");
      return;
    end
    for (int k = 0; k < 6; k++)
      if (host.reply_status(k) != STATUS_OK)
        mismatch($sformatf("operation %0d of the histogram clear request returned status %0d", k,
                           host.reply_status(k)));
    if (host.reply_data(1) != (32'(accumulating) | 32'h2))
      mismatch($sformatf("HISTOGRAM_CONTROL reads %08h right after the clear was written", host.reply_data(1)));
    if (host.reply_data(2) != 0)
      mismatch($sformatf("BUNCH_HISTOGRAM slot %0d bin %0d reads %08h after the clear", probe_word / BUNCH_BINS,
                         probe_word % BUNCH_BINS, host.reply_data(2)));
    if (host.reply_data(3) != 0)
      mismatch($sformatf("BUNCH_COUNTERS reads %06h after the clear", host.reply_data(3)));
    if (host.reply_data(4) != 0 || host.reply_data(5) != 0)
      mismatch($sformatf("Z_HISTOGRAM_32 %08h and TIME_HISTOGRAM_32 %08h after the clear", host.reply_data(4),
                         host.reply_data(5)));
    do begin
      read_register(REG_HISTOGRAM_CONTROL, control);
      polls++;
    end while (control[1] && polls < 20);
    if (control[1])
      mismatch("HISTOGRAM_CONTROL[1] still set 20 reads after the clear");
    quiet_end();
  endtask

  function automatic void choose_track_slots(int length, int extra [$]);
    int chosen [10] = '{0, 1, 2, 17, 63, 64, 65, 100, 118, 119};
    foreach (track_position[p])
      track_position[p] = 0;
    foreach (chosen[k])
      if (chosen[k] < length)
        track_position[chosen[k]] = 1;
    foreach (extra[k])
      track_position[extra[k]] = 1;
  endfunction

  // the slots with tracks, a neighbour of each group, and slot 127, which only bunch_reset reaches
  function automatic void compare_list(output int slots [$]);
    slots = '{0, 1, 2, 3, 16, 17, 62, 63, 64, 65, 66, 100, 101, 118, 119, 127};
  endfunction

  // Bring-up leaves the markers every 128 frames. The histograms are cleared under empty frames,
  // and the revolution becomes length frames long from the next marker on, in plan_first.
  task automatic bunch_start(int length);
    longint from;
    bunch_content = 1;
    bunch_step(BUNCH_CLEAR, "", BUNCH_BINS * 64 + 8);
    bunch_step(BUNCH_STATUS, "after the clear");
    from = produced_last + 1;
    plan_first = ((from + revolution_frames - 1) / revolution_frames) * revolution_frames;
    add_plan(plan_first, length);
  endtask

  // A core or ctrl units reset with per-bunch reads beside it: in the request that sets the
  // reset (answered in reset for a core register), and right behind the release.
  task automatic bunch_reset_domain(int domain);
    int word = BUNCH_BINS * 17 + 8;
    int episode = -1;
    bit done;
    int status;
    bit [31:0] expected;
    bit [31:0] control;
    string name = domain == 0 ? "core" : "ctrl units";
    if (domain == 0) begin
      episode = open_episode(EPISODE_CORE);
      for (int l = 0; l < ALL_LINKS; l++)
        disturb(l);
    end
    bunch_model_until(current_index());
    expected = 32'(zt_bunch_count(word / BUNCH_BINS, word % BUNCH_BINS));

    host.add_op(host.OP_WRITE, REG_SOFT_RESET, 32'(1) << domain);
    host.add_op(host.OP_READ, REG_BUNCH_HISTOGRAM + 16'(word), 0);
    host.add_op(host.OP_READ, REG_REVOLUTION, 0);
    host.add_op(host.OP_READ, REG_BUNCH_COUNTERS, 0);
    host.add_op(host.OP_READ, REG_TABLE_ADDRESS, 0);
    host.add_op(host.OP_READ, REG_IDENT, 0);
    host.transact(done);
    if (domain == 0) begin
      bunch_model_until(current_index());
      zt_bunch_reset();
    end
    note_frame($sformatf("domain %s in reset", name));
    if (!done || host.reply_packet_status() != 0)
      mismatch($sformatf("no reply to the reset request of domain %s", name));
    else begin
      if (host.reply_status(0) != STATUS_OK)
        mismatch($sformatf("SOFT_RESET write for domain %s returned status %0d", name, host.reply_status(0)));
      for (int k = 1; k <= 3; k++)
        if (host.reply_status(k) != (domain == 0 ? STATUS_IN_RESET : STATUS_OK))
          mismatch($sformatf("per-bunch register read %0d with domain %s in reset returned status %0d", k, name,
                             host.reply_status(k)));
      if (domain == 1) begin
        if (host.reply_data(1) != expected)
          mismatch($sformatf("BUNCH_HISTOGRAM slot 17 bin 8 reads %08h in the ctrl units reset, model %08h",
                             host.reply_data(1), expected));
        if (host.reply_data(2) != 32'(zt_bunch_revolution()) || host.reply_data(3) != 32'(zt_bunch_counters()))
          mismatch($sformatf("REVOLUTION %03h BUNCH_COUNTERS %06h in the ctrl units reset, model %03h %06h",
                             host.reply_data(2), host.reply_data(3), zt_bunch_revolution(), zt_bunch_counters()));
      end
      if (host.reply_status(4) != (domain == 1 ? STATUS_IN_RESET : STATUS_OK))
        mismatch($sformatf("TABLE_ADDRESS read with domain %s in reset returned status %0d", name,
                           host.reply_status(4)));
      if (host.reply_status(5) != STATUS_OK || host.reply_data(5) != IDENT_VALUE)
        mismatch($sformatf("IDENT read beside the reset of domain %s returned status %0d data %08h", name,
                           host.reply_status(5), host.reply_data(5)));
    end

    wait_frames(40);

    host.add_op(host.OP_WRITE, REG_SOFT_RESET, 0);
    host.add_op(host.OP_READ, REG_BUNCH_HISTOGRAM + 16'(word), 0);
    host.add_op(host.OP_READ, REG_REVOLUTION, 0);
    host.add_op(host.OP_READ, REG_BUNCH_COUNTERS, 0);
    host.transact(done);
    note_frame($sformatf("domain %s released", name));
    if (!done || host.reply_packet_status() != 0)
      mismatch($sformatf("no reply to the release request of domain %s", name));
    else if (host.reply_status(0) != STATUS_OK)
      mismatch($sformatf("SOFT_RESET release of domain %s returned status %0d", name, host.reply_status(0)));
    else begin
      // The first access may still be refused after a core reset, never after a ctrl units reset.
      status = host.reply_status(1);
      if (status != STATUS_OK && !(domain == 0 && status == STATUS_IN_RESET))
        mismatch($sformatf("per-bunch read right after the release of domain %s returned status %0d", name, status));
      else if (status == STATUS_OK && host.reply_data(1) != expected)
        mismatch($sformatf("BUNCH_HISTOGRAM slot 17 bin 8 reads %08h right after the release of domain %s, model %08h",
                           host.reply_data(1), name, expected));
      if (status == STATUS_IN_RESET)
        $display("note: first access after the reset of domain %s was refused", name);
      for (int k = 2; k <= 3; k++)
        if (host.reply_status(k) != STATUS_OK)
          mismatch($sformatf("per-bunch register read %0d after the release of domain %s returned status %0d", k,
                             name, host.reply_status(k)));
      if (host.reply_data(2) != 32'(zt_bunch_revolution()) || host.reply_data(3) != 32'(zt_bunch_counters()))
        mismatch($sformatf("REVOLUTION %03h BUNCH_COUNTERS %06h after the release of domain %s, model %03h %06h",
                           host.reply_data(2), host.reply_data(3), name, zt_bunch_revolution(), zt_bunch_counters()));
    end

    if (domain == 0) begin
      for (int l = 0; l < ALL_LINKS; l++)
        settle(l, relock_frames);
      episodes[episode].end_ps = longint'($time) + longint'(relock_frames) * FRAME_PS;
      wait_links_ready();

      // Accumulation stays off, and HISTOGRAM_FRAMES as read here is the base for the next count.
      read_register(REG_HISTOGRAM_CONTROL, control);
      if (control != 0)
        mismatch($sformatf("HISTOGRAM_CONTROL reads %0d after the core reset, 0 was written", control));
      read_register(REG_HISTOGRAM_FRAMES, control);
      $display("HISTOGRAM_FRAMES %0d after the core reset, %0d before", control, frames_known);
      frames_known = control;
    end
  endtask

  // Markers stop with the loss, away from the next expected one, and the timing link retrains
  // on its own. The model sees no lock from the loss on.
  task automatic lose_timing_link();
    bit [31:0] value;
    int links [$] = '{TIMING_LINK};
    while (plan_position(produced_last + 1) < 10 || plan_position(produced_last + 1) > 60)
      wait_frames(1);
    timing_loss_from = produced_last + 1;
    add_plan(0, 0);
    model_locked = 0;
    disturb(TIMING_LINK);
    $display("timing link loses framing from frame %0d for %0d frames", timing_loss_from, timing_loss_frames);
    wait_until_frame(timing_loss_from + timing_loss_frames + 2);
    settle(TIMING_LINK, queue_frames(links));
    wait_links_ready();
    read_register(REG_LINK_LOCKED, value);
    if (!value[TIMING_LINK])
      mismatch($sformatf("LINK_LOCKED %04h after the timing link came back", value));
    check_kept("after the timing link relock");
    store_phases();
  endtask

  // The steps run in one process of their own, because Verilator copies a task with timing into
  // every place that calls it.
  typedef enum int {BUNCH_FREEZE, BUNCH_THAW, BUNCH_COMPARE, BUNCH_STATUS, BUNCH_CLEAR, BUNCH_RESET, BUNCH_LIVE,
                    BUNCH_WRITE, BUNCH_READ, BUNCH_TIMING_LOSS} bunch_step_t;

  bunch_step_t step_code;
  string step_text;
  int step_value;
  bit [15:0] step_address;
  int step_list [$];
  bit [31:0] step_result;
  int steps_asked = 0;
  int steps_done = 0;

  initial begin : bunch_steps
    forever begin
      wait (steps_asked != steps_done);
      case (step_code)
        BUNCH_FREEZE: begin
          set_accumulate(0);
          resolve_taken();
        end
        BUNCH_THAW:
          set_accumulate(1);
        BUNCH_COMPARE: begin
          if (step_list.size() == 0)
            compare_list(step_list);
          compare_slots(step_list, step_text);
          compare_bunch_status(step_text);
        end
        BUNCH_STATUS:
          compare_bunch_status(step_text);
        BUNCH_CLEAR:
          clear_histograms(step_value);
        BUNCH_RESET:
          bunch_reset_domain(step_value);
        BUNCH_LIVE:
          read_live(step_list, step_text);
        BUNCH_WRITE:
          write_register(step_address, 32'(step_value));
        BUNCH_READ:
          read_register(step_address, step_result);
        BUNCH_TIMING_LOSS:
          lose_timing_link();
        default: ;
      endcase
      step_list = {};
      steps_done++;
    end
  end

  task automatic bunch_step(bunch_step_t code, string text = "", int value = 0, bit [15:0] address = 0);
    step_code = code;
    step_text = text;
    step_value = value;
    step_address = address;
    steps_asked++;
    wait (steps_done == steps_asked);
  endtask

  function automatic bit [31:0] step_read_value();
    return step_result;
  endfunction

  task automatic run_bunch(string name);
    int slots [$];
    int none [$];
    longint index;
    case (name)
      "bunch_slots": begin
        bunch_start(120);
        choose_track_slots(120, none);
        wait_until_frame(plan_first + 3 * 120 + 10);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "after three revolutions");
      end

      // The alignment point moves the frame results by a frame and a half against the frame
      // timing. Decisions miss their launch at 45, so the links are not checked until it is 30 again.
      "bunch_alignment": begin
        bunch_start(120);
        bunch_quiet = 1;
        wait_frames(TAKE_LATEST + 3);
        for (int l = 0; l < ALL_LINKS; l++)
          disturb(l);
        bunch_step(BUNCH_WRITE, "", 45, REG_ALIGNMENT_POINT);
        bunch_step(BUNCH_READ, "", 0, REG_ALIGNMENT_POINT);
        if (step_read_value() != 45)
          mismatch($sformatf("ALIGNMENT_POINT reads %0d after writing 45", step_read_value()));
        bunch_quiet = 0;
        choose_track_slots(120, none);
        wait_until_frame(current_index() + 3 * 120 + 10);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "after three revolutions at alignment point 45");
        bunch_step(BUNCH_WRITE, "", 30, REG_ALIGNMENT_POINT);
        for (int l = 0; l < ALL_LINKS; l++)
          settle(l, relock_frames);
      end

      // The marker of the third revolution is lost. The fourth and fifth revolutions are 136
      // frames long, measured across a wrap, and the rest 100. Frames 128 to 135 of a long
      // revolution have no slot, and 128, 131 and 135 carry tracks.
      "bunch_marker_loss": begin
        bunch_start(120);
        slots = '{128, 131, 135};
        choose_track_slots(136, slots);
        dropped_markers.push_back(plan_first + 2 * 120);
        wait_until_frame(plan_first + 2 * 120 + 30);
        bunch_step(BUNCH_STATUS, "after the lost marker");
        index = plan_first + 3 * 120;
        add_plan(index, 136);
        wait_until_frame(index + 136 + 30);
        bunch_step(BUNCH_STATUS, "after the first long revolution");
        add_plan(index + 2 * 136, 100);
        wait_until_frame(index + 2 * 136 + 3 * 100 + 10);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "after the lost marker and the changes of length");
      end

      "bunch_relock": begin
        bunch_start(120);
        choose_track_slots(120, none);
        wait_until_frame(plan_first + 2 * 120 + 20);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "before the timing link loss");
        bunch_step(BUNCH_TIMING_LOSS);
        bunch_step(BUNCH_STATUS, "after the timing link relock");

        // frames without a slot before the first marker, with tracks and accumulation on
        bunch_step(BUNCH_THAW);
        tracks_everywhere = 1;
        wait_frames(60);
        tracks_everywhere = 0;
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "after the frames before the first marker");

        // the first marker restarts the count, 37 frames off the old one
        index = produced_last + 20;
        while ((index - plan_first) % 120 != 37)
          index++;
        model_locked = 1;
        add_plan(index, 120);
        wait_until_frame(index + 3);
        bunch_step(BUNCH_THAW);
        wait_until_frame(index + 2 * 120 + 20);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "two revolutions after the relock");
      end

      "bunch_clear": begin
        bunch_start(8);
        tracks_everywhere = 1;
        wait_until_frame(plan_first + 120);
        for (int k = 0; k < 16; k++) begin
          if (k == 8) begin
            bunch_step(BUNCH_CLEAR, "", BUNCH_BINS * 2 + 8);
            wait_frames(160);
          end
          for (int b = 0; b < BUNCH_BINS; b++)
            step_list.push_back(BUNCH_BINS * (k % 8) + b);
          bunch_step(BUNCH_LIVE, k < 8 ? "while frames are taken" : "while frames are taken after the clear");
        end
        tracks_everywhere = 0;
        bunch_step(BUNCH_FREEZE);
        for (int s = 0; s < 9; s++)
          step_list.push_back(s);
        step_list.push_back(64);
        step_list.push_back(127);
        bunch_step(BUNCH_COMPARE, "after the clear in traffic");
      end

      // Core reset with accumulation off, tracks on the links and no markers, then revolutions
      // of 140 frames whose last 12 frames have no slot, then a ctrl units reset.
      "bunch_reset": begin
        bunch_start(120);
        choose_track_slots(120, none);
        dropped_markers.push_back(plan_first + 2 * 120);
        wait_until_frame(plan_first + 3 * 120 + 20);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "before the core reset");

        add_plan(0, 0);
        tracks_everywhere = 1;
        wait_frames(10);
        bunch_step(BUNCH_RESET, "", 0);
        tracks_everywhere = 0;
        bunch_step(BUNCH_COMPARE, "after the core reset");

        // Accumulation starts right after the second marker, so the empty frames around the
        // write all have a slot.
        index = produced_last + 10;
        add_plan(index, 140);
        wait_until_frame(index + 20);
        bunch_step(BUNCH_STATUS, "after the first marker");
        slots = '{128, 131, 135, 139};
        choose_track_slots(140, slots);
        wait_until_frame(index + 140 + 3);
        bunch_step(BUNCH_THAW);
        wait_until_frame(index + 3 * 140 + 20);
        bunch_step(BUNCH_FREEZE);
        bunch_step(BUNCH_COMPARE, "after the core reset and two revolutions of 140");

        bunch_step(BUNCH_RESET, "", 1);
        bunch_step(BUNCH_COMPARE, "after the ctrl units reset");
      end
      default: ;
    endcase
  endtask

  function automatic void bunch_final_checks();
    if (!bunch_test)
      return;
    if (bunch_words == 0 || bunch_nonzero == 0)
      mismatch($sformatf("%0d per-bunch words compared, %0d of them nonzero", bunch_words, bunch_nonzero));
    if (test_name == "bunch_clear" && live_moving == 0)
      mismatch($sformatf("none of %0d reads during accumulation fell on a changing count", live_reads));
    $display("per-bunch words compared %0d, %0d nonzero; reads during accumulation %0d, %0d of them while the count moved",
             bunch_words, bunch_nonzero, live_reads, live_moving);
  endfunction

  // run control
  function automatic int default_seed(string name);
    int hash = 17;
    for (int i = 0; i < name.len(); i++)
      hash = hash * 31 + int'(name[i]);
    return hash & 32'h7fffffff;
  endfunction

  // latency range, and the relock time where it was measured
  function automatic string result_figures();
    string figures = "";
    if (latency_high_ps >= 0)
      figures = $sformatf(" latency_ps=%0d..%0d", latency_low_ps, latency_high_ps);
    if (resume_design_ps >= 0)
      figures = {figures, $sformatf(" resume_us=%0d", resume_design_ps / 1_000_000)};
    if (relock_design_ps >= 0)
      figures = {figures, $sformatf(" relock_us=%0d", relock_design_ps / 1_000_000)};
    if (bunch_test)
      figures = {figures, $sformatf(" bunch_words=%0d bunch_nonzero=%0d", bunch_words, bunch_nonzero)};
    if (timing_tap >= 0)
      figures = {figures, $sformatf(" timing_tap=%0d", timing_tap)};
    if (slot_watch)
      figures = {figures, $sformatf(" slots=%0d cut=%0d no_trigger=%0d", slot_blocks, slot_cut_blocks,
                                    slot_no_trigger)};
    if (read_watch)
      figures = {figures, $sformatf(" read=%0d unread=%0d builder=%0d", frames_read, frames_unread, unread_slots)};
    return figures;
  endfunction

  function automatic void final_checks();
    if (checked_frames == 0)
      mismatch("no frame was checked");
    if (latency_checked == 0)
      mismatch("no frame had its latency checked");
    if (readout_blocks == 0)
      mismatch("no readout block was received");
    if (test_name == "readout" && events_checked == 0)
      mismatch("no readout event was checked");
    for (int l = 0; l < ALL_LINKS; l++)
      if (!seen_usable[l] && !never_usable(l))
        mismatch($sformatf("link %0d never became usable after frame %0d", l, clean_from[l]));
    if (last_latency_unverified >= 0 && last_latency_unverified > current_index() - run_frames / 2)
      mismatch($sformatf("latency_unverified still set in frame %0d", last_latency_unverified));
    if (test_name == "tx_phase_sweep") begin
      $display("sclk_tx phase %0d to %0d ps after core_clk with a bridge delay of %0d ps", tx_phase_low_ps,
               tx_phase_high_ps, bridge_delay_ps);
      if (tx_phase_high_ps < 0)
        mismatch("no sclk_tx phase was measured");
      else if (tx_phase_low_ps != tx_phase_high_ps)
        mismatch($sformatf("sclk_tx phase moved between %0d and %0d ps", tx_phase_low_ps, tx_phase_high_ps));
      else if (tx_phase_high_ps != bridge_delay_ps % EDGE_PERIOD_PS)
        mismatch($sformatf("sclk_tx phase %0d ps, expected %0d ps from the bridge delay", tx_phase_high_ps,
                           bridge_delay_ps % EDGE_PERIOD_PS));
    end
    if (slot_watch && slot_blocks == 0)
      mismatch("no decision block was checked against its slot");
    if (read_watch && frames_read == 0)
      mismatch("no frame read was watched");
    if (test_name == "alignment_change" || test_name == "alignment_drop")
      if (frames_unread == 0)
        mismatch("no lower alignment point left a frame unread");
    if (tolerated_flag_blocks > 0)
      $display("note: %0d reference-lost blocks were sent during domain resets", tolerated_flag_blocks);
    bunch_final_checks();
  endfunction

  initial begin : main
    string name;
    string tables;
    if (!$value$plusargs("test=%s", name)) begin
      $display("RESULT none FAIL checked=0 mismatches=1 reason=no +test given");
      $finish;
    end
    seed = default_seed(name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_tolerance_ps=%d", latency_tolerance_ps));
    void'($value$plusargs("inject_mismatch=%d", inject_mismatch));
    void'($value$plusargs("inject_latency_ps=%d", inject_latency_ps));
    void'($value$plusargs("relock_us=%d", relock_us));
    void'($value$plusargs("eclkbridgecs_delay_ps=%d", bridge_delay_ps));
    void'($value$plusargs("inject_phase_bits=%d", inject_phase_bits));
    void'($value$plusargs("inject_retrain=%d", inject_retrain));
    void'($value$plusargs("relock_limit_us=%d", relock_limit_us));
    void'($value$plusargs("pll_lock_ps=%d", pll_lock_ps));
    verbose = $test$plusargs("verbose");
    fail_fast = $test$plusargs("fail_fast");
    rng_state = seed ^ 32'h2545f491;
    frame_base = 20'(random_next());
    if (!configure(name)) begin
      $display("RESULT %s FAIL checked=0 mismatches=1 reason=unknown test", name);
      $finish;
    end
    void'($value$plusargs("frames=%d", run_frames));
    void'($value$plusargs("frames_per_tap=%d", frames_per_tap));
    void'($value$plusargs("tap_step=%d", tap_step));
    void'($value$plusargs("regain_rounds=%d", regain_rounds));
    decision_rx.keep_first = slot_watch || trim_test;
    timing_phase_given = $value$plusargs("timing_phase_ps=%d", timing_phase_ps);
    link_phase[TIMING_LINK] = timing_phase_ps;
    void'($value$plusargs("right_phase=%s", want_right_phase));
    void'($value$plusargs("loss_link=%d", loss_link));
    void'($value$plusargs("loss_frame=%d", loss_frame));
    void'($value$plusargs("loss_frames=%d", loss_frames));
    if ($test$plusargs("full_training"))
      fast_training = 0;
    if (!$value$plusargs("tables=%s", tables))
      tables = "";
    zt_load_tables(tables);
    zt_set_config(config_now[0], config_now[1], config_now[2]);
    $display("test %s seed %0d frame base %0d", name, seed, frame_base);
    for (int l = 0; l < DATA_LINKS; l++)
      $display("link %0d delay %0d frames phase %0d ps wander %0d ps", l, link_delay[l], link_phase[l],
               wander_amplitude[l]);
    test_name = name;
    started = 1;

    // Until every link has trained for the first time the decision link may carry
    // reference-lost blocks, since the image has no frame timing yet.
    void'(open_episode(EPISODE_REFERENCE));

    bring_up_host();
    if (timing_held)
      release_timing_link();
    wait_links_ready();
    episodes[0].end_ps = longint'($time);
    check_store("after the automatic store", 1);
    store_phases();
    wait_frames(settle_frames);
    run_scenario(name);
    wait_frames(run_frames);
    wait_frames(14);
    check_kept("at the end of the run");
    final_checks();
    if (mismatches == 0)
      $display("RESULT %s PASS checked=%0d latency=%0d lost=%0d events=%0d mismatches=0%s", name,
               checked_frames, latency_checked, lost_blocks, events_checked, result_figures());
    else
      $display("RESULT %s FAIL checked=%0d latency=%0d lost=%0d events=%0d mismatches=%0d%s reason=%s", name,
               checked_frames, latency_checked, lost_blocks, events_checked, mismatches, result_figures(), first_reason);
    $finish;
  end

endmodule
