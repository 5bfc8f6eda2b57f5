// Datapath against the expected results of dp_reference.py
module tb_datapath
  import ztrig_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  parameter string CASES = "cases.txt",
  parameter string ECC_CASE = "ecc_case.txt"
);

  localparam int LATENCY = 36;
  localparam int MAX_CASES = 4096;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst = 1'b1;

  always #4 core_clk = ~core_clk;

  // ctrl_clk rises with every second core_clk edge
  always @(posedge core_clk) ctrl_clk <= ~ctrl_clk;

  aligned_frame_t                  aligned;
  frame_result_t                   result;
  table_port_t [TABLE_RAMS-1:0]    table_port;
  logic [TABLE_RAMS-1:0][17:0]     table_read_data;
  ecc_event_t                      phi_ecc;
  ecc_event_t                      crossbar_ecc;
  ecc_event_t                      fit_ecc;

  // one entry per RAM, so that a task can index it
  table_port_t port_entry [TABLE_RAMS];

  for (genvar ram = 0; ram < TABLE_RAMS; ram++) begin : g_port
    assign table_port[ram] = port_entry[ram];
  end

  datapath #(
    .TABLE_DIR(TABLE_DIR)
  ) dut (
    .core_clk,
    .core_rst,
    .aligned,
    .result,
    .ctrl_clk,
    .table_port,
    .table_read_data,
    .phi_ecc,
    .crossbar_ecc,
    .fit_ecc
  );

  // cases
  aligned_frame_t case_input [MAX_CASES];
  frame_result_t  case_expected [MAX_CASES];
  string          case_name [MAX_CASES];
  int             case_count;

  task automatic read_cases(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    case_count = 0;
    while (!$feof(file) && case_count < MAX_CASES) begin
      logic [963:0] input_word;
      logic [255:0] expected_word;
      string name;
      if ($fscanf(file, "%h %h %s\n", input_word, expected_word, name) != 3)
        break;
      case_input[case_count] = aligned_frame_t'(input_word);
      case_expected[case_count] = frame_result_t'(expected_word);
      case_name[case_count] = name;
      case_count++;
    end
    $fclose(file);
    if (case_count == 0)
      $fatal(1, "no cases in %s", path);
  endtask

  // expected results in order, with the cycle of their input
  int   cycle;
  int   expected_queue [$];
  int   sent_cycle [$];
  int   errors;
  int   checked;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic lane_result_t lane_of(frame_result_t value, int lane);
    case (lane)
      0:       return value.lane[0];
      1:       return value.lane[1];
      2:       return value.lane[2];
      default: return value.lane[3];
    endcase
  endfunction

  function automatic string lane_text(lane_result_t lane);
    return $sformatf("track %0d time %0d fit %0d z0 %0d cot %0d mask %b index %0d %0d %0d %0d",
                     lane.track_valid, lane.time_ns, lane.fit_valid, lane.z0, lane.cot_theta,
                     lane.hit_mask, lane.segment_index[0], lane.segment_index[1],
                     lane.segment_index[2], lane.segment_index[3]);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst && result.valid) begin
      int index;
      int latency;
      frame_result_t expected;
      if (expected_queue.size() == 0) begin
        $display("ERROR: result without a frame at cycle %0d", cycle);
        errors++;
      end else begin
        index = expected_queue.pop_front();
        latency = cycle + 1 - sent_cycle.pop_front();
        checked++;
        if (latency != LATENCY) begin
          $display("ERROR: %s latency %0d, expected %0d", case_name[index], latency, LATENCY);
          errors++;
        end
        expected = case_expected[index];
        if (result.frame != expected.frame || result.unusable != expected.unusable) begin
          $display("ERROR: %s frame %h unusable %b, expected %h %b", case_name[index],
                   result.frame, result.unusable, expected.frame, expected.unusable);
          errors++;
        end
        for (int lane = 0; lane < LANES; lane++)
          if (lane_of(result, lane) != lane_of(expected, lane)) begin
            $display("ERROR: %s lane %0d", case_name[index], lane);
            $display("  got      %s", lane_text(lane_of(result, lane)));
            $display("  expected %s", lane_text(lane_of(expected, lane)));
            errors++;
          end
      end
    end
  end

  // Control outputs must be known after reset, and a valid result entirely.
  // Only a four-state simulator can fail this check.
  always @(posedge core_clk) begin
    if (!core_rst && ($isunknown(result.valid) || $isunknown(phi_ecc)
                      || $isunknown(crossbar_ecc) || $isunknown(fit_ecc))) begin
      $display("ERROR: unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (!core_rst && result.valid === 1'b1 && $isunknown(result)) begin
      $display("ERROR: unknown bits in a valid result at cycle %0d", cycle);
      errors++;
    end
  end

  // ECC events seen since the last clear
  ecc_event_t seen_phi;
  ecc_event_t seen_crossbar;
  ecc_event_t seen_fit;
  int         event_count;

  always @(posedge core_clk) begin
    if (phi_ecc.corrected || phi_ecc.uncorrectable) begin
      seen_phi <= phi_ecc;
      event_count <= event_count + 1;
    end
    if (crossbar_ecc.corrected || crossbar_ecc.uncorrectable) begin
      seen_crossbar <= crossbar_ecc;
      event_count <= event_count + 1;
    end
    if (fit_ecc.corrected || fit_ecc.uncorrectable) begin
      seen_fit <= fit_ecc;
      event_count <= event_count + 1;
    end
  end

  // one frame, with junk on the bus in the other cycles
  task automatic send(int index, int spacing);
    @(negedge core_clk);
    aligned = case_input[index];
    aligned.valid = 1'b1;
    expected_queue.push_back(index);
    sent_cycle.push_back(cycle + 1);
    for (int gap = 1; gap < spacing; gap++) begin
      @(negedge core_clk);
      aligned = aligned_frame_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom});
      aligned.valid = 1'b0;
    end
  endtask

  task automatic drain();
    repeat (LATENCY + 12) @(negedge core_clk);
  endtask

  // Ctrl port access, one ctrl_clk cycle. As in table_access, every port carries
  // the same write, address and data, and only the enables differ.
  task automatic port_access(int ram, logic write, logic [9:0] address, logic [17:0] data);
    @(negedge ctrl_clk);
    for (int number = 0; number < TABLE_RAMS; number++) begin
      port_entry[number].enable = number == ram;
      port_entry[number].write = write;
      port_entry[number].address = address;
      port_entry[number].write_data = data;
    end
    @(negedge ctrl_clk);
    for (int number = 0; number < TABLE_RAMS; number++)
      port_entry[number] = '0;
  endtask

  task automatic port_read(int ram, logic [9:0] address, output logic [17:0] data);
    port_access(ram, 1'b0, address, '0);
    data = table_read_data[ram];
  endtask

  // table in the other half of the same EBR
  function automatic int partner(int ram);
    if (ram < WINDOW_TABLE_BASE)
      return ram ^ 8;
    else if (ram < ARC_TABLE_BASE)
      return ram ^ 1;
    else if (ram < RECIP_TABLE_BASE)
      return ARC_TABLE_BASE + ((ram - ARC_TABLE_BASE) ^ 4);
    else
      return RECIP_TABLE_BASE + ((ram - RECIP_TABLE_BASE) ^ 1);
  endfunction

  // Flip bits of one word, run the ECC case and check the event and the result.
  // Double flips stay in the check bits so that the result is still exact.
  task automatic ecc_check(int ram, logic [9:0] address, logic [17:0] flip, logic uncorrectable,
                           int unit, int ecc_index);
    logic [17:0] original;
    logic [17:0] readback;
    logic [17:0] partner_before;
    logic [17:0] partner_after;
    ecc_event_t  seen;
    port_read(partner(ram), address, partner_before);
    port_read(ram, address, original);
    port_access(ram, 1'b1, address, original ^ flip);
    port_read(ram, address, readback);
    port_read(partner(ram), address, partner_after);
    if (readback != (original ^ flip)) begin
      $display("ERROR: RAM %0d port read %h after writing %h", ram, readback, original ^ flip);
      errors++;
    end
    if (partner_after != partner_before) begin
      $display("ERROR: RAM %0d word %0d changed from %h to %h by a write to RAM %0d",
               partner(ram), address, partner_before, partner_after, ram);
      errors++;
    end
    seen_phi = '0;
    seen_crossbar = '0;
    seen_fit = '0;
    event_count = 0;
    send(ecc_index, 10);
    drain();
    seen = unit == 0 ? seen_phi : unit == 1 ? seen_crossbar : seen_fit;
    if (seen.corrected != !uncorrectable || seen.uncorrectable != uncorrectable
        || seen.ram != 8'(ram) || seen.address != address) begin
      $display("ERROR: RAM %0d address %0d flip %h reported %b %b RAM %0d address %0d", ram,
               address, flip, seen.corrected, seen.uncorrectable, seen.ram, seen.address);
      errors++;
    end
    if (event_count != 1) begin
      $display("ERROR: RAM %0d flip %h gave %0d events", ram, flip, event_count);
      errors++;
    end
    port_access(ram, 1'b1, address, original);
  endtask

  initial begin
    int ecc_file;
    int ecc_index;
    int phi_address;
    int window_address;
    int arc_address;
    int recip_address;
    int odd_index;
    int lane1_address;
    int lane3_address;
    int lane3_window_address;
    int lane1_recip_address;
    int lane3_recip_address;

    aligned = '0;
    for (int ram = 0; ram < TABLE_RAMS; ram++)
      port_entry[ram] = '0;
    cycle = 0;
    errors = 0;
    checked = 0;
    event_count = 0;
    read_cases(CASES);

    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (3) @(negedge core_clk);

    // every case at the frame rate
    for (int index = 0; index < case_count; index++)
      send(index, 10);
    drain();

    // longer and uneven gaps
    for (int index = 0; index < case_count; index += 3)
      send(index, 10 + index % 7);
    drain();

    if (event_count != 0) begin
      $display("ERROR: %0d ECC events with clean tables", event_count);
      errors++;
    end

    // ECC on one word of every table kind, lane 0 of the ECC case
    ecc_file = $fopen(ECC_CASE, "r");
    if (ecc_file == 0)
      $fatal(1, "cannot open %s", ECC_CASE);
    if ($fscanf(ecc_file, "%d %d %d %d %d", ecc_index, phi_address, window_address, arc_address,
                recip_address) != 5)
      $fatal(1, "bad ECC case file");
    if ($fscanf(ecc_file, "%d %d %d %d %d %d", odd_index, lane1_address, lane3_address,
                lane3_window_address, lane1_recip_address, lane3_recip_address) != 6)
      $fatal(1, "bad ECC case file");
    $fclose(ecc_file);

    ecc_check(PHI_TABLE_BASE + 1, 10'(phi_address), 18'h00010, 1'b0, 0, ecc_index);
    ecc_check(PHI_TABLE_BASE + 6, 10'(phi_address), 18'h01000, 1'b0, 0, ecc_index);
    ecc_check(PHI_TABLE_BASE + 2, 10'(phi_address), 18'h30000, 1'b1, 0, ecc_index);
    ecc_check(WINDOW_TABLE_BASE + 4, 10'(window_address), 18'h00004, 1'b0, 1, ecc_index);
    ecc_check(WINDOW_TABLE_BASE + 6, 10'(window_address), 18'h05000, 1'b1, 1, ecc_index);
    ecc_check(ARC_TABLE_BASE + 3, 10'(arc_address), 18'h00200, 1'b0, 2, ecc_index);
    ecc_check(RECIP_TABLE_BASE, 10'(recip_address), 18'h00800, 1'b0, 2, ecc_index);
    ecc_check(RECIP_TABLE_BASE, 10'(recip_address), 18'h22000, 1'b1, 2, ecc_index);

    // upper halves, lanes 1 and 3 of the second ECC case
    ecc_check(PHI_TABLE_BASE + 9, 10'(lane1_address), 18'h00020, 1'b0, 0, odd_index);
    ecc_check(PHI_TABLE_BASE + 30, 10'(lane3_address), 18'h30000, 1'b1, 0, odd_index);
    ecc_check(WINDOW_TABLE_BASE + 3, 10'(lane3_window_address), 18'h00008, 1'b0, 1, odd_index);
    ecc_check(WINDOW_TABLE_BASE + 7, 10'(lane3_window_address), 18'h05000, 1'b1, 1, odd_index);
    ecc_check(ARC_TABLE_BASE + 6, 10'(lane1_address), 18'h00100, 1'b0, 2, odd_index);
    ecc_check(ARC_TABLE_BASE + 15, 10'(lane3_address), 18'h00400, 1'b0, 2, odd_index);
    ecc_check(RECIP_TABLE_BASE + 1, 10'(lane1_recip_address), 18'h00002, 1'b0, 2, odd_index);
    ecc_check(RECIP_TABLE_BASE + 3, 10'(lane3_recip_address), 18'h11000, 1'b1, 2, odd_index);

    if (expected_queue.size() != 0) begin
      $display("ERROR: %0d frames without a result", expected_queue.size());
      errors++;
    end

    if (errors == 0 && checked > 0)
      $display("PASS: %0d frames", checked);
    else
      $display("FAIL: %0d errors in %0d frames", errors, checked);
    $finish;
  end

endmodule
