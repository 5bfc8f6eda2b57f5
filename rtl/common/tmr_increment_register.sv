// Triplicated register loaded on every cycle with the write data plus the increment bit
module tmr_increment_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] write_data,
  input  logic             increment,
  output logic [WIDTH-1:0] voted
);

  // Every copy adds the increment with its own carry chain. A shared adder in front of a
  // tmr_load_register feeds each sum bit into one copy's flip-flop through DI, so the chain
  // ties flip-flops of all three copies to one tile and the copies cannot be placed apart.
  logic [WIDTH-1:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .RULE("add")) u_copy (
      .clk, .rst, .write_enable(increment), .write_data,
      .copy_a('0), .copy_b('0), .copy_c('0), .q(copy[index])
    );
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

endmodule
