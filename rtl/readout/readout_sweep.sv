// Scrub sweep over the banks of the history or the readout buffer.
// One word is in flight: it is read through port B in a cycle in which no
// owner reads or writes that bank, checked when it comes back, and a single
// error is written back through port A in a cycle in which the bank is again
// left alone. An owner write of the word after the read kills the
// write-back. Repairs are counted when written, uncorrectable words on every
// pass.
module readout_sweep
  import ztrig_pkg::*;
  import readout_pkg::*;
#(
  parameter int ADDRESS_BITS = 12,
  parameter int READ_LATENCY = 6,
  parameter logic [BANKS-1:0][12:0] BANK_WORDS = '0,
  parameter logic [BANKS-1:0][7:0] BANK_RAM = '0
) (
  input  logic                                core_clk,
  input  logic                                core_rst,

  // owner commands three cycles before they reach the banks
  input  logic [BANKS-1:0]                    owner_write,
  input  logic [BANKS-1:0][ADDRESS_BITS-1:0]  owner_write_address,
  input  logic [BANKS-1:0]                    owner_read,
  input  logic                                owner_quiet,
  input  bank_check_t                         returned,

  // sweep commands, reaching the banks in the next cycle
  output logic                                sweep_read,
  output logic                                sweep_write,
  output logic [3:0]                          sweep_bank,
  output logic [ADDRESS_BITS-1:0]             sweep_address,
  output logic [17:0]                         sweep_word,

  output ecc_event_t                          ecc_event
);

  typedef enum logic [3:0] {
    STAGE_SETTLE_1,
    STAGE_SETTLE_2,
    STAGE_READ,
    STAGE_WAIT_1,
    STAGE_WAIT_2,
    STAGE_WAIT_3,
    STAGE_WAIT_4,
    STAGE_WAIT_5,
    STAGE_WAIT_6,
    STAGE_CHECK,
    STAGE_DECIDE,
    STAGE_REPAIR
  } stage_t;

  // The decide and repair flags repeat the stage, decoded a cycle ahead, so
  // that the bank and address move without a decode of the voted stage.
  typedef struct packed {
    stage_t                  stage;
    logic                    deciding;
    logic                    repairing;
    logic                    killed;
    logic [3:0]              bank;
    logic [ADDRESS_BITS-1:0] address;
  } state_t;

  state_t state;
  state_t state_next;

  if (READ_LATENCY < 6 || READ_LATENCY > 7) begin : g_latency_check
    $error("readout_sweep: read latency %0d", READ_LATENCY);
  end

  // The owner traffic of the cycle in which the sweep acts is gathered from
  // the banks over two register stages, so the wide multiplexers stay off
  // the triplicated state. The sweep's bank and word must then hold still
  // for two cycles after every move.
  logic [BANKS-1:0] bank_used;
  logic [BANKS-1:0] word_written;
  logic             bank_busy;
  logic             written;
  logic             last_word;

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_used[bank] <= owner_write[bank] || owner_read[bank];
      word_written[bank] <= owner_write[bank] && owner_write_address[bank] == state.address;
    end
    bank_busy <= bank_used[state.bank];
    written <= word_written[state.bank];
    last_word <= 13'(state.address) == BANK_WORDS[state.bank] - 13'd1;
  end

  // The word and syndrome of the bank read arrive registered, and are
  // corrected into the check registers.
  bank_read_t  checked;
  logic [17:0] checked_word;
  logic        checked_uncorrectable;
  logic        repair_wanted;

  assign checked = corrected_read(returned);

  always_ff @(posedge core_clk) begin
    if (state.stage == STAGE_CHECK) begin
      checked_word <= checked.word;
      checked_uncorrectable <= checked.uncorrectable;
      repair_wanted <= checked.corrected;
    end
  end

  // next word, registered while the sweep settles and waits
  logic [3:0]              next_bank;
  logic [ADDRESS_BITS-1:0] next_address;

  always_ff @(posedge core_clk) begin
    next_bank <= state.bank;
    next_address <= state.address + 1'b1;
    if (last_word) begin
      next_address <= '0;
      next_bank <= state.bank == 4'(BANKS - 1) ? '0 : state.bank + 1'b1;
    end
  end

  // The kill flag is also kept in a plain register loaded with its next
  // value, so the move and the repair choice come from registers and the
  // votes of the two stage flags alone. The stage and the move both use it,
  // so they stay consistent when that register is upset.
  logic killed_before;

  always_ff @(posedge core_clk)
    killed_before <= !core_rst && state_next.killed;

  // sweep steps
  logic free;
  logic killed_now;
  logic decide_moves;
  logic repair_moves;
  logic move;
  logic repair;
  logic report_uncorrectable;

  always_comb begin
    free = !bank_busy && owner_quiet;
    killed_now = state.killed || written;
    decide_moves = !repair_wanted || killed_before || written;
    repair_moves = killed_before || free;
    move = (state.deciding && decide_moves) || (state.repairing && repair_moves);
    state_next = state;
    state_next.killed = state.stage > STAGE_READ && killed_now;
    if (move) begin
      state_next.bank = next_bank;
      state_next.address = next_address;
    end
    sweep_read = 1'b0;
    repair = 1'b0;
    report_uncorrectable = 1'b0;

    case (state.stage)
      STAGE_SETTLE_1: state_next.stage = STAGE_SETTLE_2;
      STAGE_SETTLE_2: state_next.stage = STAGE_READ;
      STAGE_READ: begin
        if (free) begin
          sweep_read = 1'b1;
          state_next.stage = STAGE_WAIT_1;
        end
      end
      STAGE_WAIT_1: state_next.stage = STAGE_WAIT_2;
      STAGE_WAIT_2: state_next.stage = STAGE_WAIT_3;
      STAGE_WAIT_3: state_next.stage = STAGE_WAIT_4;
      STAGE_WAIT_4: state_next.stage = STAGE_WAIT_5;
      STAGE_WAIT_5: state_next.stage = READ_LATENCY > 6 ? STAGE_WAIT_6 : STAGE_CHECK;
      STAGE_WAIT_6: state_next.stage = STAGE_CHECK;
      STAGE_CHECK: state_next.stage = STAGE_DECIDE;
      STAGE_DECIDE: begin
        if (decide_moves)
          report_uncorrectable = checked_uncorrectable && !killed_before && !written;
      end
      default: begin
        if (killed_before) begin
          repair = 1'b0;
        end else if (free) begin
          repair = 1'b1;
        end
      end
    endcase

    // DECIDE follows CHECK only, and REPAIR holds until the move.
    state_next.deciding = state.stage == STAGE_CHECK;
    state_next.repairing = (state.deciding && !decide_moves) || (state.repairing && !repair_moves);

    // The decide and repair stages leave on their flags, which keeps the
    // stage decode out of the choice.
    if (state.deciding || state.repairing)
      state_next.stage = state_next.repairing ? STAGE_REPAIR : STAGE_SETTLE_1;
  end

  tmr_load_register #(
    .WIDTH($bits(state_t))
  ) u_state (
    .clk(core_clk),
    .rst(core_rst),
    .write_data(state_next),
    .voted(state)
  );

  // The repaired word is held as a code word, so an upset in this register
  // only leaves a correctable word behind.
  assign sweep_word = checked_word;
  assign sweep_write = repair;
  assign sweep_bank = state.bank;
  assign sweep_address = state.address;

  // one event a cycle at most
  always_ff @(posedge core_clk) begin
    ecc_event.corrected <= !core_rst && repair;
    ecc_event.uncorrectable <= !core_rst && report_uncorrectable;
    ecc_event.ram <= BANK_RAM[state.bank] + 8'(state.address >> 10);
    ecc_event.address <= state.address[9:0];
  end

endmodule
