// DTW lane that sweeps the 13-cell band of one candidate against one query.
module atrato_dtw_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        clear,

    // CELL INPUT
    input  logic        in_open,          // candidate in flight, rises before the first in_valid
    input  logic        in_valid,
    input  logic [15:0] in_c,
    input  logic [15:0] in_q,
    input  logic [3:0]  in_k,
    input  logic        in_first_row,
    input  logic        in_in_range,
    input  logic        in_final,

    // RESULT
    output logic        out_valid,
    output logic        out_valid_next,    // out_valid one cycle ahead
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
    logic [1:BUFFER_DEPTH][23:0] row_buffer;    // packed, since its words load on clocks of their own

    logic [4:0]  final_pipe;

    // LANE GATES
    // The gates open with the pair's flight flag, which rises before the
    // first cell, and hold until the final cell's distance is taken. Each
    // stage has a gate of its own, to keep every gated branch of the clock
    // tree small.
    logic lane_open;
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;
    logic stage4_clk;
    logic recurrence_clk;

    assign lane_open = in_open || (final_pipe != '0);

    atrato_clock_gate u_gate_stage1 (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    atrato_clock_gate u_gate_stage2 (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    atrato_clock_gate u_gate_stage3 (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    atrato_clock_gate u_gate_stage4 (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (stage4_clk)
    );

    atrato_clock_gate u_gate_recurrence (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (recurrence_clk)
    );

    // DIFFERENCE
    logic [16:0] c_minus_q;
    logic [15:0] q_minus_c;

    assign c_minus_q = {in_c[15], in_c} - {in_q[15], in_q};
    assign q_minus_c = in_q - in_c;

    always_ff @(posedge stage1_clk) begin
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

    always_ff @(posedge stage2_clk) begin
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

    always_ff @(posedge stage3_clk) begin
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

    always_ff @(posedge stage4_clk) begin
        cost_loop     <= cost;
        prev_min_loop <= prev_min;
        use_left      <= use_left_3;
    end

    always_ff @(posedge recurrence_clk) begin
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

    always_ff @(posedge recurrence_clk) begin
        if (!take_left) begin
            distance <= base;
        end else if (left_sum[24]) begin
            distance <= INF;
        end else begin
            distance <= left_sum[23:0];
        end
    end

    // ROW BUFFER
    // One gate per two entries, g_row[n] holding entries n and n + 1.
    logic [23:0] row_next [1:BUFFER_DEPTH];

    always_comb begin
        row_next[1] = distance;
        for (int entry = 2; entry <= BUFFER_DEPTH; entry++) begin
            row_next[entry] = row_buffer[entry - 1];
        end
    end

    for (genvar first = 1; first < BUFFER_DEPTH; first += 2) begin : g_row
        logic row_clk;

        atrato_clock_gate u_gate_row (
            .clk       (clk),
            .enable    (lane_open),
            .scan_en   (scan_en),
            .gated_clk (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_buffer[first]     <= row_next[first];
            row_buffer[first + 1] <= row_next[first + 1];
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

    assign out_valid_next = !clear && final_pipe[4];

    // A clear shuts the result gate from the next cycle by emptying final_pipe,
    // so a result in the cycle of the clear is still taken.
    logic result_clk;

    atrato_clock_gate u_gate_distance (
        .clk       (clk),
        .enable    (final_pipe[4]),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        out_distance <= distance;
    end

endmodule
