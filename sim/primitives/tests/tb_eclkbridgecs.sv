`timescale 1ps/1ps
module tb_eclkbridgecs;
    logic clk0 = 0, clk1 = 0, select = 0;
    logic out;
    int errors = 0, mismatches = 0;

    always #2000 clk0 = !clk0;
    always #2100 clk1 = !clk1;

    ECLKBRIDGECS bridge (.CLK0(clk0), .CLK1(clk1), .SEL(select), .ECSOUT(out));

    // delay hook, 3.5 ns, more than the half period
    logic late;

    ECLKBRIDGECS #(.SIM_DELAY_PS(3500)) delayed_bridge (.CLK0(clk0), .CLK1(clk1), .SEL(1'b0), .ECSOUT(late));

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL tb_eclkbridgecs: %s at %0t", message, $time);
        end
    endtask

    initial begin
        #10_050 repeat (20) begin #100 if (out !== clk0) mismatches++; end
        check(mismatches == 0, "SEL low passes CLK0");
        mismatches = 0;
        repeat (40) begin #100 if (late !== 1'(($time - 3500) / 2000 % 2)) mismatches++; end
        check(mismatches == 0, "SIM_DELAY_PS delays the output by 3.5 ns");
        select = 1;
`ifndef VERILATOR
        #1 check(out === 1'bx, "output unknown right after a select change");
`endif
        #10_029 mismatches = 0;
        repeat (20) begin #100 if (out !== clk1) mismatches++; end
        check(mismatches == 0, "SEL high passes CLK1 after its next rising edge");

        if (errors == 0) $display("PASS tb_eclkbridgecs");
        else $fatal(1, "tb_eclkbridgecs: %0d errors", errors);
        $finish;
    end
endmodule
