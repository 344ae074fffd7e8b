// Single-port 256x64 SRAM macro with registered read data and its MBIST stage.
module atrato_sram_256x64 (
    input  logic          clk,
    input  logic          rst_n,

    // FUNCTIONAL PORT, driven from registers
    input  logic          en,
    input  logic          we,
    input  logic [7:0]   addr,
    input  logic [63:0]  wdata,
    output logic [63:0]  rdata,     // read issued at cycle t is here at t+2

    // MBIST
    input  logic          bist_mode,
    input  logic          bist_port_b,
    input  logic          bist_we,
    input  logic          bist_re,
    input  logic [7:0]   bist_addr,
    input  logic          bist_wbit,
    input  logic          bist_expect,
    input  logic          bist_clear,
    output logic          bist_fail
);

    logic          macro_bist_en;
    logic          macro_bist_men;
    logic          macro_bist_wen;
    logic          macro_bist_ren;
    logic [7:0]   macro_bist_addr;
    logic [63:0]  macro_bist_din;
    logic [63:0]  dout;

    atrato_sram_bist #(.WIDTH(64)) u_bist (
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
        .macro_bist_en   (macro_bist_en),
        .macro_bist_men  (macro_bist_men),
        .macro_bist_wen  (macro_bist_wen),
        .macro_bist_ren  (macro_bist_ren),
        .macro_bist_addr (macro_bist_addr),
        .macro_bist_din  (macro_bist_din),
        .rdata           (rdata),
        .fail            (bist_fail)
    );

    // Every write is a whole word, so the bit masks are tied high. The delay
    // pins are tied to 1 as the macro's datasheet asks.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (1'b1),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (macro_bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (macro_bist_addr),
        .A_BIST_DIN  (macro_bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ REGISTER at the macro pins
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
