// One copy of a readout_tmr register, kept as its own module so that synthesis cannot merge the copies
(* keep_hierarchy *)
module readout_tmr_copy #(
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
