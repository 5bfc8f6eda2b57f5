// Reply builder and MAC transmit on eth_tx_clk. It sends an ARP reply or a
// UDP reply whose operation entries come from the engine's reply RAM, read
// four bytes ahead, and adds preamble, padding, FCS and the inter-frame gap.
// The IPv4 header checksum is summed over ten cycles before the preamble,
// and the FCS is run one stage behind the byte selection. The engine holds
// the descriptor until send_done, so it is used as it comes.
module regbus_tx
  import regbus_pkg::*;
(
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  input  logic        send,
  input  logic        send_arp,
  input  logic [47:0] send_mac,
  input  logic [31:0] send_ip,
  input  logic [15:0] send_port,
  input  logic [31:0] send_session,
  input  logic [31:0] send_sequence,
  input  logic [6:0]  send_count,
  input  logic [7:0]  send_status,
  input  logic [23:0] send_checksum,
  input  logic [1:0]  send_slot,
  output logic        send_done,

  output logic        reply_read,
  output logic [10:0] reply_address,
  input  logic [7:0]  reply_byte,

  output logic [7:0]  tx_data,
  output logic        tx_valid
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_SUM,
    T_PREAMBLE,
    T_FRAME,
    T_FCS,
    T_GAP
  } tx_state_t;

  tx_state_t state;

  // descriptor
  logic        arp;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [31:0] session;
  logic [31:0] sequence_number;
  logic [6:0]  count;
  logic [7:0]  status;
  logic [23:0] udp_sum;
  logic [16:0] udp_folded;
  logic [15:0] udp_checksum;
  logic [1:0]  slot;
  logic [47:0] own_mac;

  assign peer_mac = send_mac;
  assign peer_ip = send_ip;
  assign peer_port = send_port;
  assign session = send_session;
  assign sequence_number = send_sequence;
  assign count = send_count;
  assign status = send_status;
  assign udp_sum = send_checksum;
  assign slot = send_slot;

  logic [31:0] own_ip;

  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [10:0] frame_before_last;
  logic [15:0] ip_id;
  logic [19:0] ip_sum;
  logic [15:0] ip_checksum;
  logic [3:0]  term;
  logic [10:0] position;
  logic        position_last;
  logic [31:0] crc;

  // byte stage between selection and the pins
  typedef enum logic [1:0] {
    B_IDLE,
    B_PREAMBLE,
    B_FRAME,
    B_FCS
  } byte_kind_t;

  byte_kind_t staged_kind;
  logic [7:0] staged_byte;
  logic [1:0] staged_fcs;

  always_ff @(posedge eth_tx_clk)
    ip_checksum <= ~fold16(32'(ip_sum));

  // header terms for the IPv4 checksum, each registered before it is added
  logic [15:0] sum_term;
  logic [15:0] term_value;

  always_ff @(posedge eth_tx_clk)
    term_value <= sum_term;

  always_comb
    case (term)
      4'd0: sum_term = 16'h4500;
      4'd1: sum_term = ip_total;
      4'd2: sum_term = ip_id;
      4'd3: sum_term = 16'h4000;
      4'd4: sum_term = 16'h4011;
      4'd5: sum_term = own_ip[31:16];
      4'd6: sum_term = own_ip[15:0];
      4'd7: sum_term = peer_ip[31:16];
      default: sum_term = peer_ip[15:0];
    endcase

  // Byte at the current position of the frame. The header bytes are picked
  // in two steps to keep the mux shallow: one cycle ahead, each group of
  // eight positions picks its byte by a one-hot copy of the low bits of the
  // leading position, then the group is picked by the current position.
  // Payload bytes arrive from the reply RAM exactly when their reads, issued
  // four positions ahead, come back.
  logic [10:0] lead;
  logic [7:0]  lead_slot;

  function automatic logic [7:0] pick(logic [7:0] select, logic [63:0] bytes);
    logic [7:0] value;
    value = '0;
    for (int k = 0; k < 8; k++)
      if (select[k])
        value |= bytes[56 - 8 * k +: 8];
    return value;
  endfunction
  logic [7:0]  udp_group [8];
  logic [7:0]  arp_group [8];
  logic [7:0]  frame_byte;
  logic [3:0]  payload_due;

  always_ff @(posedge eth_tx_clk) begin
    udp_group[0] <= pick(lead_slot, {peer_mac[47:40], peer_mac[39:32], peer_mac[31:24], peer_mac[23:16], peer_mac[15:8], peer_mac[7:0], own_mac[47:40], own_mac[39:32]});
    udp_group[1] <= pick(lead_slot, {own_mac[31:24], own_mac[23:16], own_mac[15:8], own_mac[7:0], 8'h08, 8'h00, 8'h45, 8'h00});
    udp_group[2] <= pick(lead_slot, {ip_total[15:8], ip_total[7:0], ip_id[15:8], ip_id[7:0], 8'h40, 8'h00, 8'd64, 8'd17});
    udp_group[3] <= pick(lead_slot, {ip_checksum[15:8], ip_checksum[7:0], own_ip[31:24], own_ip[23:16], own_ip[15:8], own_ip[7:0], peer_ip[31:24], peer_ip[23:16]});
    udp_group[4] <= pick(lead_slot, {peer_ip[15:8], peer_ip[7:0], UDP_PORT[15:8], UDP_PORT[7:0], peer_port[15:8], peer_port[7:0], udp_length[15:8], udp_length[7:0]});
    udp_group[5] <= pick(lead_slot, {udp_checksum[15:8], udp_checksum[7:0], MAGIC[15:8], MAGIC[7:0], VERSION, TYPE_REPLY, session[31:24], session[23:16]});
    udp_group[6] <= pick(lead_slot, {session[15:8], session[7:0], sequence_number[31:24], sequence_number[23:16], sequence_number[15:8], sequence_number[7:0], {1'b0, count}, status});
    udp_group[7] <= 8'h00;
  end

  always_ff @(posedge eth_tx_clk) begin
    arp_group[0] <= pick(lead_slot, {peer_mac[47:40], peer_mac[39:32], peer_mac[31:24], peer_mac[23:16], peer_mac[15:8], peer_mac[7:0], own_mac[47:40], own_mac[39:32]});
    arp_group[1] <= pick(lead_slot, {own_mac[31:24], own_mac[23:16], own_mac[15:8], own_mac[7:0], 8'h08, 8'h06, 8'h00, 8'h01});
    arp_group[2] <= pick(lead_slot, {8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02, own_mac[47:40], own_mac[39:32]});
    arp_group[3] <= pick(lead_slot, {own_mac[31:24], own_mac[23:16], own_mac[15:8], own_mac[7:0], own_ip[31:24], own_ip[23:16], own_ip[15:8], own_ip[7:0]});
    arp_group[4] <= pick(lead_slot, {peer_mac[47:40], peer_mac[39:32], peer_mac[31:24], peer_mac[23:16], peer_mac[15:8], peer_mac[7:0], peer_ip[31:24], peer_ip[23:16]});
    arp_group[5] <= pick(lead_slot, {peer_ip[15:8], peer_ip[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    arp_group[6] <= 8'h00;
    arp_group[7] <= 8'h00;
  end

  always_comb
    if (payload_due[3])
      frame_byte = reply_byte;
    else if (arp)
      frame_byte = arp_group[position[5:3]];
    else
      frame_byte = udp_group[position[5:3]];

  // reply RAM, four bytes ahead, decided one cycle early from the lead
  logic [10:0] read_until;
  logic [8:0]  read_offset;

  assign reply_address = {slot, read_offset};

  always_ff @(posedge eth_tx_clk) begin
    reply_read <= state == T_FRAME && !arp && lead >= 11'd54 && lead < read_until;
    if (state != T_FRAME)
      read_offset <= '0;
    else if (reply_read)
      read_offset <= read_offset + 9'd1;
    payload_due <= {payload_due[2:0], reply_read};
  end

  // pins stage, with the FCS
  always_ff @(posedge eth_tx_clk) begin
    tx_valid <= staged_kind != B_IDLE && !eth_tx_rst;
    case (staged_kind)
      B_PREAMBLE: begin
        tx_data <= staged_byte;
        crc <= 32'hFFFFFFFF;
      end
      B_FRAME: begin
        tx_data <= staged_byte;
        crc <= crc32_byte(crc, staged_byte);
      end
      B_FCS:
        tx_data <= ~crc[8 * staged_fcs +: 8];
      default:
        tx_data <= 8'h00;
    endcase
  end

  // The last position of every state is flagged a cycle ahead, so that the position's next
  // value never waits for an 11-bit compare. Each state starts at position 0, which is never
  // its last.
  always_ff @(posedge eth_tx_clk) begin
    send_done <= 1'b0;
    staged_kind <= B_IDLE;
    staged_byte <= frame_byte;
    staged_fcs <= position[1:0];
    position_last <= 1'b0;

    if (eth_tx_rst) begin
      state <= T_IDLE;
      ip_id <= '0;
    end else begin
      case (state)
        T_IDLE:
          if (send) begin
            // taken here like the own addresses, because it steers the byte multiplexer
            arp <= send_arp;
            own_mac <= mac_address;
            own_ip <= ip_address;
            ip_total <= 16'd44 + {6'd0, send_count, 3'd0};
            udp_length <= 16'd24 + {6'd0, send_count, 3'd0};
            read_until <= 11'd54 + {1'b0, send_count, 3'd0};
            frame_before_last <= send_arp || send_count == 7'd0 ? 11'd58
                                 : 11'd56 + {1'b0, send_count, 3'd0};
            ip_sum <= '0;
            term <= '0;
            position <= '0;
            if (send_arp)
              state <= T_PREAMBLE;
            else
              state <= T_SUM;
          end

        T_SUM: begin
          if (term != 4'd0)
            ip_sum <= ip_sum + 20'(term_value);
          term <= term + 4'd1;
          case (term)
            4'd0: udp_folded <= {1'b0, udp_sum[15:0]} + {9'd0, udp_sum[23:16]};
            4'd1: udp_folded <= {1'b0, udp_folded[15:0]} + {16'd0, udp_folded[16]};
            4'd2: udp_checksum <= udp_folded[15:0] == 16'hFFFF ? 16'hFFFF : ~udp_folded[15:0];
            default: ;
          endcase
          if (term == 4'd9)
            state <= T_PREAMBLE;
        end

        T_PREAMBLE: begin
          staged_kind <= B_PREAMBLE;
          staged_byte <= position_last ? 8'hD5 : 8'h55;
          position <= position + 11'd1;
          position_last <= position == 11'd6;
          lead <= position_last ? 11'd1 : 11'd0;
          lead_slot <= position_last ? 8'b0000_0010 : 8'b0000_0001;
          if (position_last) begin
            position <= '0;
            state <= T_FRAME;
          end
        end

        T_FRAME: begin
          staged_kind <= B_FRAME;
          position <= position + 11'd1;
          lead <= lead + 11'd1;
          lead_slot <= {lead_slot[6:0], lead_slot[7]};
          position_last <= position == frame_before_last;
          if (position_last) begin
            position <= '0;
            state <= T_FCS;
          end
        end

        T_FCS: begin
          staged_kind <= B_FCS;
          position <= position + 11'd1;
          position_last <= position == 11'd2;
          if (position_last) begin
            position <= '0;
            state <= T_GAP;
          end
        end

        default: begin
          position <= position + 11'd1;
          position_last <= position == 11'd10;
          if (position_last) begin
            if (!arp)
              ip_id <= ip_id + 16'd1;
            send_done <= 1'b1;
            state <= T_IDLE;
          end
        end
      endcase
    end
  end

endmodule
