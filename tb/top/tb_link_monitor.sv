// Bit-level receiver for a two-pair output link
module tb_link_monitor (
  input logic [1:0] line
);
  import ztrig_tb_pkg::*;

  received_t queue[$];
  int alignment_losses = 0;
  bit locked = 0;
  // Also hand over the first of the two blocks that a new lock is found on, so that no valid
  // block is missed after a cut one.
  bit keep_first = 0;

  localparam int MAX_SKEW = 16;
  localparam int DEPTH = 128;

  bit [DEPTH-1:0] history [2];
  longint bit_start [DEPTH];
  longint count = 0;
  int lock_phase;
  int skew;

  // bit clock recovery
  longint last_edge = -1;

  // Edge events on each pair, because Verilator takes always @(line) for combinational logic
  // and never records the time of a change.
  always @(posedge line[0] or negedge line[0] or posedge line[1] or negedge line[1])
    last_edge = longint'($time);

  function automatic bit header_ok(bit [1:0] header);
    return header == 2'b10 || header == 2'b01;
  endfunction

  function automatic bit [119:0] blocks_at(int end0, int end1);
    bit [119:0] blocks = '0;
    blocks = put_block(blocks, 0, history[0][end0 +: 40]);
    blocks = put_block(blocks, 1, history[1][end1 +: 40]);
    return blocks;
  endfunction

  function automatic void emit(int end0, int end1, bit resync);
    received_t item;
    item.blocks = blocks_at(end0, end1);
    item.status = zt_decode_link(item.blocks, 2, item.frame, item.body);
    item.start_ps = bit_start[int'((count - 1 - end0 - 39) % DEPTH)];
    item.resync = resync;
    item.skew = skew;
    queue.push_back(item);
    if ((item.status & (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) !=
        (DECODE_HEADERS_VALID | DECODE_CRC_GOOD)) begin
      locked = 0;
      alignment_losses++;
    end
  endfunction

  // Lock needs two consecutive blocks with valid headers and CRC on both pairs, because
  // a single block gives a false lock about once in a thousand hunts.
  function automatic void hunt();
    int end0, end1, frame;
    bit [89:0] body;
    if (count < 2 * 40 + 2 * MAX_SKEW)
      return;
    for (int d = -MAX_SKEW; d <= MAX_SKEW; d++) begin
      end0 = d > 0 ? d : 0;
      end1 = end0 - d;
      if (!header_ok(history[0][end0+38 +: 2]) || !header_ok(history[1][end1+38 +: 2]) ||
          !header_ok(history[0][end0+78 +: 2]) || !header_ok(history[1][end1+78 +: 2]))
        continue;
      if ((zt_decode_link(blocks_at(end0 + 40, end1 + 40), 2, frame, body) & DECODE_CRC_GOOD) == 0)
        continue;
      if ((zt_decode_link(blocks_at(end0, end1), 2, frame, body) & DECODE_CRC_GOOD) == 0)
        continue;
      locked = 1;
      skew = d;
      lock_phase = int'(count % 40);
      if (keep_first) begin
        emit(end0 + 40, end1 + 40, 1);
        emit(end0, end1, 0);
      end else
        emit(end0, end1, 1);
      return;
    end
  endfunction

  function automatic void take_bit(bit [1:0] value, longint start);
    bit_start[int'(count % DEPTH)] = start;
    history[0] = {history[0][DEPTH-2:0], value[0]};
    history[1] = {history[1][DEPTH-2:0], value[1]};
    count++;
    if (!locked)
      hunt();
    else if (int'(count % 40) == lock_phase)
      emit(skew > 0 ? skew : 0, skew > 0 ? 0 : -skew, 0);
  endfunction

  // Sample in the middle of each bit and move the bit boundary to the last edge seen, so
  // slow wander and the jump at a transmit clock switch are followed.
  initial begin
    longint boundary;
    @(line);
    boundary = longint'($time);
    forever begin
      #(boundary + BIT_PS / 2 - longint'($time));
      if (last_edge > boundary - BIT_PS / 2)
        boundary = last_edge;
      take_bit(line, boundary);
      boundary += BIT_PS;
    end
  end

endmodule
