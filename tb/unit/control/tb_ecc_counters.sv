// Unit test of the ECC counters: table and stream events, clears and saturation
module tb_ecc_counters;
  import ztrig_pkg::*;

  localparam int STREAMS = 12;
  // the highest stream stands for the histogram streams, whose RAMs all lie in unit 4
  localparam int FIXED_UNIT = 4;
  localparam int UNITS = 8;
  localparam int LIMIT = 65535;

  // core_clk 125 MHz, ctrl_clk 62.5 MHz, rising edges together
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial forever #4 core_clk = ~core_clk;

  initial begin
    #4;
    forever begin
      ctrl_clk = 1'b1;
      #8;
      ctrl_clk = 1'b0;
      #8;
    end
  end

  logic ctrl_rst = 1'b1;
  logic core_rst = 1'b1;

  // DUT
  logic                        mid_edge;
  ecc_event_t [STREAMS-1:0]    core_events = '0;
  ecc_event_t                  scrub_event = '0;
  logic                        clear = 1'b0;
  logic [UNITS-1:0][15:0]      corrected_count;
  logic [UNITS-1:0][15:0]      uncorrectable_count;
  logic                        last_valid;
  logic                        last_uncorrectable;
  logic [7:0]                  last_ram;
  logic [9:0]                  last_address;
  logic                        alarm;

  ctrl_phase u_phase (
    .ctrl_clk,
    .ctrl_rst,
    .core_clk,
    .mid_edge
  );

  ecc_counters #(
    .STREAMS(STREAMS),
    .FIXED_STREAMS(1),
    .FIXED_UNIT(FIXED_UNIT)
  ) dut (.*);

  int failures = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // reference counts per unit
  int corrected [UNITS];
  int uncorrectable [UNITS];

  function automatic int unit_of(logic [7:0] ram);
    int limits [UNITS] = '{32, 40, 64, 80, 120, 136, 200, 256};
    for (int unit = 0; unit < UNITS; unit++)
      if (int'(ram) < limits[unit])
        return unit;
    return UNITS - 1;
  endfunction

  function automatic int saturated(int count);
    return count > LIMIT ? LIMIT : count;
  endfunction

  task automatic compare(string when);
    repeat (6) @(posedge ctrl_clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      check(int'(corrected_count[unit]) == saturated(corrected[unit]),
            $sformatf("%s: unit %0d corrected %0d, expected %0d", when, unit, corrected_count[unit],
                      saturated(corrected[unit])));
      check(int'(uncorrectable_count[unit]) == saturated(uncorrectable[unit]),
            $sformatf("%s: unit %0d uncorrectable %0d, expected %0d", when, unit, uncorrectable_count[unit],
                      saturated(uncorrectable[unit])));
    end
  endtask

  task automatic clear_counts();
    @(posedge ctrl_clk);
    clear <= 1'b1;
    @(posedge ctrl_clk);
    clear <= 1'b0;
    corrected = '{default: 0};
    uncorrectable = '{default: 0};
  endtask

  // one scrubber event on a ctrl edge, a table RAM below 60
  task automatic scrub(bit bad, int ram);
    scrub_event <= '{corrected: !bad, uncorrectable: bad, ram: 8'(ram), address: 10'($urandom)};
    if (bad)
      uncorrectable[unit_of(8'(ram))]++;
    else
      corrected[unit_of(8'(ram))]++;
  endtask

  initial begin
    repeat (4) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    core_rst <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    corrected = '{default: 0};
    uncorrectable = '{default: 0};
    compare("after reset");

    // scrubber events of every table unit, in runs and with gaps
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge ctrl_clk);
      scrub_event <= '0;
      if ($urandom_range(0, 2) != 0)
        scrub($urandom_range(0, 3) == 0, $urandom_range(0, 59));
    end
    @(posedge ctrl_clk);
    scrub_event <= '0;
    compare("table events");

    // stream events of every unit on both core cycles, counted from RAM 64 up
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge core_clk);
      for (int stream = 0; stream < STREAMS; stream++) begin
        ecc_event_t event_value;
        event_value = '0;
        if ($urandom_range(0, 3) == 0) begin
          event_value.ram = stream == STREAMS - 1 ? 8'($urandom_range(80, 119)) : 8'($urandom_range(0, 255));
          event_value.address = 10'($urandom);
          event_value.uncorrectable = $urandom_range(0, 3) == 0;
          event_value.corrected = !event_value.uncorrectable;
          if (event_value.ram >= 8'd64) begin
            if (event_value.uncorrectable)
              uncorrectable[unit_of(event_value.ram)]++;
            else
              corrected[unit_of(event_value.ram)]++;
          end
        end
        core_events[stream] <= event_value;
      end
    end
    @(posedge core_clk);
    core_events <= '0;
    compare("stream events");
    check(alarm, "alarm after uncorrectable events");

    // last failure: the lowest stream of a cycle, and the newer of two cycles
    @(posedge core_clk);
    for (int stream = 5; stream < STREAMS; stream += 3)
      core_events[stream] <= '{corrected: 1'b1, uncorrectable: 1'b0, ram: 8'(100 + stream),
                               address: 10'(stream)};
    @(posedge core_clk);
    core_events <= '0;
    repeat (6) @(posedge ctrl_clk);
    check({last_valid, last_uncorrectable, last_ram, last_address} == {1'b1, 1'b0, 8'd105, 10'd5},
          $sformatf("last failure %0d at %0d, expected RAM 105 at 5", last_ram, last_address));
    for (int stream = 5; stream < STREAMS; stream += 3)
      corrected[unit_of(8'(100 + stream))]++;
    for (int first = 0; first < 2; first++) begin
      @(posedge core_clk);
      core_events[1] <= '{corrected: 1'b0, uncorrectable: 1'b1, ram: 8'd70, address: 10'd1};
      @(posedge core_clk);
      core_events[1] <= '0;
      core_events[10] <= '{corrected: 1'b1, uncorrectable: 1'b0, ram: 8'd210, address: 10'd10};
      @(posedge core_clk);
      core_events[10] <= '0;
      repeat (6) @(posedge ctrl_clk);
      check({last_valid, last_uncorrectable, last_ram, last_address} == {1'b1, 1'b0, 8'd210, 10'd10},
            $sformatf("last failure %0d at %0d, expected RAM 210 at 10", last_ram, last_address));
      uncorrectable[3]++;
      corrected[7]++;
      @(posedge core_clk);
    end
    compare("last failure");

    // a clear in the cycle in which a table step reaches its counter keeps the step
    clear_counts();
    compare("after clear");
    for (int unit = 0; unit < 3; unit++) begin
      automatic int rams [3] = '{5, 35, 50};
      @(posedge ctrl_clk);
      scrub(unit == 1, rams[unit]);
      @(posedge ctrl_clk);
      scrub_event <= '0;
      clear <= 1'b1;
      corrected = '{default: 0};
      uncorrectable = '{default: 0};
      if (unit == 1)
        uncorrectable[unit] = 1;
      else
        corrected[unit] = 1;
      @(posedge ctrl_clk);
      clear <= 1'b0;
      compare($sformatf("clear beside a step of unit %0d", unit));
    end

    // saturation of a table counter and of a stream counter
    clear_counts();
    for (int cycle = 0; cycle < LIMIT + 40; cycle++) begin
      @(posedge ctrl_clk);
      scrub(1'b0, 45);
    end
    @(posedge ctrl_clk);
    scrub_event <= '0;
    for (int cycle = 0; cycle < 2 * LIMIT / STREAMS + 40; cycle++) begin
      @(posedge core_clk);
      for (int stream = 0; stream < STREAMS - 1; stream++) begin
        core_events[stream] <= '{corrected: 1'b0, uncorrectable: 1'b1, ram: 8'd150, address: 10'd7};
        uncorrectable[6]++;
      end
      core_events[STREAMS - 1] <= '{corrected: 1'b0, uncorrectable: 1'b1, ram: 8'd90, address: 10'd7};
      uncorrectable[FIXED_UNIT]++;
    end
    @(posedge core_clk);
    core_events <= '0;
    compare("saturation");
    check(corrected_count[2] == 16'hFFFF && uncorrectable_count[6] == 16'hFFFF, "saturated counts");

    if (failures == 0 && checks > 0)
      $display("PASS tb_ecc_counters: %0d checks", checks);
    else
      $display("FAIL tb_ecc_counters: %0d failures of %0d checks", failures, checks);
    $finish;
  end

endmodule
