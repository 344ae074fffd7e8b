// Match records from the DTW results, the result FIFO and the byte serializer.
module atrato_reporter #(
    parameter int NUM_LANES = 6
) (
    // CORE CLOCK SIDE
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      clear,
    input  logic                      result_valid,
    input  logic [NUM_LANES*24-1:0]   result_distance,
    input  logic [NUM_LANES-1:0]      result_mask,
    input  logic                      result_bank,
    input  logic [31:0]               result_end,
    input  logic [2*NUM_LANES*24-1:0] thresholds,
    output logic                      record_written,
    output logic                      record_drop,
    output logic                      busy,

    // INTERFACE CLOCK SIDE
    input  logic                      if_clk,
    input  logic                      if_rst_n,
    output logic                      res_valid,
    output logic [7:0]                res_data
);

    localparam int LANE_BITS = 4;
    localparam int OWED_BITS = $clog2(NUM_LANES + 1) + 1;

    logic [NUM_LANES-1:0]  hit;
    logic [NUM_LANES-1:0]  pending;
    logic [NUM_LANES-1:0]  pending_first;
    logic [LANE_BITS-1:0]  pending_lane;
    logic [OWED_BITS-1:0]  pending_count;
    logic [OWED_BITS-1:0]  owed;
    logic [OWED_BITS-1:0]  owed_next;
    logic [23:0]           distance [NUM_LANES];
    logic                  record_bank;
    logic [31:0]           record_end;
    logic [23:0]           selected_distance;
    logic [60:0]           record;
    logic                  write_enable;
    logic                  write_full;
    logic                  write_empty;
    logic [60:0]           read_data;
    logic [63:0]           read_record;
    logic                  read_empty;
    logic                  read_enable;
    logic [55:0]           shift;
    logic [2:0]            bytes_left;

    // THRESHOLD COMPARE
    always_comb begin
        for (int q = 0; q < NUM_LANES; q++) begin
            hit[q] = result_mask[q] && (result_distance[24*q +: 24] <= thresholds[24*(q + (result_bank ? NUM_LANES : 0)) +: 24]);
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            for (int q = 0; q < NUM_LANES; q++) begin
                distance[q] <= result_distance[24*q +: 24];
            end
            record_bank <= result_bank;
            record_end  <= result_end;
        end
    end

    // RECORD SELECT
    // Records leave in ascending lane order, the lowest pending lane first.
    always_comb begin
        pending_lane      = '0;
        pending_first     = '0;
        selected_distance = '0;
        for (int q = NUM_LANES - 1; q >= 0; q--) begin
            if (pending[q]) begin
                pending_lane      = LANE_BITS'(q);
                pending_first     = NUM_LANES'(1) << q;
                selected_distance = distance[q];
            end
        end
    end

    always_comb begin
        pending_count = '0;
        for (int q = 0; q < NUM_LANES; q++) begin
            pending_count = pending_count + OWED_BITS'(pending[q]);
        end
    end

    // A record written in the cycle the next results arrive is not dropped.
    always_comb begin
        owed_next = owed;
        if (owed != '0) begin
            owed_next = owed_next - OWED_BITS'(1);
        end
        if (result_valid) begin
            owed_next = owed_next + pending_count - OWED_BITS'(write_enable);
        end
    end

    // Record bits 58:56 are always zero and are not stored.
    assign record       = {pending_lane, record_bank, selected_distance, record_end};
    assign write_enable = (pending != '0) && !write_full && !clear;

    // PENDING RECORDS
    // Records still held when the next candidate's results arrive are dropped,
    // and one drop pulse per record is paid out over the following cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending        <= '0;
            owed           <= '0;
            record_written <= 1'b0;
            record_drop    <= 1'b0;
        end else if (clear) begin
            pending        <= '0;
            owed           <= '0;
            record_written <= 1'b0;
            record_drop    <= 1'b0;
        end else begin
            record_written <= write_enable;
            record_drop    <= (owed != '0);
            if (result_valid) begin
                pending <= hit;
            end else if (write_enable) begin
                pending <= pending & ~pending_first;
            end
            owed <= owed_next;
        end
    end

    assign busy = (pending != '0) || !write_empty;

    // RESULT FIFO
    atrato_async_fifo #(
        .WIDTH      (61),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .write_clk    (clk),
        .write_rst_n  (rst_n),
        .write_enable (write_enable),
        .write_data   (record),
        .write_full   (write_full),
        .write_empty  (write_empty),
        .read_clk     (if_clk),
        .read_rst_n   (if_rst_n),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .read_empty   (read_empty)
    );

    // BYTE SERIALIZER
    assign read_record = {read_data[60:56], 3'b000, read_data[55:0]};
    assign read_enable = (bytes_left == 3'd0);

    always_ff @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            res_valid  <= 1'b0;
            res_data   <= '0;
            bytes_left <= '0;
        end else if (bytes_left != 3'd0) begin
            res_valid  <= 1'b1;
            res_data   <= shift[7:0];
            bytes_left <= bytes_left - 3'd1;
        end else if (!read_empty) begin
            res_valid  <= 1'b1;
            res_data   <= read_record[7:0];
            bytes_left <= 3'd7;
        end else begin
            res_valid  <= 1'b0;
            res_data   <= '0;
        end
    end

    always_ff @(posedge if_clk) begin
        if (bytes_left != 3'd0) begin
            shift <= {8'h00, shift[55:8]};
        end else if (!read_empty) begin
            shift <= read_record[63:8];
        end
    end

endmodule
