// Read-modify-write, scrub sweep and host reads of one monitoring histogram.
// A frame's entries are read on four consecutive core edges from an edge
// shared with ctrl_clk, and each bin is written back incremented four edges
// later, taking a newer count of the same bin from the pipeline. A sweep
// repairs bins in idle edges unless the datapath touched them, and host reads
// wait while their bin is about to be written, as in the scrubber model.
// Every port A access is chosen one cycle ahead and driven from registers.
// Port B reads on every ctrl edge while the register file waits for a host
// read, from its own request. The raw words leave for a decoder shared with
// the other histogram, and host_load marks the core edge that takes the word
// of the ctrl edge on which the read was let through.
// With BUNCH set, a second RAM pair counts the same entries per bunch slot and
// coarse bin on the same edges, with its own increment, checks and ports.
module histogram_rmw
  import ztrig_pkg::*;
#(
  parameter logic [7:0] RAM_BASE = 8'd80,
  parameter bit         BUNCH = 1'b0,
  parameter logic [7:0] BUNCH_RAM_BASE = 8'd84
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  mid_edge,
  input  logic                  ctrl_clk,

  input  logic                  frame_take,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][5:0] lane_bin,
  // {no_slot, slot} of the frame, per-bunch words only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            frame_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  clear_hold,

  // zero write on the next edge
  input  logic                  clear_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]           clear_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  idle,

  input  logic                  host_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  host_select_bunch,
  input  logic [10:0]           host_address,
  /* verilator lint_on UNUSEDSIGNAL */

  // the register file's own host read, ctrl_clk
  input  logic                  ctrl_host_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  ctrl_host_select_bunch,
  input  logic [10:0]           ctrl_host_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  host_done,
  output logic                  host_load,
  // zero unless a RAM of this histogram was read, ctrl_clk
  output logic [1:0][17:0]      ctrl_host_word,

  // word 0 and 1: repairs in [1:0], uncorrectable reads in [3:2]
  output ecc_event_t [3:0]      ecc_events,
  output ecc_event_t [3:0]      bunch_events
);

  // The sweep runs over the per-bunch words and repairs the bin of its low bits beside them.
  localparam int SWEEP_BITS = BUNCH ? 11 : 6;

  // Local copies of the ctrl phase. mid_edge alternates every cycle, so it
  // registered once gives the cycle that ends on a shared edge, and inverted
  // it gives its own timing with a short route. Kept apart, because synthesis
  // merged the equal copies of several units into one flop that then lay
  // across the die from most of its loads.
  logic shared_edge;
  logic local_mid_edge;

  kept_register u_shared_edge (.clk(core_clk), .set(1'b0), .d(mid_edge), .q(shared_edge));
  kept_register u_mid_edge (.clk(core_clk), .set(1'b0), .d(!mid_edge), .q(local_mid_edge));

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
  sweep_state_t          state;
  logic [SWEEP_BITS-1:0] sweep_bin;
  logic [5:0]            sweep_word;
  logic [2:0]            sweep_age;
  logic                  killed;
  logic                  bunch_killed;
  logic [23:0]           sweep_count;
  logic [1:0]            sweep_repair;

  assign sweep_word = sweep_bin[5:0];

  // per-bunch terms, from the second data path
  logic bunch_fix;
  logic bunch_in_flight;
  logic bunch_kill_now;
  logic bunch_blocks_sweep;
  logic bunch_hold;

  // host
  logic host_read;
  logic host_busy;

  // port A, driven from registers
  logic             port_write;
  logic [5:0]       port_address;
  logic             port_from_result;
  logic             port_from_sweep;
  logic [1:0][17:0] port_write_data;
  logic             sweep_write_z;

  // SECDED check from the stored word and its partial syndromes, which the
  // RAM wrapper registers beside the data. It gives the same result as
  // secded_decode.
  function automatic secded_result_t check_word(logic [17:0] word, logic [5:0][2:0] partial);
    logic [5:0] syndrome;

    for (int row = 0; row < 6; row++)
      syndrome[row] = ^partial[row];
    return secded_correct(word, syndrome);
  endfunction

  // The entries shift down as their reads are chosen, so the read of the
  // next edge always comes from entry 0. Each lane keeps its own edge, and
  // an empty lane leaves its edge to the sweep.
  logic             load;
  logic             shift;
  logic [LANES-1:0] pending_next;
  logic             issuing_next;
  logic             start_ready;
  logic             start;
  logic             start_next;

  assign load = take && !clearing;
  assign shift = issuing || !shared_edge;

  always_comb begin
    pending_next = pending;
    issuing_next = issuing;
    if (core_rst) begin
      pending_next = '0;
      issuing_next = 1'b0;
    end else if (load) begin
      pending_next = take_valid;
      issuing_next = 1'b0;
    end else if (shift) begin
      pending_next = pending >> 1;
      issuing_next = issuing ? slot != 2'd3 : pending != '0;
    end
  end

  // The shift and entry 0 of the next edge are registered ahead, so a frame
  // load is the only late term of the start. The shared edge of the next
  // cycle is this cycle's mid_edge.
  assign start_next = !core_rst && !load && start_ready;

  always_ff @(posedge core_clk) begin
    pending <= pending_next;
    issuing <= issuing_next;
    start_ready <= (issuing_next || !mid_edge) && pending_next[0];
    if (core_rst || load)
      slot <= '0;
    else if (shift)
      slot <= issuing ? slot + 2'd1 : 2'd0;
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
      if (tag[age].valid && !tag[age].sweep && tag[age].bin == sweep_word)
        in_flight = 1'b1;
  end

  // host read on a shared edge, held back while the bin is about to be written
  logic host_bunch;
  logic z_hold;

  assign host_bunch = BUNCH && host_select_bunch;
  assign z_hold = (write_now && result[0].bin == host_address[5:0])
                  || (tag[2].valid && !tag[2].sweep && tag[2].bin == host_address[5:0])
                  || (state == SWEEP_PENDING && !killed && sweep_word == host_address[5:0]);
  assign host_read = shared_edge && host_request && !host_busy && !clearing
                     && (host_bunch ? !bunch_hold : !z_hold);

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
  // The two RAM pairs share the state and keep a kill flag each. A pair that
  // needs no repair is marked killed when the check comes in, and the
  // write-back goes to the pairs that are still live, both on one edge.
  logic                  sweep_repairable;
  logic                  sweep_checked;
  logic                  sweep_fix;
  logic                  all_killed;
  logic                  sweep_advance;
  logic                  kill_now;
  logic                  sweep_stop;
  logic                  sweep_idle_next;
  logic                  sweep_ready_next;
  logic                  bunch_ready_next;
  logic [SWEEP_BITS-1:0] sweep_bin_next;

  assign sweep_repairable = (checked[0].corrected || checked[1].corrected)
                            && !checked[0].uncorrectable && !checked[1].uncorrectable;
  assign sweep_fix = sweep_repairable || (BUNCH && bunch_fix);
  assign all_killed = killed && (!BUNCH || bunch_killed);
  assign sweep_advance = (sweep_checked && !sweep_fix)
                         || (state == SWEEP_PENDING && (all_killed || sweep_write));
  assign sweep_stop = core_rst || clearing;

  // The kills are registered a cycle early from the write and start of the
  // next edge. The sweep bin only changes on the way back to idle, where a
  // kill no longer matters. The check of a sweep read is due two edges
  // after the read, unless the sweep stops.
  always_ff @(posedge core_clk) begin
    sweep_checked <= !sweep_stop && state == SWEEP_READING && sweep_age == 3'd2;
    kill_now <= (write_next && tag[2].bin == sweep_word)
                || (start_next && pending_bin[0] == sweep_word);
  end

  assign sweep_idle_next = sweep_stop || (state == SWEEP_IDLE && !sweep_read) || sweep_advance;
  assign sweep_ready_next = !sweep_stop && !killed && !kill_now
                            && ((sweep_checked && sweep_repairable)
                                || (state == SWEEP_PENDING && !sweep_write));
  assign bunch_ready_next = BUNCH && !sweep_stop && !bunch_killed && !bunch_kill_now
                            && ((sweep_checked && bunch_fix)
                                || (state == SWEEP_PENDING && !sweep_write));
  assign sweep_bin_next = sweep_stop ? '0 : sweep_advance ? sweep_bin + 1'b1 : sweep_bin;

  always_ff @(posedge core_clk) begin
    sweep_bin <= sweep_bin_next;
    if (sweep_stop) begin
      state <= SWEEP_IDLE;
      killed <= 1'b0;
      bunch_killed <= 1'b0;
      sweep_age <= '0;
    end else begin
      case (state)
        SWEEP_IDLE:
          if (sweep_read) begin
            state <= SWEEP_READING;
            sweep_age <= 3'd1;
            killed <= in_flight || (computed.valid && computed.bin == sweep_word);
            bunch_killed <= bunch_in_flight;
          end
        SWEEP_READING:
          if (sweep_checked) begin
            state <= sweep_fix ? SWEEP_PENDING : SWEEP_IDLE;
            if (BUNCH)
              killed <= killed || !sweep_repairable;
            bunch_killed <= bunch_killed || !bunch_fix;
          end else begin
            sweep_age <= sweep_age + 3'd1;
          end
        default:
          if (sweep_advance)
            state <= SWEEP_IDLE;
      endcase
      if (state != SWEEP_IDLE && kill_now)
        killed <= 1'b1;
      if (state != SWEEP_IDLE && bunch_kill_now)
        bunch_killed <= 1'b1;
    end
    if (sweep_checked && sweep_fix) begin
      sweep_count <= {checked[1].data, checked[0].data};
      sweep_repair <= {checked[1].corrected, checked[0].corrected};
    end
  end

  // A host read blocks a write-back of its bin on the next edge. This test
  // leaves out the host read's other hold-backs, because each of them also
  // stops the write-back through a kill, a busy port or the clear.
  logic host_blocks_sweep;

  assign host_blocks_sweep = shared_edge && host_request && !host_busy && !host_bunch
                             && host_address[5:0] == sweep_word
                             && !(state == SWEEP_PENDING && !killed);

  // port A access of the next edge, registered
  logic host_clear;
  logic port_free;
  logic sweep_go;
  logic bunch_go;
  logic sweep_read_next;

  assign host_clear = !host_blocks_sweep && !bunch_blocks_sweep;
  assign port_free = !clear_hold && !write_next && !start_next;
  assign sweep_go = sweep_ready_next && port_free && host_clear;
  assign bunch_go = bunch_ready_next && port_free && host_clear;
  assign sweep_read_next = sweep_idle_next && !core_rst && port_free;

  // An idle edge reads the sweep bin whether or not the sweep takes it, which
  // keeps the sweep state off the address path.
  always_ff @(posedge core_clk) begin
    port_write <= !core_rst && (clear_write || write_next || sweep_go);
    sweep_read <= !clear_write && sweep_read_next;
    sweep_write <= !core_rst && !clear_write && (sweep_go || bunch_go);
    sweep_write_z <= !core_rst && !clear_write && sweep_go;
    port_from_result <= !clear_write && write_next;
    port_from_sweep <= !clear_write && !write_next;
    if (clear_write)
      port_address <= clear_address[5:0];
    else if (write_next)
      port_address <= tag[2].bin;
    else if (start_next)
      port_address <= pending_bin[0];
    else
      port_address <= sweep_bin_next[5:0];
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

  // Host read done three core edges after the read, which is a mid edge.
  // host_done and the word it takes change on mid edges only, its reset
  // included, because the ctrl side reads them directly.
  logic [2:0] host_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      host_stage <= '0;
      host_busy <= 1'b0;
    end else begin
      host_stage <= {host_stage[1:0], host_read};
      if (host_read)
        host_busy <= 1'b1;
      else if (!host_request)
        host_busy <= 1'b0;
    end
    if (local_mid_edge)
      host_done <= !core_rst && (host_stage[2] || (host_done && host_request));
  end

  // ECC events: repairs when written, uncorrectable words when read
  always_ff @(posedge core_clk) begin
    for (int word = 0; word < 2; word++) begin
      ecc_events[word].corrected <= (write_now && result[0].repaired[word])
                                    || (sweep_write_z && sweep_repair[word]);
      ecc_events[word].uncorrectable <= 1'b0;
      ecc_events[word].ram <= RAM_BASE + 8'(word);
      ecc_events[word].address <= {4'd0, write_now ? result[0].bin : sweep_word};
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
      .port_a_select(1'b1),
      .port_a_write(port_write),
      .port_a_write_data(port_write_data[word]),
      .port_a_read_data(core_read_word[word]),
      .port_a_partial(core_partial[word]),
      .ctrl_clk,
      .port_b_enable(ctrl_host_request && !(BUNCH && ctrl_host_select_bunch)),
      .port_b_address(ctrl_host_address[5:0]),
      .port_b_read_data(host_word[word])
    );
  end

  // host data, decoded without write-back by the caller
  logic [1:0][17:0] bunch_host_word;

  assign host_load = host_stage[2] && local_mid_edge;
  assign ctrl_host_word = host_word | bunch_host_word;

  // Per-bunch data path. It follows the z0 entries above and counts each at
  // word {slot, bin[5:2]} of four EBRs: word 0 (count bits 11:0) in the first
  // two, word 1 in the other two, and address bit 10 picks the EBR of a pair.
  if (BUNCH) begin : g_bunch
    // The slot is held once for the frame, because the schedule never lets
    // the entries of two frames meet in the pipeline (checked below).
    logic [7:0]  take_code;
    logic [6:0]  frame_slot;
    logic        frame_bunch;
    logic [6:0]  frame_slot_next;
    logic        frame_bunch_next;

    assign frame_slot_next = load ? take_code[6:0] : frame_slot;
    assign frame_bunch_next = !core_rst && (load ? !take_code[7] : frame_bunch);

    always_ff @(posedge core_clk) begin
      take_code <= frame_code;
      frame_slot <= frame_slot_next;
      frame_bunch <= frame_bunch_next;
    end

    // read pipeline: address of each read, then the EBR of the pair
    logic [10:0]            port_address_bunch;
    logic [2:0][10:0]       read_address;
    logic [1:0][1:0][17:0]  read_word;
    logic [1:0][1:0][5:0][2:0] read_partial;
    secded_result_t         bunch_decoded [2];
    secded_result_t         checked_bunch [2];

    always_ff @(posedge core_clk)
      read_address <= {read_address[1:0], port_address_bunch};

    always_comb
      for (int word = 0; word < 2; word++)
        bunch_decoded[word] = check_word(read_word[word][0] | read_word[word][1],
                                         read_partial[word][0] ^ read_partial[word][1]);

    always_ff @(posedge core_clk)
      checked_bunch <= bunch_decoded;

    // The bypass compares the coarse bin alone. Two lanes of a frame share
    // a word whenever their bins differ only in the two low bits.
    logic [2:0]          bunch_match_next;
    logic                bunch_match;
    logic                bunch_older_match;
    logic [23:0]         bunch_older_count;
    logic [1:0][23:0]    bunch_count;
    logic [1:0]          bunch_repaired;
    logic [23:0]         computed_count;
    logic [1:0]          computed_repaired;

    assign bunch_match_next[0] = tag[2].valid && !tag[2].sweep && tag[2].bin[5:2] == tag[1].bin[5:2];
    assign bunch_match_next[1] = result[0].valid && result[0].bin[5:2] == tag[1].bin[5:2];
    assign bunch_match_next[2] = result[1].valid && result[1].bin[5:2] == tag[1].bin[5:2];

    always_ff @(posedge core_clk) begin
      bunch_match <= bunch_match_next[0];
      bunch_older_match <= bunch_match_next[1] || bunch_match_next[2];
      bunch_older_count <= bunch_match_next[1] ? bunch_count[0] : bunch_count[1];
    end

    always_comb begin
      logic [23:0] base;
      logic [24:0] incremented;

      base = {checked_bunch[1].data, checked_bunch[0].data};
      if (bunch_match)
        base = bunch_count[0];
      else if (bunch_older_match)
        base = bunch_older_count;
      incremented = {1'b0, base} + 25'd1;
      computed_count = incremented[23:0] | {24{incremented[24]}};
      computed_repaired[0] = !bunch_match && !bunch_older_match && checked_bunch[0].corrected;
      computed_repaired[1] = !bunch_match && !bunch_older_match && checked_bunch[1].corrected;
    end

    // counts beside result[1:0], repairs beside result[0]
    always_ff @(posedge core_clk) begin
      bunch_count <= {bunch_count[0], computed_count};
      bunch_repaired <= computed_repaired;
    end

    // Sweep kills and host hold-backs compare the slot alone, which is
    // cheaper and errs towards a kill or a wait. A slot comes round once a
    // revolution, so a kill only delays the repair by one sweep pass.
    logic        slot_hits_sweep;
    logic [23:0] sweep_count_bunch;
    logic [1:0]  sweep_repair_bunch;

    assign slot_hits_sweep = frame_bunch && frame_slot == sweep_bin[10:4];

    // The kill is registered a cycle early, like the kill above.
    always_ff @(posedge core_clk)
      bunch_kill_now <= frame_bunch_next && frame_slot_next == sweep_bin[10:4]
                        && (write_next || start_next);

    always_comb begin
      bunch_in_flight = 1'b0;
      for (int age = 0; age < 3; age++)
        if (tag[age].valid && !tag[age].sweep)
          bunch_in_flight = slot_hits_sweep;
    end

    assign bunch_fix = (checked_bunch[0].corrected || checked_bunch[1].corrected)
                       && !checked_bunch[0].uncorrectable && !checked_bunch[1].uncorrectable;

    always_ff @(posedge core_clk)
      if (sweep_checked && sweep_fix) begin
        sweep_count_bunch <= {checked_bunch[1].data, checked_bunch[0].data};
        sweep_repair_bunch <= {checked_bunch[1].corrected, checked_bunch[0].corrected};
      end

    // host hold-backs for a per-bunch word
    logic slot_hits_host;

    assign slot_hits_host = frame_bunch && frame_slot == host_address[10:4];
    assign bunch_hold = ((write_now || (tag[2].valid && !tag[2].sweep)) && slot_hits_host)
                        || (state == SWEEP_PENDING && !bunch_killed && sweep_bin == host_address);
    assign bunch_blocks_sweep = shared_edge && host_request && !host_busy && host_select_bunch
                                && host_address == sweep_bin[10:0]
                                && !(state == SWEEP_PENDING && !bunch_killed);

    // port A of the pair, driven from registers like the z0 port
    logic             port_write_bunch;
    logic             result_write;
    logic             sweep_write_bunch;
    logic             from_result;
    logic             from_sweep;
    logic [23:0]      bunch_write_count;
    logic [1:0][17:0] write_data;

    always_ff @(posedge core_clk) begin
      port_write_bunch <= !core_rst && (clear_write || (write_next && frame_bunch) || bunch_go);
      result_write <= !core_rst && !clear_write && write_next && frame_bunch;
      sweep_write_bunch <= !core_rst && !clear_write && bunch_go;
      from_result <= !clear_write && write_next;
      from_sweep <= !clear_write && !write_next;
      if (clear_write)
        port_address_bunch <= clear_address;
      else if (write_next)
        port_address_bunch <= {frame_slot, tag[2].bin[5:2]};
      else if (start_next)
        port_address_bunch <= {frame_slot, pending_bin[0][5:2]};
      else
        port_address_bunch <= sweep_bin_next[10:0];
    end

    always_comb begin
      bunch_write_count = '0;
      if (from_result)
        bunch_write_count = bunch_count[0];
      else if (from_sweep)
        bunch_write_count = sweep_count_bunch;
      write_data[0] = secded_encode(bunch_write_count[11:0]);
      write_data[1] = secded_encode(bunch_write_count[23:12]);
    end

    // ECC events, RAM BUNCH_RAM_BASE + 2 word + address bit 10
    always_ff @(posedge core_clk)
      for (int word = 0; word < 2; word++) begin
        bunch_events[word].corrected <= (result_write && bunch_repaired[word])
                                        || (sweep_write_bunch && sweep_repair_bunch[word]);
        bunch_events[word].uncorrectable <= 1'b0;
        bunch_events[word].ram <= BUNCH_RAM_BASE + 8'(2 * word) + 8'(port_address_bunch[10]);
        bunch_events[word].address <= port_address_bunch[9:0];
        bunch_events[2 + word].corrected <= 1'b0;
        bunch_events[2 + word].uncorrectable <= tag[2].valid && (tag[2].sweep || frame_bunch)
                                                && checked_bunch[word].uncorrectable;
        bunch_events[2 + word].ram <= BUNCH_RAM_BASE + 8'(2 * word) + 8'(read_address[2][10]);
        bunch_events[2 + word].address <= read_address[2][9:0];
      end

    // RAMs 84 to 87
    logic [1:0][1:0][17:0] host_bunch_word;

    for (genvar word = 0; word < 2; word++) begin : g_word
      for (genvar high = 0; high < 2; high++) begin : g_half
        histogram_ram #(
          .ADDRESS_BITS(10),
          .SHARED(1'b1)
        ) u_ram (
          .core_clk,
          .port_a_address(port_address_bunch[9:0]),
          .port_a_select(port_address_bunch[10] == 1'(high)),
          .port_a_write(port_write_bunch && port_address_bunch[10] == 1'(high)),
          .port_a_write_data(write_data[word]),
          .port_a_read_data(read_word[word][high]),
          .port_a_partial(read_partial[word][high]),
          .ctrl_clk,
          .port_b_enable(ctrl_host_request && ctrl_host_select_bunch && ctrl_host_address[10] == 1'(high)),
          .port_b_address(ctrl_host_address[9:0]),
          .port_b_read_data(host_bunch_word[word][high])
        );
      end

      assign bunch_host_word[word] = host_bunch_word[word][0] | host_bunch_word[word][1];
    end

`ifndef SYNTHESIS
    // Frame order in the pipeline, for the two rules the schedule gives: a
    // frame is loaded only once the previous one has left the reads, and no
    // result of an earlier frame is ever compared with a newer entry.
    logic       frame_parity;
    logic [2:0] tag_frame;
    logic [1:0] result_frame;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        frame_parity <= 1'b0;
      else if (load)
        frame_parity <= !frame_parity;
      tag_frame <= {tag_frame[1:0], frame_parity};
      result_frame <= {result_frame[0], tag_frame[2]};
      if (!core_rst && load && (pending != '0 || issuing
                                || (tag[0].valid && !tag[0].sweep) || (tag[1].valid && !tag[1].sweep)
                                || (tag[2].valid && !tag[2].sweep)))
        $error("histogram_rmw: frame loaded while the previous frame is still being read");
      if (!core_rst && tag[1].valid && !tag[1].sweep
          && ((tag[2].valid && !tag[2].sweep && tag_frame[2] != tag_frame[1])
              || (result[0].valid && result_frame[0] != tag_frame[1])
              || (result[1].valid && result_frame[1] != tag_frame[1])))
        $error("histogram_rmw: entries of two frames meet in the bypass compare");
    end
`endif
  end else begin : g_single
    assign bunch_fix = 1'b0;
    assign bunch_in_flight = 1'b0;
    assign bunch_kill_now = 1'b0;
    assign bunch_blocks_sweep = 1'b0;
    assign bunch_hold = 1'b0;
    assign bunch_host_word = '0;
    assign bunch_events = '0;
  end

endmodule
