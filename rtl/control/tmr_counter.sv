// Triplicated saturating counter with clear
module tmr_counter #(
  parameter int WIDTH = 16,
  parameter int STEP_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  // A clear in the same cycle as a step leaves the step counted, so no event
  // is lost across a clear. The carry out of the sum saturates the count,
  // and the clear choice shares one LUT per bit with it.
  logic [WIDTH:0]   sum;
  logic [WIDTH-1:0] next;

  always_comb begin
    sum = {1'b0, count} + (WIDTH + 1)'(step);
    next = clear ? WIDTH'(step) : sum[WIDTH-1:0] | {WIDTH{sum[WIDTH]}};
  end

  tmr_register #(
    .WIDTH(WIDTH)
  ) u_count (
    .clk,
    .rst,
    .write_enable(clear || step != '0),
    .write_data(next),
    .voted(count),
    .mismatch()
  );

endmodule
