// Testbench types and reference model imports
package ztrig_tb_pkg;

  // reference model
  import "DPI-C" function void zt_load_tables(input string directory);
  import "DPI-C" function void zt_set_config(input int z_window, input int inside_threshold,
                                             input int outside_threshold);
  import "DPI-C" function void zt_generate_frame(input int seed, input int frame, input int kind,
                                                 output bit [207:0] axial, output bit [719:0] stereo);
  import "DPI-C" function void zt_encode_link(input int frame, input int pairs, input int header,
                                              input bit [89:0] body, output bit [119:0] blocks);
  import "DPI-C" function int zt_decode_link(input bit [119:0] blocks, input int pairs,
                                             output int frame, output bit [89:0] body);
  import "DPI-C" function void zt_decide(input int frame, input bit [207:0] axial,
                                         input bit [719:0] stereo, input int unusable,
                                         input int flags, output bit [51:0] body);

  // per-bunch z histogram of the model
  import "DPI-C" function int zt_bunch_step(input int timing_locked, input int good_block, input int marker);
  import "DPI-C" function void zt_bunch_take(input int slot_code, input bit [207:0] axial,
                                             input bit [719:0] stereo, input int unusable);
  import "DPI-C" function int zt_bunch_count(input int slot, input int bin);
  import "DPI-C" function int zt_bunch_counters();
  import "DPI-C" function int zt_bunch_revolution();
  import "DPI-C" function void zt_bunch_clear();
  import "DPI-C" function void zt_bunch_reset();

  // timing
  localparam longint BIT_PS = 2000;
  localparam longint FRAME_PS = 80000;
  localparam longint REF_PERIOD_PS = 16000;
  localparam longint LATENCY_PS = 800000;

  // links as numbered in link_unusable
  localparam int DATA_LINKS = 12;
  localparam int ALL_LINKS = 13;
  localparam int TIMING_LINK = 12;
  localparam int INPUT_PAIRS = 33;

  localparam int KIND_EMPTY = 0;
  localparam int KIND_ONE_TRACK = 1;
  localparam int KIND_FULL = 2;
  localparam int KIND_PHYSICS = 3;

  localparam int DECODE_HEADERS_VALID = 1;
  localparam int DECODE_DATA = 2;
  localparam int DECODE_CRC_GOOD = 4;

  // decision body fields
  localparam int BODY_REFERENCE_LOST = 12;
  localparam int BODY_LATENCY_UNVERIFIED = 11;
  localparam int BODY_ECC_ALARM = 10;

  function automatic bit [12:0] body_unusable(bit [51:0] body);
    return body[25:13];
  endfunction

  // model flag order is reference_lost, latency_unverified, ecc_alarm from bit 0
  function automatic int body_flags(bit [51:0] body);
    return int'({body[BODY_ECC_ALARM], body[BODY_LATENCY_UNVERIFIED], body[BODY_REFERENCE_LOST]});
  endfunction

  function automatic int link_pairs(int link);
    if (link == TIMING_LINK)
      return 1;
    return link < 8 ? 3 : 2;
  endfunction

  // pair numbering of the input pins, 0 to 7 axial, 8 to 31 stereo, 32 timing
  function automatic int pair_link(int pair);
    if (pair < 8)
      return 8 + pair / 2;
    if (pair < 32)
      return (pair - 8) / 3;
    return TIMING_LINK;
  endfunction

  function automatic int pair_lane(int pair);
    if (pair < 8)
      return pair % 2;
    if (pair < 32)
      return (pair - 8) % 3;
    return 0;
  endfunction

  // blocks of one link as the model packs them, pair p at bits 40p+39 down to 40p
  function automatic bit [39:0] get_block(bit [119:0] blocks, int pair);
    return blocks[40*pair +: 40];
  endfunction

  function automatic bit [119:0] put_block(bit [119:0] blocks, int pair, bit [39:0] block);
    blocks[40*pair +: 40] = block;
    return blocks;
  endfunction

  // bodies of the generated frame
  function automatic bit [89:0] link_body(bit [207:0] axial, bit [719:0] stereo, int link);
    bit [89:0] body = '0;
    if (link < 8)
      body = stereo[90*link +: 90];
    else if (link < 12)
      body[51:0] = axial[52*(link-8) +: 52];
    return body;
  endfunction

  // one block pair as seen by an output link monitor
  typedef struct {
    longint start_ps;
    bit [119:0] blocks;
    int status;
    int frame;
    bit [89:0] body;
    bit resync;
    int skew;
  } received_t;

  function automatic string hex52(bit [51:0] value);
    return $sformatf("%013h", value);
  endfunction

endpackage
