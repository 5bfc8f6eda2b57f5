// Registers of the board services and the readout, at 0x0400 to 0x04FF
module board_registers (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        core_clk,
  input  logic        core_mid_edge,
  input  logic        core_in_reset,

  input  logic        req,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        ack,
  output logic [31:0] read_data,
  output logic        error,

  input  logic [15:0] clock_status,

  // readout
  output logic [1:0]  core_window_before,
  output logic [1:0]  core_window_after,
  output logic        core_skipped_clear,
  input  logic [15:0] core_skipped_count,
  input  logic [4:0]  core_events_waiting,

  // I2C
  output logic        i2c_fast_mode,
  output logic        i2c_command_valid,
  output logic [2:0]  i2c_command,
  output logic [7:0]  i2c_write_data,
  input  logic        i2c_busy,
  input  logic        i2c_bus_held,
  input  logic [7:0]  i2c_read_data,
  input  logic        i2c_ack_received,
  input  logic        i2c_timeout,

  // flash SPI
  output logic [7:0]  spi_divider,
  output logic        spi_command_valid,
  output logic [1:0]  spi_command,
  output logic [7:0]  spi_write_data,
  input  logic        spi_busy,
  input  logic        spi_selected,
  input  logic [7:0]  spi_read_data,
  input  logic        spi_timeout,

  // PHY management
  output logic        mdio_command_valid,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy_address,
  output logic [4:0]  mdio_register_address,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  input  logic        mdio_no_response,
  input  logic        mdio_timeout,
  output logic        phy_reset
);

  localparam logic [7:0] CLOCK_STATUS = 8'h00;
  localparam logic [7:0] READOUT_WINDOW = 8'h01;
  localparam logic [7:0] READOUT_STATUS = 8'h02;
  localparam logic [7:0] READOUT_CLEAR = 8'h03;
  localparam logic [7:0] I2C_CONTROL = 8'h10;
  localparam logic [7:0] I2C_COMMAND = 8'h11;
  localparam logic [7:0] I2C_STATUS = 8'h12;
  localparam logic [7:0] SPI_DIVIDER = 8'h20;
  localparam logic [7:0] SPI_COMMAND = 8'h21;
  localparam logic [7:0] SPI_STATUS = 8'h22;
  localparam logic [7:0] MDIO_COMMAND = 8'h30;
  localparam logic [7:0] MDIO_STATUS = 8'h31;
  localparam logic [7:0] PHY_RESET = 8'h32;

  // core reset into ctrl_clk
  (* async_reg = "true" *) logic [1:0] core_reset_sync = 2'b11;
  logic core_reset;

  always_ff @(posedge ctrl_clk)
    core_reset_sync <= {core_reset_sync[0], core_in_reset};

  assign core_reset = core_reset_sync[1];

  // one access per request: execute, acknowledge, then wait for req to drop
  logic taken;
  logic execute;
  logic write_strobe;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      taken <= 1'b0;
    else if (!req)
      taken <= 1'b0;
    else if (execute)
      taken <= 1'b1;
  end

  assign execute = req && !taken;
  assign write_strobe = execute && write && !(address == READOUT_CLEAR && core_reset);

  // configuration, triplicated
  logic [3:0] window;
  logic [8:0] spi_setting;
  logic       fast_mode;
  logic       phy_reset_setting;

  tmr_register #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_window (
    .clk(ctrl_clk), .rst(ctrl_rst), .write_enable(write_strobe && address == READOUT_WINDOW),
    .write_data(write_data[3:0]), .voted(window), .mismatch()
  );

  tmr_register #(.WIDTH(9), .RESET_VALUE(9'd2)) u_spi_divider (
    .clk(ctrl_clk), .rst(ctrl_rst), .write_enable(write_strobe && address == SPI_DIVIDER),
    .write_data({1'b0, write_data[7:0]}), .voted(spi_setting), .mismatch()
  );

  tmr_register #(.WIDTH(1)) u_fast_mode (
    .clk(ctrl_clk), .rst(ctrl_rst), .write_enable(write_strobe && address == I2C_CONTROL),
    .write_data(write_data[0]), .voted(fast_mode), .mismatch()
  );

  tmr_register #(.WIDTH(1)) u_phy_reset (
    .clk(ctrl_clk), .rst(ctrl_rst), .write_enable(write_strobe && address == PHY_RESET),
    .write_data(write_data[0]), .voted(phy_reset_setting), .mismatch()
  );

  assign spi_divider = spi_setting[7:0];
  assign i2c_fast_mode = fast_mode;
  assign phy_reset = phy_reset_setting;

  // command strobes
  always_ff @(posedge ctrl_clk) begin
    i2c_command_valid <= write_strobe && address == I2C_COMMAND;
    spi_command_valid <= write_strobe && address == SPI_COMMAND;
    mdio_command_valid <= write_strobe && address == MDIO_COMMAND;
    if (write_strobe && address == I2C_COMMAND) begin
      i2c_command <= write_data[2:0];
      i2c_write_data <= write_data[15:8];
    end
    if (write_strobe && address == SPI_COMMAND) begin
      spi_command <= write_data[1:0];
      spi_write_data <= write_data[15:8];
    end
    if (write_strobe && address == MDIO_COMMAND) begin
      mdio_read <= write_data[31];
      mdio_phy_address <= write_data[30:26];
      mdio_register_address <= write_data[25:21];
      mdio_write_data <= write_data[15:0];
    end
  end

  // readout settings to core_clk on mid edges
  logic skipped_clear_request;
  logic [15:0] skipped_count;
  logic [4:0] events_waiting;

  always_ff @(posedge ctrl_clk)
    skipped_clear_request <= write_strobe && address == READOUT_CLEAR && write_data[0];

  // The clear is taken on the mid edge like the window, and the core pulse is made from the
  // held sample, so the request only reaches a data pin. It comes one core cycle later than the
  // sample.
  logic skipped_clear_sample;

  always_ff @(posedge core_clk) begin
    if (core_mid_edge) begin
      core_window_before <= window[1:0];
      core_window_after <= window[3:2];
      skipped_clear_sample <= skipped_clear_request;
    end
    if (core_in_reset)
      skipped_clear_sample <= 1'b0;
    core_skipped_clear <= skipped_clear_sample && !core_mid_edge;
  end

  // The readout status changes on any core edge, so it is held over each ctrl edge from the
  // mid edge before.
  logic [15:0] skipped_count_held;
  logic [4:0] events_waiting_held;

  always_ff @(posedge core_clk)
    if (core_mid_edge) begin
      skipped_count_held <= core_skipped_count;
      events_waiting_held <= core_events_waiting;
    end

  always_ff @(posedge ctrl_clk) begin
    skipped_count <= skipped_count_held;
    events_waiting <= events_waiting_held;
  end

  // read back
  always_ff @(posedge ctrl_clk) begin
    ack <= execute;
    error <= execute && core_reset && (address == READOUT_STATUS || address == READOUT_CLEAR);
    read_data <= '0;
    case (address)
      CLOCK_STATUS: read_data <= {16'd0, clock_status};
      READOUT_WINDOW: read_data <= {28'd0, window};
      READOUT_STATUS: read_data <= {11'd0, events_waiting, skipped_count};
      I2C_CONTROL: read_data <= {31'd0, fast_mode};
      I2C_STATUS: read_data <= {20'd0, i2c_timeout, i2c_ack_received, i2c_bus_held, i2c_busy, i2c_read_data};
      SPI_DIVIDER: read_data <= {24'd0, spi_divider};
      SPI_STATUS: read_data <= {21'd0, spi_timeout, spi_selected, spi_busy, spi_read_data};
      MDIO_STATUS: read_data <= {13'd0, mdio_timeout, mdio_no_response, mdio_busy, mdio_read_data};
      PHY_RESET: read_data <= {31'd0, phy_reset_setting};
      default: read_data <= '0;
    endcase
  end

endmodule
