// Two-port 256x16 SRAM macro with registered read data and MBIST on both ports.
module atrato_sram_256x16_2p (
    input  logic        clk,
    input  logic        rst_n,

    // PORT A, read and write, driven from registers
    input  logic        a_en,
    input  logic        a_we,
    input  logic [7:0]  a_addr,
    input  logic [15:0] a_wdata,
    output logic [15:0] a_rdata,    // read issued at cycle t is here at t+2

    // PORT B, read only, driven from registers
    input  logic        b_en,
    input  logic [7:0]  b_addr,
    output logic [15:0] b_rdata,    // read issued at cycle t is here at t+2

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

    logic        a_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [7:0]  a_bist_addr;
    logic [15:0] a_bist_din;
    logic        a_fail;
    logic        b_bist_en;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [7:0]  b_bist_addr;
    logic [15:0] b_bist_din;
    logic        b_fail;
    logic [15:0] a_dout;
    logic [15:0] b_dout;

    // MBIST STAGES, one per port
    atrato_sram_bist #(.WIDTH(16)) u_bist_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .this_port_b     (1'b0),
        .macro_bist_en   (a_bist_en),
        .macro_bist_men  (a_bist_men),
        .macro_bist_wen  (a_bist_wen),
        .macro_bist_ren  (a_bist_ren),
        .macro_bist_addr (a_bist_addr),
        .macro_bist_din  (a_bist_din),
        .rdata           (a_rdata),
        .fail            (a_fail)
    );

    atrato_sram_bist #(.WIDTH(16)) u_bist_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .this_port_b     (1'b1),
        .macro_bist_en   (b_bist_en),
        .macro_bist_men  (b_bist_men),
        .macro_bist_wen  (b_bist_wen),
        .macro_bist_ren  (b_bist_ren),
        .macro_bist_addr (b_bist_addr),
        .macro_bist_din  (b_bist_din),
        .rdata           (b_rdata),
        .fail            (b_fail)
    );

    assign bist_fail = a_fail || b_fail;

    // MACRO
    // Port B never writes in functional mode. Bit masks are tied high and the
    // delay pins to 1, as the macro's datasheet asks.
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_en),
        .A_WEN       (a_we),
        .A_REN       (1'b1),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (16'hffff),
        .B_CLK       (clk),
        .B_MEN       (b_en),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       (16'h0000),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (16'hffff),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (16'hffff)
    );

    // READ REGISTERS at the macro pins
    always_ff @(posedge clk) begin
        a_rdata <= a_dout;
        b_rdata <= b_dout;
    end

endmodule
