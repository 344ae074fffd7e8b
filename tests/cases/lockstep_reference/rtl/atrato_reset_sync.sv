// Reset synchronizer: asserts at once, releases after two clock edges.
module atrato_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // The tester drives the reset directly in test mode, so scan capture and
    // shift see the pin and not the synchronized copy. The select is a kept
    // kit mux, because a mux that synthesis folds into other gates keeps a
    // path from the pin that case analysis on test_mode does not cut.
    sg13g2_mux2_1 u_reset_bypass (
        .A0 (held),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
