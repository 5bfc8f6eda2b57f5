// Track datapath from aligned link content to per-lane fit results.
// The four axial tracks of a frame leave a queue one per cycle, so phi
// prediction, the four superlayer crossbars, candidate selection and the fit
// each serve all lanes in turn while the segments stay put for the frame.
// Lane results are collected and the frame leaves as one frame_result_t, a
// fixed DATAPATH_LATENCY cycles after aligned.valid.
module datapath
  import ztrig_pkg::*;
  import datapath_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  aligned_frame_t                     aligned,
  output frame_result_t                      result,

  input  logic                               ctrl_clk,
  input  table_port_t [TABLE_RAMS-1:0]       table_port,
  output logic [TABLE_RAMS-1:0][17:0]        table_read_data,
  output ecc_event_t                         phi_ecc,
  output ecc_event_t                         crossbar_ecc,
  output ecc_event_t                         fit_ecc
);

  localparam int WINDOW_STAGE = PHI_PREDICT_LATENCY - WINDOW_LEAD;
  localparam int CANDIDATE_STAGE = PHI_PREDICT_LATENCY + CROSSBAR_LATENCY;
  localparam int ARC_STAGE = CANDIDATE_STAGE - ARC_LEAD;
  localparam int CHOSEN_STAGE = CANDIDATE_STAGE + CANDIDATE_Z_LATENCY + SELECT_LATENCY;
  localparam int FIT_STAGE = CHOSEN_STAGE + FIT_LATENCY;

  // frame record, one entry per frame in flight
  typedef struct packed {
    logic [19:0]             frame;
    logic [ALL_LINKS-1:0]    unusable;
    logic [LANES-1:0]        track_valid;
    logic [LANES-1:0][8:0]   time_ns;
  } frame_record_t;

  (* ram_style = "logic" *) frame_record_t record [4];
  logic [1:0]              write_tag;
  track_t [LANES-1:0]      track;
  logic [LANES-1:0]        track_valid;

  for (genvar a = 0; a < LANES; a++) begin : g_track
    assign track[a] = unpack_track(aligned.axial[AXIAL_BODY*a +: AXIAL_BODY]);
    assign track_valid[a] = track[a].valid && !aligned.unusable[axial_link_bit(a)];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      write_tag <= '0;
    else if (aligned.valid)
      write_tag <= write_tag + 2'd1;
  end

  // The record is written a cycle after the frame, from a copy of the raw fields taken beside
  // it. Written straight from aligned, it shared the track decode with the queue, and that
  // decode was placed between the two, far from both.
  logic                  record_write;
  logic [1:0]            record_tag;
  logic [19:0]           record_frame;
  logic [ALL_LINKS-1:0]  record_unusable;
  logic [LANES-1:0]      record_track;
  logic [LANES-1:0][8:0] record_time;

  always_ff @(posedge core_clk) begin
    record_write <= aligned.valid;
    record_tag <= write_tag;
    record_frame <= aligned.frame;
    record_unusable <= aligned.unusable;
    for (int a = 0; a < LANES; a++) begin
      record_track[a] <= track[a].valid;
      record_time[a] <= track[a].time_ns;
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_write) begin
      frame_record_t entry;
      entry.frame = record_frame;
      entry.unusable = record_unusable;
      for (int a = 0; a < LANES; a++) begin
        entry.track_valid[a] = record_track[a] && !record_unusable[axial_link_bit(a)];
        entry.time_ns[a] = entry.track_valid[a] ? record_time[a] : 9'd0;
      end
      record[record_tag] <= entry;
    end
  end

  // lane queue, lane 0 leaves first
  slot_t [LANES-1:0] queue;
  slot_t [LANES-1:0] fresh;

  for (genvar a = 0; a < LANES; a++) begin : g_queue
    slot_t next;

    assign fresh[a].valid = 1'b1;
    assign fresh[a].lane = 2'(a);
    assign fresh[a].tag = write_tag;
    assign fresh[a].active = track_valid[a];
    assign fresh[a].phi0 = track[a].phi0;
    assign fresh[a].omega = track[a].omega;

    if (a == LANES - 1) begin : g_last
      assign next = '0;
    end else begin : g_inner
      assign next = queue[a+1];
    end

    always_ff @(posedge core_clk) begin
      if (core_rst)
        queue[a] <= '0;
      else if (aligned.valid)
        queue[a] <= fresh[a];
      else
        queue[a] <= next;
    end
  end

  // slot stream up to the arc read
  slot_t [ARC_STAGE:1] slot_at;

  for (genvar stage = 1; stage <= ARC_STAGE; stage++) begin : g_slot
    slot_t previous;

    if (stage == 1) begin : g_head
      assign previous = queue[0];
    end else begin : g_next
      assign previous = slot_at[stage-1];
    end

    always_ff @(posedge core_clk) begin
      slot_at[stage] <= previous;
      if (core_rst)
        slot_at[stage].valid <= 1'b0;
    end
  end

  // segment phi, held for the whole frame
  logic [SUPERLAYERS-1:0][7:0][15:0] segment_phi_value;
  logic [SUPERLAYERS-1:0][7:0]       segment_usable;

  segment_phi u_segment_phi (
    .core_clk,
    .load(aligned.valid),
    .stereo(aligned.stereo),
    .stereo_unusable(aligned.unusable[STEREO_LINKS-1:0]),
    .phi(segment_phi_value),
    .usable(segment_usable)
  );

  // phi prediction
  logic [SUPERLAYERS-1:0][15:0] phi_pred;
  logic [SUPERLAYERS-1:0]       reachable;

  phi_predict #(
    .TABLE_DIR(TABLE_DIR)
  ) u_phi_predict (
    .core_clk,
    .slot_in(queue[0]),
    .phi_pred,
    .reachable,
    .ctrl_clk,
    .table_port(table_port[PHI_TABLE_BASE +: 32]),
    .table_read_data(table_read_data[PHI_TABLE_BASE +: 32]),
    .ecc(phi_ecc)
  );

  // crossbars
  candidate_t [SUPERLAYERS-1:0][1:0] candidate;
  ecc_event_t [SUPERLAYERS-1:0]      window_ecc;
  slot_t                             window_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t                             track_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window_slot = slot_at[WINDOW_STAGE];
  assign track_slot = slot_at[PHI_PREDICT_LATENCY];

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_crossbar
    crossbar #(
      .SUPERLAYER(j),
      .TABLE_DIR(TABLE_DIR)
    ) u_crossbar (
      .core_clk,
      .window_slot,
      .track_active(track_slot.active && reachable[j]),
      .phi_pred(phi_pred[j]),
      .segment_phi(segment_phi_value[j]),
      .segment_usable(segment_usable[j]),
      .candidate(candidate[j]),
      .ctrl_clk,
      .table_port(table_port[WINDOW_TABLE_BASE + 2 * j +: 2]),
      .table_read_data(table_read_data[WINDOW_TABLE_BASE + 2 * j +: 2]),
      .ecc(window_ecc[j])
    );
  end

  always_ff @(posedge core_clk)
    crossbar_ecc <= ecc_pick(ecc_pick(window_ecc[0], window_ecc[1]),
                             ecc_pick(window_ecc[2], window_ecc[3]));

  // candidate z and selection
  point_t [SUPERLAYERS-1:0][1:0] point;
  point_t [SUPERLAYERS-1:0]      chosen;
  logic [SUPERLAYERS-1:0]        hit_mask;
  logic [SUPERLAYERS-1:0]        candidate_mask;

  always_comb
    for (int j = 0; j < SUPERLAYERS; j++)
      candidate_mask[j] = candidate[j][0].found;

  candidate_z u_candidate_z (
    .core_clk,
    .candidate,
    .point
  );

  candidate_select u_candidate_select (
    .core_clk,
    .point,
    .hit_mask,
    .chosen
  );

  // fit
  logic               fit_valid;
  logic signed [15:0] z0;
  logic signed [11:0] cot_theta;

  track_fit #(
    .TABLE_DIR(TABLE_DIR)
  ) u_track_fit (
    .core_clk,
    .arc_slot(slot_at[ARC_STAGE]),
    .mask(candidate_mask),
    .chosen,
    .fit_valid,
    .z0,
    .cot_theta,
    .ctrl_clk,
    .table_port(table_port[ARC_TABLE_BASE +: 20]),
    .table_read_data(table_read_data[ARC_TABLE_BASE +: 20]),
    .ecc(fit_ecc)
  );

  // slot tags and selection results carried to the fit output
  slot_tag_t [FIT_STAGE:ARC_STAGE+1] tag_at;
  logic [SUPERLAYERS-1:0]      mask_at [CHOSEN_STAGE+1:FIT_STAGE];
  logic [SUPERLAYERS-1:0][2:0] index_at [CHOSEN_STAGE+1:FIT_STAGE];

  always_ff @(posedge core_clk) begin
    tag_at[ARC_STAGE+1].valid <= slot_at[ARC_STAGE].valid && !core_rst;
    tag_at[ARC_STAGE+1].lane <= slot_at[ARC_STAGE].lane;
    tag_at[ARC_STAGE+1].tag <= slot_at[ARC_STAGE].tag;
    for (int stage = ARC_STAGE + 2; stage <= FIT_STAGE; stage++)
      tag_at[stage] <= core_rst ? '0 : tag_at[stage-1];
  end

  always_ff @(posedge core_clk) begin
    mask_at[CHOSEN_STAGE+1] <= hit_mask;
    for (int j = 0; j < SUPERLAYERS; j++)
      index_at[CHOSEN_STAGE+1][j] <= chosen[j].segment;
    for (int stage = CHOSEN_STAGE + 2; stage <= FIT_STAGE; stage++) begin
      mask_at[stage] <= mask_at[stage-1];
      index_at[stage] <= index_at[stage-1];
    end
  end

  // lane collection, the frame leaves with lane 3
  slot_tag_t done;

  assign done = tag_at[FIT_STAGE];

  always_ff @(posedge core_clk) begin
    if (core_rst)
      result.valid <= 1'b0;
    else
      result.valid <= done.valid && done.lane == 2'(LANES - 1);
  end

  frame_record_t done_record;

  assign done_record = record[done.tag];

  for (genvar a = 0; a < LANES; a++) begin : g_collect
    always_ff @(posedge core_clk) begin
      if (done.valid && done.lane == 2'(a)) begin
        result.lane[a].track_valid <= done_record.track_valid[a];
        result.lane[a].time_ns <= done_record.time_ns[a];
        result.lane[a].fit_valid <= fit_valid;
        result.lane[a].z0 <= fit_valid ? z0 : 16'sd0;
        result.lane[a].cot_theta <= fit_valid ? cot_theta : 12'sd0;
        result.lane[a].hit_mask <= mask_at[FIT_STAGE];
        result.lane[a].segment_index <= index_at[FIT_STAGE];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (done.valid && done.lane == 2'(LANES - 1)) begin
      result.frame <= done_record.frame;
      result.unusable <= done_record.unusable;
    end
  end

endmodule
