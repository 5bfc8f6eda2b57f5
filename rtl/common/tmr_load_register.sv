// Triplicated register loaded on every cycle, the hold folded into its next value
module tmr_load_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] voted
);

  // A hold is written into write_data from the voted value, so each copy
  // has no feedback mux of its own. A constant write enable of tmr_register
  // does not reach into its kept copies, which then cost two LUTs a bit.
  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_load_copy #(
      .WIDTH(WIDTH),
      .RESET_VALUE(RESET_VALUE)
    ) u_copy (
      .clk,
      .rst,
      .write_data,
      .q(copy[index])
    );
  end

  assign voted = (copy[0] & copy[1]) | (copy[1] & copy[2]) | (copy[0] & copy[2]);

endmodule
// One copy of a tmr_load_register, kept as its own module so that synthesis cannot merge the copies
(* keep_hierarchy *)
module tmr_load_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] write_data,
  (* keep *) output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (rst)
      q <= RESET_VALUE;
    else
      q <= write_data;
  end

endmodule
