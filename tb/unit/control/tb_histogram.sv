// Unit test of one monitoring histogram: read-modify-write, sweep and host reads
module tb_histogram;
  import ztrig_pkg::*;

  // core_clk 125 MHz, ctrl_clk 62.5 MHz, rising edges together
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ctrl_rst = 1'b1;
  logic mid_edge;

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

  ctrl_phase u_ctrl_phase (
    .ctrl_clk,
    .ctrl_rst,
    .core_clk,
    .mid_edge
  );

  logic                  frame_take = 1'b0;
  logic [LANES-1:0]      lane_valid = '0;
  logic [LANES-1:0][5:0] lane_bin = '0;
  logic                  idle;
  logic                  host_request = 1'b0;
  logic [5:0]            host_address = '0;
  logic                  host_done;
  logic                  host_load;
  logic [1:0][17:0]      host_word;
  logic [23:0]           host_count;
  ecc_event_t [3:0]      ecc_events;

  histogram_rmw dut (
    .core_clk,
    .core_rst,
    .mid_edge,
    .ctrl_clk,
    .frame_take,
    .lane_valid,
    .lane_bin,
    .frame_code(8'h80),
    .clear_hold(1'b0),
    .clear_write(1'b0),
    .clear_address(11'd0),
    .idle,
    .host_request,
    .host_select_bunch(1'b0),
    .host_address(11'(host_address)),
    .host_done,
    .host_load,
    .ctrl_host_word(host_word),
    .ctrl_host_request(host_request),
    .ctrl_host_select_bunch(1'b0),
    .ctrl_host_address(11'(host_address)),
    .ecc_events,
    .bunch_events()
  );

  // the decoder that monitor_histograms shares between the histograms
  secded_result_t [1:0] host_decoded;

  always_ff @(posedge ctrl_clk)
    for (int word = 0; word < 2; word++)
      host_decoded[word] <= secded_decode(host_word[word]);

  always_ff @(posedge core_clk)
    if (host_load)
      host_count <= {host_decoded[1].data, host_decoded[0].data};

  // The shared decoder relies on a zero word after every ctrl edge without a read.
  logic read_enabled = 1'b0;
  int   quiet_edges = 0;

  always @(posedge ctrl_clk) begin
    if (!read_enabled) begin
      quiet_edges++;
      if (host_word != '0)
        check(1'b0, $sformatf("host word %h after a ctrl edge without a read", host_word));
    end
    read_enabled <= host_request;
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

  // reference counts, flips planted and repairs seen
  int reference [64];
  bit flipped [64][2];
  int repairs = 0;
  int planted = 0;

  function automatic logic [17:0] encoded(int count, int word);
    return secded_encode(12'(count >> (12 * word)));
  endfunction

  // RAM contents are changed between edges only
  task automatic set_bin(int bin, int count);
    @(negedge core_clk);
    dut.g_word[0].u_ram.memory[bin] = encoded(count, 0);
    dut.g_word[1].u_ram.memory[bin] = encoded(count, 1);
    flipped[bin] = '{0, 0};
    reference[bin] = count;
  endtask

  task automatic plant(int bin, int word, int position);
    @(negedge core_clk);
    if (word == 0)
      dut.g_word[0].u_ram.memory[bin] ^= 18'(1) << position;
    else
      dut.g_word[1].u_ram.memory[bin] ^= 18'(1) << position;
    flipped[bin][word] = 1'b1;
    planted++;
  endtask

  // Every repair must find its error still in the word, every port A write
  // removes the errors of its bin, and no write of a bin falls on the edge of
  // a host read of it or on the edge after.
  int edge_count = 0;
  int host_edge [64];

  int frame_start = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (dut.start && dut.slot == '0)
      frame_start <= edge_count;
    if (dut.port_write) begin
      for (int word = 0; word < 2; word++) begin
        logic repair;
        repair = (dut.write_now && dut.result[0].repaired[word])
                 || (!dut.write_now && dut.sweep_write && dut.sweep_repair[word]);
        if (repair) begin
          repairs++;
          check(flipped[dut.port_address][word],
                $sformatf("repair of bin %0d word %0d without an error", dut.port_address, word));
        end
        flipped[dut.port_address][word] = 1'b0;
      end
      check(edge_count - host_edge[dut.port_address] != 1,
            $sformatf("write of bin %0d one core cycle after a host read", dut.port_address));
    end
    if (dut.host_read) begin
      host_edge[host_address] = edge_count;
      check(!(dut.port_write && dut.port_address == host_address),
            $sformatf("host read of bin %0d meets a write", host_address));
      check(!mid_edge, "host read on an unshared edge");
    end
  end

  // a frame every ten core cycles
  task automatic frame(logic [LANES-1:0] valid, logic [LANES-1:0][5:0] frame_bins);
    @(posedge core_clk);
    frame_take <= 1'b1;
    lane_valid <= valid;
    lane_bin <= frame_bins;
    for (int lane = 0; lane < LANES; lane++)
      if (valid[lane] && reference[frame_bins[lane]] < 32'hFFFFFF)
        reference[frame_bins[lane]]++;
    @(posedge core_clk);
    frame_take <= 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic host_read(int bin, output int count);
    host_address <= 6'(bin);
    host_request <= 1'b1;
    do
      @(posedge core_clk);
    while (!host_done);
    count = int'(host_count);
    host_request <= 1'b0;
    do
      @(posedge core_clk);
    while (host_done);
  endtask

  int value;
  int earlier;

  initial begin
    reference = '{default: 0};
    host_edge = '{default: -100};
    for (int bin = 0; bin < 64; bin++)
      flipped[bin] = '{0, 0};
    // the table decoder of the RMW checks and the shared host decoder, on every word
    begin
      int differ;
      differ = 0;
      for (int word = 0; word < 1 << 18; word++)
        if (secded_correct(18'(word), 6'(word >> 12) ^ secded_check(12'(word))) != secded_decode(18'(word)))
          differ++;
      check(differ == 0, $sformatf("secded_correct differs from secded_decode on %0d words", differ));
    end

    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    ctrl_rst <= 1'b0;
    repeat (20) @(posedge core_clk);

    // two read-modify-writes of one bin on consecutive edges
    while (!(dut.sweep_bin > 20 && dut.sweep_bin < 40))
      @(posedge core_clk);
    set_bin(5, 1000);
    plant(5, 0, 3);
    repairs = 0;
    frame(4'b0011, {6'd0, 6'd0, 6'd5, 6'd5});
    repeat (10) @(posedge core_clk);
    host_read(5, value);
    check(value == 1002, $sformatf("bin 5 reads %0d after two updates, expected 1002", value));
    check(repairs == 1, $sformatf("%0d repairs counted, expected 1", repairs));

    // saturation, also through the bypass
    set_bin(20, 32'hFFFFFD);
    frame(4'b0111, {6'd0, 6'd20, 6'd20, 6'd20});
    repeat (10) @(posedge core_clk);
    host_read(20, value);
    check(value == 32'hFFFFFF, $sformatf("bin 20 reads %h after saturation", value));

    // sweep read of a bin the datapath is updating
    for (int round = 0; round < 4; round++) begin
      set_bin(5, 1000);
      plant(5, 1, 2);
      repairs = 0;
      @(posedge core_clk);
      dut.sweep_bin = 6'd5;
      repeat (round) @(posedge core_clk);
      frame(4'b0001, {6'd0, 6'd0, 6'd0, 6'd5});
      repeat (10) @(posedge core_clk);
      host_read(5, value);
      check(value == 1001, $sformatf("bin 5 reads %0d after a sweep race, expected 1001", value));
      check(repairs == 1, $sformatf("%0d repairs in the sweep race, expected 1", repairs));
    end

    // host read of a bin that is being written, from lanes 1 and 3 whose
    // writes fall on unshared edges
    for (int delay = 0; delay < 14; delay++) begin
      fork
        frame(4'b1010, {6'd7, 6'd0, 6'd7, 6'd0});
        begin
          repeat (delay) @(posedge core_clk);
          earlier = reference[7];
          host_read(7, value);
          check(value == reference[7] || value == reference[7] - 1 || value == reference[7] - 2,
                $sformatf("bin 7 reads %0d, reference %0d", value, reference[7]));
        end
      join
    end

    // a host reading the bin that waits for its write-back, on the ctrl edge
    // of core phase 8 of every frame
    set_bin(9, 77);
    plant(9, 0, 11);
    fork
      repeat (200)
        frame(4'b1111, {6'd1, 6'd2, 6'd3, 6'd4});
      repeat (150) begin
        do
          @(posedge core_clk);
        while (edge_count - frame_start != 7);
        host_read(9, value);
        check(value == 77, "bin 9 while its write-back waits");
      end
    join_any
    check(!flipped[9][0], "bin 9 not repaired while the host kept reading it");
    wait fork;

    // random traffic on few frame_bins with upsets and host reads
    for (int number = 0; number < 3000; number++) begin
      logic [LANES-1:0][5:0] frame_bins;
      for (int lane = 0; lane < LANES; lane++)
        frame_bins[lane] = 6'($urandom_range(0, 3) == 0 ? $urandom_range(0, 63) : $urandom_range(10, 13));
      if ($urandom_range(0, 3) == 0) begin
        int bin;
        int word;
        bin = $urandom_range(0, 63);
        word = $urandom_range(0, 1);
        if (!flipped[bin][word])
          plant(bin, word, $urandom_range(0, 17));
      end
      if ($urandom_range(0, 4) == 0) begin
        int bin;
        bin = $urandom_range(10, 13);
        earlier = reference[bin];
        fork
          frame(4'($urandom), frame_bins);
          host_read(bin, value);
        join
        check(value >= earlier && value <= reference[bin],
              $sformatf("bin %0d reads %0d during traffic, range %0d to %0d", bin, value, earlier,
                        reference[bin]));
      end else begin
        frame(4'($urandom), frame_bins);
      end
    end

    // quiet time for the sweep, then every bin is clean and exact
    repeat (2000) @(posedge core_clk);
    for (int bin = 0; bin < 64; bin++) begin
      secded_result_t low;
      secded_result_t high;
      low = secded_decode(dut.g_word[0].u_ram.memory[bin]);
      high = secded_decode(dut.g_word[1].u_ram.memory[bin]);
      check(!flipped[bin][0] && !flipped[bin][1] && !low.corrected && !high.corrected,
            $sformatf("bin %0d still holds an error", bin));
      check(int'({high.data, low.data}) == reference[bin],
            $sformatf("bin %0d holds %0d, expected %0d", bin, {high.data, low.data}, reference[bin]));
    end
    $display("%0d upsets planted, %0d repairs counted", planted, repairs);
    $display("%0d ctrl edges without a read, host word zero after each", quiet_edges);
    check(quiet_edges > 0, "no ctrl edge without a read");

    if (failures == 0 && checks > 0)
      $display("PASS tb_histogram: %0d checks", checks);
    else
      $display("FAIL tb_histogram: %0d failures of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_histogram: time-out, sweep bin %0d state %0d, host request %0d done %0d busy %0d",
             dut.sweep_bin, dut.state, host_request, host_done, dut.host_busy);
    $finish;
  end

endmodule
