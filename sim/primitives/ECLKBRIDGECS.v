`timescale 1ps/1ps
// Edge clock bridge with select. No glitch-free switching is assumed, so after SEL changes the
// output is unknown until the next rising edge of the newly selected clock; the ECLKSYNCB behind
// it must be stopped while SEL moves.
module ECLKBRIDGECS #(
    parameter integer SIM_DELAY_PS = 0
) (
    input  CLK0,
    input  CLK1,
    input  SEL,
    output ECSOUT
);
    integer changes = 0;
    integer seen0 = 0;
    integer seen1 = 0;

    always @(SEL) changes = changes + 1;
    always @(posedge CLK0) seen0 <= changes;
    always @(posedge CLK1) seen1 <= changes;

    wire settling = SEL ? seen1 != changes : seen0 != changes;
    wire selected = settling ? 1'bx : (SEL ? CLK1 : CLK0);

    // Simulation hook: SIM_DELAY_PS or +eclkbridgecs_delay_ps delays the output, so that a
    // testbench can move the edge clock and everything divided from it against the other outputs
    // of the same PLL. At 0 the output is the plain select.
    integer delay_ps;
    integer step_ps;

    initial begin
        delay_ps = SIM_DELAY_PS;
        if ($value$plusargs("eclkbridgecs_delay_ps=%d", delay_ps)) ;
        if (delay_ps < 0 || delay_ps >= 8000) begin
            $display("ECLKBRIDGECS %m: delay %0d ps outside 0 to 7999 ps, taken as 0", delay_ps);
            delay_ps = 0;
        end
        step_ps = delay_ps / 4;
    end

    // In Verilator 5 a delayed nonblocking assignment takes its right-hand side when the delay
    // ends, not when it starts. The delay is therefore split into four stages, each shorter
    // than the 2 ns half period of a 250 MHz edge clock, so both simulators give the same edges.
    reg stage1 = 1'b0;
    reg stage2 = 1'b0;
    reg stage3 = 1'b0;
    reg delayed = 1'b0;

    always @(selected) if (delay_ps > 0) stage1 <= #(step_ps) selected;
    always @(stage1) stage2 <= #(step_ps) stage1;
    always @(stage2) stage3 <= #(step_ps) stage2;
    always @(stage3) delayed <= #(delay_ps - 3 * step_ps) stage3;

    assign ECSOUT = delay_ps > 0 ? delayed : selected;
endmodule
