// Two-flop synchronizer for a level or toggle from another clock domain.
module atrato_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    logic [WIDTH-1:0] meta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= RESET_VALUE;
            out  <= RESET_VALUE;
        end else begin
            meta <= in;
            out  <= meta;
        end
    end

endmodule
