`timescale 1ns / 1ps

// The kit's clock gate with a test enable: four edges pass while GATE is high, four while SCE is high.
module clock_gate_tb;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;
    int   edges = 0;

    sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(test_enable));

    always #5 clk = ~clk;

    always @(posedge gated_clk) edges = edges + 1;

    initial begin
        #22 enable = 1'b1;
        #40 enable = 1'b0;
        #40 test_enable = 1'b1;
        #40 test_enable = 1'b0;
        #40;
        if (edges == 8) $display("CLOCK GATE PASS");
        else $display("CLOCK GATE FAIL %0d edges", edges);
        $finish;
    end

endmodule
