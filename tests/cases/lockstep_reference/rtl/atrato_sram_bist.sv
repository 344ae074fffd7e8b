// MBIST access stage and read comparator placed at one SRAM macro.
module atrato_sram_bist #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,

    // SEQUENCER BUS
    input  logic             bist_mode,
    input  logic             bist_port_b,
    input  logic             bist_we,
    input  logic             bist_re,
    input  logic [7:0]       bist_addr,
    input  logic             bist_wbit,
    input  logic             bist_expect,
    input  logic             bist_clear,
    input  logic             this_port_b,    // which port this stage serves

    // MACRO BIST PINS
    output logic             macro_bist_en,
    output logic             macro_bist_men,
    output logic             macro_bist_wen,
    output logic             macro_bist_ren,
    output logic [7:0]       macro_bist_addr,
    output logic [WIDTH-1:0] macro_bist_din,

    // REGISTERED READ DATA OF THIS PORT
    input  logic [WIDTH-1:0] rdata,
    output logic             fail
);

    logic       mode_q;
    logic       access_q;
    logic       write_q;
    logic [7:0] addr_q;
    logic       wbit_q;
    logic [1:0] check_pipe;
    logic [1:0] expect_pipe;
    logic       check_q;
    logic       expect_q;

    // ACCESS STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q   <= 1'b0;
            access_q <= 1'b0;
            write_q  <= 1'b0;
            addr_q   <= '0;
            wbit_q   <= 1'b0;
        end else begin
            mode_q   <= bist_mode;
            access_q <= bist_mode && (bist_port_b == this_port_b) && (bist_we || bist_re);
            write_q  <= bist_we;
            addr_q   <= bist_addr;
            wbit_q   <= bist_wbit;
        end
    end

    assign macro_bist_en   = mode_q;
    assign macro_bist_men  = access_q;
    assign macro_bist_wen  = write_q;
    assign macro_bist_ren  = 1'b1;
    assign macro_bist_addr = addr_q;
    assign macro_bist_din  = {WIDTH{wbit_q}};

    // READ COMPARE
    // A read issued at cycle t reaches the registered read data at t+3.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_pipe  <= '0;
            expect_pipe <= '0;
            check_q     <= 1'b0;
            expect_q    <= 1'b0;
            fail        <= 1'b0;
        end else begin
            check_pipe  <= {check_pipe[0], bist_mode && (bist_port_b == this_port_b) && bist_re && !bist_we};
            expect_pipe <= {expect_pipe[0], bist_expect};
            check_q     <= check_pipe[1];
            expect_q    <= expect_pipe[1];
            if (bist_clear) begin
                fail <= 1'b0;
            end else if (check_q && (rdata != {WIDTH{expect_q}})) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
