// One monitoring histogram EBR, core read-modify-write port and ctrl host read port
module histogram_ram
  import ztrig_pkg::*;
#(
  parameter int ADDRESS_BITS = 6,
  // one EBR of a pair: read data is zero unless this EBR was the one read
  parameter bit SHARED = 1'b0
) (
  input  logic                    core_clk,
  input  logic [ADDRESS_BITS-1:0] port_a_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    port_a_select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    port_a_write,
  input  logic [17:0]             port_a_write_data,
  output logic [17:0]             port_a_read_data,
  output logic [5:0][2:0]         port_a_partial,
  input  logic                    ctrl_clk,
  input  logic                    port_b_enable,
  input  logic [ADDRESS_BITS-1:0] port_b_address,
  output logic [17:0]             port_b_read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // The depth would otherwise map to LUT RAM, and every RAM must be an EBR.
  (* ram_style = "block" *) logic [17:0] memory [DEPTH];

  initial
    for (int word = 0; word < DEPTH; word++)
      memory[word] = '0;

  // port A, EBR output register after the array
  logic [17:0] port_a_word;
  logic        port_a_selected;

  always_ff @(posedge core_clk) begin
    if (port_a_write)
      memory[port_a_address] <= port_a_write_data;
    else
      port_a_word <= memory[port_a_address];
  end

  always_ff @(posedge core_clk)
    port_a_selected <= !SHARED || port_a_select;

  // The EBR output has no output register and a clock-to-out of about 4 ns,
  // so only one LUT level may follow it. Each syndrome bit is registered as
  // three XORs of at most four word bits, joined in the next cycle. In a
  // pair the registers of the EBR not read are cleared through their reset
  // pins, so the two can be joined by an OR.
  always_ff @(posedge core_clk) begin
    if (!port_a_selected) begin
      port_a_read_data <= '0;
      port_a_partial <= '0;
    end else begin
      port_a_read_data <= port_a_word;
      for (int row = 0; row < 6; row++)
        for (int group = 0; group < 3; group++)
          port_a_partial[row][group] <= ^(port_a_word & syndrome_group_mask(row, group));
    end
  end

  // Port B runs on ctrl_clk and is driven from the register file's own
  // request. On core_clk the two ports would be one clock domain, and
  // synthesis then doubles the RAM to model reads during a write on the other
  // port. The output is reset through the EBR reset pin whenever the port
  // is not enabled, so the words of all histogram EBRs share one decoder
  // behind an OR.
  always_ff @(posedge ctrl_clk)
    if (port_b_enable)
      port_b_read_data <= memory[port_b_address];
    else
      port_b_read_data <= '0;

endmodule
