// regbus_top with access to its flip-flops and RAM words for the C++ testbench. The ports are
// those of regbus_top, so the model is built under the name Vregbus_top.
module regbus_fault_top #(
  parameter int HOLD_TICK_BITS = 20
) (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_clk90,
  input  logic [2:0]  eth_tx_rst,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  output logic        req,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        error,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        ecc_ram,
  output logic [10:0] ecc_address
);

  regbus_top #(.HOLD_TICK_BITS(HOLD_TICK_BITS)) dut (.*);

`ifdef REGBUS_FAULT_TARGETS
  `include "regbus_fault_targets.svh"
`else
  // hooks without a target list, for a build that injects nothing
  export "DPI-C" function fault_flip;
  export "DPI-C" function fault_get;
  export "DPI-C" function fault_set;
  export "DPI-C" function fault_ram_flip;

  function automatic void fault_flip(input int target, input int bit_index);
  endfunction

  function automatic longint fault_get(input int target);
    return 0;
  endfunction

  function automatic void fault_set(input int target, input longint value);
  endfunction

  function automatic void fault_ram_flip(input int ram, input int word, input int bit_index);
  endfunction
`endif

endmodule
