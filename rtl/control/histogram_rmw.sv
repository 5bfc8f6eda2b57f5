// Read-modify-write, scrub sweep and host reads of one monitoring histogram.
// A frame's entries are read on four consecutive core edges from an edge
// shared with ctrl_clk, and each bin is written back incremented four edges
// later, taking a newer count of the same bin from the pipeline. A sweep
// repairs bins in idle edges unless the datapath touched them, and host reads
// wait while their bin is about to be written, as in the scrubber model.
// Every port A access is chosen one cycle ahead and driven from registers.
module histogram_rmw
  import ztrig_pkg::*;
#(
  parameter logic [7:0] RAM_BASE = 8'd80
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  ctrl_edge,
  input  logic                  ctrl_clk,

  input  logic                  frame_take,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][5:0] lane_bin,
  input  logic                  clear_hold,

  // zero write on the next edge
  input  logic                  clear_write,
  input  logic [5:0]            clear_address,
  output logic                  idle,

  input  logic                  host_request,
  input  logic [5:0]            host_address,
  output logic                  host_done,
  output logic [23:0]           host_count,
  output logic                  host_corrected,
  output logic                  host_uncorrectable,

  // word 0 and 1: repairs in [1:0], uncorrectable reads in [3:2]
  output ecc_event_t [3:0]      ecc_events
);

  // Local copy of the ctrl phase. It alternates every cycle, so the inverted
  // input registered one cycle later has the same timing and a short route.
  // Kept apart, because synthesis merged the equal copies of several units
  // into one flop that then lay across the die from most of its loads.
  logic shared_edge;

  kept_register u_shared_edge (.clk(core_clk), .set(1'b0), .d(!ctrl_edge), .q(shared_edge));

  // The clear hold is registered here. Nothing starts in the extra cycle that
  // a clear would not wait for, because the clear waits for idle.
  logic clearing;

  always_ff @(posedge core_clk)
    clearing <= clear_hold;

  // Frame entries are registered on the way in. The extra cycle does not move
  // the reads, which still start on the next shared edge.
  logic                  take;
  logic [LANES-1:0]      take_valid;
  logic [LANES-1:0][5:0] take_bin;

  always_ff @(posedge core_clk) begin
    take <= !core_rst && frame_take;
    take_valid <= lane_valid;
    take_bin <= lane_bin;
  end

  typedef struct packed {
    logic        valid;
    logic [5:0]  bin;
    logic [23:0] count;
    logic [1:0]  repaired;
  } result_t;

  typedef struct packed {
    logic       valid;
    logic       sweep;
    logic [5:0] bin;
  } tag_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_READING,
    SWEEP_PENDING
  } sweep_state_t;

  // entries of the frame, issued from the first shared edge on
  logic [LANES-1:0]      pending;
  logic [LANES-1:0][5:0] pending_bin;
  logic [1:0]            slot;
  logic                  issuing;

  // RAM read pipeline and results
  tag_t [2:0]       tag;
  result_t [2:0]    result;
  logic [1:0][17:0] core_read_word;
  logic [1:0][5:0][2:0] core_partial;
  secded_result_t   decoded [2];
  secded_result_t   checked [2];

  // sweep
  sweep_state_t state;
  logic [5:0]   sweep_bin;
  logic [2:0]   sweep_age;
  logic         killed;
  logic [23:0]  sweep_count;
  logic [1:0]   sweep_repair;

  // host
  logic host_read;
  logic host_busy;

  // port A, driven from registers
  logic             port_write;
  logic [5:0]       port_address;
  logic             port_from_result;
  logic             port_from_sweep;
  logic [1:0][17:0] port_write_data;

  // SECDED check from the stored word and its partial syndromes, which the
  // RAM wrapper registers beside the data. It gives the same result as
  // secded_decode. The flags are read from a table of the 64 syndromes, which
  // keeps synthesis from chaining them behind the bit corrections.
  function automatic logic [63:0] single_errors();
    logic [63:0] table_bits;
    for (int syndrome = 0; syndrome < 64; syndrome++) begin
      table_bits[syndrome] = $countones(6'(syndrome)) == 1;
      for (int k = 0; k < 12; k++)
        if (6'(syndrome) == hsiao_column(k))
          table_bits[syndrome] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [63:0] SINGLE_ERROR = single_errors();

  function automatic secded_result_t check_word(logic [17:0] word, logic [5:0][2:0] partial);
    secded_result_t outcome;
    logic [5:0]     syndrome;

    for (int row = 0; row < 6; row++)
      syndrome[row] = ^partial[row];
    for (int k = 0; k < 12; k++)
      outcome.data[k] = word[k] ^ (syndrome == hsiao_column(k));
    outcome.corrected = SINGLE_ERROR[syndrome];
    outcome.uncorrectable = !SINGLE_ERROR[syndrome] && syndrome != 6'd0;
    return outcome;
  endfunction

  // The entries shift down as their reads are chosen, so the read of the
  // next edge always comes from entry 0. Each lane keeps its own edge, and
  // an empty lane leaves its edge to the sweep.
  logic load;
  logic shift;
  logic start;
  logic start_next;

  assign load = take && !clearing;
  assign shift = issuing || !shared_edge;
  assign start_next = !core_rst && !load && shift && pending[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= '0;
      issuing <= 1'b0;
      slot <= '0;
    end else if (load) begin
      pending <= take_valid;
      issuing <= 1'b0;
      slot <= '0;
    end else if (shift) begin
      pending <= pending >> 1;
      issuing <= issuing ? slot != 2'd3 : pending != '0;
      slot <= issuing ? slot + 2'd1 : 2'd0;
    end
    if (load)
      pending_bin <= take_bin;
    else if (shift)
      pending_bin <= pending_bin >> 6;
    start <= start_next;
  end

  // port A write this edge: the result computed one edge ago
  logic write_now;
  logic write_next;

  assign write_now = result[0].valid;
  assign write_next = !core_rst && tag[2].valid && !tag[2].sweep;

  // sweep conditions
  logic in_flight;
  logic sweep_read;
  logic sweep_write;

  always_comb begin
    in_flight = 1'b0;
    for (int age = 0; age < 3; age++)
      if (tag[age].valid && !tag[age].sweep && tag[age].bin == sweep_bin)
        in_flight = 1'b1;
  end

  // host read on a shared edge, held back while the bin is about to be written
  assign host_read = shared_edge && host_request && !host_busy && !clearing
                     && !(write_now && result[0].bin == host_address)
                     && !(tag[2].valid && !tag[2].sweep && tag[2].bin == host_address)
                     && !(state == SWEEP_PENDING && !killed && sweep_bin == host_address);

  // read pipeline: array, EBR output register, checked word
  tag_t issued;

  always_comb begin
    issued = '0;
    if (start)
      issued = '{valid: 1'b1, sweep: 1'b0, bin: port_address};
    else if (sweep_read)
      issued = '{valid: 1'b1, sweep: 1'b1, bin: port_address};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      tag <= '0;
    else
      tag <= {tag[1:0], issued};
  end

  always_comb
    for (int word = 0; word < 2; word++)
      decoded[word] = check_word(core_read_word[word], core_partial[word]);

  always_ff @(posedge core_clk)
    checked <= decoded;

  // Bypass matches are found a cycle ahead against the results that will be
  // in the pipeline when the increment is computed, to keep the adder path short.
  // The two older results are also narrowed to one there, so the adder input
  // chooses from three words.
  logic [2:0]  match_next;
  logic        match;
  logic        older_match;
  logic [23:0] older_count;

  assign match_next[0] = tag[2].valid && !tag[2].sweep && tag[2].bin == tag[1].bin;
  assign match_next[1] = result[0].valid && result[0].bin == tag[1].bin;
  assign match_next[2] = result[1].valid && result[1].bin == tag[1].bin;

  always_ff @(posedge core_clk) begin
    match <= match_next[0];
    older_match <= match_next[1] || match_next[2];
    older_count <= match_next[1] ? result[0].count : result[1].count;
  end

  // increment, the newest result of the same bin first
  result_t computed;

  always_comb begin
    logic [23:0] base;
    logic [24:0] incremented;
    logic        bypassed;

    base = {checked[1].data, checked[0].data};
    bypassed = match || older_match;
    if (match)
      base = result[0].count;
    else if (older_match)
      base = older_count;
    incremented = {1'b0, base} + 25'd1;

    computed.valid = tag[2].valid && !tag[2].sweep;
    computed.bin = tag[2].bin;
    // The count saturates on the carry out, which arrives before a 24-bit
    // compare of the chosen base would.
    computed.count = incremented[23:0] | {24{incremented[24]}};
    computed.repaired[0] = !bypassed && checked[0].corrected;
    computed.repaired[1] = !bypassed && checked[1].corrected;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      result <= '0;
    else
      result <= {result[1:0], computed};
  end

  // Sweep state. Its next values choose the port A access of the next edge,
  // so they are written out flat to keep the path to the port registers short.
  logic       sweep_repairable;
  logic       sweep_checked;
  logic       sweep_advance;
  logic       write_hits_sweep;
  logic       start_hits_sweep;
  logic       kill_now;
  logic       sweep_stop;
  logic       sweep_idle_next;
  logic       sweep_ready_next;
  logic [5:0] sweep_bin_next;

  assign sweep_repairable = (checked[0].corrected || checked[1].corrected)
                            && !checked[0].uncorrectable && !checked[1].uncorrectable;
  assign sweep_checked = state == SWEEP_READING && sweep_age == 3'd3;
  assign sweep_advance = (sweep_checked && !sweep_repairable)
                         || (state == SWEEP_PENDING && (killed || sweep_write));
  assign sweep_stop = core_rst || clearing;

  // The bin comparisons are registered a cycle early. The sweep bin only
  // changes on the way back to idle, where a kill no longer matters.
  always_ff @(posedge core_clk) begin
    write_hits_sweep <= tag[2].bin == sweep_bin;
    start_hits_sweep <= pending_bin[0] == sweep_bin;
  end

  assign kill_now = (write_now && write_hits_sweep) || (start && start_hits_sweep);

  assign sweep_idle_next = sweep_stop || (state == SWEEP_IDLE && !sweep_read) || sweep_advance;
  assign sweep_ready_next = !sweep_stop && !killed && !kill_now
                            && ((sweep_checked && sweep_repairable)
                                || (state == SWEEP_PENDING && !sweep_write));
  assign sweep_bin_next = sweep_stop ? 6'd0 : sweep_advance ? sweep_bin + 6'd1 : sweep_bin;

  always_ff @(posedge core_clk) begin
    sweep_bin <= sweep_bin_next;
    if (sweep_stop) begin
      state <= SWEEP_IDLE;
      killed <= 1'b0;
      sweep_age <= '0;
    end else begin
      case (state)
        SWEEP_IDLE:
          if (sweep_read) begin
            state <= SWEEP_READING;
            sweep_age <= 3'd1;
            killed <= in_flight || (computed.valid && computed.bin == sweep_bin);
          end
        SWEEP_READING:
          if (sweep_checked)
            state <= sweep_repairable ? SWEEP_PENDING : SWEEP_IDLE;
          else
            sweep_age <= sweep_age + 3'd1;
        default:
          if (sweep_advance)
            state <= SWEEP_IDLE;
      endcase
      if (state != SWEEP_IDLE && kill_now)
        killed <= 1'b1;
    end
    if (sweep_checked && sweep_repairable) begin
      sweep_count <= {checked[1].data, checked[0].data};
      sweep_repair <= {checked[1].corrected, checked[0].corrected};
    end
  end

  // A host read blocks a write-back of its bin on the next edge. This test
  // leaves out the host read's other hold-backs, because each of them also
  // stops the write-back through a kill, a busy port or the clear.
  logic host_blocks_sweep;

  assign host_blocks_sweep = shared_edge && host_request && !host_busy && host_address == sweep_bin
                             && !(state == SWEEP_PENDING && !killed);

  // port A access of the next edge, registered
  logic sweep_read_next;
  logic sweep_write_next;

  assign sweep_read_next = sweep_idle_next && !core_rst && !clear_hold && !write_next && !start_next;
  assign sweep_write_next = sweep_ready_next && !clear_hold && !write_next && !start_next
                            && !host_blocks_sweep;

  // An idle edge reads the sweep bin whether or not the sweep takes it, which
  // keeps the sweep state off the address path.
  always_ff @(posedge core_clk) begin
    port_write <= !core_rst && (clear_write || write_next || sweep_write_next);
    sweep_read <= !clear_write && sweep_read_next;
    sweep_write <= !core_rst && !clear_write && sweep_write_next;
    port_from_result <= !clear_write && write_next;
    port_from_sweep <= !clear_write && !write_next;
    if (clear_write)
      port_address <= clear_address;
    else if (write_next)
      port_address <= tag[2].bin;
    else if (start_next)
      port_address <= pending_bin[0];
    else
      port_address <= sweep_bin_next;
  end

  // one encoder behind the choice of the count
  logic [23:0] write_count;

  always_comb begin
    write_count = '0;
    if (port_from_result)
      write_count = result[0].count;
    else if (port_from_sweep)
      write_count = sweep_count;
    port_write_data[0] = secded_encode(write_count[11:0]);
    port_write_data[1] = secded_encode(write_count[23:12]);
  end

  // host read result, three core edges after the read
  logic [2:0] host_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      host_stage <= '0;
      host_busy <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_stage <= {host_stage[1:0], host_read};
      if (host_read)
        host_busy <= 1'b1;
      else if (!host_request)
        host_busy <= 1'b0;
      if (host_stage[2])
        host_done <= 1'b1;
      else if (!host_request)
        host_done <= 1'b0;
    end
  end

  // ECC events: repairs when written, uncorrectable words when read
  always_ff @(posedge core_clk) begin
    for (int word = 0; word < 2; word++) begin
      ecc_events[word].corrected <= (write_now && result[0].repaired[word])
                                    || (sweep_write && sweep_repair[word]);
      ecc_events[word].uncorrectable <= 1'b0;
      ecc_events[word].ram <= RAM_BASE + 8'(word);
      ecc_events[word].address <= {4'd0, write_now ? result[0].bin : sweep_bin};
      ecc_events[2 + word].corrected <= 1'b0;
      ecc_events[2 + word].uncorrectable <= tag[2].valid && checked[word].uncorrectable;
      ecc_events[2 + word].ram <= RAM_BASE + 8'(word);
      ecc_events[2 + word].address <= {4'd0, tag[2].bin};
    end
  end

  assign idle = !take && pending == '0 && !issuing && !tag[0].valid && !tag[1].valid && !tag[2].valid
                && !result[0].valid && !result[1].valid && !result[2].valid && host_stage == '0;

  // RAMs
  logic [1:0][17:0] host_word;

  for (genvar word = 0; word < 2; word++) begin : g_word
    histogram_ram u_ram (
      .core_clk,
      .port_a_address(port_address),
      .port_a_write(port_write),
      .port_a_write_data(port_write_data[word]),
      .port_a_read_data(core_read_word[word]),
      .port_a_partial(core_partial[word]),
      .ctrl_clk,
      .port_b_enable(host_read),
      .port_b_address(host_address),
      .port_b_read_data(host_word[word])
    );
  end

  // host data, decoded without write-back
  secded_result_t host_decoded [2];

  always_comb
    for (int word = 0; word < 2; word++)
      host_decoded[word] = secded_decode(host_word[word]);

  always_ff @(posedge core_clk) begin
    if (host_stage[2]) begin
      host_count <= {host_decoded[1].data, host_decoded[0].data};
      host_corrected <= host_decoded[0].corrected || host_decoded[1].corrected;
      host_uncorrectable <= host_decoded[0].uncorrectable || host_decoded[1].uncorrectable;
    end
  end

endmodule
