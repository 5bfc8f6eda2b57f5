// Request engine on eth_tx_clk. It takes one record at a time from the request FIFO, checks
// the header code, answers ARP, and for a register request looks up the client's saved reply:
// a repeat is answered from it, a stale request gets a stale reply, and anything else is
// executed one operation at a time, each checked against its own code just before it is sent
// to the register master. Control state is triplicated and its next value computed from the
// voted copies, while the check codes and the checksum sum are single. The saved headers live
// in a header RAM, two banks a slot, read by the lookup through a triplicated SECDED check, and
// idle cycles sweep the reply and header RAMs.
module regbus_engine
  import ztrig_pkg::*;
  import regbus_pkg::*;
#(
  parameter int ADDRESS_BITS = 10,
  parameter int SLOTS = 4,
  parameter int HOLD_TICK_BITS = 20
) (
  input  logic                  eth_tx_clk,
  input  logic                  eth_tx_rst,
  input  logic [31:0]           board_ip,

  // request FIFO
  input  logic                  frame_peer_alive,
  input  logic                  frame_available,
  input  logic [ADDRESS_BITS:0] frame_head,
  output logic [ADDRESS_BITS-1:0] frame_address,
  output logic                  frame_read,
  input  logic [11:0]           frame_word,
  input  logic                  frame_corrected,
  input  logic                  frame_uncorrectable,
  output logic                  frame_release,
  output logic [ADDRESS_BITS:0] frame_release_pointer,
  output logic                  frame_flush,
  input  logic                  sweep_corrected,
  input  logic                  sweep_uncorrectable,
  input  logic [ADDRESS_BITS-1:0] sweep_word,

  // register master
  output logic                  command_valid,
  output logic [53:0]           command_data,
  input  logic                  command_ready,
  input  logic                  command_peer_alive,
  input  logic                  response_valid,
  input  logic [39:0]           response_data,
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
  output logic [23:0]           send_checksum,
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

  typedef enum logic [5:0] {
    E_IDLE,
    E_KIND,
    E_MAC,
    E_IP,
    E_ARP_CODE,
    E_PORT,
    E_KEY,
    E_COUNT,
    E_HEADER_CODE,
    E_LOOKUP,
    E_MATCH,
    E_SELECT,
    E_DISTANCE,
    E_CLASSIFY,
    E_DECIDE,
    E_SAVE,
    E_TAKE,
    E_OP_FETCH,
    E_OP,
    E_CHECK,
    E_COMPARE,
    E_VERIFY,
    E_ISSUE,
    E_WAIT,
    E_STORE,
    E_SETTLE,
    E_CLOSE,
    E_FINISH,
    E_SUM,
    E_SEND,
    E_SEND_WAIT,
    E_RELEASE,
    E_ABANDON
  } engine_state_t;

  // The state is one-hot, so that every decode is a single voted bit.
  localparam int STATES = int'(E_ABANDON) + 1;

  typedef logic [STATES-1:0] state_bits_t;

  function automatic state_bits_t to(engine_state_t state);
    return state_bits_t'(1) << state;
  endfunction

  typedef enum logic [1:0] {
    K_ARP,
    K_REQUEST,
    K_MALFORMED
  } record_kind_t;

  localparam int WAIT_LIMIT = 4095;
  localparam logic [6:0] HOLD_FULL = 7'd127;

  // request in hand, cleared by an eth_tx_clk reset
  typedef struct packed {
    state_bits_t           state;
    logic                  ctrl_alive;
    logic [ADDRESS_BITS:0] fetch_pointer;
    logic [3:0]            issue_left;
    logic                  reading;
    logic [3:0]            take_left;
    logic [3:0]            fetch_pending;
    logic                  fetched;
    record_kind_t          kind;
    logic [6:0]            op_count;
    logic [6:0]            op_index;
    logic [ADDRESS_BITS:0] record_end;
    logic [ADDRESS_BITS-1:0] op_words;
    logic                  last_op;
    logic                  op_write;
    logic                  refused;
    logic [2:0]            op_status;
    logic [2:0]            store_byte;
    logic [7:0]            store_select;
    logic [11:0]           wait_cycles;
    logic                  waited;
    logic [2:0]            reply_status;
    logic [6:0]            reply_count;
    logic [23:0]           entries_sum;
    logic [15:0]           term_select;
    logic [15:0]           store_word;
    logic                  store_valid;
    logic                  store_header;
    logic [11:0]           store_address;
    logic [1:0]            slot;
    logic                  send;
    logic                  hit;
    logic [1:0]            hit_slot;
    logic                  free;
    logic [1:0]            free_slot;
    logic                  same_session;
    logic                  closed_session;
    logic                  hit_done;
    logic                  same_sequence;
    logic                  newer_sequence;
    logic                  is_repeat;
    logic                  is_stale;
    logic                  is_busy;
    logic [1:0]            take_slot;
    logic                  response_good;
    logic [34:0]           response_held;
    logic [6:0]            scan_issue;
    logic                  scan_reading;
    logic [3:0]            scan_pending;
    logic [6:0]            scan_position;
    logic [21:0]           header_select;
    logic [6:0]            scan_current;
    logic [7:0]            scan_expected;
    logic                  scan_taken;
    logic [6:0]            scan_word;
    logic                  scan_good;
    logic                  scan_client_first;
    logic                  scan_client;
    logic                  scan_session_first;
    logic                  scan_session;
    logic                  scan_previous_first;
    logic                  scan_previous;
    logic                  scan_sequence;
    logic                  scan_count;
    logic                  scan_sum;
    logic                  scan_header;
    logic                  scan_last;
    logic                  scan_end;
    logic                  scan_equal;
    logic [7:0]            scan_byte;
    logic                  scan_error;
    logic                  client_ok;
    logic                  session_ok;
    logic                  previous_ok;
    logic [SLOTS-1:0]      slot_bad;
  } control_t;

  // Check state, single. An upset here can only fail a check, so the record is dropped, the
  // operation refused or the reply's checksum spoiled, while the fields that are checked stay
  // voted. The byte register counts with the request FIFO's read registers, because each byte
  // is used in the cycle after its take, and the write flag is covered by the operation code.
  typedef struct packed {
    // fetched byte
    logic [7:0]  taken;
    logic [3:0]  nibble;
    logic        marked;
    logic        feed;
    logic        record_broken;

    // header code
    logic [11:0] header_check;
    logic [11:0] header_code;
    logic        header_match;

    // operation code
    logic [11:0] op_code;
    logic [11:0] check_head;
    logic [11:0] check_address;
    logic [11:0] check_data_high;
    logic [11:0] check_data_low;
    logic [11:0] check_body;
    logic        code_match;

    // command parity
    logic        command_address_parity;
    logic [1:0]  command_data_parity;
    logic        command_parity;

    // reply checksum
    logic [6:0]  udp_length_high;
    logic [23:0] reply_sum;
    logic [15:0] term_value;

    // response checks
    logic        response_seen;
    logic        response_ok;
  } single_t;

  // Saved replies, kept through eth_tx_clk resets so that a repeat is never executed twice.
  // The flags and hold times are triplicated here. Each slot's header (client, session,
  // previous session, sequence, count and entry sum) is in the reply RAM, in the bank that
  // slot_bank names, and a new header is written into the other bank before the slot is
  // taken, so that the switch is one triplicated write.
  logic [3:0]             tag;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0]       slot_previous_valid;
  logic [SLOTS-1:0]       slot_bank;
  logic [SLOTS-1:0][6:0]  slot_hold;
  logic [3:0]             tag_next;
  logic [SLOTS-1:0]       slot_valid_next;
  logic [SLOTS-1:0]       slot_done_next;
  logic [SLOTS-1:0]       slot_previous_valid_next;
  logic [SLOTS-1:0]       slot_bank_next;
  logic [SLOTS-1:0][6:0]  slot_hold_next;

  localparam int SAVED_BITS = 4 + SLOTS * (4 + 7);

  logic [SAVED_BITS-1:0] saved;
  logic [SAVED_BITS-1:0] saved_next;

  assign {tag, slot_valid, slot_done, slot_previous_valid, slot_bank, slot_hold} = saved;
  assign saved_next = {tag_next, slot_valid_next, slot_done_next, slot_previous_valid_next,
                       slot_bank_next, slot_hold_next};

  control_t now;
  control_t next;
  single_t  single;
  single_t  single_next;

  // Fields held between the loads of one request. Each copy takes the vote back while it
  // holds, so an upset copy heals in the next cycle.
  logic [31:0] client_ip;
  logic [15:0] client_port;
  logic [31:0] session;
  logic [31:0] sequence_number;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [31:0] hit_sequence;
  logic [31:0] carry;

  // plain copies of the lookup's slot fields, which Icarus cannot index inside the structure
  logic [1:0]       scan_slot;
  logic [1:0]       scan_next_slot;
  logic [SLOTS-1:0] slot_bad;
  logic [SLOTS-1:0] slot_bad_next;
  logic             scan_slot_good;

  assign scan_slot = now.scan_word[6:5];
  assign scan_next_slot = now.scan_current[6:5];
  assign slot_bad = now.slot_bad;
  assign scan_slot_good = now.scan_good;

  // full hold times, the last field
  localparam logic [SAVED_BITS-1:0] SAVED_START = {{(SAVED_BITS - 7 * SLOTS){1'b0}}, {SLOTS{HOLD_FULL}}};

  // The saved replies are cleared by the first reset after configuration only, the flag
  // starting at zero like every flip-flop of the device. It is single, and an upset in it
  // costs at most the saved replies at the next reset.
  logic powered_up;
  logic saved_rst;

  initial
    powered_up = 1'b0;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst)
      powered_up <= 1'b1;

  assign saved_rst = eth_tx_rst && !powered_up;

  localparam logic [$bits(control_t)-1:0] CONTROL_START = {to(E_IDLE), {($bits(control_t) - STATES){1'b0}}};

  tmr_load_register #(
    .WIDTH($bits(control_t)),
    .RESET_VALUE(CONTROL_START)
  ) u_control (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(next),
    .voted(now)
  );

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst)
      single <= '0;
    else
      single <= single_next;

  tmr_load_register #(
    .WIDTH(SAVED_BITS),
    .RESET_VALUE(SAVED_START)
  ) u_saved (
    .clk(eth_tx_clk),
    .rst(saved_rst),
    .write_data(saved_next),
    .voted(saved)
  );

  // hold time of the saved replies, one tick every 2^HOLD_TICK_BITS cycles
  logic [HOLD_TICK_BITS-1:0] hold_prescale;
  logic                      hold_tick;

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_rst) begin
      hold_prescale <= '0;
      hold_tick <= 1'b0;
    end else begin
      hold_prescale <= hold_prescale + 1'b1;
      hold_tick <= hold_prescale == '1;
    end

  // Reply and header RAMs, one byte per SECDED word, each read in four cycles like the request
  // FIFO. The entries are at {slot, operation, byte} and the headers at {slot, bank, offset}.
  // The sweep and the stores address both RAMs as one space of 2,304 words, with the headers
  // above 2047.
  localparam logic [11:0] LAST_WORD = 12'(2048 + 256 - 1);

  logic [17:0]    reply_storage [2048];
  logic [17:0]    header_storage [256];

  // An EBR starts at zero, which is a valid codeword, and so does the model of it.
  initial begin
    for (int word = 0; word < 2048; word++)
      reply_storage[word] = '0;
    for (int word = 0; word < 256; word++)
      header_storage[word] = '0;
  end

  logic           store_write;
  logic [63:0]    store_entry;
  logic [15:0]    store_pair;
  logic [7:0]     store_lanes;
  logic           sweep_write;
  logic [11:0]    sweep_address;
  logic [11:0]    sweep_value;
  logic           take;
  logic           write_header;
  logic [11:0]    write_address;
  logic [17:0]    write_word;
  logic [10:0]    reply_read_address;
  logic [7:0]     header_read_address;
  logic [17:0]    reply_raw;
  logic [17:0]    header_raw;
  logic [11:0]    reply_data;
  logic           reply_corrected;
  logic           reply_uncorrectable;
  logic [11:0]    header_data;
  logic           header_corrected;
  logic           header_uncorrectable;
  logic [11:0]    ram_data;
  logic           ram_corrected;
  logic           ram_uncorrectable;

  always_comb begin
    write_address = store_write ? now.store_address : sweep_address;
    write_header = write_address[11];
    write_word = store_write ? secded_encode({4'd0, now.store_word[15:8] | now.store_word[7:0]})
                             : secded_encode(sweep_value);
    reply_read_address = now.state[E_SEND_WAIT] ? reply_address : sweep_address[10:0];
    header_read_address = now.scan_reading ? {now.scan_issue[6:5], slot_bank[now.scan_issue[6:5]],
                                              now.scan_issue[4:0]}
                                           : sweep_address[7:0];
  end

  always_ff @(posedge eth_tx_clk) begin
    if ((store_write || sweep_write) && !write_header)
      reply_storage[write_address[10:0]] <= write_word;
    if ((store_write || sweep_write) && write_header)
      header_storage[write_address[7:0]] <= write_word;
    reply_raw <= reply_storage[reply_read_address];
    header_raw <= header_storage[header_read_address];
  end

  regbus_ecc_read u_reply_check (
    .clk(eth_tx_clk),
    .word(reply_raw),
    .data(reply_data),
    .corrected(reply_corrected),
    .uncorrectable(reply_uncorrectable)
  );

  // The lookup decides on what it reads, so the check after the header EBR is triplicated. An
  // upset in the EBR's own register is a single bit, which SECDED corrects.
  regbus_ecc_vote u_header_check (
    .clk(eth_tx_clk),
    .word(header_raw),
    .data(header_data),
    .corrected(header_corrected),
    .uncorrectable(header_uncorrectable)
  );

  assign reply_byte = reply_data[7:0];

  // the sweep's word, from the RAM it reads
  always_comb
    if (sweep_address[11])
      {ram_data, ram_corrected, ram_uncorrectable} = {header_data, header_corrected, header_uncorrectable};
    else
      {ram_data, ram_corrected, ram_uncorrectable} = {reply_data, reply_corrected, reply_uncorrectable};

  // Entry bytes are picked here and written a cycle later from the registered word that
  // also feeds the sum, so the write never comes straight from the state decode.
  always_comb begin
    store_write = now.store_valid;
    store_entry = {6'd0, now.op_write, !now.op_write, 5'd0, now.op_status, op_address, op_data};
    store_pair = '0;
    store_lanes = now.store_select;
    for (int k = 0; k < 8; k++)
      if (store_lanes[k])
        store_pair[8 * (k % 2) +: 8] |= store_entry[56 - 8 * k +: 8];
  end

  // Commands carry a tag and a parity bit. The master takes only a tag newer than its last one,
  // so that an entry that a FIFO upset shows twice is never executed again. The parity is
  // formed in two registered steps, the command registers in 16-bit parts first and the tag a
  // cycle later. This is safe because the registers hold still from the compare state to the
  // issue.
  logic [3:0]  command_tag;
  logic        response_good;
  logic        response_arrived;
  logic [39:0] response_word;

  // Responses pass a plain register after the FIFO's read multiplexer, so that the parity
  // starts from flip-flops. An upset there is caught like one in the FIFO, by the parity or
  // the tag.
  always_ff @(posedge eth_tx_clk) begin
    response_arrived <= response_valid && !eth_tx_rst;
    response_word <= response_data;
  end

  assign command_tag = tag + 4'd1;
  assign command_valid = now.state[E_ISSUE] && now.ctrl_alive;
  assign command_data = {command_tag, single.command_parity, now.op_write, op_address, op_data};
  assign response_ready = 1'b1;
  assign response_good = now.response_good;

  assign frame_address = now.fetch_pointer[ADDRESS_BITS-1:0];
  assign frame_read = now.reading;
  assign frame_release = now.state[E_RELEASE];
  assign frame_flush = now.state[E_ABANDON];
  assign frame_release_pointer = now.record_end;

  // terms of the reply's UDP checksum
  localparam logic [31:0] FIXED_TERMS = 32'd17 + 32'(UDP_PORT) + 32'(MAGIC) + 32'({VERSION, TYPE_REPLY});
  localparam logic [15:0] FIXED_SUM = fold16(FIXED_TERMS);

  logic [15:0] sum_term;

  // The term is picked by a one-hot select, so the pick is a few levels of AND-OR.
  logic [15:0][15:0] sum_terms;
  logic [15:0]       term_select;

  assign term_select = now.term_select;

  always_comb begin
    sum_terms[0] = board_ip[31:16];
    sum_terms[1] = board_ip[15:0];
    sum_terms[2] = client_ip[31:16];
    sum_terms[3] = client_ip[15:0];
    sum_terms[4] = FIXED_SUM;
    sum_terms[5] = {6'd0, single.udp_length_high, 3'd0};
    sum_terms[6] = {6'd0, single.udp_length_high, 3'd0};
    sum_terms[7] = client_port;
    sum_terms[8] = session[31:16];
    sum_terms[9] = session[15:0];
    sum_terms[10] = sequence_number[31:16];
    sum_terms[11] = sequence_number[15:0];
    sum_terms[12] = {1'b0, now.reply_count, 5'd0, now.reply_status};
    sum_terms[13] = now.entries_sum[15:0];
    sum_terms[14] = {8'd0, now.entries_sum[23:16]};
    sum_terms[15] = 16'd0;
    sum_term = '0;
    for (int k = 0; k < 16; k++)
      sum_term |= sum_terms[k] & {16{term_select[k]}};
  end

  // The fetch runs beside the sequence, which waits in the state that will use the bytes.
  // Fields are shifted in as their bytes are taken. Header bytes go through the header check
  // one cycle after they are taken, and every word taken is compared with the check, which
  // is complete when the code word comes.
  assign take = now.fetch_pending[3];

  // The loads of the operation registers are registered from the next state, a cycle ahead,
  // and voted apart from the control state. Decoded from the voted state, the select took
  // four levels from the control copies to the data copies, most of it routing.
  typedef struct packed {
    logic shift;
    logic response;
    logic clear;
  } data_select_t;

  data_select_t data_select;
  data_select_t data_select_next;

  always_comb begin
    data_select_next.shift = next.fetch_pending[3] && next.state[E_OP];
    data_select_next.response = !next.op_write && next.state[E_WAIT] && next.response_good;
    data_select_next.clear = !next.op_write && next.state[E_CHECK];
  end

  tmr_load_register #(.WIDTH($bits(data_select_t))) u_data_select (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(data_select_next),
    .voted(data_select)
  );

  logic ip_load;
  logic port_load;
  logic key_load;
  logic op_shift;
  logic data_load;
  logic [31:0] data_next;
  logic sequence_load;
  logic carry_load;

  always_comb begin
    ip_load = take && now.state[E_IP];
    port_load = take && now.state[E_PORT];
    key_load = take && now.state[E_KEY];
    op_shift = data_select.shift;

    // A read's data register carries its result from the check on, zero unless a response
    // brings one, and its command carries zero data.
    data_load = data_select.shift || data_select.response || data_select.clear;
    data_next = data_select.shift ? {op_data[23:0], single.op_code[7:0]}
                : data_select.response ? now.response_held[31:0] : '0;

    // From the client's slot the lookup keeps its sequence, and its session or, when that
    // matches, its previous session, to carry into the next header.
    sequence_load = now.scan_taken && now.client_ok && scan_slot_good && now.scan_sequence;
    carry_load = now.scan_taken && now.client_ok && scan_slot_good
                 && (now.scan_session_first || now.scan_session
                     || ((now.scan_previous_first || now.scan_previous) && now.session_ok));
  end

  tmr_load_register #(.WIDTH(32)) u_client_ip (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(ip_load ? {client_ip[23:0], frame_word[7:0]} : client_ip),
    .voted(client_ip)
  );

  tmr_load_register #(.WIDTH(16)) u_client_port (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(port_load ? {client_port[7:0], frame_word[7:0]} : client_port),
    .voted(client_port)
  );

  tmr_load_register #(.WIDTH(64)) u_key (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(key_load ? {session[23:0], sequence_number, frame_word[7:0]} : {session, sequence_number}),
    .voted({session, sequence_number})
  );

  tmr_load_register #(.WIDTH(16)) u_op_address (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(op_shift ? {op_address[7:0], op_data[31:24]} : op_address),
    .voted(op_address)
  );

  tmr_load_register #(.WIDTH(32)) u_op_data (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(data_load ? data_next : op_data),
    .voted(op_data)
  );

  tmr_load_register #(.WIDTH(32)) u_hit_sequence (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(sequence_load ? {hit_sequence[23:0], now.scan_byte} : hit_sequence),
    .voted(hit_sequence)
  );

  tmr_load_register #(.WIDTH(32)) u_carry (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(carry_load ? {carry[23:0], now.scan_byte} : carry),
    .voted(carry)
  );

  // Header bytes by offset, for the lookup compare and for the header writes, picked by a
  // one-hot copy of the offset so that the pick is an AND-OR of a few levels. The previous
  // session is compared with the request's session and written from the carried one. The
  // pick is registered as scan_expected with its offset as scan_current, and the header
  // writes take both from there, a cycle behind the position.
  logic [21:0][7:0] header_bytes;
  logic [21:0]      header_select;
  logic [7:0]       header_byte;

  assign header_select = now.header_select;

  always_comb begin
    header_bytes[0] = client_ip[31:24];
    header_bytes[1] = client_ip[23:16];
    header_bytes[2] = client_ip[15:8];
    header_bytes[3] = client_ip[7:0];
    header_bytes[4] = client_port[15:8];
    header_bytes[5] = client_port[7:0];
    header_bytes[6] = session[31:24];
    header_bytes[7] = session[23:16];
    header_bytes[8] = session[15:8];
    header_bytes[9] = session[7:0];
    header_bytes[10] = now.state[E_SAVE] ? carry[31:24] : session[31:24];
    header_bytes[11] = now.state[E_SAVE] ? carry[23:16] : session[23:16];
    header_bytes[12] = now.state[E_SAVE] ? carry[15:8] : session[15:8];
    header_bytes[13] = now.state[E_SAVE] ? carry[7:0] : session[7:0];
    header_bytes[14] = sequence_number[31:24];
    header_bytes[15] = sequence_number[23:16];
    header_bytes[16] = sequence_number[15:8];
    header_bytes[17] = sequence_number[7:0];
    header_bytes[18] = {1'b0, now.op_count};
    header_bytes[19] = now.entries_sum[23:16];
    header_bytes[20] = now.entries_sum[15:8];
    header_bytes[21] = now.entries_sum[7:0];
    header_byte = '0;
    for (int k = 0; k < 22; k++)
      header_byte |= header_bytes[k] & {8{header_select[k]}};
  end

  // One enable a slot for the decision, so that it does not decode the slot number. They are
  // formed from the registered classification and act a cycle after the decision, still long
  // before the first operation is sent.
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_touch;
  logic             executes;

  logic [SLOTS-1:0] take_enable;
  logic [SLOTS-1:0] touch_enable;
  logic [SLOTS-1:0] finish_enable;
  logic [SLOTS-1:0] slot_finish;

  // The enables last one cycle, the one after the decision, the take or the finish. A slot is
  // taken only once its new header is in the RAM, and marked done once its count and sum are.
  tmr_load_register #(
    .WIDTH(3 * SLOTS),
    .RESET_VALUE('0)
  ) u_decide (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data({now.state[E_TAKE] ? slot_take : '0,
                 now.state[E_TAKE] || (now.state[E_DECIDE] && !executes) ? slot_touch : '0,
                 now.state[E_FINISH] ? slot_finish : '0}),
    .voted({take_enable, touch_enable, finish_enable})
  );

  always_comb begin
    executes = !now.is_repeat && !now.is_stale && !now.is_busy;
    for (int k = 0; k < SLOTS; k++) begin
      slot_take[k] = executes && now.take_slot == 2'(k);
      slot_touch[k] = slot_take[k] || (now.hit && now.hit_slot == 2'(k));
      slot_finish[k] = now.slot == 2'(k);
    end
  end

  // Operation code from the voted command registers, as parities a bit: header code, number
  // and code byte, then address and each half of the data. The status byte is zero.
  logic [11:0] head_parity;
  logic [11:0] address_parity;
  logic [11:0] data_high_parity;
  logic [11:0] data_low_parity;

  always_comb
    for (int k = 0; k < 12; k++) begin
      head_parity[k] = ^(CHECK_MASKS[k * CHECK_INPUT +: CHECK_INPUT]
                         & {single.header_code, 2'd0, now.op_index[5:0], 6'd0, now.op_write,
                            !now.op_write, 56'd0});
      address_parity[k] = ^(CHECK_MASKS[k * CHECK_INPUT +: CHECK_INPUT]
                            & {36'd0, op_address, 32'd0});
      data_high_parity[k] = ^(CHECK_MASKS[k * CHECK_INPUT +: CHECK_INPUT]
                              & {52'd0, op_data[31:16], 16'd0});
      data_low_parity[k] = ^(CHECK_MASKS[k * CHECK_INPUT +: CHECK_INPUT]
                             & {68'd0, op_data[15:0]});
    end

  always_comb begin
    next = now;
    single_next = single;
    {tag_next, slot_valid_next, slot_done_next, slot_previous_valid_next, slot_bank_next,
     slot_hold_next} = saved;
    next.send = 1'b0;
    next.ctrl_alive = command_peer_alive && response_peer_alive;

    // Fetch pipeline. The read strobe is set beside every write of the issue count, so that it
    // is never decoded from the count's next value.
    next.fetch_pending = {now.fetch_pending[2:0], now.reading};
    next.fetched = take && now.take_left == 4'd1;
    single_next.feed = take && (now.state[E_MAC] || now.state[E_IP] || now.state[E_PORT]
                         || now.state[E_KEY] || now.state[E_COUNT]);
    if (now.reading) begin
      next.fetch_pointer = now.fetch_pointer + 1'b1;
      next.issue_left = now.issue_left - 4'd1;
      next.reading = now.issue_left != 4'd1;
    end
    if (take) begin
      single_next.taken = frame_word[7:0];
      single_next.nibble = frame_word[11:8];
      single_next.header_match = frame_word == single.header_check;
      if (now.state[E_OP])
        single_next.op_code[7:0] = frame_word[7:0];
      if (now.take_left == 4'd7)
        single_next.marked = frame_word[8];
      next.take_left = now.take_left - 4'd1;
      if (frame_uncorrectable)
        single_next.record_broken = 1'b1;
    end
    if (single.feed)
      single_next.header_check = check_byte(single.header_check, single.taken);

    // comparisons and sums a cycle ahead of the states that use them
    next.waited = (now.state[E_WAIT] || now.state[E_SEND_WAIT]) && now.wait_cycles == 12'(WAIT_LIMIT - 1);
    next.last_op = now.op_index + 7'd1 == now.op_count;
    next.op_words = {now.op_count, 3'd0} - {3'd0, now.op_count};
    single_next.udp_length_high = 7'd3 + now.reply_count;

    // A new client takes a free slot, or else one whose hold time has run out. A slot whose
    // header did not read back is free as well.
    next.free = 1'b0;
    next.free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (slot_hold[k] == HOLD_FULL) begin
        next.free = 1'b1;
        next.free_slot = 2'(k);
      end
    for (int k = SLOTS - 1; k >= 0; k--)
      if (!slot_valid[k] || slot_bad[k]) begin
        next.free = 1'b1;
        next.free_slot = 2'(k);
      end
    next.hit_done = slot_done[now.hit_slot];
    next.same_sequence = hit_sequence == sequence_number;
    next.newer_sequence = 1'(32'(hit_sequence - sequence_number) >> 31);

    // Checksum terms and reply entries are registered before they are summed.
    single_next.term_value = sum_term;
    if (now.state[E_SAVE] || now.state[E_CLOSE]) begin
      next.store_word = {8'd0, now.scan_expected};
      next.store_valid = 1'b1;
      next.store_header = 1'b1;
      next.store_address = {4'b1000, now.slot, slot_bank[now.slot] ^ now.state[E_SAVE],
                            now.scan_current[4:0]};
    end else begin
      next.store_word = {store_pair[7:0], store_pair[15:8]};
      next.store_valid = now.state[E_STORE];
      next.store_header = 1'b0;
      next.store_address = {1'b0, now.slot, now.op_index[5:0], now.store_byte};
    end
    if (now.store_valid && !now.store_header)
      next.entries_sum = now.entries_sum + 24'(now.store_word);

    // Header lookup. The current bank of every slot is read, one word a cycle, and each word
    // is compared with the request a cycle after it arrives, its offset registered with it.
    next.scan_pending = {now.scan_pending[2:0], now.scan_reading};
    if (now.scan_reading) begin
      next.scan_issue = now.scan_issue + 7'd1;
      if (now.scan_issue == 7'd127)
        next.scan_reading = 1'b0;
    end
    if (now.scan_pending[2] || now.state[E_DECIDE] || now.state[E_SAVE] || now.state[E_SETTLE]
        || now.state[E_CLOSE]) begin
      next.scan_position = now.scan_position + 7'd1;
      next.header_select = {now.header_select[20:0], now.scan_position[4:0] == 5'd31};
    end
    next.scan_current = now.scan_position;
    next.scan_expected = header_byte;
    next.scan_taken = now.scan_pending[3];
    next.scan_word = now.scan_current;
    next.scan_client_first = now.scan_current[4:0] == 5'd0;
    next.scan_client = now.scan_current[4:0] >= 5'd1 && now.scan_current[4:0] <= 5'd5;
    next.scan_session_first = now.scan_current[4:0] == 5'd6;
    next.scan_session = now.scan_current[4:0] >= 5'd7 && now.scan_current[4:0] <= 5'd9;
    next.scan_previous_first = now.scan_current[4:0] == 5'd10;
    next.scan_previous = now.scan_current[4:0] >= 5'd11 && now.scan_current[4:0] <= 5'd13;
    next.scan_sequence = now.scan_current[4:0] >= 5'd14 && now.scan_current[4:0] <= 5'd17;
    next.scan_count = now.scan_current[4:0] == 5'd18;
    next.scan_sum = now.scan_current[4:0] >= 5'd19 && now.scan_current[4:0] <= 5'd21;
    next.scan_header = now.scan_current[4:0] < 5'd22;
    next.scan_last = now.scan_current[4:0] == 5'd31;
    next.scan_end = now.scan_current == 7'd127;
    next.scan_equal = header_data[7:0] == now.scan_expected;
    next.scan_byte = header_data[7:0];
    next.scan_error = header_uncorrectable;

    slot_bad_next = slot_bad;
    if (now.scan_taken) begin
      if (now.scan_client_first)
        next.client_ok = now.scan_equal;
      if (now.scan_client)
        next.client_ok = now.client_ok && now.scan_equal;
      if (now.scan_session_first)
        next.session_ok = now.scan_equal;
      if (now.scan_session)
        next.session_ok = now.session_ok && now.scan_equal;
      if (now.scan_previous_first)
        next.previous_ok = now.scan_equal;
      if (now.scan_previous)
        next.previous_ok = now.previous_ok && now.scan_equal;

      // the saved count and sum of the client's slot, straight into the reply registers
      if (now.client_ok && scan_slot_good && now.scan_count)
        next.reply_count = now.scan_byte[6:0];
      if (now.client_ok && scan_slot_good && now.scan_sum)
        next.entries_sum = {now.entries_sum[15:0], now.scan_byte};

      if (now.scan_error && now.scan_header && slot_valid[scan_slot])
        slot_bad_next[scan_slot] = 1'b1;

      if (now.scan_last && scan_slot_good && now.client_ok) begin
        next.hit = 1'b1;
        next.hit_slot = scan_slot;
        next.same_session = now.session_ok;
        next.closed_session = slot_previous_valid[scan_slot] && now.previous_ok;
      end
    end
    next.slot_bad = slot_bad_next;

    // Responses are taken every cycle and looked at two cycles later. The parity is checked on
    // the way, so only its result is kept.
    single_next.response_seen = response_arrived;
    next.response_held = response_word[34:0];
    single_next.response_ok = !(^response_word);

    // A response with good parity and the current tag is marked as it is taken. The tag moves
    // only when the issue state hands over a command, so the compare is made with the tag that
    // the next cycle will hold.
    next.response_good = response_arrived && !(^response_word)
                         && response_word[39:36] == (now.state[E_ISSUE] ? command_tag : tag);

    // The address and data parts see the registers as they stand in the last cycle of the
    // fetch, the same as in the check state, so the received code is folded in with them and
    // the compare is an equality.
    single_next.check_head = head_parity;
    single_next.check_address = address_parity;
    single_next.check_data_high = data_high_parity;
    single_next.check_data_low = data_low_parity;
    single_next.check_body = single.check_address ^ single.check_data_high ^ single.check_data_low ^ single.op_code;
    single_next.code_match = single.check_head == single.check_body;
    single_next.command_address_parity = ^op_address;
    single_next.command_data_parity = {^op_data[31:16], ^op_data[15:0]};
    single_next.command_parity = single.command_address_parity ^ (^single.command_data_parity) ^ now.op_write
                          ^ (^command_tag);

    // hold time
    if (hold_tick)
      for (int k = 0; k < SLOTS; k++)
        if (slot_hold[k] != HOLD_FULL)
          slot_hold_next[k] = slot_hold[k] + 7'd1;

    // saved replies, written in the decision and in the finish
    for (int k = 0; k < SLOTS; k++) begin
      if (touch_enable[k])
        slot_hold_next[k] = '0;
      if (take_enable[k]) begin
        slot_valid_next[k] = 1'b1;
        slot_done_next[k] = 1'b0;
        slot_bank_next[k] = !slot_bank[k];
        if (!now.hit)
          slot_previous_valid_next[k] = 1'b0;
        else if (!now.same_session)
          slot_previous_valid_next[k] = 1'b1;
      end
      if (finish_enable[k])
        slot_done_next[k] = 1'b1;
    end

    unique case (1'b1)
      now.state[E_IDLE]:
        if (frame_available) begin
          next.fetch_pointer = frame_head;
          single_next.record_broken = 1'b0;
          single_next.header_check = CHECK_START;
          next.issue_left = 4'd1;
          next.reading = 1'b1;
          next.take_left = 4'd1;
          next.state = to(E_KIND);
        end

      now.state[E_KIND]:
        if (now.fetched) begin
          next.issue_left = 4'd6;
          next.reading = 1'b1;
          next.take_left = 4'd6;
          next.state = to(E_MAC);
          case (single.taken)
            KIND_ARP: next.kind = K_ARP;
            KIND_REQUEST: next.kind = K_REQUEST;
            KIND_MALFORMED: next.kind = K_MALFORMED;
            default: begin
              next.issue_left = '0;
              next.reading = 1'b0;
              next.take_left = '0;
              next.state = to(E_ABANDON);
            end
          endcase
        end

      now.state[E_MAC]:
        if (now.fetched) begin
          next.issue_left = 4'd4;
          next.reading = 1'b1;
          next.take_left = 4'd4;
          next.state = to(E_IP);
        end

      now.state[E_IP]:
        if (now.fetched) begin
          next.issue_left = now.kind == K_ARP ? 4'd1 : 4'd2;
          next.reading = 1'b1;
          next.take_left = now.kind == K_ARP ? 4'd1 : 4'd2;
          if (now.kind == K_ARP)
            next.state = to(E_ARP_CODE);
          else
            next.state = to(E_PORT);
        end

      now.state[E_ARP_CODE]:
        if (now.fetched) begin
          next.record_end = now.fetch_pointer;
          next.reply_status = 3'(PACKET_EXECUTED);
          next.reply_count = '0;
          if (single.record_broken || !single.header_match)
            next.state = to(E_ABANDON);
          else
            next.state = to(E_SEND);
        end

      now.state[E_PORT]:
        if (now.fetched) begin
          next.issue_left = 4'd8;
          next.reading = 1'b1;
          next.take_left = 4'd8;
          next.state = to(E_KEY);
        end

      now.state[E_KEY]:
        if (now.fetched) begin
          next.issue_left = 4'd1;
          next.reading = 1'b1;
          next.take_left = 4'd1;
          next.state = to(E_COUNT);
        end

      now.state[E_COUNT]:
        if (now.fetched) begin
          next.op_count = single.taken[6:0];
          next.issue_left = 4'd1;
          next.reading = 1'b1;
          next.take_left = 4'd1;
          next.state = to(E_HEADER_CODE);
        end

      // A header that fails its code leaves the record's length in doubt, so the FIFO is
      // flushed and the host repeats whatever it had queued.
      now.state[E_HEADER_CODE]:
        if (now.fetched) begin
          single_next.header_code = {single.nibble, single.taken};
          next.record_end = now.kind == K_MALFORMED ? now.fetch_pointer
                            : now.fetch_pointer + (ADDRESS_BITS + 1)'(now.op_words);
          next.reply_status = 3'(PACKET_MALFORMED);
          next.reply_count = '0;
          next.entries_sum = '0;
          single_next.reply_sum = '0;
          next.term_select = 16'd1;
          if (single.record_broken || !single.header_match)
            next.state = to(E_ABANDON);
          else if (now.kind == K_MALFORMED)
            next.state = to(E_SUM);
          else
            next.state = to(E_LOOKUP);
        end

      now.state[E_LOOKUP]: begin
        next.scan_issue = '0;
        next.scan_reading = 1'b1;
        next.scan_position = '0;
        next.header_select = 22'd1;
        next.slot_bad = '0;
        next.hit = 1'b0;
        next.hit_slot = '0;
        next.state = to(E_MATCH);
      end

      // the last word of the lookup, then the registers after it settle one stage per state
      now.state[E_MATCH]:
        if (now.scan_taken && now.scan_end)
          next.state = to(E_SELECT);

      now.state[E_SELECT]:
        next.state = to(E_DISTANCE);

      now.state[E_DISTANCE]:
        next.state = to(E_CLASSIFY);

      // The header position starts here, so that the decision picks the first byte to save.
      now.state[E_CLASSIFY]: begin
        next.scan_position = '0;
        next.header_select = 22'd1;
        next.is_repeat = now.hit && now.same_session && now.same_sequence;
        next.is_stale = now.hit && !(now.same_session && now.same_sequence)
                        && ((now.same_session && !now.newer_sequence) || now.closed_session);
        next.is_busy = !now.hit && !now.free;
        next.take_slot = now.hit ? now.hit_slot : now.free_slot;

        next.state = to(E_DECIDE);
      end

      // The lookup left the saved count and sum in the reply registers, kept only for a repeat.
      now.state[E_DECIDE]: begin
        single_next.reply_sum = '0;
        next.term_select = 16'd1;
        if (!(now.is_repeat && now.hit_done)) begin
          next.entries_sum = '0;
          next.reply_count = '0;
        end
        if (now.is_repeat) begin
          next.slot = now.take_slot;
          next.state = to(E_SUM);
          if (now.hit_done)
            next.reply_status = 3'(PACKET_EXECUTED);
          else
            next.reply_status = 3'(PACKET_INTERRUPTED);
        end else if (now.is_stale) begin
          next.reply_status = 3'(PACKET_STALE);
          next.state = to(E_SUM);
        end else if (now.is_busy) begin
          next.reply_status = 3'(PACKET_BUSY);
          next.state = to(E_SUM);
        end else begin
          next.slot = now.take_slot;
          next.op_index = '0;
          next.refused = 1'b0;
          next.state = to(E_SAVE);
        end
      end

      // The new header goes into the slot's other bank, offsets 0 to 17, and the slot is
      // switched to it in the cycle after the take, once the last byte is written.
      now.state[E_SAVE]:
        if (now.scan_current[4:0] == 5'd17)
          next.state = to(E_TAKE);

      now.state[E_TAKE]: begin
        next.issue_left = 4'd7;
        next.reading = 1'b1;
        next.take_left = 4'd7;
        next.state = to(E_OP);
      end

      now.state[E_OP_FETCH]: begin
        next.issue_left = 4'd7;
        next.reading = 1'b1;
        next.take_left = 4'd7;
        next.state = to(E_OP);
      end

      now.state[E_OP]:
        if (now.fetched) begin
          next.op_write = single.marked;
          single_next.op_code[11:8] = single.nibble;
          next.store_byte = '0;
          next.store_select = 8'd1;
          if (single.record_broken)
            next.state = to(E_ABANDON);
          else
            next.state = to(E_CHECK);
        end

      // the code is formed, then compared, a cycle each
      now.state[E_CHECK]:
        next.state = to(E_COMPARE);

      now.state[E_COMPARE]:
        next.state = to(E_VERIFY);

      // A failed code refuses this operation and every later one of the request, because a
      // later write may depend on an earlier one (a table load through the auto-increment).
      now.state[E_VERIFY]:
        if (now.refused || !single.code_match) begin
          next.refused = 1'b1;
          next.op_status = OP_REFUSED;
          next.state = to(E_STORE);
        end else if (!now.ctrl_alive) begin
          next.op_status = OP_IN_RESET;
          next.state = to(E_STORE);
        end else begin
          next.state = to(E_ISSUE);
        end

      now.state[E_ISSUE]:
        if (!now.ctrl_alive) begin
          next.op_status = OP_IN_RESET;
          next.state = to(E_STORE);
        end else if (command_ready) begin
          tag_next = command_tag;
          next.wait_cycles = '0;
          next.state = to(E_WAIT);
        end

      // A response with bad parity may belong to this operation, whose outcome is then unknown.
      // A response with an older tag is a repeat shown by a FIFO upset and is dropped.
      now.state[E_WAIT]: begin
        next.wait_cycles = now.wait_cycles + 12'd1;
        if (single.response_seen && !single.response_ok) begin
          next.op_status = OP_ABORTED;
          next.state = to(E_STORE);
        end else if (response_good) begin
          next.op_status = now.response_held[34:32];
          next.state = to(E_STORE);
        end else if (!now.ctrl_alive || now.waited) begin
          next.op_status = OP_ABORTED;
          next.state = to(E_STORE);
        end
      end

      // The count's offset is picked in the settle, a cycle ahead of its write.
      now.state[E_STORE]: begin
        next.scan_position = 7'd18;
        next.header_select = 22'd1 << 18;
        next.store_byte = now.store_byte + 3'd1;
        next.store_select = {now.store_select[6:0], now.store_select[7]};
        if (now.store_byte == 3'd7) begin
          next.op_index = now.op_index + 7'd1;
          if (now.last_op)
            next.state = to(E_SETTLE);
          else
            next.state = to(E_OP_FETCH);
        end
      end

      // the last entry word reaches the sum
      now.state[E_SETTLE]:
        next.state = to(E_CLOSE);

      // count and sum at offsets 18 to 21 of the slot's bank, before it is marked done
      now.state[E_CLOSE]:
        if (now.scan_current[4:0] == 5'd21)
          next.state = to(E_FINISH);

      now.state[E_FINISH]: begin
        next.reply_status = 3'(PACKET_EXECUTED);
        next.reply_count = now.op_count;
        next.state = to(E_SUM);
      end

      // Each term is added one cycle after it was picked. The transmitter folds the carries
      // in, and an upset there only spoils the checksum, which the host then sees.
      now.state[E_SUM]: begin
        if (!now.term_select[0])
          single_next.reply_sum = single.reply_sum + 24'(single.term_value);
        next.term_select = {now.term_select[14:0], 1'b0};
        if (now.term_select[15])
          next.state = to(E_SEND);
      end

      now.state[E_SEND]: begin
        next.send = 1'b1;
        next.wait_cycles = '0;
        next.state = to(E_SEND_WAIT);
      end

      // The transmitter can lose its frame to an upset of its own state without ever
      // answering, so the wait is bounded. The host then repeats the request.
      now.state[E_SEND_WAIT]: begin
        next.wait_cycles = now.wait_cycles + 12'd1;
        if (send_done || now.waited)
          next.state = to(E_RELEASE);
      end

      now.state[E_RELEASE]:
        next.state = to(E_IDLE);

      now.state[E_ABANDON]:
        next.state = to(E_IDLE);

      // no state before the first reset
      default: ;
    endcase

    // The request FIFO drops everything when its writer resets, so the rest of the record is
    // gone, and so are the bytes still on their way. The states that wait for bytes are
    // exactly those with bytes still to take.
    if (!frame_peer_alive && now.take_left != 4'd0) begin
      next.issue_left = '0;
      next.reading = 1'b0;
      next.take_left = '0;
      next.fetch_pending = '0;
      next.state = to(E_IDLE);
    end

    // The slot check of the word after this one, from the slot flags it will meet. Only the
    // lookup's start clears the bad flags.
    next.scan_good = slot_valid_next[scan_next_slot]
                     && (now.state[E_LOOKUP] || !slot_bad_next[scan_next_slot]);
  end

  assign send = now.send;

  // The client's MAC only addresses the reply, and no check covers it, so it is single like the
  // transmitter's copy. An upset sends the reply elsewhere, and the host repeats the request.
  logic [47:0] client_mac;

  always_ff @(posedge eth_tx_clk)
    if (take && now.state[E_MAC])
      client_mac <= {client_mac[39:0], frame_word[7:0]};

  // transmit descriptor
  always_comb begin
    send_arp = now.kind == K_ARP;
    send_mac = client_mac;
    send_ip = client_ip;
    send_port = client_port;
    send_session = session;
    send_sequence = sequence_number;
    send_slot = now.slot;
    send_count = now.reply_count;
    send_status = {5'd0, now.reply_status};
    send_checksum = single.reply_sum;
  end

  // events of the request FIFO reads, a cycle late
  logic [ADDRESS_BITS:0] fetch_issued [4];
  logic                  fetch_corrected;
  logic                  fetch_uncorrectable;
  logic [10:0]           fetch_address;

  always_ff @(posedge eth_tx_clk) begin
    fetch_issued[0] <= now.fetch_pointer;
    for (int k = 1; k < 4; k++)
      fetch_issued[k] <= fetch_issued[k - 1];
    fetch_corrected <= take && frame_corrected;
    fetch_uncorrectable <= take && frame_uncorrectable;
    fetch_address <= 11'(fetch_issued[3]);
  end

  // Reply RAM sweep in idle cycles, one word every 256 cycles so that an
  // uncorrectable word is counted about 240 times a second rather than once
  // a pass of 64 us. A write-back is dropped when the engine left idle after
  // the read, because the word may have been stored since. Its state is
  // triplicated like the engine's, because a stray write-back would spoil a
  // saved reply for good.
  typedef struct packed {
    logic [2:0]  stage;
    logic        quiet;
    logic [7:0]  prescale;
    logic        write;
    logic [11:0] address;
    logic [11:0] value;
  } reply_sweep_t;

  reply_sweep_t sweep;
  reply_sweep_t sweep_next;

  tmr_load_register #(
    .WIDTH($bits(reply_sweep_t)),
    .RESET_VALUE('0)
  ) u_sweep (
    .clk(eth_tx_clk),
    .rst(eth_tx_rst),
    .write_data(sweep_next),
    .voted(sweep)
  );

  assign sweep_write = sweep.write;
  assign sweep_address = sweep.address;
  assign sweep_value = sweep.value;

  // One cycle late is safe, because a store comes many cycles after idle.
  always_comb begin
    sweep_next = sweep;
    sweep_next.write = 1'b0;
    sweep_next.quiet = now.state[E_IDLE] && !frame_available;
    sweep_next.prescale = sweep.prescale + 8'd1;
    case (sweep.stage)
      3'd0:
        if (sweep.quiet && sweep.prescale == 8'd0)
          sweep_next.stage = 3'd1;
      3'd1, 3'd2, 3'd3:
        sweep_next.stage = sweep.quiet ? sweep.stage + 3'd1 : 3'd0;
      3'd4: begin
        sweep_next.stage = 3'd5;
        if (!sweep.quiet) begin
          sweep_next.stage = '0;
        end else if (ram_corrected) begin
          sweep_next.write = 1'b1;
          sweep_next.value = ram_data;
        end
      end
      default: begin
        sweep_next.stage = '0;
        sweep_next.address = sweep.address == LAST_WORD ? '0 : sweep.address + 12'd1;
      end
    endcase
  end

  // ECC events
  always_ff @(posedge eth_tx_clk) begin
    ecc_corrected <= 1'b0;
    ecc_uncorrectable <= 1'b0;
    if (!eth_tx_rst) begin
      if (sweep.stage == 3'd4 && sweep.quiet && (ram_corrected || ram_uncorrectable)) begin
        ecc_corrected <= ram_corrected;
        ecc_uncorrectable <= ram_uncorrectable;
        ecc_ram <= 1'b1;
        ecc_address <= sweep.address[10:0];
      end

      // request FIFO events, from the engine's reads or from its own sweep
      if (fetch_corrected || fetch_uncorrectable) begin
        ecc_corrected <= fetch_corrected;
        ecc_uncorrectable <= fetch_uncorrectable;
        ecc_ram <= 1'b0;
        ecc_address <= fetch_address;
      end else if (sweep_corrected || sweep_uncorrectable) begin
        ecc_corrected <= sweep_corrected;
        ecc_uncorrectable <= sweep_uncorrectable;
        ecc_ram <= 1'b0;
        ecc_address <= 11'(sweep_word);
      end
    end
  end

endmodule
