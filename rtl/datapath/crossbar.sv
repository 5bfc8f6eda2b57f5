// Crossbar of one superlayer: its eight segments against one track per cycle.
// In-window segments are ordered by abs(offset) and then by segment index. The
// best two of each half come from its six compares side by side, a merge of the
// halves keeps the best two of all eight, and a cycle later these become
// candidates 0 and 1 in a register that sits beside the multipliers. In-window
// offsets fit in 13 bits, so the tree carries them beside the magnitudes. The
// window is read three cycles before the track arrives, from the copy that
// serves the slot's lane.
module crossbar
  import ztrig_pkg::*;
  import datapath_pkg::*;
#(
  parameter int    SUPERLAYER = 0,
  parameter        TABLE_DIR = "rtl/tables"
) (
  input  logic                  core_clk,
  input  slot_t                 window_slot,
  input  logic                  track_active,
  input  logic [15:0]           phi_pred,
  input  logic [7:0][15:0]      segment_phi,
  input  logic [7:0]            segment_usable,
  output candidate_t [1:0]      candidate,

  input  logic                  ctrl_clk,
  input  table_port_t [1:0]     table_port,
  output logic [1:0][17:0]      table_read_data,
  output ecc_event_t            ecc
);

  localparam int SEGMENTS = SEGMENTS_PER_SUPERLAYER;

  // Window tables, copy 0 for lanes 0 and 1 in the lower half of the EBR and
  // copy 1 for lanes 2 and 3 in the upper half. Copy 0 is read at edges 4 and
  // 5 and copy 1 at edges 6 and 7, so one core port serves both.
  logic [11:0] window_data;
  logic        window_corrected;
  logic        window_uncorrectable;
  logic [17:0] port_read_data;

  ecc_table_ram #(
    .DEPTH(256),
    .TABLES(2),
    .INIT_FILE($sformatf("%s/window_sl%0d.hex", TABLE_DIR, SUPERLAYER)),
    .UPPER_INIT_FILE($sformatf("%s/window_sl%0d.hex", TABLE_DIR, SUPERLAYER))
  ) u_table (
    .core_clk,
    .read_address({window_slot.lane[1], window_slot.omega[13:6]}),
    .read_data(window_data),
    .read_corrected(window_corrected),
    .read_uncorrectable(window_uncorrectable),
    .ctrl_clk,
    .port_enable({table_port[1].enable, table_port[0].enable}),
    .port_write(table_port[0].write),
    .port_address(table_port[0].address[7:0]),
    .port_write_data(table_port[0].write_data),
    .port_read_data
  );

  assign table_read_data[0] = port_read_data;
  assign table_read_data[1] = port_read_data;

  slot_t [3:1] window_delay;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t window_read;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    window_delay[1] <= window_slot;
    window_delay[2] <= window_delay[1];
    window_delay[3] <= window_delay[2];
  end

  // window and offsets
  logic                window_copy;
  logic [11:0]         window_1;
  logic signed [15:0]  offset_1 [SEGMENTS];
  logic [SEGMENTS-1:0] eligible_1;

  assign window_read = window_delay[3];
  assign window_copy = window_read.lane[1];

  always_ff @(posedge core_clk) begin
    window_1 <= window_data;
    for (int m = 0; m < SEGMENTS; m++) begin
      offset_1[m] <= segment_phi[m] - phi_pred;
      eligible_1[m] <= segment_usable[m] && track_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_read.valid)
      ecc <= ecc_event(window_corrected, window_uncorrectable,
                       8'(WINDOW_TABLE_BASE + SUPERLAYER * 2) + {7'd0, window_copy},
                       10'(window_read.omega[13:6]));
    else
      ecc <= '0;
  end

  // ranking entry, ordered by {outside, magnitude} and then by segment
  typedef struct packed {
    logic        outside;
    logic [11:0] magnitude;
    logic [12:0] offset;
    logic [2:0]  segment;
  } entry_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ahead(entry_t first, entry_t second);
    logic [13:0] difference;
    difference = {1'b0, second.outside, second.magnitude} - {1'b0, first.outside, first.magnitude};
    return !difference[13];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // best two of two sorted pairs, every index of the first pair below the second
  function automatic entry_t [1:0] merge(entry_t [1:0] low, entry_t [1:0] high);
    entry_t [1:0] best;
    if (ahead(low[0], high[0])) begin
      best[0] = low[0];
      best[1] = ahead(low[1], high[0]) ? low[1] : high[0];
    end else begin
      best[0] = high[0];
      best[1] = ahead(low[0], high[1]) ? low[0] : high[1];
    end
    return best;
  endfunction

  // Window test on x = offset ^ sign, which is abs(offset) - 1 for a negative
  // offset. {x, sign} <= {window, 0} then means abs(offset) <= window in both
  // cases. It is written as the sign of a difference so that it maps onto one
  // carry chain.
  entry_t [SEGMENTS-1:0] entry_2;

  always_ff @(posedge core_clk)
    for (int m = 0; m < SEGMENTS; m++) begin
      logic        negative;
      logic [15:0] folded;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] room;
      /* verilator lint_on UNUSEDSIGNAL */
      negative = offset_1[m][15];
      folded = offset_1[m] ^ {16{negative}};
      room = {1'b0, window_1, 1'b0} - {1'b0, folded[11:0], negative};
      entry_2[m].outside <= !(eligible_1[m] && folded[15:12] == 4'd0 && !room[13]);
      entry_2[m].magnitude <= folded[11:0] + 12'(negative);
      entry_2[m].offset <= offset_1[m][12:0];
      entry_2[m].segment <= 3'(m);
    end

  // Best two of four entries from all six compares side by side, so that no compare waits
  // for a select. The order is strict, so this gives the same two as merging the sorted pairs.
  function automatic entry_t [1:0] best_of_four(entry_t [3:0] entries);
    logic [3:0][3:0] ahead_of;
    entry_t [1:0]    best;
    ahead_of = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        ahead_of[i][j] = ahead(entries[i], entries[j]);
        ahead_of[j][i] = !ahead_of[i][j];
      end
    best = '0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] beaten;
      int         n;
      n = 0;
      for (int j = 0; j < 4; j++)
        if (j != i) begin
          beaten[n] = ahead_of[j][i];
          n++;
        end
      if (beaten == 3'b000)
        best[0] |= entries[i];
      if (beaten == 3'b001 || beaten == 3'b010 || beaten == 3'b100)
        best[1] |= entries[i];
    end
    return best;
  endfunction

  // merge tree
  entry_t [1:0][1:0] half_3;
  entry_t [1:0]      best_4;

  always_ff @(posedge core_clk)
    for (int h = 0; h < 2; h++)
      half_3[h] <= best_of_four(entry_2[4 * h +: 4]);

  always_ff @(posedge core_clk)
    best_4 <= merge(half_3[0], half_3[1]);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic candidate_t as_candidate(entry_t value);
    candidate_t converted;
    converted.found = !value.outside;
    converted.segment = value.outside ? 3'd0 : value.segment;
    converted.offset = value.outside ? 16'sd0 : 16'($signed(value.offset));
    return converted;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    candidate[0] <= as_candidate(best_4[0]);
    candidate[1] <= as_candidate(best_4[1]);
  end

endmodule
