// March C- memory self-test sequencer for every SRAM macro.
module atrato_mbist #(
    parameter int NUM_LANES = 6,
    localparam int NUM_MACROS = NUM_LANES + 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  bist_en,          // chip pin, unsynchronized
    input  logic                  idle,

    // CORE CONTROL
    output logic                  mbist_request,    // pulse: clear CTRL.run
    output logic                  mbist_active,
    output logic                  mbist_exit,       // pulse: restart the fill phase

    // SEQUENCER BUS
    output logic                  bist_mode,
    output logic                  bist_port_b,
    output logic                  bist_we,
    output logic                  bist_re,
    output logic [7:0]            bist_addr,
    output logic                  bist_wbit,
    output logic                  bist_expect,
    output logic                  bist_clear,
    input  logic [NUM_MACROS-1:0] bist_fail_in,

    // PIN REGISTERS
    output logic                  bist_done,
    output logic [NUM_MACROS-1:0] bist_fail
);

    typedef enum logic [3:0] {
        S_IDLE,
        S_WAIT_IDLE,
        S_MODE_ON,
        S_MARCH,
        S_PASS_GAP,
        S_LAST_ACCESS,
        S_MODE_OFF,
        S_DRAIN,
        S_DONE,
        S_EXIT_STOP,
        S_EXIT_MODE_OFF
    } state_t;

    localparam int SETTLE_CYCLES = 8;
    localparam int DRAIN_CYCLES = 8;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    state_t     state;
    logic       enable_sync;
    logic       enable_seen;
    logic [3:0] wait_count;
    logic [2:0] element;
    logic       phase;
    logic [7:0] address;
    logic       pass;
    logic       element_down;
    logic       element_two_ops;
    logic       op_write;
    logic       read_value;
    logic       write_value;
    logic       element_end;
    logic       next_element_down;

    atrato_sync u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (bist_en),
        .out   (enable_sync)
    );

    // MARCH C- ELEMENTS
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    assign element_down      = (element == 3'd3) || (element == 3'd4);
    assign next_element_down = (element == 3'd2) || (element == 3'd3);
    assign element_two_ops   = (element != 3'd0) && (element != LAST_ELEMENT);
    assign op_write          = (element == 3'd0) || phase;
    assign read_value        = (element == 3'd2) || (element == 3'd4);
    assign write_value       = (element == 3'd1) || (element == 3'd3);
    assign element_end       = element_down ? (address == 8'h00) : (address == 8'hff);

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_IDLE;
            enable_seen   <= 1'b0;
            wait_count    <= '0;
            element       <= '0;
            phase         <= 1'b0;
            address       <= '0;
            pass          <= 1'b0;
            mbist_request <= 1'b0;
            mbist_active  <= 1'b0;
            mbist_exit    <= 1'b0;
            bist_mode     <= 1'b0;
            bist_port_b   <= 1'b0;
            bist_we       <= 1'b0;
            bist_re       <= 1'b0;
            bist_addr     <= '0;
            bist_wbit     <= 1'b0;
            bist_expect   <= 1'b0;
            bist_clear    <= 1'b0;
            bist_done     <= 1'b0;
            bist_fail     <= '0;
        end else begin
            enable_seen   <= enable_sync;
            mbist_request <= 1'b0;
            mbist_exit    <= 1'b0;
            bist_clear    <= 1'b0;
            bist_we       <= 1'b0;
            bist_re       <= 1'b0;

            if ((state == S_MARCH) || (state == S_PASS_GAP) || (state == S_LAST_ACCESS) ||
                (state == S_MODE_OFF) || (state == S_DRAIN)) begin
                bist_fail <= bist_fail | bist_fail_in;
            end

            // A falling bist_en ends the test from any state. Accesses stop first,
            // and bist_mode falls one cycle later.
            if ((state != S_IDLE) && (state != S_EXIT_STOP) && (state != S_EXIT_MODE_OFF) && !enable_sync) begin
                state <= S_EXIT_STOP;
            end else begin
                case (state)
                    S_IDLE: begin
                        if (enable_sync && !enable_seen) begin
                            state         <= S_WAIT_IDLE;
                            mbist_request <= 1'b1;
                            mbist_active  <= 1'b1;
                            wait_count    <= '0;
                        end
                    end

                    // Idle must hold for a few cycles, because the run bit falls
                    // only after the request.
                    S_WAIT_IDLE: begin
                        if (!idle) begin
                            wait_count <= '0;
                        end else if (wait_count == 4'(SETTLE_CYCLES - 1)) begin
                            state      <= S_MODE_ON;
                            bist_mode  <= 1'b1;
                            bist_clear <= 1'b1;
                        end else begin
                            wait_count <= wait_count + 4'd1;
                        end
                        element <= '0;
                        phase   <= 1'b0;
                        address <= '0;
                        pass    <= 1'b0;
                    end

                    S_MODE_ON: begin
                        state <= S_MARCH;
                    end

                    S_MARCH: begin
                        bist_we     <= op_write;
                        bist_re     <= !op_write;
                        bist_addr   <= address;
                        bist_wbit   <= write_value;
                        bist_expect <= read_value;
                        if (element_two_ops && !phase) begin
                            phase <= 1'b1;
                        end else if (!element_end) begin
                            phase   <= 1'b0;
                            address <= element_down ? address - 8'd1 : address + 8'd1;
                        end else if (element != LAST_ELEMENT) begin
                            phase   <= 1'b0;
                            element <= element + 3'd1;
                            address <= next_element_down ? 8'hff : 8'h00;
                        end else begin
                            phase   <= 1'b0;
                            element <= '0;
                            address <= '0;
                            state   <= pass ? S_LAST_ACCESS : S_PASS_GAP;
                        end
                    end

                    // Port B is selected only after the last access of port A has
                    // left the bus, and one cycle before its first access.
                    S_PASS_GAP: begin
                        pass        <= 1'b1;
                        bist_port_b <= 1'b1;
                        state       <= S_MARCH;
                    end

                    S_LAST_ACCESS: begin
                        state <= S_MODE_OFF;
                    end

                    S_MODE_OFF: begin
                        bist_mode  <= 1'b0;
                        wait_count <= '0;
                        state      <= S_DRAIN;
                    end

                    S_DRAIN: begin
                        if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
                            state     <= S_DONE;
                            bist_done <= 1'b1;
                        end else begin
                            wait_count <= wait_count + 4'd1;
                        end
                    end

                    S_DONE: begin
                    end

                    S_EXIT_STOP: begin
                        state <= S_EXIT_MODE_OFF;
                    end

                    S_EXIT_MODE_OFF: begin
                        state        <= S_IDLE;
                        bist_mode    <= 1'b0;
                        bist_port_b  <= 1'b0;
                        bist_clear   <= 1'b1;
                        bist_done    <= 1'b0;
                        bist_fail    <= '0;
                        mbist_active <= 1'b0;
                        mbist_exit   <= 1'b1;
                    end

                    default: begin
                        state <= S_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
