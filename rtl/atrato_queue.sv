// Candidate queue with two slots, the run policy and the DTW sequencer.
module atrato_queue #(
    parameter int NUM_LANES = 6
) (
    input  logic                      clk,
    input  logic                      scan_en,
    input  logic                      rst_n,
    input  logic                      clear,
    input  logic                      run,              // CTRL.run
    input  logic                      normalizer_busy,  // a pass in flight from its start

    // PASS BUS
    input  logic                      pass_read,        // leads pass_valid by two cycles
    input  logic                      pass_valid,
    input  logic [6:0]                pass_index,
    input  logic [15:0]               pass_z,
    input  logic                      pass_first,
    input  logic                      pass_last,
    input  logic                      pass_bank,
    input  logic [31:0]               pass_end,
    input  logic                      window_skip,

    // SCREEN VERDICT
    input  logic                      verdict_valid,
    input  logic [NUM_LANES-1:0]      verdict_mask,
    input  logic [NUM_LANES*24-1:0]   verdict_bound,
    input  logic [NUM_LANES-1:0]      verdict_early,    // lanes alive at the last element of the last pass

    // DIAGONAL BUS
    output logic [NUM_LANES-1:0]      diag_select,      // lanes whose query is read
    output logic                      diag_read,
    output logic [6:0]                diag_index,
    output logic [NUM_LANES-1:0]      diag_take,        // lanes whose query comes back
    input  logic [NUM_LANES*16-1:0]   diag_query,       // q of each lane taken, 0 elsewhere

    // DTW BUS
    output logic                      dtw_open,         // candidate in flight, stage 1 to dtw_valid
    output logic                      dtw_read,
    output logic [7:0]                dtw_read_addr,
    output logic                      dtw_valid,
    output logic [15:0]               dtw_c,
    output logic [3:0]                dtw_k,
    output logic                      dtw_first_row,
    output logic                      dtw_in_range,
    output logic                      dtw_final,

    // CANDIDATE STATUS
    output logic [NUM_LANES-1:0]      done_mask,
    output logic                      done_bank,
    output logic [31:0]               done_end,
    output logic                      busy,
    output logic                      cand_start,
    output logic                      cand_drop,

    // MBIST
    input  logic                      bist_mode,
    input  logic                      bist_port_b,
    input  logic                      bist_we,
    input  logic                      bist_re,
    input  logic [7:0]                bist_addr,
    input  logic                      bist_wbit,
    input  logic                      bist_expect,
    input  logic                      bist_clear,
    input  logic                      bist_stage_open,
    output logic                      bist_fail
);

    // Cycles from pass_last to verdict_valid, both taken at this unit's
    // input registers: one pair input register, the screening lane's
    // LATENCY of at most 4 and the verdict register. The z writes are
    // delayed by as much, so a slot is chosen only after the previous verdict.
    localparam int VERDICT_LATENCY = 6;

    // A held window is started at the latest with the verdict of the window
    // six after the run's first.
    localparam logic [2:0] RUN_LIMIT = 3'd6;

    // Cycles from dtw_final here to dtw_done at the pair outputs. busy holds
    // through this tail, counted from the last count of the sweep.
    localparam int DONE_LATENCY = 7;
    localparam logic [2:0] DRAIN_CYCLES = 3'(DONE_LATENCY - 1);

    localparam logic [23:0] INF = 24'hffffff;
    localparam int GROUPS = (NUM_LANES + 3) / 4;

    typedef enum logic [2:0] {
        SLOT_FREE,
        SLOT_FILL,
        SLOT_HELD,
        SLOT_QUEUED,
        SLOT_SWEEP
    } slot_state_t;

    function automatic logic [23:0] lower(input logic [23:0] a, input logic [23:0] b);
        return (a < b) ? a : b;
    endfunction

    // INPUT REGISTERS
    logic                    pass_valid_q;
    logic                    pass_first_q;
    logic                    pass_last_q;
    logic [6:0]              pass_index_q;
    logic [15:0]             pass_z_q;
    logic                    window_skip_q;
    logic                    verdict_valid_q;
    logic [NUM_LANES-1:0]    verdict_mask_q;
    logic [NUM_LANES*24-1:0] verdict_bound_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_valid_q    <= 1'b0;
            pass_first_q    <= 1'b0;
            pass_last_q     <= 1'b0;
            window_skip_q   <= 1'b0;
            verdict_valid_q <= 1'b0;
            verdict_mask_q  <= '0;
        end else begin
            pass_valid_q    <= pass_valid;
            pass_first_q    <= pass_valid && pass_first;
            pass_last_q     <= pass_valid && pass_last;
            window_skip_q   <= window_skip;
            verdict_valid_q <= verdict_valid;
            verdict_mask_q  <= verdict_mask;
        end
    end

    // pass_read's second copy is high in every cycle that pass_valid is.
    logic [1:0] pass_read_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read_pipe <= '0;
        end else begin
            pass_read_pipe <= {pass_read_pipe[0], pass_read};
        end
    end

    // PASS TRACKING
    logic pass_open;                  // after pass_first up to pass_last
    logic verdict_pending;            // pass_last seen, verdict not yet

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_open       <= 1'b0;
            verdict_pending <= 1'b0;
        end else if (clear) begin
            pass_open       <= 1'b0;
            verdict_pending <= 1'b0;
        end else begin
            if (pass_first_q) begin
                pass_open <= 1'b1;
            end else if (pass_last_q) begin
                pass_open <= 1'b0;
            end
            if (pass_last_q && pass_open) begin
                verdict_pending <= 1'b1;
            end else if (verdict_valid_q) begin
                verdict_pending <= 1'b0;
            end
        end
    end

    // SKIPPED WINDOWS
    // A skip that comes while a pass runs belongs to a later window, so it is
    // held until that pass ends. It then waits one cycle longer than any
    // verdict can, which keeps skips and verdicts in window order.
    logic                     skip_wait;
    logic                     skip_release;
    logic [VERDICT_LATENCY:0] skip_line;

    assign skip_release = (window_skip_q || skip_wait) && (!(pass_open || pass_first_q) || pass_last_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_wait <= 1'b0;
            skip_line <= '0;
        end else if (clear) begin
            skip_wait <= 1'b0;
            skip_line <= '0;
        end else begin
            skip_wait <= (window_skip_q || skip_wait) && !skip_release;
            skip_line <= {skip_line[VERDICT_LATENCY-1:0], skip_release};
        end
    end

    // KEY OF A SURVIVOR
    logic                 event_verdict_0;
    logic                 event_skip_0;
    logic [23:0]          masked_bound [GROUPS * 4];
    logic [23:0]          group_min_next [GROUPS];

    assign event_verdict_0 = verdict_valid_q && verdict_pending;
    assign event_skip_0    = skip_line[VERDICT_LATENCY];

    always_comb begin
        for (int lane = 0; lane < GROUPS * 4; lane++) begin
            if (lane < NUM_LANES && verdict_mask_q[lane % NUM_LANES]) begin
                masked_bound[lane] = verdict_bound_q[24 * (lane % NUM_LANES) +: 24];
            end else begin
                masked_bound[lane] = INF;
            end
        end
        for (int group = 0; group < GROUPS; group++) begin
            group_min_next[group] = lower(lower(masked_bound[4 * group], masked_bound[4 * group + 1]),
                                          lower(masked_bound[4 * group + 2], masked_bound[4 * group + 3]));
        end
    end

    logic                 event_verdict_1;
    logic                 event_skip_1;
    logic [NUM_LANES-1:0] event_mask_1;
    logic [23:0]          group_min [GROUPS];
    logic                 event_verdict;
    logic                 event_skip;
    logic [NUM_LANES-1:0] event_mask;
    logic [23:0]          event_key;
    logic [23:0]          key_next;

    always_comb begin
        key_next = group_min[0];
        for (int group = 1; group < GROUPS; group++) begin
            key_next = lower(key_next, group_min[group]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_verdict_1 <= 1'b0;
            event_skip_1    <= 1'b0;
            event_mask_1    <= '0;
            event_verdict   <= 1'b0;
            event_skip      <= 1'b0;
            event_mask      <= '0;
        end else if (clear) begin
            event_verdict_1 <= 1'b0;
            event_skip_1    <= 1'b0;
            event_verdict   <= 1'b0;
            event_skip      <= 1'b0;
        end else begin
            event_verdict_1 <= event_verdict_0;
            event_skip_1    <= event_skip_0;
            event_mask_1    <= verdict_mask_q;
            event_verdict   <= event_verdict_1;
            event_skip      <= event_skip_1;
            event_mask      <= event_mask_1;
        end
    end

    // KEY GATES
    // verdict_pending is high from the pass's end to the cycle after the
    // verdict arrives here, which covers the bound's load and the group
    // minimum after it, and the key follows a cycle later. The bound has a
    // gate per two lanes, the minimum and the key one each.
    logic key_open;
    logic minimum_clk;
    logic key_clk;

    assign key_open = verdict_pending || event_verdict_1;

    for (genvar first = 0; first < NUM_LANES; first += 2) begin : g_bound
        logic bound_clk;

        atrato_clock_gate u_gate_bound (
            .clk       (clk),
            .enable    (key_open),
            .scan_en   (scan_en),
            .gated_clk (bound_clk)
        );

        always_ff @(posedge bound_clk) begin
            verdict_bound_q[24 * first +: 48] <= verdict_bound[24 * first +: 48];
        end
    end

    atrato_clock_gate u_gate_minimum (
        .clk       (clk),
        .enable    (key_open),
        .scan_en   (scan_en),
        .gated_clk (minimum_clk)
    );

    atrato_clock_gate u_gate_key (
        .clk       (clk),
        .enable    (key_open),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always_ff @(posedge minimum_clk) begin
        group_min <= group_min_next;
    end

    always_ff @(posedge key_clk) begin
        event_key <= key_next;
    end

    // Z WRITE DELAY
    logic        write_valid [VERDICT_LATENCY];
    logic        write_first [VERDICT_LATENCY];
    logic [0:VERDICT_LATENCY-1][6:0]  write_index;    // packed, since its stages load on clocks of their own
    logic [0:VERDICT_LATENCY-1][15:0] write_z;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < VERDICT_LATENCY; stage++) begin
                write_valid[stage] <= 1'b0;
                write_first[stage] <= 1'b0;
            end
        end else if (clear) begin
            for (int stage = 0; stage < VERDICT_LATENCY; stage++) begin
                write_valid[stage] <= 1'b0;
                write_first[stage] <= 1'b0;
            end
        end else begin
            write_valid[0] <= pass_valid_q;
            write_first[0] <= pass_first_q;
            for (int stage = 1; stage < VERDICT_LATENCY; stage++) begin
                write_valid[stage] <= write_valid[stage - 1];
                write_first[stage] <= write_first[stage - 1];
            end
        end
    end

    // WRITE GATES
    // The input registers have a gate of their own, the delay line one per
    // two stages.
    logic write_open;
    logic write_input_clk;

    always_comb begin
        write_open = pass_read_pipe[1] || pass_valid_q;
        for (int stage = 0; stage < VERDICT_LATENCY; stage++) begin
            write_open = write_open || write_valid[stage];
        end
    end

    atrato_clock_gate u_gate_write_input (
        .clk       (clk),
        .enable    (write_open),
        .scan_en   (scan_en),
        .gated_clk (write_input_clk)
    );

    always_ff @(posedge write_input_clk) begin
        pass_index_q <= pass_index;
        pass_z_q     <= pass_z;
    end

    logic [6:0]  write_index_next [VERDICT_LATENCY];
    logic [15:0] write_z_next     [VERDICT_LATENCY];

    always_comb begin
        write_index_next[0] = pass_index_q;
        write_z_next[0]     = pass_z_q;
        for (int stage = 1; stage < VERDICT_LATENCY; stage++) begin
            write_index_next[stage] = write_index[stage - 1];
            write_z_next[stage]     = write_z[stage - 1];
        end
    end

    for (genvar first = 0; first < VERDICT_LATENCY; first += 2) begin : g_write
        logic write_clk;

        atrato_clock_gate u_gate_write (
            .clk       (clk),
            .enable    (write_open),
            .scan_en   (scan_en),
            .gated_clk (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_index[first]     <= write_index_next[first];
            write_z[first]         <= write_z_next[first];
            write_index[first + 1] <= write_index_next[first + 1];
            write_z[first + 1]     <= write_z_next[first + 1];
        end
    end

    // SLOTS
    slot_state_t          slot_state [2];
    logic [0:1][NUM_LANES-1:0] slot_mask;    // packed, since each slot loads on a clock of its own
    logic [0:1][23:0]          slot_key;
    logic [0:1]                slot_bank;
    logic [0:1][31:0]          slot_end;
    logic [2:0]           run_count;

    logic held;
    logic held_slot;
    logic filling;
    logic fill_slot;
    logic sweeping;
    logic sweep_slot;

    assign held       = (slot_state[0] == SLOT_HELD) || (slot_state[1] == SLOT_HELD);
    assign held_slot  = (slot_state[1] == SLOT_HELD);
    assign filling    = (slot_state[0] == SLOT_FILL) || (slot_state[1] == SLOT_FILL);
    assign fill_slot  = (slot_state[1] == SLOT_FILL);
    assign sweeping   = (slot_state[0] == SLOT_SWEEP) || (slot_state[1] == SLOT_SWEEP);
    assign sweep_slot = (slot_state[1] == SLOT_SWEEP);

    // SEQUENCER COUNTERS
    logic [6:0] row;
    logic [3:0] column;
    logic       sweep_last;

    assign sweep_last = sweeping && (row == 7'd127) && (column == 4'd12);

    // SLOT PICK
    logic pick;
    logic pick_found;
    logic pick_slot;
    logic write_ok;                   // the pass being written has a slot
    logic write_slot;

    assign pick       = write_valid[VERDICT_LATENCY-1] && write_first[VERDICT_LATENCY-1];
    assign pick_found = (slot_state[0] == SLOT_FREE) || (slot_state[1] == SLOT_FREE);
    assign pick_slot  = (slot_state[0] != SLOT_FREE);

    // DRAIN
    // With CTRL.run cleared no later window may come to end a run (MBIST
    // discards every sample), so a held window starts once nothing is screened.
    // A pass counts from its start in the normalizer, which reads CTRL.run a
    // cycle before this unit sees it fall.
    logic run_q;
    logic writing;
    logic screening;
    logic drain_start;

    always_comb begin
        writing = 1'b0;
        for (int stage = 0; stage < VERDICT_LATENCY; stage++) begin
            writing = writing || write_valid[stage];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else begin
            run_q <= run;
        end
    end

    assign screening   = normalizer_busy || pass_open || pass_first_q || verdict_pending || writing || filling
                      || event_verdict_0 || event_verdict_1 || event_verdict;
    assign drain_start = !run_q && held && !screening;

    // DIAGONAL DISTANCE
    // Equal keys are told apart by the sum of |c_i - q_i| >> 7, taken on every lane alive at the last element
    // of the pass before, for the pass's own window and for the window of the pass before, which port B reads
    // back. A sum counts only if the DTW lanes stay idle through the pass. The pairs read the query at stage 0
    // and the sums run at stage 4, so the lanes and the previous slot are carried along in copies that each
    // hold until the next pass has passed that stage.
    // A sum is at most 128 x 511 = 65,408, so 16 bits hold it exactly, and 65,535 stands for no sum.
    localparam int DIAGONAL_SHIFT = 7;
    localparam int DIAGONAL_BITS = 16;
    localparam logic [DIAGONAL_BITS-1:0] DIAGONAL_LIMIT = '1;

    logic                       lanes_active;
    logic                       pass_begin;
    logic [NUM_LANES-1:0]       diag_request_lanes;
    logic                       diag_read_open;
    logic [NUM_LANES-1:0]       diag_read_lanes;
    logic                       diag_read_prev_ok;
    logic                       diag_read_prev_slot;
    logic                       diag_sum_open;
    logic [NUM_LANES-1:0]       diag_sum_lanes;
    logic                       diag_sum_prev_ok;
    logic                       diag_sum_prev_slot;
    logic                       diag_clean;
    logic                       diag_last;
    logic                       diag_prev_read;
    logic [15:0]                queue_b_rdata;
    logic [NUM_LANES-1:0][15:0] diag_query_q;       // packed, since each lane loads it in a block of its own
    logic [NUM_LANES-1:0][DIAGONAL_BITS-1:0] own_sum;
    logic [NUM_LANES-1:0][DIAGONAL_BITS-1:0] prev_sum;
    logic                       result_known;
    logic [NUM_LANES-1:0]       result_lanes;
    logic                       result_prev_ok;
    logic                       result_prev_slot;

    // One step of a sum. The term |c - q| >> 7 is the folded difference's upper bits, plus a carry where c < q
    // and their lower 7 bits are equal.
    function automatic logic [DIAGONAL_BITS-1:0] sum_step(input logic [DIAGONAL_BITS-1:0] sum,
                                                          input logic [15:0] c, input logic [15:0] q);
        logic [16:0]            difference;
        logic [8:0]             folded;
        logic                   carry;
        difference = {c[15], c} - {q[15], q};
        folded     = difference[16] ? ~difference[15:7] : difference[15:7];
        carry      = difference[16] && (c[6:0] == q[6:0]);
        return sum + DIAGONAL_BITS'(folded) + DIAGONAL_BITS'(carry);
    endfunction

    // smallest sum of the lanes given, the limit where none is
    function automatic logic [DIAGONAL_BITS-1:0] smallest(input logic [NUM_LANES-1:0][DIAGONAL_BITS-1:0] sums,
                                                          input logic [NUM_LANES-1:0] lanes);
        smallest = DIAGONAL_LIMIT;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (lanes[lane] && (sums[lane] < smallest)) begin
                smallest = sums[lane];
            end
        end
    endfunction

    assign lanes_active = sweeping || dtw_open;
    assign pass_begin   = pass_read_pipe[0] && !pass_read_pipe[1];
    assign diag_select  = diag_request_lanes;
    assign diag_take    = diag_read_open ? diag_read_lanes : '0;
    assign diag_read    = write_valid[0] && (diag_request_lanes != '0);
    assign diag_index   = write_index[0];
    assign diag_last    = write_valid[VERDICT_LATENCY-2] && (write_index[VERDICT_LATENCY-2] == 7'd127);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diag_request_lanes <= '0;
            diag_read_open     <= 1'b0;
            diag_sum_open      <= 1'b0;
            diag_clean         <= 1'b0;
            result_known       <= 1'b0;
        end else if (clear) begin
            diag_request_lanes <= '0;
            diag_read_open     <= 1'b0;
            diag_sum_open      <= 1'b0;
            diag_clean         <= 1'b0;
            result_known       <= 1'b0;
        end else begin
            if (pass_begin) begin
                diag_request_lanes <= lanes_active ? '0 : verdict_early;
            end
            if (write_first[0]) begin
                diag_read_open <= (diag_request_lanes != '0);
            end
            if (write_first[VERDICT_LATENCY-3]) begin
                diag_sum_open <= diag_read_open;
                diag_clean    <= diag_read_open && !lanes_active;
            end else if (lanes_active) begin
                diag_clean <= 1'b0;
            end
            if (diag_last) begin
                result_known <= diag_clean && !lanes_active;
            end
        end
    end

    logic diag_tag_clk;

    atrato_clock_gate u_gate_diag_tag (
        .clk       (clk),
        .enable    (write_first[0] || write_first[VERDICT_LATENCY-3] || diag_last),
        .scan_en   (scan_en),
        .gated_clk (diag_tag_clk)
    );

    always_ff @(posedge diag_tag_clk) begin
        if (write_first[0]) begin
            diag_read_lanes     <= diag_request_lanes;
            diag_read_prev_ok   <= write_ok;
            diag_read_prev_slot <= write_slot;
        end
        if (write_first[VERDICT_LATENCY-3]) begin
            diag_sum_lanes     <= diag_read_lanes;
            diag_sum_prev_ok   <= diag_read_prev_ok;
            diag_sum_prev_slot <= diag_read_prev_slot;
        end
        if (diag_last) begin
            result_lanes     <= diag_sum_lanes;
            result_prev_ok   <= diag_sum_prev_ok;
            result_prev_slot <= diag_sum_prev_slot;
        end
    end

    // Port B reads the previous window at stage 1, beside the sweep's reads.
    assign diag_prev_read = write_valid[1] && diag_read_open && diag_read_prev_ok && !lanes_active;

    // Every lane loads its query and sums in the same cycles. A lane that was not read sums values that no
    // verdict uses.
    logic diag_query_clk;
    logic diag_sum_clk;

    atrato_clock_gate u_gate_diag_query (
        .clk       (clk),
        .enable    (write_valid[VERDICT_LATENCY-3] && diag_read_open),
        .scan_en   (scan_en),
        .gated_clk (diag_query_clk)
    );

    atrato_clock_gate u_gate_diag_sum (
        .clk       (clk),
        .enable    (write_valid[VERDICT_LATENCY-2] && diag_sum_open),
        .scan_en   (scan_en),
        .gated_clk (diag_sum_clk)
    );

    // The sums take the pass data only in a pass that reads the query, so that their arithmetic stays still in
    // every other pass and through the sweeps' port B reads.
    logic [15:0] check_own;
    logic [15:0] check_prev;

    assign check_own  = diag_sum_open ? write_z[VERDICT_LATENCY-2] : '0;
    assign check_prev = diag_sum_open ? queue_b_rdata : '0;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_diag
        always_ff @(posedge diag_query_clk) begin
            diag_query_q[lane] <= diag_query[16 * lane +: 16];
        end

        always_ff @(posedge diag_sum_clk) begin
            own_sum[lane]  <= sum_step(write_first[VERDICT_LATENCY-2] ? '0 : own_sum[lane], check_own,
                                       diag_query_q[lane]);
            prev_sum[lane] <= sum_step(write_first[VERDICT_LATENCY-2] ? '0 : prev_sum[lane], check_prev,
                                       diag_query_q[lane]);
        end
    end

    // DISTANCE OVER THE MASK
    // The sums are complete two cycles before the verdict reaches the policy, and the mask one cycle before it.
    // A window's distance is the smallest sum over the lanes of its mask that were summed, and it is complete
    // where every lane of the mask was.
    logic [DIAGONAL_BITS-1:0] own_distance;
    logic [DIAGONAL_BITS-1:0] prev_distance;
    logic                     mask_summed;
    logic [NUM_LANES-1:0]     summed_lanes;

    assign summed_lanes = result_known ? (event_mask_1 & result_lanes) : '0;

    // The three results share the key's gate, which is open in that cycle, since a gate of their own would
    // clock too few registers for the tree.
    always_ff @(posedge key_clk) begin
        if (event_verdict_1) begin
            own_distance  <= smallest(own_sum, summed_lanes);
            prev_distance <= smallest(prev_sum, summed_lanes);
            mask_summed   <= result_known && ((event_mask_1 & ~result_lanes) == '0);
        end
    end

    // POLICY
    slot_state_t state_next [2];
    logic        survivor;
    logic        same_mask;
    logic        better;
    logic        launch;
    logic        launch_slot;
    logic        start;
    logic [2:0]  run_next;
    logic        drop;

    // TIE-BREAK
    // The held window's distance is the one port B has just read back if it is the window of the pass before,
    // else the one stored with it. A survivor of equal key replaces the held window if its distance is smaller
    // and either it is 0 or the held one is complete.
    logic [0:1][DIAGONAL_BITS-1:0] slot_distance;
    logic [1:0]                    slot_complete;
    logic                          held_fresh;
    logic [DIAGONAL_BITS-1:0]      held_distance;
    logic                          held_complete;
    logic                          closer;

    assign held_fresh    = result_known && result_prev_ok && (result_prev_slot == held_slot);
    assign held_distance = held_fresh ? prev_distance : slot_distance[held_slot];
    assign held_complete = held_fresh ? mask_summed : slot_complete[held_slot];
    assign closer        = (own_distance < held_distance) && (held_complete || (own_distance == '0));

    assign survivor  = event_verdict && (event_mask != '0);
    assign same_mask = (event_mask == slot_mask[held_slot]) && (slot_bank[fill_slot] == slot_bank[held_slot]);
    assign better    = (event_key < slot_key[held_slot])
                    || ((event_key == slot_key[held_slot]) && closer);

    always_comb begin
        state_next  = slot_state;
        run_next    = run_count;
        drop        = 1'b0;
        launch      = 1'b0;
        launch_slot = held_slot;

        // sweep end
        if (sweep_last) begin
            state_next[sweep_slot] = SLOT_FREE;
        end

        // new pass
        if (pick && pick_found) begin
            state_next[pick_slot] = SLOT_FILL;
        end

        // verdict or skip
        if (event_verdict && filling && !survivor) begin
            state_next[fill_slot] = SLOT_FREE;
        end
        if (survivor && !filling) begin
            drop = 1'b1;
        end

        if (event_verdict || event_skip) begin
            if (held) begin
                run_next = run_count + 3'd1;
                if (survivor && filling && same_mask) begin
                    drop = 1'b1;
                    if (better) begin
                        state_next[held_slot] = SLOT_FREE;
                        state_next[fill_slot] = SLOT_HELD;
                        launch_slot           = fill_slot;
                    end else begin
                        state_next[fill_slot] = SLOT_FREE;
                    end
                    launch = (run_count == RUN_LIMIT - 3'd1);
                end else if (survivor && filling) begin
                    state_next[fill_slot] = SLOT_QUEUED;
                    launch                = 1'b1;
                end else begin
                    launch = 1'b1;
                end
            end else if (survivor && filling) begin
                state_next[fill_slot] = sweeping ? SLOT_QUEUED : SLOT_HELD;
                run_next              = 3'd0;
            end
        end

        if (drain_start && !sweeping) begin
            launch = 1'b1;
        end

        if (launch) begin
            state_next[launch_slot] = SLOT_SWEEP;
        end

        // queued window follows the sweep
        start = launch;
        if (!launch && (!sweeping || sweep_last)) begin
            if (state_next[0] == SLOT_QUEUED) begin
                state_next[0] = SLOT_SWEEP;
                start         = 1'b1;
            end else if (state_next[1] == SLOT_QUEUED) begin
                state_next[1] = SLOT_SWEEP;
                start         = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state[0] <= SLOT_FREE;
            slot_state[1] <= SLOT_FREE;
            run_count     <= '0;
            write_ok      <= 1'b0;
            write_slot    <= 1'b0;
            cand_start    <= 1'b0;
            cand_drop     <= 1'b0;
        end else if (clear) begin
            slot_state[0] <= SLOT_FREE;
            slot_state[1] <= SLOT_FREE;
            run_count     <= '0;
            write_ok      <= 1'b0;
            cand_start    <= 1'b0;
            cand_drop     <= 1'b0;
        end else begin
            slot_state <= state_next;
            run_count  <= run_next;
            if (pick) begin
                write_ok   <= pick_found;
                write_slot <= pick_slot;
            end
            cand_start <= start;
            cand_drop  <= drop;
        end
    end

    // QUEUE SRAM WRITE PORT
    logic        queue_a_en;
    logic [7:0]  queue_a_addr;
    logic [15:0] queue_a_wdata;
    logic        queue_b_en;
    logic [7:0]  queue_b_addr;
    logic [15:0] unused_queue_a_rdata;
    logic        write_here;

    assign write_here = write_valid[VERDICT_LATENCY-1] && (pick ? pick_found : write_ok);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_a_en <= 1'b0;
        end else begin
            queue_a_en <= write_here && !clear;
        end
    end

    logic write_port_clk;

    atrato_clock_gate u_gate_write_port (
        .clk       (clk),
        .enable    (write_here),
        .scan_en   (scan_en),
        .gated_clk (write_port_clk)
    );

    always_ff @(posedge write_port_clk) begin
        queue_a_addr  <= {pick ? pick_slot : write_slot, write_index[VERDICT_LATENCY-1]};
        queue_a_wdata <= write_z[VERDICT_LATENCY-1];
    end

    // SEQUENCER
    // Cells leave in four stages: the query read address (stage 2) leads
    // the cell (stage 4) by two cycles, and the queue SRAM read of c_i,
    // issued once a row in stage 1, lands in dtw_c in stage 4.
    logic       cell_1;
    logic [3:0] column_1;
    logic       first_row_1;
    logic       in_range_1;
    logic       final_1;
    logic [7:0] read_addr_1;
    logic       cell_2;
    logic [3:0] column_2;
    logic       first_row_2;
    logic       in_range_2;
    logic       final_2;
    logic       cell_3;
    logic [3:0] column_3;
    logic       first_row_3;
    logic       in_range_3;
    logic       final_3;
    logic       sweep_read;
    logic [1:0] load_c;
    logic [7:0] band_sum;             // j + 6

    assign band_sum = {1'b0, row} + {4'd0, column};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row           <= '0;
            column        <= '0;
            cell_1        <= 1'b0;
            first_row_1   <= 1'b0;
            in_range_1    <= 1'b0;
            final_1       <= 1'b0;
            cell_2        <= 1'b0;
            first_row_2   <= 1'b0;
            in_range_2    <= 1'b0;
            final_2       <= 1'b0;
            cell_3        <= 1'b0;
            first_row_3   <= 1'b0;
            in_range_3    <= 1'b0;
            final_3       <= 1'b0;
            queue_b_en    <= 1'b0;
            sweep_read    <= 1'b0;
            load_c        <= '0;
            dtw_open      <= 1'b0;
            dtw_read      <= 1'b0;
            dtw_valid     <= 1'b0;
            dtw_first_row <= 1'b0;
            dtw_in_range  <= 1'b0;
            dtw_final     <= 1'b0;
        end else if (clear) begin
            row           <= '0;
            column        <= '0;
            cell_1        <= 1'b0;
            first_row_1   <= 1'b0;
            in_range_1    <= 1'b0;
            final_1       <= 1'b0;
            cell_2        <= 1'b0;
            first_row_2   <= 1'b0;
            in_range_2    <= 1'b0;
            final_2       <= 1'b0;
            cell_3        <= 1'b0;
            first_row_3   <= 1'b0;
            in_range_3    <= 1'b0;
            final_3       <= 1'b0;
            queue_b_en    <= 1'b0;
            sweep_read    <= 1'b0;
            load_c        <= '0;
            dtw_open      <= 1'b0;
            dtw_read      <= 1'b0;
            dtw_valid     <= 1'b0;
            dtw_first_row <= 1'b0;
            dtw_in_range  <= 1'b0;
            dtw_final     <= 1'b0;
        end else begin
            if (sweeping) begin
                if (column == 4'd12) begin
                    column <= '0;
                    row    <= row + 7'd1;
                end else begin
                    column <= column + 4'd1;
                end
            end

            cell_1        <= sweeping;
            first_row_1   <= (row == 7'd0);
            in_range_1    <= (band_sum >= 8'd6) && (band_sum <= 8'd133);
            final_1       <= sweeping && (row == 7'd127) && (column == 4'd6);
            queue_b_en    <= (sweeping && (column == 4'd0)) || diag_prev_read;
            sweep_read    <= sweeping && (column == 4'd0);

            cell_2        <= cell_1;
            first_row_2   <= first_row_1;
            in_range_2    <= in_range_1;
            final_2       <= final_1;
            load_c        <= {load_c[0], sweep_read};
            dtw_read      <= cell_1 && in_range_1;

            cell_3        <= cell_2;
            first_row_3   <= first_row_2;
            in_range_3    <= in_range_2;
            final_3       <= final_2;

            dtw_open      <= sweeping || cell_1 || cell_2 || cell_3;
            dtw_valid     <= cell_3;
            dtw_first_row <= first_row_3;
            dtw_in_range  <= in_range_3;
            dtw_final     <= final_3;
        end
    end

    // SEQUENCER GATE
    // dtw_open is high while a cell is in stages 1 to 4, and sweeping
    // covers the cycle before stage 1.
    logic sequencer_clk;
    logic read_port_clk;

    atrato_clock_gate u_gate_sequencer (
        .clk       (clk),
        .enable    (sweeping || dtw_open),
        .scan_en   (scan_en),
        .gated_clk (sequencer_clk)
    );

    atrato_clock_gate u_gate_read_port (
        .clk       (clk),
        .enable    ((sweeping && (column == 4'd0)) || diag_prev_read),
        .scan_en   (scan_en),
        .gated_clk (read_port_clk)
    );

    always_ff @(posedge read_port_clk) begin
        queue_b_addr <= diag_prev_read ? {diag_read_prev_slot, write_index[1]} : {sweep_slot, row};
    end

    always_ff @(posedge sequencer_clk) begin
        column_1      <= column;
        read_addr_1   <= {slot_bank[sweep_slot], 7'(band_sum - 8'd6)};
        column_2      <= column_1;
        dtw_read_addr <= read_addr_1;
        column_3      <= column_2;
        dtw_k         <= column_3;
        if (load_c[1]) begin
            dtw_c <= queue_b_rdata;
        end
    end

    atrato_sram_256x16_2p u_queue_ram (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .a_en            (queue_a_en),
        .a_we            (1'b1),
        .a_addr          (queue_a_addr),
        .a_wdata         (queue_a_wdata),
        .a_rdata         (unused_queue_a_rdata),
        .b_en            (queue_b_en),
        .b_addr          (queue_b_addr),
        .b_rdata         (queue_b_rdata),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail       (bist_fail)
    );

    // CANDIDATE GATES
    // Slots load at a pass's pick or verdict, done metadata at the final cell.
    // Each slot and the done metadata have a gate of their own.
    logic candidate_open;
    logic done_clk;

    assign candidate_open = write_first[VERDICT_LATENCY-1] || event_verdict || final_3;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic slot_clk;

        atrato_clock_gate u_gate_slot (
            .clk       (clk),
            .enable    (candidate_open),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (pick && pick_found && (pick_slot == 1'(slot))) begin
                slot_bank[slot] <= pass_bank;
                slot_end[slot]  <= pass_end;
            end
            if (event_verdict && filling && (fill_slot == 1'(slot))) begin
                slot_mask[slot]       <= event_mask;
                slot_key[slot]        <= event_key;
                slot_distance[slot]   <= own_distance;
                slot_complete[slot]   <= mask_summed;
            end
            if (event_verdict && held && (held_slot == 1'(slot)) && held_fresh) begin
                slot_distance[slot] <= prev_distance;
                slot_complete[slot] <= mask_summed;
            end
        end
    end

    atrato_clock_gate u_gate_done (
        .clk       (clk),
        .enable    (candidate_open),
        .scan_en   (scan_en),
        .gated_clk (done_clk)
    );

    // DONE METADATA
    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_mask <= '0;
            done_bank <= 1'b0;
            done_end  <= '0;
        end else if (final_3) begin
            done_mask <= slot_mask[sweep_slot];
            done_bank <= slot_bank[sweep_slot];
            done_end  <= slot_end[sweep_slot];
        end
    end

    // BUSY
    logic [2:0] drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
            busy  <= 1'b0;
        end else if (clear) begin
            drain <= '0;
            busy  <= 1'b0;
        end else begin
            if (sweep_last) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != '0) begin
                drain <= drain - 3'd1;
            end
            busy <= (slot_state[0] != SLOT_FREE) || (slot_state[1] != SLOT_FREE) || (drain != '0)
                 || pass_open || verdict_pending || writing || queue_a_en
                 || event_verdict_1 || event_verdict;
        end
    end

    // VERDICT TIMING
    // The verdict of a pass must be in before its delayed last write, and
    // fully applied before the next pass picks a slot.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (write_valid[VERDICT_LATENCY-1] && (write_index[VERDICT_LATENCY-1] == 7'd127)) begin
                verdict_in_time : assert (!verdict_pending || verdict_valid_q);
            end
            if (pick) begin
                slot_after_verdict : assert (!verdict_pending && !event_verdict_1 && !event_verdict);
            end
            skip_after_verdict : assert (!(event_skip_0 && event_verdict_0));
            pass_read_ahead    : assert (!pass_valid || pass_read_pipe[1]);
        end
    end

endmodule
