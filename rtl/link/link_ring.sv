// Four-entry ring between two clocks of one frequency. The write pointer starts two
// entries ahead of the read pointer, so the latency stays fixed for any phase between
// the clocks, as long as both resets end together with the divider start. The entries are
// a packed vector, so they stay flip-flops and never become distributed RAM without SECDED.
module link_ring #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst,
  output logic [WIDTH-1:0] read_data
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  tmr_modulo_counter #(
    .WIDTH(2),
    .MODULUS(4),
    .RESET_VALUE(2'd2)
  ) write_count (
    .clk(write_clk),
    .rst(write_rst),
    .load(1'b0),
    .load_value(2'd0),
    .value(write_pointer),
    .copy()
  );

  tmr_modulo_counter #(
    .WIDTH(2),
    .MODULUS(4),
    .RESET_VALUE(2'd0)
  ) read_count (
    .clk(read_clk),
    .rst(read_rst),
    .load(1'b0),
    .load_value(2'd0),
    .value(read_pointer),
    .copy()
  );

  always_ff @(posedge write_clk)
    entry[write_pointer] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read_rst)
      read_data <= '0;
    else
      read_data <= entry[read_pointer];
  end

endmodule
