// Phi prediction for the lane stream, one lane per cycle.
// Every lane owns two table RAMs per superlayer, and lanes 2p and 2p + 1 keep
// theirs in the two halves of one EBR. The address bus is shared and driven by
// the slot entering the unit, so lane k's tables are read while lane k's slot
// is at the input. Four interpolators, one per superlayer, serve all lanes.
module phi_predict
  import ztrig_pkg::*;
  import datapath_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic                           core_clk,
  input  slot_t                          slot_in,
  output logic [SUPERLAYERS-1:0][15:0]   phi_pred,
  output logic [SUPERLAYERS-1:0]         reachable,

  input  logic                           ctrl_clk,
  input  table_port_t [31:0]             table_port,
  output logic [31:0][17:0]              table_read_data,
  output ecc_event_t                     ecc
);

  localparam int RAMS = LANES / 2 * SUPERLAYERS * 2;

  // table RAMs, index lane[1] * 8 + superlayer * 2 + word
  logic [11:0] read_data [RAMS];
  logic        read_corrected [RAMS];
  logic        read_uncorrectable [RAMS];

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    localparam int SUPERLAYER = (ram / 2) % SUPERLAYERS;
    localparam int WORD = ram % 2;
    localparam int LOWER = ram + (ram / 8) * 8;
    localparam int UPPER = LOWER + 8;
    localparam string TABLE_FILE = $sformatf("%s/phi_sl%0d_word%0d.hex", TABLE_DIR, SUPERLAYER, WORD);

    logic [17:0] port_read_data;

    ecc_table_ram #(
      .DEPTH(512),
      .TABLES(2),
      .INIT_FILE(TABLE_FILE),
      .UPPER_INIT_FILE(TABLE_FILE)
    ) u_table (
      .core_clk,
      .read_address({slot_in.lane[0], slot_in.omega[13:5]}),
      .read_data(read_data[ram]),
      .read_corrected(read_corrected[ram]),
      .read_uncorrectable(read_uncorrectable[ram]),
      .ctrl_clk,
      .port_enable({table_port[UPPER].enable, table_port[LOWER].enable}),
      .port_write(table_port[LOWER].write),
      .port_address(table_port[LOWER].address[8:0]),
      .port_write_data(table_port[LOWER].write_data),
      .port_read_data
    );

    assign table_read_data[LOWER] = port_read_data;
    assign table_read_data[UPPER] = port_read_data;
  end

  // slot pipeline
  slot_t [5:1] slot_delay;

  always_ff @(posedge core_clk) begin
    slot_delay[1] <= slot_in;
    for (int stage = 2; stage <= 5; stage++)
      slot_delay[stage] <= slot_delay[stage-1];
  end

  // lane select, table data valid for slot_delay[3]
  logic [SUPERLAYERS-1:0][14:0] value;
  logic [SUPERLAYERS-1:0][7:0]  slope;
  logic [SUPERLAYERS-1:0]       reach_4;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++) begin
      logic [11:0] word0;
      logic [11:0] word1;
      word0 = read_data[slot_delay[3].lane[1] * 8 + j * 2];
      word1 = read_data[slot_delay[3].lane[1] * 8 + j * 2 + 1];
      value[j] <= {word0, word1[11:9]};
      slope[j] <= word1[8:1];
      reach_4[j] <= word1[0];
    end
  end

  // ECC report, the lane's flags first, then the lowest RAM
  logic [7:0] corrected_4;
  logic [7:0] uncorrectable_4;

  always_ff @(posedge core_clk)
    for (int index = 0; index < 8; index++) begin
      corrected_4[index] <= slot_delay[3].valid && read_corrected[slot_delay[3].lane[1] * 8 + index];
      uncorrectable_4[index] <= slot_delay[3].valid
                                && read_uncorrectable[slot_delay[3].lane[1] * 8 + index];
    end

  // pairs, then the two halves, lower RAM on the left at every level
  ecc_event_t [1:0] half_5;

  always_ff @(posedge core_clk)
    for (int half = 0; half < 2; half++) begin
      ecc_event_t [3:0] single;
      for (int member = 0; member < 4; member++) begin
        logic [2:0] index;
        index = 3'(4 * half + member);
        single[member] = ecc_event(corrected_4[index], uncorrectable_4[index],
                                   8'(PHI_TABLE_BASE) + {3'd0, slot_delay[4].lane, index},
                                   10'(slot_delay[4].omega[13:5]));
      end
      half_5[half] <= ecc_pick(ecc_pick(single[0], single[1]), ecc_pick(single[2], single[3]));
    end

  always_ff @(posedge core_clk)
    ecc <= ecc_pick(half_5[0], half_5[1]);

  // interpolation
  logic [SUPERLAYERS-1:0][15:0]        base;
  logic signed [12:0]           correction_product [SUPERLAYERS];
  logic [SUPERLAYERS-1:0]              reach_5;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++) begin
      base[j] <= slot_delay[4].phi0 - 16'($signed(value[j]));
      reach_5[j] <= reach_4[j];
    end
  end

  logic [4:0] fraction_4;

  always_comb
    fraction_4 = slot_delay[4].omega[4:0];

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_slope
    dsp_multiply #(
      .A_WIDTH(8),
      .B_WIDTH(5),
      .A_SIGNED(1'b1),
      .B_SIGNED(1'b0)
    ) u_multiply (
      .clk(core_clk),
      .a(slope[j]),
      .b(fraction_4),
      .product(correction_product[j])
    );
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SUPERLAYERS; j++) begin
      logic signed [13:0] rounded;
      rounded = 14'(correction_product[j]) + 14'sd16;
      phi_pred[j] <= base[j] - 16'(rounded >>> 5);
      reachable[j] <= reach_5[j];
    end
  end

endmodule
