// One bank of the history or the readout buffer: 1024-word EBRs stacked in depth.
// Port A takes the owner's writes. Port B reads, and writes the sweep's
// repairs at the read address, so neither port needs a multiplexer in front.
module readout_bank
  import ztrig_pkg::*;
  import readout_pkg::*;
#(
  parameter int RAMS = 4,
  parameter int ADDRESS_BITS = 12,
  parameter bit CORRECT = 1
) (
  input  logic                    core_clk,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [17:0]             write_word,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    repair_enable,
  input  logic [17:0]             repair_word,
  output bank_check_t             read_check,
  output bank_read_t              read_result
);

  localparam int SELECT_BITS = ADDRESS_BITS > 10 ? ADDRESS_BITS - 10 : 1;

  function automatic logic [SELECT_BITS-1:0] ram_of(logic [ADDRESS_BITS-1:0] address);
    if (ADDRESS_BITS > 10)
      return SELECT_BITS'(address >> 10);
    return '0;
  endfunction

  // Commands are registered here, next to the EBRs, because the banks are
  // spread over the device and the arbitration in front of them is deep.
  logic                    write_held;
  logic [ADDRESS_BITS-1:0] write_address_held;
  logic [17:0]             write_word_held;
  logic                    read_held;
  logic [ADDRESS_BITS-1:0] read_address_held;
  logic                    repair_held;
  logic [17:0]             repair_word_held;

  always_ff @(posedge core_clk) begin
    write_held <= write_enable;
    write_word_held <= write_word;
    read_held <= read_enable;
    repair_held <= repair_enable;
  end

  // Every bank sees the same read address and repair word, and in the buffer the same write
  // address, so synthesis would merge these registers across the banks and one copy would drive
  // the EBRs of the whole device.
  kept_register #(.WIDTH(2 * ADDRESS_BITS + 18)) u_held (
    .clk(core_clk),
    .set(1'b0),
    .d({write_address, read_address, repair_word}),
    .q({write_address_held, read_address_held, repair_word_held})
  );

  logic [RAMS-1:0][17:0]  ram_word_held;
  logic [17:0]            selected;

  // EBRs with their output registers in use. Synthesis gets the primitive,
  // because the memory inference leaves the output register out and an EBR
  // without it is slow to its first load.
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic ram_write;
    logic ram_repair;

    assign ram_write = write_held && ram_of(write_address_held) == SELECT_BITS'(ram);
    assign ram_repair = repair_held && ram_of(read_address_held) == SELECT_BITS'(ram);

