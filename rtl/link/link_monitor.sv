// Running part of one link receiver. The pairs hold their triplicated taps and offsets and
// collect their blocks, and the link combines them, checks the CRC, descrambles the body and
// keeps the lock state and the loss history. Training is left to the side's shared engine: its
// commands and the word stream it watches pass one register stage here, beside the link.
module link_monitor
  import ztrig_pkg::*;
  import link_pkg::*;
#(
  parameter int PAIRS = 3,
  localparam int WORD_BITS = 38 * PAIRS,
  localparam int BODY_BITS = WORD_BITS - 24,
  localparam int INDEX_BITS = (PAIRS > 2) ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           words [PAIRS],
  input  logic [3:0]           phase,
  input  logic                 enable,
  input  logic                 retrain,

  // engine commands, from the engine's output registers
  input  logic                 command_select,
  input  logic [2:0]           command_pair,
  input  logic                 command_load,
  input  logic                 command_move,
  input  logic                 command_write,
  input  logic [5:0]           command_offsets [3],
  input  logic                 command_check,
  input  logic                 command_lock,

  // reports to the engine, registered here
  output logic [3:0]           report_word,
  output logic                 report_strobe,
  output logic                 report_good,
  output logic                 report_settled,
  output logic                 report_request,
  output logic                 report_restart,

  output logic [PAIRS-1:0]     delay_loadn,
  output logic [PAIRS-1:0]     delay_move,
  output logic [PAIRS-1:0]     delay_direction,

  output logic                 frame_strobe,
  output logic [7:0]           frame_number,
  output logic [BODY_BITS-1:0] frame_body,
  output logic                 frame_data,
  output logic                 frame_good,
  output logic                 strobe_ahead,
  output logic                 good_ahead,
  output logic                 keep_ahead,
  output logic [7:0]           number_ahead,

  output logic                 locked,
  output logic                 header_error,
  output logic                 crc_error,
  output logic [6:0]           taps [PAIRS],
  output logic [5:0]           offsets [PAIRS],
  output logic [5:0]           end_position,
  output logic [6:0]           end_tap,
  output logic [3:0]           strobe_phase
);

  // command stage
  logic [PAIRS-1:0] load_here;
  logic [PAIRS-1:0] move_here;
  logic write_here;
  logic check_here;
  logic lock_here;
  logic [5:0] offset_values [PAIRS];
  logic [2:0] pair_here;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      load_here[k] <= !rst && command_select && command_pair[k] && command_load;
      move_here[k] <= !rst && command_select && command_pair[k] && command_move;
      offset_values[k] <= command_offsets[k];
    end
    write_here <= !rst && command_select && command_write;
    check_here <= !rst && command_select && command_check;
    lock_here <= !rst && command_select && command_lock;
    pair_here <= command_pair;
  end

  // lock state, triplicated
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [1:0] mode;
  logic [1:0] mode_next;
  logic loss;

  tmr_toggle_register #(.WIDTH(2)) mode_copies (
    .clk,
    .rst,
    .toggle(mode_next ^ mode),
    .voted(mode)
  );

  always_comb begin
    mode_next = mode;
    case (mode)
      IDLE: mode_next = WAITING;
      WAITING: if (lock_here) mode_next = LOCKED;
      LOCKED: if (frame_strobe && loss) mode_next = WAITING;
      default: mode_next = IDLE;
    endcase
    if (retrain)
      mode_next = WAITING;
    if (!enable)
      mode_next = IDLE;
  end

  // The lock flag is a register loaded from the next state, which keeps the vote out of the
  // deskew writer's slot logic behind it. A disabled link is never locked, so the writer
  // takes the flag without the enable.
  always_ff @(posedge clk)
    locked <= !rst && mode_next == LOCKED;

  // pairs
  logic [PAIRS-1:0] block_end;
  logic [37:0] data [PAIRS];
  logic [1:0] header [PAIRS];
  logic [15:0] checksum [PAIRS];
  logic [PAIRS-1:0] pair_settled;
  logic [5:0] block_offset [PAIRS];
  logic frame_settled;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    link_pair_monitor #(.TRAILING_BITS(38 * (PAIRS - 1 - k))) pair (
      .clk,
      .rst,
      .word(words[k]),
      .phase,
      .delay_load(load_here[k]),
      .delay_step(move_here[k]),
      .offset_write(write_here),
      .offset_value(offset_values[k]),
      .delay_loadn(delay_loadn[k]),
      .delay_move(delay_move[k]),
      .tap(taps[k]),
      .offset(offsets[k]),
      .block_end(block_end[k]),
      .data(data[k]),
      .header(header[k]),
      .checksum(checksum[k]),
      .settled(pair_settled[k]),
      .block_offset(block_offset[k])
    );
  end

  assign delay_direction = '0;

  // report stage
  always_ff @(posedge clk) begin
    report_word <= words[0];
    for (int k = 1; k < PAIRS; k++)
      if (pair_here[k])
        report_word <= words[k];
    report_strobe <= !rst && frame_strobe;
    report_good <= frame_good;
    report_settled <= frame_settled;
    report_request <= !rst && mode == WAITING;
    report_restart <= !rst && retrain;
  end

  // Loss over the last 16 frames. The count of bad frames is summed from two registered halves,
  // because the 15-bit count in one cycle was five LUT levels behind a long route. The history
  // moves only at a frame strobe, and the verdict is ready three cycles later, well before the
  // next strobe.
  logic [14:0] history;
  logic [3:0] bad_low;
  logic [2:0] bad_high;
  logic [3:0] bad_count;
  logic loss_if_good;
  logic loss_if_bad;

  always_ff @(posedge clk) begin
    if (mode != LOCKED)
      history <= '0;
    else if (frame_strobe)
      history <= {history[13:0], !frame_good};
    bad_low <= 4'($countones(history[7:0]));
    bad_high <= 3'($countones(history[14:8]));
    bad_count <= bad_low + 4'(bad_high);
    loss_if_good <= bad_count >= 4'd8;
    loss_if_bad <= bad_count >= 4'd7;
  end

  assign loss = frame_good ? loss_if_good : loss_if_bad;

  // Last pair and arrival of the link's last bit. The pairs are visited one a cycle, because
  // the offsets only move during training and the status may follow a few cycles later. Pair 0's
  // offset is taken from its slip and block phase registers, which keeps synthesis from merging
  // those with a register of the visits far from the pair's data path. Each pair keeps its lead
  // over pair 0 from its last visit, and the last pair is the first of the largest leads under
  // 20 bits, as a scan from pair 0 finds it. The pairwise compares are registered before the
  // choice, so no compare feeds back into its own load, and the choice is registered once more
  // before it selects the combine.
  logic [INDEX_BITS-1:0] visit;
  logic [INDEX_BITS-1:0] visit_offset_index;
  logic [INDEX_BITS-1:0] visit_ahead_index;
  logic [INDEX_BITS-1:0] last_found;
  logic [INDEX_BITS-1:0] last_index;
  logic [5:0] visit_offset;
  logic [5:0] base_offset;
  logic [5:0] visit_ahead;
  logic [5:0] last_offset;
  logic [PAIRS-1:0][5:0] pair_ahead;
  logic [PAIRS-1:0][PAIRS-1:0] ends_after;

  always_ff @(posedge clk) begin
    visit <= (visit == INDEX_BITS'(PAIRS - 1)) ? '0 : visit + 1'b1;
    visit_offset <= offsets[visit];
    base_offset <= block_offset[0];
    visit_offset_index <= visit;
    visit_ahead <= modulo_40_difference(visit_offset, base_offset);
    visit_ahead_index <= visit_offset_index;
    for (int k = 0; k < PAIRS; k++)
      if (visit_ahead_index == INDEX_BITS'(k))
        pair_ahead[k] <= visit_ahead;
  end

  // 20 bits or more after pair 0 means the pair ends before it
  always_ff @(posedge clk)
    for (int later = 0; later < PAIRS; later++)
      for (int earlier = 0; earlier < PAIRS; earlier++)
        ends_after[later][earlier] <= pair_ahead[later] < 6'd20 && pair_ahead[later] > pair_ahead[earlier];

  always_ff @(posedge clk) begin
    logic [INDEX_BITS-1:0] best;
    best = '0;
    for (int k = 1; k < PAIRS; k++)
      if (ends_after[k][best])
        best = INDEX_BITS'(k);
    last_found <= best;
    last_index <= last_found;
  end

  assign last_offset = offsets[last_index];

  always_ff @(posedge clk) begin
    end_position <= (last_offset >= 6'd1) ? last_offset - 6'd1 : 6'd39;
    end_tap <= taps[last_index];
    strobe_phase <= (last_offset[5:2] >= 4'd6) ? last_offset[5:2] - 4'd6 : last_offset[5:2] + 4'd4;
  end

  // descrambling and CRC constants
  localparam logic [113:0] KEY_ZERO = keystream(8'd0);

  function automatic logic [113:0] key_column(int j);
    return keystream(8'(1 << j)) ^ KEY_ZERO;
  endfunction

  function automatic logic [15:0] crc_step(logic [15:0] state, logic bit_in);
    return {state[14:0], 1'b0} ^ ((state[15] ^ bit_in) ? 16'h1021 : 16'h0000);
  endfunction

  // sum of the pair terms for a good word of this frame number, which is the same for every body
  function automatic logic [15:0] expected_sum(logic [7:0] frame);
    logic [113:0] stream;
    logic [15:0] crc;
    logic [15:0] sum;
    logic [WORD_BITS-1:0] word;
    stream = keystream(frame);
    crc = 16'hFFFF;
    for (int b = 7; b >= 0; b--)
      crc = crc_step(crc, frame[b]);
    for (int b = 0; b < BODY_BITS; b++)
      crc = crc_step(crc, 1'b0);
    word = {frame, {BODY_BITS{1'b0}}, crc};
    for (int b = 0; b < WORD_BITS - 8; b++)
      word[b] ^= stream[122 - WORD_BITS + b];
    sum = '0;
    for (int b = WORD_BITS - 1; b >= 0; b--)
      sum = crc_step(sum, word[b]);
    return sum;
  endfunction

  localparam logic [15:0] SUM_ZERO = expected_sum(8'd0);

  function automatic logic [15:0] sum_column(int j);
    return expected_sum(8'(1 << j)) ^ SUM_ZERO;
  endfunction

  // frame bits that each keystream and sum bit depends on
  typedef logic [BODY_BITS-1:0][7:0] key_table_t;
  typedef logic [15:0][7:0] sum_table_t;

  function automatic key_table_t key_table();
    key_table_t table_bits;
    for (int j = 0; j < 8; j++) begin
      logic [113:0] column;
      column = key_column(j);
      for (int b = 0; b < BODY_BITS; b++)
        table_bits[b][j] = column[138 - WORD_BITS + b];
    end
    return table_bits;
  endfunction

  function automatic sum_table_t sum_table();
    sum_table_t table_bits;
    for (int j = 0; j < 8; j++) begin
      logic [15:0] column;
      column = sum_column(j);
      for (int r = 0; r < 16; r++)
        table_bits[r][j] = column[r];
    end
    return table_bits;
  endfunction

  localparam key_table_t KEY_SUBSETS = key_table();
  localparam sum_table_t SUM_SUBSETS = sum_table();
  localparam logic [BODY_BITS-1:0] KEY_BODY = KEY_ZERO[138 - WORD_BITS +: BODY_BITS];

  // link word
  logic combine;
  logic combined;
  logic staged;
  logic checked;
  logic [WORD_BITS-1:0] link_word;
  logic [7:0] frame;
  logic [15:0] high_parity;
  logic [15:0] low_parity;
  logic headers_valid;
  logic headers_data;
  logic headers_valid_q;
  logic headers_data_q;
  logic crc_good;

  always_comb
    for (int k = 0; k < PAIRS; k++)
      link_word[WORD_BITS-1-38*k -: 38] = data[k];

  assign frame = link_word[WORD_BITS-1 -: 8];
  assign combine = block_end[last_index];

  // Parities of every subset of each frame nibble, so that any keystream bit is the XOR of one
  // high and one low parity.
  always_ff @(posedge clk) begin
    combined <= !rst && combine;
    staged <= !rst && combined;
    checked <= !rst && staged;
    for (int s = 0; s < 16; s++) begin
      high_parity[s] <= ^(frame[7:4] & 4'(s));
      low_parity[s] <= ^(frame[3:0] & 4'(s));
    end
    headers_valid <= 1'b1;
    headers_data <= 1'b1;
    for (int k = 0; k < PAIRS; k++) begin
      if (!(header[k][1] ^ header[k][0]))
        headers_valid <= 1'b0;
      if (header[k] != HEADER_DATA)
        headers_data <= 1'b0;
    end
    headers_valid_q <= headers_valid;
    headers_data_q <= headers_data;
  end

  logic [15:0] syndrome;

  always_comb begin
    syndrome = SUM_ZERO;
    for (int r = 0; r < 16; r++) begin
      syndrome[r] ^= high_parity[SUM_SUBSETS[r][7:4]] ^ low_parity[SUM_SUBSETS[r][3:0]];
      for (int k = 0; k < PAIRS; k++)
        syndrome[r] ^= checksum[k][r];
    end
  end

  always_ff @(posedge clk)
    crc_good <= syndrome == '0;

  // next strobe and good data frame, for the deskew writer's load
  assign strobe_ahead = checked;
  assign good_ahead = headers_valid_q && crc_good;
  assign keep_ahead = headers_valid_q && headers_data_q && crc_good;
  assign number_ahead = frame;

  // A frame is settled when every pair's block came whole from the offsets in force, both when
  // the link word is taken and when it is checked.
  logic settled_combined;

  always_ff @(posedge clk)
    if (combined)
      settled_combined <= &pair_settled;

  // outputs
  always_ff @(posedge clk) begin
    frame_strobe <= !rst && checked;
    header_error <= !rst && checked && (check_here || locked) && !headers_valid_q;
    crc_error <= !rst && checked && (check_here || locked) && !crc_good;
    if (checked) begin
      frame_number <= frame;
      frame_data <= headers_data_q;
      frame_good <= headers_valid_q && crc_good;
      frame_settled <= settled_combined && &pair_settled;
      for (int b = 0; b < BODY_BITS; b++)
        frame_body[b] <= link_word[b + 16] ^ KEY_BODY[b] ^ high_parity[KEY_SUBSETS[b][7:4]]
                         ^ low_parity[KEY_SUBSETS[b][3:0]];
    end
  end

endmodule
