// Triplicated frame phase (0 to 9) and frame number
module tmr_frame_counter #(
  parameter int FRAME_BITS = 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,
  input  logic [3:0]            load_phase,
  input  logic [FRAME_BITS-1:0] load_frame,
  output logic [3:0]            phase,
  output logic [FRAME_BITS-1:0] frame
);

  localparam int WIDTH = FRAME_BITS + 4;

  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RULE("frame"), .MODULUS(10)) u_copy (
      .clk, .rst, .write_enable(load), .write_data({load_frame, load_phase}),
      .copy_a(copy[0]), .copy_b(copy[1]), .copy_c(copy[2]), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y({frame, phase}));

endmodule
