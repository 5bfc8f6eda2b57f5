// Releases the receive and transmit dividers from core_clk once the supervisor drops their hold,
// then checks that sclk_left and sclk_tx rise in the first half of the core_clk cycle. Each left
// divider is released from a rising- or a falling-edge flop of its own, which moves its start by
// one edge clock period, so the supervisor's retry on the other edge corrects a wrong phase.
module divider_release #(
    parameter int START_DELAY = 8,
    parameter int CHECK_CYCLES = 16
) (
    input  logic core_clk,
    input  logic sclk_left,
    input  logic sclk_tx,
    input  logic rx_hold,
    input  logic tx_hold,
    input  logic left_release_falling,
    input  logic tx_release_falling,
    output logic left_divider_reset,
    output logic right_divider_reset,
    output logic tx_divider_reset,
    output logic left_bridge_set,
    output logic tx_bridge_set,
    output logic right_bridge_set,
    output logic release_done,
    output logic left_phase_ok,
    output logic tx_phase_ok
);

    logic rx_hold_s, tx_hold_s, left_falling_s, tx_falling_s;

    clocking_sync #(.WIDTH(4), .INIT(4'b1100)) holds (
        .clk(core_clk),
        .in({rx_hold, tx_hold, left_release_falling, tx_release_falling}),
        .out({rx_hold_s, tx_hold_s, left_falling_s, tx_falling_s})
    );

    // Release flops on both edges of core_clk
    (* keep *) logic rx_rise = 1'b1, tx_rise = 1'b1, rx_fall = 1'b1, tx_fall = 1'b1;

    always_ff @(posedge core_clk) begin
        rx_rise <= rx_hold_s;
        tx_rise <= tx_hold_s;
    end

    always_ff @(negedge core_clk) begin
        rx_fall <= rx_hold_s;
        tx_fall <= tx_hold_s;
    end

    assign left_divider_reset = left_falling_s ? rx_fall : rx_rise;

    // The right divider is 120 columns from the others, and one flop beside the left ones reached
    // it in 8.43 ns on one routing. Its release goes through two flops of its own, the second
    // boxed beside the divider, and lands one core_clk cycle after the left release. The right
    // phase is free, so the later release changes nothing else. The right domain's reset bridge
    // takes the free first flop, a cycle early like the ring bridges, because from the box the
    // route into the bridge took 8.76 ns on one routing.
    logic right_early;

    kept_register #(.INITIAL(1'b1)) right_release_early (
        .clk(core_clk),
        .set(1'b0),
        .d(rx_hold_s),
        .q(right_early)
    );

    assign right_bridge_set = right_early;

    kept_register #(.INITIAL(1'b1)) right_release (
        .clk(core_clk),
        .set(1'b0),
        .d(right_early),
        .q(right_divider_reset)
    );
    assign tx_divider_reset = tx_falling_s ? tx_fall : tx_rise;

    // The ring bridges take their set from the hold itself, half a core_clk cycle or more ahead of
    // the release. A divided clock stays low while its divider is held, so a bridge released early
    // still starts on the divider's first edge, and its route gets that half cycle of margin over
    // the route to RST instead of having to be shorter.
    assign left_bridge_set = rx_hold_s;
    assign tx_bridge_set = tx_hold_s;

    // Phase detectors: each divided clock toggles a flop, which core_clk samples on both edges.
    // Equal samples mean the divided clock rose in the first half of the core_clk cycle.
    (* keep *) logic left_toggle = 1'b0, tx_toggle = 1'b0;

    always_ff @(posedge sclk_left) left_toggle <= !left_toggle;
    always_ff @(posedge sclk_tx) tx_toggle <= !tx_toggle;

    (* keep *) logic left_fall_sample, tx_fall_sample;
    (* keep *) logic left_rise_sample, tx_rise_sample, left_fall_held, tx_fall_held;
    logic left_match, tx_match;

    always_ff @(negedge core_clk) begin
        left_fall_sample <= left_toggle;
        tx_fall_sample <= tx_toggle;
    end

    always_ff @(posedge core_clk) begin
        left_rise_sample <= left_toggle;
        tx_rise_sample <= tx_toggle;
        left_fall_held <= left_fall_sample;
        tx_fall_held <= tx_fall_sample;
        left_match <= left_rise_sample == left_fall_held;
        tx_match <= tx_rise_sample == tx_fall_held;
    end

    // Check window after each release; a held left divider counts as correct
    localparam int COUNT_BITS = $clog2(START_DELAY + CHECK_CYCLES + 2);
    logic [COUNT_BITS-1:0] count;
    logic left_mismatch, tx_mismatch;

    always_ff @(posedge core_clk) begin
        if (tx_hold_s) begin
            count <= '0;
            left_mismatch <= 1'b0;
            tx_mismatch <= 1'b0;
            left_phase_ok <= 1'b0;
            tx_phase_ok <= 1'b0;
            release_done <= 1'b0;
        end else if (count != COUNT_BITS'(START_DELAY + CHECK_CYCLES + 1)) begin
            count <= count + 1'b1;
            if (count >= COUNT_BITS'(START_DELAY)) begin
                left_mismatch <= left_mismatch | (!rx_hold_s & !left_match);
                tx_mismatch <= tx_mismatch | !tx_match;
            end
            if (count == COUNT_BITS'(START_DELAY + CHECK_CYCLES)) begin
                left_phase_ok <= !left_mismatch;
                tx_phase_ok <= !tx_mismatch;
            end
        end else begin
            release_done <= 1'b1;
        end
    end

endmodule
