// Writes one part of a frame record into its history banks over eight cycles
module readout_part_writer
  import ztrig_pkg::*;
  import readout_pkg::*;
#(
  parameter part_t PART = PART_LINK,
  parameter int PART_BANKS = LINK_BANKS,
  parameter int WORDS = LINK_WORDS,
  parameter int STEPS = SLOTS
) (
  input  logic                              core_clk,
  input  logic                              core_rst,

  input  logic                              valid,
  input  logic [19:0]                       frame,
  input  logic [12*WORDS-1:0]               part,

  output logic [19:0]                       newest,
  output logic                              written,
  output logic                              busy,

  output logic [PART_BANKS-1:0]             write_enable,
  output logic [PART_BANKS-1:0][11:0]       write_address,
  output logic [PART_BANKS-1:0][17:0]       write_word
);

  localparam int STEP_BITS = $clog2(STEPS + 1);

  // frame, written flag and step count, triplicated
  typedef struct packed {
    logic [19:0]          frame;
    logic                 written;
    logic [STEP_BITS-1:0] step;
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    if (valid) begin
      state_next.frame = frame;
      state_next.written = 1'b1;
      state_next.step = STEP_BITS'(STEPS);
    end else if (state.step != '0) begin
      state_next.step = state.step - 1'b1;
    end
  end

  tmr_load_register #(
    .WIDTH($bits(state_t))
  ) u_state (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(state_next),
    .voted(state)
  );

  assign newest = state.frame;
  assign written = state.written;
  assign busy = state.step != '0;

  // Rows are kept in write order and shift up on every cycle without a
  // strobe, so the word for each bank is in row 0 when it is written. An
  // enable from the triplicated step would fan out to every row register.
  // Slot 0, which holds the part's present flag and frame tag, goes last, so
  // a part that a reset cuts short never shows a matching tag.
  logic [STEPS-1:0][PART_BANKS-1:0][11:0] rows;
  logic [STEPS-1:0][PART_BANKS-1:0][11:0] loaded;

  always_comb begin
    loaded = '0;
    for (int row = 0; row < STEPS; row++)
      for (int bank = 0; bank < PART_BANKS; bank++)
        if (part_word(PART, bank, STEPS - 1 - row) >= 0)
          loaded[row][bank] = part[12 * (WORDS - part_word(PART, bank, STEPS - 1 - row)) - 1 -: 12];
  end

  always_ff @(posedge core_clk) begin
    if (valid)
      rows <= loaded;
    else
      rows <= rows >> (12 * PART_BANKS);
  end

  // bank writes
  logic [2:0] slot;

  assign slot = 3'(state.step - 1'b1);

  always_comb begin
    for (int bank = 0; bank < PART_BANKS; bank++) begin
      write_enable[bank] = state.step != '0 && int'(slot) < part_slots(PART, bank);
      write_address[bank] = {slot, state.frame[8:0]};
      write_word[bank] = secded_encode(rows[0][bank]);
    end
  end

endmodule
