// One of the three copies of the clock supervisor on osc_clk. It watches the three reference
// prescalers and the PLL locks, and walks the clocks through power-up, loss and relock: switch
// the core, control and transmit clocks, release the dividers from core_clk until their phase
// is right, then release the domain resets. The next state is computed from the vote of all
// three copies, so an upset in one copy is gone one cycle later.
(* keep_hierarchy *)
module supervisor_copy
    import clocking_pkg::*;
#(
    parameter int IDLE_LIMIT = 32,
    parameter int EDGES_LOW = 310,
    parameter int EDGES_HIGH = 330,
    parameter int GOOD_WINDOWS = 16,
    parameter int LOCK_STABLE = 1000,
    parameter int LOCK_TIMEOUT = 500_000,
    parameter int PLL_RESET_MIN = 25_000,
    parameter int SETTLE = 64,
    parameter int RELEASE_TIMEOUT = 256,
    parameter int RESET_WAIT = 2000,
    parameter int ALARM_ATTEMPTS = 8,
    parameter int CORE_IDLE_LIMIT = 32
) (
    input  logic              osc_clk,
    input  logic [2:0]        reference_toggle,
    input  logic              main_lock,
    input  logic              right_lock,
    input  logic              local_lock,
    input  logic              release_done,
    input  logic              left_phase_ok,
    input  logic              tx_phase_ok,
    input  logic              core_toggle,
    input  supervisor_state_t other_a,
    input  supervisor_state_t other_b,
    output supervisor_state_t q
);

    (* keep *) supervisor_state_t own = start_state();
    supervisor_state_t voted, next;

    tmr_vote #(.WIDTH($bits(supervisor_state_t))) vote (.a(own), .b(other_a), .c(other_b), .y(voted));

    // Own synchronizers, so an upset in one of them reaches one copy only
    logic main_lock_s, right_lock_s, local_lock_s, release_done_s, left_phase_ok_s, tx_phase_ok_s, core_toggle_s;

    clocking_sync #(.WIDTH(7)) inputs (
        .clk(osc_clk),
        .in({main_lock, right_lock, local_lock, release_done, left_phase_ok, tx_phase_ok, core_toggle}),
        .out({main_lock_s, right_lock_s, local_lock_s, release_done_s, left_phase_ok_s, tx_phase_ok_s, core_toggle_s})
    );

    // One prescaler's watchdog: edges, idle time and edge count over the frequency window
    typedef struct packed {
        logic       stopped;
        logic       in_range;
        logic [5:0] idle;
        logic [8:0] edges;
    } watch_t;

    function automatic watch_t watch(input logic toggle, input logic seen, input logic [5:0] idle,
                                     input logic [8:0] edges, input logic window_end);
        watch_t result;
        logic edge_now;
        logic [9:0] total;
        edge_now = toggle ^ seen;
        result.stopped = idle == 6'(IDLE_LIMIT);
        total = 10'(edges) + 10'(edge_now);
        result.in_range = total >= 10'(EDGES_LOW) && total <= 10'(EDGES_HIGH);
        result.idle = edge_now ? 6'd0 : result.stopped ? idle : idle + 6'd1;
        result.edges = window_end ? 9'd0 : (&edges) ? edges : edges + 9'(edge_now);
        return result;
    endfunction

    watch_t watch0, watch1, watch2;
    logic [2:0] stopped, in_range;
    logic lost, window_end, reference_ok, local_ok, plls_locked, lock_lost, core_edge, phase_done;

    always_comb begin
        next = voted;

        // Reference watchdog
        window_end = &voted.window;
        watch0 = watch(reference_toggle[0], voted.toggle_seen[0], voted.idle[0], voted.edges[0], window_end);
        watch1 = watch(reference_toggle[1], voted.toggle_seen[1], voted.idle[1], voted.edges[1], window_end);
        watch2 = watch(reference_toggle[2], voted.toggle_seen[2], voted.idle[2], voted.edges[2], window_end);
        stopped = {watch2.stopped, watch1.stopped, watch0.stopped};
        in_range = {watch2.in_range, watch1.in_range, watch0.in_range};
        next.idle = {watch2.idle, watch1.idle, watch0.idle};
        next.edges = {watch2.edges, watch1.edges, watch0.edges};
        lost = (stopped[0] & stopped[1]) | (stopped[0] & stopped[2]) | (stopped[1] & stopped[2]);
        next.toggle_seen = reference_toggle;
        next.window = voted.window + 10'd1;
        if (lost)
            next.good_windows = '0;
        else if (window_end)
            next.good_windows = !((in_range[0] & in_range[1]) | (in_range[0] & in_range[2]) | (in_range[1] & in_range[2])) ? 5'd0
                              : voted.good_windows == 5'(GOOD_WINDOWS) ? voted.good_windows : voted.good_windows + 5'd1;
        reference_ok = voted.good_windows == 5'(GOOD_WINDOWS);

        // Lock filters
        next.local_count = !local_lock_s ? 10'd0 : voted.local_count == 10'(LOCK_STABLE) ? voted.local_count : voted.local_count + 10'd1;
        local_ok = voted.local_count == 10'(LOCK_STABLE);
        next.lock_count = !(main_lock_s & right_lock_s) ? 10'd0
                        : voted.lock_count == 10'(LOCK_STABLE) ? voted.lock_count : voted.lock_count + 10'd1;
        plls_locked = voted.lock_count == 10'(LOCK_STABLE);
        next.unlock_count = (main_lock_s & right_lock_s) ? 3'd0 : (&voted.unlock_count) ? voted.unlock_count : voted.unlock_count + 3'd1;
        lock_lost = voted.unlock_count >= 3'd4;

        // Core clock activity, for the status word only
        core_edge = core_toggle_s ^ voted.core_seen;
        next.core_seen = core_toggle_s;
        next.core_idle = core_edge ? 6'd0 : voted.core_idle == 6'(CORE_IDLE_LIMIT) ? voted.core_idle : voted.core_idle + 6'd1;

        next.timer = voted.timer + 19'd1;
        phase_done = 1'b0;

        case (voted.step)
            POWER_UP: begin
                if (local_ok) begin
                    next.ctrl_reset = 1'b0;
                    next.use_main = 1'b0;
                    next.step = SWITCH;
                end
            end

            // The selects move only after the edge clocks have stopped and the dividers are held,
            // because the edge clock bridge gives no glitch-free switch.
            SWITCH: begin
                next.rx_divider_hold = 1'b1;
                next.tx_divider_hold = 1'b1;
                next.rx_edge_stop = 1'b1;
                next.tx_edge_stop = 1'b1;
                if (voted.timer == 19'(SETTLE / 2)) begin
                    next.core_backup_select = !voted.use_main;
                    next.tx_backup_select = !voted.use_main;
                end
                if (voted.timer == 19'(SETTLE)) begin
                    next.tx_edge_stop = 1'b0;
                    next.rx_edge_stop = !voted.use_main;
                    next.step = RELEASE;
                end
                if (voted.use_main && lost) next.step = LOSS;
            end

            RELEASE: begin
                next.tx_divider_hold = 1'b0;
                next.rx_divider_hold = !voted.use_main;
                if (release_done_s && left_phase_ok_s && tx_phase_ok_s) begin
                    next.attempts = '0;
                    if (voted.use_main) begin
                        next.step = RESET_DOMAINS;
                    end else begin
                        next.tx_reset = 1'b0;
                        next.crossing_hold = 1'b0;
                        next.step = BACKUP;
                    end
                end else if (release_done_s || voted.timer == 19'(RELEASE_TIMEOUT)) begin
                    phase_done = 1'b1;
                end
                if (voted.use_main && lost) next.step = LOSS;
            end

            RETRY: begin
                next.rx_divider_hold = 1'b1;
                next.tx_divider_hold = 1'b1;
                if (voted.timer == 19'(SETTLE)) next.step = RELEASE;
                if (voted.use_main && lost) next.step = LOSS;
            end

            RESET_DOMAINS: begin
                next.tx_reset = 1'b0;
                next.rx_reset = 1'b0;
                next.core_reset = 1'b0;
                if (voted.timer == 19'(RESET_WAIT)) begin
                    next.crossing_hold = 1'b0;
                    next.reference_good = 1'b1;
                    next.step = RUNNING;
                end
                if (lost) next.step = LOSS;
            end

            RUNNING: begin
                if (lost || lock_lost) next.step = LOSS;
            end

            // Leave the reference clocks running until the switch is done: the clock switches
            // need edges on both inputs.
            LOSS: begin
                next.reference_good = 1'b0;
                next.crossing_hold = 1'b1;
                next.core_reset = 1'b1;
                next.rx_reset = 1'b1;
                next.tx_reset = 1'b1;
                next.relocks = voted.relocks + 8'd1;
                next.use_main = 1'b0;
                next.step = SWITCH;
            end

            BACKUP: begin
                next.main_pll_reset = 1'b1;
                next.right_pll_reset = 1'b1;
                if (reference_ok && voted.timer >= 19'(PLL_RESET_MIN)) next.step = START_PLLS;
            end

            START_PLLS: begin
                next.main_pll_reset = 1'b0;
                next.right_pll_reset = 1'b0;
                if (plls_locked) begin
                    next.crossing_hold = 1'b1;
                    next.core_reset = 1'b1;
                    next.rx_reset = 1'b1;
                    next.tx_reset = 1'b1;
                    next.use_main = 1'b1;
                    next.step = SWITCH;
                end else if (lost || voted.timer == 19'(LOCK_TIMEOUT)) begin
                    next.good_windows = '0;
                    next.step = BACKUP;
                end
            end

            default: next.step = LOSS;
        endcase

        // A wrong or missing phase answer holds the dividers again and retries the wrong ones on
        // the other edge
        if (phase_done) begin
            next.left_release_falling = voted.left_release_falling ^ !(release_done_s && left_phase_ok_s);
            next.tx_release_falling = voted.tx_release_falling ^ !(release_done_s && tx_phase_ok_s);
            next.attempts = (&voted.attempts) ? voted.attempts : voted.attempts + 4'd1;
            if (voted.attempts + 4'd1 >= 4'(ALARM_ATTEMPTS)) next.phase_alarm = 1'b1;
            if (voted.use_main && lost) next.step = LOSS;
            else next.step = RETRY;
        end

        if (next.step != voted.step) next.timer = '0;
    end

    always_ff @(posedge osc_clk) own <= next;

    assign q = own;

endmodule
