// ECC event counters per unit with the last failing RAM and the alarm.
// Core events are sorted into units by RAM number and summed over the two core
// cycles of each ctrl cycle, and the table scrubber counts its own on ctrl_clk.
// Datapath reads of tables are not counted, because a bad word is read every
// frame until the scrubber repairs it, but an uncorrectable one sets the alarm.
module ecc_counters
  import ztrig_pkg::*;
#(
  parameter int STREAMS = 20,
  // the highest FIXED_STREAMS streams only carry RAMs of FIXED_UNIT
  parameter int FIXED_STREAMS = 0,
  parameter int FIXED_UNIT = 4,
  localparam int UNITS = 8,
  localparam int STEP_WIDTH = $clog2(2 * STREAMS + 1)
) (
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         mid_edge,
  input  ecc_event_t [STREAMS-1:0]     core_events,

  input  logic                         ctrl_clk,
  input  logic                         ctrl_rst,
  input  ecc_event_t                   scrub_event,
  input  logic                         clear,
  output logic [UNITS-1:0][15:0]       corrected_count,
  output logic [UNITS-1:0][15:0]       uncorrectable_count,
  output logic                         last_valid,
  output logic                         last_uncorrectable,
  output logic [7:0]                   last_ram,
  output logic [9:0]                   last_address,
  output logic                         alarm
);

  // Local copy of the mid edge phase. It alternates every cycle, so the
  // inverted input registered one cycle later has the same timing and a short
  // route. Kept apart, because synthesis merged the equal copies of several
  // units into one flop that then lay across the die from most of its loads.
  logic local_mid_edge;

  kept_register u_mid_edge (.clk(core_clk), .set(1'b0), .d(!mid_edge), .q(local_mid_edge));

  typedef struct packed {
    logic       valid;
    logic       uncorrectable;
    logic [7:0] ram;
    logic [9:0] address;
  } failure_t;

  // phi, windows, fit, deskew, histograms, readout buffer, history, register bus
  function automatic int unit_of(logic [7:0] ram);
    if (ram < 8'd32)
      return 0;
    if (ram < 8'd40)
      return 1;
    if (ram < 8'd64)
      return 2;
    if (ram < 8'd80)
      return 3;
    if (ram < 8'd120)
      return 4;
    if (ram < 8'd136)
      return 5;
    if (ram < 8'd200)
      return 6;
    return 7;
  endfunction

  // A stream of a fixed unit needs no compare of its RAM number, and the
  // counts of the other units leave it out altogether.
  function automatic int stream_unit(int stream, logic [7:0] ram);
    return stream >= STREAMS - FIXED_STREAMS ? FIXED_UNIT : unit_of(ram);
  endfunction

  function automatic failure_t failure_of(ecc_event_t event_value);
    return {event_value.corrected || event_value.uncorrectable, event_value.uncorrectable,
            event_value.ram, event_value.address};
  endfunction

  // The lowest stream with an event wins. The choice is a tree of pairs to
  // keep the path short with many streams.
  function automatic failure_t first_failure(ecc_event_t [STREAMS-1:0] events, int low, int high);
    failure_t low_failure;
    if (low == high)
      return failure_of(events[low]);
    low_failure = first_failure(events, low, (low + high) / 2);
    return low_failure.valid ? low_failure : first_failure(events, (low + high) / 2 + 1, high);
  endfunction

  // The choice is split over two core cycles, first within groups of four
  // streams and then between the groups, because one cycle was too short.
  localparam int GROUP = 4;
  localparam int GROUPS = (STREAMS + GROUP - 1) / GROUP;

  function automatic failure_t first_group(failure_t [GROUPS-1:0] groups, int low, int high);
    failure_t low_failure;
    if (low == high)
      return groups[low];
    low_failure = first_group(groups, low, (low + high) / 2);
    return low_failure.valid ? low_failure : first_group(groups, (low + high) / 2 + 1, high);
  endfunction

  // Only RAMs from 64 up (units 3 to 7) are counted from the core streams.
  // The tables (units 0 to 2) are counted by the scrubber alone, whose RAM
  // numbers are table numbers below 64, so the two never meet in one counter.
  localparam int CORE_UNIT = 3;
  localparam int CORE_UNITS = UNITS - CORE_UNIT;

  // Number of ones as a tree of full adders, three bits at each leaf
  function automatic logic [STEP_WIDTH-1:0] ones(logic [STREAMS-1:0] bits, int low, int high);
    logic [2:0] group;
    int         middle;
    if (high - low < 3) begin
      group = '0;
      for (int index = low; index <= high; index++)
        group[index - low] = bits[index];
      return STEP_WIDTH'({(group[0] & group[1]) | (group[2] & (group[0] | group[1])), ^group});
    end
    middle = low + 3 * ((high - low + 6) / 6) - 1;
    return ones(bits, low, middle) + ones(bits, middle + 1, high);
  endfunction

  // input register
  ecc_event_t [STREAMS-1:0] events;

  always_ff @(posedge core_clk)
    events <= core_rst ? '0 : core_events;

  // sort the events by unit, registered
  logic [CORE_UNITS-1:0][STREAMS-1:0] corrected_mask;
  logic [CORE_UNITS-1:0][STREAMS-1:0] uncorrectable_mask;
  failure_t [GROUPS-1:0]              failure_now;
  logic                               alarm_now;

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < CORE_UNITS; unit++)
      for (int stream = 0; stream < STREAMS; stream++) begin
        uncorrectable_mask[unit][stream] <= !core_rst && stream_unit(stream, events[stream].ram) == CORE_UNIT + unit
                                            && events[stream].uncorrectable;
        corrected_mask[unit][stream] <= !core_rst && stream_unit(stream, events[stream].ram) == CORE_UNIT + unit
                                        && events[stream].corrected && !events[stream].uncorrectable;
      end
    for (int group = 0; group < GROUPS; group++)
      failure_now[group] <= core_rst ? '0
                            : first_failure(events, GROUP * group, GROUP * group + GROUP - 1 < STREAMS
                                                                   ? GROUP * group + GROUP - 1 : STREAMS - 1);
    alarm_now <= 1'b0;
    for (int stream = 0; stream < STREAMS; stream++)
      if (events[stream].uncorrectable && !core_rst)
        alarm_now <= 1'b1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    for (int stream = STREAMS - FIXED_STREAMS; stream < STREAMS; stream++)
      if ((events[stream].corrected || events[stream].uncorrectable) && unit_of(events[stream].ram) != FIXED_UNIT)
        $error("ecc_counters: stream %0d reports RAM %0d outside unit %0d", stream, events[stream].ram, FIXED_UNIT);
`endif

  // Counts of one core cycle in two steps, slices of six streams and then
  // their sum, because one cycle was too short. The failure and alarm wait
  // with them, and the grouping into ctrl cycles below simply starts two core
  // cycles later, which loses and doubles nothing.
  localparam int SLICE = 6;
  localparam int SLICES = (STREAMS + SLICE - 1) / SLICE;

  logic [CORE_UNITS-1:0][SLICES-1:0][2:0] corrected_slice;
  logic [CORE_UNITS-1:0][SLICES-1:0][2:0] uncorrectable_slice;
  failure_t                               failure_chosen;
  logic                                   alarm_chosen;

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < CORE_UNITS; unit++)
      for (int slice = 0; slice < SLICES; slice++) begin
        corrected_slice[unit][slice] <= 3'(ones(corrected_mask[unit], SLICE * slice,
                                                SLICE * slice + SLICE - 1 < STREAMS ? SLICE * slice + SLICE - 1
                                                                                    : STREAMS - 1));
        uncorrectable_slice[unit][slice] <= 3'(ones(uncorrectable_mask[unit], SLICE * slice,
                                                    SLICE * slice + SLICE - 1 < STREAMS ? SLICE * slice + SLICE - 1
                                                                                        : STREAMS - 1));
      end
    failure_chosen <= first_group(failure_now, 0, GROUPS - 1);
    alarm_chosen <= alarm_now;
  end

  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] corrected_now;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] uncorrectable_now;
  failure_t                              failure_counted;
  logic                                  alarm_counted;

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < CORE_UNITS; unit++) begin
      logic [STEP_WIDTH-1:0] corrected_sum;
      logic [STEP_WIDTH-1:0] uncorrectable_sum;
      corrected_sum = '0;
      uncorrectable_sum = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        corrected_sum += STEP_WIDTH'(corrected_slice[unit][slice]);
        uncorrectable_sum += STEP_WIDTH'(uncorrectable_slice[unit][slice]);
      end
      corrected_now[unit] <= corrected_sum;
      uncorrectable_now[unit] <= uncorrectable_sum;
    end
    failure_counted <= failure_chosen;
    alarm_counted <= alarm_chosen;
  end

  // First core cycle held, second added on the mid edge. The handoff changes
  // on mid edges only, its reset included, so the ctrl edge between two of
  // them takes it 8 ns after it changed and 8 ns before it changes again.
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] corrected_held;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] uncorrectable_held;
  failure_t                              failure_held;
  logic                                  alarm_held;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] corrected_handoff;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] uncorrectable_handoff;
  failure_t                              failure_handoff;
  logic                                  alarm_handoff;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      corrected_held <= '0;
      uncorrectable_held <= '0;
      failure_held <= '0;
      alarm_held <= 1'b0;
    end else if (!local_mid_edge) begin
      corrected_held <= corrected_now;
      uncorrectable_held <= uncorrectable_now;
      failure_held <= failure_counted;
      alarm_held <= alarm_counted;
    end
    if (local_mid_edge) begin
      for (int unit = 0; unit < CORE_UNITS; unit++) begin
        corrected_handoff[unit] <= core_rst ? '0 : corrected_held[unit] + corrected_now[unit];
        uncorrectable_handoff[unit] <= core_rst ? '0 : uncorrectable_held[unit] + uncorrectable_now[unit];
      end
      failure_handoff <= core_rst ? '0 : failure_counted.valid ? failure_counted : failure_held;
      alarm_handoff <= !core_rst && (alarm_counted || alarm_held);
    end
  end

  // ctrl side of the crossing, and the scrubber's events
  logic [CORE_UNIT-1:0]                  table_corrected;
  logic [CORE_UNIT-1:0]                  table_uncorrectable;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] corrected_step;
  logic [CORE_UNITS-1:0][STEP_WIDTH-1:0] uncorrectable_step;
  failure_t                              failure;
  logic                                  alarm_step;

  always_ff @(posedge ctrl_clk) begin
    for (int unit = 0; unit < CORE_UNIT; unit++) begin
      table_corrected[unit] <= scrub_event.corrected && unit_of(scrub_event.ram) == unit;
      table_uncorrectable[unit] <= scrub_event.uncorrectable && unit_of(scrub_event.ram) == unit;
    end
    corrected_step <= corrected_handoff;
    uncorrectable_step <= uncorrectable_handoff;
    failure <= scrub_event.corrected || scrub_event.uncorrectable ? failure_of(scrub_event) : failure_handoff;
    alarm_step <= alarm_handoff || scrub_event.uncorrectable;
  end

  // The scrubber reports one event a cycle at most, so the six table
  // counters share one incrementer, which steps the counter of that event.
  // Two steps in one cycle would add to the OR of both counts. A clear loads
  // every counter with its own step.
  localparam int TABLE_COUNTERS = 2 * CORE_UNIT;

  logic [TABLE_COUNTERS-1:0]       table_step;
  logic [TABLE_COUNTERS-1:0][15:0] table_count;
  logic [15:0]                     stepped_count;
  logic [16:0]                     table_sum;
  logic [15:0]                     table_next;

  assign table_step = {table_uncorrectable, table_corrected};

  always_comb begin
    stepped_count = '0;
    for (int counter = 0; counter < TABLE_COUNTERS; counter++)
      stepped_count |= table_step[counter] ? table_count[counter] : '0;
    table_sum = {1'b0, stepped_count} + 17'd1;
    table_next = clear ? 16'd0 : table_sum[15:0] | {16{table_sum[16]}};
  end

  for (genvar counter = 0; counter < TABLE_COUNTERS; counter++) begin : g_table_counter
    tmr_register #(
      .WIDTH(16)
    ) u_count (
      .clk(ctrl_clk),
      .rst(ctrl_rst),
      .write_enable(clear || table_step[counter]),
      .write_data({table_next[15:1], clear ? table_step[counter] : table_next[0]}),
      .voted(table_count[counter]),
      .mismatch()
    );
  end

  // counters per unit
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    if (unit < CORE_UNIT) begin : g_table
      assign corrected_count[unit] = table_count[unit];
      assign uncorrectable_count[unit] = table_count[CORE_UNIT + unit];
    end else begin : g_core
      tmr_counter #(
        .WIDTH(16),
        .STEP_WIDTH(STEP_WIDTH)
      ) u_corrected (
        .clk(ctrl_clk),
        .rst(ctrl_rst),
        .clear,
        .step(corrected_step[unit - CORE_UNIT]),
        .count(corrected_count[unit])
      );

      tmr_counter #(
        .WIDTH(16),
        .STEP_WIDTH(STEP_WIDTH)
      ) u_uncorrectable (
        .clk(ctrl_clk),
        .rst(ctrl_rst),
        .clear,
        .step(uncorrectable_step[unit - CORE_UNIT]),
        .count(uncorrectable_count[unit])
      );
    end
  end

  // last failure and alarm, a new event wins over a clear in the same cycle
  failure_t last;

  tmr_register #(
    .WIDTH($bits(failure_t))
  ) u_last (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_enable(clear || failure.valid),
    .write_data(failure.valid ? failure : '0),
    .voted(last),
    .mismatch()
  );

  assign last_valid = last.valid;
  assign last_uncorrectable = last.uncorrectable;
  assign last_ram = last.ram;
  assign last_address = last.address;

  tmr_register #(
    .WIDTH(1)
  ) u_alarm (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_enable(clear || alarm_step),
    .write_data(alarm_step),
    .voted(alarm),
    .mismatch()
  );

endmodule
