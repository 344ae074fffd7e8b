// Asynchronous FIFO with Gray-coded pointers and a show-ahead read port.
module atrato_async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH_LOG2 = 2,
    parameter bit GATED_STORAGE = 1'b0    // one clock gate per word, open on its write
) (
    // WRITE SIDE
    input  logic             write_clk,
    input  logic             write_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             scan_en,        // read with GATED_STORAGE
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             write_enable,   // ignored while full
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,
    output logic             write_empty,    // empty as seen from the write side

    // READ SIDE
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_enable,    // ignored while empty
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [0:DEPTH-1][WIDTH-1:0] storage;    // packed, since gated words load on clocks of their own
    logic [DEPTH_LOG2:0] write_binary;
    logic [DEPTH_LOG2:0] write_binary_next;
    logic [DEPTH_LOG2:0] write_gray;
    logic [DEPTH_LOG2:0] write_gray_sync;
    logic [DEPTH_LOG2:0] read_binary;
    logic [DEPTH_LOG2:0] read_binary_next;
    logic [DEPTH_LOG2:0] read_gray;
    logic [DEPTH_LOG2:0] read_gray_sync;
    logic                write_push;
    logic                read_pop;

    // WRITE POINTER
    assign write_push        = write_enable && !write_full;
    assign write_binary_next = write_binary + (DEPTH_LOG2+1)'(1);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // STORAGE
    // The words have no reset. A word is read only after its pointer has passed
    // the synchronizer, and it stays unchanged until the read pointer comes back.
    if (GATED_STORAGE) begin : g_gated_storage
        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
            logic entry_clk;

            atrato_clock_gate u_gate_entry (
                .clk       (write_clk),
                .enable    (write_push && (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry))),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                storage[entry] <= write_data;
            end
        end
    end else begin : g_storage
        always_ff @(posedge write_clk) begin
            if (write_push) begin
                storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
            end
        end
    end

    atrato_sync #(.WIDTH(DEPTH_LOG2+1)) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .in    (read_gray),
        .out   (read_gray_sync)
    );

    assign write_full  = (write_gray == {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]});
    assign write_empty = (write_gray == read_gray_sync);

    // READ POINTER
    assign read_pop         = read_enable && !read_empty;
    assign read_binary_next = read_binary + (DEPTH_LOG2+1)'(1);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    atrato_sync #(.WIDTH(DEPTH_LOG2+1)) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .in    (write_gray),
        .out   (write_gray_sync)
    );

    assign read_empty = (read_gray == write_gray_sync);
    assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
