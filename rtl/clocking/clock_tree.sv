// Hard clocking primitives of the image: three PLLs, edge clocks, dividers and clock switches.
module clock_tree (
    input  logic ref_clk,
    input  logic osc_clk,
    input  logic eth_rx_clk,

    input  logic main_pll_reset,
    input  logic right_pll_reset,
    input  logic core_backup_select,
    input  logic tx_backup_select,
    input  logic left_edge_stop,
    input  logic right_edge_stop,
    input  logic tx_edge_stop,
    input  logic left_divider_reset,
    input  logic right_divider_reset,
    input  logic tx_divider_reset,

    output logic edge_left_bank6,
    output logic edge_left_bank7,
    output logic edge_right,
    output logic edge_tx,
    output logic sclk_left,
    output logic sclk_right,
    output logic sclk_tx,
    output logic core_clk,
    output logic osc_global,
    output logic ref_global,
    output logic ctrl_clk,
    output logic eth_tx_clk,
    output logic eth_tx_clk90,
    output logic eth_rx_global,

    output logic main_lock,
    output logic right_lock,
    output logic local_lock
);

    logic main_edge, main_core, main_ctrl, main_feedback;
    logic right_edge, right_feedback;
    logic backup_edge, backup_core, backup_ctrl, local_feedback;

    // Global buffers. nextpnr hands out the sixteen global lines in reverse order of instance
    // name, and only lines 0 to 7 reach the clock pins of EBRs, multipliers and the clock
    // switches. Buffers whose clocks reach such pins are named fabric_* so that they sort after
    // the buffer_* ones and are served first. Each switch input that has no buffer of its own
    // takes a further low line, so the local PLL's 125 MHz output reaches the core switch
    // through the eth_tx_clk buffer. flow/check_globals.py checks the count before placement.
    logic eth_tx_clk90_local, left_divided, right_divided, tx_divided;

    DCCA buffer_osc (.CLKI(osc_clk), .CE(1'b1), .CLKO(osc_global));
    DCCA buffer_ref (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_global));
    DCCA buffer_eth_tx90 (.CLKI(eth_tx_clk90_local), .CE(1'b1), .CLKO(eth_tx_clk90));
    DCCA buffer_sclk_tx (.CLKI(tx_divided), .CE(1'b1), .CLKO(sclk_tx));
    DCCA buffer_eth_rx (.CLKI(eth_rx_clk), .CE(1'b1), .CLKO(eth_rx_global));
    DCCA fabric_eth_tx (.CLKI(backup_core), .CE(1'b1), .CLKO(eth_tx_clk));
    DCCA fabric_sclk_left (.CLKI(left_divided), .CE(1'b1), .CLKO(sclk_left));
    DCCA fabric_sclk_right (.CLKI(right_divided), .CE(1'b1), .CLKO(sclk_right));

    // Main PLL (ULC): 62.5 MHz in, VCO 500 MHz, zero phase on every output
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0),
        .PLLRST_ENA("ENABLED"), .INT_LOCK_STICKY("DISABLED")
    ) main_pll (
        .CLKI(ref_clk), .CLKFB(main_feedback), .CLKINTFB(main_feedback),
        .RST(main_pll_reset), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(main_edge), .CLKOS(main_core), .CLKOS2(main_ctrl), .CLKOS3(),
        .LOCK(main_lock), .INTLOCK(), .REFCLK()
    );

    // Right PLL (LRC), fed from ref_clk over the clock network
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .PLLRST_ENA("ENABLED"), .INT_LOCK_STICKY("DISABLED")
    ) right_pll (
        .CLKI(ref_clk), .CLKFB(right_feedback), .CLKINTFB(right_feedback),
        .RST(right_pll_reset), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(right_edge), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(right_lock), .INTLOCK(), .REFCLK()
    );

    // Local PLL (LLC): 25 MHz in, VCO 500 MHz; CLKOS2 lags CLKOS by one VCO period (90 degrees)
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0),
        .PLLRST_ENA("DISABLED"), .INT_LOCK_STICKY("DISABLED")
    ) local_pll (
        .CLKI(osc_clk), .CLKFB(local_feedback), .CLKINTFB(local_feedback),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(backup_edge), .CLKOS(backup_core), .CLKOS2(eth_tx_clk90_local), .CLKOS3(backup_ctrl),
        .LOCK(local_lock), .INTLOCK(), .REFCLK()
    );

    // Receive edge clocks, one ECLKSYNCB per bank
    ECLKSYNCB left_sync_bank6 (.ECLKI(main_edge), .STOP(left_edge_stop), .ECLKO(edge_left_bank6));
    ECLKSYNCB left_sync_bank7 (.ECLKI(main_edge), .STOP(left_edge_stop), .ECLKO(edge_left_bank7));
    ECLKSYNCB right_sync (.ECLKI(right_edge), .STOP(right_edge_stop), .ECLKO(edge_right));

    // Transmit edge clock, switched to the local PLL while the reference is lost
    logic tx_bridge;
    ECLKBRIDGECS tx_switch (.CLK0(main_edge), .CLK1(backup_edge), .SEL(tx_backup_select), .ECSOUT(tx_bridge));
    ECLKSYNCB tx_sync (.ECLKI(tx_bridge), .STOP(tx_edge_stop), .ECLKO(edge_tx));

    CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(edge_left_bank7), .RST(left_divider_reset), .ALIGNWD(1'b0), .CDIVX(left_divided));
    CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(edge_right), .RST(right_divider_reset), .ALIGNWD(1'b0), .CDIVX(right_divided));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(edge_tx), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_divided));

    // Core and control clocks keep running from the local PLL during a reference loss. NEG mode
    // switches on falling edges and needs edges on the clock it leaves. The local PLL sits on
    // input 0, the one selected at power-up, because the main PLL is still held in reset then and
    // a switch away from it could never finish.
    DCSC #(.DCSMODE("NEG")) switch_core (
        .CLK0(eth_tx_clk), .CLK1(main_core),
        .SEL0(!core_backup_select), .SEL1(!core_backup_select), .MODESEL(1'b0),
        .DCSOUT(core_clk)
    );
    DCSC #(.DCSMODE("NEG")) switch_ctrl (
        .CLK0(backup_ctrl), .CLK1(main_ctrl),
        .SEL0(!core_backup_select), .SEL1(!core_backup_select), .MODESEL(1'b0),
        .DCSOUT(ctrl_clk)
    );

endmodule
