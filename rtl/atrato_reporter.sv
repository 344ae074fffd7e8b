// Match records from the DTW results, the result FIFO and the byte serializer.
module atrato_reporter #(
    parameter int NUM_LANES = 6
) (
    // CORE CLOCK SIDE
    input  logic                      clk,
    input  logic                      scan_en,
    input  logic                      rst_n,
    input  logic                      clear,
    input  logic                      clear_next,    // clear one cycle ahead
    input  logic                      result_valid,
    input  logic                      result_valid_next,    // result_valid one cycle ahead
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
    logic                  record_pending;
    logic                  clear_q;             // equals clear
    logic [NUM_LANES-1:0]  pending_first;
    logic [LANE_BITS-1:0]  pending_lane;
    logic [OWED_BITS-1:0]  pending_count;
    logic [OWED_BITS-1:0]  owed;
    logic [OWED_BITS-1:0]  owed_next;
    logic [NUM_LANES-1:0][23:0] distance;    // packed, since its words load on clocks of their own
    logic                  result_q;            // equals result_valid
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

    // RESULT REGISTERS
    // They load only with a candidate's results, so their gates open on a local copy of result_valid, which
    // the lanes announce a cycle ahead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= 1'b0;
        end else begin
            result_q <= result_valid_next;
        end
    end

    for (genvar group = 0; group < NUM_LANES / 2; group++) begin : g_distance
        logic distance_clk;

        atrato_clock_gate u_gate_distance (
            .clk       (clk),
            .enable    (result_q),
            .scan_en   (scan_en),
            .gated_clk (distance_clk)
        );

        always_ff @(posedge distance_clk) begin
            if (result_valid) begin
                distance[2 * group]     <= result_distance[48 * group +: 24];
                distance[2 * group + 1] <= result_distance[48 * group + 24 +: 24];
            end
        end
    end

    logic record_clk;

    atrato_clock_gate u_gate_record (
        .clk       (clk),
        .enable    (result_q),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (result_valid) begin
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

    // The write enable opens the clock gate of a FIFO word, so it is built from a
    // local copy of clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_q <= 1'b0;
        end else begin
            clear_q <= clear_next;
        end
    end

    // Record bits 58:56 are always zero and are not stored.
    assign record         = {pending_lane, record_bank, selected_distance, record_end};
    assign record_pending = (pending != '0);
    assign write_enable   = record_pending && !write_full && !clear_q;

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

    assign busy = record_pending || !write_empty;

    // RESULT FIFO
    atrato_async_fifo #(
        .WIDTH         (61),
        .DEPTH_LOG2    (3),
        .GATED_STORAGE (1'b1)
    ) u_fifo (
        .write_clk    (clk),
        .write_rst_n  (rst_n),
        .scan_en      (scan_en),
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

    // GATE CHECKS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            clear_ahead : assert (clear_q == clear);
            result_ahead : assert (result_q == result_valid);
        end
    end

endmodule
