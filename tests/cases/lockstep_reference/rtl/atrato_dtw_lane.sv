// DTW lane that sweeps the 13-cell band of one candidate against one query.
module atrato_dtw_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // CELL INPUT
    input  logic        in_valid,
    input  logic [15:0] in_c,
    input  logic [15:0] in_q,
    input  logic [3:0]  in_k,
    input  logic        in_first_row,
    input  logic        in_in_range,
    input  logic        in_final,

    // RESULT
    output logic        out_valid,
    output logic [23:0] out_distance
);

    localparam logic [23:0] INF = 24'hffffff;
    localparam int BUFFER_DEPTH = 10;

    function automatic logic [23:0] lower(input logic [23:0] a, input logic [23:0] b);
        return (a < b) ? a : b;
    endfunction

    // Stage 1: |c - q|
    logic [15:0] abs_diff;
    logic        first_row_1;
    logic        k_zero_1;
    logic        k_centre_1;
    logic        k_last_1;
    logic        in_range_1;

    // Stage 2: partial products of the square
    logic [15:0] prod_high;
    logic [15:0] prod_cross;
    logic [15:0] prod_low;
    logic        first_row_2;
    logic        k_zero_2;
    logic        k_centre_2;
    logic        k_last_2;
    logic        in_range_2;

    // Stage 3: cost and P
    logic [17:0] cost;
    logic [23:0] prev_min;            // min(D(i-1, j-1), D(i-1, j))
    logic        use_left_3;
    logic        in_range_3;

    // Stage 4: loop operands
    logic [17:0] cost_loop;
    logic [23:0] prev_min_loop;
    logic [23:0] base;                // sat(cost + P), or INF outside the range
    logic        use_left;

    // Stage 5: D and the row buffer
    logic [23:0] distance;
    logic [23:0] row_buffer [1:BUFFER_DEPTH];

    logic [4:0]  final_pipe;

    // DIFFERENCE
    logic [16:0] c_minus_q;
    logic [15:0] q_minus_c;

    assign c_minus_q = {in_c[15], in_c} - {in_q[15], in_q};
    assign q_minus_c = in_q - in_c;

    always_ff @(posedge clk) begin
        abs_diff    <= c_minus_q[16] ? q_minus_c[15:0] : c_minus_q[15:0];
        first_row_1 <= in_first_row;
        k_zero_1    <= (in_k == 4'd0);
        k_centre_1  <= (in_k == 4'd6);
        k_last_1    <= (in_k == 4'd12);
        in_range_1  <= in_in_range;
    end

    // SQUARER
    // The 16-bit square is split into 8-bit products so that no stage holds a
    // full 16x16 multiplier.
    logic [17:0] square;
    logic [13:0] unused_square_fraction;

    always_ff @(posedge clk) begin
        prod_high   <= abs_diff[15:8] * abs_diff[15:8];
        prod_cross  <= abs_diff[15:8] * abs_diff[7:0];
        prod_low    <= abs_diff[7:0] * abs_diff[7:0];
        first_row_2 <= first_row_1;
        k_zero_2    <= k_zero_1;
        k_centre_2  <= k_centre_1;
        k_last_2    <= k_last_1;
        in_range_2  <= in_range_1;
    end

    assign {square, unused_square_fraction} = {prod_high, 16'd0} + {7'd0, prod_cross, 9'd0} + {16'd0, prod_low};

    // PREVIOUS ROW
    // Row 0 takes P from the band edge and not from the buffer, which still
    // holds the last row of the previous candidate.
    logic [23:0] above;

    assign above = k_last_2 ? INF : row_buffer[BUFFER_DEPTH - 1];

    always_ff @(posedge clk) begin
        cost <= square;
        if (first_row_2) begin
            prev_min <= k_centre_2 ? 24'd0 : INF;
        end else begin
            prev_min <= lower(row_buffer[BUFFER_DEPTH], above);
        end
        use_left_3 <= !k_zero_2 && in_range_2;
        in_range_3 <= in_range_2;
    end

    // DIAGONAL AND UPPER TERM
    logic [24:0] base_sum;

    assign base_sum = {7'd0, cost} + {1'b0, prev_min};

    always_ff @(posedge clk) begin
        cost_loop     <= cost;
        prev_min_loop <= prev_min;
        use_left      <= use_left_3;
        if (!in_range_3 || base_sum[24]) begin
            base <= INF;
        end else begin
            base <= base_sum[23:0];
        end
    end

    // RECURRENCE LOOP
    // Only the add to the left neighbour and the compare with P sit between
    // distance and itself. Comparing D(i, j-1) with P picks the same minimum as
    // comparing the two sums, because both carry the same cost.
    logic [24:0] left_sum;
    logic        take_left;

    assign left_sum  = {7'd0, cost_loop} + {1'b0, distance};
    assign take_left = use_left && (distance < prev_min_loop);

    always_ff @(posedge clk) begin
        if (!take_left) begin
            distance <= base;
        end else if (left_sum[24]) begin
            distance <= INF;
        end else begin
            distance <= left_sum[23:0];
        end
    end

    always_ff @(posedge clk) begin
        row_buffer[1] <= distance;
        for (int entry = 2; entry <= BUFFER_DEPTH; entry++) begin
            row_buffer[entry] <= row_buffer[entry - 1];
        end
    end

    // RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_pipe <= '0;
            out_valid  <= 1'b0;
        end else if (clear) begin
            final_pipe <= '0;
            out_valid  <= 1'b0;
        end else begin
            final_pipe <= {final_pipe[3:0], in_valid && in_final};
            out_valid  <= final_pipe[4];
        end
    end

    always_ff @(posedge clk) begin
        if (final_pipe[4]) begin
            out_distance <= distance;
        end
    end

endmodule
