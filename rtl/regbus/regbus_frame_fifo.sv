// Request FIFO of the register bus. The writer appends a frame's
// bytes after a reserved kind byte and either commits the frame, filling in
// the kind, or drops it, so the reader only ever sees whole records. Words
// are SECDED protected. The writer side has the alive handshake of
// regbus_cdc_fifo. The reader never clears its pointer, it only skips to the
// writer's while it is in reset, so it takes new records as soon as its
// reset ends. A read takes four cycles: array, output register, syndrome,
// correction. A sweep reads the words outside the live window in cycles the
// reader leaves free and writes corrected ones back; it needs both sides on
// one clock. The window check is made a cycle ahead of the sweep's read.
module regbus_frame_fifo
  import ztrig_pkg::*;
  import regbus_gray::*;
#(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  output logic                  write_alive,
  input  logic                  frame_start,
  input  logic                  frame_write,
  input  logic [11:0]           frame_byte,
  input  logic                  frame_commit,
  input  logic [7:0]            frame_kind,
  input  logic                  frame_truncate,
  input  logic [ADDRESS_BITS:0] truncate_length,
  output logic                  frame_overflow,

  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic                  read_peer_alive,
  output logic                  read_available,
  output logic [ADDRESS_BITS:0] read_head,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                  read_busy,
  output logic [11:0]           read_byte,
  output logic                  read_corrected,
  output logic                  read_uncorrectable,
  input  logic                  release_record,
  input  logic [ADDRESS_BITS:0] release_pointer,
  input  logic                  flush,
  output logic                  sweep_corrected,
  output logic                  sweep_uncorrectable,
  output logic [ADDRESS_BITS-1:0] sweep_address
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

