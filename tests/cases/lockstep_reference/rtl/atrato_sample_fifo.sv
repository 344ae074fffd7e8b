// Sample capture on the interface clock and its FIFO into the core clock.
module atrato_sample_fifo (
    // INTERFACE CLOCK SIDE
    input  logic        if_clk,
    input  logic        if_rst_n,
    input  logic [11:0] smp_data,
    input  logic        smp_valid,

    // CORE CLOCK SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        halt,           // self-test: samples are taken and discarded
    output logic        sample_valid,
    output logic [11:0] sample_data,
    input  logic        sample_ready,
    output logic        overrun         // one pulse per sample dropped at the FIFO
);

    logic        capture_valid;
    logic [11:0] capture_data;
    logic        write_full;
    logic        overrun_toggle;
    logic        overrun_sync;
    logic        overrun_seen;
    logic        read_empty;
    logic        read_enable;

    // PIN REGISTERS
    always_ff @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            capture_valid <= 1'b0;
            capture_data  <= '0;
        end else begin
            capture_valid <= smp_valid;
            capture_data  <= smp_data;
        end
    end

    // OVERRUN TOGGLE
    always_ff @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            overrun_toggle <= 1'b0;
        end else if (capture_valid && write_full) begin
            overrun_toggle <= !overrun_toggle;
        end
    end

    // FIFO
    atrato_async_fifo #(
        .WIDTH      (12),
        .DEPTH_LOG2 (2)
    ) u_fifo (
        .write_clk    (if_clk),
        .write_rst_n  (if_rst_n),
        .write_enable (capture_valid),
        .write_data   (capture_data),
        .write_full   (write_full),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_empty  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_enable  (read_enable),
        .read_data    (sample_data),
        .read_empty   (read_empty)
    );

    // CORE CLOCK SIDE
    // During the self-test the FIFO is drained here, so it never fills and no
    // overrun is counted.
    assign sample_valid = !read_empty && !halt;
    assign read_enable  = halt || sample_ready;

    atrato_sync u_overrun_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (overrun_toggle),
        .out   (overrun_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_seen <= 1'b0;
            overrun      <= 1'b0;
        end else begin
            overrun_seen <= overrun_sync;
            overrun      <= (overrun_sync != overrun_seen) && !halt;
        end
    end

endmodule
