// The irq register of release 1.2 equals its sources in every cycle after reset, and STATUS.match while irq_overrun is 0.
module irq_invariant (
    input logic         clk,
    input logic         rst_n,
    input logic         rx_valid,
    input logic         rx_start,
    input logic [7:0]   rx_byte,
    input logic         idle,
    input logic         fill,
    input logic         mbist_active,
    input logic         mbist_request,
    input logic         overrun,
    input logic         cand_drop,
    input logic         record_drop,
    input logic         cand_start,
    input logic         flat,
    input logic         record_written,
    input logic [31:0]  sample_index,
    input logic [191:0] host_rdata
);
    logic irq_level;

    atrato_regfile dut (
        .clk(clk), .scan_en(1'b0), .rst_n(rst_n),
        .rx_valid(rx_valid), .rx_start(rx_start), .rx_byte(rx_byte), .tx_load(), .tx_byte(),
        .ctrl_run(), .ctrl_prune(), .ctrl_bank(), .ctrl_clear(), .floor_value(), .thresholds(),
        .host_open(), .host_addr(), .host_wdata(), .host_write_query(), .host_write_env(),
        .host_read_query(), .host_read_env(), .host_rdata(host_rdata),
        .idle(idle), .fill(fill), .mbist_active(mbist_active), .mbist_request(mbist_request), .overrun(overrun),
        .cand_drop(cand_drop), .record_drop(record_drop), .cand_start(cand_start), .flat(flat),
        .record_written(record_written), .sample_index(sample_index), .irq_level(irq_level)
    );

    // the registers start from the reset
    logic started = 1'b0;
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        cover (irq_level && !dut.status_match);
        cover (dut.status_match && dut.ctrl_irq_overrun);
        assert (irq_level == (dut.status_match || (dut.status_overrun && dut.ctrl_irq_overrun && !dut.ctrl_clear)));
        if (!dut.ctrl_irq_overrun) begin
            assert (irq_level == dut.status_match);
        end
    end
endmodule
