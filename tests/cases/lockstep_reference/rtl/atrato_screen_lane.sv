// Keogh lower bound of one query over one screening pass.
module atrato_screen_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [15:0] in_z,
    input  logic [15:0] in_upper,
    input  logic [15:0] in_lower,

    output logic        out_valid,
    output logic [23:0] out_bound
);

    localparam int LATENCY = 4;    // in_last to out_valid
    localparam logic [23:0] BOUND_MAX = 24'hffffff;

    logic [LATENCY-2:0] valid_pipe;
    logic [LATENCY-2:0] first_pipe;
    logic [LATENCY-2:0] last_pipe;

    logic [16:0] above;
    logic [16:0] below;
    logic [17:0] balance;    // above - below
    logic [16:0] larger;
    logic [15:0] distance;
    logic [15:0] distance_q;

    logic [15:0] square_hh_q;    // high byte squared
    logic [15:0] square_hl_q;    // high times low byte
    logic [15:0] square_ll_q;    // low byte squared
    logic [17:0] term;
    logic [17:0] term_q;

    logic [24:0] sum;

    // DISTANCE OUTSIDE THE ENVELOPE
    // Both differences are at most 65535, so 17-bit signed arithmetic is exact.
    // Which one is larger comes from a parallel sum rather than from comparing
    // the two differences, to keep the stage at one adder deep.
    assign above   = {in_z[15], in_z} - {in_upper[15], in_upper};
    assign below   = {in_lower[15], in_lower} - {in_z[15], in_z};
    assign balance = {in_z[15], in_z, 1'b0} - {{2{in_upper[15]}}, in_upper} - {{2{in_lower[15]}}, in_lower};
    assign larger  = ($signed(balance) < 0) ? below : above;
    assign distance = larger[16] ? 16'd0 : larger[15:0];

    always_ff @(posedge clk) begin
        distance_q <= distance;
    end

    // SQUARER, two stages
    always_ff @(posedge clk) begin
        square_hh_q <= {8'd0, distance_q[15:8]} * {8'd0, distance_q[15:8]};
        square_hl_q <= {8'd0, distance_q[15:8]} * {8'd0, distance_q[7:0]};
        square_ll_q <= {8'd0, distance_q[7:0]} * {8'd0, distance_q[7:0]};
    end

    assign term = 18'(({square_hh_q, 16'h0000} + {7'd0, square_hl_q, 9'd0} + {16'h0000, square_ll_q}) >> 14);

    always_ff @(posedge clk) begin
        term_q <= term;
    end

    // VALID PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
        end else if (clear) begin
            valid_pipe <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
        end else begin
            // Passes are at least 2 idle cycles apart.
            if (in_valid && in_first) begin
                assert (last_pipe[1:0] == 2'b00);
            end
            valid_pipe <= {valid_pipe[LATENCY-3:0], in_valid};
            first_pipe <= {first_pipe[LATENCY-3:0], in_valid && in_first};
            last_pipe  <= {last_pipe[LATENCY-3:0], in_valid && in_last};
        end
    end

    // SATURATING ACCUMULATOR
    assign sum = {1'b0, out_bound} + {7'd0, term_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_bound <= '0;
            out_valid <= 1'b0;
        end else if (clear) begin
            out_bound <= '0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= last_pipe[LATENCY-2];
            if (first_pipe[LATENCY-2]) begin
                out_bound <= {6'd0, term_q};
            end else if (valid_pipe[LATENCY-2]) begin
                out_bound <= sum[24] ? BOUND_MAX : sum[23:0];
            end
        end
    end

endmodule
