// Host register file behind the SPI port, with access to the lane pair memories.
module atrato_regfile #(
    parameter int NUM_LANES = 6
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // SPI BYTES
    input  logic                         rx_valid,
    input  logic                         rx_start,
    input  logic [7:0]                   rx_byte,
    output logic                         tx_load,
    output logic [7:0]                   tx_byte,

    // CONFIGURATION
    output logic                         ctrl_run,
    output logic                         ctrl_prune,
    output logic                         ctrl_bank,
    output logic                         ctrl_clear,
    output logic [31:0]                  floor_value,
    output logic [2*NUM_LANES*24-1:0]    thresholds,

    // MEMORY ACCESS
    output logic                         host_open,
    output logic [7:0]                   host_addr,
    output logic [63:0]                  host_wdata,
    output logic [NUM_LANES/2-1:0]       host_write_query,
    output logic [NUM_LANES/2-1:0]       host_write_env,
    output logic [NUM_LANES/2-1:0]       host_read_query,
    output logic [NUM_LANES/2-1:0]       host_read_env,
    input  logic [NUM_LANES/2*64-1:0]    host_rdata,

    // STATUS AND EVENTS
    input  logic                         idle,
    input  logic                         fill,
    input  logic                         mbist_active,
    input  logic                         mbist_request,
    input  logic                         overrun,
    input  logic                         cand_drop,
    input  logic                         record_drop,
    input  logic                         cand_start,
    input  logic                         flat,
    input  logic                         record_written,
    input  logic [31:0]                  sample_index,
    output logic                         irq_level
);

    localparam int NUM_PAIRS = NUM_LANES / 2;
    localparam int PAIR_BITS = $clog2(NUM_PAIRS);
    localparam int INDEX_BITS = $clog2(2 * NUM_LANES);
    localparam int READ_LATENCY = 4;
    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ = 8'h03;
    localparam logic [7:0] CHIP_ID = 8'hD7;

    logic [7:0]             frame_command;
    logic [1:0]             frame_step;
    logic [15:0]            frame_addr;
    logic                   req_write;
    logic                   req_read;
    logic [15:0]            req_addr;
    logic [7:0]             req_data;

    logic                   is_register;
    logic                   is_query;
    logic                   is_env;
    logic [3:0]             query_pair;
    logic [3:0]             env_pair;
    logic [PAIR_BITS-1:0]   mem_pair;
    logic [2:0]             mem_byte;
    logic                   mem_last_byte;
    logic                   mem_access;
    logic                   mem_refused;
    logic                   is_thresh;
    logic [INDEX_BITS-1:0]  thresh_index;
    logic [1:0]             thresh_byte;
    logic                   run_refused;

    logic                   status_match;
    logic                   status_refused;
    logic                   status_overrun;
    logic                   status_match_next;
    logic                   status_overrun_next;
    logic                   ctrl_write;
    logic                   ctrl_clear_next;
    logic                   ctrl_irq_overrun;
    logic                   ctrl_irq_overrun_next;
    logic                   irq_next;
    logic [23:0]            threshold [2*NUM_LANES];
    logic [23:0]            thresh_word;
    logic [15:0]            overrun_count;
    logic [15:0]            cand_drop_count;
    logic [15:0]            record_drop_count;
    logic [15:0]            candidate_count;
    logic [15:0]            flat_count;
    logic [7:0]             overrun_snapshot;
    logic [7:0]             cand_drop_snapshot;
    logic [7:0]             record_drop_snapshot;
    logic [7:0]             candidate_snapshot;
    logic [7:0]             flat_snapshot;
    logic [23:0]            index_snapshot;

    logic [7:0]             register_byte;
    logic [7:0]             read_register_byte;
    logic                   read_register;
    logic [7:0]             read_offset;
    logic [23:0]            read_thresh_word;
    logic                   read_is_thresh;
    logic [1:0]             read_thresh_part;
    logic                   read_memory;
    logic [PAIR_BITS-1:0]   read_pair;
    logic [2:0]             read_byte_select;
    logic [READ_LATENCY:0]  read_pipe;
    logic [63:0]            read_word;

    // FRAME DECODE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_command <= '0;
            frame_step    <= '0;
            frame_addr    <= '0;
            req_write     <= 1'b0;
            req_read      <= 1'b0;
            req_addr      <= '0;
            req_data      <= '0;
        end else begin
            req_write <= 1'b0;
            req_read  <= 1'b0;
            if (rx_valid && rx_start) begin
                frame_command <= rx_byte;
                frame_step    <= 2'd1;
            end else if (rx_valid) begin
                case (frame_step)
                    2'd1: begin
                        frame_addr[15:8] <= rx_byte;
                        frame_step       <= 2'd2;
                    end
                    2'd2: begin
                        frame_step <= 2'd3;
                        if (frame_command == COMMAND_READ) begin
                            req_read   <= 1'b1;
                            req_addr   <= {frame_addr[15:8], rx_byte};
                            frame_addr <= {frame_addr[15:8], rx_byte} + 16'd1;
                        end else begin
                            frame_addr[7:0] <= rx_byte;
                        end
                    end
                    2'd3: begin
                        if (frame_command == COMMAND_READ) begin
                            req_read   <= 1'b1;
                            req_addr   <= frame_addr;
                            frame_addr <= frame_addr + 16'd1;
                        end else if (frame_command == COMMAND_WRITE) begin
                            req_write  <= 1'b1;
                            req_addr   <= frame_addr;
                            req_data   <= rx_byte;
                            frame_addr <= frame_addr + 16'd1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ADDRESS DECODE
    assign is_register   = (req_addr[15:8] == 8'h00);
    assign is_thresh     = (req_addr[15:7] == 9'b0000_0001_0) && (32'(req_addr[5:2]) < NUM_LANES);
    assign thresh_index  = INDEX_BITS'(req_addr[6] ? NUM_LANES + 32'(req_addr[5:2]) : 32'(req_addr[5:2]));
    assign thresh_byte   = req_addr[1:0];
    assign query_pair    = req_addr[13:10];
    assign env_pair      = req_addr[14:11];
    assign is_query      = (req_addr[15:14] == 2'b01) && (32'(query_pair) < NUM_PAIRS);
    assign is_env        = req_addr[15] && (32'(env_pair) < NUM_PAIRS);
    assign mem_pair      = is_env ? env_pair[PAIR_BITS-1:0] : query_pair[PAIR_BITS-1:0];
    assign mem_byte      = is_env ? req_addr[2:0] : {1'b0, req_addr[1:0]};
    assign mem_last_byte = is_env ? (req_addr[2:0] == 3'd7) : (req_addr[1:0] == 2'd3);
    assign mem_access    = (req_write || req_read) && (is_query || is_env);
    assign mem_refused   = mem_access && !host_open;
    assign run_refused   = req_write && (req_addr == 16'h0000) && req_data[0] && mbist_active;

    // CONTROL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run    <= 1'b0;
            ctrl_prune  <= 1'b1;
            ctrl_bank   <= 1'b0;
            ctrl_clear  <= 1'b0;
            floor_value <= 32'd1;
        end else begin
            ctrl_clear <= 1'b0;
            if (req_write && (req_addr == 16'h0000)) begin
                if (!mbist_active) begin
                    ctrl_run <= req_data[0];
                end
                ctrl_prune <= req_data[1];
                ctrl_bank  <= req_data[2];
                ctrl_clear <= req_data[7];
            end
            if (mbist_request) begin
                ctrl_run <= 1'b0;
            end
            for (int part = 0; part < 4; part++) begin
                if (req_write && (req_addr[15:2] == 14'h0001) && (req_addr[1:0] == 2'(part))) begin
                    floor_value[8*part +: 8] <= req_data;
                end
            end
        end
    end

    // THRESHOLDS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 2 * NUM_LANES; i++) begin
                threshold[i] <= '0;
            end
        end else if (req_write && is_thresh) begin
            for (int entry = 0; entry < 2 * NUM_LANES; entry++) begin
                for (int part = 0; part < 3; part++) begin
                    if ((32'(thresh_index) == entry) && (thresh_byte == 2'(part))) begin
                        threshold[entry][8*part +: 8] <= req_data;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 2 * NUM_LANES; i++) begin
            thresholds[24*i +: 24] = threshold[i];
        end
    end

    // STATUS
    // A set in the same cycle as a clear wins, so an event is never lost. The
    // next state of match and overrun is also the source of the irq register.
    always_comb begin
        status_match_next   = status_match;
        status_overrun_next = status_overrun;
        if (req_write && (req_addr == 16'h0001)) begin
            if (req_data[1]) begin
                status_match_next = 1'b0;
            end
            if (req_data[5]) begin
                status_overrun_next = 1'b0;
            end
        end
        if (ctrl_clear) begin
            status_overrun_next = 1'b0;
        end
        if (record_written) begin
            status_match_next = 1'b1;
        end
        if (overrun) begin
            status_overrun_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_match   <= 1'b0;
            status_refused <= 1'b0;
            status_overrun <= 1'b0;
        end else begin
            status_match   <= status_match_next;
            status_overrun <= status_overrun_next;
            if (req_write && (req_addr == 16'h0001) && req_data[2]) begin
                status_refused <= 1'b0;
            end
            if (mem_refused || run_refused) begin
                status_refused <= 1'b1;
            end
        end
    end

    // INTERRUPT
    // irq has a register of its own, loaded from the next state of its sources,
    // so that it cannot glitch and equals STATUS.match in every cycle while
    // irq_overrun is 0. The overrun term is held off in the cycle in which a
    // clear is registered, so that a write of irq_overrun and clear together
    // over a set overrun flag gives no pulse.
    assign ctrl_write            = req_write && (req_addr == 16'h0000);
    assign ctrl_clear_next       = ctrl_write && req_data[7];
    assign ctrl_irq_overrun_next = ctrl_write ? req_data[3] : ctrl_irq_overrun;
    assign irq_next              = status_match_next || (status_overrun_next && ctrl_irq_overrun_next && !ctrl_clear_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_irq_overrun <= 1'b0;
            irq_level        <= 1'b0;
        end else begin
            ctrl_irq_overrun <= ctrl_irq_overrun_next;
            irq_level        <= irq_next;
        end
    end

    // EVENT COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count     <= '0;
            cand_drop_count   <= '0;
            record_drop_count <= '0;
            candidate_count   <= '0;
            flat_count        <= '0;
        end else if (ctrl_clear) begin
            overrun_count     <= '0;
            cand_drop_count   <= '0;
            record_drop_count <= '0;
            candidate_count   <= '0;
            flat_count        <= '0;
        end else begin
            if (overrun && (overrun_count != 16'hffff)) begin
                overrun_count <= overrun_count + 16'd1;
            end
            if (cand_drop && (cand_drop_count != 16'hffff)) begin
                cand_drop_count <= cand_drop_count + 16'd1;
            end
            if (record_drop && (record_drop_count != 16'hffff)) begin
                record_drop_count <= record_drop_count + 16'd1;
            end
            if (cand_start) begin
                candidate_count <= candidate_count + 16'd1;
            end
            if (flat && (flat_count != 16'hffff)) begin
                flat_count <= flat_count + 16'd1;
            end
        end
    end

    // SNAPSHOTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_snapshot     <= '0;
            cand_drop_snapshot   <= '0;
            record_drop_snapshot <= '0;
            candidate_snapshot   <= '0;
            flat_snapshot        <= '0;
            index_snapshot       <= '0;
        end else if (read_pipe[0] && read_register) begin
            case (read_offset)
                8'h10: overrun_snapshot     <= overrun_count[15:8];
                8'h12: cand_drop_snapshot   <= cand_drop_count[15:8];
                8'h14: record_drop_snapshot <= record_drop_count[15:8];
                8'h16: candidate_snapshot   <= candidate_count[15:8];
                8'h18: flat_snapshot        <= flat_count[15:8];
                8'h1c: index_snapshot       <= sample_index[31:8];
                default: begin
                end
            endcase
        end
    end

    // REGISTER READ
    always_comb begin
        register_byte = 8'h00;
        if (read_register) begin
            case (read_offset)
                8'h00: register_byte = {4'b0000, ctrl_irq_overrun, ctrl_bank, ctrl_prune, ctrl_run};
                8'h01: register_byte = {2'b00, status_overrun, mbist_active, fill, status_refused, status_match, idle};
                8'h02: register_byte = CHIP_ID;
                8'h03: register_byte = 8'(NUM_LANES);
                8'h04: register_byte = floor_value[7:0];
                8'h05: register_byte = floor_value[15:8];
                8'h06: register_byte = floor_value[23:16];
                8'h07: register_byte = floor_value[31:24];
                8'h10: register_byte = overrun_count[7:0];
                8'h11: register_byte = overrun_snapshot;
                8'h12: register_byte = cand_drop_count[7:0];
                8'h13: register_byte = cand_drop_snapshot;
                8'h14: register_byte = record_drop_count[7:0];
                8'h15: register_byte = record_drop_snapshot;
                8'h16: register_byte = candidate_count[7:0];
                8'h17: register_byte = candidate_snapshot;
                8'h18: register_byte = flat_count[7:0];
                8'h19: register_byte = flat_snapshot;
                8'h1c: register_byte = sample_index[7:0];
                8'h1d: register_byte = index_snapshot[7:0];
                8'h1e: register_byte = index_snapshot[15:8];
                8'h1f: register_byte = index_snapshot[23:16];
                default: register_byte = 8'h00;
            endcase
        end
    end

    // Thresholds are read into a register of their own and their byte is picked
    // a stage later, because the threshold registers lie beside the lanes that
    // use them. The select is one-hot on the lane field, to keep the index
    // adder of the write side out of the read path.
    always_comb begin
        thresh_word = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (32'(req_addr[5:2]) == lane) begin
                thresh_word = req_addr[6] ? threshold[NUM_LANES + lane] : threshold[lane];
            end
        end
    end

    // MEMORY ACCESS
    // The host owns the memories only while nothing can read them, and the
    // ownership is registered because it fans out to every pair.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_open        <= 1'b0;
            host_addr        <= '0;
            host_wdata       <= '0;
            host_write_query <= '0;
            host_write_env   <= '0;
            host_read_query  <= '0;
            host_read_env    <= '0;
        end else begin
            host_open        <= !ctrl_run && idle && !mbist_active;
            host_write_query <= '0;
            host_write_env   <= '0;
            host_read_query  <= '0;
            host_read_env    <= '0;
            if (mem_access && host_open) begin
                host_addr <= is_env ? req_addr[10:3] : req_addr[9:2];
            end
            if (req_write && mem_access && host_open) begin
                for (int part = 0; part < 8; part++) begin
                    if (mem_byte == 3'(part)) begin
                        host_wdata[8*part +: 8] <= req_data;
                    end
                end
                if (mem_last_byte && is_query) begin
                    host_write_query[mem_pair] <= 1'b1;
                end
                if (mem_last_byte && is_env) begin
                    host_write_env[mem_pair] <= 1'b1;
                end
            end
            if (req_read && mem_access && host_open) begin
                if (is_query) begin
                    host_read_query[mem_pair] <= 1'b1;
                end
                if (is_env) begin
                    host_read_env[mem_pair] <= 1'b1;
                end
            end
        end
    end

    // READ PIPELINE
    // Register bytes are taken a cycle after the request, from an address register
    // of their own, because the request address fans out across the chip and its
    // decode missed the clock after routing. The counter snapshots are taken in that
    // same cycle, so both bytes of a count still agree. Every read answers after
    // the memory latency.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe          <= '0;
            read_register_byte <= '0;
            read_register      <= 1'b0;
            read_offset        <= '0;
            read_thresh_word   <= '0;
            read_is_thresh     <= 1'b0;
            read_thresh_part   <= '0;
            read_memory        <= 1'b0;
            read_pair          <= '0;
            read_byte_select   <= '0;
            tx_load            <= 1'b0;
            tx_byte            <= '0;
        end else begin
            read_pipe <= {read_pipe[READ_LATENCY-1:0], req_read};
            if (req_read) begin
                read_register      <= is_register;
                read_offset        <= req_addr[7:0];
                read_thresh_word   <= thresh_word;
                read_is_thresh     <= is_thresh && (thresh_byte != 2'd3);
                read_thresh_part   <= thresh_byte;
                read_memory        <= mem_access && host_open;
                read_pair          <= mem_pair;
                read_byte_select   <= mem_byte;
            end
            if (read_pipe[0]) begin
                read_register_byte <= register_byte;
            end
            tx_load <= read_pipe[READ_LATENCY];
            if (read_pipe[READ_LATENCY]) begin
                if (read_memory) begin
                    tx_byte <= read_word[8*read_byte_select +: 8];
                end else if (read_is_thresh) begin
                    tx_byte <= read_thresh_word[8*read_thresh_part +: 8];
                end else begin
                    tx_byte <= read_register_byte;
                end
            end
        end
    end

    assign read_word = host_rdata[64*read_pair +: 64];

    // CHECKS
    // SPI bytes arrive far apart, so a read never meets another in the pipeline.
    always_ff @(posedge clk) begin
        if (req_read) begin
            assert (read_pipe == '0);
        end
    end

endmodule
