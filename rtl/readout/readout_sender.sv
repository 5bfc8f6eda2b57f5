// Readout event stream, one 52-bit block per frame.
// The sender fetches one block ahead of the block it sends: in every frame it
// asks for the next block's buffer words on steps 9 to 2 after the output
// phase, collects them on steps 5 to 8 and sets them aside on step 9. On step
// 8 it forms the block fetched in the frame before, with parts whose tag does
// not match the record's frame sent as zeros.
module readout_sender
  import ztrig_pkg::*;
  import readout_pkg::*;
#(
  parameter int OUTPUT_PHASE = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic [3:0]              frame_phase,

  input  logic [4:0]              copy_pointer,
  output logic                    send_done,
  input  logic [5:0]              skipped_since_header,
  output logic                    header_sent,

  output logic                    buffer_read,
  output logic [3:0]              buffer_bank,
  output logic [9:0]              buffer_address,
  output logic                    buffer_quiet,
  input  bank_check_t             buffer_returned,

  output logic                    readout_valid,
  output logic [READOUT_BODY-1:0] readout_body
);

  localparam int LAST_BLOCK = RECORD_BLOCKS - 1;
  localparam int FIRST_RESULT_BLOCK = 1 + LINK_BLOCKS;
  localparam int FIRST_DECISION_BLOCK = FIRST_RESULT_BLOCK + RESULT_BLOCKS;

  // The block count below multiplies by 28 as 32 - 4.
  if (RECORD_BLOCKS != 28) begin : g_record_check
    $error("readout_sender: record of %0d blocks", RECORD_BLOCKS);
  end

  // Step in the frame, counted from the output phase, and the read index
  // of the next cycle. The frame phase is registered here before it is
  // decoded, so that synthesis cannot share the decode with the core frame
  // counter, which sits on the other side of the die. The table adds the
  // cycle of that register.
  function automatic logic [15:0][3:0] step_table();
    logic [15:0][3:0] steps;
    for (int phase = 0; phase < 16; phase++)
      steps[phase] = 4'((phase + 2 * CYCLES_PER_FRAME + 2 - OUTPUT_PHASE) % CYCLES_PER_FRAME);
    return steps;
  endfunction

  localparam logic [15:0][3:0] STEP_TABLE = step_table();

  logic [3:0] phase_in;
  logic [3:0] step;
  logic [3:0] read_index;
  logic [3:0] next_step;

  assign next_step = STEP_TABLE[phase_in];

  always_ff @(posedge core_clk) begin
    phase_in <= frame_phase;
    step <= next_step;
    read_index <= next_step == 4'd9 ? 4'd0 : next_step + 4'd1;
  end

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_RECORD,
    SEND_TRAILER
  } mode_t;

  typedef struct packed {
    mode_t      mode;
    logic [2:0] record;
    logic [4:0] block;
  } position_t;

  // The fetch side owns the event sequence and its window, and the send side
  // follows one frame behind with what the blocks themselves need.
  typedef struct packed {
    position_t   fetch;
    logic [4:0]  fetch_pointer;
    logic [1:0]  fetch_before;
    logic [1:0]  fetch_after;
    logic        fetch_miss;
    position_t   send;
    logic [1:0]  frames_before;
    logic [19:0] frame;
    logic [2:0]  present;
    logic        uncorrectable;
    logic [7:0]  event_number;
    logic        loaded;
  } state_t;

  state_t state;
  state_t state_next;

  // buffer word read at each step of a record block, by {block, step}
  typedef struct packed {
    logic      valid;
    location_t location;
  } read_entry_t;

  function automatic read_entry_t [127:0] read_table();
    read_entry_t [127:0] entries;
    int word;
    entries = '0;
    for (int block = 0; block < RECORD_BLOCKS; block++) begin
      for (int index = 0; index < 4; index++) begin
        word = 4 * (block - 1) + index;
        if (block == 0) begin
          entries[4 * block + index].valid = index < 3;
          entries[4 * block + index].location.bank =
            index == 0 ? 4'd0 : index == 1 ? 4'(RESULT_BANK) : 4'(DECISION_BANK);
        end else if (block < FIRST_RESULT_BLOCK) begin
          entries[4 * block + index] = '{valid: 1'b1, location: link_location(word)};
        end else if (block < FIRST_DECISION_BLOCK) begin
          entries[4 * block + index] = '{valid: 1'b1,
                                         location: result_location(word - 4 * LINK_BLOCKS)};
        end else begin
          word = word - 4 * (LINK_BLOCKS + RESULT_BLOCKS);
          entries[4 * block + index] = '{valid: word < DECISION_WORDS,
                                         location: decision_location(word)};
        end
      end
    end
    return entries;
  endfunction

  localparam read_entry_t [127:0] READ_TABLE = read_table();

  // fetch reads
  logic        read_wanted;
  location_t   read_location;
  logic [2:0]  read_record;
  read_entry_t read_entry;

  always_comb begin
    read_entry = READ_TABLE[{state.fetch.block, read_index[1:0]}];
    read_wanted = 1'b0;
    read_location = read_entry.location;
    read_record = state.fetch.record;
    case (state.fetch.mode)
      SEND_HEADER: begin
        read_wanted = read_index < 4'd3;
        read_location = '{bank: read_index == '0 ? 4'd2 : read_index - 4'd1, slot: 3'd0};
        read_record = DESCRIPTOR_RECORD;
      end
      SEND_RECORD: read_wanted = read_index < 4'd4 && read_entry.valid;
      default: ;
    endcase
  end

  // Reads asked for on steps 9 to 2 reach the banks on steps 0 to 3. The
  // sweep's commands land a cycle after its decision, so it may decide on
  // steps 3 to 8.
  always_ff @(posedge core_clk)
    buffer_quiet <= step >= 4'd2 && step <= 4'd7;

  assign buffer_read = read_wanted;
  assign buffer_bank = read_location.bank;
  assign buffer_address = {state.fetch_pointer[3:0], read_record, read_location.slot};

  // Data bits and syndrome of the bank read, registered by the buffer,
  // corrected into the words of steps 5 to 8 and set aside on step 9. The
  // check bits are not needed past the syndrome.
  logic [3:0][11:0] words;
  logic [3:0]       word_uncorrectable;
  logic [3:0][11:0] staged;
  logic [3:0]       staged_uncorrectable;

  always_ff @(posedge core_clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    bank_read_t picked;
    /* verilator lint_on UNUSEDSIGNAL */
    picked = corrected_read('{word: {6'd0, buffer_returned.word[11:0]},
                              syndrome: buffer_returned.syndrome});
    if (step >= 4'd5 && step <= 4'd8) begin
      words[2'(step - 4'd5)] <= picked.word[11:0];
      word_uncorrectable[2'(step - 4'd5)] <= picked.uncorrectable;
    end
    if (step == 4'd9) begin
      staged <= words;
      staged_uncorrectable <= word_uncorrectable;
    end
  end

  // The descriptor words of a header fetch decide the next fetch on step 8
  // and are set aside with the others on step 9. The word with the spare bits
  // is read first, so that its check is registered before step 8.
  descriptor_t fetched;
  logic        spare_bad;
  logic        fetched_miss;
  logic        fetched_bad;
  logic [19:0] descriptor_frame;
  logic        descriptor_bad;

  assign fetched = {words[1], words[2], words[0]};

  always_ff @(posedge core_clk)
    spare_bad <= word_uncorrectable[0] || fetched.spare != '0;

  assign fetched_bad = spare_bad || word_uncorrectable[1] || word_uncorrectable[2];
  assign fetched_miss = fetched.miss || fetched_bad;

  always_ff @(posedge core_clk) begin
    if (step == 4'd9) begin
      descriptor_frame <= fetched.frame;
      descriptor_bad <= fetched_bad;
    end
  end

  // frame of the record being sent and the other fields of its blocks, all
  // settled long before step 8
  logic [19:0] record_frame;
  logic [2:0]  present;
  logic [2:0]  window_frames;
  logic [7:0]  blocks_following;

  assign window_frames = 3'(state.fetch_before) + 3'(state.fetch_after) + 3'd1;

  always_ff @(posedge core_clk) begin
    record_frame <= state.frame - 20'(state.frames_before) + 20'(state.send.record);
    for (int part = 0; part < 3; part++)
      present[2 - part] <= staged[part][11] && staged[part][10:0] == record_frame[19:9]
                           && !staged_uncorrectable[part];
    blocks_following <= state.fetch_miss ? 8'd1
                      : {window_frames, 5'd0} - {3'd0, window_frames, 2'd0} + 8'd1;
  end

  // kind and valid words of a data block
  logic [3:0] word_valid;
  logic [3:0] data_kind;

  always_ff @(posedge core_clk) begin
    logic part_present;
    if (int'(state.send.block) < FIRST_RESULT_BLOCK) begin
      data_kind <= KIND_LINK;
      part_present = state.present[2];
    end else if (int'(state.send.block) < FIRST_DECISION_BLOCK) begin
      data_kind <= KIND_RESULT;
      part_present = state.present[1];
    end else begin
      data_kind <= KIND_DECISION;
      part_present = state.present[0];
    end
    for (int index = 0; index < 4; index++)
      word_valid[index] <= part_present && READ_TABLE[{state.send.block, 2'(index)}].valid;
  end

  // The copy pointer is taken into a triplicated register of its own, a
  // cycle late, so that the sender decides on local state.
  logic [4:0] copied;

  tmr_load_register #(
    .WIDTH(5)
  ) u_copied (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(copy_pointer),
    .voted(copied)
  );

  // next fetch position and block assembly on step 8
  logic [READOUT_BODY-1:0] block;

  always_comb begin
    state_next = state;

    case (state.fetch.mode)
      SEND_IDLE: begin
        if (state.fetch_pointer != copied)
          state_next.fetch.mode = SEND_HEADER;
      end
      SEND_HEADER: begin
        state_next.fetch_before = fetched.frames_before;
        state_next.fetch_after = fetched.frames_after;
        state_next.fetch_miss = fetched_miss;
        state_next.fetch = '{mode: fetched_miss ? SEND_TRAILER : SEND_RECORD,
                             record: 3'd0, block: 5'd0};
      end
      SEND_RECORD: begin
        state_next.fetch.block = state.fetch.block + 1'b1;
        if (int'(state.fetch.block) == LAST_BLOCK) begin
          state_next.fetch.block = '0;
          state_next.fetch.record = state.fetch.record + 1'b1;
          if (state.fetch.record == 3'(state.fetch_before) + 3'(state.fetch_after))
            state_next.fetch.mode = SEND_TRAILER;
        end
      end
      default: begin
        state_next.fetch_pointer = state.fetch_pointer + 1'b1;
        state_next.fetch.mode = state.fetch_pointer + 5'd1 != copied ? SEND_HEADER
                                                                           : SEND_IDLE;
      end
    endcase

    state_next.send = state.fetch;
    state_next.loaded = state.send.mode != SEND_IDLE;
    block = '0;
    case (state.send.mode)
      SEND_IDLE: ;
      SEND_HEADER: begin
        block = {KIND_HEADER, descriptor_frame, state.fetch_before, state.fetch_after,
                 state.fetch_miss, 1'b0, state.event_number, 6'd0, blocks_following};
        state_next.frames_before = state.fetch_before;
        state_next.frame = descriptor_frame;
        state_next.uncorrectable = descriptor_bad;
      end
      SEND_RECORD: begin
        if (state.send.block == '0) begin
          block = {KIND_FRAME, record_frame, present, state.send.record, 22'd0};
          state_next.present = present;
          state_next.uncorrectable = state.uncorrectable || |staged_uncorrectable[2:0];
        end else begin
          block[51:48] = data_kind;
          for (int index = 0; index < 4; index++)
            if (word_valid[index])
              block[47 - 12 * index -: 12] = staged[index];
          state_next.uncorrectable = state.uncorrectable
                                     || |(staged_uncorrectable & word_valid);
        end
      end
      default: begin
        block = {KIND_TRAILER, state.frame, state.event_number, state.uncorrectable, 19'd0};
        state_next.event_number = state.event_number + 1'b1;
      end
    endcase
  end

  // The hand-over pulses for the queue are registered from step 7, on which
  // the send position is already that of step 8.
  logic [1:0] pulses;

  tmr_load_register #(
    .WIDTH(2)
  ) u_pulses (
    .clk(core_clk),
    .rst(core_rst),
    .write_data({step == 4'd7 && state.send.mode == SEND_TRAILER,
                 step == 4'd7 && state.send.mode == SEND_HEADER}),
    .voted(pulses)
  );

  assign {send_done, header_sent} = pulses;

  tmr_load_register #(
    .WIDTH($bits(state_t))
  ) u_state (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(step == 4'd8 ? state_next : state),
    .voted(state)
  );

  // The block is formed a cycle early and only the skipped fields of a
  // header are taken on step 8, because a skip may be counted until then.
  logic [READOUT_BODY-1:0] block_held;

  always_ff @(posedge core_clk) begin
    block_held <= block;
    if (step == 4'd8) begin
      readout_body <= block_held;
      if (state.send.mode == SEND_HEADER) begin
        readout_body[22] <= skipped_since_header != '0;
        readout_body[13:8] <= skipped_since_header;
      end
    end
  end

  always_ff @(posedge core_clk)
    readout_valid <= !core_rst && step == 4'd9 && state.loaded;

endmodule
