// Clocks, clock supervision and per-domain resets of the image.
module clock_unit
    import clocking_pkg::*;
#(
    parameter int GOOD_WINDOWS = 16,
    parameter int LOCK_STABLE = 1000,
    parameter int LOCK_TIMEOUT = 500_000,
    parameter int PLL_RESET_MIN = 25_000,
    parameter int RESET_WAIT = 2000
) (
    input  logic        ref_clk,
    input  logic        osc_clk,
    input  logic        eth_rx_clk,

    output logic        edge_left_bank6,
    output logic        edge_left_bank7,
    output logic        edge_right,
    output logic        edge_tx,
    output logic        sclk_left,
    output logic        sclk_right,
    output logic        sclk_tx,
    output logic        core_clk,
    output logic        ctrl_clk,
    output logic        eth_tx_clk,
    output logic        eth_tx_clk90,
    output logic        osc_clk_global,
    output logic        eth_rx_clk_global,

    output logic        core_rst,
    output logic        ctrl_rst,
    output logic        sclk_left_rst,
    output logic        sclk_right_rst,
    output logic        sclk_tx_rst,
    output logic        eth_tx_rst,
    output logic [2:0]  eth_tx_rst_copies,
    output logic        eth_rx_rst,

    output logic        left_divider_reset,
    output logic        tx_divider_reset,
    output logic        left_bridge_set,
    output logic        tx_bridge_set,

    output logic        reference_good,
    output logic        crossing_hold,
    output logic [15:0] status
);

    supervisor_state_t supervisor;
    logic main_lock, right_lock, local_lock;
    logic right_divider_reset;
    logic right_bridge_set;
    logic release_done, left_phase_ok, tx_phase_ok;
    logic ref_global;

    clock_tree tree (
        .ref_clk, .osc_clk, .eth_rx_clk,
        .main_pll_reset(supervisor.main_pll_reset),
        .right_pll_reset(supervisor.right_pll_reset),
        .core_backup_select(supervisor.core_backup_select),
        .tx_backup_select(supervisor.tx_backup_select),
        .left_edge_stop(supervisor.rx_edge_stop),
        .right_edge_stop(supervisor.rx_edge_stop),
        .tx_edge_stop(supervisor.tx_edge_stop),
        .left_divider_reset, .right_divider_reset, .tx_divider_reset,
        .edge_left_bank6, .edge_left_bank7, .edge_right, .edge_tx,
        .sclk_left, .sclk_right, .sclk_tx, .core_clk, .ctrl_clk, .eth_tx_clk, .eth_tx_clk90,
        .osc_global(osc_clk_global), .ref_global, .eth_rx_global(eth_rx_clk_global),
        .main_lock, .right_lock, .local_lock
    );

    (* keep *) logic core_toggle = 1'b0;

    always_ff @(posedge core_clk) core_toggle <= !core_toggle;

    clock_supervisor #(
        .GOOD_WINDOWS(GOOD_WINDOWS), .LOCK_STABLE(LOCK_STABLE), .LOCK_TIMEOUT(LOCK_TIMEOUT),
        .PLL_RESET_MIN(PLL_RESET_MIN), .RESET_WAIT(RESET_WAIT)
    ) supervision (
        .osc_clk(osc_clk_global), .ref_clk(ref_global), .main_lock, .right_lock, .local_lock,
        .release_done, .left_phase_ok, .tx_phase_ok, .core_toggle,
        .state(supervisor)
    );

    // Supervisor levels that cross through a synchronizer are votes, so each is registered on
    // osc_clk first, which keeps a glitch of the vote away from the synchronizer's first flop.
    logic [3:0] holds_osc = 4'b1100;
    logic reference_good_osc = 1'b0;
    logic crossing_hold_osc = 1'b1;

    always_ff @(posedge osc_clk_global) begin
        holds_osc <= {supervisor.rx_divider_hold, supervisor.tx_divider_hold,
                      supervisor.left_release_falling, supervisor.tx_release_falling};
        reference_good_osc <= supervisor.reference_good;
        crossing_hold_osc <= supervisor.crossing_hold;
    end

    divider_release release_dividers (
        .core_clk, .sclk_left, .sclk_tx,
        .rx_hold(holds_osc[3]),
        .tx_hold(holds_osc[2]),
        .left_release_falling(holds_osc[1]),
        .tx_release_falling(holds_osc[0]),
        .left_divider_reset, .right_divider_reset, .tx_divider_reset,
        .left_bridge_set, .tx_bridge_set, .right_bridge_set,
        .release_done, .left_phase_ok, .tx_phase_ok
    );

    // Per-domain resets
    clocking_reset ctrl_bridge (.clk(ctrl_clk), .request(supervisor.ctrl_reset), .reset(ctrl_rst));
    clocking_reset core_bridge (.clk(core_clk), .request(supervisor.core_reset), .reset(core_rst));
    clocking_reset left_bridge (.clk(sclk_left), .request(supervisor.rx_reset | left_divider_reset), .reset(sclk_left_rst));
    clocking_reset right_bridge (.clk(sclk_right), .request(supervisor.rx_reset | right_bridge_set), .reset(sclk_right_rst));
    clocking_reset tx_bridge (.clk(sclk_tx), .request(supervisor.tx_reset | tx_divider_reset), .reset(sclk_tx_rst));
    logic eth_tx_request, eth_tx_early;
    assign eth_tx_request = !local_lock | supervisor.ctrl_reset;
    clocking_reset eth_tx_bridge (.clk(eth_tx_clk), .request(eth_tx_request), .reset(eth_tx_rst), .early(eth_tx_early));

    // The register bus lies across the die from the local PLL, so it takes its reset from three
    // copies of the bridge's last flop, for its FIFOs, engine and transmitter, which the flow binds
    // beside the RGMII pins. They are set from the bridge's first flop, not from the request, so
    // the request's asynchronous route stays short and the long route into the copies is an
    // eth_tx_clk path that nextpnr times. Assertion stays immediate and release matches eth_tx_rst.
    for (genvar c = 0; c < 3; c++) begin : g_eth_tx_duplicate
        kept_register #(.INITIAL(1'b1), .ASYNC_SET(1'b1)) u_register (
            .clk(eth_tx_clk), .set(eth_tx_early), .d(eth_tx_early), .q(eth_tx_rst_copies[c])
        );
    end
    clocking_reset eth_rx_bridge (.clk(eth_rx_clk_global), .request(supervisor.ctrl_reset), .reset(eth_rx_rst));

    // Levels for the transmit block builders and the control domain
    clocking_sync tx_good (.clk(sclk_tx), .in(reference_good_osc), .out(reference_good));
    clocking_sync #(.INIT(1'b1)) hold (.clk(ctrl_clk), .in(crossing_hold_osc), .out(crossing_hold));

    // Status word, relock count in Gray code across the crossing
    logic [7:0] relocks_gray, relocks_gray_s;
    logic [7:0] flags_s;

    logic running, core_stalled;

    assign relocks_gray = supervisor.relocks ^ (supervisor.relocks >> 1);
    assign running = supervisor.step == RUNNING;
    assign core_stalled = supervisor.core_idle == 6'd32;

    // The status is registered on osc_clk like the levels above, because the Gray code and the
    // compares add logic to the vote. The PLL locks come straight from the hard blocks.
    logic [12:0] status_osc = '0;

    always_ff @(posedge osc_clk_global)
        status_osc <= {relocks_gray,
                       running,
                       core_stalled,
                       supervisor.phase_alarm,
                       supervisor.core_backup_select,
                       supervisor.reference_good};

    clocking_sync #(.WIDTH(16)) status_sync (
        .clk(ctrl_clk),
        .in({status_osc, local_lock, right_lock, main_lock}),
        .out({relocks_gray_s, flags_s})
    );

    function automatic logic [7:0] binary(input logic [7:0] gray);
        for (int i = 7; i >= 0; i--) binary[i] = ^(gray >> i);
    endfunction

    assign status = {binary(relocks_gray_s), flags_s};

endmodule
