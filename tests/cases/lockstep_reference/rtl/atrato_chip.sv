// Chip top: pad ring, scan output muxes and the core.
module atrato_chip (
    input  wire [11:0] smp_data,
    input  wire        smp_valid,
    input  wire        if_clk,
    output wire        res_valid,
    output wire [7:0]  res_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        spi_sck,
    input  wire        spi_csn,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_en,
    output wire        bist_done,
    output wire [9:0]  bist_fail
);

    logic [11:0] core_smp_data;
    logic        core_smp_valid;
    logic        core_if_clk;
    logic        core_clk;
    logic        core_rst_n;
    logic        core_spi_sck;
    logic        core_spi_csn;
    logic        core_spi_mosi;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_bist_en;
    logic        core_res_valid;
    logic [7:0]  core_res_data;
    logic        core_spi_miso;
    logic        core_irq;
    logic        core_bist_done;
    logic [7:0]  core_bist_fail;
    logic [1:0]  reserved_low;
    logic [7:0]  scan_tail;
    logic [7:0]  res_data_pad;

    // The pads' supply pins are left out here and joined by the flow's global
    // connections. The pad pin of every kit pad is inout, which a lint tool takes
    // as a driver on the input ports.
    /* verilator lint_off ASSIGNIN */

    // INPUT PADS
    sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(core_smp_data[0]));
    sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(core_smp_data[1]));
    sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(core_smp_data[2]));
    sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(core_smp_data[3]));
    sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(core_smp_data[4]));
    sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(core_smp_data[5]));
    sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(core_smp_data[6]));
    sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(core_smp_data[7]));
    sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(core_smp_data[8]));
    sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(core_smp_data[9]));
    sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(core_smp_data[10]));
    sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(core_smp_data[11]));
    sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(core_smp_valid));
    sg13g2_IOPadIn u_pad_if_clk (.pad(if_clk), .p2c(core_if_clk));
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
    sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(core_spi_csn));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(core_bist_en));

    // OUTPUT PADS
    sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(core_res_valid));
    sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_pad[0]));
    sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_pad[1]));
    sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_pad[2]));
    sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_pad[3]));
    sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_pad[4]));
    sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_pad[5]));
    sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_pad[6]));
    sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_pad[7]));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
    sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
    sg13g2_IOPadOut16mA u_pad_bist_fail_0 (.pad(bist_fail[0]), .c2p(core_bist_fail[0]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_1 (.pad(bist_fail[1]), .c2p(core_bist_fail[1]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_2 (.pad(bist_fail[2]), .c2p(core_bist_fail[2]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_3 (.pad(bist_fail[3]), .c2p(core_bist_fail[3]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_4 (.pad(bist_fail[4]), .c2p(core_bist_fail[4]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_5 (.pad(bist_fail[5]), .c2p(core_bist_fail[5]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_6 (.pad(bist_fail[6]), .c2p(core_bist_fail[6]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_7 (.pad(bist_fail[7]), .c2p(core_bist_fail[7]));

    // The previous part's pinout has ten fail pins. With six lanes there are
    // eight macros, so the last two pins stay in place and are driven low.
    sg13g2_tielo u_tie_bist_fail_8 (.L_LO(reserved_low[0]));
    sg13g2_tielo u_tie_bist_fail_9 (.L_LO(reserved_low[1]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_8 (.pad(bist_fail[8]), .c2p(reserved_low[0]));
    sg13g2_IOPadOut16mA u_pad_bist_fail_9 (.pad(bist_fail[9]), .c2p(reserved_low[1]));

    // SUPPLY PADS
    sg13g2_IOPadVdd u_pad_vdd_0 ();
    sg13g2_IOPadVdd u_pad_vdd_1 ();
    sg13g2_IOPadVdd u_pad_vdd_2 ();
    sg13g2_IOPadVdd u_pad_vdd_3 ();
    sg13g2_IOPadVdd u_pad_vdd_4 ();
    sg13g2_IOPadVdd u_pad_vdd_5 ();
    sg13g2_IOPadVss u_pad_vss_0 ();
    sg13g2_IOPadVss u_pad_vss_1 ();
    sg13g2_IOPadVss u_pad_vss_2 ();
    sg13g2_IOPadVss u_pad_vss_3 ();
    sg13g2_IOPadVss u_pad_vss_4 ();
    sg13g2_IOPadVss u_pad_vss_5 ();
    sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    sg13g2_IOPadIOVss u_pad_iovss_0 ();
    sg13g2_IOPadIOVss u_pad_iovss_1 ();
    sg13g2_IOPadIOVss u_pad_iovss_2 ();
    sg13g2_IOPadIOVss u_pad_iovss_3 ();

    /* verilator lint_on ASSIGNIN */

    // SCAN OUTPUT MUXES
    // The ties are placeholders. Scan stitching reconnects each A1 to the last flop of its chain.
    sg13g2_tielo u_scan_tie_0 (.L_LO(scan_tail[0]));
    sg13g2_tielo u_scan_tie_1 (.L_LO(scan_tail[1]));
    sg13g2_tielo u_scan_tie_2 (.L_LO(scan_tail[2]));
    sg13g2_tielo u_scan_tie_3 (.L_LO(scan_tail[3]));
    sg13g2_tielo u_scan_tie_4 (.L_LO(scan_tail[4]));
    sg13g2_tielo u_scan_tie_5 (.L_LO(scan_tail[5]));
    sg13g2_tielo u_scan_tie_6 (.L_LO(scan_tail[6]));
    sg13g2_tielo u_scan_tie_7 (.L_LO(scan_tail[7]));
    sg13g2_mux2_1 u_scan_mux_0 (.A0(core_res_data[0]), .A1(scan_tail[0]), .S(core_test_mode), .X(res_data_pad[0]));
    sg13g2_mux2_1 u_scan_mux_1 (.A0(core_res_data[1]), .A1(scan_tail[1]), .S(core_test_mode), .X(res_data_pad[1]));
    sg13g2_mux2_1 u_scan_mux_2 (.A0(core_res_data[2]), .A1(scan_tail[2]), .S(core_test_mode), .X(res_data_pad[2]));
    sg13g2_mux2_1 u_scan_mux_3 (.A0(core_res_data[3]), .A1(scan_tail[3]), .S(core_test_mode), .X(res_data_pad[3]));
    sg13g2_mux2_1 u_scan_mux_4 (.A0(core_res_data[4]), .A1(scan_tail[4]), .S(core_test_mode), .X(res_data_pad[4]));
    sg13g2_mux2_1 u_scan_mux_5 (.A0(core_res_data[5]), .A1(scan_tail[5]), .S(core_test_mode), .X(res_data_pad[5]));
    sg13g2_mux2_1 u_scan_mux_6 (.A0(core_res_data[6]), .A1(scan_tail[6]), .S(core_test_mode), .X(res_data_pad[6]));
    sg13g2_mux2_1 u_scan_mux_7 (.A0(core_res_data[7]), .A1(scan_tail[7]), .S(core_test_mode), .X(res_data_pad[7]));

    // CORE
    atrato_core #(
        .NUM_LANES (6)
    ) u_core (
        .smp_data  (core_smp_data),
        .smp_valid (core_smp_valid),
        .if_clk    (core_if_clk),
        .res_valid (core_res_valid),
        .res_data  (core_res_data),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .spi_sck   (core_spi_sck),
        .spi_csn   (core_spi_csn),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso),
        .irq       (core_irq),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .bist_en   (core_bist_en),
        .bist_done (core_bist_done),
        .bist_fail (core_bist_fail)
    );

endmodule
