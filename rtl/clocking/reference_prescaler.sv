// One of the three ref_clk dividers that the supervisor watches from osc_clk. Each copy counts on
// from the vote of all three, so an upset copy falls back into step on the next ref_clk edge, and
// its top bit still reaches the supervisor through its own synchronizer.
(* keep_hierarchy *)
module reference_prescaler (
    input  logic       ref_clk,
    input  logic [3:0] other_a,
    input  logic [3:0] other_b,
    output logic [3:0] value,
    output logic       toggle
);

    (* keep *) logic [3:0] count = '0;
    logic [3:0] voted;

    tmr_vote #(.WIDTH(4)) vote (.a(count), .b(other_a), .c(other_b), .y(voted));

    always_ff @(posedge ref_clk) count <= voted + 4'd1;

    assign value = count;
    assign toggle = count[3];

endmodule