`ifndef SYNTHESIS
  logic [17:0] storage [DEPTH];

  initial
    for (int word = 0; word < DEPTH; word++)
      storage[word] = '0;
`endif

  // write side
  logic                    write_clear;
  logic [POINTER_BITS-1:0] committed;
  logic [POINTER_BITS-1:0] base;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] committed_gray;
  logic [POINTER_BITS-1:0] head_gray;
  logic [POINTER_BITS-1:0] head_gray_synced;
  logic [POINTER_BITS-1:0] head_seen;
  logic                    ram_write;
  logic [ADDRESS_BITS-1:0] ram_address;
  logic [11:0]             ram_byte;

  regbus_side_state u_write_state (
    .clk(write_clk),
    .rst(write_rst),
    .alive(write_alive),
    .clear(write_clear)
  );

  regbus_sync #(.WIDTH(POINTER_BITS)) u_to_write (
    .clk(write_clk),
    .data_in(head_gray),
    .data_out(head_gray_synced)
  );

  always_ff @(posedge write_clk)
    head_seen <= POINTER_BITS'(from_gray(16'(head_gray_synced)));

  // A byte is refused, and the frame marked, when it would come near the
  // reader's head. The fill level is one cycle old, so two words stay free.
  // Its compare is registered with it, because the room check lies in front
  // of the pointer's next value and the sweep's window offsets.
  logic room;
  logic start_room;

  always_ff @(posedge write_clk) begin
    room <= POINTER_BITS'(write_pointer - head_seen) < POINTER_BITS'(DEPTH - 2);
    start_room <= (committed - head_seen) < POINTER_BITS'(DEPTH - 2);
  end

  always_comb begin
    ram_write = 1'b0;
    ram_address = write_pointer[ADDRESS_BITS-1:0];
    ram_byte = frame_byte;
    if (frame_commit) begin
      ram_write = !frame_overflow && write_alive;
      ram_address = base[ADDRESS_BITS-1:0];
      ram_byte = {4'd0, frame_kind};
    end else if (frame_write) begin
      ram_write = room && !frame_overflow && write_alive;
    end
  end

  // the pointer's next value also feeds the sweep's window check
  logic [POINTER_BITS-1:0] write_pointer_next;

  always_comb
    if (write_clear)
      write_pointer_next = '0;
    else if (frame_start)
      write_pointer_next = committed + 1'b1;
    else if (!frame_commit && frame_write && room)
      write_pointer_next = write_pointer + 1'b1;
    else
      write_pointer_next = write_pointer;

  always_ff @(posedge write_clk) begin
    write_pointer <= write_pointer_next;
    if (write_clear) begin
      committed <= '0;
      base <= '0;
      frame_overflow <= 1'b1;
    end else if (frame_start) begin
      base <= committed;
      frame_overflow <= !write_alive || !start_room;
    end else if (frame_commit) begin
      if (!frame_overflow && write_alive)
        committed <= frame_truncate ? base + truncate_length : write_pointer;
    end else if (frame_write) begin
      if (!room)
        frame_overflow <= 1'b1;
    end
    committed_gray <= POINTER_BITS'(to_gray(16'(committed)));
  end

  // The array write trails by a cycle, still ahead of the committed pointer
  // reaching the reader. A sweep write-back takes the port only when the
  // writer leaves it free.
  logic                    array_write;
  logic [ADDRESS_BITS-1:0] array_address;
  logic [11:0]             array_data;
  logic                    sweep_back;
  logic [11:0]             read_data;
  logic                    read_follow;

  always_ff @(posedge write_clk) begin
    array_write <= ram_write || sweep_back;
    array_address <= ram_write ? ram_address : sweep_address;
    array_data <= ram_write ? ram_byte : read_data;
  end


  // read side
  logic [POINTER_BITS-1:0] committed_synced;
  logic [POINTER_BITS-1:0] committed_seen;
  logic                    write_alive_seen;
  logic [POINTER_BITS-1:0] head_next;
  logic                    reader_rst;

  regbus_sync #(.WIDTH(POINTER_BITS + 1)) u_to_read (
    .clk(read_clk),
    .data_in({write_alive, committed_gray}),
    .data_out({write_alive_seen, committed_synced})
  );

  always_ff @(posedge read_clk)
    committed_seen <= POINTER_BITS'(from_gray(16'(committed_synced)));
  assign read_peer_alive = write_alive_seen;

  // A local copy of the reset, because the reset net arrives late at the head pointer.
  always_ff @(posedge read_clk)
    reader_rst <= read_rst;

  assign read_follow = reader_rst || !write_alive_seen || flush;

  always_comb
    if (read_follow)
      head_next = committed_seen;
    else if (release_record)
      head_next = release_pointer;
    else
      head_next = read_head;

  always_ff @(posedge read_clk) begin
    read_head <= head_next;
    head_gray <= POINTER_BITS'(to_gray(16'(head_next)));
    read_available <= !read_follow && (release_record ? release_pointer != committed_seen
                                                       : read_head != committed_seen);
  end

  logic [ADDRESS_BITS-1:0] array_read_address;
  logic [17:0]             array_word;
  logic [17:0]             read_word;

  assign array_word = secded_encode(array_data);

  // The EBR's output register is used, because the array alone is slow to its first load.
  // Synthesis gets the primitive, since the memory inference leaves that register out.
`ifdef SYNTHESIS
  if (ADDRESS_BITS != 10)
    $error("regbus_frame_fifo: the DP16KD holds 1024 words of 18 bits");

  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"),
    .REGMODE_B("OUTREG"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CLKAMUX("CLKA"),
    .CLKBMUX("CLKB"),
    .GSR("DISABLED")
  ) u_ebr (
    .CLKA(write_clk), .CEA(array_write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
    .ADA4(array_address[0]), .ADA5(array_address[1]), .ADA6(array_address[2]),
    .ADA7(array_address[3]), .ADA8(array_address[4]), .ADA9(array_address[5]),
    .ADA10(array_address[6]), .ADA11(array_address[7]), .ADA12(array_address[8]),
    .ADA13(array_address[9]),
    .DIA0(array_word[0]), .DIA1(array_word[1]), .DIA2(array_word[2]), .DIA3(array_word[3]),
    .DIA4(array_word[4]), .DIA5(array_word[5]), .DIA6(array_word[6]), .DIA7(array_word[7]),
    .DIA8(array_word[8]), .DIA9(array_word[9]), .DIA10(array_word[10]), .DIA11(array_word[11]),
    .DIA12(array_word[12]), .DIA13(array_word[13]), .DIA14(array_word[14]),
    .DIA15(array_word[15]), .DIA16(array_word[16]), .DIA17(array_word[17]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(array_read_address[0]), .ADB5(array_read_address[1]), .ADB6(array_read_address[2]),
    .ADB7(array_read_address[3]), .ADB8(array_read_address[4]), .ADB9(array_read_address[5]),
    .ADB10(array_read_address[6]), .ADB11(array_read_address[7]),
    .ADB12(array_read_address[8]), .ADB13(array_read_address[9]),
    .DOB0(read_word[0]), .DOB1(read_word[1]), .DOB2(read_word[2]), .DOB3(read_word[3]),
    .DOB4(read_word[4]), .DOB5(read_word[5]), .DOB6(read_word[6]), .DOB7(read_word[7]),
    .DOB8(read_word[8]), .DOB9(read_word[9]), .DOB10(read_word[10]), .DOB11(read_word[11]),
    .DOB12(read_word[12]), .DOB13(read_word[13]), .DOB14(read_word[14]),
    .DOB15(read_word[15]), .DOB16(read_word[16]), .DOB17(read_word[17])
  );
`else
  logic [17:0] raw_word;

  always_ff @(posedge write_clk)
    if (array_write)
      storage[array_address] <= array_word;

  always_ff @(posedge read_clk) begin
    raw_word <= storage[array_read_address];
    read_word <= raw_word;
  end
