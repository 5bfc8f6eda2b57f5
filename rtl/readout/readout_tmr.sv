// Triplicated register of the readout, loaded on every cycle
module readout_tmr #(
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
    readout_tmr_copy #(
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
