// Host access and scrubbing of the table RAMs through their ctrl ports.
// Each ctrl cycle the port goes to a host read, a host write, the scrubber's
// write-back or its next read, in that order, and writes wait for an edge at
// least one core cycle from every datapath table read. The scrubber has one
// word in flight and drops its write-back when the host wrote that word.
module table_access
  import ztrig_pkg::*;
#(
  // zero selects the datapath's own schedule below
  parameter logic [TABLE_RAMS-1:0][9:0] READ_PHASES = '0
) (
  input  logic                          core_clk,
  input  logic                          mid_edge,
  input  logic                          aligned_valid,

  input  logic                          ctrl_clk,
  input  logic                          ctrl_rst,
  input  logic                          start,
  input  logic                          write,
  input  logic [5:0]                    table_number,
  input  logic [9:0]                    address,
  input  logic [17:0]                   write_data,
  output logic                          done,
  output logic [17:0]                   read_data,
  output ecc_event_t                    scrub_event,

  output table_port_t [TABLE_RAMS-1:0]  table_port,
  input  logic [TABLE_RAMS-1:0][17:0]   table_read_data
);

  // Read phases of the datapath's table reads, as the datapath documents them:
  // bit p set when the core edge that ends cycle p of the frame (aligned.valid
  // high in cycle 0) takes a read address that the datapath uses.
  function automatic logic [TABLE_RAMS-1:0][9:0] datapath_read_phases();
    logic [TABLE_RAMS-1:0][9:0] phases;
    phases = '0;
    for (int number = 0; number < TABLE_RAMS; number++) begin
      if (number < WINDOW_TABLE_BASE)
        phases[number][1 + number / 8] = 1'b1;
      else if (number < ARC_TABLE_BASE)
        phases[number] = number % 2 == 0 ? 10'b0000110000 : 10'b0011000000;
      else if (number < RECIP_TABLE_BASE)
        phases[number][(9 + (number - ARC_TABLE_BASE) / 4) % 10] = 1'b1;
      else
        phases[number][number - RECIP_TABLE_BASE] = 1'b1;
    end
    return phases;
  endfunction

  localparam logic [TABLE_RAMS-1:0][9:0] PHASES = READ_PHASES == '0 ? datapath_read_phases() : READ_PHASES;

  // A write must keep one core cycle away from every read of its table.
  function automatic logic [9:0] guarded(logic [9:0] phases);
    return phases | {phases[8:0], phases[9]} | {phases[0], phases[9:1]};
  endfunction

  // Every table needs a free phase of either parity, because the parity of the
  // shared edges against the frame is not known.
  for (genvar number = 0; number < TABLE_RAMS; number++) begin : g_phase_check
    if ((guarded(PHASES[number]) & 10'b0101010101) == 10'b0101010101
        || (guarded(PHASES[number]) & 10'b1010101010) == 10'b1010101010) begin : g_error
      $error("table_access: table %0d has no free write phase of one parity", number);
    end
  end

  // cycle of the frame on the core side
  logic [3:0] cycle;

  always_ff @(posedge core_clk) begin
    if (aligned_valid)
      cycle <= 4'd1;
    else if (cycle >= 4'd9)
      cycle <= 4'd0;
    else
      cycle <= cycle + 4'd1;
  end

  // A port write launched from the ctrl edge after next lands on the core
  // edge that ends cycle + 5 of the frame, counted from the cycle in which
  // this phase is registered. It is registered on mid edges only, so the ctrl
  // edge between two of them takes it with 8 ns on either side.
  logic [3:0] landing;

  always_ff @(posedge core_clk)
    if (mid_edge)
      landing <= cycle >= 4'd5 ? cycle - 4'd5 : cycle + 4'd5;

  logic [3:0] landing_ctrl;

  always_ff @(posedge ctrl_clk)
    landing_ctrl <= landing;

  function automatic logic write_free(logic [5:0] number, logic [3:0] phase);
    logic [9:0] busy;
    busy = number < 6'(TABLE_RAMS) ? guarded(PHASES[number]) : '0;
    return !busy[phase];
  endfunction

  // host access sequence, triplicated
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT_SLOT,
    HOST_READING,
    HOST_FINISH
  } host_state_t;

  // scrubber sequence, triplicated with its word position
  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READING,
    SCRUB_PENDING
  } scrub_phase_t;

  typedef struct packed {
    scrub_phase_t phase;
    logic [1:0]   age;
    logic         killed;
    logic [5:0]   table_number;
    logic [8:0]   address;
  } scrub_state_t;

  host_state_t  host;
  host_state_t  host_next;
  logic [1:0]   host_bits;
  logic [2:0]   host_age;
  scrub_state_t scrub;
  scrub_state_t scrub_next;

  function automatic logic [8:0] last_address(logic [5:0] number);
    return number >= 6'(WINDOW_TABLE_BASE) && number < 6'(ARC_TABLE_BASE) ? 9'd255 : 9'd511;
  endfunction

  // the word the scrubber holds, protected by its own code
  logic [17:0]    scrub_word;
  secded_result_t scrub_decoded;

  always_comb
    scrub_decoded = secded_decode(scrub_word);

  // port arbitration for the edge after next
  logic        port_enable;
  logic        port_write;
  logic [5:0]  port_select;
  logic [9:0]  port_address;
  logic [17:0] port_data;
  logic        host_write_now;
  logic        scrub_write_now;

  always_comb begin
    host_next = host;
    scrub_next = scrub;
    port_enable = 1'b0;
    port_write = 1'b0;
    port_select = table_number;
    port_address = address;
    port_data = write_data;
    host_write_now = 1'b0;
    scrub_write_now = 1'b0;

    // host
    case (host)
      HOST_IDLE:
        if (start) begin
          if (!write) begin
            port_enable = 1'b1;
            host_next = HOST_READING;
          end else if (write_free(table_number, landing_ctrl)) begin
            port_enable = 1'b1;
            port_write = 1'b1;
            host_write_now = 1'b1;
            host_next = HOST_FINISH;
          end else begin
            host_next = HOST_WAIT_SLOT;
          end
        end
      HOST_WAIT_SLOT:
        if (write_free(table_number, landing_ctrl)) begin
          port_enable = 1'b1;
          port_write = 1'b1;
          host_write_now = 1'b1;
          host_next = HOST_FINISH;
        end
      HOST_READING:
        if (host_age == 3'd2)
          host_next = HOST_FINISH;
      default:
        host_next = HOST_IDLE;
    endcase

    // scrubber
    case (scrub.phase)
      SCRUB_IDLE:
        if (!port_enable) begin
          port_enable = 1'b1;
          port_select = scrub.table_number;
          port_address = {1'b0, scrub.address};
          scrub_next.phase = SCRUB_READING;
          scrub_next.age = 2'd0;
          scrub_next.killed = 1'b0;
        end
      SCRUB_READING:
        if (scrub.age == 2'd2) begin
          if (scrub_decoded.corrected)
            scrub_next.phase = SCRUB_PENDING;
          else
            scrub_next.phase = SCRUB_IDLE;
        end else begin
          scrub_next.age = scrub.age + 2'd1;
        end
      default:
        if (scrub.killed || scrub_decoded.uncorrectable) begin
          scrub_next.phase = SCRUB_IDLE;
        end else if (!port_enable && write_free(scrub.table_number, landing_ctrl)) begin
          port_enable = 1'b1;
          port_write = 1'b1;
          port_select = scrub.table_number;
          port_address = {1'b0, scrub.address};
          port_data = secded_encode(scrub_decoded.data);
          scrub_write_now = 1'b1;
          scrub_next.phase = SCRUB_IDLE;
        end
    endcase

    // The next word once this one is finished. The window tables have 256
    // words, and their upper half would alias the lower one.
    if (scrub.phase != SCRUB_IDLE && scrub_next.phase == SCRUB_IDLE) begin
      scrub_next.address = scrub.address + 9'd1;
      if (scrub.address == last_address(scrub.table_number)) begin
        scrub_next.address = '0;
        scrub_next.table_number = scrub.table_number == 6'(TABLE_RAMS - 1) ? 6'd0
                                  : scrub.table_number + 6'd1;
      end
    end

    // a host write of the scrubber's word after its read kills the write-back
    if (host_write_now && scrub.phase != SCRUB_IDLE && table_number == scrub.table_number
        && address == {1'b0, scrub.address})
      scrub_next.killed = 1'b1;
  end

  tmr_load_register #(
    .WIDTH(2)
  ) u_host_state (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(host_next),
    .voted(host_bits)
  );

  assign host = host_state_t'(host_bits);

  tmr_load_register #(
    .WIDTH($bits(scrub_state_t))
  ) u_scrub_state (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .write_data(scrub_next),
    .voted(scrub)
  );

  always_ff @(posedge ctrl_clk)
    host_age <= host == HOST_READING ? host_age + 3'd1 : 3'd0;

  // Port registers. The enables are one flop per table and the write is a
  // separate flop, all falling back to zero, so one upset can start a read
  // but never a write. The enable of a read moves on as the select of the
  // read data.
  logic [TABLE_RAMS-1:0] enable_register;
  logic [TABLE_RAMS-1:0] ram_selected;

  always_ff @(posedge ctrl_clk) begin
    for (int number = 0; number < TABLE_RAMS; number++)
      enable_register[number] <= port_enable && port_select == 6'(number) && !ctrl_rst;
    ram_selected <= enable_register;
  end

  // The write, address and data registers have one kept copy for every eight tables, so each
  // copy can sit beside its own EBRs instead of one flop driving every table across the device.
  localparam int PORT_GROUP = 8;
  localparam int PORT_COPIES = (TABLE_RAMS + PORT_GROUP - 1) / PORT_GROUP;

  logic [PORT_COPIES-1:0]       write_register;
  logic [PORT_COPIES-1:0][9:0]  address_register;
  logic [PORT_COPIES-1:0][17:0] data_register;

  for (genvar copy = 0; copy < PORT_COPIES; copy++) begin : g_port_copy
    kept_register #(.WIDTH(29)) u_register (
      .clk(ctrl_clk),
      .set(1'b0),
      .d({port_write && !ctrl_rst, port_address, port_data}),
      .q({write_register[copy], address_register[copy], data_register[copy]})
    );
  end

  for (genvar number = 0; number < TABLE_RAMS; number++) begin : g_port
    assign table_port[number].enable = enable_register[number];
    assign table_port[number].write = write_register[number / PORT_GROUP];
    assign table_port[number].address = address_register[number / PORT_GROUP];
    assign table_port[number].write_data = data_register[number / PORT_GROUP];
  end

  // Read data in the cycle after the RAM registers it. The select is one-hot,
  // so the 60-way choice is an AND-OR, and a number above 59 reads zero.
  logic [17:0] ram_output;
  logic [17:0] ram_word;

  always_comb begin
    ram_output = '0;
    for (int number = 0; number < TABLE_RAMS; number++)
      ram_output |= ram_selected[number] ? table_read_data[number] : '0;
  end

  always_ff @(posedge ctrl_clk) begin
    ram_word <= ram_output;
    if (scrub.phase == SCRUB_READING && scrub.age == 2'd1)
      scrub_word <= ram_output;
    if (host == HOST_READING && host_age == 3'd2)
      read_data <= ram_word;
  end

  assign done = host == HOST_FINISH;

  // events: a repair when it is written, an uncorrectable word when it is seen
  always_ff @(posedge ctrl_clk) begin
    scrub_event.corrected <= scrub_write_now && !ctrl_rst;
    scrub_event.uncorrectable <= scrub.phase == SCRUB_READING && scrub.age == 2'd2
                                 && scrub_decoded.uncorrectable && !ctrl_rst;
    scrub_event.ram <= 8'(scrub.table_number);
    scrub_event.address <= {1'b0, scrub.address};
  end

endmodule
