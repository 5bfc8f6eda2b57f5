// SECDED-protected table RAM, one DP16KD, core read port and ctrl port
// Kept out of flattening so that abc9 maps the decode against its own depth.
// Flattened into track_fit, the decode was stretched to the depth of the
// unit's longest cone (eight LUT levels) and set the unit's Fmax.
(* keep_hierarchy *)
module ecc_table_ram
  import ztrig_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter string INIT_FILE = "",
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    core_clk,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [11:0]             read_data,
  output logic                    read_corrected,
  output logic                    read_uncorrectable,

  input  logic                    ctrl_clk,
  input  logic                    port_enable,
  input  logic                    port_write,
  input  logic [ADDRESS_BITS-1:0] port_address,
  input  logic [17:0]             port_write_data,
  output logic [17:0]             port_read_data
);

  logic [17:0] memory [DEPTH];

  initial begin
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, memory);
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

  // host and scrubber port
  always_ff @(posedge ctrl_clk) begin
    if (port_enable) begin
      if (port_write)
        memory[port_address] <= port_write_data;
      port_read_data <= memory[port_address];
    end
  end

endmodule
