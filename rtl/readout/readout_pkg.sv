// Layout of the input history, the readout buffer and the readout events
package readout_pkg;

  import ztrig_pkg::*;

  // history and buffer banks
  localparam int BANKS = 14;
  localparam int SLOTS = 8;
  localparam int LINK_BANKS = 10;
  localparam int RESULT_BANK = 10;
  localparam int RESULT_BANKS = 3;
  localparam int DECISION_BANK = 13;

  localparam int LINK_WORDS = 80;
  localparam int RESULT_WORDS = 20;
  localparam int DECISION_WORDS = 6;

  localparam int HISTORY_FRAMES = 512;
  localparam int BUFFER_EVENTS = 16;

  // frames a copy may still read, and the accept age limits
  localparam int HISTORY_READ_LIMIT = 509;
  localparam int ACCEPT_AGE_LIMIT = 500;
  localparam int ACCEPT_LEAD_LIMIT = 16;
  localparam int PART_TIMEOUT = 32;

  // event blocks
  localparam int READOUT_BODY = 52;
  localparam logic [3:0] KIND_HEADER = 4'hA;
  localparam logic [3:0] KIND_FRAME = 4'h5;
  localparam logic [3:0] KIND_LINK = 4'h1;
  localparam logic [3:0] KIND_RESULT = 4'h2;
  localparam logic [3:0] KIND_DECISION = 4'h3;
  localparam logic [3:0] KIND_TRAILER = 4'hC;

  localparam int LINK_BLOCKS = 20;
  localparam int RESULT_BLOCKS = 5;
  localparam int DECISION_BLOCKS = 2;
  localparam int RECORD_BLOCKS = 1 + LINK_BLOCKS + RESULT_BLOCKS + DECISION_BLOCKS;

  // The descriptor of an event sits in record 7 of its buffer slot, which a
  // window of at most seven frames never uses.
  localparam logic [2:0] DESCRIPTOR_RECORD = 3'd7;

  function automatic int bank_slots(int bank);
    if (bank == RESULT_BANK + 2)
      return 4;
    if (bank == DECISION_BANK)
      return 6;
    return 8;
  endfunction

  function automatic int bank_rams(int bank);
    return (bank_slots(bank) + 1) / 2;
  endfunction

  function automatic int history_first_ram(int bank);
    int first;
    first = 0;
    for (int other = 0; other < bank; other++)
      first += bank_rams(other);
    return first;
  endfunction

  // part vectors, word 0 at the top, word 0 = {present, frame[19:9]}
  function automatic logic [12*LINK_WORDS-1:0] link_part(aligned_frame_t aligned);
    return {1'b1, aligned.frame[19:9], aligned.unusable, aligned.axial, aligned.stereo, 7'd0};
  endfunction

  function automatic logic [12*RESULT_WORDS-1:0] result_part(frame_result_t result);
    return {1'b1, result.frame[19:9], result.lane, 8'd0};
  endfunction

  function automatic logic [12*DECISION_WORDS-1:0] decision_part(logic [19:0] frame,
                                                                 decision_t body);
    return {1'b1, frame[19:9], body, 8'd0};
  endfunction

  // word positions inside a record
  typedef struct packed {
    logic [3:0] bank;
    logic [2:0] slot;
  } location_t;

  function automatic location_t link_location(int word);
    location_t location;
    location.bank = 4'(word % LINK_BANKS);
    location.slot = 3'(word / LINK_BANKS);
    return location;
  endfunction

  function automatic location_t result_location(int word);
    location_t location;
    location.bank = 4'(RESULT_BANK + word / SLOTS);
    location.slot = 3'(word % SLOTS);
    return location;
  endfunction

  function automatic location_t decision_location(int word);
    location_t location;
    location.bank = 4'(DECISION_BANK);
    location.slot = 3'(word);
    return location;
  endfunction

  // part word held by slot of the part's own bank, or -1
  typedef enum logic [1:0] {
    PART_LINK,
    PART_RESULT,
    PART_DECISION
  } part_t;

  function automatic int part_word(part_t part, int bank, int slot);
    int word;
    case (part)
      PART_LINK: word = slot * LINK_BANKS + bank;
      PART_RESULT: word = bank * SLOTS + slot;
      default: word = bank == 0 ? slot : -1;
    endcase
    if (part == PART_RESULT && word >= RESULT_WORDS)
      return -1;
    if (part == PART_DECISION && word >= DECISION_WORDS)
      return -1;
    return word;
  endfunction

  function automatic int part_slots(part_t part, int bank);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (part_word(part, bank, slot) >= 0)
        count++;
    return count;
  endfunction

  // event descriptor, three words in banks 0 to 2
  typedef struct packed {
    logic        miss;
    logic [1:0]  frames_before;
    logic [1:0]  frames_after;
    logic [19:0] frame;
    logic [10:0] spare;
  } descriptor_t;

  // one corrected read of a bank
  typedef struct packed {
    logic [17:0] word;
    logic        corrected;
    logic        uncorrectable;
  } bank_read_t;

  // raw word of a bank read with its registered syndrome
  typedef struct packed {
    logic [17:0] word;
    logic [5:0]  syndrome;
  } bank_check_t;

  // Correct by flipping the one bit that the syndrome names, which gives the
  // repaired code word without encoding again. An uncorrectable word names no
  // bit and passes unchanged.
  function automatic bank_read_t corrected_read(bank_check_t check);
    bank_read_t result;
    logic [17:0] flip;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      flip[bit_index] = check.syndrome == hsiao_column(bit_index);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      flip[12 + bit_index] = check.syndrome == 6'(1 << bit_index);
    result.word = check.word ^ flip;
    result.corrected = |flip;
    result.uncorrectable = check.syndrome != '0 && flip == '0;
    return result;
  endfunction

endpackage
