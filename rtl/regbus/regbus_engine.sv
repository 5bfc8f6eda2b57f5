// Request engine on eth_tx_clk. It takes one record at a time from the
// request FIFO, answers ARP, and for a register request looks up the
// client's saved reply: a repeat is answered from it, a stale request gets a
// stale reply, and anything else is executed one operation at a time through
// the command and response FIFOs while its reply is built in the client's
// slot. Idle cycles sweep the reply RAM and write back corrected words.
module regbus_engine
  import ztrig_pkg::*;
  import regbus_pkg::*;
#(
  parameter int ADDRESS_BITS = 10,
  parameter int SLOTS = 4
) (
  input  logic                  eth_tx_clk,
  input  logic                  eth_tx_rst,

  // request FIFO
  input  logic                  frame_peer_alive,
  input  logic                  frame_available,
  input  logic [ADDRESS_BITS:0] frame_head,
  output logic [ADDRESS_BITS-1:0] frame_address,
  input  logic [7:0]            frame_byte,
  input  logic                  frame_corrected,
  input  logic                  frame_uncorrectable,
  output logic                  frame_release,
  output logic [ADDRESS_BITS:0] frame_release_pointer,
  output logic                  frame_flush,

  // register master
  output logic                  command_valid,
  output logic [48:0]           command_data,
  input  logic                  command_ready,
  input  logic                  command_peer_alive,
  input  logic                  response_valid,
  input  logic [33:0]           response_data,
  output logic                  response_ready,
  input  logic                  response_peer_alive,

  // transmit
  output logic                  send,
  output logic                  send_arp,
  output logic [47:0]           send_mac,
  output logic [31:0]           send_ip,
  output logic [15:0]           send_port,
  output logic [31:0]           send_session,
  output logic [31:0]           send_sequence,
  output logic [6:0]            send_count,
  output logic [7:0]            send_status,
  output logic [1:0]            send_slot,
  input  logic                  send_done,
  input  logic [10:0]           reply_address,
  output logic [7:0]            reply_byte,

  // ECC events, ram 0 is the request FIFO and ram 1 the reply RAM
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable,
  output logic                  ecc_ram,
  output logic [10:0]           ecc_address
);

  typedef enum logic [4:0] {
    E_IDLE,
    E_KIND,
    E_MAC,
    E_IP,
    E_PORT,
    E_KEY,
    E_COUNT,
    E_LOOKUP,
    E_MATCH,
    E_DECIDE,
    E_OP_FETCH,
    E_OP,
    E_ISSUE,
    E_WAIT,
    E_STORE,
    E_FINISH,
    E_SEND,
    E_SEND_WAIT,
    E_RELEASE,
    E_DRAIN,
    E_ABANDON
  } engine_state_t;

  engine_state_t state;

  // register master out of reset, one cycle late like every level from it
  logic ctrl_alive;

  always_ff @(posedge eth_tx_clk)
    ctrl_alive <= command_peer_alive && response_peer_alive;

  // record fetch, four cycles from address to corrected byte
  logic [ADDRESS_BITS:0] fetch_pointer;
  logic [3:0]            issue_left;
  logic [3:0]            take_left;
  logic [3:0]            fetch_pending;
  logic [63:0]           field;
  logic                  record_broken;
  logic                  take;
  logic                  fetched;
  logic [ADDRESS_BITS:0] fetch_issued [4];

  assign frame_address = fetch_pointer[ADDRESS_BITS-1:0];
  assign take = fetch_pending[3];

  // request fields
  logic [7:0]            kind;
  logic [47:0]           client_mac;
  logic [31:0]           client_ip;
  logic [15:0]           client_port;
  logic [31:0]           session;
  logic [31:0]           sequence_number;
  logic [6:0]            op_count;
  logic [6:0]            op_index;
  logic [ADDRESS_BITS:0] record_end;
  logic                  op_write;
  logic [15:0]           op_address;
  logic [31:0]           op_data;
  logic [1:0]            op_status;
  logic [31:0]           op_result;
  logic [2:0]            store_byte;
  logic                  outstanding;
  logic [7:0]            reply_status;
  logic [6:0]            reply_count;

  // saved replies, in flip-flops because the image uses no distributed RAM
  logic [SLOTS-1:0]                          slot_valid;
  (* ram_style = "logic" *) logic [31:0]     slot_ip [SLOTS];
  (* ram_style = "logic" *) logic [15:0]     slot_port [SLOTS];
  (* ram_style = "logic" *) logic [31:0]     slot_session [SLOTS];
  (* ram_style = "logic" *) logic [31:0]     slot_sequence [SLOTS];
  (* ram_style = "logic" *) logic [6:0]      slot_count [SLOTS];
  (* ram_style = "logic" *) logic [1:0]      slot_age [SLOTS];
  logic [1:0]             slot;

  // Lookup over three cycles: compare every slot, pick the client's slot
  // and its sequence distance, then decide.
  logic [SLOTS-1:0] client_match;
  logic [SLOTS-1:0] session_match;
  logic             hit;
  logic [1:0]       hit_slot;
  logic [1:0]       free_slot;
  logic             same_session;
  logic [31:0]      distance;
  logic             repeat_request;
  logic             stale_request;

  always_ff @(posedge eth_tx_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      client_match[k] <= slot_valid[k] && slot_ip[k] == client_ip && slot_port[k] == client_port;
      session_match[k] <= slot_session[k] == session;
    end

    hit <= client_match != '0;
    hit_slot <= '0;
    for (int k = 0; k < SLOTS; k++)
      if (client_match[k])
        hit_slot <= 2'(k);
    free_slot <= '0;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (slot_age[k] == 2'(SLOTS - 1))
        free_slot <= 2'(k);
    for (int k = SLOTS - 1; k >= 0; k--)
      if (!slot_valid[k])
        free_slot <= 2'(k);
  end

  always_ff @(posedge eth_tx_clk) begin
    same_session <= session_match[hit_slot];
    distance <= slot_sequence[hit_slot] - sequence_number;
  end

  assign repeat_request = hit && same_session && distance == 32'd0;
  assign stale_request = hit && same_session && distance != 32'd0 && !distance[31];

  // reply RAM, one byte per SECDED word, {slot, operation, byte}, read in
  // four cycles like the request FIFO
  logic [17:0]    reply_storage [2048];

  // An EBR starts at zero, which is a valid codeword, and so does the model of it.
  initial
    for (int word = 0; word < 2048; word++)
      reply_storage[word] = '0;

  logic           store_write;
  logic [10:0]    store_address;
  logic [7:0]     store_value;
  logic           sweep_write;
  logic [10:0]    sweep_address;
  logic [11:0]    sweep_value;
  logic           ram_write;
  logic [10:0]    ram_write_address;
  logic [17:0]    ram_write_word;
  logic [10:0]    ram_read_address;
  logic [17:0]    ram_raw;
  logic [11:0]    ram_data;
  logic           ram_corrected;
  logic           ram_uncorrectable;

  always_comb begin
    ram_write = store_write || sweep_write;
    ram_write_address = store_write ? store_address : sweep_address;
    ram_write_word = store_write ? secded_encode({4'd0, store_value})
                                 : secded_encode(sweep_value);
    ram_read_address = state == E_SEND_WAIT ? reply_address : sweep_address;
  end

  always_ff @(posedge eth_tx_clk) begin
    if (ram_write)
      reply_storage[ram_write_address] <= ram_write_word;
    ram_raw <= reply_storage[ram_read_address];
  end

  regbus_ecc_read u_reply_check (
    .clk(eth_tx_clk),
    .word(ram_raw),
    .data(ram_data),
    .corrected(ram_corrected),
    .uncorrectable(ram_uncorrectable)
  );

  assign reply_byte = ram_data[7:0];

  // store of one operation's reply entry
  always_comb begin
    store_write = state == E_STORE;
    store_address = {slot, op_index[5:0], store_byte};
    case (store_byte)
      3'd0: store_value = op_write ? 8'd2 : 8'd1;
      3'd1: store_value = {6'd0, op_status};
      3'd2: store_value = op_address[15:8];
      3'd3: store_value = op_address[7:0];
      3'd4: store_value = op_result[31:24];
      3'd5: store_value = op_result[23:16];
      3'd6: store_value = op_result[15:8];
      default: store_value = op_result[7:0];
    endcase
  end

  // command to the register master
  assign command_valid = state == E_ISSUE && ctrl_alive;
  assign command_data = {op_write, op_address, op_data};
  assign response_ready = state == E_WAIT || state == E_DRAIN;

  // main sequence
  // The request FIFO drops everything when its writer resets, so the rest of
  // the record is gone, and so are the bytes still on their way.
  task automatic drop_fetch();
    issue_left <= '0;
    take_left <= '0;
    fetch_pending <= '0;
    state <= E_IDLE;
  endtask

  // The fetch runs beside the sequence, which waits in the state that will
  // use the bytes. Every next state is a constant, so synthesis can recode
  // the state machine.
  task automatic start_fetch(input logic [3:0] count, input engine_state_t next);
    issue_left <= count;
    take_left <= count;
    state <= next;
  endtask

  assign frame_release = state == E_RELEASE;
  assign frame_flush = state == E_ABANDON;

  always_ff @(posedge eth_tx_clk) begin
    send <= 1'b0;

    if (eth_tx_rst) begin
      state <= E_IDLE;
      fetch_pending <= '0;
      issue_left <= '0;
      take_left <= '0;
      record_broken <= 1'b0;
      outstanding <= 1'b0;
      slot_valid <= '0;
      for (int k = 0; k < SLOTS; k++)
        slot_age[k] <= 2'(k);
    end else begin

      // fetch pipeline
      fetch_pending <= {fetch_pending[2:0], issue_left != 4'd0};
      fetch_issued[0] <= fetch_pointer;
      for (int k = 1; k < 4; k++)
        fetch_issued[k] <= fetch_issued[k - 1];
      fetched <= take && take_left == 4'd1;
      if (issue_left != 4'd0) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        issue_left <= issue_left - 4'd1;
      end
      if (take) begin
        field <= {field[55:0], frame_byte};
        take_left <= take_left - 4'd1;
        if (frame_uncorrectable)
          record_broken <= 1'b1;
      end

      case (state)
        E_IDLE:
          if (frame_available) begin
            fetch_pointer <= frame_head;
            record_broken <= 1'b0;
            start_fetch(4'd1, E_KIND);
          end

        E_KIND:
          if (fetched) begin
            kind <= field[7:0];
            if (field[7:0] == KIND_ARP || field[7:0] == KIND_REQUEST
                || field[7:0] == KIND_MALFORMED)
              start_fetch(4'd6, E_MAC);
            else
              state <= E_ABANDON;
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_MAC:
          if (fetched) begin
            client_mac <= field[47:0];
            start_fetch(4'd4, E_IP);
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_IP:
          if (fetched) begin
            client_ip <= field[31:0];
            if (kind == KIND_ARP) begin
              record_end <= fetch_pointer;
              reply_status <= PACKET_EXECUTED;
              reply_count <= '0;
              if (record_broken)
                state <= E_ABANDON;
              else
                state <= E_SEND;
            end else begin
              start_fetch(4'd2, E_PORT);
            end
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_PORT:
          if (fetched) begin
            client_port <= field[15:0];
            start_fetch(4'd8, E_KEY);
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_KEY:
          if (fetched) begin
            session <= field[63:32];
            sequence_number <= field[31:0];
            if (kind == KIND_MALFORMED) begin
              record_end <= fetch_pointer;
              reply_status <= PACKET_MALFORMED;
              reply_count <= '0;
              if (record_broken)
                state <= E_ABANDON;
              else
                state <= E_SEND;
            end else begin
              start_fetch(4'd1, E_COUNT);
            end
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_COUNT:
          if (fetched) begin
            op_count <= field[6:0];
            record_end <= fetch_pointer + (ADDRESS_BITS + 1)'({field[6:0], 3'd0} - {3'd0, field[6:0]});
            if (record_broken)
              state <= E_ABANDON;
            else
              state <= E_LOOKUP;
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_LOOKUP:
          state <= E_MATCH;

        E_MATCH:
          state <= E_DECIDE;

        E_DECIDE:
          if (repeat_request || stale_request) begin
            slot <= hit_slot;
            reply_status <= repeat_request ? PACKET_EXECUTED : PACKET_STALE;
            reply_count <= repeat_request ? slot_count[hit_slot] : 7'd0;
            state <= E_SEND;
          end else begin
            slot <= hit ? hit_slot : free_slot;
            slot_valid[hit ? hit_slot : free_slot] <= 1'b0;
            op_index <= '0;
            start_fetch(4'd7, E_OP);
          end

        E_OP_FETCH:
          start_fetch(4'd7, E_OP);

        E_OP:
          if (fetched) begin
            op_write <= field[55:48] == 8'd2;
            op_address <= field[47:32];
            op_data <= field[31:0];
            op_result <= field[55:48] == 8'd2 ? field[31:0] : 32'd0;
            store_byte <= '0;
            if (record_broken) begin
              state <= E_ABANDON;
            end else if (!ctrl_alive) begin
              op_status <= OP_IN_RESET;
              state <= E_STORE;
            end else begin
              state <= E_ISSUE;
            end
          end else if (!frame_peer_alive) begin
            drop_fetch();
          end

        E_ISSUE:
          if (!ctrl_alive) begin
            op_status <= OP_IN_RESET;
            state <= E_STORE;
          end else if (command_ready) begin
            outstanding <= 1'b1;
            state <= E_WAIT;
          end

        E_WAIT:
          if (response_valid) begin
            outstanding <= 1'b0;
            op_status <= response_data[33:32];
            if (!op_write)
              op_result <= response_data[31:0];
            state <= E_STORE;
          end else if (!ctrl_alive) begin
            outstanding <= 1'b0;
            op_status <= OP_ABORTED;
            state <= E_STORE;
          end

        E_STORE: begin
          store_byte <= store_byte + 3'd1;
          if (store_byte == 3'd7) begin
            op_index <= op_index + 7'd1;
            if (op_index + 7'd1 == op_count)
              state <= E_FINISH;
            else
              state <= E_OP_FETCH;
          end
        end

        E_FINISH: begin
          slot_valid[slot] <= 1'b1;
          slot_ip[slot] <= client_ip;
          slot_port[slot] <= client_port;
          slot_session[slot] <= session;
          slot_sequence[slot] <= sequence_number;
          slot_count[slot] <= op_count;
          for (int k = 0; k < SLOTS; k++)
            if (slot_age[k] < slot_age[slot])
              slot_age[k] <= slot_age[k] + 2'd1;
          slot_age[slot] <= '0;
          reply_status <= PACKET_EXECUTED;
          reply_count <= op_count;
          state <= E_SEND;
        end

        E_SEND: begin
          send <= 1'b1;
          state <= E_SEND_WAIT;
        end

        E_SEND_WAIT:
          if (send_done)
            state <= E_RELEASE;

        E_RELEASE:
          state <= E_IDLE;

        E_DRAIN:
          if (response_valid || !ctrl_alive) begin
            outstanding <= 1'b0;
            state <= E_IDLE;
          end

        E_ABANDON:
          if (outstanding)
            state <= E_DRAIN;
          else
            state <= E_IDLE;

        default:
          state <= E_IDLE;
      endcase
    end
  end

  assign frame_release_pointer = record_end;

  // transmit descriptor
  always_comb begin
    send_arp = kind == KIND_ARP;
    send_mac = client_mac;
    send_ip = client_ip;
    send_port = client_port;
    send_session = session;
    send_sequence = sequence_number;
    send_slot = slot;
    send_count = reply_count;
    send_status = reply_status;
  end

  // Reply RAM sweep in idle cycles, one word every 256 cycles so that an
  // uncorrectable word is counted about 240 times a second rather than once
  // a pass of 64 us. A write-back is dropped when the engine left idle after
  // the read, because the word may have been stored since.
  // events of the request FIFO reads, a cycle late
  logic        fetch_corrected;
  logic        fetch_uncorrectable;
  logic [10:0] fetch_address;

  always_ff @(posedge eth_tx_clk) begin
    fetch_corrected <= take && frame_corrected;
    fetch_uncorrectable <= take && frame_uncorrectable;
    fetch_address <= 11'(fetch_issued[3]);
  end

  logic [2:0]  sweep_stage;
  logic        sweep_quiet;
  logic [7:0]  sweep_prescale;

  // One cycle late is safe, because a store comes many cycles after idle.
  always_ff @(posedge eth_tx_clk)
    sweep_quiet <= state == E_IDLE && !frame_available;

  always_ff @(posedge eth_tx_clk) begin
    sweep_write <= 1'b0;
    ecc_corrected <= 1'b0;
    ecc_uncorrectable <= 1'b0;
    if (eth_tx_rst) begin
      sweep_stage <= '0;
      sweep_address <= '0;
      sweep_prescale <= '0;
    end else begin
      sweep_prescale <= sweep_prescale + 8'd1;
      case (sweep_stage)
        3'd0:
          if (sweep_quiet && sweep_prescale == 8'd0)
            sweep_stage <= 3'd1;
        3'd1, 3'd2, 3'd3:
          sweep_stage <= sweep_quiet ? sweep_stage + 3'd1 : 3'd0;
        3'd4: begin
          sweep_stage <= 3'd5;
          if (!sweep_quiet) begin
            sweep_stage <= '0;
          end else if (ram_corrected) begin
            sweep_write <= 1'b1;
            sweep_value <= ram_data;
            ecc_corrected <= 1'b1;
            ecc_ram <= 1'b1;
            ecc_address <= sweep_address;
          end else if (ram_uncorrectable) begin
            ecc_uncorrectable <= 1'b1;
            ecc_ram <= 1'b1;
            ecc_address <= sweep_address;
          end
        end
        default: begin
          sweep_stage <= '0;
          sweep_address <= sweep_address + 11'd1;
        end
      endcase

      if (fetch_corrected || fetch_uncorrectable) begin
        ecc_corrected <= fetch_corrected;
        ecc_uncorrectable <= fetch_uncorrectable;
        ecc_ram <= 1'b0;
        ecc_address <= fetch_address;
      end
    end
  end

endmodule
