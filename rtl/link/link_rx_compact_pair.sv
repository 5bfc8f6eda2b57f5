// One pair of the compact receiver. All offset masks are 40-bit rings that turn by one nibble a
// cycle in step with the frame phase, so only the nibble at the head has logic. At phase p the
// head holds offsets 4g to 4g+3 with g = p - 1 (mod 10). Block data and a CRC term are collected
// from the aligned word stream and handed over when the pair's block ends.
module link_rx_compact_pair #(
  parameter bit FRAME_FIELD = 1'b0,
  parameter int TRAILING_BITS = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  word,
  input  logic [3:0]  phase,
  input  logic [3:0]  group,
  input  logic [5:0]  offset,

  input  logic        measure_clear,
  input  logic        measure_enable,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic        pass_evaluate,
  input  logic        pass_update,
  input  logic        pass_lowest,
  input  logic        pass_advance,
  input  logic        advance,
  input  logic        reload,
  input  logic        sweep_load,
  input  logic        decide,
  input  logic [6:0]  sweep_tap,

  output logic        clean,
  output logic [6:0]  chosen_tap,
  output logic [5:0]  lowest,
  output logic        multiple,

  output logic        block_end,
  output logic [37:0] data,
  output logic [1:0]  header,
  output logic [15:0] checksum
);

  // word stream
  logic [3:0] word_q;
  logic [3:0] word_previous;
  logic [7:0] window;
  logic [3:0] aligned;

  always_ff @(posedge clk) begin
    word_q <= word;
    word_previous <= word_q;
  end

  assign window = {word_previous, word_q};

  always_comb
    case (offset[1:0])
      2'd0: aligned = window[7:4];
      2'd1: aligned = window[6:3];
      2'd2: aligned = window[5:2];
      default: aligned = window[4:1];
    endcase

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

  assign toggle_ok = (FRAME_FIELD && measure_enable) ? frame_bit ^ earlier_bits[3:0] : 4'hf;

  logic [39:0] survivors;

  always_ff @(posedge clk)
    if (rst || measure_clear)
      survivors <= '1;
    else
      survivors <= {survivors[3:0] & (measure_enable ? header_ok : 4'hf), survivors[39:36],
                    survivors[35:32] & toggle_ok, survivors[31:4]};

  // run, best and trial masks
  logic [39:0] run_mask;
  logic [39:0] best_mask;
  logic [39:0] trial;
  logic [3:0] survivor_head;
  logic [3:0] run_head;
  logic [3:0] best_head;
  logic [3:0] trial_head;
  logic [3:0] trial_lowest;
  logic [3:0] lost_next;
  logic [3:0] run_below_next;
  logic [3:0] bottom;
  logic [3:0] held;
  logic [3:0] moved;
  logic [1:0] up;
  logic [1:0] down;
  logic [2:0] vote;
  logic found;
  logic found_before;
  logic any_clean;
  logic any_common;
  logic [5:0] balance;

  assign survivor_head = survivors[3:0];
  assign run_head = run_mask[3:0];
  assign best_head = best_mask[3:0];
  assign trial_head = trial[3:0];
  assign trial_lowest = trial_head & (~trial_head + 4'd1);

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
  logic [7:0] run_length;
  logic [7:0] best_length;
  logic [6:0] run_start;
  logic [6:0] best_end;
  logic continues;
  logic extend;
  logic restart;
  logic take_run;
  logic take_new;

  // At a bit edge every offset of the run moves up by one. Idle frames also carry false headers
  // that come and go with the frame number, so the run ends only when more rows of adjacent run
  // offsets moved (lowest offset lost, the one above it surviving) than held (lowest offset
  // surviving). The upper offsets of a row survive a move anyway, so they do not vote. The
  // balance counts held minus moved rows, and its sign bit is the vote.
  assign continues = run_length != 8'd0 && any_common && !balance[5];
  assign extend = any_clean && continues;
  assign restart = any_clean && !continues;
  assign take_run = extend && run_length >= best_length;
  assign take_new = restart && best_length == 8'd0;
  assign clean = any_clean;

  logic [3:0] run_next;
  logic [3:0] best_next;
  logic [3:0] trial_next;

  always_comb begin
    run_next = run_head;
    best_next = best_head;
    trial_next = trial_head;
    if (pass_update) begin
      if (extend)
        run_next = run_head & survivor_head;
      else if (restart)
        run_next = survivor_head;
      if (take_run)
        best_next = run_head & survivor_head;
      else if (take_new)
        best_next = survivor_head;
    end
    if (pass_advance && advance)
      trial_next = reload ? best_head : trial_head & ~(found_before ? 4'd0 : trial_lowest);
  end

  always_ff @(posedge clk) begin
    run_mask <= {run_next, run_mask[39:4]};
    best_mask <= {best_next, best_mask[39:4]};
    trial <= {trial_next, trial[39:4]};
  end

  // pass flags
  function automatic logic [1:0] lowest_index(logic [2:0] nibble);
    if (nibble[0])
      return 2'd0;
    else if (nibble[1])
      return 2'd1;
    else if (nibble[2])
      return 2'd2;
    return 2'd3;
  endfunction

  assign found_before = found && !pass_first;

  always_ff @(posedge clk) begin
    if (measure_clear) begin
      any_clean <= 1'b0;
      any_common <= 1'b0;
      balance <= '0;
    end else if (pass_evaluate) begin
      any_clean <= any_clean || survivor_head != '0;
      any_common <= any_common || (survivor_head & run_head) != '0;
      balance <= balance + {{3{vote[2]}}, vote};
    end

    if (pass_lowest || pass_advance)
      found <= found_before || trial_head != '0;

    if (pass_lowest) begin
      if (!found_before && trial_head != '0)
        lowest <= {group, lowest_index(trial_head[2:0])};
      multiple <= (multiple && !pass_first) || (found_before && trial_head != '0)
                  || (trial_head & (trial_head - 4'd1)) != '0;
    end
  end

  // widest run of clean taps
  always_ff @(posedge clk)
    if (sweep_load) begin
      run_length <= '0;
      best_length <= '0;
    end else if (decide)
      chosen_tap <= 7'(({1'b0, chosen_tap} + {1'b0, best_end}) >> 1);
    else if (pass_update && pass_last) begin
      if (extend) begin
        run_length <= run_length + 8'd1;
        if (take_run) begin
          best_length <= run_length + 8'd1;
          chosen_tap <= run_start;
          best_end <= sweep_tap;
        end
      end else if (restart) begin
        run_start <= sweep_tap;
        run_length <= 8'd1;
        if (take_new) begin
          best_length <= 8'd1;
          chosen_tap <= sweep_tap;
          best_end <= sweep_tap;
        end
      end else
        run_length <= '0;
    end

  // CRC term of the block, as if the rest of the link word followed as zeros
  function automatic logic [15:0] crc_step(logic [15:0] state, logic bit_in);
    return {state[14:0], 1'b0} ^ ((state[15] ^ bit_in) ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] crc_zeros(logic [15:0] state, int steps);
    logic [15:0] result;
    result = state;
    for (int i = 0; i < steps; i++)
      result = crc_step(result, 1'b0);
    return result;
  endfunction

  typedef logic [3:0][15:0] injection_t;

  function automatic injection_t injections();
    injection_t columns;
    for (int position = 0; position < 4; position++) begin
      logic [15:0] state;
      state = '0;
      for (int i = 3; i >= 0; i--)
        state = crc_step(state, i == position);
      columns[position] = crc_zeros(state, TRAILING_BITS);
    end
    return columns;
  endfunction

  localparam injection_t INJECTION = injections();

  logic first_word;
  logic [3:0] crc_input;
  logic [15:0] crc_state;
  logic [15:0] crc_next;
  logic [35:0] collected;

  assign crc_input = first_word ? aligned & 4'b0011 : aligned;

  always_comb begin
    crc_next = crc_zeros(crc_state, 4);
    for (int i = 0; i < 4; i++)
      if (crc_input[i])
        crc_next ^= INJECTION[i];
  end

  assign block_end = phase == offset[5:2];

  always_ff @(posedge clk) begin
    collected <= {collected[31:0], aligned};
    // The register restarts from zero through its reset, which keeps the first word off the
    // XOR network.
    crc_state <= block_end ? 16'd0 : crc_next;
    first_word <= block_end;
    if (block_end) begin
      data <= {collected[33:0], aligned};
      header <= collected[35:34];
      checksum <= crc_next;
    end
  end

endmodule
