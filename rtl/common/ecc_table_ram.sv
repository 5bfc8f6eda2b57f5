// SECDED-protected table RAM in one DP16KD, with a core read port and a ctrl port.
// With TABLES = 2 the EBR holds two tables of DEPTH words, the upper one above
// DEPTH. The core side picks the half with the top bit of its read address, and
// the ctrl side with the upper table's enable.
// Kept out of flattening so that abc9 maps the decode against its own depth.
// Flattened into track_fit, the decode was stretched to the depth of the
// unit's longest cone (eight LUT levels) and set the unit's Fmax.
(* keep_hierarchy *)
module ecc_table_ram
  import ztrig_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter int TABLES = 1,
  parameter string INIT_FILE = "",
  parameter string UPPER_INIT_FILE = "",
  localparam int TABLE_BITS = $clog2(DEPTH),
  localparam int ADDRESS_BITS = TABLE_BITS + $clog2(TABLES)
) (
  input  logic                    core_clk,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [11:0]             read_data,
  output logic                    read_corrected,
  output logic                    read_uncorrectable,

  input  logic                    ctrl_clk,
  input  logic [TABLES-1:0]       port_enable,
  input  logic                    port_write,
  input  logic [TABLE_BITS-1:0]   port_address,
  input  logic [17:0]             port_write_data,
  output logic [17:0]             port_read_data
);

  if (TABLES != 1 && TABLES != 2) begin : g_tables_error
    $error("ecc_table_ram: TABLES must be 1 or 2");
  end

  logic [17:0] memory [DEPTH * TABLES];

  initial begin
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, memory, 0, DEPTH - 1);
    if (TABLES == 2 && UPPER_INIT_FILE != "")
      $readmemh(UPPER_INIT_FILE, memory, DEPTH, 2 * DEPTH - 1);
  end

  // datapath port: EBR read, raw word, decode
  logic [17:0] core_word;
  logic [17:0] raw_word;

  // The EBR has no output register here (4.26 ns clock to output) and can be
  // placed far from its readers. Its word is registered with no logic in
  // between, so the flip-flops can sit beside the EBR, and the next stage
  // decodes it whole.
  always_ff @(posedge core_clk) begin
    core_word <= memory[read_address];
    raw_word <= core_word;
  end

  // syndromes of one flipped bit
  function automatic logic [63:0] single_error_syndromes();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int row = 0; row < 6; row++)
      table_bits[1 << row] = 1'b1;
    for (int k = 0; k < 12; k++)
      table_bits[hsiao_column(k)] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [63:0] SINGLE_ERROR = single_error_syndromes();

  always_ff @(posedge core_clk) begin
    logic [5:0] syndrome;
    logic [11:0] flip;
    syndrome = raw_word[17:12] ^ secded_check(raw_word[11:0]);
    for (int k = 0; k < 12; k++)
      flip[k] = syndrome == hsiao_column(k);
    read_data <= raw_word[11:0] ^ flip;
    read_corrected <= SINGLE_ERROR[syndrome];
    read_uncorrectable <= syndrome != '0 && !SINGLE_ERROR[syndrome];
  end

  // host and scrubber port, the enables are one-hot
  logic [ADDRESS_BITS-1:0] port_word;

  if (TABLES == 2) begin : g_upper
    assign port_word = {port_enable[1], port_address};
  end else begin : g_single
    assign port_word = port_address;
  end

  always_ff @(posedge ctrl_clk) begin
    if (|port_enable) begin
      if (port_write)
        memory[port_word] <= port_write_data;
      port_read_data <= memory[port_word];
    end
  end

endmodule
