// I2C master for the board monitors, one command at a time. Start, stop and
// each of the nine bit cells of a byte run the same four steps (SCL low, SCL
// low with new SDA, SCL released, SCL high) and differ only in SDA levels and
// step lengths. Between commands the master holds SCL low, and a watchdog
// releases the bus if the host leaves it held. After reset it clocks nine
// cells with SDA released and a stop, to free a slave cut off in a read.
module periph_i2c_master
  import periph_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       fast_mode,

  input  logic       command_valid,
  input  logic [2:0] command,
  input  logic [7:0] write_data,
  output logic       busy,
  output logic       bus_held,
  output logic [7:0] read_data,
  output logic       ack_received,
  output logic       timeout,

  input  logic       scl_in,
  input  logic       sda_in,
  output logic       scl_low,
  output logic       sda_low
);

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_HELD = 2'd1,
    MODE_RUN  = 2'd2
  } mode_t;

  typedef enum logic [1:0] {
    SEQUENCE_START = 2'd0,
    SEQUENCE_STOP  = 2'd1,
    SEQUENCE_BYTE  = 2'd2
  } sequence_t;

  mode_t     mode;
  sequence_t sequence_kind;
  logic [1:0] step;
  logic [3:0] bit_index;
  logic [8:0] count;
  logic [8:0] transmit;
  logic [8:0] receive;
  logic [2:0] scl_sync;
  logic [2:0] sda_sync;
  logic       recovering;
  logic       expired;

  // input synchronizers
  always_ff @(posedge clk) begin
    scl_sync <= {scl_sync[1:0], scl_in};
    sda_sync <= {sda_sync[1:0], sda_in};
  end

  // step lengths
  logic [8:0] quarter;
  logic [8:0] half;
  assign quarter = fast_mode ? 9'(I2C_QUARTER_FAST - 1) : 9'(I2C_QUARTER_STANDARD - 1);
  assign half = fast_mode ? 9'(2 * I2C_QUARTER_FAST - 1) : 9'(2 * I2C_QUARTER_STANDARD - 1);

  // command acceptance
  logic accept;
  logic byte_command;
  assign accept = command_valid && !rst && mode != MODE_RUN;
  assign byte_command = command == I2C_WRITE || command == I2C_READ_ACK || command == I2C_READ_NACK;

  // SDA released (1) or pulled low (0) in steps 1 and 2, and in step 3
  logic level_early;
  logic level_late;
  always_comb begin
    case (sequence_kind)
      SEQUENCE_START: begin
        level_early = 1'b1;
        level_late = 1'b0;
      end
      SEQUENCE_STOP: begin
        level_early = 1'b0;
        level_late = 1'b1;
      end
      default: begin
        level_early = transmit[8];
        level_late = transmit[8];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      // The recovery starts in the SCL high half of a cell before bit 0, whose end pulls SCL
      // low as every cell end does, so the first recovery cell has its SCL pulse and the bus
      // has a whole high time before it.
      mode <= MODE_RUN;
      sequence_kind <= SEQUENCE_BYTE;
      recovering <= 1'b1;
      step <= 2'd2;
      bit_index <= 4'd15;
      count <= quarter;
      transmit <= '1;
      scl_low <= 1'b0;
      sda_low <= 1'b0;
    end else if (expired) begin
      mode <= MODE_IDLE;
      recovering <= 1'b0;
      scl_low <= 1'b0;
      sda_low <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          scl_low <= 1'b0;
          sda_low <= 1'b0;
          if (accept && command == I2C_START) begin
            mode <= MODE_RUN;
            sequence_kind <= SEQUENCE_START;
            step <= 2'd2;
            count <= half;
          end
        end

        MODE_HELD: begin
          scl_low <= 1'b1;
          if (accept && command == I2C_START) begin
            mode <= MODE_RUN;
            sequence_kind <= SEQUENCE_START;
            step <= 2'd0;
            count <= quarter;
          end else if (accept && command == I2C_STOP) begin
            mode <= MODE_RUN;
            sequence_kind <= SEQUENCE_STOP;
            step <= 2'd0;
            count <= quarter;
          end else if (accept && byte_command) begin
            mode <= MODE_RUN;
            sequence_kind <= SEQUENCE_BYTE;
            step <= 2'd0;
            bit_index <= 4'd0;
            count <= quarter;
            transmit <= command == I2C_WRITE ? {write_data, 1'b1} : {8'hff, command == I2C_READ_NACK};
          end
        end

        MODE_RUN: begin
          // Step 2 counts only once SCL is seen high, which lets a slave stretch the clock.
          if (step == 2'd2 && !scl_sync[2]) begin
            count <= count;
          end else if (count != '0) begin
            count <= count - 1'b1;
          end else begin
            case (step)
              2'd0: begin
                step <= 2'd1;
                sda_low <= !level_early;
                count <= quarter;
              end
              2'd1: begin
                step <= 2'd2;
                scl_low <= 1'b0;
                count <= sequence_kind == SEQUENCE_BYTE ? quarter : half;
              end
              2'd2: begin
                step <= 2'd3;
                sda_low <= !level_late;
                receive <= {receive[7:0], sda_sync[2]};
                count <= sequence_kind == SEQUENCE_BYTE ? quarter : half;
              end
              default: begin
                step <= 2'd0;
                count <= quarter;
                if (sequence_kind == SEQUENCE_STOP) begin
                  mode <= MODE_IDLE;
                end else if (sequence_kind == SEQUENCE_BYTE && bit_index == 4'd8 && recovering) begin
                  sequence_kind <= SEQUENCE_STOP;
                  recovering <= 1'b0;
                  scl_low <= 1'b1;
                end else if (sequence_kind == SEQUENCE_BYTE && bit_index != 4'd8) begin
                  bit_index <= bit_index + 1'b1;
                  transmit <= {transmit[7:0], 1'b1};
                  scl_low <= 1'b1;
                end else begin
                  mode <= MODE_HELD;
                  scl_low <= 1'b1;
                end
              end
            endcase
          end
        end

        default: mode <= MODE_IDLE;
      endcase
    end
  end

  // results of a byte
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
      ack_received <= 1'b0;
    end else if (mode == MODE_RUN && sequence_kind == SEQUENCE_BYTE && step == 2'd3
                 && count == '0 && bit_index == 4'd8 && !recovering) begin
      read_data <= receive[8:1];
      ack_received <= !receive[0];
    end
  end

  // watchdog
  periph_watchdog #(
    .WIDTH(I2C_WATCHDOG_BITS)
  ) u_watchdog (
    .clk,
    .rst,
    .active(mode != MODE_IDLE),
    .restart(accept),
    .expired
  );

  always_ff @(posedge clk) begin
    if (rst)
      timeout <= 1'b0;
    else if (expired)
      timeout <= 1'b1;
    else if (accept)
      timeout <= 1'b0;
  end

  assign busy = rst || mode == MODE_RUN;
  assign bus_held = mode == MODE_HELD;

endmodule
