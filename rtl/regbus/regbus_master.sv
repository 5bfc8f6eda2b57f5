// Register master on ctrl_clk, one access at a time. Its state is triplicated. A command
// whose parity fails, or whose tag is not newer than the last one taken, is answered as
// refused and never reaches the register file.
module regbus_master
  import regbus_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        command_valid,
  input  logic [53:0] command_data,
  output logic        command_ready,
  output logic        response_valid,
  output logic [39:0] response_data,
  input  logic        response_ready,

  output logic        req,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        error
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_CHECK,
    M_DECIDE,
    M_ACCESS,
    M_REPLY,
    M_GAP
  } master_state_t;

  // one-hot, so that the FIFO handshakes take a single voted bit
  localparam int STATES = int'(M_GAP) + 1;

  typedef logic [STATES-1:0] state_bits_t;

  function automatic state_bits_t to(master_state_t state);
    return state_bits_t'(1) << state;
  endfunction

  typedef struct packed {
    state_bits_t   state;
    logic          req;
    logic          synced;
    logic [3:0]    last_tag;
    logic          command_ok;
    logic [7:0]    wait_cycles;
    logic [2:0]    status;
    logic          result_parity;
  } master_t;

  master_t now;
  master_t next;

  // The head of the command FIFO is copied in every idle cycle, so that the handshake stays out
  // of the data path. It is used only once it has been taken. During an access each copy takes
  // the vote back, so an upset copy heals in the next cycle.
  logic [3:0]  tag;
  logic        parity;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_write_data;

  tmr_load_register #(.WIDTH(54)) u_command (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(now.state[M_IDLE] ? command_data
                : {tag, parity, command_write, command_address, command_write_data}),
    .voted({tag, parity, command_write, command_address, command_write_data})
  );

  // The result is single, and its parity is taken into the triplicated state as it is loaded,
  // so an upset in it afterwards fails the response parity and the operation comes back
  // aborted.
  logic [31:0] result;
  logic [31:0] result_next;
  logic        result_load;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      result <= '0;
    else if (result_load)
      result <= result_next;

  localparam logic [$bits(master_t)-1:0] MASTER_START = {to(M_IDLE), {($bits(master_t) - STATES){1'b0}}};

  tmr_load_register #(
    .WIDTH($bits(master_t)),
    .RESET_VALUE(MASTER_START)
  ) u_state (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(next),
    .voted(now)
  );

  // Tags more than eight ahead are refused too, so that the last four commands, which the
  // FIFO still holds, never pass. After a reset any tag is taken once.
  logic [3:0] tag_step;
  logic       command_ok;

  assign tag_step = tag - now.last_tag;
  assign command_ok = !(^{parity, tag, command_write, command_address, command_write_data})
                      && (!now.synced || (tag_step != 4'd0 && tag_step <= 4'd8));

  assign command_ready = now.state[M_IDLE] && response_ready;
  assign response_valid = now.state[M_REPLY];
  assign response_data = {tag, ^{tag, now.status, now.result_parity}, now.status, result};
  assign req = now.req;
  assign write = command_write;
  assign address = command_address;
  assign write_data = command_write_data;

  always_comb begin
    next = now;
    next.command_ok = command_ok;
    result_load = 1'b0;
    result_next = '0;
    unique case (1'b1)
      now.state[M_IDLE]:
        if (command_valid && response_ready)
          next.state = to(M_CHECK);

      // the check of the command is registered before it is used
      now.state[M_CHECK]: begin
        next.wait_cycles = '0;
        next.state = to(M_DECIDE);
      end

      now.state[M_DECIDE]:
        if (now.command_ok) begin
          next.synced = 1'b1;
          next.last_tag = tag;
          next.req = 1'b1;
          next.state = to(M_ACCESS);
        end else begin
          next.status = OP_REFUSED;
          result_load = 1'b1;
          next.state = to(M_REPLY);
        end

      now.state[M_ACCESS]:
        if (ack) begin
          next.req = 1'b0;
          next.status = error ? OP_IN_RESET : OP_OK;
          result_load = 1'b1;
          result_next = command_write ? 32'd0 : read_data;
          next.state = to(M_REPLY);
        end else if (now.wait_cycles == 8'hFF) begin
          next.req = 1'b0;
          next.status = OP_TIMEOUT;
          result_load = 1'b1;
          next.state = to(M_REPLY);
        end else begin
          next.wait_cycles = now.wait_cycles + 8'd1;
        end

      now.state[M_REPLY]:
        next.state = to(M_GAP);

      now.state[M_GAP]:
        next.state = to(M_IDLE);

      // no state before the first reset
      default: ;
    endcase
    if (result_load)
      next.result_parity = ^result_next;
  end

endmodule
