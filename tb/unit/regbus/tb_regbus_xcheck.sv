// Four-state check: no unknown control output once the resets are released
`timescale 1ns/1ps
module tb_regbus_xcheck;

  logic eth_rx_clk = 0, eth_tx_clk = 0, eth_tx_clk90 = 0, ctrl_clk = 0;
  logic eth_rx_rst = 1, ctrl_rst = 1;
  logic [2:0] eth_tx_rst = '1;
  logic [3:0] rgmii_rxd = 4'd0;
  logic rgmii_rx_ctl = 1'b0;
  logic ack = 1'b0, error = 1'b0;
  logic [31:0] read_data = '0;

  wire [3:0] rgmii_txd;
  wire rgmii_tx_ctl, rgmii_txc, req, write, ecc_corrected, ecc_uncorrectable, ecc_ram;
  wire [15:0] address;
  wire [31:0] write_data;
  wire [10:0] ecc_address;

  always #4 eth_rx_clk = !eth_rx_clk;
  always #3.9995 eth_tx_clk = !eth_tx_clk;
  initial begin
    #2;
    forever #3.9995 eth_tx_clk90 = !eth_tx_clk90;
  end
  always #8.0015 ctrl_clk = !ctrl_clk;

  regbus_top dut (
    .eth_rx_clk, .eth_rx_rst, .rgmii_rxd, .rgmii_rx_ctl,
    .eth_tx_clk, .eth_tx_clk90, .eth_tx_rst, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .ctrl_clk, .ctrl_rst,
    .mac_address(48'h025A54524701), .ip_address(32'hC0A80132),
    .req, .write, .address, .write_data, .ack, .read_data, .error,
    .ecc_corrected, .ecc_uncorrectable, .ecc_ram, .ecc_address
  );

  // Outputs are checked from 1 us after the resets end. The ECC address is
  // only meaningful with a pulse and is not checked. Icarus 13 returns true
  // for $isunknown of these concatenations even when every bit is known, so
  // the reduction XOR is compared with x instead.
  int errors = 0;
  int samples = 0;
  logic checking = 0;

  always @(posedge ctrl_clk)
    if (checking) begin
      samples++;
      if ((^{req, ecc_corrected, ecc_uncorrectable}) === 1'bx) begin
        if (errors == 0) $display("unknown at %t: req=%b ecc=%b%b", $time, req, ecc_corrected, ecc_uncorrectable);
        errors++;
      end
    end

  always @(posedge eth_tx_clk)
    if (checking) begin
      samples++;
      if ((^{rgmii_tx_ctl, rgmii_txc}) === 1'bx) begin
        if (errors == 0) $display("unknown at %t: tx_ctl=%b txc=%b", $time, rgmii_tx_ctl, rgmii_txc);
        errors++;
      end
    end

  initial begin
    #400;
    eth_rx_rst = 0;
    eth_tx_rst = 0;
    ctrl_rst = 0;
    #1000;
    checking = 1;
    #5000;
    if (samples == 0)
      $display("FAIL no samples");
    else if (errors != 0)
      $display("FAIL %0d unknown control outputs in %0d samples", errors, samples);
    else
      $display("PASS %0d samples without unknown control outputs", samples);
    $display("%0d passed, %0d failed", (samples != 0 && errors == 0) ? 1 : 0,
             (samples != 0 && errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
