// Calls every DPI function of the reference model once against a known answer
module tb_dpi;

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
                                         input bit [719:0] stereo, input int unusable, input int flags,
                                         output bit [51:0] body);
  import "DPI-C" function int zt_bunch_step(input int timing_locked, input int good_block, input int marker);
  import "DPI-C" function void zt_bunch_take(input int slot_code, input bit [207:0] axial,
                                             input bit [719:0] stereo, input int unusable);
  import "DPI-C" function int zt_bunch_count(input int slot, input int bin);
  import "DPI-C" function int zt_bunch_counters();
  import "DPI-C" function int zt_bunch_revolution();
  import "DPI-C" function void zt_bunch_clear();
  import "DPI-C" function void zt_bunch_reset();

  localparam bit [89:0] LINK_BODY = {45'h0fedcba98765, 45'h123456789abc};
  localparam bit [119:0] LINK_BLOCKS = {40'h9c01676701, 40'h9793b0164b, 40'h96a42e8f6d};
  localparam bit [51:0] ONE_TRACK_DECISION = 52'hcfc8524000000;
  localparam bit [51:0] FLAGGED_FIELDS = 52'h0000002000c00;

  int errors = 0;

  task automatic expect_equal(string name, logic [119:0] actual, logic [119:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
      errors++;
    end else
      $display("ok   %s", name);
  endtask

  initial begin
    string directory;
    bit [207:0] axial;
    bit [719:0] stereo;
    bit [119:0] blocks;
    bit [89:0] body;
    bit [51:0] decision;
    int frame;
    int status;
    int valid_tracks;

    if (!$value$plusargs("tables=%s", directory))
      directory = "";
    zt_load_tables(directory);
    zt_set_config(320, 1, 2);

    // one-track frame of seed 1, frame 0
    zt_generate_frame(1, 0, 1, axial, stereo);
    valid_tracks = 0;
    for (int a = 0; a < 4; a++)
      valid_tracks += int'(axial[52*a+51]);
    expect_equal("zt_generate_frame valid tracks", 120'(valid_tracks), 120'(1));

    zt_decide(0, axial, stereo, 0, 0, decision);
    expect_equal("zt_decide one track", 120'(decision), 120'(ONE_TRACK_DECISION));

    zt_decide(0, axial, stereo, 32'h1000, 6, decision);
    expect_equal("zt_decide flags", 120'(decision), 120'(ONE_TRACK_DECISION | FLAGGED_FIELDS));

    // stereo link word, frame 0x5a
    zt_encode_link(32'h5a, 3, 2, LINK_BODY, blocks);
    expect_equal("zt_encode_link", blocks, LINK_BLOCKS);

    status = zt_decode_link(LINK_BLOCKS, 3, frame, body);
    expect_equal("zt_decode_link status", 120'(status), 120'(7));
    expect_equal("zt_decode_link frame", 120'(frame), 120'(32'h5a));
    expect_equal("zt_decode_link body", 120'(body), 120'(LINK_BODY));

    // per-bunch slots: no slot before a marker, a revolution of 2, a lost marker
    zt_bunch_reset();
    expect_equal("zt_bunch_step before a marker", 120'(zt_bunch_step(1, 1, 0)), 120'(8'h80));
    expect_equal("zt_bunch_step marker", 120'(zt_bunch_step(1, 1, 1)), 120'(0));
    expect_equal("zt_bunch_step next", 120'(zt_bunch_step(1, 1, 0)), 120'(1));
    expect_equal("zt_bunch_step second marker", 120'(zt_bunch_step(1, 1, 1)), 120'(0));
    expect_equal("zt_bunch_revolution", 120'(zt_bunch_revolution()), 120'(9'h102));
    expect_equal("zt_bunch_step", 120'(zt_bunch_step(1, 1, 0)), 120'(1));
    expect_equal("zt_bunch_step lost marker", 120'(zt_bunch_step(1, 0, 1)), 120'(0));

    // the one-track frame has its fit in coarse bin 7, on lane 2 (axial link bit 10)
    zt_generate_frame(1, 0, 1, axial, stereo);
    zt_bunch_take(5, axial, stereo, 0);
    zt_bunch_take(5, axial, stereo, 32'h400);
    zt_bunch_take(32'h80, axial, stereo, 0);
    expect_equal("zt_bunch_count", 120'(zt_bunch_count(5, 7)), 120'(1));
    expect_equal("zt_bunch_counters", 120'(zt_bunch_counters()), 120'(24'h000101));

    zt_bunch_clear();
    expect_equal("zt_bunch_clear count", 120'(zt_bunch_count(5, 7)), 120'(0));
    expect_equal("zt_bunch_clear counters", 120'(zt_bunch_counters()), 120'(0));
    expect_equal("zt_bunch_clear keeps the slots", 120'(zt_bunch_revolution()), 120'(9'h102));

    zt_bunch_take(127, axial, stereo, 0);
    zt_bunch_reset();
    expect_equal("zt_bunch_reset revolution", 120'(zt_bunch_revolution()), 120'(0));
    expect_equal("zt_bunch_reset keeps the counts", 120'(zt_bunch_count(127, 7)), 120'(1));

    if (errors != 0)
      $fatal(1, "tb_dpi: %0d checks failed", errors);
    $display("tb_dpi: all checks passed");
    $finish;
  end

endmodule
