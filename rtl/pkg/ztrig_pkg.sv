// Shared formats and constants of the z-vertex trigger image
package ztrig_pkg;

  // frame timing
  localparam int CYCLES_PER_FRAME = 10;

  // link counts
  localparam int AXIAL_LINKS = 4;
  localparam int STEREO_LINKS = 8;
  localparam int ALL_LINKS = 13;
  localparam int TIMING_LINK = 12;
  localparam int SUPERLAYERS = 4;
  localparam int LANES = 4;
  localparam int SEGMENTS_PER_LINK = 4;
  localparam int SEGMENTS_PER_SUPERLAYER = 8;

  // link word widths
  localparam int AXIAL_PAIRS = 2;
  localparam int STEREO_PAIRS = 3;
  localparam int AXIAL_BODY = 52;
  localparam int STEREO_BODY = 90;
  localparam int TIMING_BODY = 14;

  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_IDLE = 2'b01;

  // link_unusable bit positions
  function automatic int axial_link_bit(int link);
    return 8 + link;
  endfunction

  // axial track
  typedef struct packed {
    logic              valid;
    logic [15:0]       phi0;
    logic signed [13:0] omega;
    logic [8:0]        time_ns;
  } track_t;

  function automatic track_t unpack_track(logic [AXIAL_BODY-1:0] body);
    track_t track;
    track.valid = body[51];
    track.phi0 = body[50:35];
    track.omega = body[34:21];
    track.time_ns = body[20:12];
    return track;
  endfunction

  // stereo segment
  typedef struct packed {
    logic       valid;
    logic [8:0] wire_number;
    logic [7:0] drift;
    logic       left;
  } segment_t;

  function automatic segment_t unpack_segment(logic [STEREO_BODY-1:0] body, int position);
    segment_t segment;
    logic [21:0] field;
    field = body[STEREO_BODY-1-22*position -: 22];
    segment.valid = field[21];
    segment.wire_number = field[20:12];
    segment.drift = field[11:4];
    segment.left = field[3];
    return segment;
  endfunction

  // timing link body
  typedef struct packed {
    logic        revolution;
    logic        accept;
    logic [11:0] value;
  } timing_t;

  // decision block body
  typedef struct packed {
    logic        trigger;
    logic        z_track;
    logic        beam_gas_veto;
    logic [5:0]  z_peak;
    logic        z_peak_valid;
    logic [2:0]  inside_count;
    logic [2:0]  outside_count;
    logic [5:0]  event_time;
    logic        event_time_valid;
    logic [2:0]  tracks;
    logic [12:0] link_unusable;
    logic        reference_lost;
    logic        latency_unverified;
    logic        ecc_alarm;
    logic [9:0]  spare;
  } decision_t;

  // host and scrubber side of a table RAM, ctrl_clk
  typedef struct packed {
    logic        enable;
    logic        write;
    logic [9:0]  address;
    logic [17:0] write_data;
  } table_port_t;

  // one ECC observation from a datapath read, core_clk
  typedef struct packed {
    logic       corrected;
    logic       uncorrectable;
    logic [7:0] ram;
    logic [9:0] address;
  } ecc_event_t;

  // table RAM numbering
  localparam int PHI_TABLE_BASE = 0;      // lane * 8 + superlayer * 2 + word
  localparam int WINDOW_TABLE_BASE = 32;  // superlayer * 2 + copy
  localparam int ARC_TABLE_BASE = 40;     // lane * 4 + superlayer
  localparam int RECIP_TABLE_BASE = 56;   // lane
  localparam int TABLE_RAMS = 60;

  // one frame of aligned link content, core_clk
  typedef struct packed {
    logic                              valid;
    logic [19:0]                       frame;
    logic [ALL_LINKS-1:0]              unusable;
    logic [AXIAL_LINKS*AXIAL_BODY-1:0] axial;
    logic [STEREO_LINKS*STEREO_BODY-1:0] stereo;
  } aligned_frame_t;

  // one lane's result for a frame, core_clk
  typedef struct packed {
    logic               track_valid;
    logic [8:0]         time_ns;
    logic               fit_valid;
    logic signed [15:0] z0;
    logic signed [11:0] cot_theta;
    logic [3:0]         hit_mask;
    logic [3:0][2:0]    segment_index;
  } lane_result_t;

  // the datapath's result for one frame, valid for one cycle
  typedef struct packed {
    logic                         valid;
    logic [19:0]                  frame;
    logic [ALL_LINKS-1:0]         unusable;
    lane_result_t [LANES-1:0]     lane;
  } frame_result_t;

  // geometry constants, as functions because Icarus has no unpacked array parameters
  function automatic int pitch(int superlayer);
    case (superlayer)
      0: return 104858;
      1: return 87381;
      2: return 65536;
      default: return 52429;
    endcase
  endfunction

  function automatic int drift_gain(int superlayer);
    case (superlayer)
      0: return 712;
      1: return 427;
      2: return 305;
      default: return 237;
    endcase
  endfunction

  function automatic int stereo_constant(int superlayer);
    case (superlayer)
      0: return 1569;
      1: return -2413;
      2: return 3136;
      default: return -3763;
    endcase
  endfunction

  // PRBS-15 keystream, first bit at the top
  function automatic logic [113:0] keystream(logic [7:0] frame);
    logic [14:0] state;
    logic [113:0] stream;
    logic next;
    state = {frame, 7'b1011001};
    for (int i = 113; i >= 0; i--) begin
      next = state[14] ^ state[13];
      state = {state[13:0], next};
      stream[i] = next;
    end
    return stream;
  endfunction

  // SECDED (18,12) Hsiao code
  function automatic logic [5:0] hsiao_column(int bit_index);
    case (bit_index)
      0: return 6'd7;
      1: return 6'd11;
      2: return 6'd13;
      3: return 6'd14;
      4: return 6'd19;
      5: return 6'd21;
      6: return 6'd22;
      7: return 6'd25;
      8: return 6'd26;
      9: return 6'd28;
      10: return 6'd35;
      default: return 6'd37;
    endcase
  endfunction

  function automatic logic [5:0] secded_check(logic [11:0] data);
    logic [5:0] check;
    check = '0;
    for (int k = 0; k < 12; k++)
      if (data[k])
        check = check ^ hsiao_column(k);
    return check;
  endfunction

  function automatic logic [17:0] secded_encode(logic [11:0] data);
    return {secded_check(data), data};
  endfunction

  // Word bits that feed syndrome bit row, split into groups of at most four:
  // the check bit first, then the data bits of that row in ascending order.
  function automatic logic [17:0] syndrome_group_mask(int row, int group);
    logic [17:0] mask;
    int rank;
    mask = '0;
    rank = 0;
    for (int position = 0; position < 18; position++) begin
      logic member;
      logic [5:0] column;
      column = hsiao_column(position);
      if (position >= 12)
        member = position - 12 == row;
      else
        member = column[row];
      if (member) begin
        if (rank / 4 == group)
          mask[position] = 1'b1;
        rank++;
      end
    end
    return mask;
  endfunction

  typedef struct packed {
    logic [11:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic secded_result_t secded_decode(logic [17:0] word);
    secded_result_t result;
    logic [5:0] syndrome;
    logic [11:0] data;
    logic corrected;
    logic uncorrectable;
    syndrome = word[17:12] ^ secded_check(word[11:0]);
    data = word[11:0];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 6'd0) begin
      if ($countones(syndrome) == 1)
        corrected = 1'b1;
      else begin
        uncorrectable = 1'b1;
        for (int k = 0; k < 12; k++)
          if (syndrome == hsiao_column(k)) begin
            data[k] = ~data[k];
            corrected = 1'b1;
            uncorrectable = 1'b0;
          end
      end
    end
    result.data = data;
    result.corrected = corrected;
    result.uncorrectable = uncorrectable;
    return result;
  endfunction

  // one bit per syndrome, set for the syndromes of a single-bit error
  function automatic logic [63:0] secded_single_errors();
    logic [63:0] table_bits;
    for (int syndrome = 0; syndrome < 64; syndrome++) begin
      table_bits[syndrome] = $countones(6'(syndrome)) == 1;
      for (int k = 0; k < 12; k++)
        if (6'(syndrome) == hsiao_column(k))
          table_bits[syndrome] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [63:0] SECDED_SINGLE_ERROR = secded_single_errors();

  // The result of secded_decode from the word and its syndrome. The flags are
  // read from the table, which keeps synthesis from chaining them behind the
  // bit corrections and a count of ones.
  function automatic secded_result_t secded_correct(logic [17:0] word, logic [5:0] syndrome);
    secded_result_t outcome;
    logic [11:0]    data;
    // Icarus takes no variable bit select of a struct member, so the bits are collected first.
    for (int k = 0; k < 12; k++)
      data[k] = word[k] ^ (syndrome == hsiao_column(k));
    outcome.data = data;
    outcome.corrected = SECDED_SINGLE_ERROR[syndrome];
    outcome.uncorrectable = !SECDED_SINGLE_ERROR[syndrome] && syndrome != 6'd0;
    return outcome;
  endfunction

endpackage
