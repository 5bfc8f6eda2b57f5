// Register bus: RGMII, ARP, IPv4/UDP request protocol and register master
module regbus_top #(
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

  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] tx_data;
  logic       tx_valid;

  regbus_rgmii_rx u_rgmii_rx (
    .eth_rx_clk,
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .rx_data,
    .rx_valid,
    .rx_error
  );

  regbus_core #(.HOLD_TICK_BITS(HOLD_TICK_BITS)) u_core (
    .eth_rx_clk,
    .eth_rx_rst,
    .rx_data,
    .rx_valid,
    .rx_error,
    .eth_tx_clk,
    .eth_tx_rst,
    .tx_data,
    .tx_valid,
    .ctrl_clk,
    .ctrl_rst,
    .mac_address,
    .ip_address,
    .req,
    .write,
    .address,
    .write_data,
    .ack,
    .read_data,
    .error,
    .ecc_corrected,
    .ecc_uncorrectable,
    .ecc_ram,
    .ecc_address
  );

  regbus_rgmii_tx u_rgmii_tx (
    .eth_tx_clk,
    .eth_tx_clk90,
    .tx_data,
    .tx_valid,
    .rgmii_txd,
    .rgmii_tx_ctl,
    .rgmii_txc
  );

endmodule
