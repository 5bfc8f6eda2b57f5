// Block builders of the decision and readout links on sclk_tx. A decision entry from the ring is a
// finished link word and goes out from the cycle it arrives in, which is phase 0 of the builder's
// own frame count, delayed by its 0 to 3 bit shift. An entry at any other phase moves the count.
// Without a fresh entry the decision link sends a no-trigger block, built here a cycle ahead from
// the frame count. It has reference_lost set while the reference is not good and every
// link_unusable bit set otherwise.
// Readout bodies wait in a four-entry queue and leave one a frame on the readout link's own framing.
module link_tx_builder
  import ztrig_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reference_good,
  input  logic        entry_toggle,
  input  logic [75:0] entry_word,
  input  logic [1:0]  entry_shift,
  input  logic        readout_toggle,
  input  logic [51:0] readout_body,
  output logic [3:0]  decision_word [2],
  output logic [3:0]  readout_word [2]
);

  logic reference_synced;

  // The synchronizer ignores the domain reset, so that a soft reset of sclk_tx with the
  // reference present never sends a reference-lost block.
  link_sync reference_sync (
    .clk,
    .rst(1'b0),
    .in(reference_good),
    .out(reference_synced)
  );

  // After a reset the ring may still show toggles from before it, so they are adopted for
  // four cycles without taking an entry. A body sent before the reset is then not sent again.
  logic [2:0] settle;
  logic settled;

  always_ff @(posedge clk)
    if (rst)
      settle <= '0;
    else if (!settled)
      settle <= settle + 3'd1;

  assign settled = settle == 3'd4;

  // Own frame count, phase 0 where an entry arrives. An entry at another phase or with another
  // frame moves the count a cycle later, to keep the compare out of the count's load path, and
  // the stale phase 0 of that cycle is ignored.
  logic [3:0] phase;
  logic [7:0] frame;
  logic toggle_seen;
  logic arrival;
  logic start;
  logic forward;
  logic moving;
  logic [7:0] moving_frame;

  assign arrival = settled && entry_toggle != toggle_seen;
  assign start = arrival || (phase == 4'd0 && !moving);
  assign forward = arrival && reference_synced;

  always_ff @(posedge clk) begin
    toggle_seen <= entry_toggle;
    moving <= !rst && arrival && (phase != 4'd0 || frame != entry_word[75:68]);
    moving_frame <= entry_word[75:68];
  end

  tmr_frame_counter #(.FRAME_BITS(8)) count (
    .clk,
    .rst,
    .load(moving),
    .load_phase(4'd2),
    .load_frame(moving_frame),
    .phase,
    .frame
  );

  // no-trigger block of the frame that starts at the next phase 0
  decision_t empty_body;
  logic [75:0] empty_word;
  logic [7:0] frame_after;

  always_comb begin
    empty_body = '0;
    empty_body.reference_lost = !reference_synced;
    empty_body.link_unusable = {ALL_LINKS{reference_synced}};
  end

  always_ff @(posedge clk) begin
    frame_after <= frame + 8'd1;
    if (rst)
      empty_word <= tx_link_word(8'd0, empty_body);
    else if (phase == 4'd9)
      empty_word <= tx_link_word(frame_after, empty_body);
  end

  // The first word of a block comes straight from the chosen link word, and the rest of the block
  // waits in a shift register, so no word is selected by phase.
  logic [75:0] chosen;
  logic [39:0] block [2];
  logic [39:0] rest [2];
  logic [3:0] raw [2];
  logic [3:0] previous [2];
  logic [7:0] window [2];
  logic [1:0] shift_held;
  logic [1:0] shift;

  assign chosen = forward ? entry_word : empty_word;
  assign shift = arrival ? entry_shift : shift_held;

  always_comb
    for (int k = 0; k < 2; k++) begin
      block[k] = {HEADER_DATA, chosen[75-38*k -: 38]};
      raw[k] = start ? block[k][39:36] : rest[k][39:36];
      window[k] = {previous[k], raw[k]};
    end

  // the shift delays the stream by whole bits
  always_ff @(posedge clk) begin
    shift_held <= rst ? 2'd0 : shift;
    for (int k = 0; k < 2; k++) begin
      rest[k] <= start ? {block[k][35:0], 4'd0} : {rest[k][35:0], 4'd0};
      previous[k] <= raw[k];
      decision_word[k] <= window[k][{1'b0, shift} +: 4];
    end
  end

  // The readout link keeps a frame count of its own that never loads, so that a move of the
  // decision framing cannot cut a readout block. Its frame field counts the readout blocks.
  logic [3:0] readout_phase;
  logic [7:0] readout_frame;

  tmr_frame_counter #(.FRAME_BITS(8)) readout_count (
    .clk,
    .rst,
    .load(1'b0),
    .load_phase(4'd0),
    .load_frame(8'd0),
    .phase(readout_phase),
    .frame(readout_frame)
  );

  // readout queue
  logic readout_seen;
  logic readout_arrival;
  // packed, so that synthesis keeps it in flip-flops and not in distributed RAM
  logic [3:0][51:0] queue;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic queue_take;
  logic queue_push;
  logic queue_ready;
  logic [3:0] queue_slot;
  logic [2:0] write_next;
  logic [2:0] read_next;
  logic [2:0] settle_next;
  logic ready_next;
  logic readout_data;
  logic [7:0] readout_content_frame;
  logic [51:0] readout_content;

  // Phases 7 and 8 of the readout count are decoded a cycle ahead, which holds only because this
  // count never loads. The voted decode into the take was the worst sclk_tx path of a full run.
  logic at_seven;
  logic at_eight;

  always_ff @(posedge clk) begin
    at_seven <= !rst && readout_phase == 4'd6;
    at_eight <= !rst && readout_phase == 4'd7;
  end

  assign readout_arrival = readout_toggle != readout_seen;
  assign queue_take = at_eight && queue_write != queue_read;
  assign queue_push = readout_arrival && queue_ready;

  // Whether the queue can take a body (settled, and not full unless one leaves) is decided a cycle
  // ahead from the next pointers, and the write slot is held one-hot, so a queue word's enable is
  // an AND of flip-flops and no longer passes through the voted phase. Phase 7 stands for a take
  // in the next cycle.
  always_comb begin
    write_next = queue_write + 3'(queue_push);
    read_next = queue_read + 3'(queue_take);
    settle_next = settled ? settle : settle + 3'd1;
    ready_next = settle_next == 3'd4 && (write_next - read_next != 3'd4
                                         || (at_seven && write_next != read_next));
  end

  always_ff @(posedge clk) begin
    readout_seen <= readout_toggle;
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_ready <= 1'b0;
      queue_slot <= 4'b0001;
    end else begin
      queue_write <= write_next;
      queue_read <= read_next;
      queue_ready <= ready_next;
      queue_slot <= 4'b0001 << write_next[1:0];
    end
  end

  // A body that arrives in a reset cycle can still be written to a word. The word stays unread,
  // because the reset empties the queue.
  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (queue_push && queue_slot[i])
        queue[i] <= readout_body;

  always_ff @(posedge clk)
    if (readout_phase == 4'd8) begin
      readout_data <= queue_take;
      readout_content_frame <= readout_frame;
      readout_content <= queue_take ? queue[queue_read[1:0]] : '0;
    end

  logic [75:0] readout_link;
  logic [39:0] readout_block [2];
  logic [3:0] readout_raw [2];

  assign readout_link = tx_link_word(readout_content_frame, readout_content);

  always_ff @(posedge clk)
    if (readout_phase == 4'd9)
      for (int k = 0; k < 2; k++)
        readout_block[k] <= {readout_data ? HEADER_DATA : HEADER_IDLE, readout_link[75-38*k -: 38]};

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      readout_raw[k] <= readout_block[k][39 - 4 * readout_phase -: 4];
      readout_word[k] <= readout_raw[k];
    end

endmodule
