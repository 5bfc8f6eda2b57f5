// Fault injection testbench: single upsets in the triplicated flip-flops and RAM words of ztrig_top.
// The same binary runs once without upsets (+mode=reference) and once with them (+mode=inject).
// Both runs hash every output pin change into fixed windows, and run_faults.py compares the two
// logs and blames the first differing window on the upset injected last before it.
`timescale 1ps/1ps

module fault_tb #(
  parameter string TABLE_DIR = "rtl/tables"
);

  import "DPI-C" function void zt_generate_frame(input int seed, input int frame, input int kind,
                                                 output bit [207:0] axial, output bit [719:0] stereo);
  import "DPI-C" function void zt_encode_link(input int frame, input int pairs, input int header,
                                              input bit [89:0] body, output bit [119:0] blocks);

  localparam longint BIT_PS = 2000;
  localparam longint FRAME_PS = 80000;
  localparam int KIND_PHYSICS = 3;
  localparam int HEADER_DATA = 2;

  // pins
  logic        ref_clk = 1'b0;
  logic        osc_clk = 1'b0;
  logic        eth_rxc = 1'b0;
  logic [7:0]  axial_rx = '0;
  logic [23:0] stereo_rx = '0;
  logic        timing_rx = 1'b0;
  wire  [1:0]  decision_tx;
  wire  [1:0]  readout_tx;
  wire         eth_txc;
  wire         eth_tx_ctl;
  wire  [3:0]  eth_txd;
  wire         eth_mdc;
  wire         eth_mdio;
  wire         eth_reset_n;
  wire         i2c_scl;
  wire         i2c_sda;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire  [3:0]  led;

  pullup (eth_mdio);
  pullup (i2c_scl);
  pullup (i2c_sda);

  // Supervisor waits are cut so that the clocks run after about 150 us instead of 1.3 ms.
  ztrig_top #(
    .TABLE_DIR(TABLE_DIR),
    .GOOD_WINDOWS(2),
    .LOCK_STABLE(100),
    .PLL_RESET_MIN(500),
    .RESET_WAIT(250)
  ) dut (
    .ref_clk, .axial_rx, .stereo_rx, .timing_rx, .decision_tx, .readout_tx,
    .osc_clk, .eth_rxc, .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_reset_n,
    .i2c_scl, .i2c_sda, .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .led
  );

  `include "fault_targets.svh"

  // The register bus carries no request, so the training settings are forced to a short sweep
  // (9 points of 4 frames). At the reset values the left side trains its 21 pairs one after the
  // other for about 4.6 ms, past the injection start and the PLL model's wrap at 4.29 ms.
  initial begin
    force dut.frames_per_tap = 5'd4;
    force dut.tap_step = 4'd15;
  end

  // settings
  string   mode = "reference";
  string   log_name = "fault.log";
  int      seed = 7;
  longint  start_ps = 600_000_000;
  longint  end_ps = 700_000_000;
  longint  window_ps = 400_000;
  longint  slot_ps = 1_200_000;
  int      first = 0;
  int      last = 32'h7fffffff;
  int      stride = 1;
  int      ram_samples = 2;
  int      rams_per_kind = 1000;
  longint  ram_timeout_ps = 10_000_000_000;
  string   unprotect = "";
  string   skip_kind = "";
  string   only = "";
  string   ram_only = "";
  int      ram_address = -1;
  int      flop_last = 32'h7fffffff;
  int      ram_base = -1;
  string   ram_mask = "";
  string   histogram_window = "";
  int      log_file = 0;

  // clocks: 62.5 MHz reference, 25 MHz oscillator, PHY receive clock
  always #8000 ref_clk = ~ref_clk;
  initial begin
    #3170;
    forever #20000 osc_clk = ~osc_clk;
  end
  initial begin
    #1130;
    forever #4000 eth_rxc = ~eth_rxc;
  end

  // link stimulus
  // Every link sends a data block on each of its pairs every frame, all links in step. The
  // timing link marks a revolution of 80 frames, so the per-bunch histogram is hit in slots 0 to
  // 79 of both halves of the EBR pairs, and carries an accept of the frame five back every 40th
  // frame.
  localparam longint ORIGIN_PS = 88_000;
  localparam int REVOLUTION = 80;

  function automatic bit [89:0] link_body(input int link, input bit [207:0] axial, input bit [719:0] stereo,
                                          input bit [19:0] number);
    bit [89:0] body = '0;
    bit [19:0] accepted;
    if (link < 8)
      body = stereo[90 * link +: 90];
    else if (link < 12)
      body[51:0] = axial[52 * (link - 8) +: 52];
    else if (number % 40 == 0 && number >= 1000) begin
      accepted = number - 20'd5;
      body[13:0] = {number % REVOLUTION == 0, 1'b1, accepted[11:0]};
    end else
      body[13:0] = {number % REVOLUTION == 0, 1'b0, number[19:8]};
    return body;
  endfunction

  initial begin : sender
    bit [19:0]  number = 20'd0;
    bit [207:0] axial;
    bit [719:0] stereo;
    bit [119:0] blocks [13];
    #(ORIGIN_PS);
    forever begin
      zt_generate_frame(seed, int'(number), KIND_PHYSICS, axial, stereo);
      for (int link = 0; link < 13; link++)
        zt_encode_link(int'(number[7:0]), link == 12 ? 1 : link < 8 ? 3 : 2, HEADER_DATA,
                       link_body(link, axial, stereo, number), blocks[link]);
      for (int position = 39; position >= 0; position--) begin
        for (int link = 0; link < 8; link++)
          for (int pair = 0; pair < 3; pair++)
            stereo_rx[3 * link + pair] = blocks[link][40 * pair + position];
        for (int link = 8; link < 12; link++)
          for (int pair = 0; pair < 2; pair++)
            axial_rx[2 * (link - 8) + pair] = blocks[link][40 * pair + position];
        timing_rx = blocks[12][position];
        #(BIT_PS);
      end
      number++;
    end
  end

  // output hashing
  wire [22:0] pins = {decision_tx, readout_tx, eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_mdio, eth_reset_n,
                      i2c_scl, i2c_sda, flash_cs_n, flash_mosi, led};

  longint unsigned hash = 64'hcbf29ce484222325;
  longint          changes = 0;
  longint          window = 0;

  function automatic void close_windows(input longint upto);
    while (window < upto) begin
      $fdisplay(log_file, "W %0d %016h %0d", window, hash, changes);
      hash = 64'hcbf29ce484222325;
      changes = 0;
      window++;
    end
  endfunction

  always @(pins) begin
    automatic longint now = longint'($time);
    close_windows(now / window_ps);
    hash = (hash ^ {now[40:0], pins}) * 64'h100000001b3;
    changes++;
  end

  // clock and link state, for the record
  always @(dut.reference_good or dut.link_locked)
    if (log_file != 0)
      $fdisplay(log_file, "L %0d reference_good=%0d locked=%013b", $time, dut.reference_good, dut.link_locked);

  // SECDED check of a stored word, 18 bits per code word
  localparam logic [5:0] COLUMNS [12] = '{6'd7, 6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26,
                                          6'd28, 6'd35, 6'd37};

  function automatic bit code_clean(input logic [127:0] word, input int width);
    for (int base = 0; base < width; base += 18) begin
      logic [5:0] check = '0;
      for (int k = 0; k < 12; k++)
        if (word[base + k])
          check ^= COLUMNS[k];
      if (check != word[base + 12 +: 6] || $isunknown(word[base +: 18]))
        return 0;
    end
    return 1;
  endfunction

  // ECC counters of the register file
  function automatic int corrected_total();
    int total = 0;
    for (int unit = 0; unit < $bits(dut.u_registers.u_ecc_counters.corrected_count) / 16; unit++)
      total += int'(dut.u_registers.u_ecc_counters.corrected_count[unit]);
    return total;
  endfunction

  function automatic int uncorrectable_total();
    int total = 0;
    for (int unit = 0; unit < $bits(dut.u_registers.u_ecc_counters.uncorrectable_count) / 16; unit++)
      total += int'(dut.u_registers.u_ecc_counters.uncorrectable_count[unit]);
    return total;
  endfunction

  // Histogram ports
  // The fault list gives the histograms' writes only. The judge also needs their reads, and which
  // of them met a bin whose earlier update was still in flight. Such a read takes the pipeline's
  // count instead of the RAM word and counts nothing (specification, Scrubber, Histograms).
  int histogram_in_flight [3][2048];

  function automatic int histogram_unit(input int ram);
    string name = ram_name(ram);
    if (ram_kind(ram) != "histogram")
      return -1;
    if (name.len() > 37 && name.substr(0, 36) == "u_registers.u_histograms.u_z.g_bunch.")
      return 2;
    if (name.len() > 32 && name.substr(0, 31) == "u_registers.u_histograms.u_time.")
      return 0;
    if (name.len() > 29 && name.substr(0, 28) == "u_registers.u_histograms.u_z.")
      return 1;
    return -2;
  endfunction

  // read-modify-write reads not yet written back, per bin
  `define HISTOGRAM_MONITOR(UNIT, NUMBER) \
    always @(posedge UNIT.core_clk) begin \
      if (UNIT.start && UNIT.port_write) begin \
        $display("fault_tb: read-modify-write read during a write at %0d ps", $time); \
        $fatal(1); \
      end \
      if (UNIT.start) \
        histogram_in_flight[NUMBER][UNIT.port_address]++; \
      if (UNIT.port_write && UNIT.port_from_result) \
        histogram_in_flight[NUMBER][UNIT.port_address]--; \
    end

  `HISTOGRAM_MONITOR(dut.u_registers.u_histograms.u_time, 0)
  `HISTOGRAM_MONITOR(dut.u_registers.u_histograms.u_z, 1)

  // Per-bunch words are read on the z0 engine's read edges, for frames with a slot only, and
  // written back from their own port.
  always @(posedge dut.u_registers.u_histograms.u_z.core_clk) begin
    if (dut.u_registers.u_histograms.u_z.start && dut.u_registers.u_histograms.u_z.g_bunch.frame_bunch)
      histogram_in_flight[2][dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch]++;
    if (dut.u_registers.u_histograms.u_z.g_bunch.result_write)
      histogram_in_flight[2][dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch]--;
  end

  // Port access of the next core edge. Port A reads on every edge without a write, but only a read
  // that the read-modify-write or the sweep takes into its pipeline is checked, so only those are
  // reads here.
  `define HISTOGRAM_ACCESS(UNIT, WORD) \
    begin \
      data = UNIT.g_word[WORD].u_ram.port_a_write_data; \
      if (UNIT.host_read && int'(UNIT.host_address) == address) \
        return "host_read"; \
      if (UNIT.port_write && int'(UNIT.port_address) == address) \
        return UNIT.port_from_result ? "rmw_write" : UNIT.port_from_sweep ? "sweep_write" : "clear_write"; \
      if (UNIT.start && int'(UNIT.port_address) == address) \
        return "rmw_read"; \
      if (UNIT.sweep_read && int'(UNIT.port_address) == address) \
        return "sweep_read"; \
      return ""; \
    end

  `define BUNCH_ACCESS(WORD, HALF) \
    begin \
      int word = 1024 * HALF + address; \
      data = dut.u_registers.u_histograms.u_z.g_bunch.g_word[WORD].g_half[HALF].u_ram.port_a_write_data; \
      if (dut.u_registers.u_histograms.u_z.host_read && dut.u_registers.u_histograms.u_z.host_bunch \
          && int'(dut.u_registers.u_histograms.u_z.host_address) == word) \
        return "host_read"; \
      if (dut.u_registers.u_histograms.u_z.g_bunch.port_write_bunch \
          && int'(dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch) == word) \
        return dut.u_registers.u_histograms.u_z.g_bunch.result_write ? "rmw_write" \
               : dut.u_registers.u_histograms.u_z.g_bunch.sweep_write_bunch ? "sweep_write" : "clear_write"; \
      if (dut.u_registers.u_histograms.u_z.start && dut.u_registers.u_histograms.u_z.g_bunch.frame_bunch \
          && int'(dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch) == word) \
        return "rmw_read"; \
      if (dut.u_registers.u_histograms.u_z.sweep_read \
          && int'(dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch) == word) \
        return "sweep_read"; \
      return ""; \
    end

  function automatic string histogram_access(input int ram, input int address, output logic [17:0] data);
    data = '0;
    case (ram_name(ram))
      "u_registers.u_histograms.u_z.g_bunch.g_word[0].g_half[0].u_ram.memory": `BUNCH_ACCESS(0, 0)
      "u_registers.u_histograms.u_z.g_bunch.g_word[0].g_half[1].u_ram.memory": `BUNCH_ACCESS(0, 1)
      "u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[0].u_ram.memory": `BUNCH_ACCESS(1, 0)
      "u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[1].u_ram.memory": `BUNCH_ACCESS(1, 1)
      "u_registers.u_histograms.u_time.g_word[0].u_ram.memory": `HISTOGRAM_ACCESS(dut.u_registers.u_histograms.u_time, 0)
      "u_registers.u_histograms.u_time.g_word[1].u_ram.memory": `HISTOGRAM_ACCESS(dut.u_registers.u_histograms.u_time, 1)
      "u_registers.u_histograms.u_z.g_word[0].u_ram.memory": `HISTOGRAM_ACCESS(dut.u_registers.u_histograms.u_z, 0)
      "u_registers.u_histograms.u_z.g_word[1].u_ram.memory": `HISTOGRAM_ACCESS(dut.u_registers.u_histograms.u_z, 1)
      default: return "unknown";
    endcase
  endfunction

  // Word of the per-bunch histogram held by a histogram RAM word, and its half (0 for count bits
  // 11:0, 1 for bits 23:12), or -1 for the z0 and track-time RAMs. g_word is the half of the count
  // and g_half the EBR of the pair, address bit 10.
  function automatic int bunch_location(input int ram, input int address, output int half);
    half = -1;
    case (ram_name(ram))
      "u_registers.u_histograms.u_z.g_bunch.g_word[0].g_half[0].u_ram.memory": begin half = 0; return address; end
      "u_registers.u_histograms.u_z.g_bunch.g_word[0].g_half[1].u_ram.memory": begin half = 0; return 1024 + address; end
      "u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[0].u_ram.memory": begin half = 1; return address; end
      "u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[1].u_ram.memory": begin half = 1; return 1024 + address; end
      default: return -1;
    endcase
  endfunction

  // bin that the read-modify-write reads on the next core edge, or -1
  `define HISTOGRAM_READ(UNIT) \
    return UNIT.start ? int'(UNIT.port_address) : -1;

  function automatic int histogram_rmw_read(input int ram);
    int half;
    int word = bunch_location(ram, 0, half);
    if (word >= 0)
      return dut.u_registers.u_histograms.u_z.start && dut.u_registers.u_histograms.u_z.g_bunch.frame_bunch
             && int'(dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch[10]) == word / 1024
             ? int'(dut.u_registers.u_histograms.u_z.g_bunch.port_address_bunch[9:0]) : -1;
    case (histogram_unit(ram))
      0: `HISTOGRAM_READ(dut.u_registers.u_histograms.u_time)
      1: `HISTOGRAM_READ(dut.u_registers.u_histograms.u_z)
      default: return -1;
    endcase
  endfunction

  // +block_histogram_count removes every ECC event of the histograms, so that the judge can be
  // seen to fail. It is never set by a make target.
  initial
    if ($test$plusargs("block_histogram_count"))
      force dut.u_registers.histogram_events = '0;

  // First ECC event of the histograms after an upset, with the RAM number and address it reports.
  // check_ram clears it at the upset.
  int histogram_event_ram = -1;
  int histogram_event_address = -1;
  int histogram_event_count = 0;

  always @(posedge dut.u_registers.u_histograms.core_clk)
    for (int stream = 0; stream < $size(dut.u_registers.histogram_events); stream++)
      if (dut.u_registers.histogram_events[stream].corrected || dut.u_registers.histogram_events[stream].uncorrectable) begin
        if (histogram_event_count == 0) begin
          histogram_event_ram = int'(dut.u_registers.histogram_events[stream].ram);
          histogram_event_address = int'(dut.u_registers.histogram_events[stream].address);
        end
        histogram_event_count++;
      end

  // random numbers, independent of the design
  int unsigned random_state;

  function automatic int random_below(input int limit);
    random_state = random_state * 1664525 + 1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  // +only and +ram_only take comma-separated parts of set or RAM names
  function automatic bit named(input string name, input string parts);
    int start = 0;
    if (parts == "")
      return 1;
    for (int stop = 0; stop <= parts.len(); stop++)
      if (stop == parts.len() || parts[stop] == ",") begin
        string part = parts.substr(start, stop - 1);
        for (int at = 0; stop > start && at + part.len() <= name.len(); at++)
          if (name.substr(at, at + part.len() - 1) == part)
            return 1;
        start = stop + 1;
      end
    return 0;
  endfunction

  // +ram_mask holds one character a RAM, and a process upsets only the RAMs marked 1
  function automatic bit ram_selected(input int ram);
    if (ram_mask == "")
      return 1;
    return ram < ram_mask.len() && ram_mask[ram] == "1";
  endfunction

  // flip-flop upsets
  int flop_bits = 0;

  function automatic void locate_bit(input int index, output int set_index, output int copy, output int bit_index);
    int rest = index;
    for (set_index = 0; set_index < FLOP_SETS; set_index++) begin
      if (rest < 3 * set_width(set_index)) begin
        copy = rest / set_width(set_index);
        bit_index = rest % set_width(set_index);
        return;
      end
      rest -= 3 * set_width(set_index);
    end
    set_index = -1;
  endfunction

  task automatic inject_flop(input int index, input int flat);
    int set_index, copy, bit_index;
    bit forced;
    longint slot_end = longint'($time) + slot_ps;
    locate_bit(flat, set_index, copy, bit_index);
    forced = unprotect != "" && set_name(set_index) == unprotect;
    wait_set_clock(set_index, copy);
    #1;
    // A set named by +unprotect gets the same bit flipped in all three copies, which no vote can mask.
    if (forced)
      for (int other = 0; other < 3; other++)
        flip_copy(set_index, other, bit_index);
    else
      flip_copy(set_index, copy, bit_index);
    $fdisplay(log_file, "I %0d %0d flop %s %0d %0d %s", index, $time, set_name(set_index), copy, bit_index,
              forced ? "forced" : "single");

    // A copy whose clock is stopped (reference loss) is reached after its slot has ended, and a
    // negative delay would stop the simulation.
    if (slot_end > longint'($time))
      #(slot_end - longint'($time));
    $fdisplay(log_file, "C %0d %0d healed=%0d", index, $time, copies_agree(set_index));
    $fflush(log_file);
  endtask

  // RAM upsets
  bit timed_out [RAM_ARRAYS];

  task automatic check_ram(input int index, input int ram, input int address, input int bit_index);
    logic [127:0] original = ram_read(ram, address);
    logic [127:0] final_word;
    int corrected_before = corrected_total();
    int uncorrectable_before = uncorrectable_total();
    longint injected = longint'($time);
    bit clean = 0;
    int writes = bank_write(ram, address);
    int unit = histogram_unit(ram);
    int bunch_half;
    int bunch_word = bunch_location(ram, address, bunch_half);
    int bin = bunch_word >= 0 ? bunch_word : address;
    int earlier = unit >= 0 ? histogram_in_flight[unit][bin] : 0;
    int stale = 0;
    string first_access = unit >= 0 ? "none" : "-";
    logic [17:0] write_data;
    logic [17:0] written_word = '0;
    bit overwritten = 0;
    histogram_event_ram = -1;
    histogram_event_address = -1;
    histogram_event_count = 0;
    ram_flip(ram, address, bit_index);
    $fdisplay(log_file, "I %0d %0d ram %s %0d %0d %s", index, $time, ram_name(ram), address, bit_index, ram_kind(ram));
    while (!clean && longint'($time) - injected < ram_timeout_ps) begin
      if (writes >= 0)
        writes |= bank_write(ram, address);
      // The first access that repairs the word or could count its error decides the count. A host
      // read does neither, and a read of a bin with an update in flight counts nothing.
      if (first_access == "none") begin
        string access = histogram_access(ram, address, write_data);
        if ((access == "rmw_read" || access == "sweep_read") && histogram_in_flight[unit][bin] > 0)
          stale++;
        else if (access != "" && access != "host_read") begin
          first_access = access;
          written_word = write_data;
          overwritten = access == "rmw_write" || access == "sweep_write" || access == "clear_write";
        end
      end
      wait_ram_clock(ram);
      #1;
      clean = code_clean(ram_read(ram, address), ram_width(ram));
    end
    final_word = ram_read(ram, address);
    timed_out[ram] = !clean;

    // Counts cross from core_clk to ctrl_clk and are summed there, so wait a few frames.
    #(8 * FRAME_PS);
    $fdisplay(log_file, "C %0d %0d repaired=%0d restored=%0d wait_ps=%0d corrected=%0d uncorrectable=%0d unused=%0d writes=%0d first=%s earlier=%0d stale=%0d written=%0d bunch_word=%0d bunch_half=%0d events=%0d event_ram=%0d event_address=%0d",
              index, $time, clean, clean && final_word == original, longint'($time) - injected - 8 * FRAME_PS,
              corrected_total() - corrected_before, uncorrectable_total() - uncorrectable_before,
              ram_kind(ram) == "deskew" && address % 8 >= ram_used_rows(ram), writes, first_access, earlier, stale,
              clean && overwritten && final_word == 128'(written_word), bunch_word, bunch_half,
              histogram_event_count, histogram_event_ram, histogram_event_address);
    $fflush(log_file);
  endtask

  // Table samples follow the scrubber: a word a few addresses ahead of its read is flipped, so the
  // repair comes within microseconds instead of up to a whole pass.
  task automatic table_samples(inout int index, input int skip);
    int remaining [RAM_ARRAYS];
    int started = 0;
    int total = 0;
    int left;
    for (int ram = 0; ram < RAM_ARRAYS; ram++) begin
      remaining[ram] = ram_kind(ram) == "table" && named(ram_name(ram), ram_only) && ram_selected(ram)
                       ? ram_samples : 0;
      total += remaining[ram] > 0 ? 1 : 0;
    end
    left = ram_samples * (rams_per_kind < total ? rams_per_kind : total);
    while (left > 0) begin
      int found = -1;
      int address = 0;
      @(posedge dut.ctrl_clk);
      #1;
      for (int ram = 0; ram < RAM_ARRAYS && found < 0; ram++)
        if (remaining[ram] > 0 && (remaining[ram] < ram_samples || started < rams_per_kind)) begin
          address = port_read_address(ram);
          if (address >= 0 && address + 20 < port_read_end(ram))
            found = ram;
        end
      if (found < 0)
        continue;
      if (remaining[found] == ram_samples)
        started++;
      remaining[found]--;
      left--;
      if (index >= skip)
        check_ram(index, found, address + 4 + random_below(16), random_below(ram_width(found)));
      index++;
    end
  endtask

  task automatic other_ram_samples(inout int index, input int skip);
    string kinds [$];
    int    instances [string];
    for (int ram = 0; ram < RAM_ARRAYS; ram++) begin
      string kind = ram_kind(ram);
      if (kind == "table" || kind == skip_kind || !named(ram_name(ram), ram_only) || !ram_selected(ram))
        continue;
      if (!instances.exists(kind))
        instances[kind] = 0;
      if (instances[kind] >= rams_per_kind)
        continue;
      instances[kind]++;
      // Each RAM draws from its own seed, so its words do not depend on how the RAMs are shared
      // among processes.
      random_state = (32'(seed) ^ 32'h5bd1e995) + 32'(ram) * 32'h9e3779b9;
      for (int sample = 0; sample < ram_samples; sample++) begin
        int address = random_below(ram_depth(ram));
        int bit_index = random_below(ram_width(ram));
        int used = ram_used_rows(ram);
        // Deskew samples alternate between a used and an unused row of a random slot, since
        // different logic repairs the two.
        if (kind == "deskew" && used < 8 && sample % 2 == 1)
          address = address / 8 * 8 + used + random_below(8 - used);
        else if (kind == "deskew")
          address = address / 8 * 8 + random_below(used);
        if (ram_address >= 0)
          address = ram_address % ram_depth(ram);
        // A second wait of the full scrub period on a RAM that was not repaired adds nothing.
        if (index >= skip && !timed_out[ram]) begin
          wait_ram_clock(ram);
          #1;
          // +histogram_window puts the upset on the bin of a read-modify-write read, just before
          // the read (before_read) or just after it, ahead of the write-back (after_read).
          if (kind == "histogram" && histogram_window != "") begin
            while (histogram_rmw_read(ram) < 0) begin
              wait_ram_clock(ram);
              #1;
            end
            address = histogram_rmw_read(ram);
            if (histogram_window == "after_read") begin
              wait_ram_clock(ram);
              #1;
            end
          end
          check_ram(index, ram, address, bit_index);
        end
        index++;
      end
    end
  endtask

  // run
  initial begin : control
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("log=%s", log_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("start_ps=%d", start_ps));
    void'($value$plusargs("end_ps=%d", end_ps));
    void'($value$plusargs("window_ps=%d", window_ps));
    void'($value$plusargs("slot_ps=%d", slot_ps));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("ram_samples=%d", ram_samples));
    void'($value$plusargs("rams_per_kind=%d", rams_per_kind));
    void'($value$plusargs("ram_timeout_ps=%d", ram_timeout_ps));
    void'($value$plusargs("unprotect=%s", unprotect));
    void'($value$plusargs("skip_kind=%s", skip_kind));
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("ram_only=%s", ram_only));
    void'($value$plusargs("ram_address=%d", ram_address));
    void'($value$plusargs("flop_last=%d", flop_last));
    void'($value$plusargs("ram_base=%d", ram_base));
    void'($value$plusargs("ram_mask=%s", ram_mask));
    void'($value$plusargs("histogram_window=%s", histogram_window));
    if (histogram_window != "" && histogram_window != "before_read" && histogram_window != "after_read") begin
      $display("fault_tb: +histogram_window=%s, expected before_read or after_read", histogram_window);
      $fatal(1);
    end
    random_state = 32'(seed) ^ 32'h5bd1e995;
    for (int set_index = 0; set_index < FLOP_SETS; set_index++)
      flop_bits += 3 * set_width(set_index);

    for (int ram = 0; ram < RAM_ARRAYS; ram++) begin
      logic [17:0] unused_data;
      if (histogram_unit(ram) == -2 || histogram_unit(ram) >= 0 && histogram_access(ram, 0, unused_data) == "unknown") begin
        $display("fault_tb: histogram RAM %s has no port probe", ram_name(ram));
        $fatal(1);
      end
    end

    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("fault_tb: cannot write %s", log_name);
      $fatal(1);
    end
    $fdisplay(log_file, "M %s flop_bits=%0d flop_sets=%0d rams=%0d stride=%0d first=%0d", mode, flop_bits,
              FLOP_SETS, RAM_ARRAYS, stride, first);

    #(start_ps);
    $fdisplay(log_file, "S %0d locked=%013b reference_good=%0d", $time, dut.link_locked, dut.reference_good);

    if (mode == "inject") begin
      int index = 0;
      int matched = 0;
      // flip-flops, one slot each, in order or every stride-th bit of the sets +only names
      for (int flat = 0; flat < flop_bits && index < last && index < flop_last; flat++) begin
        int set_index, copy, bit_index;
        if (only != "") begin
          locate_bit(flat, set_index, copy, bit_index);
          if (!named(set_name(set_index), only))
            continue;
        end
        matched++;
        if ((matched - 1) % stride != 0)
          continue;
        if (index >= first)
          inject_flop(index, flat);
        index++;
      end

      // RAM words, numbered from +ram_base when the RAMs are shared among processes
      if (ram_base >= 0)
        index = ram_base;
      if (index < last)
        table_samples(index, first);
      if (index < last)
        other_ram_samples(index, first);
      $fdisplay(log_file, "E %0d injections=%0d", $time, index);
    end else begin
      if (end_ps > longint'($time))
        #(end_ps - longint'($time));
      $fdisplay(log_file, "E %0d", $time);
    end

    close_windows(longint'($time) / window_ps);
    $fclose(log_file);
    $finish;
  end

endmodule
