// One receive pair in running order: its triplicated DELAYF tap and block offset, and the block
// data, header and CRC term taken from the aligned word stream. The training engine drives the
// tap and writes the offset through the registered commands of the link.
module link_pair_monitor #(
  parameter int TRAILING_BITS = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  word,
  input  logic [3:0]  phase,

  input  logic        delay_load,
  input  logic        delay_step,
  input  logic        offset_write,
  input  logic [5:0]  offset_value,

  output logic        delay_loadn,
  output logic        delay_move,
  output logic [6:0]  tap,
  output logic [5:0]  offset,

  output logic        block_end,
  output logic [37:0] data,
  output logic [1:0]  header,
  output logic [15:0] checksum,
  output logic        settled,
  output logic [5:0]  block_offset
);

  // DELAYF control straight from the command registers, so the tap copies count exactly the
  // moves that the DELAYF sees
  assign delay_loadn = !delay_load;
  assign delay_move = delay_step;

  // The carries of the next move are registered from the voted tap. Moves come at most every
  // second cycle, so they always see the tap of the move before, and the carry chain stays out
  // of the copies' next-state logic. An upset in them can miscount one move of the copies,
  // which the next load clears, while the DELAYF itself moves right.
  logic [6:0] carry;

  always_ff @(posedge clk)
    for (int i = 0; i < 7; i++)
      carry[i] <= &(tap | ~(7'h7f >> (7 - i)));

  tmr_toggle_register #(.WIDTH(7)) tap_copies (
    .clk,
    .rst(rst || delay_load),
    .toggle(delay_step ? carry : 7'd0),
    .voted(tap)
  );

  tmr_toggle_register #(.WIDTH(6)) offset_copies (
    .clk,
    .rst,
    .toggle(offset_write ? offset_value ^ offset : 6'd0),
    .voted(offset)
  );

  // Single copies of the slip and the block's word phase for the data path, a cycle behind the
  // voted offset, which keeps the vote out of the CRC path. The offset only changes during the
  // lock check, and an upset in a copy lasts a cycle.
  logic [1:0] slip;
  logic [3:0] end_phase;

  always_ff @(posedge clk) begin
    slip <= offset[1:0];
    end_phase <= offset[5:2];
  end

  assign block_offset = {end_phase, slip};

  // A written offset reaches slip and end_phase two cycles later. The block that starts at the
  // first block end after that is the first one collected whole under the new offset, so the
  // data are settled from the second block end on.
  logic write_seen;
  logic [1:0] restarts;

  always_ff @(posedge clk) begin
    write_seen <= offset_write;
    if (rst || offset_write || write_seen)
      restarts <= '0;
    else if (block_end && !restarts[1])
      restarts <= restarts + 2'd1;
  end

  assign settled = restarts[1];

  // word stream
  logic [3:0] word_q;
  logic [3:0] word_previous;
  logic [7:1] window;
  logic [3:0] aligned;

  always_ff @(posedge clk) begin
    word_q <= word;
    word_previous <= word_q;
  end

  assign window = {word_previous, word_q[3:1]};

  always_comb
    case (slip)
      2'd0: aligned = window[7:4];
      2'd1: aligned = window[6:3];
      2'd2: aligned = window[5:2];
      default: aligned = window[4:1];
    endcase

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
  logic [15:0] checksum_loaded;
  logic [3:0] crc_input;
  logic [15:0] crc_state;
  logic [15:0] crc_next;
  logic [35:0] collected;

  assign crc_input = first_word ? aligned & 4'b0011 : aligned;

  // The first word of a block drops the running state inside the XOR network. A clear of the
  // register at the block end would give each pair a set/reset net of its own, and beside the
  // crowded left edge no nearby tile had room for one, so the register was placed 40 columns
  // from its logic.
  always_comb begin
    crc_next = first_word ? 16'd0 : crc_zeros(crc_state, 4);
    for (int i = 0; i < 4; i++)
      if (crc_input[i])
        crc_next ^= INJECTION[i];
  end

  assign block_end = phase == end_phase;

  always_ff @(posedge clk) begin
    collected <= {collected[31:0], aligned};
    crc_state <= crc_next;
    first_word <= block_end;
    if (block_end) begin
      data <= {collected[33:0], aligned};
      header <= collected[35:34];
      checksum_loaded <= crc_next;
    end
  end

  // The CRC term is handed to the monitor a cycle after the block end, so the loaded register
  // stays beside the pair's CRC logic and the route to the monitor gets a cycle of its own. The
  // monitor first reads the term two cycles after the last pair's block end.
  always_ff @(posedge clk)
    checksum <= checksum_loaded;

endmodule
