// Monitor I2C master against the slave model
`timescale 1ns / 1ps
module tb_i2c;
  import periph_pkg::*;

  `include "tb_harness.svh"

  localparam longint WATCHDOG_CYCLES = 64'd1 << 21;

  logic slave_scl_low;
  logic slave_sda_low;

  assign i2c_scl = slave_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda = slave_sda_low ? 1'b0 : 1'bz;

  i2c_slave_model #(
    .ADDRESS(7'h48)
  ) slave (
    .scl(i2c_scl),
    .sda(i2c_sda),
    .scl_low(slave_scl_low),
    .sda_low(slave_sda_low)
  );

  localparam logic [7:0] WRITE_ADDRESS = 8'h90;
  localparam logic [7:0] READ_ADDRESS = 8'h91;

  longint accepted_cycle;

  task automatic wait_idle();
    while (i2c_busy) @(posedge ctrl_clk);
    #1;
  endtask

  task automatic command(logic [2:0] code, logic [7:0] data = '0);
    wait_idle();
    i2c_command_valid = 1'b1;
    i2c_command = code;
    i2c_write_data = data;
    @(posedge ctrl_clk);
    accepted_cycle = cycle;
    #1 i2c_command_valid = 1'b0;
    wait_idle();
  endtask

  task automatic write_byte(logic [7:0] data, bit expect_ack);
    command(I2C_WRITE, data);
    check(i2c_ack_received == expect_ack, $sformatf("ack after %02x is %0d", data, i2c_ack_received));
  endtask

  task automatic read_byte(bit last, logic [7:0] expected);
    command(last ? I2C_READ_NACK : I2C_READ_ACK);
    check(i2c_read_data == expected, $sformatf("read %02x, expected %02x", i2c_read_data, expected));
  endtask

  task automatic register_write(logic [7:0] pointer, logic [7:0] first, logic [7:0] second);
    command(I2C_START);
    check(i2c_bus_held, "bus not held after start");
    write_byte(WRITE_ADDRESS, 1'b1);
    write_byte(pointer, 1'b1);
    write_byte(first, 1'b1);
    write_byte(second, 1'b1);
    command(I2C_STOP);
    check(!i2c_bus_held, "bus held after stop");
  endtask

  task automatic register_read(logic [7:0] pointer, logic [7:0] first, logic [7:0] second);
    command(I2C_START);
    write_byte(WRITE_ADDRESS, 1'b1);
    write_byte(pointer, 1'b1);
    command(I2C_START);
    write_byte(READ_ADDRESS, 1'b1);
    read_byte(1'b0, first);
    read_byte(1'b1, second);
    command(I2C_STOP);
  endtask

  task automatic check_released(string when);
    check(dut.u_i2c.scl_low == 1'b0 && dut.u_i2c.sda_low == 1'b0, $sformatf("bus driven %s", when));
  endtask

  longint released_cycle;

  task automatic wait_release(longint limit);
    while ((dut.u_i2c.scl_low || dut.u_i2c.sda_low) && cycle < limit)
      @(posedge ctrl_clk);
    released_cycle = cycle;
    #1;
  endtask

  // Bus clear after reset, seen at the pins: SCL pulses (low, then high) with SDA high, then
  // a stop. A pulse counts only if SDA stays high from its rising edge until SCL falls, and
  // SCL high from the reset itself is no pulse.
  bit  clear_watching = 0;
  bit  clear_stopped = 0;
  bit  clear_high = 0;
  bit  clear_sda_low = 0;
  int  clear_pulses = 0;
  int  clear_starts = 0;
  int  clear_late_pulses = 0;

  always @(posedge i2c_scl)
    if (clear_watching) begin
      if (clear_stopped)
        clear_late_pulses++;
      clear_high = 1;
      clear_sda_low = i2c_sda !== 1'b1;
    end

  always @(negedge i2c_scl)
    if (clear_watching) begin
      if (clear_high && !clear_stopped && !clear_sda_low)
        clear_pulses++;
      clear_high = 0;
    end

  always @(i2c_sda)
    if (clear_watching && i2c_scl === 1'b1) begin
      if (i2c_sda === 1'b0) begin
        clear_starts++;
        clear_sda_low = 1;
      end else if (i2c_sda === 1'b1 && !clear_stopped) begin
        if (clear_high && !clear_sda_low)
          clear_pulses++;
        clear_stopped = 1;
      end
    end

  initial begin
    // reset and bus recovery
    wait_cycles(4);
    check(i2c_busy, "not busy in reset");
    check_released("in reset");
    clear_watching = 1;
    ctrl_rst = 1'b0;
    #1 check(i2c_busy, "not busy during recovery");
    wait_idle();
    check(slave.stops == 1 && slave.starts == 0, "recovery did not end with one stop");

    // nine clocks with SDA released and nothing but the stop after them
    wait_cycles(400);
    clear_watching = 0;
    $display("bus clear after reset: %0d SCL pulses with SDA released, stop %0s", clear_pulses,
             clear_stopped ? "seen" : "missing");
    check(clear_pulses == 9, $sformatf("bus clear gave %0d SCL pulses with SDA released before the stop, expected 9",
                                       clear_pulses));
    check(clear_stopped, "no stop after the bus clear");
    check(clear_starts == 0 && clear_late_pulses == 0,
          $sformatf("bus clear: %0d starts, %0d SCL pulses after the stop", clear_starts, clear_late_pulses));

    // standard mode
    register_write(8'h10, 8'ha5, 8'h3c);
    check(slave.memory[8'h10] == 8'ha5 && slave.memory[8'h11] == 8'h3c, "slave memory after write");
    register_read(8'h10, 8'ha5, 8'h3c);
    check(slave.min_period >= 10000.0, $sformatf("standard SCL period %0.1f ns", slave.min_period));
    $display("standard mode: SCL low %0.1f ns, high %0.1f ns, period %0.1f ns",
             slave.min_low, slave.min_high, slave.min_period);

    // absent device
    command(I2C_START);
    write_byte(8'hA0, 1'b0);
    command(I2C_STOP);

    // fast mode
    i2c_fast_mode = 1'b1;
    slave.fast = 1'b1;
    slave.min_low = 1.0e9;
    slave.min_high = 1.0e9;
    slave.min_period = 1.0e9;
    register_write(8'h20, 8'h5a, 8'hc3);
    register_read(8'h20, 8'h5a, 8'hc3);
    check(slave.min_period >= 2500.0, $sformatf("fast SCL period %0.1f ns", slave.min_period));
    $display("fast mode: SCL low %0.1f ns, high %0.1f ns, period %0.1f ns",
             slave.min_low, slave.min_high, slave.min_period);

    // clock stretching
    slave.stretch_ns = 20000.0;
    register_read(8'h20, 8'h5a, 8'hc3);
    slave.stretch_ns = 0.0;

    // watchdog on a held bus
    command(I2C_START);
    check(i2c_bus_held, "bus not held");
    slave.checking = 1'b0;
    wait_release(accepted_cycle + WATCHDOG_CYCLES + 100);
    check(released_cycle - accepted_cycle <= WATCHDOG_CYCLES + 4,
          $sformatf("held bus released after %0d cycles", released_cycle - accepted_cycle));
    check(released_cycle - accepted_cycle >= WATCHDOG_CYCLES,
          $sformatf("held bus released early, after %0d cycles", released_cycle - accepted_cycle));
    check(i2c_timeout && !i2c_bus_held, "no timeout after watchdog");
    wait_cycles(400);
    slave.checking = 1'b1;
    register_read(8'h10, 8'ha5, 8'h3c);
    check(!i2c_timeout, "timeout not cleared by a command");

    // upset in an idle master
    @(posedge ctrl_clk);
    slave.checking = 1'b0;
    #1 dut.u_i2c.mode = dut.u_i2c.MODE_HELD;
    accepted_cycle = cycle;
    wait_release(accepted_cycle + WATCHDOG_CYCLES + 100);
    check(released_cycle - accepted_cycle <= WATCHDOG_CYCLES + 4,
          $sformatf("upset bus released after %0d cycles", released_cycle - accepted_cycle));
    wait_cycles(400);
    slave.checking = 1'b1;

    // reset in the middle of a read, command in the first cycle after it
    slave.fast = 1'b1;
    command(I2C_START);
    write_byte(READ_ADDRESS, 1'b1);
    i2c_command_valid = 1'b1;
    i2c_command = I2C_READ_ACK;
    @(posedge ctrl_clk);
    #1 i2c_command_valid = 1'b0;
    while (!slave_sda_low) @(posedge ctrl_clk);
    slave.checking = 1'b0;
    reset_pulse(3);
    check_released("after reset");
    i2c_command_valid = 1'b1;
    i2c_command = I2C_START;
    @(posedge ctrl_clk);
    #1 i2c_command_valid = 1'b0;
    check(i2c_busy && !i2c_bus_held && dut.u_i2c.recovering, "command accepted during recovery");
    wait_idle();
    check(!slave_sda_low, "slave still holds SDA after recovery");
    slave.checking = 1'b1;
    wait_cycles(200);
    register_read(8'h20, 8'h5a, 8'hc3);

    check(slave.errors == 0, $sformatf("%0d bus timing errors", slave.errors));
    finish("tb_i2c");
  end

  initial begin
    #200ms;
    $display("FAIL tb_i2c: time-out");
    $fatal(1, "time-out");
  end

endmodule
