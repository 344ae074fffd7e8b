// Sliding-window z-normalizer and screening pass sequencer.
module atrato_normalizer (
    input  logic        clk,
    input  logic        rst_n,

    // CONTROL
    input  logic        restart,
    input  logic        halt,
    input  logic        run,
    input  logic        bank,
    input  logic [31:0] floor_value,

    // SAMPLES
    input  logic        sample_valid,
    input  logic [11:0] sample_data,
    output logic        sample_ready,

    // PASS BUS
    output logic        pass_read,
    output logic [6:0]  pass_read_index,
    output logic        pass_read_bank,
    output logic        pass_valid,
    output logic [6:0]  pass_index,
    output logic [15:0] pass_z,
    output logic        pass_first,
    output logic        pass_last,
    output logic        pass_bank,
    output logic [31:0] pass_end,
    output logic        window_skip,

    // STATUS
    output logic        flat,
    output logic        fill,
    output logic        busy,
    output logic [31:0] sample_index,

    // MBIST
    input  logic        bist_mode,
    input  logic        bist_port_b,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic        bist_wbit,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_WRITE,
        ST_WAIT,
        ST_UPDATE,
        ST_SQUARES,
        ST_VARIANCE,
        ST_FLAT_TEST,
        ST_ROOT,
        ST_READY
    } state_t;

    state_t             state;
    logic               abort;
    logic               take;

    // SAMPLE AND SUMS
    logic signed [11:0] new_sample;
    logic               leave_zero;     // leaving sample is taken as zero in the fill phase
    logic               emit;           // this sample completes a window
    logic signed [18:0] sum;            // S1
    logic        [29:0] sum_squares;    // S2

    logic signed [11:0] old_sample;
    logic signed [12:0] sample_diff;
    logic signed [12:0] sample_total;
    logic        [18:0] sum_magnitude;

    // SHIFT-ADD MULTIPLIER
    logic        [36:0] acc;
    logic        [36:0] multiplicand;
    logic        [18:0] multiplier;
    logic               subtract;

    // WINDOW RESULT
    logic        [31:0] floor_limit;
    logic               variance_flat;
    logic               flat_q;
    logic               window_flat;
    logic               root_start;
    logic               root_done;
    logic        [4:0]  root_scale;
    logic        [17:0] root_recip;

    // HISTORY SRAM PORTS, placed beside the macro
    logic               history_a_en;
    logic               history_a_we;
    logic        [7:0]  history_a_addr;
    logic        [15:0] history_a_wdata;
    logic               history_b_en;
    logic        [7:0]  history_b_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [15:0] history_a_rdata;    // bits 15:12 repeat the sign
    logic        [15:0] history_b_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // PASS PARAMETERS, latched at the pass start
    logic               slot_free;
    logic               pass_start;
    logic signed [18:0] start_sum;
    logic        [17:0] start_recip;
    logic        [4:0]  start_shift;
    logic               start_bank;
    logic        [31:0] start_end;
    logic        [6:0]  issue_count;

    // Z PIPELINE
    logic        [1:0]  read_valid;
    logic        [1:0]  read_first;
    logic        [1:0]  read_last;
    logic               diff_valid;
    logic               diff_first;
    logic               diff_last;
    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;
    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic        [5:0]  skip_pipe;      // no-pass windows, aligned with pass_first
    logic        [5:0]  flat_pipe;

    logic signed [18:0] diff_sum;
    logic        [17:0] product_recip;
    logic        [4:0]  product_shift;
    logic signed [19:0] centered;
    logic signed [19:0] diff_q;
    logic signed [28:0] partial_high_q;    // times R[17:9]
    logic signed [28:0] partial_low_q;     // times R[8:0]
    logic signed [37:0] product_q;
    logic signed [37:0] shifted;
    logic        [15:0] z_clamped;

    // Halt stops new windows at once, but a pass already running is finished,
    // so that the queue sees it end and the traffic drains before MBIST.
    assign abort = restart || halt;

    // SAMPLE INTAKE
    // A sample is taken only once the previous window has its pass slot, so the
    // FIFO holds back a stream faster than one pass per 130 cycles. Samples
    // offered during halt are dropped.
    assign sample_ready = halt || ((state == ST_IDLE) && !restart);
    assign take         = sample_valid && (state == ST_IDLE) && !abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index <= '0;
            fill         <= 1'b1;
        end else if (restart) begin
            sample_index <= '0;
            fill         <= 1'b1;
        end else if (take) begin
            sample_index <= sample_index + 32'd1;
            if (sample_index[6:0] == 7'd127) begin
                fill <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            new_sample <= sample_data;
            leave_zero <= fill;
            emit       <= !fill || (sample_index[6:0] == 7'd127);
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
        end else if (abort) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (take) begin
                        state <= ST_WRITE;
                    end
                end
                ST_WRITE: begin
                    state <= ST_WAIT;
                end
                ST_WAIT: begin
                    state <= ST_UPDATE;
                end
                ST_UPDATE: begin
                    state <= ST_SQUARES;
                end
                ST_SQUARES: begin
                    if (multiplier == '0) begin
                        state <= emit ? ST_VARIANCE : ST_IDLE;
                    end
                end
                ST_VARIANCE: begin
                    if (multiplier == '0) begin
                        state <= ST_FLAT_TEST;
                    end
                end
                ST_FLAT_TEST: begin
                    state <= flat_q ? ST_READY : ST_ROOT;
                end
                ST_ROOT: begin
                    if (root_done) begin
                        state <= ST_READY;
                    end
                end
                ST_READY: begin
                    if (slot_free) begin
                        state <= ST_IDLE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // HISTORY PORT A
    // The leaving sample is read in the cycle before the new one is written to
    // the other half of the ring, so its data is back in the update state.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_a_en <= 1'b0;
            history_a_we <= 1'b0;
        end else begin
            history_a_en <= 1'b0;
            history_a_we <= 1'b0;
            if (take) begin
                history_a_en <= !fill;
            end else if ((state == ST_WRITE) && !abort) begin
                history_a_en <= 1'b1;
                history_a_we <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            history_a_addr  <= {!sample_index[7], sample_index[6:0]};
        end else if (state == ST_WRITE) begin
            history_a_addr  <= {!history_a_addr[7], history_a_addr[6:0]};
            history_a_wdata <= {{4{new_sample[11]}}, new_sample};
        end
    end

    // RUNNING SUMS
    assign old_sample    = leave_zero ? 12'sd0 : signed'(history_a_rdata[11:0]);
    assign sample_diff   = 13'(new_sample) - 13'(old_sample);
    assign sample_total  = 13'(new_sample) + 13'(old_sample);
    assign sum_magnitude = sum[18] ? 19'(-sum) : 19'(sum);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum         <= '0;
            sum_squares <= '0;
        end else if (restart) begin
            sum         <= '0;
            sum_squares <= '0;
        end else if (state == ST_UPDATE) begin
            sum <= sum + 19'(sample_diff);
        end else if ((state == ST_SQUARES) && (multiplier == '0)) begin
            assert (acc[36:30] == '0);
            sum_squares <= acc[29:0];
        end else if ((state == ST_VARIANCE) && (multiplier == '0)) begin
            assert (acc[36] == 1'b0);
        end
    end

    // SHIFT-ADD MULTIPLIER
    // S2 moves by (new - old) * (new + old), and V is 128 * S2 - S1^2. Both run
    // one multiplier bit per cycle and stop when no bits are left.
    always_ff @(posedge clk) begin
        case (state)
            ST_UPDATE: begin
                acc          <= {7'd0, sum_squares};
                multiplier   <= {7'd0, 12'(sample_diff[12] ? -sample_diff : sample_diff)};
                multiplicand <= {24'd0, sample_total[12] ? -sample_total : sample_total};
                subtract     <= sample_diff[12] ^ sample_total[12];
            end
            ST_SQUARES: begin
                if (multiplier == '0) begin
                    acc          <= {acc[29:0], 7'd0};
                    multiplier   <= sum_magnitude;
                    multiplicand <= {18'd0, sum_magnitude};
                    subtract     <= 1'b1;
                end else begin
                    if (multiplier[0]) begin
                        acc <= subtract ? acc - multiplicand : acc + multiplicand;
                    end
                    multiplier   <= multiplier >> 1;
                    multiplicand <= multiplicand << 1;
                end
            end
            ST_VARIANCE: begin
                if (multiplier != '0) begin
                    if (multiplier[0]) begin
                        acc <= acc - multiplicand;
                    end
                    multiplier   <= multiplier >> 1;
                    multiplicand <= multiplicand << 1;
                end
            end
            default: begin
            end
        endcase
    end

    // FLAT TEST AND ROOT
    assign floor_limit   = (floor_value == '0) ? 32'd1 : floor_value;
    assign variance_flat = (acc[36:32] == '0) && (acc[31:0] <= floor_limit);
    assign root_start    = (state == ST_FLAT_TEST) && !flat_q && !abort;

    // The 37-bit compare with the floor takes most of a cycle, so it is
    // registered and judged in a state of its own.
    always_ff @(posedge clk) begin
        flat_q <= variance_flat;
        if (state == ST_FLAT_TEST) begin
            window_flat <= flat_q;
        end
    end

    atrato_isqrt u_isqrt (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (abort),
        .start    (root_start),
        .variance (acc[35:0]),
        .done     (root_done),
        .scale    (root_scale),
        .recip    (root_recip)
    );

    // PASS START
    // A window takes its slot two cycles after the previous pass's last read,
    // which keeps the passes two cycles apart on the bus. A window that gets
    // no pass is reported in the same slot, so the queue sees windows in order.
    assign slot_free  = !history_b_en && !read_valid[0];
    assign pass_start = (state == ST_READY) && slot_free && !window_flat && run && !abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_pipe   <= '0;
            flat_pipe   <= '0;
            window_skip <= 1'b0;
            flat        <= 1'b0;
        end else if (abort) begin
            skip_pipe   <= '0;
            flat_pipe   <= '0;
            window_skip <= 1'b0;
            flat        <= 1'b0;
        end else begin
            skip_pipe   <= {skip_pipe[4:0], (state == ST_READY) && slot_free && (window_flat || !run)};
            flat_pipe   <= {flat_pipe[4:0], (state == ST_READY) && slot_free && window_flat};
            window_skip <= skip_pipe[5];
            flat        <= flat_pipe[5];
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            start_sum   <= sum;
            start_recip <= root_recip;
            start_shift <= 5'd23 - root_scale;
            start_bank  <= bank;
            start_end   <= sample_index - 32'd1;
        end
    end

    // HISTORY PORT B
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_b_en <= 1'b0;
            issue_count  <= '0;
        end else if (restart) begin
            history_b_en <= 1'b0;
            issue_count  <= '0;
        end else if (pass_start) begin
            history_b_en <= 1'b1;
            issue_count  <= '0;
        end else if (history_b_en) begin
            issue_count <= issue_count + 7'd1;
            if (issue_count == 7'd127) begin
                history_b_en <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            history_b_addr <= {!sample_index[7], sample_index[6:0]};
        end else if (history_b_en) begin
            history_b_addr <= history_b_addr + 8'd1;
        end
    end

    atrato_sram_256x16_2p u_history_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_en        (history_a_en),
        .a_we        (history_a_we),
        .a_addr      (history_a_addr),
        .a_wdata     (history_a_wdata),
        .a_rdata     (history_a_rdata),
        .b_en        (history_b_en),
        .b_addr      (history_b_addr),
        .b_rdata     (history_b_rdata),
        .bist_mode   (bist_mode),
        .bist_port_b (bist_port_b),
        .bist_we     (bist_we),
        .bist_re     (bist_re),
        .bist_addr   (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    // Z PIPELINE CONTROL
    // Each stage takes the pass parameters with the pass's first sample, so the
    // next pass can start while the tail of this one is still in flight.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= '0;
            read_first    <= '0;
            read_last     <= '0;
            diff_valid    <= 1'b0;
            diff_first    <= 1'b0;
            diff_last     <= 1'b0;
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
        end else if (restart) begin
            read_valid    <= '0;
            read_first    <= '0;
            read_last     <= '0;
            diff_valid    <= 1'b0;
            diff_first    <= 1'b0;
            diff_last     <= 1'b0;
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
        end else begin
            read_valid    <= {read_valid[0], history_b_en};
            read_first    <= {read_first[0], history_b_en && (issue_count == 7'd0)};
            read_last     <= {read_last[0], history_b_en && (issue_count == 7'd127)};
            diff_valid    <= read_valid[1];
            diff_first    <= read_first[1];
            diff_last     <= read_last[1];
            partial_valid <= diff_valid;
            partial_first <= diff_first;
            partial_last  <= diff_last;
            product_valid <= partial_valid;
            product_first <= partial_first;
            product_last  <= partial_last;
        end
    end

    always_ff @(posedge clk) begin
        if (read_first[0]) begin
            diff_sum <= start_sum;
        end
        if (read_first[1]) begin
            product_recip <= start_recip;
        end
        if (partial_first) begin
            product_shift <= start_shift;
        end
    end

    // Z DATAPATH
    // centered = 128 x - S1, then two multiplier stages for (128 x - S1) * R,
    // then the shift by 23 - m and the clamp.
    assign centered = 20'(signed'(history_b_rdata[11:0])) * 20'sd128 - 20'(diff_sum);

    always_ff @(posedge clk) begin
        diff_q         <= centered;
        partial_high_q <= diff_q * signed'({1'b0, product_recip[17:9]});
        partial_low_q  <= diff_q * signed'({1'b0, product_recip[8:0]});
        product_q      <= (38'(partial_high_q) <<< 9) + 38'(partial_low_q);
    end

    assign shifted = product_q >>> product_shift;

    always_comb begin
        if ((shifted[37:15] == '0) || (shifted[37:15] == '1)) begin
            z_clamped = shifted[15:0];
        end else if (shifted[37]) begin
            z_clamped = 16'h8000;
        end else begin
            z_clamped = 16'h7fff;
        end
    end

    // PASS BUS
    // pass_read leads the z of the same index by two cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read       <= 1'b0;
            pass_read_index <= '0;
            pass_read_bank  <= 1'b0;
            pass_valid      <= 1'b0;
            pass_index      <= '0;
            pass_first      <= 1'b0;
            pass_last       <= 1'b0;
            pass_bank       <= 1'b0;
            pass_end        <= '0;
            busy            <= 1'b0;
        end else if (restart) begin
            pass_read       <= 1'b0;
            pass_read_index <= '0;
            pass_valid      <= 1'b0;
            pass_index      <= '0;
            pass_first      <= 1'b0;
            pass_last       <= 1'b0;
            busy            <= 1'b0;
        end else begin
            pass_read <= diff_valid;
            if (diff_valid) begin
                pass_read_index <= diff_first ? 7'd0 : pass_read_index + 7'd1;
            end
            if (diff_valid && diff_first) begin
                pass_read_bank <= start_bank;
            end

            pass_valid <= product_valid;
            pass_first <= product_valid && product_first;
            pass_last  <= product_valid && product_last;
            if (product_valid) begin
                pass_index <= product_first ? 7'd0 : pass_index + 7'd1;
            end
            if (product_valid && product_first) begin
                pass_bank <= start_bank;
                pass_end  <= start_end;
            end

            busy <= pass_start || history_b_en || (read_valid != '0) || diff_valid || partial_valid || product_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            pass_z <= z_clamped;
        end
    end

endmodule
