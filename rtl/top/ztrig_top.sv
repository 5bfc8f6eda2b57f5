// z-vertex and event-time trigger image, top level.
// Links come in through link_rx_all, which trains, deskews and aligns them
// into one frame every ten core cycles. The datapath fits z per track, the
// decision unit forms the trigger word, and link_tx sends it 800 ns after the
// frame's last word. Registers are reached over RGMII through regbus_top.
module ztrig_top
  import ztrig_pkg::*;
#(
  parameter string TABLE_DIR = "rtl/tables",

  // supervisor timing in osc_clk cycles; a testbench may shorten them
  parameter int GOOD_WINDOWS = 16,
  parameter int LOCK_STABLE = 1000,
  parameter int LOCK_TIMEOUT = 500_000,
  parameter int PLL_RESET_MIN = 25_000,
  parameter int RESET_WAIT = 2500,

  // frames from the timing link's lock to the bring-up phase store; a testbench may shorten it
  parameter int STORE_DEADLINE = 175_000
) (
  input  logic        ref_clk,
  input  logic [7:0]  axial_rx,
  input  logic [23:0] stereo_rx,
  input  logic        timing_rx,
  output logic [1:0]  decision_tx,
  output logic [1:0]  readout_tx,

  input  logic        osc_clk,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,

  inout  wire         i2c_scl,
  inout  wire         i2c_sda,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic [3:0]  led
);

  // clocks and resets
  logic edge_left_bank6, edge_left_bank7, edge_right, edge_tx;
  logic sclk_left, sclk_right, sclk_tx, core_clk, ctrl_clk, eth_tx_clk, eth_tx_clk90, eth_rx_clk;
  logic core_clock_rst, ctrl_rst, sclk_left_clock_rst, sclk_right_clock_rst, sclk_tx_clock_rst;
  logic eth_rx_rst;
  logic [2:0] eth_tx_rst_copies;
  logic reference_good, crossing_hold;
  logic left_divider_reset, tx_divider_reset;
  logic left_bridge_set, tx_bridge_set;
  logic [15:0] clock_status;

  clock_unit #(
    .GOOD_WINDOWS(GOOD_WINDOWS), .LOCK_STABLE(LOCK_STABLE), .LOCK_TIMEOUT(LOCK_TIMEOUT),
    .PLL_RESET_MIN(PLL_RESET_MIN), .RESET_WAIT(RESET_WAIT)
  ) u_clocks (
    .ref_clk, .osc_clk, .eth_rx_clk(eth_rxc),
    .edge_left_bank6, .edge_left_bank7, .edge_right, .edge_tx,
    .sclk_left, .sclk_right, .sclk_tx, .core_clk, .ctrl_clk, .eth_tx_clk, .eth_tx_clk90,
    .osc_clk_global(), .eth_rx_clk_global(eth_rx_clk),
    .core_rst(core_clock_rst), .ctrl_rst, .sclk_left_rst(sclk_left_clock_rst),
    .sclk_right_rst(sclk_right_clock_rst), .sclk_tx_rst(sclk_tx_clock_rst),
    .eth_tx_rst(), .eth_tx_rst_copies, .eth_rx_rst,
    .left_divider_reset, .tx_divider_reset, .left_bridge_set, .tx_bridge_set,
    .reference_good, .crossing_hold, .status(clock_status)
  );

  // host soft resets per domain: core, ctrl units, left receivers, right receivers, transmitters
  logic [4:0] soft_reset;
  logic [4:0] domain_reset;
  logic core_rst, units_rst, sclk_left_rst, sclk_right_rst, sclk_tx_rst;

  logic [8:0] left_link_rst;
  logic [3:0] right_link_rst;
  logic [12:0] link_rst;

  domain_reset_bridge #(.INITIAL(1'b1)) u_core_soft (
    .clk(core_clk), .clock_reset(core_clock_rst), .soft_reset(soft_reset[0]), .reset(core_rst),
    .copies()
  );
  domain_reset_bridge #(.INITIAL(1'b1)) u_units_soft (
    .clk(ctrl_clk), .clock_reset(ctrl_rst), .soft_reset(soft_reset[1]), .reset(units_rst), .copies()
  );

  // The receive domains' resets have a copy per link, because the links spread over both
  // sides of the device and one register for all of them lay up to 60 columns away.
  domain_reset_bridge #(.INITIAL(1'b1), .COPIES(9)) u_left_soft (
    .clk(sclk_left), .clock_reset(sclk_left_clock_rst), .soft_reset(soft_reset[2]), .reset(sclk_left_rst),
    .copies(left_link_rst)
  );
  domain_reset_bridge #(.INITIAL(1'b1), .COPIES(4)) u_right_soft (
    .clk(sclk_right), .clock_reset(sclk_right_clock_rst), .soft_reset(soft_reset[3]), .reset(sclk_right_rst),
    .copies(right_link_rst)
  );
  domain_reset_bridge #(.INITIAL(1'b1)) u_tx_soft (
    .clk(sclk_tx), .clock_reset(sclk_tx_clock_rst), .soft_reset(soft_reset[4]), .reset(sclk_tx_rst), .copies()
  );

  assign domain_reset = {sclk_tx_rst, sclk_right_rst, sclk_left_rst, units_rst, core_rst};

  // links 4 to 7 are on the right
  assign link_rst = {left_link_rst[8:4], right_link_rst, left_link_rst[3:0]};

  // registers
  logic        bus_req, bus_write, bus_ack, bus_error;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic        main_req, main_ack, main_error;
  logic [31:0] main_read_data;
  logic        board_req, board_ack, board_error;
  logic [31:0] board_read_data;

  logic [ALL_LINKS-1:0]      link_enable, link_retrain, link_locked;
  logic [4:0]                frames_per_tap;
  logic [3:0]                tap_step;
  logic [6:0]                alignment_point;
  logic                      phase_store;
  logic [ALL_LINKS-1:0][5:0] arrival_phase;
  logic [ALL_LINKS-1:0][5:0] stored_phase;
  logic [32:0][6:0]          pair_tap;
  logic [32:0][5:0]          pair_offset;
  logic [ALL_LINKS-1:0]      header_error, crc_error;
  logic [47:0]               mac_address;
  logic [31:0]               ip_address;
  logic                      ecc_alarm, latency_unverified_status;

  logic                      core_mid_edge;
  logic signed [7:0]         core_output_trim;
  logic [15:0]               core_z_window;
  logic [2:0]                core_inside_threshold, core_outside_threshold;
  logic                      core_ecc_alarm;

  table_port_t [TABLE_RAMS-1:0]  table_port;
  logic [TABLE_RAMS-1:0][17:0]   table_read_data;

  assign board_req = bus_req && bus_address[15:8] == 8'h04;
  assign main_req = bus_req && bus_address[15:8] != 8'h04;
  assign bus_ack = main_ack | board_ack;
  assign bus_error = (main_ack && main_error) | (board_ack && board_error);
  assign bus_read_data = board_ack ? board_read_data : main_read_data;

  // frame path
  aligned_frame_t aligned;
  frame_result_t  frame_result;
  ecc_event_t     deskew_ecc, phi_ecc, crossbar_ecc, fit_ecc;
  ecc_event_t [1:0] readout_ecc;
  ecc_event_t     regbus_ecc;
  logic           accept_valid;
  logic [11:0]    accept_frame;
  logic [3:0]     frame_phase;
  logic [19:0]    frame_number;
  logic           frame_start;
  logic           revolution_marker;
  logic           timing_locked;
  logic           frame_timing;
  logic [5:0]     timing_lead;
  logic           latency_unverified;

  link_rx_all #(.STORE_DEADLINE(STORE_DEADLINE)) u_receivers (
    .timing_rx, .axial_rx, .stereo_rx,
    .edge_left_bank6, .edge_left_bank7, .sclk_left, .sclk_left_rst,
    .edge_right, .sclk_right, .sclk_right_rst, .link_rst,
    .core_clk, .core_rst, .left_divider_reset, .left_bridge_set, .config_rst(ctrl_rst),
    .ctrl_clk, .ctrl_rst(units_rst), .core_mid_edge,
    .link_enable, .retrain_request(link_retrain),
    .frames_per_tap, .tap_step, .alignment_point, .phase_store,
    .locked(link_locked), .pair_tap, .pair_offset, .header_error, .crc_error,
    .arrival_phase, .stored_phase, .latency_unverified_status,
    .aligned, .ecc_event(deskew_ecc), .accept_valid, .accept_frame,
    .frame_phase, .frame_number, .frame_start, .revolution_marker, .timing_locked, .frame_timing,
    .timing_lead,
    .latency_unverified
  );

  // The receivers, the datapath with the decision unit and the transmitters
  // are placed in regions of their own. A frame leaves the receivers from the
  // deskew output registers and the decision leaves from its own output
  // register, and each is registered again on arrival.
  aligned_frame_t aligned_arrived;

  always_ff @(posedge core_clk)
    aligned_arrived <= aligned;

  datapath #(.TABLE_DIR(TABLE_DIR)) u_datapath (
    .core_clk, .core_rst, .aligned(aligned_arrived), .result(frame_result),
    .ctrl_clk, .table_port, .table_read_data, .phi_ecc, .crossbar_ecc, .fit_ecc
  );

  logic        decision_valid;
  logic [19:0] decision_frame;
  decision_t   decision_body;

  decision u_decision (
    .core_clk, .core_rst, .frame_result,
    .z_window(core_z_window), .inside_threshold(core_inside_threshold),
    .outside_threshold(core_outside_threshold),
    .latency_unverified, .ecc_alarm(core_ecc_alarm),
    .decision_valid, .decision_frame, .decision_body
  );

  // history and readout
  logic [1:0]  window_before, window_after;
  logic        skipped_clear;
  logic [15:0] skipped_count;
  logic [4:0]  events_waiting;
  logic        readout_valid;
  logic [51:0] readout_body;

  readout u_readout (
    .core_clk, .core_rst, .frame_phase,
    .aligned, .frame_result, .decision_valid, .decision_frame, .decision_body,
    .accept_valid, .accept_frame,
    .window_before, .window_after, .skipped_clear, .skipped_count, .events_waiting,
    .readout_valid, .readout_body, .ecc_events(readout_ecc)
  );

  logic       decision_arrived;
  logic [7:0]  decision_frame_arrived;
  decision_t  decision_body_arrived;

  always_ff @(posedge core_clk) begin
    decision_arrived <= decision_valid;
    decision_frame_arrived <= decision_frame[7:0];
    decision_body_arrived <= decision_body;
  end

  link_tx u_transmitters (
    .core_clk, .core_rst, .tx_divider_reset, .tx_bridge_set, .sclk_tx, .sclk_tx_rst, .edge_tx,
    .reference_good, .output_trim(core_output_trim),
    .decision_valid(decision_arrived), .decision_frame(decision_frame_arrived),
    .decision_body(decision_body_arrived),
    .readout_valid, .readout_body,
    .frame_phase, .frame_number(frame_number[7:0]), .timing_lead, .frame_timing,
    .decision_tx, .readout_tx
  );

  // register bus over RGMII
  logic regbus_corrected, regbus_uncorrectable, regbus_ram;
  logic [10:0] regbus_address;

  regbus_top u_regbus (
    .eth_rx_clk, .eth_rx_rst, .rgmii_rxd(eth_rxd), .rgmii_rx_ctl(eth_rx_ctl),
    .eth_tx_clk, .eth_tx_clk90, .eth_tx_rst(eth_tx_rst_copies),
    .rgmii_txd(eth_txd), .rgmii_tx_ctl(eth_tx_ctl), .rgmii_txc(eth_txc),
    .ctrl_clk, .ctrl_rst, .mac_address, .ip_address,
    .req(bus_req), .write(bus_write), .address(bus_address), .write_data(bus_write_data),
    .ack(bus_ack), .read_data(bus_read_data), .error(bus_error),
    .ecc_corrected(regbus_corrected), .ecc_uncorrectable(regbus_uncorrectable),
    .ecc_ram(regbus_ram), .ecc_address(regbus_address)
  );

  // Register bus RAM observations are on ctrl_clk and held for two core cycles. They are
  // sampled on the mid edge, and the event is a core pulse in the cycle after it.
  logic regbus_corrected_core, regbus_uncorrectable_core;
  logic [7:0] regbus_ram_core;
  logic [9:0] regbus_address_core;

  always_ff @(posedge core_clk)
    if (core_mid_edge) begin
      regbus_corrected_core <= regbus_corrected;
      regbus_uncorrectable_core <= regbus_uncorrectable;
      regbus_ram_core <= 8'(8'd200 + 8'(regbus_ram));
      regbus_address_core <= regbus_address[9:0];
    end

  assign regbus_ecc = '{corrected: regbus_corrected_core && !core_mid_edge,
                        uncorrectable: regbus_uncorrectable_core && !core_mid_edge,
                        ram: regbus_ram_core, address: regbus_address_core};

  register_file #(
    .VERSION(32'h0001_0001),
    .ECC_STREAMS(7),
    .ALIGNMENT_POINT_RESET(link_pkg::ALIGNMENT_POINT_RESET)
  ) u_registers (
    .ctrl_clk, .ctrl_rst, .core_clk, .core_rst,
    .req(main_req), .write(bus_write), .address(bus_address), .write_data(bus_write_data),
    .ack(main_ack), .read_data(main_read_data), .error(main_error),
    .soft_reset, .domain_reset,
    .pll_locked(clock_status[2:0]), .reference_good(clock_status[3]),
    .latency_unverified(latency_unverified_status),
    .link_locked, .arrival_phase, .pair_tap, .pair_offset, .stored_phase,
    .header_error, .crc_error,
    .link_enable, .link_retrain, .frames_per_tap, .tap_step, .alignment_point, .phase_store,
    .output_trim(), .z_window(), .inside_threshold(), .outside_threshold(),
    .mac_address, .ip_address, .ecc_alarm,
    .core_mid_edge, .core_link_enable(), .core_link_retrain(), .core_frames_per_tap(),
    .core_tap_step(), .core_alignment_point(), .core_output_trim,
    .core_z_window, .core_inside_threshold, .core_outside_threshold, .core_ecc_alarm,
    .aligned_valid(aligned.valid), .table_port, .table_read_data,
    .ecc_events({regbus_ecc, readout_ecc, fit_ecc, crossbar_ecc, phi_ecc, deskew_ecc}),
    .frame_result,
    .frame_start, .frame_number(frame_number[3:0]), .timing_locked, .revolution_marker
  );

  // board services
  logic        i2c_fast_mode, i2c_command_valid, i2c_busy, i2c_bus_held, i2c_ack_received, i2c_timeout;
  logic [2:0]  i2c_command;
  logic [7:0]  i2c_write_data, i2c_read_data;
  logic [7:0]  spi_divider, spi_write_data, spi_read_data;
  logic        spi_command_valid, spi_busy, spi_selected, spi_timeout;
  logic [1:0]  spi_command;
  logic        mdio_command_valid, mdio_read, mdio_busy, mdio_no_response, mdio_timeout, phy_reset;
  logic [4:0]  mdio_phy_address, mdio_register_address;
  logic [15:0] mdio_write_data, mdio_read_data;

  board_registers u_board_registers (
    .ctrl_clk, .ctrl_rst, .core_clk, .core_mid_edge, .core_in_reset(domain_reset[0]),
    .req(board_req), .write(bus_write), .address(bus_address[7:0]), .write_data(bus_write_data),
    .ack(board_ack), .read_data(board_read_data), .error(board_error),
    .clock_status,
    .core_window_before(window_before), .core_window_after(window_after),
    .core_skipped_clear(skipped_clear), .core_skipped_count(skipped_count),
    .core_events_waiting(events_waiting),
    .i2c_fast_mode, .i2c_command_valid, .i2c_command, .i2c_write_data, .i2c_busy, .i2c_bus_held,
    .i2c_read_data, .i2c_ack_received, .i2c_timeout,
    .spi_divider, .spi_command_valid, .spi_command, .spi_write_data, .spi_busy, .spi_selected,
    .spi_read_data, .spi_timeout,
    .mdio_command_valid, .mdio_read, .mdio_phy_address, .mdio_register_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response, .mdio_timeout, .phy_reset
  );

  periph_top u_periph (
    .ctrl_clk, .ctrl_rst,
    .i2c_fast_mode, .i2c_command_valid, .i2c_command, .i2c_write_data, .i2c_busy, .i2c_bus_held,
    .i2c_read_data, .i2c_ack_received, .i2c_timeout,
    .spi_divider, .spi_command_valid, .spi_command, .spi_write_data, .spi_busy, .spi_selected,
    .spi_read_data, .spi_timeout,
    .mdio_command_valid, .mdio_read, .mdio_phy_address, .mdio_register_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response, .mdio_timeout, .phy_reset,
    .reference_good(clock_status[3]), .links_locked(&link_locked), .ecc_alarm,
    .i2c_scl, .i2c_sda, .flash_cs_n, .flash_mosi, .flash_miso, .eth_mdc, .eth_mdio, .eth_reset_n, .led
  );

endmodule