`endif

  regbus_ecc_read #(.OUTPUT_REGISTER(1)) u_check (
    .clk(read_clk),
    .word(read_word),
    .data(read_data),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  assign read_byte = read_data;

  // Sweep, one word every 256 cycles. Live words lie between the reader's
  // head and the writer's pointer and are corrected on their single read, so
  // the sweep reads only words outside that window. The window is checked in
  // the cycle before the read, and the writer can take a word in that cycle
  // and another in the cycle of the read, so the word at the write pointer
  // and the one after it are skipped too. A write-back is dropped when the
  // writer has written anything since the read, because the word may have
  // joined the window since.
  //
  // The offsets of the check are registered a cycle earlier still, the
  // writer's from its next pointer, so the window's end is exact. They take
  // the reader's head of that earlier cycle, which can only lie behind the
  // head at the read unless the reader followed the writer, which stops the
  // sweep.
  logic [7:0]              sweep_prescale;
  logic [ADDRESS_BITS-1:0] sweep_next;
  logic [ADDRESS_BITS-1:0] sweep_offset;
  logic [POINTER_BITS-1:0] live_words;
  logic                    followed;
  logic [POINTER_BITS:0]   sweep_gap;
  logic                    sweep_clear;
  logic                    sweep_issue;
  logic [3:0]              sweep_pending;
  logic                    sweep_dirty;

  always_ff @(posedge read_clk) begin
    sweep_offset <= sweep_next - read_head[ADDRESS_BITS-1:0];
    live_words <= write_pointer_next - read_head;
    followed <= read_follow;
  end

  // The word's offset less the live words is negative inside the window and 0 or 1 at the
  // two skipped words.
  assign sweep_gap = {2'b0, sweep_offset} - {1'b0, live_words};
  assign sweep_issue = sweep_clear && !read_busy && write_alive && !read_follow;
  assign array_read_address = sweep_issue ? sweep_next : read_address;
  assign sweep_back = sweep_pending[3] && read_corrected && !sweep_dirty && !ram_write;

  always_ff @(posedge read_clk) begin
    if (reader_rst) begin
      sweep_prescale <= '0;
      sweep_clear <= 1'b0;
      sweep_pending <= '0;
      sweep_next <= '0;
    end else begin
      sweep_prescale <= sweep_prescale + 8'd1;
      sweep_clear <= sweep_prescale == 8'd255 && !sweep_gap[POINTER_BITS] && sweep_gap > 'd1
                     && !read_follow && !followed;
      sweep_pending <= {sweep_pending[2:0], sweep_issue};
      if (sweep_prescale == 8'd0 && !read_busy && write_alive && !read_follow)
        sweep_next <= sweep_next + 1'b1;
    end
    if (ram_write)
      sweep_dirty <= 1'b1;
    if (sweep_issue) begin
      sweep_address <= sweep_next;
      sweep_dirty <= 1'b0;
    end
    sweep_corrected <= sweep_pending[3] && read_corrected;
    sweep_uncorrectable <= sweep_pending[3] && read_uncorrectable;
  end

endmodule