`ifdef SYNTHESIS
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
      .CLKA(core_clk), .CEA(ram_write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(write_address_held[0]), .ADA5(write_address_held[1]),
      .ADA6(write_address_held[2]), .ADA7(write_address_held[3]),
      .ADA8(write_address_held[4]), .ADA9(write_address_held[5]),
      .ADA10(write_address_held[6]), .ADA11(write_address_held[7]),
      .ADA12(write_address_held[8]), .ADA13(write_address_held[9]),
      .DIA0(write_word_held[0]), .DIA1(write_word_held[1]), .DIA2(write_word_held[2]),
      .DIA3(write_word_held[3]), .DIA4(write_word_held[4]), .DIA5(write_word_held[5]),
      .DIA6(write_word_held[6]), .DIA7(write_word_held[7]), .DIA8(write_word_held[8]),
      .DIA9(write_word_held[9]), .DIA10(write_word_held[10]), .DIA11(write_word_held[11]),
      .DIA12(write_word_held[12]), .DIA13(write_word_held[13]), .DIA14(write_word_held[14]),
      .DIA15(write_word_held[15]), .DIA16(write_word_held[16]), .DIA17(write_word_held[17]),
      .DIB0(repair_word_held[0]), .DIB1(repair_word_held[1]), .DIB2(repair_word_held[2]),
      .DIB3(repair_word_held[3]), .DIB4(repair_word_held[4]), .DIB5(repair_word_held[5]),
      .DIB6(repair_word_held[6]), .DIB7(repair_word_held[7]), .DIB8(repair_word_held[8]),
      .DIB9(repair_word_held[9]), .DIB10(repair_word_held[10]), .DIB11(repair_word_held[11]),
      .DIB12(repair_word_held[12]), .DIB13(repair_word_held[13]), .DIB14(repair_word_held[14]),
      .DIB15(repair_word_held[15]), .DIB16(repair_word_held[16]), .DIB17(repair_word_held[17]),
      .CLKB(core_clk), .CEB(read_held || ram_repair), .OCEB(1'b1), .WEB(ram_repair), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(read_address_held[0]), .ADB5(read_address_held[1]),
      .ADB6(read_address_held[2]), .ADB7(read_address_held[3]),
      .ADB8(read_address_held[4]), .ADB9(read_address_held[5]),
      .ADB10(read_address_held[6]), .ADB11(read_address_held[7]),
      .ADB12(read_address_held[8]), .ADB13(read_address_held[9]),
      .DOB0(ram_word_held[ram][0]), .DOB1(ram_word_held[ram][1]), .DOB2(ram_word_held[ram][2]),
      .DOB3(ram_word_held[ram][3]), .DOB4(ram_word_held[ram][4]), .DOB5(ram_word_held[ram][5]),
      .DOB6(ram_word_held[ram][6]), .DOB7(ram_word_held[ram][7]), .DOB8(ram_word_held[ram][8]),
      .DOB9(ram_word_held[ram][9]), .DOB10(ram_word_held[ram][10]), .DOB11(ram_word_held[ram][11]),
      .DOB12(ram_word_held[ram][12]), .DOB13(ram_word_held[ram][13]), .DOB14(ram_word_held[ram][14]),
      .DOB15(ram_word_held[ram][15]), .DOB16(ram_word_held[ram][16]), .DOB17(ram_word_held[ram][17])
    );
`else
    logic [17:0] memory [1024];
    logic [17:0] ram_word;

    initial begin
      for (int word = 0; word < 1024; word++)
        memory[word] = '0;
    end

    // A write on port B leaves the port's output as it was (WRITEMODE_B "NORMAL").
    always_ff @(posedge core_clk) begin
      if (ram_write)
        memory[write_address_held[9:0]] <= write_word_held;
      if (ram_repair)
        memory[read_address_held[9:0]] <= repair_word_held;
    end

    always_ff @(posedge core_clk) begin
      if (read_held)
        ram_word <= memory[read_address_held[9:0]];
      ram_word_held[ram] <= ram_word;
    end
`endif
  end

  // A bank of several EBRs registers its select before the decode, which
  // costs it one more cycle of read latency.
  if (RAMS > 1) begin : g_select
    logic [SELECT_BITS-1:0] read_select;
    logic [SELECT_BITS-1:0] select_held;

    always_ff @(posedge core_clk) begin
      if (read_held)
        read_select <= ram_of(read_address_held);
      select_held <= read_select;
    end

    always_ff @(posedge core_clk) begin
      if (int'(select_held) < RAMS)
        selected <= ram_word_held[select_held];
      else
        selected <= '0;
    end
  end else begin : g_single
    assign selected = ram_word_held[0];
  end

  // The syndrome is registered beside the word. Its XORs of up to nine bits
  // take two LUT levels, which fit behind the EBR output register. The
  // register is cleared in every cycle in which no read of this bank
  // returns, so a reader that reads one bank at a time can OR the banks
  // together instead of selecting one.
  localparam int RETURN_STAGES = RAMS > 1 ? 3 : 2;

  logic [RETURN_STAGES-1:0] returning;

  always_ff @(posedge core_clk)
    returning <= {returning[RETURN_STAGES-2:0], read_held};

  always_ff @(posedge core_clk) begin
    if (returning[RETURN_STAGES-1]) begin
      read_check.word <= selected;
      read_check.syndrome <= selected[17:12] ^ secded_check(selected[11:0]);
    end else begin
      read_check <= '0;
    end
  end

  // A bank that is read one at a time leaves the correction to its reader.
  if (CORRECT) begin : g_correct
    always_ff @(posedge core_clk)
      read_result <= corrected_read(read_check);
  end else begin : g_raw
    assign read_result = '0;
  end

`ifndef SYNTHESIS
  // The EBR returns undefined data when both ports meet on one word.
  always_ff @(posedge core_clk) begin
    if (write_held && read_held && write_address_held == read_address_held)
      $error("readout_bank: read and write of word %0d in one cycle", write_address_held);
    if (write_held && repair_held && write_address_held == read_address_held)
      $error("readout_bank: two writes of word %0d in one cycle", write_address_held);
    if (read_held && repair_held)
      $error("readout_bank: read and repair in one cycle");
  end
`endif

endmodule
