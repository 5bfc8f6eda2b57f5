// Left training engine alone, for out-of-context timing of its own paths
module link_training_engine_left (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       phase,
  input  logic [4:0]       frames_per_tap,
  input  logic [3:0]       tap_step,
  input  logic [35:0]      words,
  input  logic [8:0]       strobes,
  input  logic [8:0]       goods,
  input  logic [8:0]       settleds,
  input  logic [8:0]       requests,
  input  logic [8:0]       restarts,
  output logic [8:0]       select,
  output logic [2:0]       pair_select,
  output logic             delay_load,
  output logic             delay_move,
  output logic             offset_write,
  output logic [17:0]      offsets,
  output logic             checking,
  output logic             lock
);

  localparam logic [8:0][1:0] PAIR_COUNTS = {2'd1, {4{2'd2}}, {4{2'd3}}};

  logic [3:0] link_words [9];
  logic [5:0] pair_offsets [3];

  for (genvar l = 0; l < 9; l++) begin : g_word
    assign link_words[l] = words[4*l +: 4];
  end

  assign offsets = {pair_offsets[2], pair_offsets[1], pair_offsets[0]};

  link_training_engine #(
    .LINKS(9),
    .PAIR_COUNTS(PAIR_COUNTS),
    .TIMING_INDEX(8)
  ) engine (
    .clk, .rst, .phase, .frames_per_tap, .tap_step,
    .words(link_words), .strobes, .goods, .settleds, .requests, .restarts,
    .select, .pair_select, .delay_load, .delay_move, .offset_write, .offsets(pair_offsets),
    .checking, .lock
  );

endmodule
