// Reset bridge: asserts at once, deasserts two clock edges after the request ends.
module clocking_reset (
    input  logic clk,
    input  logic request,
    output logic reset,
    output logic early
);

    (* keep *) logic [1:0] chain = 2'b11;

    always_ff @(posedge clk or posedge request) begin
        if (request) chain <= 2'b11;
        else chain <= {chain[0], 1'b0};
    end

    assign reset = chain[1];
    assign early = chain[0];

endmodule
