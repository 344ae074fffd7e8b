// Matcher core: sample input, normalizer, lane pairs, queue, reporter and host side.
module atrato_core #(
    parameter int NUM_LANES = 6
) (
    input  logic                 clk,
    input  logic                 if_clk,
    input  logic                 spi_sck,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 scan_en,

    input  logic [11:0]          smp_data,
    input  logic                 smp_valid,
    output logic                 res_valid,
    output logic [7:0]           res_data,

    input  logic                 spi_csn,
    input  logic                 spi_mosi,
    output logic                 spi_miso,
    output logic                 irq,

    input  logic                 bist_en,
    output logic                 bist_done,
    output logic [NUM_LANES+1:0] bist_fail
);

    localparam int PAIRS = NUM_LANES / 2;

    // RESETS
    logic core_rst_n;
    logic if_rst_n;

    atrato_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    atrato_reset_sync u_if_reset (
        .clk       (if_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (if_rst_n)
    );

    // CONTROL
    logic                       ctrl_run;
    logic                       ctrl_prune;
    logic                       ctrl_bank;
    logic                       ctrl_clear;
    logic [31:0]                floor_value;
    logic [2*NUM_LANES*24-1:0]  thresholds;
    logic                       mbist_active;
    logic                       mbist_request;
    logic                       mbist_exit;
    logic                       idle;
    logic                       flush;
    logic                       ctrl_clear_next;
    logic                       mbist_exit_next;
    logic                       flush_next;

    // MBIST exit empties the datapath as CTRL.clear does, because a pass or
    // sweep cut by the self-test can never finish.
    assign flush = ctrl_clear || mbist_exit;

    // Units register flush_next for the clock gates of their cleared banks.
    assign flush_next = ctrl_clear_next || mbist_exit_next;

    // MBIST BUS
    logic       bist_mode;
    logic       bist_port_b;
    logic       bist_we;
    logic       bist_re;
    logic [7:0] bist_addr;
    logic       bist_wbit;
    logic       bist_expect;
    logic       bist_clear;
    logic       bist_stage_open;
    logic [NUM_LANES+1:0] bist_fail_in;

    // SAMPLE INPUT
    logic        sample_valid;
    logic [11:0] sample_data;
    logic        sample_ready;
    logic        overrun;

    atrato_sample_fifo u_sample_fifo (
        .if_clk       (if_clk),
        .if_rst_n     (if_rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .halt         (mbist_active),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .sample_ready (sample_ready),
        .overrun      (overrun)
    );

    // NORMALIZER
    logic        pass_read;
    logic [6:0]  pass_read_index;
    logic        pass_read_bank;
    logic        pass_valid;
    logic [6:0]  pass_index;
    logic [15:0] pass_z;
    logic        pass_first;
    logic        pass_last;
    logic        pass_bank;
    logic [31:0] pass_end;
    logic        window_skip;
    logic        flat;
    logic        fill;
    logic        normalizer_busy;
    logic [31:0] sample_index;

    atrato_normalizer u_normalizer (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .restart         (flush),
        .restart_next    (flush_next),
        .halt            (mbist_active),
        .run             (ctrl_run),
        .bank            (ctrl_bank),
        .floor_value     (floor_value),
        .sample_valid    (sample_valid),
        .sample_data     (sample_data),
        .sample_ready    (sample_ready),
        .pass_read       (pass_read),
        .pass_read_index (pass_read_index),
        .pass_read_bank  (pass_read_bank),
        .pass_valid      (pass_valid),
        .pass_index      (pass_index),
        .pass_z          (pass_z),
        .pass_first      (pass_first),
        .pass_last       (pass_last),
        .pass_bank       (pass_bank),
        .pass_end        (pass_end),
        .window_skip     (window_skip),
        .flat            (flat),
        .fill            (fill),
        .busy            (normalizer_busy),
        .sample_index    (sample_index),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail       (bist_fail_in[2*PAIRS])
    );

    // DTW BUS
    logic        dtw_open;
    logic        dtw_read;
    logic [7:0]  dtw_read_addr;
    logic        dtw_valid;
    logic [15:0] dtw_c;
    logic [3:0]  dtw_k;
    logic        dtw_first_row;
    logic        dtw_in_range;
    logic        dtw_final;

    // HOST ACCESS
    logic                 host_open;
    logic [7:0]           host_addr;
    logic [63:0]          host_wdata;
    logic [PAIRS-1:0]     host_write_query;
    logic [PAIRS-1:0]     host_write_env;
    logic [PAIRS-1:0]     host_read_query;
    logic [PAIRS-1:0]     host_read_env;
    logic [PAIRS*64-1:0]  host_rdata;

    // LANE PAIRS
    logic [PAIRS-1:0]          verdict_valid_pair;
    logic [NUM_LANES-1:0]      verdict_mask;
    logic [NUM_LANES*24-1:0]   verdict_bound;
    logic [NUM_LANES-1:0]      verdict_early;
    logic [NUM_LANES-1:0]      diag_select;
    logic                      diag_read;
    logic [6:0]                diag_index;
    logic [NUM_LANES-1:0]      diag_take;
    logic [NUM_LANES*16-1:0]   diag_query;
    logic [PAIRS-1:0]          dtw_done_pair;
    logic [PAIRS-1:0]          dtw_done_next_pair;
    logic [NUM_LANES*24-1:0]   dtw_distance;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        atrato_pair u_pair (
            .clk              (clk),
            .scan_en          (scan_en),
            .rst_n            (core_rst_n),
            .clear            (flush),
            .clear_next       (flush_next),
            .pass_read        (pass_read),
            .pass_read_index  (pass_read_index),
            .pass_read_bank   (pass_read_bank),
            .pass_valid       (pass_valid),
            .pass_z           (pass_z),
            .pass_first       (pass_first),
            .pass_last        (pass_last),
            .pass_bank        (pass_bank),
            .dtw_open         (dtw_open),
            .dtw_read         (dtw_read),
            .dtw_read_addr    (dtw_read_addr),
            .dtw_valid        (dtw_valid),
            .dtw_c            (dtw_c),
            .dtw_k            (dtw_k),
            .dtw_first_row    (dtw_first_row),
            .dtw_in_range     (dtw_in_range),
            .dtw_final        (dtw_final),
            .diag_select      (diag_select[2*p +: 2]),
            .diag_read        (diag_read),
            .diag_index       (diag_index),
            .diag_take        (diag_take[2*p +: 2]),
            .diag_query       (diag_query[32*p +: 32]),
            .thresholds       ({thresholds[NUM_LANES*24 + 48*p +: 48], thresholds[48*p +: 48]}),
            .prune            (ctrl_prune),
            .verdict_valid    (verdict_valid_pair[p]),
            .verdict_mask     (verdict_mask[2*p +: 2]),
            .verdict_bound    (verdict_bound[48*p +: 48]),
            .verdict_early    (verdict_early[2*p +: 2]),
            .dtw_done         (dtw_done_pair[p]),
            .dtw_done_next    (dtw_done_next_pair[p]),
            .dtw_distance     (dtw_distance[48*p +: 48]),
            .host_open        (host_open),
            .host_addr        (host_addr),
            .host_wdata       (host_wdata),
            .host_write_query (host_write_query[p]),
            .host_write_env   (host_write_env[p]),
            .host_read_query  (host_read_query[p]),
            .host_read_env    (host_read_env[p]),
            .host_rdata       (host_rdata[64*p +: 64]),
            .bist_mode        (bist_mode),
            .bist_port_b      (bist_port_b),
            .bist_we          (bist_we),
            .bist_re          (bist_re),
            .bist_addr        (bist_addr),
            .bist_wbit        (bist_wbit),
            .bist_expect      (bist_expect),
            .bist_clear       (bist_clear),
            .bist_stage_open  (bist_stage_open),
            .bist_fail_query  (bist_fail_in[p]),
            .bist_fail_env    (bist_fail_in[PAIRS + p])
        );
    end

    // QUEUE AND DTW SEQUENCER
    logic                 queue_busy;
    logic                 cand_start;
    logic                 cand_drop;
    logic [NUM_LANES-1:0] done_mask;
    logic                 done_bank;
    logic [31:0]          done_end;

    atrato_queue #(
        .NUM_LANES (NUM_LANES)
    ) u_queue (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .clear           (flush),
        .run             (ctrl_run),
        .normalizer_busy (normalizer_busy),
        .pass_read       (pass_read),
        .pass_valid      (pass_valid),
        .pass_index      (pass_index),
        .pass_z          (pass_z),
        .pass_first      (pass_first),
        .pass_last       (pass_last),
        .pass_bank       (pass_bank),
        .pass_end        (pass_end),
        .window_skip     (window_skip),
        .verdict_valid   (verdict_valid_pair[0]),
        .verdict_mask    (verdict_mask),
        .verdict_bound   (verdict_bound),
        .verdict_early   (verdict_early),
        .diag_select     (diag_select),
        .diag_read       (diag_read),
        .diag_index      (diag_index),
        .diag_take       (diag_take),
        .diag_query      (diag_query),
        .dtw_open        (dtw_open),
        .dtw_read        (dtw_read),
        .dtw_read_addr   (dtw_read_addr),
        .dtw_valid       (dtw_valid),
        .dtw_c           (dtw_c),
        .dtw_k           (dtw_k),
        .dtw_first_row   (dtw_first_row),
        .dtw_in_range    (dtw_in_range),
        .dtw_final       (dtw_final),
        .done_mask       (done_mask),
        .done_bank       (done_bank),
        .done_end        (done_end),
        .busy            (queue_busy),
        .cand_start      (cand_start),
        .cand_drop       (cand_drop),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail       (bist_fail_in[2*PAIRS+1])
    );

    // REPORTER
    logic reporter_busy;
    logic record_written;
    logic record_drop;

    atrato_reporter #(
        .NUM_LANES (NUM_LANES)
    ) u_reporter (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .clear           (flush),
        .clear_next      (flush_next),
        .result_valid    (dtw_done_pair[0]),
        .result_valid_next (dtw_done_next_pair[0]),
        .result_distance (dtw_distance),
        .result_mask     (done_mask),
        .result_bank     (done_bank),
        .result_end      (done_end),
        .thresholds      (thresholds),
        .record_written  (record_written),
        .record_drop     (record_drop),
        .busy            (reporter_busy),
        .if_clk          (if_clk),
        .if_rst_n        (if_rst_n),
        .res_valid       (res_valid),
        .res_data        (res_data)
    );

    assign idle = !normalizer_busy && !queue_busy && !reporter_busy;

    // SPI AND REGISTER FILE
    logic       rx_valid;
    logic       rx_start;
    logic [7:0] rx_byte;
    logic       tx_load;
    logic [7:0] tx_byte;

    atrato_spi u_spi (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .pin_rst_n (rst_n),
        .test_mode (test_mode),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .rx_valid  (rx_valid),
        .rx_start  (rx_start),
        .rx_byte   (rx_byte),
        .tx_load   (tx_load),
        .tx_byte   (tx_byte)
    );

    atrato_regfile #(
        .NUM_LANES (NUM_LANES)
    ) u_regfile (
        .clk              (clk),
        .scan_en          (scan_en),
        .rst_n            (core_rst_n),
        .rx_valid         (rx_valid),
        .rx_start         (rx_start),
        .rx_byte          (rx_byte),
        .tx_load          (tx_load),
        .tx_byte          (tx_byte),
        .ctrl_run         (ctrl_run),
        .ctrl_prune       (ctrl_prune),
        .ctrl_bank        (ctrl_bank),
        .ctrl_clear       (ctrl_clear),
        .ctrl_clear_next  (ctrl_clear_next),
        .floor_value      (floor_value),
        .thresholds       (thresholds),
        .host_open        (host_open),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_write_query (host_write_query),
        .host_write_env   (host_write_env),
        .host_read_query  (host_read_query),
        .host_read_env    (host_read_env),
        .host_rdata       (host_rdata),
        .idle             (idle),
        .fill             (fill),
        .mbist_active     (mbist_active),
        .mbist_request    (mbist_request),
        .overrun          (overrun),
        .cand_drop        (cand_drop),
        .record_drop      (record_drop),
        .cand_start       (cand_start),
        .flat             (flat),
        .record_written   (record_written),
        .sample_index     (sample_index),
        .irq_level        (irq)
    );

    // MBIST
    atrato_mbist #(
        .NUM_LANES (NUM_LANES)
    ) u_mbist (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .bist_en         (bist_en),
        .idle            (idle),
        .mbist_request   (mbist_request),
        .mbist_active    (mbist_active),
        .mbist_exit      (mbist_exit),
        .mbist_exit_next (mbist_exit_next),
        .bist_mode       (bist_mode),
        .bist_port_b     (bist_port_b),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_stage_open (bist_stage_open),
        .bist_fail_in    (bist_fail_in),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

endmodule
