// Unit test of the register file, its counters, tables and histograms
module tb_register_file;
  import ztrig_pkg::*;

  // read phases of the tables from the datapath document, cycle p ending with the read
  function automatic logic [TABLE_RAMS-1:0][9:0] documented_phases();
    logic [TABLE_RAMS-1:0][9:0] phases;
    phases = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int ram = 0; ram < 8; ram++)
        phases[8 * lane + ram][1 + lane] = 1'b1;
      for (int superlayer = 0; superlayer < 4; superlayer++)
        phases[40 + 4 * lane + superlayer][(9 + lane) % 10] = 1'b1;
      phases[56 + lane][lane] = 1'b1;
    end
    for (int superlayer = 0; superlayer < 4; superlayer++) begin
      phases[32 + 2 * superlayer][5:4] = 2'b11;
      phases[33 + 2 * superlayer][7:6] = 2'b11;
    end
    return phases;
  endfunction

  localparam logic [TABLE_RAMS-1:0][9:0] READ_PHASES = documented_phases();
  localparam logic [6:0] ALIGNMENT_RESET = 7'd40;
  localparam int STREAMS = 16;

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
  logic                        req = 1'b0;
  logic                        write = 1'b0;
  logic [15:0]                 address = '0;
  logic [31:0]                 write_data = '0;
  logic                        ack;
  logic [31:0]                 read_data;
  logic                        error;
  logic [4:0]                  soft_reset;
  logic [4:0]                  domain_reset = '0;
  logic [2:0]                  pll_locked = 3'b111;
  logic                        reference_good = 1'b1;
  logic                        latency_unverified = 1'b0;
  logic [ALL_LINKS-1:0]        link_locked = 13'h1ABC;
  logic [ALL_LINKS-1:0][5:0]   arrival_phase;
  logic [ALL_LINKS-1:0][5:0]   stored_phase;
  logic [32:0][6:0]            pair_tap;
  logic [32:0][5:0]            pair_offset;
  logic [ALL_LINKS-1:0]        header_error = '0;
  logic [ALL_LINKS-1:0]        crc_error = '0;
  logic [ALL_LINKS-1:0]        link_enable;
  logic [ALL_LINKS-1:0]        link_retrain;
  logic [4:0]                  frames_per_tap;
  logic [3:0]                  tap_step;
  logic [6:0]                  alignment_point;
  logic                        phase_store;
  logic signed [7:0]           output_trim;
  logic [15:0]                 z_window;
  logic [2:0]                  inside_threshold;
  logic [2:0]                  outside_threshold;
  logic [47:0]                 mac_address;
  logic [31:0]                 ip_address;
  logic                        ecc_alarm;
  logic                        core_mid_edge;
  logic [ALL_LINKS-1:0]        core_link_enable;
  logic [ALL_LINKS-1:0]        core_link_retrain;
  logic [4:0]                  core_frames_per_tap;
  logic [3:0]                  core_tap_step;
  logic [6:0]                  core_alignment_point;
  logic signed [7:0]           core_output_trim;
  logic [15:0]                 core_z_window;
  logic [2:0]                  core_inside_threshold;
  logic [2:0]                  core_outside_threshold;
  logic                        core_ecc_alarm;
  logic                        aligned_valid = 1'b0;
  table_port_t [TABLE_RAMS-1:0] table_port;
  logic [TABLE_RAMS-1:0][17:0] table_read_data;
  ecc_event_t [STREAMS-1:0]    ecc_events = '0;
  frame_result_t               frame_result = '0;
  logic                        frame_start = 1'b0;
  logic [3:0]                  frame_number = '0;
  logic                        timing_locked = 1'b0;
  logic                        revolution_marker = 1'b0;

  register_file #(
    .ALIGNMENT_POINT_RESET(ALIGNMENT_RESET),
    .ECC_STREAMS(STREAMS)
  ) dut (.*);

  // Table RAMs, two table numbers per EBR as the datapath keeps them: lanes 2p
  // and 2p + 1 of phi, arc and reciprocal, and the two window copies.
  function automatic bit lower_half(int number);
    if (number < WINDOW_TABLE_BASE)
      return number % 16 < 8;
    else if (number < ARC_TABLE_BASE || number >= RECIP_TABLE_BASE)
      return number % 2 == 0;
    else
      return (number - ARC_TABLE_BASE) % 8 < 4;
  endfunction

  function automatic int upper_table(int number);
    if (number < WINDOW_TABLE_BASE)
      return number + 8;
    else if (number < ARC_TABLE_BASE || number >= RECIP_TABLE_BASE)
      return number + 1;
    else
      return number + 4;
  endfunction

  for (genvar number = 0; number < TABLE_RAMS; number++) begin : g_table
    if (lower_half(number)) begin : g_shared
      localparam int UPPER = upper_table(number);
      localparam int DEPTH = number >= WINDOW_TABLE_BASE && number < ARC_TABLE_BASE ? 256 : 512;

      logic [17:0] port_read_data;

      ecc_table_ram #(.DEPTH(DEPTH), .TABLES(2)) u_ram (
        .core_clk,
        .read_address('0),
        .read_data(),
        .read_corrected(),
        .read_uncorrectable(),
        .ctrl_clk,
        .port_enable({table_port[UPPER].enable, table_port[number].enable}),
        .port_write(table_port[number].write),
        .port_address(table_port[number].address[$clog2(DEPTH)-1:0]),
        .port_write_data(table_port[number].write_data),
        .port_read_data
      );

      assign table_read_data[number] = port_read_data;
      assign table_read_data[UPPER] = port_read_data;
    end
  end


  int failures = 0;
  int checks = 0;

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // bus master, request held until ack
  task automatic access(logic is_write, logic [15:0] word, logic [31:0] data,
                        output logic [31:0] result, output logic refused);
    req <= 1'b1;
    write <= is_write;
    address <= word;
    write_data <= data;
    do
      @(posedge ctrl_clk);
    while (!ack);
    result = read_data;
    refused = error;
    req <= 1'b0;
    @(posedge ctrl_clk);
  endtask

  task automatic write_register(logic [15:0] word, logic [31:0] data);
    logic [31:0] result;
    logic        refused;
    access(1'b1, word, data, result, refused);
    check(!refused, $sformatf("write %h refused", word));
  endtask

  task automatic read_register(logic [15:0] word, output logic [31:0] result);
    logic refused;
    access(1'b0, word, 32'd0, result, refused);
    check(!refused, $sformatf("read %h refused", word));
  endtask

  task automatic expect_register(logic [15:0] word, logic [31:0] expected);
    logic [31:0] result;
    read_register(word, result);
    check(result === expected, $sformatf("register %h reads %h, expected %h", word, result, expected));
  endtask

  // frame timing for the table RAMs: aligned_valid every ten core cycles
  int frame_counter = 0;
  int frame_slip = 0;

  always @(posedge core_clk) begin
    if (frame_slip > 0) begin
      frame_slip <= frame_slip - 1;
      aligned_valid <= 1'b0;
    end else begin
      frame_counter <= (frame_counter + 1) % 10;
      aligned_valid <= frame_counter == 9;
    end
  end

  // no host write may land within one core cycle of a datapath table read
  int table_writes = 0;

  always @(posedge ctrl_clk) begin
    for (int number = 0; number < TABLE_RAMS; number++) begin
      if (table_port[number].enable && table_port[number].write) begin
        table_writes++;
        check(!READ_PHASES[number][(frame_counter + 9) % 10] && !READ_PHASES[number][frame_counter]
              && !READ_PHASES[number][(frame_counter + 1) % 10],
              $sformatf("table %0d written at phase %0d", number, frame_counter));
      end
    end
  end

  // reference for link counter 0 across a clear
  int header_reference = 0;
  int clear_with_step = 0;

  always @(posedge ctrl_clk) begin
    if (dut.link_counter_clear) begin
      header_reference <= int'(header_error[0]);
      if (header_error[0])
        clear_with_step++;
    end else begin
      header_reference <= header_reference + int'(header_error[0]) > 255
                          ? 255 : header_reference + int'(header_error[0]);
    end
    if (!ctrl_rst)
      check(int'(dut.header_count[0]) == header_reference, "link counter 0 differs from reference");
  end

  // ECC event reference per unit
  localparam int ECC_UNITS = 8;

  int ecc_corrected [ECC_UNITS];
  int ecc_uncorrectable [ECC_UNITS];
  bit ecc_counting = 1'b0;

  // RAM number ranges of the units, typed in from the register document
  function automatic int unit_of(logic [7:0] ram);
    int limits [ECC_UNITS] = '{32, 40, 64, 80, 120, 136, 200, 256};
    for (int unit = 0; unit < ECC_UNITS; unit++)
      if (int'(ram) < limits[unit])
        return unit;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    if (ecc_counting)
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (ecc_events[stream].ram < 64)
          continue;
        if (ecc_events[stream].uncorrectable)
          ecc_uncorrectable[unit_of(ecc_events[stream].ram)]++;
        else if (ecc_events[stream].corrected)
          ecc_corrected[unit_of(ecc_events[stream].ram)]++;
      end
  end

  // monitoring histogram reference
  int z_reference [64];
  int time_reference [64];
  int frames_reference = 0;

  task automatic send_frame(frame_result_t result, bit counted);
    @(posedge core_clk);
    frame_result <= result;
    @(posedge core_clk);
    frame_result.valid <= 1'b0;
    if (counted) begin
      frames_reference++;
      for (int lane = 0; lane < LANES; lane++) begin
        int z0;
        if (!result.lane[lane].track_valid || result.unusable[8 + lane])
          continue;
        time_reference[result.lane[lane].time_ns / 8]++;
        z0 = int'(result.lane[lane].z0);
        if (result.lane[lane].fit_valid && z0 >= -2048 && z0 <= 2047)
          z_reference[(z0 >>> 6) + 32]++;
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  // Core frame timing for the bunch slots: frame_start every ten core cycles while bunch_timing
  // is set, a marker every marker_interval frames (0 for none). slot_of keeps the slot code each
  // frame number should carry, by the slot rules for a counter without a measured length.
  bit         bunch_timing = 1'b0;
  int         marker_interval = 0;
  int         since_marker = -1;
  int         timing_cycle = 0;
  logic [7:0] slot_of [16];

  always @(posedge core_clk) begin
    frame_start <= 1'b0;
    revolution_marker <= 1'b0;
    if (bunch_timing) begin
      timing_cycle <= (timing_cycle + 1) % 10;
      if (timing_cycle == 0) begin
        logic marker;
        marker = marker_interval != 0 && (since_marker < 0 || since_marker + 1 == marker_interval);
        frame_start <= 1'b1;
        frame_number <= frame_number + 4'd1;
        revolution_marker <= marker;
        since_marker = marker ? 0 : since_marker < 0 ? -1 : since_marker + 1;
        slot_of[frame_number + 4'd1] = since_marker >= 0 && since_marker < 128 ? 8'(since_marker) : 8'h80;
      end
    end
  end

  // a frame result with the given z0 on the lanes set in the mask
  function automatic frame_result_t bunch_frame(logic [19:0] number, logic [LANES-1:0] lanes, int z0);
    frame_result_t result;
    result = '0;
    result.valid = 1'b1;
    result.frame = number;
    for (int lane = 0; lane < LANES; lane++) begin
      result.lane[lane].track_valid = lanes[lane];
      result.lane[lane].fit_valid = lanes[lane];
      result.lane[lane].z0 = 16'(z0);
      result.lane[lane].time_ns = 9'd120;
    end
    return result;
  endfunction

  // Per-bunch word preset between edges, low half in RAM 84 or 85, high half in RAM 86 or 87
  task automatic set_bunch_word(int word, int count);
    @(negedge core_clk);
    if (word < 1024) begin
      dut.u_histograms.u_z.g_bunch.g_word[0].g_half[0].u_ram.memory[word] = secded_encode(12'(count));
      dut.u_histograms.u_z.g_bunch.g_word[1].g_half[0].u_ram.memory[word] = secded_encode(12'(count >> 12));
    end else begin
      dut.u_histograms.u_z.g_bunch.g_word[0].g_half[1].u_ram.memory[word - 1024] = secded_encode(12'(count));
      dut.u_histograms.u_z.g_bunch.g_word[1].g_half[1].u_ram.memory[word - 1024] = secded_encode(12'(count >> 12));
    end
  endtask

  // waits for the frame timing of the slot, then sends the frame's result two frames later
  task automatic send_in_slot(int slot, logic [LANES-1:0] lanes, int z0);
    logic [3:0] number;
    do
      @(posedge core_clk);
    while (!(frame_start && slot_of[frame_number] == 8'(slot)));
    number = frame_number;
    repeat (20) @(posedge core_clk);
    send_frame(bunch_frame(20'(number), lanes, z0), 1'b1);
  endtask

  function automatic frame_result_t random_frame();
    frame_result_t result;
    result = '0;
    result.valid = 1'b1;
    result.unusable = 13'($urandom_range(0, 3) == 0 ? 1 << $urandom_range(8, 11) : 0);
    for (int lane = 0; lane < LANES; lane++) begin
      result.lane[lane].track_valid = $urandom_range(0, 4) != 0;
      result.lane[lane].fit_valid = $urandom_range(0, 4) != 0;
      result.lane[lane].z0 = 16'($signed($urandom_range(0, 300)) - 150);
      if ($urandom_range(0, 9) == 0)
        result.lane[lane].z0 = 16'($urandom);
      result.lane[lane].time_ns = 9'($urandom_range(100, 180));
    end
    return result;
  endfunction

  // test sequence
  localparam logic [7:0] boundary_rams [8] = '{8'd80, 8'd119, 8'd120, 8'd135, 8'd136, 8'd199, 8'd200, 8'd255};

  logic [31:0] value;
  logic        refused;

  initial begin
    for (int link = 0; link < ALL_LINKS; link++) begin
      arrival_phase[link] = 6'(link + 20);
      stored_phase[link] = 6'(link + 5);
    end
    for (int pair = 0; pair < 33; pair++) begin
      pair_tap[pair] = 7'(pair + 64);
      pair_offset[pair] = 6'(39 - pair);
    end
    ecc_corrected = '{default: 0};
    ecc_uncorrectable = '{default: 0};
    z_reference = '{default: 0};
    time_reference = '{default: 0};

    repeat (6) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    core_rst <= 1'b0;
    repeat (4) @(posedge ctrl_clk);

    // identification and reset values
    expect_register(16'h0000, 32'h5A54_5247);
    expect_register(16'h0001, 32'h0001_0000);
    expect_register(16'h0002, 32'h0000_000F);
    expect_register(16'h0003, 32'h0000_1ABC);
    expect_register(16'h0004, 32'h0000_0543);
    expect_register(16'h0005, 32'h0);
    expect_register(16'h0010, 32'h0000_1FFF);
    expect_register(16'h0011, 32'h0);
    expect_register(16'h0012, 32'd16);
    expect_register(16'h0013, 32'd1);
    expect_register(16'h0018, 32'(ALIGNMENT_RESET));
    expect_register(16'h0019, 32'd0);
    expect_register(16'h0020, 32'd320);
    expect_register(16'h0021, 32'd1);
    expect_register(16'h0022, 32'd2);
    expect_register(16'h0030, 32'h0000_025A);
    expect_register(16'h0031, 32'h5452_4701);
    expect_register(16'h0032, 32'hC0A8_0132);
    expect_register(16'h0041, 32'h0);
    expect_register(16'h0060, 32'h1);
    expect_register(16'h0061, 32'h0);
    expect_register(16'h0123, 32'h0);
    expect_register(16'h7777, 32'h0);
    check(core_z_window == 16'd320 && core_inside_threshold == 3'd1 && core_outside_threshold == 3'd2,
          "core copies after reset");

    // per-link words
    expect_register(16'h0100, {18'd0, 6'd20, 6'd0, 1'b1, 1'b0});
    expect_register(16'h0104, {18'd0, 6'd39, 1'b0, 7'd64});
    expect_register(16'h0106, {18'd0, 6'd37, 1'b0, 7'd66});
    expect_register(16'h0107, 32'd0);
    expect_register(16'h0185, {18'd0, 6'(39 - 25), 1'b0, 7'(64 + 25)});
    expect_register(16'h0186, 32'd0);
    expect_register(16'h01C4, {18'd0, 6'(39 - 32), 1'b0, 7'(64 + 32)});
    expect_register(16'h01C5, 32'd0);

    // write and read back
    write_register(16'h0010, 32'hFFFF_0A5A);
    write_register(16'h0012, 32'd3);
    write_register(16'h0013, 32'd4);
    write_register(16'h0018, 32'd55);
    write_register(16'h0019, 32'hFFFF_FFF9);
    write_register(16'h0020, 32'd1234);
    write_register(16'h0021, 32'd3);
    write_register(16'h0022, 32'd0);
    write_register(16'h0030, 32'h0000_1234);
    write_register(16'h0031, 32'h89AB_CDEF);
    write_register(16'h0032, 32'h0A00_0001);
    write_register(16'h0131, 32'd33);
    write_register(16'h0012, 32'd99);
    write_register(16'h0002, 32'hFFFF_FFFF);
    expect_register(16'h0010, 32'h0000_0A5A);
    expect_register(16'h0012, 32'd3);
    expect_register(16'h0013, 32'd4);
    expect_register(16'h0004, 32'h0000_15E7);
    expect_register(16'h0018, 32'd55);
    expect_register(16'h0019, 32'hFFFF_FFF9);
    expect_register(16'h0020, 32'd1234);
    expect_register(16'h0021, 32'd3);
    expect_register(16'h0022, 32'd0);
    expect_register(16'h0030, 32'h0000_1234);
    expect_register(16'h0031, 32'h89AB_CDEF);
    expect_register(16'h0032, 32'h0A00_0001);
    expect_register(16'h0131, 32'd8);
    expect_register(16'h0002, 32'h0000_000F);
    check(mac_address == 48'h1234_89AB_CDEF && ip_address == 32'h0A00_0001, "MAC and IP outputs");
    check(link_enable == 13'h0A5A && core_link_enable == 13'h0A5A, "link enable outputs");
    check(output_trim == -8'sd7 && core_output_trim == -8'sd7, "output trim outputs");
    check(core_z_window == 16'd1234 && core_alignment_point == 7'd55 && core_frames_per_tap == 5'd3
          && core_tap_step == 4'd4, "core copies after writes");

    // retrain pulse: one ctrl cycle, one core cycle on the core side
    fork
      write_register(16'h0011, 32'h0000_1005);
      begin
        automatic int ctrl_cycles = 0;
        automatic int core_cycles = 0;
        repeat (12) begin
          @(posedge core_clk);
          if (link_retrain != 0) begin
            ctrl_cycles++;
            check(link_retrain == 13'h1005, "retrain pulse value");
          end
          if (core_link_retrain != 0) begin
            core_cycles++;
            check(core_link_retrain == 13'h1005, "core retrain pulse value");
          end
        end
        check(ctrl_cycles == 2 && core_cycles == 1,
              $sformatf("retrain pulse lasts %0d core cycles, core copy %0d", ctrl_cycles, core_cycles));
      end
    join

    // phase store pulse
    fork
      write_register(16'h0014, 32'h2);
      begin
        automatic int cycles = 0;
        repeat (6) begin
          @(posedge ctrl_clk);
          cycles += int'(phase_store);
        end
        check(cycles == 1, $sformatf("phase store pulse lasts %0d ctrl cycles", cycles));
      end
    join

    // link counters on ctrl_clk pulses, and saturation
    @(posedge ctrl_clk);
    header_error[3] <= 1'b1;
    repeat (10) @(posedge ctrl_clk);
    header_error[3] <= 1'b0;
    repeat (5) begin
      crc_error[5] <= 1'b1;
      @(posedge ctrl_clk);
      crc_error[5] <= 1'b0;
      @(posedge ctrl_clk);
    end
    crc_error[12] <= 1'b1;
    repeat (300) @(posedge ctrl_clk);
    crc_error[12] <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    expect_register(16'h0132, {8'd0, 8'd0, 8'd0, 8'd10});
    expect_register(16'h0152, {8'd0, 8'd5, 8'd0, 8'd0});
    expect_register(16'h01C2, {8'd0, 8'd255, 8'd0, 8'd0});

    // a clear in a cycle with an update keeps the update
    header_error[0] <= 1'b1;
    repeat (7) @(posedge ctrl_clk);
    write_register(16'h0014, 32'd1);
    repeat (3) @(posedge ctrl_clk);
    header_error[0] <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    check(clear_with_step == 1, "clear met an update in the same cycle");
    read_register(16'h0102, value);
    check(value[7:0] == 8'(header_reference) && value[7:0] != 0, "header count after clear");
    expect_register(16'h01C2, 32'd0);

    // ECC events on either core cycle, several streams at once
    ecc_counting = 1'b1;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge core_clk);
      for (int stream = 0; stream < STREAMS; stream++) begin
        ecc_event_t event_value;
        event_value = '0;
        if ($urandom_range(0, 15) == 0) begin
          event_value.ram = 8'($urandom_range(0, 255));
          event_value.address = 10'($urandom);
          event_value.corrected = $urandom_range(0, 3) != 0;
          event_value.uncorrectable = !event_value.corrected && cycle > 2000;
        end
        ecc_events[stream] <= event_value;
      end
    end
    @(posedge core_clk);
    ecc_events <= '0;
    ecc_events[2] <= '{corrected: 1'b1, uncorrectable: 1'b0, ram: 8'd45, address: 10'd300};
    @(posedge core_clk);
    ecc_events <= '0;
    repeat (3) @(posedge ctrl_clk);
    ecc_counting = 1'b0;
    for (int unit = 0; unit < ECC_UNITS; unit++) begin
      expect_register(16'h0048 + 16'(unit), {16'(ecc_uncorrectable[unit]), 16'(ecc_corrected[unit])});
      if (unit >= 3)
        check(ecc_corrected[unit] > 0 && ecc_uncorrectable[unit] > 0, $sformatf("no events for ECC unit %0d", unit));
    end
    expect_register(16'h0041, {1'b1, 1'b0, 12'd0, 8'd45, 10'd300});
    check(ecc_alarm && core_ecc_alarm, "ECC alarm after uncorrectable errors");
    read_register(16'h0002, value);
    check(value[5], "ECC alarm in status");

    // ECC clear meets an event
    fork
      write_register(16'h0040, 32'd1);
      begin
        repeat (2) @(posedge core_clk);
        ecc_events[7] <= '{corrected: 1'b0, uncorrectable: 1'b1, ram: 8'd70, address: 10'd5};
        repeat (2) @(posedge core_clk);
        ecc_events[7] <= '0;
      end
    join
    repeat (3) @(posedge ctrl_clk);
    read_register(16'h004B, value);
    check(value[31:16] == 16'd2 || value[31:16] == 16'd0, "unit 3 after clear with events");
    $display("unit 3 uncorrectable after clear: %0d", value[31:16]);
    write_register(16'h0040, 32'd1);
    expect_register(16'h004B, 32'd0);
    expect_register(16'h0041, 32'd0);
    check(!ecc_alarm, "ECC alarm cleared");

    // unit boundaries of the histograms, readout buffer, history and register bus
    foreach (boundary_rams[index]) begin
      @(posedge core_clk);
      ecc_events[3] <= '{corrected: 1'b1, uncorrectable: 1'b0, ram: boundary_rams[index], address: 10'd1};
      @(posedge core_clk);
      ecc_events[3] <= '0;
    end
    repeat (3) @(posedge ctrl_clk);
    expect_register(16'h004B, 32'd0);
    for (int unit = 4; unit < ECC_UNITS; unit++)
      expect_register(16'h0048 + 16'(unit), 32'd2);
    write_register(16'h0040, 32'd1);

    // domain resets: core
    write_register(16'h0005, 32'h1);
    access(1'b1, 16'h0020, 32'd99, value, refused);
    check(refused, "write to core domain in reset");
    access(1'b0, 16'h0020, 32'd0, value, refused);
    check(refused && value == 0, "read from core domain in reset");
    access(1'b0, 16'h0210, 32'd0, value, refused);
    check(refused, "histogram read in core reset");
    write_register(16'h0031, 32'h5452_4701);
    write_register(16'h0005, 32'h0);
    expect_register(16'h0020, 32'd1234);

    // units, left and right receivers, transmitters
    write_register(16'h0005, 32'h2);
    access(1'b1, 16'h0051, 32'd7, value, refused);
    check(refused, "table address in units reset");
    write_register(16'h0005, 32'h8);
    access(1'b0, 16'h0150, 32'd0, value, refused);
    check(refused, "right link in reset");
    access(1'b0, 16'h0130, 32'd0, value, refused);
    check(!refused, "left link during right reset");
    write_register(16'h0005, 32'h4);
    access(1'b1, 16'h0101, 32'd5, value, refused);
    check(refused, "left link in reset");
    access(1'b0, 16'h0190, 32'd0, value, refused);
    check(refused, "axial link in left reset");
    write_register(16'h0005, 32'h0);
    domain_reset[4] <= 1'b1;
    repeat (3) @(posedge ctrl_clk);
    access(1'b1, 16'h0019, 32'd1, value, refused);
    check(refused, "output trim in transmitter reset");
    domain_reset[4] <= 1'b0;
    repeat (3) @(posedge ctrl_clk);
    access(1'b1, 16'h0019, 32'd2, value, refused);
    check(!refused, "output trim after transmitter reset");
    expect_register(16'h0019, 32'd2);
    expect_register(16'h0101, 32'd5);

    // table window, both parities of the frame against ctrl_clk
    for (int parity = 0; parity < 2; parity++) begin
      write_register(16'h0050, 32'h0000_0107);
      write_register(16'h0051, 32'd100 + 32'(parity));
      for (int word = 0; word < 6; word++)
        write_register(16'h0052, 32'(secded_encode(12'(32'h5A5 + word * 7 + parity))));
      expect_register(16'h0051, 32'd106 + 32'(parity));
      write_register(16'h0051, 32'd100 + 32'(parity));
      for (int word = 0; word < 6; word++)
        expect_register(16'h0052, 32'(secded_encode(12'(32'h5A5 + word * 7 + parity))));
      check(g_table[7].g_shared.u_ram.memory[102 + parity]
            == secded_encode(12'(32'h5A5 + 14 + parity)), "table RAM word");
      write_register(16'h0050, 32'h0000_003B);
      write_register(16'h0051, 32'd511);
      write_register(16'h0052, 32'(secded_encode(12'hFFF)));
      expect_register(16'h0052, 32'(secded_encode(12'hFFF)));
      expect_register(16'h0051, 32'd511);
      frame_slip = 1;
      repeat (4) @(posedge ctrl_clk);
    end
    check(table_writes == 14, $sformatf("%0d table writes seen", table_writes));

    // monitoring histograms with host reads during accumulation
    write_register(16'h0060, 32'h3);
    do
      read_register(16'h0060, value);
    while (value[1]);
    for (int frame = 0; frame < 300; frame++) begin
      if (frame % 40 == 7) begin
        int bin;
        int earlier;
        bin = $urandom_range(0, 63);
        earlier = z_reference[bin];
        fork
          send_frame(random_frame(), 1'b1);
          read_register(16'h0200 + 16'(bin), value);
        join
        check(int'(value[23:0]) >= earlier && int'(value[23:0]) <= z_reference[bin],
              $sformatf("z bin %0d read %0d during increments, range %0d to %0d",
                        bin, value[23:0], earlier, z_reference[bin]));
      end else begin
        send_frame(random_frame(), 1'b1);
      end
    end
    repeat (4) @(posedge ctrl_clk);

    // one flipped bit in a bin that will be hit
    dut.u_histograms.u_time.g_word[0].u_ram.memory[16] ^= 18'h00100;
    begin
      frame_result_t result;
      result = '0;
      result.valid = 1'b1;
      result.lane[1].track_valid = 1'b1;
      result.lane[1].time_ns = 9'd130;
      send_frame(result, 1'b1);
    end
    repeat (4) @(posedge ctrl_clk);
    for (int bin = 0; bin < 64; bin++) begin
      expect_register(16'h0200 + 16'(bin), 32'(z_reference[bin]));
      expect_register(16'h0240 + 16'(bin), 32'(time_reference[bin]));
    end
    expect_register(16'h0061, 32'(frames_reference));
    expect_register(16'h004C, 32'h0000_0001);
    expect_register(16'h0041, {1'b1, 1'b0, 12'd0, 8'd82, 10'd16});

    // disabled, then cleared
    write_register(16'h0060, 32'h0);
    send_frame(random_frame(), 1'b0);
    expect_register(16'h0061, 32'(frames_reference));
    write_register(16'h0060, 32'h2);
    do
      read_register(16'h0060, value);
    while (value[1]);
    for (int bin = 0; bin < 64; bin++) begin
      expect_register(16'h0200 + 16'(bin), 32'd0);
      expect_register(16'h0240 + 16'(bin), 32'd0);
    end
    expect_register(16'h0061, 32'd0);

    // the scrubber repairs a table word and counts it once
    write_register(16'h0040, 32'd1);
    g_table[1].g_shared.u_ram.memory[512 + 200] = secded_encode(12'h123) ^ 18'h00040;
    begin
      int waited;
      waited = 0;
      while (g_table[1].g_shared.u_ram.memory[512 + 200] != secded_encode(12'h123)
             && waited < 200000) begin
        @(posedge ctrl_clk);
        waited++;
      end
      check(waited < 200000, "table 9 word 200 not repaired within a pass");
    end
    repeat (4) @(posedge ctrl_clk);
    expect_register(16'h0048, 32'h0000_0001);
    expect_register(16'h0041, {1'b1, 1'b0, 12'd0, 8'd9, 10'd200});

    // a host write between the scrubber's read and its write-back wins
    write_register(16'h0040, 32'd1);
    write_register(16'h0050, 32'h0000_000B);
    for (int round = 0; round < 6; round++) begin
      int target;
      target = 40 + 20 * round;
      g_table[3].g_shared.u_ram.memory[512 + target] = secded_encode(12'h0F0) ^ 18'h00001;
      write_register(16'h0051, 32'(target));
      while (!(dut.u_table_access.scrub.table_number == 6'd11
               && dut.u_table_access.scrub.address == 9'(target)
               && dut.u_table_access.scrub.phase != 2'd0))
        @(posedge ctrl_clk);
      repeat (round) @(posedge ctrl_clk);
      write_register(16'h0052, 32'(secded_encode(12'(32'h300 + round))));
      repeat (12) @(posedge ctrl_clk);
      check(g_table[3].g_shared.u_ram.memory[512 + target] == secded_encode(12'(32'h300 + round)),
            $sformatf("table 11 word %0d lost the host write in round %0d", target, round));
    end
    read_register(16'h0048, value);
    check(value[15:0] < 16'd6, $sformatf("%0d write-backs counted in six races", value[15:0]));
    $display("scrubber races: %0d of 6 write-backs landed before the host write", value[15:0]);

    // BUNCH_COUNTERS saturate at 255: taken frames without a slot while the slot count has no
    // marker, then markers 3 and 4 frames apart, each at another position and every second one
    // after a wrap without a marker
    write_register(16'h0060, 32'h2);
    do
      read_register(16'h0060, value);
    while (value[1]);
    write_register(16'h0060, 32'h1);
    timing_locked <= 1'b1;
    bunch_timing = 1'b1;
    for (int frame = 0; frame < 254; frame++)
      send_frame(random_frame(), 1'b1);
    expect_register(16'h0063, 32'h0000_00FE);
    expect_register(16'h0062, 32'h0);
    for (int frame = 0; frame < 10; frame++)
      send_frame(random_frame(), 1'b1);
    expect_register(16'h0063, 32'h0000_00FF);
    for (int pair = 0; pair < 300; pair++) begin
      marker_interval = 3;
      repeat (30) @(posedge core_clk);
      marker_interval = 4;
      repeat (40) @(posedge core_clk);
    end
    expect_register(16'h0063, 32'h00FF_FFFF);

    // Per-bunch counts saturate at 2^24 - 1: word 57 (slot 3, coarse bin 9) from 2^24 - 3 with
    // four lanes of one frame, then two more lanes a revolution later, and word 1615 (slot 100,
    // coarse bin 15) held at 2^24 - 1. A core reset restarts the slot count with no length.
    marker_interval = 0;
    core_rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    since_marker = -1;
    repeat (4) @(posedge ctrl_clk);
    write_register(16'h0060, 32'h1);
    set_bunch_word(57, 32'hFF_FFFD);
    set_bunch_word(1615, 32'hFF_FFFF);
    set_bunch_word(1614, 32'hFF_FFF0);
    marker_interval = 120;
    send_in_slot(3, 4'b1111, 300);
    expect_register(16'h0839, 32'h00FF_FFFF);
    send_in_slot(3, 4'b0101, 400);
    expect_register(16'h0839, 32'h00FF_FFFF);
    send_in_slot(100, 4'b0010, 2000);
    expect_register(16'h0E4F, 32'h00FF_FFFF);
    expect_register(16'h0E4E, 32'h00FF_FFF0);
    check(dut.u_histograms.u_z.g_bunch.g_word[0].g_half[0].u_ram.memory[57] == secded_encode(12'hFFF)
          && dut.u_histograms.u_z.g_bunch.g_word[1].g_half[0].u_ram.memory[57] == secded_encode(12'hFFF),
          "per-bunch word 57 not stored as 2^24 - 1");
    expect_register(16'h0062, 32'h0000_0178);
    bunch_timing = 1'b0;

    if (failures == 0 && checks > 0)
      $display("PASS tb_register_file: %0d checks", checks);
    else
      $display("FAIL tb_register_file: %0d failures of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_register_file: time-out in bus state %0d at address %h", dut.state, address);
    $finish;
  end

endmodule
