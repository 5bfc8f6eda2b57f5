// Register bus behind the RGMII I/O registers, one byte per Ethernet clock
module regbus_core #(
  parameter int HOLD_TICK_BITS = 20
) (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_error,

  input  logic        eth_tx_clk,
  // copies of one reset: the FIFOs and this level, the engine, the transmitter
  input  logic [2:0]  eth_tx_rst,
  output logic [7:0]  tx_data,
  output logic        tx_valid,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  output logic        req,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        error,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        ecc_ram,
  output logic [10:0] ecc_address
);

  localparam int ADDRESS_BITS = 10;

  // board addresses, quasi-static, into both Ethernet domains
  logic [79:0] rx_addresses;
  logic [79:0] tx_addresses;

  regbus_sync #(.WIDTH(80)) u_addresses_rx (
    .clk(eth_rx_clk),
    .data_in({mac_address, ip_address}),
    .data_out(rx_addresses)
  );

  regbus_sync #(.WIDTH(80)) u_addresses_tx (
    .clk(eth_tx_clk),
    .data_in({mac_address, ip_address}),
    .data_out(tx_addresses)
  );

  // receive
  logic                  frame_start;
  logic                  frame_write;
  logic [11:0]           frame_byte;
  logic                  frame_commit;
  logic [7:0]            frame_kind;
  logic                  frame_truncate;
  logic [ADDRESS_BITS:0] truncate_length;

  regbus_rx #(.ADDRESS_BITS(ADDRESS_BITS)) u_rx (
    .eth_rx_clk,
    .eth_rx_rst,
    .rx_data,
    .rx_valid,
    .rx_error,
    .mac_address(rx_addresses[79:32]),
    .ip_address(rx_addresses[31:0]),
    .frame_start,
    .frame_write,
    .frame_byte,
    .frame_commit,
    .frame_kind,
    .frame_truncate,
    .truncate_length
  );

  // Receive events into eth_tx_clk. The request FIFO's RAM is written on eth_tx_clk, because
  // eth_rx_clk would otherwise need one of the eight global lines that reach EBR clock pins.
  // Sixteen entries cover the eight-cycle round trip of the pointers at one event a cycle, and
  // the two clocks differ by a few hundred ppm at most. A lost entry drops its frame up to the
  // next start, which the request FIFO then overwrites.
  localparam int EVENT_BITS = 2 + 20;

  logic [1:0]            event_code;
  logic [19:0]           event_payload;
  logic                  event_valid;
  logic                  event_ready;
  logic                  event_dropping;
  logic                  event_taken;
  logic [EVENT_BITS-1:0] event_word;
  logic                  rx_side_alive;

  // events registered once, because the frame start decode sits right behind the I/O register
  always_ff @(posedge eth_rx_clk) begin
    event_code <= 2'd0;
    event_payload <= {8'd0, frame_byte};
    if (eth_rx_rst) begin
      event_code <= 2'd0;
    end else if (frame_start) begin
      event_code <= 2'd3;
    end else if (frame_commit) begin
      event_code <= 2'd2;
      event_payload <= {frame_truncate, truncate_length, frame_kind};
    end else if (frame_write) begin
      event_code <= 2'd1;
    end
  end

  assign event_valid = event_code != 2'd0 && (event_code == 2'd3 || !event_dropping);

  always_ff @(posedge eth_rx_clk)
    if (eth_rx_rst)
      event_dropping <= 1'b0;
    else if (event_code == 2'd3)
      event_dropping <= !event_ready;
    else if (event_valid && !event_ready)
      event_dropping <= 1'b1;

  // The event FIFO's read side and the request FIFO's writer belong to the receive path, so
  // they follow the eth_rx_clk reset, not the eth_tx_clk one, and a request that arrives just
  // after an eth_tx_clk reset is still taken.
  logic rx_reset_tx;

  regbus_sync #(.WIDTH(1)) u_rx_reset (
    .clk(eth_tx_clk),
    .data_in(eth_rx_rst),
    .data_out(rx_reset_tx)
  );

  regbus_cdc_fifo #(.WIDTH(EVENT_BITS), .DEPTH_BITS(4)) u_event_fifo (
    .write_clk(eth_rx_clk),
    .write_rst(eth_rx_rst),
    .write_valid(event_valid),
    .write_data({event_code, event_payload}),
    .write_ready(event_ready),
    .write_peer_alive(),
    .read_clk(eth_tx_clk),
    .read_rst(rx_reset_tx),
    .read_valid(event_taken),
    .read_data(event_word),
    .read_ready(1'b1),
    .read_peer_alive(rx_side_alive)
  );

  logic                  tx_frame_start;
  logic                  tx_frame_write;
  logic                  tx_frame_commit;
  logic [11:0]           tx_frame_byte;
  logic [7:0]            tx_frame_kind;
  logic                  tx_frame_truncate;
  logic [ADDRESS_BITS:0] tx_truncate_length;

  // Events are registered after the event FIFO's read multiplexer, before the writer decodes
  // them.
  always_ff @(posedge eth_tx_clk) begin
    tx_frame_start <= event_taken && event_word[21:20] == 2'd3;
    tx_frame_commit <= event_taken && event_word[21:20] == 2'd2;
    tx_frame_write <= event_taken && event_word[21:20] == 2'd1;
    tx_frame_byte <= event_word[11:0];
    {tx_frame_truncate, tx_truncate_length, tx_frame_kind} <= event_word[19:0];
  end

  // request FIFO, both ports on eth_tx_clk, its writer in reset while the receive side is
  logic                  frame_peer_alive;
  logic                  frame_available;
  logic [ADDRESS_BITS:0] frame_head;
  logic [ADDRESS_BITS-1:0] frame_address;
  logic                  frame_read;
  logic                  sweep_corrected;
  logic                  sweep_uncorrectable;
  logic [ADDRESS_BITS-1:0] sweep_word;
  logic [11:0]           frame_read_byte;
  logic                  frame_corrected;
  logic                  frame_uncorrectable;
  logic                  frame_release;
  logic [ADDRESS_BITS:0] frame_release_pointer;
  logic                  frame_flush;

  regbus_frame_fifo #(.ADDRESS_BITS(ADDRESS_BITS)) u_frame_fifo (
    .write_clk(eth_tx_clk),
    .write_rst(rx_reset_tx || !rx_side_alive),
    .write_alive(),
    .frame_start(tx_frame_start),
    .frame_write(tx_frame_write),
    .frame_byte(tx_frame_byte),
    .frame_commit(tx_frame_commit),
    .frame_kind(tx_frame_kind),
    .frame_truncate(tx_frame_truncate),
    .truncate_length(tx_truncate_length),
    .frame_overflow(),
    .read_clk(eth_tx_clk),
    .read_rst(eth_tx_rst[0]),
    .read_peer_alive(frame_peer_alive),
    .read_available(frame_available),
    .read_head(frame_head),
    .read_address(frame_address),
    .read_busy(frame_read),
    .read_byte(frame_read_byte),
    .read_corrected(frame_corrected),
    .read_uncorrectable(frame_uncorrectable),
    .release_record(frame_release),
    .release_pointer(frame_release_pointer),
    .flush(frame_flush),
    .sweep_corrected,
    .sweep_uncorrectable,
    .sweep_address(sweep_word)
  );

  // command and response FIFOs
  logic        command_valid;
  logic [53:0] command_data;
  logic        command_ready;
  logic        command_peer_alive;
  logic        response_valid;
  logic [39:0] response_data;
  logic        response_ready;
  logic        response_peer_alive;
  logic        master_command_valid;
  logic [53:0] master_command_data;
  logic        master_command_ready;
  logic        master_response_valid;
  logic [39:0] master_response_data;
  logic        master_response_ready;

  regbus_cdc_fifo #(.WIDTH(54), .DEPTH_BITS(2)) u_command_fifo (
    .write_clk(eth_tx_clk),
    .write_rst(eth_tx_rst[0]),
    .write_valid(command_valid),
    .write_data(command_data),
    .write_ready(command_ready),
    .write_peer_alive(command_peer_alive),
    .read_clk(ctrl_clk),
    .read_rst(ctrl_rst),
    .read_valid(master_command_valid),
    .read_data(master_command_data),
    .read_ready(master_command_ready),
    .read_peer_alive()
  );

  regbus_cdc_fifo #(.WIDTH(40), .DEPTH_BITS(2)) u_response_fifo (
    .write_clk(ctrl_clk),
    .write_rst(ctrl_rst),
    .write_valid(master_response_valid),
    .write_data(master_response_data),
    .write_ready(master_response_ready),
    .write_peer_alive(),
    .read_clk(eth_tx_clk),
    .read_rst(eth_tx_rst[0]),
    .read_valid(response_valid),
    .read_data(response_data),
    .read_ready(response_ready),
    .read_peer_alive(response_peer_alive)
  );

  // engine and transmit
  logic        send;
  logic        send_arp;
  logic [47:0] send_mac;
  logic [31:0] send_ip;
  logic [15:0] send_port;
  logic [31:0] send_session;
  logic [31:0] send_sequence;
  logic [6:0]  send_count;
  logic [7:0]  send_status;
  logic [23:0] send_checksum;
  logic [1:0]  send_slot;
  logic        send_done;
  logic [10:0] reply_address;
  logic [7:0]  reply_byte;
  logic        tx_ecc_corrected;
  logic        tx_ecc_uncorrectable;
  logic        tx_ecc_ram;
  logic [10:0] tx_ecc_address;

  regbus_engine #(
    .ADDRESS_BITS(ADDRESS_BITS),
    .HOLD_TICK_BITS(HOLD_TICK_BITS)
  ) u_engine (
    .eth_tx_clk,
    .eth_tx_rst(eth_tx_rst[1]),
    .board_ip(tx_addresses[31:0]),
    .frame_peer_alive,
    .frame_available,
    .frame_head,
    .frame_address,
    .frame_read,
    .frame_word(frame_read_byte),
    .frame_corrected,
    .frame_uncorrectable,
    .frame_release,
    .frame_release_pointer,
    .frame_flush,
    .sweep_corrected,
    .sweep_uncorrectable,
    .sweep_word,
    .command_valid,
    .command_data,
    .command_ready,
    .command_peer_alive,
    .response_valid,
    .response_data,
    .response_ready,
    .response_peer_alive,
    .send,
    .send_arp,
    .send_mac,
    .send_ip,
    .send_port,
    .send_session,
    .send_sequence,
    .send_count,
    .send_status,
    .send_checksum,
    .send_slot,
    .send_done,
    .reply_address,
    .reply_byte,
    .ecc_corrected(tx_ecc_corrected),
    .ecc_uncorrectable(tx_ecc_uncorrectable),
    .ecc_ram(tx_ecc_ram),
    .ecc_address(tx_ecc_address)
  );

  regbus_tx u_tx (
    .eth_tx_clk,
    .eth_tx_rst(eth_tx_rst[2]),
    .mac_address(tx_addresses[79:32]),
    .ip_address(tx_addresses[31:0]),
    .send,
    .send_arp,
    .send_mac,
    .send_ip,
    .send_port,
    .send_session,
    .send_sequence,
    .send_count,
    .send_status,
    .send_checksum,
    .send_slot,
    .send_done,
    .reply_read(),
    .reply_address,
    .reply_byte,
    .tx_data,
    .tx_valid
  );

  // register master
  regbus_master u_master (
    .ctrl_clk,
    .ctrl_rst,
    .command_valid(master_command_valid),
    .command_data(master_command_data),
    .command_ready(master_command_ready),
    .response_valid(master_response_valid),
    .response_data(master_response_data),
    .response_ready(master_response_ready),
    .req,
    .write,
    .address,
    .write_data,
    .ack,
    .read_data,
    .error
  );

  // ECC events to ctrl_clk by toggles. The address is taken one cycle after
  // the toggle is seen, so that its own synchronizer has settled.
  logic [1:0]  event_toggle;
  logic [11:0] event_where;
  logic [1:0]  toggle_seen;
  logic [1:0]  toggle_last;
  logic [11:0] where_seen;
  logic [1:0]  event_pending;

  always_ff @(posedge eth_tx_clk) begin
    if (eth_tx_rst[0]) begin
      event_toggle <= '0;
    end else begin
      if (tx_ecc_corrected)
        event_toggle[0] <= !event_toggle[0];
      if (tx_ecc_uncorrectable)
        event_toggle[1] <= !event_toggle[1];
    end
    if (tx_ecc_corrected || tx_ecc_uncorrectable)
      event_where <= {tx_ecc_ram, tx_ecc_address};
  end

  regbus_sync #(.WIDTH(14)) u_events (
    .clk(ctrl_clk),
    .data_in({event_toggle, event_where}),
    .data_out({toggle_seen, where_seen})
  );

  always_ff @(posedge ctrl_clk) begin
    toggle_last <= toggle_seen;
    event_pending <= toggle_seen ^ toggle_last;
    ecc_corrected <= event_pending[0];
    ecc_uncorrectable <= event_pending[1];
    if (event_pending != 2'b00)
      {ecc_ram, ecc_address} <= where_seen;
  end

endmodule
