// Register file of the image on ctrl_clk.
// The bus master holds one request, with its address and data, until ack. We
// check the domain of the address, execute the access in the next cycle and
// acknowledge it one cycle later, or later for table and histogram words.
// Configuration, counters and the access state are triplicated, and the
// datapath gets copies sampled on the core edges between two ctrl edges.
module register_file
  import ztrig_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0001_0000,
  parameter logic [6:0]  ALIGNMENT_POINT_RESET = 7'd40,
  parameter logic [TABLE_RAMS-1:0][9:0] TABLE_READ_PHASES = '0,
  parameter int          ECC_STREAMS = 16
) (
  input  logic                              ctrl_clk,
  input  logic                              ctrl_rst,
  input  logic                              core_clk,
  input  logic                              core_rst,

  // register bus
  input  logic                              req,
  input  logic                              write,
  input  logic [15:0]                       address,
  input  logic [31:0]                       write_data,
  output logic                              ack,
  output logic [31:0]                       read_data,
  output logic                              error,

  // domain resets: core, ctrl units, left receivers, right receivers, transmitters
  output logic [4:0]                        soft_reset,
  input  logic [4:0]                        domain_reset,

  // status
  input  logic [2:0]                        pll_locked,
  input  logic                              reference_good,
  input  logic                              latency_unverified,
  input  logic [ALL_LINKS-1:0]              link_locked,
  input  logic [ALL_LINKS-1:0][5:0]         arrival_phase,
  input  logic [32:0][6:0]                  pair_tap,
  input  logic [32:0][5:0]                  pair_offset,
  input  logic [ALL_LINKS-1:0][5:0]         stored_phase,
  input  logic [ALL_LINKS-1:0]              header_error,
  input  logic [ALL_LINKS-1:0]              crc_error,

  // configuration on ctrl_clk
  output logic [ALL_LINKS-1:0]              link_enable,
  output logic [ALL_LINKS-1:0]              link_retrain,
  output logic [4:0]                        frames_per_tap,
  output logic [3:0]                        tap_step,
  output logic [6:0]                        alignment_point,
  output logic                              phase_store,
  output logic signed [7:0]                 output_trim,
  output logic [15:0]                       z_window,
  output logic [2:0]                        inside_threshold,
  output logic [2:0]                        outside_threshold,
  output logic [47:0]                       mac_address,
  output logic [31:0]                       ip_address,
  output logic                              ecc_alarm,

  // configuration on core_clk
  output logic                              core_mid_edge,
  output logic [ALL_LINKS-1:0]              core_link_enable,
  output logic [ALL_LINKS-1:0]              core_link_retrain,
  output logic [4:0]                        core_frames_per_tap,
  output logic [3:0]                        core_tap_step,
  output logic [6:0]                        core_alignment_point,
  output logic signed [7:0]                 core_output_trim,
  output logic [15:0]                       core_z_window,
  output logic [2:0]                        core_inside_threshold,
  output logic [2:0]                        core_outside_threshold,
  output logic                              core_ecc_alarm,

  // table RAMs
  input  logic                              aligned_valid,
  output table_port_t [TABLE_RAMS-1:0]      table_port,
  input  logic [TABLE_RAMS-1:0][17:0]       table_read_data,

  // datapath ECC events and results, core_clk
  input  ecc_event_t [ECC_STREAMS-1:0]      ecc_events,
  input  frame_result_t                     frame_result,

  // core frame timing, core_clk
  input  logic                              frame_start,
  input  logic [3:0]                        frame_number,
  input  logic                              timing_locked,
  input  logic                              revolution_marker
);

  // addresses
  localparam logic [15:0] IDENT = 16'h0000;
  localparam logic [15:0] VERSION_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] LINK_LOCKED = 16'h0003;
  localparam logic [15:0] LINK_MASKED = 16'h0004;
  localparam logic [15:0] SOFT_RESET = 16'h0005;
  localparam logic [15:0] LINK_ENABLE = 16'h0010;
  localparam logic [15:0] LINK_RETRAIN = 16'h0011;
  localparam logic [15:0] FRAMES_PER_TAP = 16'h0012;
  localparam logic [15:0] TAP_STEP = 16'h0013;
  localparam logic [15:0] LINK_CONTROL = 16'h0014;
  localparam logic [15:0] ALIGNMENT_POINT = 16'h0018;
  localparam logic [15:0] OUTPUT_TRIM = 16'h0019;
  localparam logic [15:0] Z_WINDOW = 16'h0020;
  localparam logic [15:0] INSIDE_THRESHOLD = 16'h0021;
  localparam logic [15:0] OUTSIDE_THRESHOLD = 16'h0022;
  localparam logic [15:0] MAC_HIGH = 16'h0030;
  localparam logic [15:0] MAC_LOW = 16'h0031;
  localparam logic [15:0] IP_ADDRESS = 16'h0032;
  localparam logic [15:0] ECC_CLEAR = 16'h0040;
  localparam logic [15:0] ECC_LAST = 16'h0041;
  localparam logic [15:0] ECC_COUNT = 16'h0048;
  localparam logic [15:0] TABLE_SELECT = 16'h0050;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0051;
  localparam logic [15:0] TABLE_DATA = 16'h0052;
  localparam logic [15:0] HISTOGRAM_CONTROL = 16'h0060;
  localparam logic [15:0] HISTOGRAM_FRAMES = 16'h0061;
  localparam logic [15:0] REVOLUTION = 16'h0062;
  localparam logic [15:0] BUNCH_COUNTERS = 16'h0063;
  localparam logic [15:0] LINK_BASE = 16'h0100;
  localparam logic [15:0] HISTOGRAM_BASE = 16'h0200;
  localparam logic [15:0] BUNCH_BASE = 16'h0800;

  localparam logic [31:0] IDENT_VALUE = 32'h5A54_5247;
  localparam int ECC_UNITS = 8;

  // domains
  localparam int CORE = 0;
  localparam int UNITS = 1;
  localparam int RX_LEFT = 2;
  localparam int RX_RIGHT = 3;
  localparam int TX = 4;
  localparam int NO_DOMAIN = 7;

  function automatic int domain_of(logic [15:0] word);
    if (word == ALIGNMENT_POINT || (word >= Z_WINDOW && word <= OUTSIDE_THRESHOLD)
        || (word >= HISTOGRAM_CONTROL && word <= BUNCH_COUNTERS)
        || word[15:7] == HISTOGRAM_BASE[15:7] || word[15:11] == BUNCH_BASE[15:11])
      return CORE;
    if (word == OUTPUT_TRIM)
      return TX;
    if (word >= TABLE_SELECT && word <= TABLE_DATA)
      return UNITS;
    if (word[15:8] == LINK_BASE[15:8] && word[7:4] < 4'(ALL_LINKS))
      return word[7:4] >= 4'd4 && word[7:4] <= 4'd7 ? RX_RIGHT : RX_LEFT;
    return NO_DOMAIN;
  endfunction

  // first pair of each link and its pair count
  function automatic int first_pair(int link);
    if (link < STEREO_LINKS)
      return STEREO_PAIRS * link;
    if (link < STEREO_LINKS + AXIAL_LINKS)
      return STEREO_PAIRS * STEREO_LINKS + AXIAL_PAIRS * (link - STEREO_LINKS);
    return STEREO_PAIRS * STEREO_LINKS + AXIAL_PAIRS * AXIAL_LINKS;
  endfunction

  function automatic int pair_count(int link);
    if (link < STEREO_LINKS)
      return STEREO_PAIRS;
    if (link < STEREO_LINKS + AXIAL_LINKS)
      return AXIAL_PAIRS;
    return 1;
  endfunction

  // core view of the ctrl phase
  ctrl_phase u_ctrl_phase (
    .ctrl_clk,
    .ctrl_rst,
    .core_clk,
    .mid_edge(core_mid_edge)
  );

  // synchronizers for levels from other clocks
  logic [4:0] domain_reset_meta;
  logic [4:0] domain_reset_sync;
  logic [3:0] clock_status_meta;
  logic [3:0] clock_status_sync;
  logic       latency_unverified_sync;

  always_ff @(posedge ctrl_clk) begin
    domain_reset_meta <= domain_reset;
    domain_reset_sync <= domain_reset_meta;
    clock_status_meta <= {reference_good, pll_locked};
    clock_status_sync <= clock_status_meta;
    latency_unverified_sync <= latency_unverified;
  end

  logic [4:0] in_reset;

  assign in_reset = soft_reset | domain_reset_sync;

  // access state
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    HISTOGRAM_WAIT,
    TABLE_WAIT,
    ACKNOWLEDGE
  } bus_state_t;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  bus_state_t state;
  bus_state_t state_next;
  logic [2:0] state_bits;
  request_t   request;
  logic       refused;
  logic       table_done;
  logic       histogram_word;
  logic       table_word;
  logic       histogram_done;
  logic       clear_request;
  logic       clear_done;

  assign histogram_word = request.address[15:7] == HISTOGRAM_BASE[15:7]
                          || request.address[15:11] == BUNCH_BASE[15:11];
  assign table_word = request.address == TABLE_DATA;

  assign request = {write, address, write_data};

  // the domain check is registered on the way into EXECUTE
  always_ff @(posedge ctrl_clk) begin
    int domain;
    domain = domain_of(request.address);
    refused <= domain != NO_DOMAIN && in_reset[domain];
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (req)
          state_next = EXECUTE;
      EXECUTE:
        if (refused)
          state_next = ACKNOWLEDGE;
        else if (histogram_word && !request.write && !(clear_request || clear_done))
          state_next = HISTOGRAM_WAIT;
        else if (table_word)
          state_next = TABLE_WAIT;
        else
          state_next = ACKNOWLEDGE;
      HISTOGRAM_WAIT:
        if (histogram_done || in_reset[CORE])
          state_next = ACKNOWLEDGE;
      TABLE_WAIT:
        if (table_done || in_reset[UNITS])
          state_next = ACKNOWLEDGE;
      default:
        state_next = IDLE;
    endcase
  end

  tmr_load_register #(
    .WIDTH(3)
  ) u_state (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(state_next),
    .voted(state_bits)
  );

  assign state = bus_state_t'(state_bits);
  assign ack = state == ACKNOWLEDGE && req;

  // write strobes, one cycle in EXECUTE
  logic executing;
  logic write_strobe;

  assign executing = state == EXECUTE && !refused;
  assign write_strobe = executing && request.write;

  function automatic logic written(logic strobe, logic [15:0] word, logic [15:0] target);
    return strobe && word == target;
  endfunction

  // configuration registers
  logic [6:0]  alignment_point_bits;
  logic [7:0]  output_trim_bits;
  logic        histogram_enable;
  logic [5:0]  table_number;
  logic        table_auto_increment;
  logic [9:0]  table_address;

  tmr_register #(.WIDTH(5)) u_soft_reset (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, SOFT_RESET)),
    .write_data(request.data[4:0]), .voted(soft_reset), .mismatch()
  );

  tmr_register #(.WIDTH(ALL_LINKS), .RESET_VALUE({ALL_LINKS{1'b1}})) u_link_enable (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, LINK_ENABLE)),
    .write_data(request.data[ALL_LINKS-1:0]), .voted(link_enable), .mismatch()
  );

  tmr_load_register #(.WIDTH(ALL_LINKS)) u_link_retrain (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_data(written(write_strobe, request.address, LINK_RETRAIN) ? request.data[ALL_LINKS-1:0] : '0),
    .voted(link_retrain)
  );

  tmr_register #(.WIDTH(5), .RESET_VALUE(5'd16)) u_frames_per_tap (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, FRAMES_PER_TAP)),
    .write_data(request.data[4:0]), .voted(frames_per_tap), .mismatch()
  );

  tmr_register #(.WIDTH(4), .RESET_VALUE(4'd1)) u_tap_step (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, TAP_STEP)),
    .write_data(request.data[3:0]), .voted(tap_step), .mismatch()
  );

  tmr_register #(.WIDTH(7), .RESET_VALUE(ALIGNMENT_POINT_RESET)) u_alignment_point (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, ALIGNMENT_POINT)),
    .write_data(request.data[6:0]), .voted(alignment_point_bits), .mismatch()
  );

  assign alignment_point = alignment_point_bits;

  tmr_register #(.WIDTH(8)) u_output_trim (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, OUTPUT_TRIM)),
    .write_data(request.data[7:0]), .voted(output_trim_bits), .mismatch()
  );

  assign output_trim = output_trim_bits;

  tmr_register #(.WIDTH(16), .RESET_VALUE(16'd320)) u_z_window (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, Z_WINDOW)),
    .write_data(request.data[15:0]), .voted(z_window), .mismatch()
  );

  tmr_register #(.WIDTH(3), .RESET_VALUE(3'd1)) u_inside_threshold (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, INSIDE_THRESHOLD)),
    .write_data(request.data[2:0]), .voted(inside_threshold), .mismatch()
  );

  tmr_register #(.WIDTH(3), .RESET_VALUE(3'd2)) u_outside_threshold (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, OUTSIDE_THRESHOLD)),
    .write_data(request.data[2:0]), .voted(outside_threshold), .mismatch()
  );

  tmr_register #(.WIDTH(16), .RESET_VALUE(16'h025A)) u_mac_high (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, MAC_HIGH)),
    .write_data(request.data[15:0]), .voted(mac_address[47:32]), .mismatch()
  );

  tmr_register #(.WIDTH(32), .RESET_VALUE(32'h5452_4701)) u_mac_low (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, MAC_LOW)),
    .write_data(request.data), .voted(mac_address[31:0]), .mismatch()
  );

  tmr_register #(.WIDTH(32), .RESET_VALUE(32'hC0A8_0132)) u_ip_address (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, IP_ADDRESS)),
    .write_data(request.data), .voted(ip_address), .mismatch()
  );

  // The retrain and phase store pulses are written every cycle, so the vote
  // only masks an upset.
  tmr_load_register #(.WIDTH(1)) u_phase_store (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_data(written(write_strobe, request.address, LINK_CONTROL) && request.data[1]),
    .voted(phase_store)
  );

  tmr_register #(.WIDTH(1), .RESET_VALUE(1'b1)) u_histogram_enable (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, HISTOGRAM_CONTROL)),
    .write_data(request.data[0]), .voted(histogram_enable), .mismatch()
  );

  tmr_register #(.WIDTH(7)) u_table_select (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, TABLE_SELECT)),
    .write_data({request.data[8], request.data[5:0]}),
    .voted({table_auto_increment, table_number}), .mismatch()
  );

  // the table address also steps after each data access with auto-increment
  tmr_register #(.WIDTH(10)) u_table_address (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(written(write_strobe, request.address, TABLE_ADDRESS)
                  || (state == TABLE_WAIT && table_done && table_auto_increment)),
    .write_data(state == TABLE_WAIT ? table_address + 10'd1 : request.data[9:0]),
    .voted(table_address), .mismatch()
  );

  // table RAM access
  logic [17:0] table_data;
  ecc_event_t  scrub_event;

  table_access #(
    .READ_PHASES(TABLE_READ_PHASES)
  ) u_table_access (
    .core_clk,
    .mid_edge(core_mid_edge),
    .aligned_valid,
    .ctrl_clk,
    .ctrl_rst(ctrl_rst || in_reset[UNITS]),
    .start(executing && table_word),
    .write(request.write),
    .table_number,
    .address(table_address),
    .write_data(request.data[17:0]),
    .done(table_done),
    .read_data(table_data),
    .scrub_event,
    .table_port,
    .table_read_data
  );

  // monitoring histograms and their clear handshake
  logic              core_clear_request;
  logic              core_clear_done;
  logic              core_histogram_enable;
  logic              frame_taken;
  ecc_event_t [11:0] histogram_events;
  logic              core_histogram_request;
  logic              core_histogram_select_time;
  logic              core_histogram_select_bunch;
  logic [10:0]       core_histogram_address;
  logic              revolution_synced;
  logic [7:0]        revolution_length;
  logic [23:0]       bunch_counters;
  logic              core_histogram_done;
  logic [23:0]       histogram_count;
  logic              histogram_corrected;
  logic              histogram_uncorrectable;

  tmr_register #(.WIDTH(1)) u_clear_request (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .write_enable(clear_done || (written(write_strobe, request.address, HISTOGRAM_CONTROL) && request.data[1])),
    .write_data(!clear_done),
    .voted(clear_request), .mismatch()
  );

  // The clear state changes on any core edge, so it is held over each ctrl
  // edge from the mid edge before. The hold is enabled from a local copy of
  // the inverted phase, which stays high while ctrl_rst stops the ctrl toggle.
  // The flop then follows the reset clear state up to the release, and
  // clear_done never loads u_clear_request with its power-up value.
  logic clear_mid_edge;
  logic core_clear_done_held;

  kept_register u_clear_mid_edge (.clk(core_clk), .set(1'b0), .d(!core_mid_edge), .q(clear_mid_edge));

  always_ff @(posedge core_clk)
    if (clear_mid_edge)
      core_clear_done_held <= core_clear_done;

  always_ff @(posedge ctrl_clk) begin
    clear_done <= core_clear_done_held;
    histogram_done <= core_histogram_done;
  end

  monitor_histograms u_histograms (
    .core_clk,
    .core_rst,
    .mid_edge(core_mid_edge),
    .ctrl_clk,
    .frame_result,
    .enable(core_histogram_enable),
    .clear_request(core_clear_request),
    .clear_done(core_clear_done),
    .frame_taken,
    .ecc_events(histogram_events),
    .frame_start,
    .frame_number,
    .timing_locked,
    .revolution_marker,
    .revolution_synced,
    .revolution_length,
    .bunch_counters,
    .host_request(core_histogram_request),
    .host_done(core_histogram_done),
    .host_select_time(core_histogram_select_time),
    .host_select_bunch(core_histogram_select_bunch),
    .host_address(core_histogram_address),
    .host_count(histogram_count),
    .host_corrected(histogram_corrected),
    .host_uncorrectable(histogram_uncorrectable),
    .ctrl_host_request(state == HISTOGRAM_WAIT),
    .ctrl_host_select_time(request.address[6]),
    .ctrl_host_select_bunch(request.address[11]),
    .ctrl_host_address(request.address[10:0])
  );

  // link and frame counters
  logic [0:0][1:0]             event_step;
  logic [ALL_LINKS-1:0][7:0]   header_count;
  logic [ALL_LINKS-1:0][7:0]   crc_count;
  logic [31:0]                 histogram_frames;
  logic                        link_counter_clear;
  logic                        ecc_clear;

  // Clears are registered, which keeps the bus decode out of the counter paths.
  always_ff @(posedge ctrl_clk) begin
    link_counter_clear <= written(write_strobe, request.address, LINK_CONTROL) && request.data[0];
    ecc_clear <= written(write_strobe, request.address, ECC_CLEAR) && request.data[0];
  end

  event_crossing #(
    .LINES(1)
  ) u_event_crossing (
    .core_clk,
    .core_rst,
    .mid_edge(core_mid_edge),
    .core_event(frame_taken),
    .ctrl_clk,
    .ctrl_count(event_step)
  );

  for (genvar link = 0; link < ALL_LINKS; link++) begin : g_link_counter
    tmr_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_header (
      .clk(ctrl_clk), .rst(ctrl_rst), .clear(link_counter_clear),
      .step(header_error[link]), .count(header_count[link])
    );

    tmr_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_crc (
      .clk(ctrl_clk), .rst(ctrl_rst), .clear(link_counter_clear),
      .step(crc_error[link]), .count(crc_count[link])
    );
  end

  // frames are counted from zero again when a histogram clear completes
  tmr_counter #(.WIDTH(32), .STEP_WIDTH(2)) u_histogram_frames (
    .clk(ctrl_clk), .rst(ctrl_rst), .clear(clear_done && clear_request),
    .step(event_step[0]), .count(histogram_frames)
  );

  // ECC counters
  logic [ECC_UNITS-1:0][15:0] corrected_count;
  logic [ECC_UNITS-1:0][15:0] uncorrectable_count;
  logic                       last_valid;
  logic                       last_uncorrectable;
  logic [7:0]                 last_ram;
  logic [9:0]                 last_address;

  // The histogram streams are the highest twelve, and their RAMs (80 to 87) all lie in unit 4.
  ecc_counters #(
    .STREAMS(ECC_STREAMS + 12),
    .FIXED_STREAMS(12),
    .FIXED_UNIT(4)
  ) u_ecc_counters (
    .core_clk,
    .core_rst,
    .mid_edge(core_mid_edge),
    .core_events({histogram_events, ecc_events}),
    .ctrl_clk,
    .ctrl_rst,
    .scrub_event,
    .clear(ecc_clear),
    .corrected_count,
    .uncorrectable_count,
    .last_valid,
    .last_uncorrectable,
    .last_ram,
    .last_address,
    .alarm(ecc_alarm)
  );

  // per-link words at offsets 0, 1, 2 and 4 to 6, a link is masked while
  // disabled or unlocked
  localparam int LINK_WORDS = 6;

  logic [ALL_LINKS-1:0][LINK_WORDS-1:0][31:0] link_value;
  logic [ALL_LINKS-1:0]                       link_masked;

  assign link_masked = ~link_enable | ~link_locked;

  for (genvar link = 0; link < ALL_LINKS; link++) begin : g_link_word
    assign link_value[link][0] = {18'd0, arrival_phase[link], 6'd0, link_masked[link], link_locked[link]};
    assign link_value[link][1] = 32'(stored_phase[link]);
    assign link_value[link][2] = {8'd0, crc_count[link], 8'd0, header_count[link]};
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      if (pair < pair_count(link)) begin : g_used
        assign link_value[link][3 + pair] = {18'd0, pair_offset[first_pair(link) + pair], 1'b0,
                                             pair_tap[first_pair(link) + pair]};
      end else begin : g_unused
        assign link_value[link][3 + pair] = '0;
      end
    end
  end

  // Read selects, one flop per readable word. They are decoded from the held
  // address a cycle ahead, like the domain check, so the read multiplexer is
  // a flat AND-OR of the values and no address compare sits in front of it.
  localparam int PLAIN_WORDS = 24;

  localparam logic [PLAIN_WORDS-1:0][7:0] PLAIN_ADDRESS = {
    BUNCH_COUNTERS[7:0], REVOLUTION[7:0], HISTOGRAM_FRAMES[7:0], HISTOGRAM_CONTROL[7:0], TABLE_ADDRESS[7:0], TABLE_SELECT[7:0],
    ECC_LAST[7:0], IP_ADDRESS[7:0], MAC_LOW[7:0], MAC_HIGH[7:0], OUTSIDE_THRESHOLD[7:0],
    INSIDE_THRESHOLD[7:0], Z_WINDOW[7:0], OUTPUT_TRIM[7:0], ALIGNMENT_POINT[7:0], TAP_STEP[7:0],
    FRAMES_PER_TAP[7:0], LINK_ENABLE[7:0], SOFT_RESET[7:0], LINK_MASKED[7:0], LINK_LOCKED[7:0],
    STATUS[7:0], VERSION_ADDRESS[7:0], IDENT[7:0]
  };

  localparam logic [LINK_WORDS-1:0][3:0] LINK_OFFSET = {4'd6, 4'd5, 4'd4, 4'd2, 4'd1, 4'd0};

  logic [15:0]                                high_nibble;
  logic [15:0]                                low_nibble;
  logic                                       page_zero;
  logic                                       link_page;
  logic [PLAIN_WORDS-1:0]                     plain_select;
  logic [ECC_UNITS-1:0]                       ecc_select;
  logic [ALL_LINKS-1:0][LINK_WORDS-1:0]       link_select;

  always_comb begin
    for (int value = 0; value < 16; value++) begin
      high_nibble[value] = request.address[7:4] == 4'(value);
      low_nibble[value] = request.address[3:0] == 4'(value);
    end
    page_zero = request.address[15:8] == 8'h00;
    link_page = request.address[15:8] == LINK_BASE[15:8];
  end

  always_ff @(posedge ctrl_clk) begin
    for (int word = 0; word < PLAIN_WORDS; word++)
      plain_select[word] <= page_zero && high_nibble[PLAIN_ADDRESS[word][7:4]]
                            && low_nibble[PLAIN_ADDRESS[word][3:0]];
    for (int unit = 0; unit < ECC_UNITS; unit++)
      ecc_select[unit] <= page_zero && high_nibble[ECC_COUNT[7:4]] && low_nibble[ECC_COUNT[3:0] + 4'(unit)];
    for (int link = 0; link < ALL_LINKS; link++)
      for (int word = 0; word < LINK_WORDS; word++)
        link_select[link][word] <= link_page && high_nibble[link] && low_nibble[LINK_OFFSET[word]];
  end

  // The revolution status and bunch counters are taken over on mid edges and
  // registered on ctrl_clk before the read multiplexer, which is too long for
  // the 8 ns from a mid edge.
  logic [32:0] core_bunch_status;
  logic [32:0] bunch_status;

  always_ff @(posedge core_clk)
    if (core_mid_edge)
      core_bunch_status <= {revolution_synced, revolution_length, bunch_counters};

  always_ff @(posedge ctrl_clk)
    bunch_status <= core_bunch_status;

  // values of the words
  logic [PLAIN_WORDS-1:0][31:0]               plain_value;

  assign plain_value = {
    32'(bunch_status[23:0]),
    32'(bunch_status[32:24]),
    histogram_frames,
    {30'd0, clear_request || clear_done, histogram_enable},
    32'(table_address),
    {23'd0, table_auto_increment, 2'd0, table_number},
    {last_valid, last_uncorrectable, 12'd0, last_ram, last_address},
    ip_address,
    mac_address[31:0],
    32'(mac_address[47:32]),
    32'(outside_threshold),
    32'(inside_threshold),
    32'(z_window),
    32'(output_trim),
    32'(alignment_point),
    32'(tap_step),
    32'(frames_per_tap),
    32'(link_enable),
    32'(soft_reset),
    32'(link_masked),
    32'(link_locked),
    {19'd0, in_reset, 2'd0, ecc_alarm, latency_unverified_sync, clock_status_sync},
    VERSION,
    IDENT_VALUE
  };

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    for (int word = 0; word < PLAIN_WORDS; word++)
      register_value |= plain_select[word] ? plain_value[word] : '0;
    for (int unit = 0; unit < ECC_UNITS; unit++)
      register_value |= ecc_select[unit] ? {uncorrectable_count[unit], corrected_count[unit]} : '0;
    for (int link = 0; link < ALL_LINKS; link++)
      for (int word = 0; word < LINK_WORDS; word++)
        register_value |= link_select[link][word] ? link_value[link][word] : '0;
  end

  // reply registers
  always_ff @(posedge ctrl_clk) begin
    if (state == EXECUTE) begin
      error <= refused;
      read_data <= refused || request.write ? 32'd0 : register_value;
    end
    if (state == HISTOGRAM_WAIT) begin
      error <= in_reset[CORE] && !histogram_done;
      read_data <= in_reset[CORE] && !histogram_done ? 32'd0
                   : {histogram_uncorrectable, histogram_corrected, 6'd0, histogram_count};
    end
    if (state == TABLE_WAIT) begin
      error <= in_reset[UNITS];
      if (!request.write)
        read_data <= {14'd0, table_data};
    end
  end

  // core copies, sampled on mid edges
  always_ff @(posedge core_clk) begin
    if (core_mid_edge) begin
      core_link_enable <= link_enable;
      core_frames_per_tap <= frames_per_tap;
      core_tap_step <= tap_step;
      core_alignment_point <= alignment_point;
      core_output_trim <= output_trim;
      core_z_window <= z_window;
      core_inside_threshold <= inside_threshold;
      core_outside_threshold <= outside_threshold;
      core_ecc_alarm <= ecc_alarm;
      core_histogram_enable <= histogram_enable;
      core_histogram_request <= state == HISTOGRAM_WAIT;
      core_histogram_select_time <= request.address[6];
      core_histogram_select_bunch <= request.address[11];
      core_histogram_address <= request.address[10:0];
    end
  end

  // Pulses and the clear request are triplicated on the core side as well,
  // because a stray one-cycle value there would retrain a link or wipe the
  // histograms. The retrain copy is high for the one core cycle after a
  // mid edge.
  logic [ALL_LINKS-1:0] core_retrain_sample;

  tmr_sample_register #(.WIDTH(ALL_LINKS)) u_core_retrain (
    .clk(core_clk), .rst(core_rst),
    .sample(core_mid_edge),
    .write_data(link_retrain),
    .voted(core_retrain_sample)
  );

  assign core_link_retrain = core_mid_edge ? '0 : core_retrain_sample;

  tmr_sample_register #(.WIDTH(1)) u_core_clear_request (
    .clk(core_clk), .rst(core_rst),
    .sample(core_mid_edge),
    .write_data(clear_request),
    .voted(core_clear_request)
  );

endmodule
