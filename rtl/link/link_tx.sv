// Decision and readout transmitters. Each decision is framed, scrambled and given its CRC on
// core_clk as it arrives, and waits as a finished link word until its launch cycle, which follows
// from the timing link's lead and the trim so that the block leaves 400 bit periods after the
// timing block of frame N ended. Words and readout bodies cross to sclk_tx through one
// fixed-latency ring, each with its own toggle, and the builders there only shift them out through
// ODDRX2F.
module link_tx
  import ztrig_pkg::*;
  import link_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              tx_divider_reset,
  input  logic              tx_bridge_set,
  input  logic              sclk_tx,
  input  logic              sclk_tx_rst,
  input  logic              edge_tx,
  input  logic              reference_good,

  // core_clk
  input  logic signed [7:0] output_trim,
  input  logic              decision_valid,
  input  logic [7:0]        decision_frame,
  input  decision_t         decision_body,
  input  logic [3:0]        frame_phase,
  input  logic [7:0]        frame_number,
  input  logic [5:0]        timing_lead,
  input  logic              frame_timing,
  input  logic              readout_valid,
  input  logic [51:0]       readout_body,

  output logic [1:0]        decision_tx,
  output logic [1:0]        readout_tx
);

  // The trim is the register file's core copy, taken on shared edges.
  logic signed [7:0] trim_core;

  always_ff @(posedge core_clk)
    trim_core <= output_trim;

  // Launch offset in bits after phase 0 of the frame. These values only move when the lead or the
  // trim does, so the division by ten is spread over registers. The stages settle one after the
  // other, and a launch that took its phase from one offset and its frames from the other would
  // send a decision in the slot of its neighbour. The launch therefore reads a copy of all three
  // fields, loaded together once every stage has settled.
  // floor(x / 10) is (205 x) >> 11 for every x below 1029
  function automatic logic [15:0] times_205(logic [7:0] x);
    return {1'b0, x, 7'd0} + {2'd0, x, 6'd0} + {5'd0, x, 3'd0} + {6'd0, x, 2'd0} + {8'd0, x};
  endfunction

  logic [9:0] launch_bits;
  logic [1:0] launch_shift;
  logic [7:0] ahead_cycles;
  logic [7:0] ahead_count;
  logic [3:0] ahead_frames;
  logic [3:0] ahead_phase;
  logic [1:0] ahead_shift [2];
  logic [5:0] lead_before;
  logic signed [7:0] trim_before;
  logic [3:0] steady;
  logic [3:0] live_frames;
  logic [3:0] live_phase;
  logic [1:0] live_shift;

  always_ff @(posedge core_clk) begin
    launch_bits <= 10'(TX_TARGET_BITS) - 10'(timing_lead) + 10'($signed(trim_core));
    launch_shift <= launch_bits[1:0];
    ahead_cycles <= launch_bits[9:2] - 8'd2;
    ahead_count <= ahead_cycles;
    ahead_frames <= 4'(times_205(ahead_cycles) >> 11);
    ahead_phase <= 4'(ahead_count - {ahead_frames, 3'd0} - {ahead_frames, 1'b0});
    ahead_shift[0] <= launch_shift;
    ahead_shift[1] <= ahead_shift[0];
  end

  // The inputs must have held for four cycles, a shift register of compares rather than a count,
  // so that the four-state run clears it without a reset.
  always_ff @(posedge core_clk) begin
    lead_before <= timing_lead;
    trim_before <= trim_core;
    steady <= {steady[2:0], lead_before == timing_lead && trim_before == trim_core};
    if (&steady) begin
      live_frames <= ahead_frames;
      live_phase <= ahead_phase;
      live_shift <= ahead_shift[1];
    end
  end

  // finished words waiting for their launch, indexed by frame
  logic [76:0] waiting [8];
  logic [75:0] built;

  assign built = tx_link_word(decision_frame, decision_body);

  always_ff @(posedge core_clk)
    if (core_rst) begin
      for (int i = 0; i < 8; i++)
        waiting[i][76] <= 1'b0;
    end else if (decision_valid) begin
      waiting[decision_frame[2:0]] <= {1'b1, built};
    end

  // The target is taken at the live phase and launched two cycles later with the shift taken
  // beside it, so a target and its launch always come from one offset. The hit is checked in
  // between, a decision arriving in that very cycle included. Decisions only come from frames
  // read with frame timing, and a target taken before the count had it is never launched.
  logic [7:0] target;
  logic [1:0] target_shift;
  logic taken;
  logic launching;
  logic hit;
  logic [8:0] stored;
  logic stored_hit;
  logic arriving;

  assign stored = waiting[target[2:0]][76:68];
  assign stored_hit = stored[8] && stored[7:0] == target;
  assign arriving = decision_valid && decision_frame[2:0] == target[2:0];

  always_ff @(posedge core_clk) begin
    if (frame_phase == live_phase) begin
      target <= frame_number - 8'(live_frames);
      target_shift <= live_shift;
    end
    taken <= !core_rst && frame_timing && frame_phase == live_phase;
    launching <= !core_rst && taken;
    hit <= arriving ? decision_frame == target : stored_hit;
  end

  // The ring takes the entry in the launch cycle itself, not a cycle later from the entry
  // register, which saves a cycle of the fixed chain.
  logic take;
  logic entry_toggle;
  logic [75:0] entry_word;
  logic [1:0] entry_shift;
  logic next_toggle;
  logic [75:0] next_word;
  logic [1:0] next_shift;

  assign take = launching && hit;
  assign next_toggle = entry_toggle ^ take;
  assign next_word = take ? waiting[target[2:0]][75:0] : entry_word;
  assign next_shift = take ? target_shift : entry_shift;

  // The ring's read pointer is reset from the divider reset, not from sclk_tx_rst, so that a
  // soft reset of the transmit domain alone cannot change the ring latency.
  // The write pointer must be held through the rising edge after the one that opens the cycle in
  // which sclk_tx starts, whichever core_clk edge released the divider. The divider reset is
  // therefore taken on a falling edge first. A rising-edge register alone would free the write
  // pointer a cycle early after a falling-edge release.
  logic tx_divider_falling;
  logic tx_divider_held;
  logic ring_rst;

  always_ff @(negedge core_clk)
    tx_divider_falling <= tx_divider_reset;

  always_ff @(posedge core_clk)
    tx_divider_held <= tx_divider_falling;

  // Both toggles are reset with the ring's write pointer and never by core_rst. A toggle cleared
  // by a core reset would reach the builder as a fresh entry at a random phase and move its
  // frame grid.
  always_ff @(posedge core_clk) begin
    if (tx_divider_held)
      entry_toggle <= 1'b0;
    else
      entry_toggle <= next_toggle;
    entry_word <= next_word;
    entry_shift <= next_shift;
  end

  // readout body, held until the next one
  logic readout_toggle;
  logic [51:0] readout_held;
  logic readout_taken;

  assign readout_taken = readout_valid && !core_rst;

  always_ff @(posedge core_clk) begin
    if (tx_divider_held)
      readout_toggle <= 1'b0;
    else if (readout_taken)
      readout_toggle <= !readout_toggle;
    if (readout_taken)
      readout_held <= readout_body;
  end

  link_divider_reset ring_reset (
    .clk(sclk_tx),
    .divider_reset(tx_bridge_set),
    .rst(ring_rst)
  );

  logic [131:0] ring_out;
  logic ring_toggle;
  logic [75:0] ring_word;
  logic [1:0] ring_shift;
  logic ring_readout_toggle;
  logic [51:0] ring_readout_body;

  link_ring #(.WIDTH(132)) entry_ring (
    .write_clk(core_clk),
    .write_rst(tx_divider_held),
    .write_data({next_toggle, next_word, next_shift, readout_toggle, readout_held}),
    .read_clk(sclk_tx),
    .read_rst(ring_rst),
    .read_data(ring_out)
  );

  assign {ring_toggle, ring_word, ring_shift, ring_readout_toggle, ring_readout_body} = ring_out;

  // builders and gearing
  logic [3:0] decision_word [2];
  logic [3:0] readout_word [2];

  link_tx_builder builder (
    .clk(sclk_tx),
    .rst(sclk_tx_rst),
    .reference_good,
    .entry_toggle(ring_toggle),
    .entry_word(ring_word),
    .entry_shift(ring_shift),
    .readout_toggle(ring_readout_toggle),
    .readout_body(ring_readout_body),
    .decision_word,
    .readout_word
  );

  for (genvar k = 0; k < 2; k++) begin : g_gearing
    ODDRX2F decision_gearing (
      .D0(decision_word[k][3]),
      .D1(decision_word[k][2]),
      .D2(decision_word[k][1]),
      .D3(decision_word[k][0]),
      .SCLK(sclk_tx),
      .ECLK(edge_tx),
      .RST(sclk_tx_rst),
      .Q(decision_tx[k])
    );

    ODDRX2F readout_gearing (
      .D0(readout_word[k][3]),
      .D1(readout_word[k][2]),
      .D2(readout_word[k][1]),
      .D3(readout_word[k][0]),
      .SCLK(sclk_tx),
      .ECLK(edge_tx),
      .RST(sclk_tx_rst),
      .Q(readout_tx[k])
    );
  end

endmodule
