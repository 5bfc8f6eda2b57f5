// Ring latency over every accepted divider phase, release edge and release route delay
`timescale 1ps/1ps
module link_ring_tb;

  localparam int EDGE_STEPS = 16;
  localparam int EDGE_STEP_PS = 250;
  localparam int ROUTES = 3;
  localparam int ROUTE_PS [ROUTES] = '{0, 1500, 3500};
  localparam int CASES = EDGE_STEPS * ROUTES;

  // two cycles each way, plus the sclk phase into sclk and less it out of sclk
  localparam int TO_DIVIDED_PS = 16000;
  localparam int FROM_DIVIDED_PS = 16000;

  int passed = 0;
  int failed = 0;

  logic core_clk = 0;

  initial forever begin
    #4000 core_clk = 1;
    #4000 core_clk = 0;
  end

  // core cycle index, the value each ring entry carries from core_clk
  logic [15:0] core_count = '0;

  always_ff @(posedge core_clk)
    core_count <= core_count + 16'd1;

  bit release_falling [CASES];
  int first_phase [CASES];
  int to_divided_bad [CASES];
  int from_divided_bad [CASES];
  int to_divided_seen [CASES];
  int from_divided_seen [CASES];

  for (genvar c = 0; c < CASES; c++) begin : g_case
    localparam int EDGE_PS = (c % EDGE_STEPS) * EDGE_STEP_PS;
    localparam int RELEASE_ROUTE_PS = ROUTE_PS[c / EDGE_STEPS];

    // edge clock at its own phase against core_clk
    logic edge_clk = 0;

    initial begin
      #(4000 + EDGE_PS);
      forever begin
        edge_clk = 1;
        #2000 edge_clk = 0;
        #2000;
      end
    end

    // release flops on both core_clk edges, as in divider_release
    logic hold = 1;
    logic falling = 0;
    logic rise_flop = 1;
    logic fall_flop = 1;
    logic divider_reset;
    logic divider_pin;
    logic divided_clk;

    always_ff @(posedge core_clk)
      rise_flop <= hold;

    always_ff @(negedge core_clk)
      fall_flop <= hold;

    assign divider_reset = falling ? fall_flop : rise_flop;
    assign #(RELEASE_ROUTE_PS) divider_pin = divider_reset;

    CLKDIVF #(.DIV("2.0")) divider (
      .CLKI(edge_clk),
      .RST(divider_pin),
      .ALIGNWD(1'b0),
      .CDIVX(divided_clk)
    );

    // core side, as in link_tx, for both rings
    logic divider_falling;
    logic divider_held;

    always_ff @(negedge core_clk)
      divider_falling <= divider_reset;

    always_ff @(posedge core_clk)
      divider_held <= divider_falling;

    // divided side, as in link_divider_reset
    logic [1:0] chain = 2'b11;
    logic divided_rst;

    always_ff @(posedge divided_clk or posedge divider_pin)
      if (divider_pin)
        chain <= 2'b11;
      else
        chain <= {chain[0], 1'b0};

    assign divided_rst = chain[1];

    logic [15:0] divided_count = '0;
    longint divided_time [int];

    always @(posedge divided_clk) begin
      divided_time[int'(divided_count)] = $time;
      divided_count <= divided_count + 16'd1;
    end

    logic [15:0] read_core;
    logic [15:0] read_divided;

    link_ring #(.WIDTH(16)) core_to_divided (
      .write_clk(core_clk),
      .write_rst(divider_held),
      .write_data(core_count),
      .read_clk(divided_clk),
      .read_rst(divided_rst),
      .read_data(read_core)
    );

    link_ring #(.WIDTH(16)) divided_to_core (
      .write_clk(divided_clk),
      .write_rst(divided_rst),
      .write_data(divided_count),
      .read_clk(core_clk),
      .read_rst(divider_held),
      .read_data(read_divided)
    );

    // Release from the rising edge, and from the falling edge if the divided clock then rose in
    // the second half of the core_clk cycle, which the phase check of divider_release rejects.
    bit running = 0;

    initial begin
      longint start;
      first_phase[c] = -1;
      repeat (8) @(posedge core_clk);
      for (int attempt = 0; attempt < 2 && !running; attempt++) begin
        hold <= 1'b0;
        @(posedge divided_clk);
        start = $time;
        first_phase[c] = int'((start - 4000) % 8000);
        if (first_phase[c] < 4000) begin
          release_falling[c] = falling;
          running = 1;
        end else begin
          @(posedge core_clk);
          hold <= 1'b1;
          repeat (8) @(posedge core_clk);
          falling <= 1'b1;
          @(posedge core_clk);
        end
      end
    end

    // Both sides are sampled half a cycle after their own edge, once the rings have run a while.
    longint written;

    always @(negedge divided_clk)
      if (running && !divided_rst && divided_count > 16'd24) begin
        written = 4000 + 8000 * longint'(read_core);
        to_divided_seen[c]++;
        if ($time - 4000 - written - first_phase[c] != TO_DIVIDED_PS)
          to_divided_bad[c]++;
      end

    always @(negedge core_clk)
      if (running && !divider_held && divided_count > 16'd24) begin
        from_divided_seen[c]++;
        if (!divided_time.exists(int'(read_divided)) ||
            $time - 4000 - divided_time[int'(read_divided)] + first_phase[c] != FROM_DIVIDED_PS)
          from_divided_bad[c]++;
      end
  end

  initial begin
    int falling_cases;
    falling_cases = 0;
    #3000000;
    for (int c = 0; c < CASES; c++) begin
      $display("edge %0d ps, route %0d ps: %s-edge release, sclk phase %0d ps, %0d and %0d samples, %0d and %0d wrong",
               (c % EDGE_STEPS) * EDGE_STEP_PS, ROUTE_PS[c / EDGE_STEPS], release_falling[c] ? "falling" : "rising",
               first_phase[c], to_divided_seen[c], from_divided_seen[c], to_divided_bad[c], from_divided_bad[c]);
      falling_cases += int'(release_falling[c]);
      if (first_phase[c] < 0 || first_phase[c] >= 4000 || to_divided_seen[c] < 100 || from_divided_seen[c] < 100 ||
          to_divided_bad[c] != 0 || from_divided_bad[c] != 0) begin
        failed++;
        $display("FAIL: edge %0d ps, route %0d ps", (c % EDGE_STEPS) * EDGE_STEP_PS, ROUTE_PS[c / EDGE_STEPS]);
      end else
        passed++;
    end
    if (falling_cases == 0 || falling_cases == CASES) begin
      failed++;
      $display("FAIL: the sweep needs releases from both core_clk edges, %0d of %0d were falling",
               falling_cases, CASES);
    end else
      passed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
