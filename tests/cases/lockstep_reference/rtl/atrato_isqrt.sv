// Sequential inverse square root of the window variance numerator.
module atrato_isqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        start,
    input  logic [35:0] variance,    // V, at least 2
    output logic        done,        // one-cycle pulse, results held until the next start
    output logic [4:0]  scale,       // m
    output logic [17:0] recip        // R = floor(2^34 / s)
);

    typedef enum logic [1:0] {
        ST_IDLE,
        ST_NORMALIZE,
        ST_ROOT,
        ST_DIVIDE
    } state_t;

    state_t      state;
    logic [4:0]  count;
    logic [35:0] work;       // V * 4^m, consumed two bits per root step
    logic [17:0] root;       // s
    logic [17:0] rest;       // root remainder, then division remainder

    logic [19:0] root_rest;
    logic [19:0] root_trial;
    logic [18:0] divide_rest;

    // ROOT STEP
    // Before every step but the last the remainder is at most 2 * root < 2^18,
    // and the last remainder is not used, so 18 bits hold it.
    assign root_rest  = {rest, work[35:34]};
    assign root_trial = {root, 2'b01};

    // DIVISION STEP
    assign divide_rest = {rest, 1'b0};

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            done  <= 1'b0;
            count <= '0;
        end else if (clear) begin
            state <= ST_IDLE;
            done  <= 1'b0;
            count <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        state <= ST_NORMALIZE;
                    end
                end
                ST_NORMALIZE: begin
                    if (work[35:34] != 2'b00) begin
                        state <= ST_ROOT;
                        count <= 5'd17;
                    end
                end
                ST_ROOT: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= ST_DIVIDE;
                        count <= 5'd17;
                    end
                end
                ST_DIVIDE: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= ST_IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // DATAPATH
    always_ff @(posedge clk) begin
        case (state)
            ST_IDLE: begin
                if (start) begin
                    work  <= variance;
                    scale <= '0;
                end
            end
            ST_NORMALIZE: begin
                if (work[35:34] == 2'b00) begin
                    work  <= {work[33:0], 2'b00};
                    scale <= scale + 5'd1;
                end else begin
                    rest <= '0;
                    root <= '0;
                end
            end
            ST_ROOT: begin
                work <= {work[33:0], 2'b00};
                if (root_rest >= root_trial) begin
                    rest <= 18'(root_rest - root_trial);
                    root <= {root[16:0], 1'b1};
                end else begin
                    rest <= 18'(root_rest);
                    root <= {root[16:0], 1'b0};
                end
                if (count == 5'd0) begin
                    rest  <= 18'h10000;    // 2^34 / s: quotient bits above 17 are zero
                    recip <= '0;
                end
            end
            ST_DIVIDE: begin
                if (divide_rest >= {1'b0, root}) begin
                    rest  <= 18'(divide_rest - {1'b0, root});
                    recip <= {recip[16:0], 1'b1};
                end else begin
                    rest  <= 18'(divide_rest);
                    recip <= {recip[16:0], 1'b0};
                end
            end
            default: begin
            end
        endcase
    end

endmodule
