// Constants shared by the link receivers and transmitters
package link_pkg;

  import ztrig_pkg::keystream;

  // core cycles from the timing receiver's frame strobe to phase 0 of the core frame
  localparam int MARKER_TO_FRAME = 5;

  // three frames of skew after the timing link at the worst bit and clock phases, no margin
  localparam logic [6:0] ALIGNMENT_POINT_RESET = 7'd30;

  // Fixed part of the launch offset in bits, calibrated on the full top level with the clock
  // tree and primitive models
  localparam int TX_TARGET_BITS = 359;

  // DELAYF taps in one bit period, at the assumed 25 ps a tap
  localparam int TAPS_PER_BIT = 80;

  // CRC-16 as one XOR mask per check bit over a message of up to 114 bits, fed MSB first
  typedef logic [15:0][113:0] crc_masks_t;

  function automatic crc_masks_t crc_masks(int bits);
    crc_masks_t masks;
    logic [15:0] crc;
    masks = '0;
    for (int i = 0; i < bits; i++) begin
      crc = '0;
      for (int k = bits - 1; k >= 0; k--)
        crc = {crc[14:0], 1'b0} ^ (((crc[15] ^ (k == i)) != 1'b0) ? 16'h1021 : 16'h0000);
      for (int j = 0; j < 16; j++)
        masks[j][i] = crc[j];
    end
    return masks;
  endfunction

  function automatic logic [15:0] crc_start(int bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < bits; k++)
      crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [15:0] crc_parallel(logic [113:0] message, crc_masks_t masks, logic [15:0] start);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++)
      crc[j] = ^(message & masks[j]) ^ start[j];
    return crc;
  endfunction

  // Two-pair link word of the transmitters: frame, body and CRC, everything below the frame
  // scrambled. It is linear in its inputs, so the whole word is one level of XOR trees.
  localparam crc_masks_t TX_CRC_MASKS = crc_masks(60);
  localparam logic [15:0] TX_CRC_START = crc_start(60);

  function automatic logic [75:0] tx_link_word(logic [7:0] number, logic [51:0] body);
    logic [75:0] word;
    word = {number, body, crc_parallel(114'({number, body}), TX_CRC_MASKS, TX_CRC_START)};
    word[67:0] = word[67:0] ^ keystream(number)[113 -: 68];
    return word;
  endfunction

  function automatic logic [5:0] modulo_40_difference(logic [5:0] a, logic [5:0] b);
    return (a >= b) ? a - b : a + 6'd40 - b;
  endfunction

endpackage
