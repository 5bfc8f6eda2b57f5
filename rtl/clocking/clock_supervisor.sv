// Triplicated clock supervisor: three prescalers, three synchronizers, three copies and the output vote.
module clock_supervisor
    import clocking_pkg::*;
#(
    parameter int GOOD_WINDOWS = 16,
    parameter int LOCK_STABLE = 1000,
    parameter int LOCK_TIMEOUT = 500_000,
    parameter int PLL_RESET_MIN = 25_000,
    parameter int RESET_WAIT = 2000
) (
    input  logic              osc_clk,
    input  logic              ref_clk,
    input  logic              main_lock,
    input  logic              right_lock,
    input  logic              local_lock,
    input  logic              release_done,
    input  logic              left_phase_ok,
    input  logic              tx_phase_ok,
    input  logic              core_toggle,
    output supervisor_state_t state
);

    logic [2:0] raw_toggle, toggle;
    logic [3:0] prescale [3];
    supervisor_state_t copy_state [3];

    for (genvar i = 0; i < 3; i++) begin : g_copy
        (* keep *) reference_prescaler prescaler (
            .ref_clk, .other_a(prescale[(i + 1) % 3]), .other_b(prescale[(i + 2) % 3]),
            .value(prescale[i]), .toggle(raw_toggle[i])
        );
        (* keep *) clocking_sync synchronizer (.clk(osc_clk), .in(raw_toggle[i]), .out(toggle[i]));

        (* keep *) supervisor_copy #(
            .GOOD_WINDOWS(GOOD_WINDOWS), .LOCK_STABLE(LOCK_STABLE), .LOCK_TIMEOUT(LOCK_TIMEOUT),
            .PLL_RESET_MIN(PLL_RESET_MIN), .RESET_WAIT(RESET_WAIT)
        ) u_copy (
            .osc_clk, .reference_toggle(toggle),
            .main_lock, .right_lock, .local_lock, .release_done, .left_phase_ok, .tx_phase_ok, .core_toggle,
            .other_a(copy_state[(i + 1) % 3]), .other_b(copy_state[(i + 2) % 3]),
            .q(copy_state[i])
        );
    end

    tmr_vote #(.WIDTH($bits(supervisor_state_t))) output_vote (
        .a(copy_state[0]), .b(copy_state[1]), .c(copy_state[2]), .y(state)
    );

endmodule
