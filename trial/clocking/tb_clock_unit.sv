`timescale 1ps/1ps
// Clock unit on the primitive models: power-up, a reference loss in mid-run and the relock.
module tb_clock_unit;
    import clocking_pkg::*;

    logic ref_clk = 0, osc_clk = 0, eth_rx_clk = 0, ref_running = 1;

    always #8000 if (ref_running) ref_clk = !ref_clk;
    always #20000 osc_clk = !osc_clk;
    always #4000 eth_rx_clk = !eth_rx_clk;

    logic edge_left_bank6, edge_left_bank7, edge_right, edge_tx;
    logic sclk_left, sclk_right, sclk_tx, core_clk, ctrl_clk, eth_tx_clk, eth_tx_clk90;
    logic osc_clk_global, eth_rx_clk_global;
    logic core_rst, ctrl_rst, sclk_left_rst, sclk_right_rst, sclk_tx_rst, eth_tx_rst, eth_rx_rst;
    logic [2:0] eth_tx_rst_copies;
    logic left_divider_reset, tx_divider_reset, left_bridge_set, tx_bridge_set;
    logic reference_good, crossing_hold;
    logic [15:0] status;

    clock_unit #(
        .GOOD_WINDOWS(2), .LOCK_STABLE(50), .LOCK_TIMEOUT(20_000), .PLL_RESET_MIN(500), .RESET_WAIT(100)
    ) dut (.*);

    // Glitch watch on the switched clocks
    logic watching = 0;
    pulse_monitor core_monitor (.clk(core_clk), .enable(watching));
    pulse_monitor ctrl_monitor (.clk(ctrl_clk), .enable(watching));
    pulse_monitor tx_monitor (.clk(sclk_tx), .enable(watching));

    // sclk_tx and sclk_left against core_clk: rising edges must coincide
    longint core_rise = 0;
    int tx_misaligned = 0, left_misaligned = 0;

    always @(posedge core_clk) core_rise = $time;
    always @(posedge sclk_tx) #1 if (!sclk_tx_rst && reference_good && $time - 1 != core_rise) tx_misaligned++;
    always @(posedge sclk_left) #1 if (!sclk_left_rst && reference_good && $time - 1 != core_rise) left_misaligned++;

    // The register bus reset copies follow eth_tx_rst exactly, in assertion and release
    int copy_mismatches = 0;

    always @(eth_tx_rst or eth_tx_rst_copies) #1 if (eth_tx_rst_copies !== {3{eth_tx_rst}}) copy_mismatches++;

    // Step trace
    step_t last_step = POWER_UP;

    int retries = 0;

    step_t step_now;

    always @(posedge osc_clk_global) if (dut.supervisor.step != last_step) begin
        step_now = dut.supervisor.step;
        $display("tb_clock_unit: %0t ns step %s", $time / 1000, step_now.name());
        if (dut.supervisor.step == RETRY) retries++;
        last_step = dut.supervisor.step;
    end

    int errors = 0;
    int core_edges, ctrl_edges, tx_edges;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL tb_clock_unit: %s at %0t", message, $time);
        end
    endtask

    task automatic wait_running(input longint limit_ps, input string phase);
        longint start;
        start = $time;
        while (!(dut.supervisor.step == RUNNING && reference_good) && $time - start < limit_ps) #100_000;
        check(dut.supervisor.step == RUNNING && reference_good, {"reaches RUNNING ", phase});
        $display("tb_clock_unit: %s took %0d us", phase, ($time - start) / 1_000_000);
    endtask

    initial begin
        // Power-up: ctrl_clk runs from the local PLL before any reference lock
        #30_000_000 check(!ctrl_rst && dut.supervisor.core_backup_select, "control domain out of reset on the local PLL");
        watching = 1;
        wait_running(600_000_000, "after power-up");
        check(!core_rst && !sclk_left_rst && !sclk_right_rst && !sclk_tx_rst && !eth_tx_rst && !eth_rx_rst, "every domain out of reset");
        check(!crossing_hold, "crossing hold released");
        check((^{status, reference_good, crossing_hold, core_rst, ctrl_rst, sclk_left_rst, sclk_right_rst,
                 sclk_tx_rst, eth_tx_rst, eth_rx_rst}) !== 1'bx,
              $sformatf("no unknown control output after reset (status %b, good %b, hold %b, resets %b)", status,
                        reference_good, crossing_hold, {core_rst, ctrl_rst, sclk_left_rst, sclk_right_rst, sclk_tx_rst, eth_tx_rst, eth_rx_rst}));
        #2_000_000 check(tx_misaligned == 0 && left_misaligned == 0, "sclk_tx and sclk_left rise with core_clk");
        check(status[0] && status[1] && status[2] && status[3] && status[7], $sformatf("status %b shows locks, reference good and running", status));
        $display("tb_clock_unit: divider releases retried so far: %0d", retries);

        // One prescaler stopped is not a loss
        force dut.supervision.g_copy[1].prescaler.count = 4'd0;
        #50_000_000 check(dut.supervisor.step == RUNNING && reference_good, "one stopped prescaler does not declare a loss");
        release dut.supervision.g_copy[1].prescaler.count;

        // An upset in one supervisor copy heals and changes nothing outside
        dut.supervision.g_copy[0].u_copy.own.step = LOSS;
        dut.supervision.g_copy[2].u_copy.own.timer = 19'h5a5a5;
        #200_000 check(dut.supervision.g_copy[0].u_copy.own == dut.supervision.g_copy[1].u_copy.own
                       && dut.supervision.g_copy[2].u_copy.own == dut.supervision.g_copy[1].u_copy.own, "upset copies heal");
        check(dut.supervisor.step == RUNNING && reference_good, "upsets leave the vote running");

        // Reference loss: flagged, clocks switched to the local PLL without glitches
        core_monitor.clear();
        ctrl_monitor.clear();
        tx_monitor.clear();
        ref_running = 0;
        #10_000_000 check(!reference_good, "reference loss flagged within 10 us");
        #20_000_000 check(dut.supervisor.core_backup_select && dut.supervisor.main_pll_reset, "backup clocks selected and reference PLLs held");
        core_edges = core_monitor.rising_edges;
        ctrl_edges = ctrl_monitor.rising_edges;
        tx_edges = tx_monitor.rising_edges;
        #20_000_000 check(core_monitor.rising_edges - core_edges > 2000 && ctrl_monitor.rising_edges - ctrl_edges > 1000,
                          "core_clk and ctrl_clk run during the loss");
        check(!sclk_tx_rst && tx_monitor.rising_edges - tx_edges > 2000, "transmit clock runs during the loss");

        // Relock
        ref_running = 1;
        wait_running(600_000_000, "after the relock");
        #2_000_000 check(tx_misaligned == 0 && left_misaligned == 0, "sclk_tx and sclk_left rise with core_clk after the relock");
        check(status[15:8] == 8'd1, "one relock counted");
        $display("tb_clock_unit: divider releases retried in all: %0d", retries);
        check(core_monitor.shortest_high >= 4000 && core_monitor.shortest_low >= 4000, "no runt pulse on core_clk");
        check(ctrl_monitor.shortest_high >= 8000 && ctrl_monitor.shortest_low >= 8000, "no runt pulse on ctrl_clk");
        check(tx_monitor.shortest_high >= 4000 && tx_monitor.shortest_low >= 4000, "no runt pulse on sclk_tx");

        check(copy_mismatches == 0, "the eth_tx_rst copies follow eth_tx_rst");

        if (errors == 0) $display("PASS tb_clock_unit");
        else $fatal(1, "tb_clock_unit: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000_000;
        $fatal(1, "tb_clock_unit: time limit");
    end
endmodule
