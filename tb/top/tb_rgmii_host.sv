// Host side of the RGMII register port, acting as the PHY
`timescale 1ps/1ps

module tb_rgmii_host (
  input  logic       phy_reset_n,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  typedef byte unsigned bytes_t[$];

  // PHY receive clock, 125 ppm slow against the reference
  localparam longint HALF_LOW_PS = 4000;
  localparam longint HALF_HIGH_PS = 4001;

  logic clock = 1'b0;
  bit [7:0] tx_queue[$];
  bit tx_busy = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int fcs_errors = 0;
  int dropped_in_reset = 0;
  bytes_t received[$];

  initial begin
    #1234;
    forever begin
      #HALF_LOW_PS clock = 1'b1;
      #HALF_HIGH_PS clock = 1'b0;
    end
  end

  // The PHY applies its own 2 ns clock delay, so data changes a quarter period ahead of each edge.
  assign #2000 rxc = clock;

  function automatic bit [31:0] crc32(bytes_t data);
    bit [31:0] crc = 32'hffffffff;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // frame on the line, preamble to FCS
  task automatic send_frame(bytes_t frame);
    bytes_t octets;
    bit [31:0] fcs;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    fcs = crc32(frame);
    if (phy_reset_n !== 1'b1) begin
      dropped_in_reset++;
      return;
    end
    repeat (7) octets.push_back(8'h55);
    octets.push_back(8'hd5);
    foreach (frame[i])
      octets.push_back(frame[i]);
    for (int k = 0; k < 4; k++)
      octets.push_back(fcs[8*k +: 8]);
    wait (!tx_busy);
    tx_busy = 1;
    foreach (octets[i])
      tx_queue.push_back(octets[i]);
    wait (tx_queue.size() == 0);
    repeat (12) @(posedge clock);
    tx_busy = 0;
    frames_sent++;
  endtask

  // DDR transmit, low nibble on the rising edge
  initial begin
    bit [7:0] value;
    rx_ctl = 1'b0;
    rxd = 4'd0;
    forever begin
      @(posedge clock);
      if (tx_queue.size() > 0) begin
        value = tx_queue.pop_front();
        rx_ctl = 1'b1;
        rxd = value[3:0];
        @(negedge clock);
        rxd = value[7:4];
      end else begin
        rx_ctl = 1'b0;
        rxd = 4'd0;
      end
    end
  end

  // DDR receive from the image
  bytes_t frame_bytes;
  bit [3:0] low_nibble;
  bit low_valid = 0;

  always @(posedge txc) begin
    low_valid = tx_ctl;
    low_nibble = txd;
    if (!tx_ctl && frame_bytes.size() > 0) begin
      finish_frame(frame_bytes);
      frame_bytes = {};
    end
  end

  always @(negedge txc)
    if (low_valid)
      frame_bytes.push_back({txd, low_nibble});

  function automatic void finish_frame(bytes_t octets);
    bytes_t frame;
    int start = -1;
    bit [31:0] fcs;
    for (int i = 0; i < octets.size() && i < 8; i++)
      if (octets[i] == 8'hd5) begin
        start = i + 1;
        break;
      end
    if (start < 0 || octets.size() < start + 64) begin
      fcs_errors++;
      return;
    end
    for (int i = start; i < octets.size() - 4; i++)
      frame.push_back(octets[i]);
    for (int k = 0; k < 4; k++)
      fcs[8*k +: 8] = octets[octets.size() - 4 + k];
    if (fcs != crc32(frame)) begin
      fcs_errors++;
      return;
    end
    frames_received++;
    received.push_back(frame);
  endfunction


  // register protocol over UDP
  bit [47:0] host_mac = 48'h02_00_00_00_00_10;
  bit [31:0] host_ip = {8'd192, 8'd168, 8'd1, 8'd10};
  bit [15:0] host_port = 16'd40000;
  bit [15:0] board_port = 16'd23124;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  bit [47:0] board_mac = 48'h02_5a_54_52_47_01;
  bit [31:0] board_ip = {8'd192, 8'd168, 8'd1, 8'd50};
  bit [31:0] session = 32'h1234_5678;
  bit [31:0] sequence_number = 0;
  longint reply_timeout_ps = 200_000_000;
  int retries = 3;

  // operations of the next request, results after it
  int op_count = 0;
  int op_code [64];
  bit [15:0] op_address [64];
  bit [31:0] op_data [64];
  // Public, so that Verilator keeps every store to them. Without it, three inlined register
  // reads lost the reply's operation status to the -1 set at the start of transact.
  int op_status [64] /* verilator public_flat_rw */;
  int packet_status /* verilator public_flat_rw */;
  int requests_lost = 0;

  // Results are read through functions, because Verilator can read a hierarchical variable
  // too early across the suspension in transact.
  function automatic int reply_packet_status();
    return packet_status;
  endfunction

  function automatic int reply_status(int op);
    return op_status[op];
  endfunction

  function automatic bit [31:0] reply_data(int op);
    return op_data[op];
  endfunction

  function automatic void add_op(int code, bit [15:0] address, bit [31:0] data);
    op_code[op_count] = code;
    op_address[op_count] = address;
    op_data[op_count] = data;
    op_status[op_count] = -1;
    op_count++;
  endfunction

  function automatic void put16(ref bytes_t b, input bit [15:0] value);
    b.push_back(value[15:8]);
    b.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input bit [31:0] value);
    put16(b, value[31:16]);
    put16(b, value[15:0]);
  endfunction

  function automatic bit [15:0] get16(bytes_t b, int at);
    return {b[at], b[at + 1]};
  endfunction

  function automatic bit [31:0] get32(bytes_t b, int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  function automatic bytes_t request_frame();
    bytes_t payload, frame;
    bit [31:0] sum = 0;
    put16(payload, 16'h5a54);
    payload.push_back(8'd1);
    payload.push_back(8'd1);
    put32(payload, session);
    put32(payload, sequence_number);
    payload.push_back(8'(op_count));
    payload.push_back(8'd0);
    put16(payload, 16'd0);
    for (int i = 0; i < op_count; i++) begin
      payload.push_back(8'(op_code[i]));
      payload.push_back(8'd0);
      put16(payload, op_address[i]);
      put32(payload, op_data[i]);
    end

    // Ethernet, IPv4 and UDP headers
    for (int k = 5; k >= 0; k--) frame.push_back(board_mac[8*k +: 8]);
    for (int k = 5; k >= 0; k--) frame.push_back(host_mac[8*k +: 8]);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, 16'(sequence_number));
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, host_ip);
    put32(frame, board_ip);
    for (int i = 14; i < 34; i += 2)
      sum += {frame[i], frame[i + 1]};
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    put16(frame, host_port);
    put16(frame, board_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return frame;
  endfunction

  // 1 when the frame is the reply to the request in flight
  function automatic bit take_reply(bytes_t frame);
    int at = 42;
    if (frame.size() < 58 || get16(frame, 12) != 16'h0800 || frame[23] != 8'd17)
      return 0;
    if (get16(frame, 34) != board_port || get16(frame, 36) != host_port)
      return 0;
    if (get16(frame, at) != 16'h5a54 || frame[at + 3] != 8'd2)
      return 0;
    if (get32(frame, at + 4) != session || get32(frame, at + 8) != sequence_number)
      return 0;
    packet_status = frame[at + 13];
    if (packet_status != 0)
      return 1;
    if (frame[at + 12] != 8'(op_count) || frame.size() < at + 16 + 8 * op_count)
      return 0;
    for (int i = 0; i < op_count; i++) begin
      op_status[i] = frame[at + 17 + 8 * i];
      op_data[i] = get32(frame, at + 20 + 8 * i);
    end
    return 1;
  endfunction

  // One request, resent with the same sequence number when no reply comes. done is 0 when
  // every try timed out.
  task automatic exchange(output bit done);
    bytes_t frame;
    longint deadline;
    sequence_number++;
    frame = request_frame();
    done = 0;
    packet_status = -1;
    for (int attempt = 0; attempt <= retries && !done; attempt++) begin
      received = {};
      send_frame(frame);
      deadline = longint'($time) + reply_timeout_ps;
      while (!done && longint'($time) < deadline) begin
        #100000;
        while (received.size() > 0 && !done)
          done = take_reply(received.pop_front());
      end
      if (!done)
        requests_lost++;
    end
    op_count = 0;
  endtask

  // Every request is made by this one process. Verilator inlines a task into each caller, and
  // the testbench calls transact from about sixty places, so the exchange and its frame
  // building were copied that often and took most of the build time.
  int requests_asked = 0;
  int requests_done = 0;
  bit request_replied;

  initial
    forever begin
      wait (requests_asked != requests_done);
      exchange(request_replied);
      requests_done++;
    end

  task automatic transact(output bit done);
    requests_asked++;
    wait (requests_done == requests_asked);
    done = request_replied;
  endtask

endmodule
