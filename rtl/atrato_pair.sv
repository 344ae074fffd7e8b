// Lane pair with its envelope and query SRAMs, two screening lanes and two DTW lanes.
module atrato_pair (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         clear_next,      // clear one cycle ahead

    // PASS BUS
    input  logic         pass_read,
    input  logic [6:0]   pass_read_index,
    input  logic         pass_read_bank,
    input  logic         pass_valid,
    input  logic         pass_first,
    input  logic         pass_last,
    input  logic [15:0]  pass_z,
    input  logic         pass_bank,

    // DTW BUS
    input  logic         dtw_open,        // candidate in flight, stage 1 to dtw_valid
    input  logic         dtw_read,
    input  logic [7:0]   dtw_read_addr,
    input  logic         dtw_valid,
    input  logic [15:0]  dtw_c,
    input  logic [3:0]   dtw_k,
    input  logic         dtw_first_row,
    input  logic         dtw_in_range,
    input  logic         dtw_final,

    // DIAGONAL BUS
    input  logic [1:0]   diag_select,
    input  logic         diag_read,
    input  logic [6:0]   diag_index,
    input  logic [1:0]   diag_take,
    output logic [31:0]  diag_query,

    // THRESHOLDS
    input  logic [95:0]  thresholds,      // {T[1][1], T[1][0], T[0][1], T[0][0]}
    input  logic         prune,

    // SCREEN VERDICT
    output logic         verdict_valid,
    output logic [1:0]   verdict_mask,
    output logic [47:0]  verdict_bound,
    output logic [1:0]   verdict_early,   // lanes within their threshold at the pass's last element

    // DTW RESULT
    output logic         dtw_done,
    output logic         dtw_done_next,    // dtw_done one cycle ahead
    output logic [47:0]  dtw_distance,

    // HOST ACCESS
    input  logic         host_open,
    input  logic [7:0]   host_addr,
    input  logic [63:0]  host_wdata,
    input  logic         host_write_query,
    input  logic         host_write_env,
    input  logic         host_read_query,
    input  logic         host_read_env,
    output logic [63:0]  host_rdata,

    // MBIST
    input  logic         bist_mode,
    input  logic         bist_port_b,
    input  logic         bist_we,
    input  logic         bist_re,
    input  logic [7:0]   bist_addr,
    input  logic         bist_wbit,
    input  logic         bist_expect,
    input  logic         bist_clear,
    input  logic         bist_stage_open,
    output logic         bist_fail_query,
    output logic         bist_fail_env
);

    // INPUT REGISTERS
    logic        pass_valid_q;
    logic        pass_first_q;
    logic        pass_last_q;
    logic [15:0] pass_z_q;
    logic        verdict_bank;            // bank of the pass being screened

    logic        dtw_valid_q;
    logic [15:0] dtw_c_q;
    logic [3:0]  dtw_k_q;
    logic        dtw_first_row_q;
    logic        dtw_in_range_q;
    logic        dtw_final_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_valid_q <= 1'b0;
            pass_first_q <= 1'b0;
            pass_last_q  <= 1'b0;
            dtw_valid_q  <= 1'b0;
            dtw_final_q  <= 1'b0;
        end else begin
            pass_valid_q <= pass_valid;
            pass_first_q <= pass_valid && pass_first;
            pass_last_q  <= pass_valid && pass_last;
            dtw_valid_q  <= dtw_valid;
            dtw_final_q  <= dtw_valid && dtw_final;
        end
    end

    // EARLY FLAGS
    // pass_read leads pass_valid by two cycles at the normalizer, so its
    // second copy here is high in every cycle that pass_valid is. The queue's
    // flight flag is high from stage 1 of the first cell through dtw_valid of
    // the last, so its copy covers every cycle the bus registers below load.
    logic [1:0] pass_read_pipe;
    logic       dtw_open_q;
    logic       host_open_q;
    logic       clear_q;                  // equals clear

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read_pipe <= '0;
            dtw_open_q     <= 1'b0;
            host_open_q    <= 1'b0;
            clear_q        <= 1'b0;
        end else begin
            pass_read_pipe <= {pass_read_pipe[0], pass_read};
            dtw_open_q     <= dtw_open;
            host_open_q    <= host_open;
            clear_q        <= clear_next;
        end
    end

    // PASS BUS GATE
    logic pass_clk;

    atrato_clock_gate u_gate_pass (
        .clk       (clk),
        .enable    (pass_read_pipe[1]),
        .scan_en   (scan_en),
        .gated_clk (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        pass_z_q <= pass_z;
        if (pass_valid && pass_last) begin
            verdict_bank <= pass_bank;
        end
    end

    // DTW BUS GATE
    // A host strobe comes only after host_open has been high for a cycle, so
    // host_open_q covers the host's loads of the query address.
    logic dtw_bus_clk;

    atrato_clock_gate u_gate_dtw_bus (
        .clk       (clk),
        .enable    (dtw_open_q || host_open_q),
        .scan_en   (scan_en),
        .gated_clk (dtw_bus_clk)
    );

    always_ff @(posedge dtw_bus_clk) begin
        dtw_c_q         <= dtw_c;
        dtw_k_q         <= dtw_k;
        dtw_first_row_q <= dtw_first_row;
        dtw_in_range_q  <= dtw_in_range;
    end

    // SRAM ACCESS REGISTERS
    // The lanes never read while host_open is set, so the host simply takes
    // over the address and enable registers beside each macro.
    logic        env_en;
    logic        env_we;
    logic [7:0]  env_addr;
    logic [63:0] env_wdata;
    logic [63:0] env_rdata;
    logic        query_en;
    logic        query_we;
    logic [7:0]  query_addr;
    logic [31:0] query_wdata;
    logic [31:0] query_rdata;
    logic        diag_request;

    assign diag_request = diag_read && (diag_select != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            env_en   <= 1'b0;
            env_we   <= 1'b0;
            query_en <= 1'b0;
            query_we <= 1'b0;
        end else if (host_open) begin
            env_en   <= host_read_env || host_write_env;
            env_we   <= host_write_env;
            query_en <= host_read_query || host_write_query;
            query_we <= host_write_query;
        end else begin
            env_en   <= pass_read;
            env_we   <= 1'b0;
            query_en <= dtw_read || diag_request;
            query_we <= 1'b0;
        end
    end

    // Nothing here knows a cycle ahead when a pass starts to read, so the
    // envelope address stays on the free clock.
    always_ff @(posedge clk) begin
        env_addr <= host_open ? host_addr : {pass_read_bank, pass_read_index};
    end

    // The queue asks for diagonal reads only while no sweep is in flight, so a DTW read wins where both meet.
    logic query_addr_clk;

    atrato_clock_gate u_gate_query_addr (
        .clk       (clk),
        .enable    (dtw_open_q || host_open_q || diag_request),
        .scan_en   (scan_en),
        .gated_clk (query_addr_clk)
    );

    always_ff @(posedge query_addr_clk) begin
        if (host_open) begin
            query_addr <= host_addr;
        end else if (diag_request && !dtw_read) begin
            query_addr <= {pass_bank, diag_index};
        end else begin
            query_addr <= dtw_read_addr;
        end
    end

    atrato_sram_256x64 u_env_ram (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .en              (env_en),
        .we              (env_we),
        .addr            (env_addr),
        .wdata           (env_wdata),
        .rdata           (env_rdata),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail       (bist_fail_env)
    );

    atrato_sram_256x32 u_query_ram (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .en              (query_en),
        .we              (query_we),
        .addr            (query_addr),
        .wdata           (query_wdata),
        .rdata           (query_rdata),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail       (bist_fail_query)
    );

    // HOST READ DATA
    // A read pulse at cycle t is in the SRAM read register at t+3, so the
    // reply register is loaded then and holds until the next read.
    logic [2:0] read_query_pipe;
    logic [2:0] read_env_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_query_pipe <= '0;
            read_env_pipe   <= '0;
        end else begin
            read_query_pipe <= {read_query_pipe[1:0], host_open && host_read_query};
            read_env_pipe   <= {read_env_pipe[1:0], host_open && host_read_env};
        end
    end

    logic reply_clk;

    atrato_clock_gate u_gate_reply (
        .clk       (clk),
        .enable    (read_query_pipe[2] || read_env_pipe[2]),
        .scan_en   (scan_en),
        .gated_clk (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        host_rdata <= read_query_pipe[2] ? {32'd0, query_rdata} : env_rdata;
    end

    // HOST WRITE DATA
    // A host strobe comes only after host_open has been high for a cycle, so
    // host_open_q covers the loads of the write data.
    logic env_data_clk;
    logic query_data_clk;

    atrato_clock_gate u_gate_env_data (
        .clk       (clk),
        .enable    (host_open_q),
        .scan_en   (scan_en),
        .gated_clk (env_data_clk)
    );

    atrato_clock_gate u_gate_query_data (
        .clk       (clk),
        .enable    (host_open_q),
        .scan_en   (scan_en),
        .gated_clk (query_data_clk)
    );

    always_ff @(posedge env_data_clk) begin
        env_wdata <= host_wdata;
    end

    always_ff @(posedge query_data_clk) begin
        query_wdata <= host_wdata[31:0];
    end

    // LANES
    logic [1:0]  screen_valid;
    logic [23:0] screen_bound [2];
    logic [1:0]  dtw_result_valid;
    logic [1:0]  dtw_result_next;
    logic [23:0] dtw_result [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        atrato_screen_lane u_screen (
            .clk       (clk),
            .scan_en   (scan_en),
            .rst_n     (rst_n),
            .clear     (clear),
            .clear_q   (clear_q),
            .in_open   (pass_read_pipe[1]),
            .in_valid  (pass_valid_q),
            .in_first  (pass_first_q),
            .in_last   (pass_last_q),
            .in_z      (pass_z_q),
            .in_upper  (env_rdata[32 * lane +: 16]),
            .in_lower  (env_rdata[32 * lane + 16 +: 16]),
            .out_valid (screen_valid[lane]),
            .out_bound (screen_bound[lane])
        );

        atrato_dtw_lane u_dtw (
            .clk          (clk),
            .scan_en      (scan_en),
            .rst_n        (rst_n),
            .clear        (clear),
            .in_open      (dtw_open_q),
            .in_valid     (dtw_valid_q),
            .in_c         (dtw_c_q),
            .in_q         (query_rdata[16 * lane +: 16]),
            .in_k         (dtw_k_q),
            .in_first_row (dtw_first_row_q),
            .in_in_range  (dtw_in_range_q),
            .in_final     (dtw_final_q),
            .out_valid    (dtw_result_valid[lane]),
            .out_valid_next (dtw_result_next[lane]),
            .out_distance (dtw_result[lane])
        );
    end

    // SCREEN VERDICT
    logic [23:0] threshold [2];
    logic [1:0]  survives;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            threshold[lane] = thresholds[24 * (2 * verdict_bank + lane) +: 24];
            survives[lane]  = !prune || (screen_bound[lane] <= threshold[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict_mask  <= '0;
        end else if (clear) begin
            verdict_valid <= 1'b0;
            verdict_mask  <= '0;
        end else begin
            verdict_valid <= screen_valid[0];
            if (screen_valid[0]) begin
                verdict_mask <= survives;
            end
        end
    end

    // EARLY VERDICT
    // At the pass's last element the bounds hold elements 0 to 123, in time for the next pass's start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_early <= '0;
        end else if (clear) begin
            verdict_early <= '0;
        end else if (pass_last_q) begin
            verdict_early <= survives;
        end
    end

    // DIAGONAL QUERY
    assign diag_query = {diag_take[1] ? query_rdata[31:16] : 16'd0, diag_take[0] ? query_rdata[15:0] : 16'd0};

    // VERDICT BOUND
    logic bound_clk;

    atrato_clock_gate u_gate_bound (
        .clk       (clk),
        .enable    (screen_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
        verdict_bound <= {screen_bound[1], screen_bound[0]};
    end

    // DTW RESULT
    // Both lanes of a pair run in lockstep, so lane 0 alone gives the strobes.
    logic unused_lane1_valid;

    assign unused_lane1_valid = screen_valid[1] || dtw_result_valid[1] || dtw_result_next[1];
    assign dtw_done           = dtw_result_valid[0];
    assign dtw_done_next      = dtw_result_next[0];
    assign dtw_distance = {dtw_result[1], dtw_result[0]};

    // GATE CHECKS
    // Each early flag from another unit must be high in every cycle that its
    // bus loads a register behind a gate here.
    logic host_strobe;

    assign host_strobe = host_open && (host_write_query || host_write_env || host_read_query || host_read_env);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            pass_read_ahead : assert (!pass_valid || pass_read_pipe[1]);
            dtw_open_ahead  : assert (!(dtw_valid || dtw_read) || dtw_open_q);
            host_open_ahead : assert (!host_strobe || host_open_q);
            clear_ahead     : assert (clear_q == clear);
        end
    end

endmodule
