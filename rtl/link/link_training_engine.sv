// Training engine shared by the links of one side. Links that want training are served one at
// a time, the timing link first after it drops and the others in round-robin order. A turn
// sweeps the DELAYF taps of the link's pairs one pair after the other, keeps each pair's best
// offset mask, and then tries the offset combinations until one gives 16 good frames. With those
// offsets held, each pair is swept again in steps of 8 taps, both ends of its widest run of good
// taps are found to one tap, and the pair is centred between them. A second lock check then locks
// the link. The engine watches the selected pair's word stream, which reaches it two cycles after
// the pair sees it, so its own frame phase runs two cycles late.
module link_training_engine #(
  parameter int LINKS = 9,
  parameter logic [LINKS-1:0][1:0] PAIR_COUNTS = '0,
  parameter int TIMING_INDEX = -1,
  localparam int INDEX_BITS = $clog2(LINKS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        phase,
  input  logic [4:0]        frames_per_tap,
  input  logic [3:0]        tap_step,

  input  logic [3:0]        words [LINKS],
  input  logic [LINKS-1:0]  strobes,
  input  logic [LINKS-1:0]  goods,
  input  logic [LINKS-1:0]  settleds,
  input  logic [LINKS-1:0]  requests,
  input  logic [LINKS-1:0]  restarts,

  output logic [LINKS-1:0]  select,
  output logic [2:0]        pair_select,
  output logic              delay_load,
  output logic              delay_move,
  output logic              offset_write,
  output logic [5:0]        offsets [3],
  output logic              checking,
  output logic              lock
);

  typedef enum logic [3:0] {
    SCAN,
    LOAD,
    SETTLE,
    MEASURE,
    EVALUATE,
    UPDATE,
    DECIDE,
    POSITION_LOAD,
    POSITION_SETTLE,
    RELOAD,
    CHECK,
    ADVANCE,
    FINISH
  } step_t;

  // Control state, triplicated. The copies load the next state, which is formed from the vote,
  // so an upset copy takes the vote back in the next cycle. Toggle copies would add their XOR and
  // a LUT of their own behind the next-state logic.
  // The votes are kept as nets. Without that, synthesis folds the step vote into the state decode
  // as a serial chain of four LUTs, one per step bit, in front of every next-state path.
  step_t step;
  step_t step_next;
  (* keep *) logic [INDEX_BITS-1:0] link;
  logic [INDEX_BITS-1:0] link_next;
  (* keep *) logic [1:0] pair;
  logic [1:0] pair_next;
  (* keep *) logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] pointer_next;
  (* keep *) logic timing_first;
  logic timing_first_next;
  (* keep *) logic centring;
  logic centring_next;
  (* keep *) logic shifting;
  logic shifting_next;
  (* keep *) logic refining;
  logic refining_next;
  (* keep *) logic [3:0] step_bits;

  tmr_load_register #(.WIDTH(4)) step_copies (
    .clk,
    .rst,
    .write_data(step_next),
    .voted(step_bits)
  );

  assign step = step_t'(step_bits);

  tmr_load_register #(.WIDTH(INDEX_BITS)) link_copies (
    .clk,
    .rst,
    .write_data(link_next),
    .voted(link)
  );

  tmr_load_register #(.WIDTH(2)) pair_copies (
    .clk,
    .rst,
    .write_data(pair_next),
    .voted(pair)
  );

  tmr_load_register #(.WIDTH(INDEX_BITS)) pointer_copies (
    .clk,
    .rst,
    .write_data(pointer_next),
    .voted(pointer)
  );

  tmr_load_register #(.WIDTH(1)) timing_first_copies (
    .clk,
    .rst,
    .write_data(timing_first_next),
    .voted(timing_first)
  );

  tmr_load_register #(.WIDTH(1)) centring_copies (
    .clk,
    .rst,
    .write_data(centring_next),
    .voted(centring)
  );

  tmr_load_register #(.WIDTH(1)) shifting_copies (
    .clk,
    .rst,
    .write_data(shifting_next),
    .voted(shifting)
  );

  tmr_load_register #(.WIDTH(1)) refining_copies (
    .clk,
    .rst,
    .write_data(refining_next),
    .voted(refining)
  );

  // Single copies of the state for the mask, sweep, multiplexer and turn condition paths, loaded
  // from the next state so that they hold the voted value without the vote in their timing paths.
  // An upset in one of them is gone in the next cycle, but through the step's end and target it
  // can disturb the turn in force.
  step_t step_now;
  logic [INDEX_BITS-1:0] link_now;
  logic [1:0] pair_now;
  logic centring_now;
  logic shifting_now;
  logic refining_now;

  always_ff @(posedge clk)
    if (rst) begin
      step_now <= SCAN;
      link_now <= '0;
      pair_now <= '0;
      centring_now <= 1'b0;
      shifting_now <= 1'b0;
      refining_now <= 1'b0;
    end else begin
      step_now <= step_next;
      link_now <= link_next;
      pair_now <= pair_next;
      centring_now <= centring_next;
      shifting_now <= shifting_next;
      refining_now <= refining_next;
    end

  // end of the step and its target, registered a cycle ahead
  logic step_done;
  logic step_change;
  step_t step_target;
  logic pair_advance;
  logic position_load;

  // inputs of the selected link
  logic [3:0] word;
  logic strobe;
  logic good;
  logic settled_frame;
  logic [LINKS-1:0] request;
  logic selected_restart;
  logic selected_stop;
  logic [3:0] phase_early;
  logic [3:0] word_phase;
  logic word_phase_zero;

  always_ff @(posedge clk) begin
    word <= words[link_now];
    strobe <= !rst && strobes[link_now];
    good <= goods[link_now];
    settled_frame <= settleds[link_now];
    request <= rst ? '0 : requests;
    selected_restart <= !rst && restarts[link_now];
    selected_stop <= rst || (!requests[link_now] && !restarts[link_now]);
    phase_early <= phase;
    word_phase <= phase_early;
    word_phase_zero <= phase_early == 4'd0;
  end

  logic [1:0] pair_count;

  // From the voted link, because synthesis moves the register of link_now behind this table and
  // so onto the end of the next-state logic
  assign pair_count = PAIR_COUNTS[link];

  // Frame groups and passes. The sweep passes run from phase 1 to phase 0. A lock check pass
  // starts two cycles after the bad frame instead, at any phase, because the ring positions
  // carry their own group and waiting for phase 1 would cost a frame in most trials.
  logic [3:0] group;
  logic sweep_pass;
  logic lock_pass;
  logic pass_running;
  logic pass_cycle;
  logic pass_first;
  logic pass_last;
  logic [3:0] lock_count;
  logic sweep_closing;
  logic lock_closing;
  logic sweep_closing_ahead;
  logic lock_closing_ahead;

  assign group = (word_phase == 4'd0) ? 4'd9 : word_phase - 4'd1;
  assign sweep_pass = step_now == EVALUATE || step_now == UPDATE;
  assign lock_pass = step_now == RELOAD || step_now == ADVANCE;
  assign pass_cycle = lock_pass || (sweep_pass && (word_phase == 4'd1 || pass_running));
  assign pass_first = lock_pass ? lock_count == 4'd0 : pass_cycle && word_phase == 4'd1;
  assign pass_last = lock_pass ? lock_closing : sweep_pass && sweep_closing;
  assign sweep_closing_ahead = !rst && sweep_pass && pass_cycle && !word_phase_zero && phase_early == 4'd0;
  assign lock_closing_ahead = !rst && lock_pass && !pass_last && lock_count == 4'd8;

  // The last cycle of a pass is known a cycle ahead, from the phase and the pass count. The
  // next-state logic takes these flags alone, because the voted step already says which pass runs.
  always_ff @(posedge clk) begin
    pass_running <= !rst && sweep_pass && pass_cycle && !word_phase_zero;
    sweep_closing <= sweep_closing_ahead;
    lock_count <= (lock_pass && !pass_last) ? lock_count + 4'd1 : 4'd0;
    lock_closing <= lock_closing_ahead;
  end

  logic measure_clear;
  logic measure_enable;
  logic pass_evaluate;
  logic pass_update;

  assign pass_evaluate = pass_cycle && step_now == EVALUATE;
  assign pass_update = pass_cycle && step_now == UPDATE;

  // word window of the selected pair
  logic [3:0] word_q;
  logic [3:0] word_previous;
  logic [7:0] window;

  always_ff @(posedge clk) begin
    word_q <= word;
    word_previous <= word_q;
  end

  assign window = {word_previous, word_q};

  // header search
  logic [3:0] header_ok;
  logic [3:0] frame_bit;
  logic [3:0] toggle_ok;
  logic [39:0] earlier_bits;

  always_comb
    for (int j = 0; j < 4; j++) begin
      header_ok[j] = window[7-j] ^ window[6-j];
      frame_bit[j] = window[6-j];
    end

  // The frame number's low bit sits nine bits after the header, so its check lands two nibbles
  // behind the head. The same window bits of the previous frame come out of a 10-cycle delay.
  always_ff @(posedge clk)
    earlier_bits <= {frame_bit, earlier_bits[39:4]};

  assign toggle_ok = (pair_now == 2'd0 && measure_enable) ? frame_bit ^ earlier_bits[3:0] : 4'hf;

  logic [39:0] survivors;

  always_ff @(posedge clk)
    if (rst || measure_clear)
      survivors <= '1;
    else
      survivors <= {survivors[3:0] & (measure_enable ? header_ok : 4'hf), survivors[39:36],
                    survivors[35:32] & toggle_ok, survivors[31:4]};

  // run mask of the pair under sweep, best and trial masks of every pair of the link
  logic [39:0] run_mask;
  logic [39:0] best_mask [3];
  logic [39:0] trial [3];
  logic [3:0] survivor_head;
  logic [3:0] run_head;
  logic [3:0] lost_next;
  logic [3:0] run_below_next;
  logic [3:0] bottom;
  logic [3:0] held;
  logic [3:0] moved;
  logic [1:0] up;
  logic [1:0] down;
  logic [2:0] vote;
  logic any_clean;
  logic any_common;
  logic [5:0] balance;

  assign survivor_head = survivors[3:0];
  assign run_head = run_mask[3:0];

  // Votes of the next head nibble, registered a cycle ahead to keep them off the balance adder.
  // Only the lowest offset of a row of adjacent run offsets votes, so each half of a nibble
  // holds one vote at most.
  assign lost_next = run_mask[7:4] & ~survivors[7:4];
  assign run_below_next = {run_mask[6:4], run_mask[3]};
  assign bottom = run_mask[7:4] & ~run_below_next;
  assign held = bottom & survivors[7:4];
  assign moved = bottom & lost_next & {survivors[8], survivors[7:5]};

  always_ff @(posedge clk) begin
    up <= {held[3] | held[2], held[1] | held[0]};
    down <= {moved[3] | moved[2], moved[1] | moved[0]};
  end

  assign vote = 3'(up[0]) + 3'(up[1]) - 3'(down[0]) - 3'(down[1]);

  // sweep decisions, steady over the update pass
  logic [7:0] sweep_tap;
  logic [7:0] run_length;
  logic [7:0] best_length;
  logic [6:0] run_start;
  logic [6:0] best_end;
  logic [6:0] chosen_tap;
  logic continues;
  logic extend;
  logic restart_run;
  logic take_run;
  logic take_new;

  // At a bit edge every offset of the run moves up by one. Idle frames also carry false headers
  // that come and go with the frame number, so the run ends only when more rows of adjacent run
  // offsets moved (lowest offset lost, the one above it surviving) than held (lowest offset
  // surviving). The balance counts held minus moved rows, and its sign bit is the vote.
  // While centring, a point is clean when every judged frame was good, and clean points simply
  // extend the run.
  logic point_end;
  logic point_clean;
  logic frames_clean;

  assign point_clean = centring_now ? frames_clean : any_clean;
  assign continues = run_length != 8'd0 && (centring_now || (any_common && !balance[5]));
  assign extend = point_clean && continues;
  assign restart_run = point_clean && !continues;
  assign take_run = extend && run_length >= best_length;
  assign take_new = restart_run && best_length == 8'd0;

  logic [3:0] run_next;
  logic [3:0] best_update;

  always_comb begin
    run_next = run_head;
    best_update = 4'd0;
    if (extend)
      run_next = run_head & survivor_head;
    else if (restart_run)
      run_next = survivor_head;
    if (take_run)
      best_update = run_head & survivor_head;
    else if (take_new)
      best_update = survivor_head;
  end

  always_ff @(posedge clk)
    run_mask <= {pass_update ? run_next : run_head, run_mask[39:4]};

  // Trials step like an odometer with pair 1 fastest and pair 0 last, and a pair whose trial
  // holds one offset goes back to its whole mask and carries to the next pair. One pass clears
  // the offset just tried and finds the next one, so the carries are taken from the search
  // before and held over the pass.
  logic [2:0] advance;
  logic [2:0] reload;
  logic [2:0] advance_held;
  logic [2:0] reload_held;
  logic [2:0] multiple;
  logic [2:0] found;
  logic [5:0] lowest [3];
  logic [5:0] tried [3];
  logic write_offsets;
  logic centre_written;
  logic shift_offset;
  logic shift_up;
  logic restore_offset;

  always_comb begin
    advance = '0;
    reload = '1;
    case (pair_count)
      2'd3: begin
        advance = {!multiple[1], 1'b1, !multiple[1] && !multiple[2]};
        reload = ~multiple;
      end
      2'd2: begin
        advance = {1'b0, 1'b1, !multiple[1]};
        reload = {1'b1, ~multiple[1:0]};
      end
      default: begin
        advance = 3'b001;
        reload = {2'b11, !multiple[0]};
      end
    endcase
  end

  always_ff @(posedge clk)
    if (!lock_pass) begin
      advance_held <= advance;
      reload_held <= reload;
    end

  function automatic logic [1:0] lowest_index(logic [2:0] nibble);
    if (nibble[0])
      return 2'd0;
    else if (nibble[1])
      return 2'd1;
    else if (nibble[2])
      return 2'd2;
    return 2'd3;
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic [3:0] best_head;
    logic [3:0] trial_head;
    logic [3:0] tried_head;
    logic [3:0] best_next;
    logic [3:0] trial_next;
    logic found_before;

    assign best_head = best_mask[k][3:0];
    assign trial_head = trial[k][3:0];
    assign found_before = found[k] && !pass_first;

    // the offset in trial, as a nibble registered a cycle before it reaches the head
    always_ff @(posedge clk)
      tried_head <= (word_phase == tried[k][5:2]) ? 4'b0001 << tried[k][1:0] : 4'd0;

    always_comb begin
      best_next = best_head;
      trial_next = trial_head;
      if (pass_update && pair_now == 2'(k) && (take_run || take_new))
        best_next = best_update;
      if (step_now == RELOAD || (step_now == ADVANCE && advance_held[k]))
        trial_next = (step_now == RELOAD || reload_held[k]) ? best_head : trial_head & ~tried_head;
    end

    always_ff @(posedge clk) begin
      best_mask[k] <= {best_next, best_mask[k][39:4]};
      trial[k] <= {trial_next, trial[k][39:4]};

      if (lock_pass) begin
        found[k] <= found_before || trial_next != '0;
        if (!found_before && trial_next != '0)
          lowest[k] <= {group, lowest_index(trial_next[2:0])};
        multiple[k] <= (multiple[k] && !pass_first) || (found_before && trial_next != '0)
                       || (trial_next & (trial_next - 4'd1)) != '0;
      end

      if (shift_offset && pair_now == 2'(k))
        lowest[k] <= shift_up ? ((lowest[k] == 6'd39) ? 6'd0 : lowest[k] + 6'd1)
                              : ((lowest[k] == 6'd0) ? 6'd39 : lowest[k] - 6'd1);
      else if (restore_offset && pair_now == 2'(k))
        lowest[k] <= tried[k];

      if (write_offsets && !centre_written)
        tried[k] <= lowest[k];
    end
  end

  // pass flags
  always_ff @(posedge clk)
    if (measure_clear) begin
      any_clean <= 1'b0;
      any_common <= 1'b0;
      balance <= '0;
    end else if (pass_evaluate) begin
      any_clean <= any_clean || survivor_head != '0;
      any_common <= any_common || (survivor_head & run_head) != '0;
      balance <= balance + {{3{vote[2]}}, vote};
    end

  // widest run of clean taps
  logic sweep_start;
  logic decide;
  logic never_clean;

  assign sweep_start = step_now == LOAD;

  // A centred run that reaches an end of the tap range and spans less than half of it may be
  // the smaller part of an eye cut by the range. The eye of the next bit position then lies on
  // the other side, so the pair is swept once more with its offset moved by one towards it, and
  // the run with more points is kept. The choices of POSITION_LOAD (second sweep, probes or
  // settle) are registered at DECIDE, so that the voted flags stay out of the step's next state.
  localparam logic [3:0] CENTRE_STEP = 4'd8;

  logic [6:0] run_first;
  logic [6:0] run_last;
  logic [6:0] run_probe;
  logic [6:0] run_limit;
  logic [7:0] first_length;
  logic [6:0] first_start;
  logic [6:0] first_last;
  logic [6:0] first_probe;
  logic [6:0] first_limit;
  logic reaches_bottom;
  logic shift_wanted;
  logic refine_wanted;
  logic position_shift;
  logic position_refine;
  logic wider;

  assign shift_offset = step_now == POSITION_LOAD && position_shift;
  assign shift_up = reaches_bottom;
  assign restore_offset = step_now == POSITION_LOAD && shifting_now && !wider;
  assign shift_wanted = centring_now && !shifting_now && !refining_now
                        && ((chosen_tap == 7'd0 && best_end < 7'd64)
                            || (chosen_tap > 7'd63 && best_end > 7'd127 - 7'(CENTRE_STEP)));
  assign refine_wanted = centring_now && !refining_now;

  always_ff @(posedge clk) begin
    if (decide) begin
      reaches_bottom <= chosen_tap == 7'd0 && best_end < 7'd64;
      position_shift <= shift_wanted;
      position_refine <= refine_wanted && !shift_wanted;
      wider <= best_length > first_length;
    end
    if (shift_offset) begin
      first_length <= best_length;
      first_start <= run_first;
      first_last <= run_last;
      first_probe <= run_probe;
      first_limit <= run_limit;
    end
  end

  // Ends of the kept run to one tap. The taps below its first point are probed upwards from 7
  // below it, so the DELAYF only moves up, and the first clean one is the new first tap. The taps
  // above its last point are probed upwards for as long as they stay clean, 7 at most.
  // The probe flags are registered from the probe state, which changes only at a probe's end,
  // frames before the next one reads them, so next_to_run can take a second cycle through
  // probe_following. The first probe of each run is formed at DECIDE.
  logic [6:0] probe_tap;
  logic [6:0] probe_limit;
  logic [6:0] probe_following;
  logic [6:0] above_run;
  logic keep_first_run;
  logic refine_begin;
  logic probe_end;
  logic below_run;
  logic next_to_run;
  logic at_limit;
  logic run_at_top;
  logic probe_jump;
  logic probe_finish;

  assign keep_first_run = shifting_now && !wider;
  assign refine_begin = position_load && position_refine;
  assign probe_jump = below_run && (frames_clean || next_to_run);
  assign probe_finish = probe_jump ? run_at_top : !below_run && (!frames_clean || at_limit);

  always_ff @(posedge clk) begin
    below_run <= probe_tap < run_first;
    next_to_run <= probe_following == run_first;
    at_limit <= probe_tap == probe_limit;
    run_at_top <= run_last == 7'd127;
    above_run <= (run_last == 7'd127) ? 7'd127 : run_last + 7'd1;
    probe_following <= probe_tap + 7'd1;
  end

  always_ff @(posedge clk)
    if (decide && !refining_now) begin
      run_first <= chosen_tap;
      run_last <= best_end;
      if (chosen_tap == 7'd0)
        run_probe <= (best_end == 7'd127) ? 7'd127 : best_end + 7'd1;
      else
        run_probe <= (chosen_tap > 7'd7) ? chosen_tap - 7'd7 : 7'd0;
      run_limit <= (best_end > 7'd120) ? 7'd127 : best_end + 7'd7;
    end else if (refine_begin) begin
      if (keep_first_run) begin
        run_first <= first_start;
        run_last <= first_last;
      end
      probe_tap <= keep_first_run ? first_probe : run_probe;
      probe_limit <= keep_first_run ? first_limit : run_limit;
    end else if (probe_end) begin
      if (below_run && frames_clean)
        run_first <= probe_tap;
      if (!below_run && frames_clean)
        run_last <= probe_tap;
      probe_tap <= probe_jump ? above_run : probe_following;
    end

  always_ff @(posedge clk)
    if (sweep_start) begin
      run_length <= '0;
      best_length <= '0;
    end else if (decide)
      chosen_tap <= refining_now ? 7'(({1'b0, run_first} + {1'b0, run_last}) >> 1)
                                 : 7'(({1'b0, chosen_tap} + {1'b0, best_end}) >> 1);
    else if (point_end) begin
      if (extend) begin
        run_length <= run_length + 8'd1;
        if (take_run) begin
          best_length <= run_length + 8'd1;
          chosen_tap <= run_start;
          best_end <= sweep_tap[6:0];
        end
      end else if (restart_run) begin
        run_start <= sweep_tap[6:0];
        run_length <= 8'd1;
        if (take_new) begin
          best_length <= 8'd1;
          chosen_tap <= sweep_tap[6:0];
          best_end <= sweep_tap[6:0];
        end
      end else
        run_length <= '0;
    end

  // DELAYF moves of the selected pair, one every second cycle. The engine counts its own moves,
  // which the pair's tap copies follow through the same commands.
  logic [6:0] engine_tap;
  logic [6:0] target_tap;
  logic in_settle;
  logic settle_started;
  logic move_slot;
  logic need_move;
  logic moving;
  logic loading;

  assign loading = step_now == LOAD || step_now == POSITION_LOAD;
  assign target_tap = (step_now == POSITION_SETTLE) ? chosen_tap : refining_now ? probe_tap : sweep_tap[6:0];
  assign moving = in_settle && settle_started && move_slot && need_move;

  always_ff @(posedge clk) begin
    in_settle <= !rst && (step_now == SETTLE || step_now == POSITION_SETTLE);
    move_slot <= !rst && !move_slot;
    settle_started <= in_settle;
    need_move <= target_tap != engine_tap;
    if (loading)
      engine_tap <= '0;
    else if (moving)
      engine_tap <= engine_tap + 7'd1;
  end

  // sweep
  logic [4:0] frames_needed;
  logic [3:0] tap_increment;
  logic [7:0] sweep_tap_next;
  logic [5:0] measure_target;
  logic [5:0] measured_frames;
  logic centre_strobe;
  logic [1:0] settle_count;
  logic settle_step;
  logic settled;

  assign frames_needed = (frames_per_tap == 5'd0) ? 5'd1 : frames_per_tap;
  assign tap_increment = (tap_step == 4'd0) ? 4'd1 : tap_step;
  assign sweep_tap_next = sweep_tap + 8'(centring_now ? CENTRE_STEP : tap_increment);
  assign measure_clear = step_now == MEASURE && measured_frames == 6'd0;
  assign measure_enable = step_now == MEASURE && measured_frames != 6'd0;

  // Frames of a centring point are counted by their strobes. The first two after the settle may
  // hold words from before the last move and are not judged.
  assign measure_target = centring_now ? 6'(frames_needed) + 6'd2 : 6'(frames_needed);
  assign centre_strobe = step_now == MEASURE && centring_now && strobe && settled_frame;
  assign settle_step = settle_started && !need_move && word_phase_zero && settle_count != 2'd3;

  // settle_count == 2 in the next cycle. The flag is raised in a settle step only, because
  // in_settle and the count lag the step by a cycle. A LOAD straight after a settle (the next
  // pair, or a retrain request) would otherwise end the new SETTLE in its first cycle.
  assign settled = in_settle && (step_now == SETTLE || step_now == POSITION_SETTLE)
                   && settle_count == (settle_step ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_tap <= '0;
      never_clean <= 1'b1;
    end else if (point_end) begin
      sweep_tap <= sweep_tap_next;
      never_clean <= never_clean && !point_clean;
    end else if (refine_begin)
      never_clean <= 1'b0;

    if (!in_settle)
      settle_count <= '0;
    else if (settle_step)
      settle_count <= settle_count + 2'd1;

    if (step_now != MEASURE)
      measured_frames <= '0;
    else if ((centring_now ? centre_strobe : word_phase_zero) && measured_frames != measure_target)
      measured_frames <= measured_frames + 6'd1;

    if (step_now != MEASURE)
      frames_clean <= 1'b1;
    else if (centre_strobe && measured_frames >= 6'd2 && !good)
      frames_clean <= 1'b0;
  end

  // Lock check. The link marks a frame as settled when every pair collected its block under the
  // offsets now in force, so the first such frame is judged. Strobes that left the link before
  // the offset write reached it are still in flight for five cycles after the write.
  logic [4:0] good_run;
  logic good_run_full;
  logic [7:0] check_frames;
  logic [4:0] hold;
  logic strobe_counted;
  logic bad_trial;
  logic check_passed;
  logic lock_now;
  logic hold_over;
  logic check_full;
  logic trial_passed;
  logic trial_passed_ahead;
  logic trial_failed;
  logic check_done;

  assign strobe_counted = step_now == CHECK && strobe && settled_frame && !write_offsets && hold_over;
  assign bad_trial = strobe_counted && !good;
  assign check_passed = strobe_counted && good && good_run_full;
  assign lock_now = check_passed && centring_now;
  assign trial_passed_ahead = !rst && check_passed && !centring_now;
  assign trial_failed = !rst && bad_trial;
  assign check_done = !rst && (check_passed || (step_now == CHECK && strobe && check_full));

  always_ff @(posedge clk) begin
    write_offsets <= !rst && ((pass_last && lock_pass) || shift_offset || restore_offset);
    centre_written <= shift_offset || restore_offset;

    // After the centring the taps moved under fixed offsets, so the strobes of the first 24
    // cycles of the check may still carry words from before the last move.
    if (write_offsets)
      hold <= 5'd5;
    else if (step_now == POSITION_SETTLE)
      hold <= 5'd24;
    else if (hold != 5'd0)
      hold <= hold - 5'd1;

    hold_over <= !write_offsets && step_now != POSITION_SETTLE && hold <= 5'd1;

    // The turn acts on a judged frame one cycle after it arrives, to keep the frame checks out of
    // the voted state's next-state logic. Strobes come ten cycles apart, so none is missed.
    check_full <= check_frames == 8'd255;

    // good_run_full is good_run == 15, registered with the count
    if (!(step_now == CHECK || step_now == ADVANCE)) begin
      good_run <= '0;
      good_run_full <= 1'b0;
      check_frames <= '0;
    end else if (strobe) begin
      if (check_frames != 8'd255)
        check_frames <= check_frames + 8'd1;
      if (strobe_counted) begin
        good_run <= good ? good_run + 5'd1 : 5'd0;
        good_run_full <= good && good_run == 5'd14;
      end
    end
  end

  // end of a turn
  logic [2:0] finish_count;
  logic finish_done;

  assign finish_done = step_now == FINISH && finish_count == 3'd6;

  always_ff @(posedge clk) begin
    if (step_now != FINISH)
      finish_count <= '0;
    else
      finish_count <= finish_count + 3'd1;
  end

  // queue and turn sequence
  function automatic logic [INDEX_BITS-1:0] following(logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(LINKS - 1)) ? '0 : index + 1'b1;
  endfunction

  logic timing_request;
  logic timing_request_previous;
  logic timing_rise;

  if (TIMING_INDEX >= 0) begin : g_timing
    assign timing_request = request[TIMING_INDEX];
  end else begin : g_no_timing
    assign timing_request = 1'b0;
  end

  always_ff @(posedge clk)
    timing_request_previous <= timing_request;

  assign timing_rise = timing_request && !timing_request_previous;

  // Decisions of the turn sequence are registered a cycle ahead, which keeps compares and
  // multiplexers out of the next-state logic of the voted state. Each one is used many cycles
  // after its inputs last changed. The queue is scanned every second cycle, so that the flags
  // always belong to the pointer in force.
  logic scan_look;
  logic scan_look_next;
  logic take_turn;
  logic take_turn_ahead;
  logic take_timing;
  logic pointer_move;
  logic last_pair;
  logic measure_exit;
  logic sweep_ends;

  assign scan_look_next = !rst && step_now == SCAN && !scan_look;
  assign take_turn_ahead = scan_look_next && (((timing_first || timing_rise) && timing_request) || request[pointer]);
  assign last_pair = pair_now == pair_count - 2'd1;
  assign measure_exit = measured_frames == measure_target && (centring_now || phase_early == 4'd0);
  assign sweep_ends = refining_now ? probe_finish : sweep_tap_next > 8'd127;

  always_ff @(posedge clk) begin
    scan_look <= scan_look_next;
    take_turn <= take_turn_ahead;
    take_timing <= (timing_first || timing_rise) && timing_request;
    pointer_move <= (scan_look_next && request != '0 && !take_turn_ahead)
                    || (finish_done && link_now == pointer);
  end

  // End of the step in force and the step that follows, registered from the single copies. A
  // step that waits on a condition never ends in its first cycle, so step_done is held low in
  // the cycle after every change of step, and the flag then belongs to the voted step as well.
  // DECIDE and POSITION_LOAD last one cycle each and always end, so step_target holds the step
  // after them from the cycle before they start. DECIDE ends the turn when no point of a first
  // sweep was clean. The last point of a sweep ends in the cycle before DECIDE, so its own result
  // is taken without point_end. After the probes never_clean is low.
  always_ff @(posedge clk) begin
    // Each condition is raised in its own step only, so no step decode is needed here.
    step_done <= !rst && !step_done && !step_change
                 && (take_turn_ahead || settled || (step_now == MEASURE && measure_exit)
                     || sweep_closing_ahead || lock_closing_ahead || check_done || trial_failed
                     || finish_done);

    // A lock check ends on a strobe, so the verdict is taken from the strobe's own flags.
    step_target <= step_now;
    case (step_now)
      SCAN: step_target <= LOAD;
      SETTLE: step_target <= MEASURE;
      MEASURE: step_target <= !centring_now ? EVALUATE : sweep_ends ? DECIDE : SETTLE;
      EVALUATE: step_target <= UPDATE;
      UPDATE: step_target <= sweep_ends ? DECIDE : SETTLE;
      DECIDE: step_target <= shift_wanted ? LOAD : refine_wanted ? SETTLE : POSITION_SETTLE;
      POSITION_SETTLE: step_target <= !last_pair ? LOAD : centring_now ? CHECK : RELOAD;
      RELOAD, ADVANCE: step_target <= CHECK;
      CHECK:
        step_target <= (settled_frame && !write_offsets && hold_over && good && good_run_full)
                       ? (centring_now ? FINISH : LOAD) : check_full ? FINISH : ADVANCE;
      FINISH: step_target <= SCAN;
      default: ;
    endcase
    if (step_done && step_target == DECIDE)
      step_target <= (never_clean && !point_clean && !shifting_now) ? FINISH : POSITION_LOAD;

    trial_passed <= trial_passed_ahead && !step_done && !step_change;
    pair_advance <= !rst && step_now == POSITION_SETTLE && settled && !last_pair
                    && !step_done && !step_change;
    position_load <= !rst && step_now == DECIDE && step_target == POSITION_LOAD && !step_change;
    decide <= !rst && step_done && step_target == DECIDE && !step_change;
    // end of a sweep point: the last cycle of an update pass, or the last frame while centring
    point_end <= !rst && !step_done && !step_change
                 && ((step_now == UPDATE && sweep_closing_ahead)
                     || (step_now == MEASURE && centring_now && !refining_now
                         && measured_frames == measure_target));
    probe_end <= !rst && step_now == MEASURE && measured_frames == measure_target && refining_now
                 && !step_done && !step_change;
  end

  // A retrain request of the link in turn starts its turn again, and a link that no longer
  // wants training (disabled) ends it. The first cycle of a turn is left out, because the
  // selected link's flags follow a cycle later.
  // turn_running and step_held are kept as nets, so that the step decode stays one LUT behind
  // the votes and the retrain and disable override one LUT in front of the copies.
  (* keep *) logic turn_running;
  logic turn_restart;

  assign turn_running = step != SCAN && step != FINISH && step != LOAD;
  assign turn_restart = turn_running && selected_restart;
  assign step_change = step_now != SCAN && step_now != FINISH && step_now != LOAD
                       && (selected_restart || selected_stop);

  (* keep *) step_t step_held;

  // next step
  always_comb
    if (step_done)
      step_held = step_target;
    else
      case (step)
        LOAD: step_held = SETTLE;
        DECIDE, POSITION_LOAD: step_held = step_target;
        SCAN, SETTLE, MEASURE, EVALUATE, UPDATE, POSITION_SETTLE, RELOAD, CHECK, ADVANCE, FINISH:
          step_held = step;
        default: step_held = FINISH;
      endcase

  assign step_next = turn_restart ? LOAD : (turn_running && selected_stop) ? FINISH : step_held;

  // The flags below are raised in their own step only (take_turn in SCAN, trial_passed in CHECK,
  // pair_advance in POSITION_SETTLE, position_load in POSITION_LOAD, pointer_move in SCAN or
  // FINISH), so the next values of the link, pair, pointer and flags need no step decode.
  always_comb begin
    link_next = link;
    timing_first_next = timing_first || timing_rise;
    if (take_turn) begin
      if (take_timing) begin
        link_next = INDEX_BITS'(TIMING_INDEX);
        timing_first_next = 1'b0;
      end else
        link_next = pointer;
    end

    pointer_next = pointer_move ? following(pointer) : pointer;

    pair_next = pair;
    if (take_turn || trial_passed || turn_restart)
      pair_next = '0;
    else if (pair_advance)
      pair_next = pair + 2'd1;

    centring_next = centring;
    if (take_turn || turn_restart)
      centring_next = 1'b0;
    else if (trial_passed)
      centring_next = 1'b1;

    shifting_next = shifting;
    refining_next = refining;
    if (take_turn || turn_restart) begin
      shifting_next = 1'b0;
      refining_next = 1'b0;
    end else if (position_load) begin
      shifting_next = position_shift;
      refining_next = position_refine;
    end
  end

  // The select comes from the voted state, so that an upset in a single copy can never send a
  // command to a link that is not in turn.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS; i++)
      select[i] <= !rst && step != SCAN && link == INDEX_BITS'(i);
    for (int k = 0; k < 3; k++)
      pair_select[k] <= pair_now == 2'(k);
    delay_load <= !rst && loading;
    delay_move <= !rst && moving;
    offset_write <= !rst && write_offsets;
    offsets <= lowest;
    checking <= !rst && (step_now == CHECK || step_now == ADVANCE);
    lock <= !rst && lock_now;
  end

endmodule
