// Deskew slots of one link. The writer on the link's sclk fills slot (frame number mod 8) once a
// frame, body rows first and the frame word row last, and moves the slot's Gray count on the strobe
// edge, a cycle before the first row reaches the EBR. The reader on core_clk samples the count when
// it starts and then reads the rows in the writer's order, one a cycle, so it stays more than a
// cycle behind the writer. A slot is usable when its count moved since the last read, its frame
// number is the expected one and it was written complete. The rows past a slot's last row hold
// zero and are checked one a frame after the slot read. A row found wrong has its slot marked, and
// the writer zeroes the unused rows of that slot on its next visit.
module link_deskew
  import ztrig_pkg::*;
#(
  parameter int PAIRS = 3,
  parameter int LINK = 0,
  localparam int BODY_BITS = 38 * PAIRS - 24,
  localparam int WORDS = 1 + (BODY_BITS + 11) / 12,
  localparam int ROW_WORDS = (WORDS > 6) ? 4 : 2,
  localparam int ROWS = (WORDS + ROW_WORDS - 1) / ROW_WORDS,
  localparam int ROW_BITS = 12 * ROW_WORDS,
  localparam int RAM_BITS = 18 * ROW_WORDS,
  localparam int PADDED_BITS = ROW_BITS * ROWS - 12,
  localparam int HELD_BITS = ROW_BITS * (ROWS - 1)
) (
  input  logic                 write_clk,
  input  logic                 write_rst,
  input  logic [3:0]           write_phase,
  input  logic                 write_usable,
  input  logic [BODY_BITS-1:0] frame_body,
  input  logic                 frame_good,
  input  logic                 strobe_ahead,
  input  logic                 good_ahead,
  input  logic                 keep_ahead,
  input  logic [7:0]           number_ahead,

  input  logic                 read_clk,
  input  logic                 read_rst,
  input  logic                 read_start,
  input  logic [7:0]           read_frame,
  input  logic                 read_enable,
  output logic                 read_last,
  output logic [BODY_BITS-1:0] read_body,
  output logic                 read_usable,
  output ecc_event_t           ecc_event
);

  // slot content
  logic load;
  logic blank;
  logic take;
  logic [7:0] expected_frame;
  logic [7:0] slot_frame;
  logic [PADDED_BITS-1:0] slot_body;

  logic [7:0] strobe_frame;

  assign take = write_usable && frame_good;
  assign slot_frame = write_usable ? strobe_frame : expected_frame;
  assign slot_body = blank ? '0 : PADDED_BITS'({frame_body, {(PADDED_BITS - BODY_BITS){1'b0}}});

  // row 0 carries the frame word and the first body words
  function automatic logic [ROW_BITS-1:0] row_value(int row, logic [7:0] frame, logic complete,
                                                    logic [PADDED_BITS-1:0] body);
    if (row == 0)
      return {frame, complete, 3'd0, body[PADDED_BITS-1 -: ROW_BITS-12]};
    return body[PADDED_BITS-1-(ROW_BITS*row-12) -: ROW_BITS];
  endfunction

  // The rows go out in the order 1, 2, .., 0, one a cycle, the first on the strobe edge together
  // with the count. The frame word comes last and every row after the first takes its slot from
  // write_slot, so an upset there moves the frame word away and the frame is only late. A strobe
  // while rows are still going out is dropped, so that a counted slot is always written whole.
  function automatic logic [2:0] row_of(logic [2:0] order);
    return (order == 3'(ROWS - 1)) ? 3'd0 : order + 3'd1;
  endfunction

  logic writing;
  logic [2:0] write_slot;
  logic [2:0] write_order;
  logic [1:0] count [8];
  logic store_enable;
  logic [5:0] store_address;

  // repairs of unused rows, asked for by the reader per slot
  logic [7:0] repair_request;
  logic [7:0] repair_wanted;
  logic [7:0] repair_done;
  logic repairing;
  logic [3:0] repair_row;

  link_sync #(.WIDTH(8)) request_sync (
    .clk(write_clk),
    .rst(write_rst),
    .in(repair_request),
    .out(repair_wanted)
  );

  // The load and the blanking of the body are decided a cycle ahead, from the link's next frame
  // strobe and good flag and from the phase before 0, because the load fans out to every held
  // row. Only the choice by write_usable is left in front of the rows, so that a lock change
  // still acts on the same cycle.
  logic writing_next;
  logic strobe_load;
  logic strobe_blank;
  logic idle_load;
  logic [7:0] strobe_frame_next;
  logic [7:0] strobe_slots;
  logic [7:0] idle_slots;
  logic [7:0] counted;

  assign writing_next = !write_rst && (load || (writing && write_order != 3'(ROWS - 1)));
  assign strobe_frame_next = good_ahead ? number_ahead : expected_frame;

  always_ff @(posedge write_clk) begin
    strobe_load <= !writing_next && strobe_ahead;
    strobe_blank <= !writing_next && strobe_ahead && !keep_ahead;
    idle_load <= !writing_next && write_phase == 4'd9;
    strobe_frame <= strobe_frame_next;
    strobe_slots <= (!writing_next && strobe_ahead) ? 8'd1 << strobe_frame_next[2:0] : 8'd0;
    idle_slots <= (!writing_next && write_phase == 4'd9) ? 8'd1 << expected_frame[2:0] : 8'd0;
  end

  assign load = write_usable ? strobe_load : idle_load;
  assign blank = write_usable ? strobe_blank : idle_load;
  assign counted = write_usable ? strobe_slots : idle_slots;

  // slot counts, moved on the strobe edge
  always_ff @(posedge write_clk)
    for (int s = 0; s < 8; s++)
      if (write_rst)
        count[s] <= '0;
      else if (counted[s])
        count[s] <= {count[s][0], !count[s][1]};

  // A repair follows the frame word row and is cut short by the next strobe, in which case it is
  // done again on a later visit. Its completion is only reported on the edge that writes row 7.
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      writing <= 1'b0;
      repairing <= 1'b0;
      expected_frame <= '0;
      store_enable <= 1'b0;
      repair_done <= '0;
    end else if (load) begin
      writing <= 1'b1;
      repairing <= 1'b0;
      write_slot <= slot_frame[2:0];
      write_order <= 3'd1;
      expected_frame <= slot_frame + 8'd1;
      store_enable <= 1'b1;
      store_address <= {slot_frame[2:0], 3'd1};
    end else if (writing) begin
      store_address <= {write_slot, row_of(write_order)};
      write_order <= write_order + 3'd1;
      if (write_order == 3'(ROWS - 1)) begin
        writing <= 1'b0;
        repairing <= repair_wanted[write_slot] != repair_done[write_slot];
        repair_row <= 4'(ROWS);
      end
    end else if (repairing) begin
      if (repair_row[3]) begin
        repairing <= 1'b0;
        store_enable <= 1'b0;
        repair_done[write_slot] <= repair_wanted[write_slot];
      end else begin
        store_enable <= 1'b1;
        store_address <= {write_slot, repair_row[2:0]};
        repair_row <= repair_row + 4'd1;
      end
    end else
      store_enable <= 1'b0;
  end

  // Rows are held plain and shift towards store_row, and one encoder sits between store_row and
  // the EBR write port. Zeros shift in behind the frame word row, so the rows that follow it,
  // and with them the repair rows, are zero without a decode of their own.
  logic [ROW_BITS-1:0] store_row;
  logic [ROW_BITS-1:0] later_rows [ROWS-1];
  logic [RAM_BITS-1:0] store_data;

  always_ff @(posedge write_clk)
    if (load) begin
      store_row <= row_value(1, slot_frame, take, slot_body);
      for (int k = 1; k < ROWS; k++)
        later_rows[k-1] <= row_value((k + 1) % ROWS, slot_frame, take, slot_body);
    end else begin
      store_row <= later_rows[0];
      for (int k = 0; k < ROWS - 2; k++)
        later_rows[k] <= later_rows[k+1];
      later_rows[ROWS-2] <= '0;
    end

  always_comb
    for (int i = 0; i < ROW_WORDS; i++)
      store_data[18*i +: 18] = secded_encode(store_row[12*i +: 12]);

  // slot memory
  logic [5:0] read_address;
  logic [RAM_BITS-1:0] row_data;

  link_deskew_ram #(.DEPTH(64), .WIDTH(RAM_BITS)) ram (
    .write_clk,
    .write_enable(store_enable),
    .write_address(store_address),
    .write_data(store_data),
    .read_clk,
    .read_address,
    .read_data(row_data)
  );

  // slot counts into core_clk
  logic [15:0] count_flat;
  logic [15:0] count_synced;

  always_comb
    for (int s = 0; s < 8; s++)
      count_flat[2*s +: 2] = count[s];

  link_sync #(.WIDTH(16)) count_sync (
    .clk(read_clk),
    .rst(read_rst),
    .in(count_flat),
    .out(count_synced)
  );

  // read side, the first row addressed straight from read_start
  logic [1:0] seen [8];
  logic reading;
  logic [2:0] read_slot;
  logic [2:0] read_order;
  logic [7:0] expected;
  logic fresh;

  // Unused rows are checked in the cycle after a slot read. A row whose slot still waits for
  // its repair is passed over, so that one upset is counted once.
  logic [7:0] repair_answered;
  logic sweep_next;
  logic sweep_clear;
  logic sweep_now;
  logic [2:0] sweep_slot;
  logic [2:0] sweep_row;
  logic [5:0] sweep_checked;

  link_sync #(.WIDTH(8)) done_sync (
    .clk(read_clk),
    .rst(read_rst),
    .in(repair_done),
    .out(repair_answered)
  );

  // the slot compare is registered to keep it off the EBR address path
  assign sweep_now = sweep_next && !read_start && sweep_clear;

  always_ff @(posedge read_clk) begin
    sweep_next <= !read_rst && reading && read_order == 3'(ROWS - 1);
    sweep_clear <= repair_request[sweep_slot] == repair_answered[sweep_slot];
    if (read_rst) begin
      sweep_slot <= '0;
      sweep_row <= 3'(ROWS);
    end else if (sweep_next && !read_start) begin
      sweep_row <= (sweep_row == 3'd7) ? 3'(ROWS) : sweep_row + 3'd1;
      if (sweep_row == 3'd7)
        sweep_slot <= sweep_slot + 3'd1;
    end
    if (sweep_now)
      sweep_checked <= {sweep_slot, sweep_row};
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      reading <= 1'b0;
      fresh <= 1'b0;
      for (int s = 0; s < 8; s++)
        seen[s] <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_order <= 3'd1;
      read_slot <= read_frame[2:0];
      expected <= read_frame;
      fresh <= count_synced[2*read_frame[2:0] +: 2] != seen[read_frame[2:0]];
      seen[read_frame[2:0]] <= count_synced[2*read_frame[2:0] +: 2];
    end else if (reading) begin
      if (read_order == 3'(ROWS - 1))
        reading <= 1'b0;
      read_order <= read_order + 3'd1;
    end
  end

  assign read_address = read_start ? {read_frame[2:0], 3'd1} : sweep_now ? {sweep_slot, sweep_row}
                        : {read_slot, row_of(read_order)};

  // array, output register, syndrome, correction, collect
  logic [3:0] stage_valid;
  logic [3:0] stage_sweep;
  logic [2:0] stage_order [4];
  logic [5:0] syndrome [ROW_WORDS];
  logic [11:0] raw [ROW_WORDS];
  secded_result_t decoded [ROW_WORDS];

  // The decode takes two cycles, syndrome and then correction, because in one cycle it only
  // just met 167 MHz. Every data column of the Hsiao code has weight three and holds one of the
  // bit pairs 01, 02, 12 or 34, so the flips share four pair terms. A weight-three syndrome is a
  // column unless it holds bit 5 without bit 0 and one of bits 1 and 2.
  function automatic secded_result_t correct(logic [5:0] syndrome_value, logic [11:0] data);
    secded_result_t result;
    logic three;
    logic pair_01;
    logic pair_02;
    logic pair_12;
    logic pair_34;
    logic [11:0] flip;
    logic column;
    three = $countones(syndrome_value) == 3;
    pair_01 = three && syndrome_value[0] && syndrome_value[1];
    pair_02 = three && syndrome_value[0] && syndrome_value[2];
    pair_12 = three && syndrome_value[1] && syndrome_value[2];
    pair_34 = three && syndrome_value[3] && syndrome_value[4];
    flip = {pair_02 && syndrome_value[5], pair_01 && syndrome_value[5], pair_34 && syndrome_value[2],
            pair_34 && syndrome_value[1], pair_34 && syndrome_value[0], pair_12 && syndrome_value[4],
            pair_02 && syndrome_value[4], pair_01 && syndrome_value[4], pair_12 && syndrome_value[3],
            pair_02 && syndrome_value[3], pair_01 && syndrome_value[3], pair_01 && syndrome_value[2]};
    column = three && (!syndrome_value[5] || (syndrome_value[0] && (syndrome_value[1] || syndrome_value[2])));
    result.data = data ^ flip;
    result.corrected = $countones(syndrome_value) == 1 || column;
    result.uncorrectable = syndrome_value != '0 && !result.corrected;
    return result;
  endfunction

  always_ff @(posedge read_clk) begin
    stage_valid <= {stage_valid[2:0], (read_start || reading) && !read_rst};
    stage_sweep <= {stage_sweep[2:0], sweep_now && !read_rst};
    stage_order[0] <= read_start ? 3'd0 : read_order;
    for (int i = 1; i < 4; i++)
      stage_order[i] <= stage_order[i-1];
    for (int i = 0; i < ROW_WORDS; i++) begin
      syndrome[i] <= row_data[18*i+12 +: 6] ^ secded_check(row_data[18*i +: 12]);
      raw[i] <= row_data[18*i +: 12];
      decoded[i] <= correct(syndrome[i], raw[i]);
    end
  end

  // one event per row, naming the highest word that needed attention
  logic [ROW_BITS-1:0] row_plain;
  logic row_corrected;
  logic row_uncorrectable;
  logic [1:0] row_word;

  always_comb begin
    row_corrected = 1'b0;
    row_uncorrectable = 1'b0;
    row_word = 2'(ROW_WORDS - 1);
    for (int i = 0; i < ROW_WORDS; i++) begin
      row_plain[12*i +: 12] = decoded[i].data;
      row_corrected |= decoded[i].corrected;
      row_uncorrectable |= decoded[i].uncorrectable;
      if (decoded[i].corrected || decoded[i].uncorrectable)
        row_word = 2'(ROW_WORDS - 1 - i);
    end
  end

  always_ff @(posedge read_clk) begin
    ecc_event.corrected <= (stage_valid[3] || stage_sweep[3]) && row_corrected;
    ecc_event.uncorrectable <= (stage_valid[3] || stage_sweep[3]) && row_uncorrectable;
    ecc_event.ram <= 8'(64 + LINK);
    ecc_event.address <= stage_sweep[3] ? {2'd0, sweep_checked, row_word}
                         : {2'd0, read_slot, row_of(stage_order[3]), row_word};
  end

  // An unused row should read as zero, so a wrong one, correctable or not, is rewritten whole.
  always_ff @(posedge read_clk)
    if (read_rst)
      repair_request <= '0;
    else if (stage_sweep[3] && (row_corrected || row_uncorrectable))
      repair_request[sweep_checked[5:3]] <= !repair_request[sweep_checked[5:3]];

  // The frame word row comes last and goes straight into the output registers with the rows
  // collected before it.
  logic [HELD_BITS-1:0] held;
  logic clean;

  assign read_last = stage_valid[3] && stage_order[3] == 3'(ROWS - 1);

  always_ff @(posedge read_clk) begin
    if (stage_valid[3] && !read_last) begin
      held <= HELD_BITS'({held, row_plain});
      clean <= (stage_order[3] == 3'd0 || clean) && !row_uncorrectable;
    end
    if (read_last) begin
      read_body <= BODY_BITS'({row_plain[ROW_BITS-13:0], held} >> (PADDED_BITS - BODY_BITS));
      read_usable <= clean && fresh && read_enable && !row_uncorrectable
                     && row_plain[ROW_BITS-1 -: 8] == expected && row_plain[ROW_BITS-9];
    end
  end

endmodule
