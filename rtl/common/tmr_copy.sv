// One copy of a triplicated register. A triplicated register is three of these and a vote, so
// the copies of every kind share one definition, and each copy stays a kept module that
// synthesis cannot merge with the others. RULE picks how a copy forms its next value from the
// write inputs, the vote of all three copies or its own state.
(* keep_hierarchy *)
module tmr_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  // A vector of up to six characters rather than a string, because Icarus fails on a compare
  // of two strings of different lengths
  parameter logic [47:0] RULE = "hold",
  parameter int MODULUS = 2
) (
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] copy_a,
  input  logic [WIDTH-1:0] copy_b,
  input  logic [WIDTH-1:0] copy_c,
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] next;

  // Some rules leave the vote or the write enable unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] vote;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy_a), .b(copy_b), .c(copy_c), .y(vote));

  if (RULE == "hold") begin : g_hold
    assign next = write_enable ? write_data : vote;
  end else if (RULE == "load") begin : g_load
    assign next = write_data;
  end else if (RULE == "add") begin : g_add
    assign next = write_data + WIDTH'(write_enable);
  end else if (RULE == "sample") begin : g_sample
    assign next = write_enable ? write_data : q;
  end else if (RULE == "toggle") begin : g_toggle
    // One LUT4 a bit (three copies and the toggle), where a multiplexer between vote and
    // write data takes two
    assign next = vote ^ write_data;
  end else if (RULE == "modulo") begin : g_modulo
    // counts 0 to MODULUS - 1
    assign next = write_enable ? write_data : vote >= WIDTH'(MODULUS - 1) ? '0 : vote + 1'b1;
  end else if (RULE == "frame") begin : g_frame
    localparam int PHASE_BITS = $clog2(MODULUS);

    // Phase in the low bits, counting 0 to MODULUS - 1, frame number above it. The wrap and
    // the frame increment come from this copy's own state, so the carry chain stays beside the
    // copy and only a vote and a multiplexer lie between the copies. An upset copy still takes
    // the vote within three cycles.
    logic [PHASE_BITS-1:0] own_phase;
    logic [WIDTH-PHASE_BITS-1:0] own_frame;
    logic [PHASE_BITS-1:0] phase;
    logic [WIDTH-PHASE_BITS-1:0] frame;

    assign own_phase = q[PHASE_BITS-1:0];
    assign own_frame = q[WIDTH-1:PHASE_BITS];
    assign phase = vote[PHASE_BITS-1:0];
    assign frame = vote[WIDTH-1:PHASE_BITS];
    assign next = write_enable ? write_data
                : own_phase >= PHASE_BITS'(MODULUS - 1) ? {own_frame + 1'b1, PHASE_BITS'(0)}
                : {frame, phase + 1'b1};
  end else begin : g_unknown
    $error("tmr_copy: unknown RULE %s", RULE);
  end

  always_ff @(posedge clk) begin
    if (rst)
      q <= RESET_VALUE;
    else
      q <= next;
  end

endmodule
