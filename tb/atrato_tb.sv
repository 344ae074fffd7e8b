`timescale 1ns / 1ps

module atrato_tb;

    // CLOCKS AND PINS
    localparam real IF_PERIOD = 30.3;
    localparam real SCK_PERIOD = 50.0;

    real         clk_period = 7.5;
    logic        clk = 1'b0;
    logic        if_clk = 1'b0;
    logic        if_running = 1'b1;     // if_clk stops low when cleared
    longint      clk_count = 0;

    logic        rst_n = 1'b1;          // falls at time 0, an edge even in four states
    logic [11:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        spi_sck = 1'b0;
    logic        spi_csn = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        bist_en = 1'b0;
    wire         res_valid;
    wire  [7:0]  res_data;
    wire         spi_miso;
    wire         irq;
    wire         bist_done;
`ifdef WIDE_CORE
    localparam int CORE_LANES = 10;
    wire  [CORE_LANES+1:0] bist_fail;       // one bit per macro
`else
    wire  [9:0]  bist_fail;                 // one bit per macro, the rest low
`endif

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // POWER-ON RESET
    // rst_n is low from time 0 until the first test's chip_reset releases it, so
    // nothing the chip does from its start values before a reset reaches a check.
    initial rst_n = 1'b0;

    real         if_period = IF_PERIOD;

    initial begin
        forever begin
            #(if_period / 2.0);
            if (if_running || if_clk) begin
                if_clk = ~if_clk;
            end
        end
    end

    real         clk_rise = 0.0;            // time of the last rising clk edge

    always @(posedge clk) begin
        clk_count <= clk_count + 1;
        clk_rise = $realtime;
    end

    // A core of ten lanes without the pad ring stands in for the chip when
    // WIDE_CORE is defined. It reads its lane count from wide_lanes.hex.
`ifdef WIDE_CORE
    atrato_core #(
        .NUM_LANES (CORE_LANES)
    ) dut (
`else
    atrato_chip dut (
`endif
        .smp_data  (smp_data),
        .smp_valid (smp_valid),
        .if_clk    (if_clk),
        .res_valid (res_valid),
        .res_data  (res_data),
        .clk       (clk),
        .rst_n     (rst_n),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .bist_en   (bist_en),
        .bist_done (bist_done),
        .bist_fail (bist_fail)
    );

    `include "atrato_tb_host.svh"
    `include "atrato_tb_tests.svh"

    // RESETS

    task automatic random_traffic();
        int count = $urandom_range(0, 5);
        logic [7:0] data[$];
        for (int i = 0; i < count; i++) begin
            @(negedge if_clk);
            smp_data = 12'($urandom);
            smp_valid = 1'b1;
            @(negedge if_clk);
            smp_valid = 1'b0;
            repeat ($urandom_range(0, 40)) @(negedge if_clk);
        end
        count = $urandom_range(0, 5);
        data = {};
        for (int i = 0; i < count; i++) data.push_back(8'($urandom));
        if (count > 0) reg_write(THRESH + 16'h0040, data);
        #($urandom_range(0, 3000));
    endtask

    task automatic send_samples(input int count, input int gap);
        for (int i = 0; i < count; i++) begin
            @(negedge if_clk);
            smp_data = 12'($urandom);
            smp_valid = 1'b1;
            @(negedge if_clk);
            smp_valid = 1'b0;
            repeat (gap - 1) @(negedge if_clk);
        end
        repeat (400) @(posedge clk);
    endtask

    // The chip must work normally after a reset: no phantom sample or byte.
    task automatic check_after(input string when, input int taken_low, input int taken_high);
        longint index;
        repeat (3) @(posedge if_clk);
        send_samples(2, 2);
        read_value(SAMPLE_INDEX, 4, index);
        if (index < taken_low + 2 || index > taken_high + 2) begin
            fail($sformatf("SAMPLE_INDEX %0d after 2 samples %s, expected %0d to %0d", index, when,
                           taken_low + 2, taken_high + 2));
        end
        check_reg(OVERRUNS, 2, 0, {"OVERRUNS ", when});
        reg_write(THRESH + 16'h0010, {8'h3C, 8'h5A, 8'hA5});
        check_reg(THRESH + 16'h0010, 4, 24'hA55A3C, {"THRESH[0][4] written ", when});
        write_threshold(0, 4, 24'h0);
    endtask

    task automatic pulse_reset(input real low_ns = 100.0);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        last_end = '1;
        last_lane = -1;
        clear_thresholds();
    endtask

    task automatic pulse_bist();
        @(posedge clk);
        #1 bist_en = 1'b1;
        repeat (2) @(posedge clk);
        #1 bist_en = 1'b0;
    endtask

    task automatic start_traffic();
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN);
        records_allowed = 1'b1;
        table_check = 1'b1;
        start_feed(0, stream_length);
    endtask

    task automatic test_resets();
        int cuts;
        int earlier;
        logic [7:0] rx[$];
        start_watchdog(4000.0);
        void'($urandom(32'h5EED));
        load_case("resets");

        // rst_n alone in mid-traffic, cutting a record
        start_traffic();
        while (!(rx_bytes == 3)) @(posedge clk);
        cuts = cut_records;
        rst_n = 1'b0;
        feed_stop = 1'b1;
        #50;
        check_outputs_idle("during rst_n");
        #50;
        rst_n = 1'b1;
        clear_thresholds();
        records_allowed = 1'b0;
        table_check = 1'b0;
        #100;
        check_status(8'hFF, FILL | IDLE, "first frame after rst_n in mid-traffic");
        check_reset_values("after rst_n in mid-traffic");
        expect_equal(cut_records - cuts, 1, "records cut by rst_n");
        stop_feed();
        repeat (3000) @(posedge clk);
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX with no sample after rst_n");

        // fill phase after rst_n, which ends when sample 127 completes the first window
        send_samples(2, 4);
        check_status(8'hFF, FILL | IDLE, "two samples after rst_n");
        send_samples(WINDOW - 3, 4);
        check_reg(SAMPLE_INDEX, 4, WINDOW - 1, "SAMPLE_INDEX before sample 127");
        check_status(8'hFF, FILL | IDLE, "127 samples after rst_n");
        send_samples(1, 4);
        check_status(8'hFF, IDLE, "after sample 127");

        // the first if_clk edges after rst_n: two synchronizer edges, then the port runs
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            rst_n = 1'b0;
            #100;
            @(posedge if_clk);
            #5 rst_n = 1'b1;
            repeat (edge_number - 1) @(posedge if_clk);
            #2 smp_data = 12'h123;
            smp_valid = 1'b1;
            @(posedge if_clk);
            #2 smp_valid = 1'b0;
            repeat (300) @(posedge clk);
            check_reg(SAMPLE_INDEX, 4, (edge_number >= 3) ? 1 : 0,
                      $sformatf("SAMPLE_INDEX after a sample on if_clk edge %0d after rst_n", edge_number));
        end

        // rst_n in each cycle of a sample crossing into clk, from a random state
        for (int step = 0; step < 32; step++) begin
            random_traffic();
            @(negedge if_clk);
            smp_data = 12'($urandom);
            smp_valid = 1'b1;
            @(posedge if_clk);
            #1 smp_valid = 1'b0;
            #(step * 3.75);
            pulse_reset();
            check_after($sformatf("after rst_n %0d steps into a sample crossing", step), 0, 0);
        end

        // rst_n in each cycle of an SPI byte handshake; the rest of the frame is ignored
        for (int step = 0; step < 28; step++) begin
            random_traffic();
            spi_edges = 0;
            fork
                begin
                    wait (spi_edges == 32);
                    #(1.0 + 3.75 * step);
                    pulse_reset();
                end
            join_none
            spi_frame({8'h02, 8'h01, 8'h00, 8'h5A, 8'h3C}, rx);
            #5;
            check_reg(THRESH, 4, 0, $sformatf("THRESH[0][0] after rst_n %0d steps into a byte handshake", step));
            check_reg(CTRL, 1, 8'h02, "CTRL after rst_n in a byte handshake");
            check_after($sformatf("after rst_n %0d steps into a byte handshake", step), 0, 0);
        end

        // rst_n in a read frame's dummy byte, then a read at once
        spi_edges = 0;
        fork
            begin
                wait (spi_edges == 27);
                pulse_reset();
            end
        join_none
        spi_frame({8'h03, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00}, rx);
        check_reg(ID, 2, 16'h00D7 | (lanes << 8), "ID and LANES after rst_n in a read frame");

        // CTRL.clear in mid-traffic with records on the bus, then a sample at once
        start_traffic();
        wait_sample(200);
        feed_stop = 1'b1;
        while (!(rx_bytes == 2 && (last_lane == lanes - 1 || last_lane == -1))) @(posedge clk);
        stop_feed();
        earlier = received.size();
        cuts = cut_records;
        write8(CTRL, CLEAR);
        @(negedge if_clk);
        smp_data = 12'h7FF;
        smp_valid = 1'b1;
        @(negedge if_clk);
        smp_valid = 1'b0;
        wait_quiet();
        if (received.size() - earlier != lanes) begin
            fail($sformatf("%0d records of the candidate on the bus at CTRL.clear, expected %0d",
                           received.size() - earlier, lanes));
        end
        expect_equal(cut_records, cuts, "records cut by CTRL.clear");
        check_reg(SAMPLE_INDEX, 4, 1, "SAMPLE_INDEX after a sample right after CTRL.clear");
        check_reg(CANDIDATES, 2, 0, "CANDIDATES after CTRL.clear");
        check_reg(FLAT_WINDOWS, 2, 0, "FLAT_WINDOWS after CTRL.clear");
        check_status(FILL | IDLE, FILL | IDLE, "STATUS after CTRL.clear");
        records_allowed = 1'b0;
        repeat (4000) @(posedge clk);

        // self-test at its minimum length in mid-traffic
        start_traffic();
        wait_sample(160);
        stop_feed();
        pulse_bist();
        repeat (20) @(posedge clk);
        check_reg(CTRL, 1, 8'h00, "CTRL after a short self-test");
        check_status(MBIST | FILL, FILL, "STATUS after a short self-test");
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after a short self-test");
        write8(STATUS, REFUSED);
        write8(CTRL, PRUNE);
        check_status(REFUSED, 8'h00, "CTRL written right after the self-test");
        wait_idle(40.0);
        wait_quiet();
        records_allowed = 1'b0;
        table_check = 1'b0;
        check_after("after a short self-test", 0, 0);

        // self-test in each cycle of a sample crossing
        for (int step = 0; step < 16; step++) begin
            @(negedge if_clk);
            smp_data = 12'($urandom);
            smp_valid = 1'b1;
            @(posedge if_clk);
            #1 smp_valid = 1'b0;
            #(step * 3.75);
            pulse_bist();
            repeat (40) @(posedge clk);
            check_after($sformatf("after a self-test %0d steps into a sample crossing", step), 0, 1);
        end

        // resets together
        rst_n = 1'b0;
        #20 bist_en = 1'b1;
        #15 bist_en = 1'b0;
        #65;
        pulse_reset(1.0);
        repeat (20) @(posedge clk);
        check_reset_values("after bist_en inside rst_n");
        check_after("after bist_en inside rst_n", 0, 0);

        spi_edges = 0;
        fork
            begin
                wait (spi_edges == 20);
                #10;
                rst_n = 1'b0;
                #100 rst_n = 1'b1;
            end
        join_none
        spi_frame({8'h02, 8'h01, 8'h00, 8'h11, 8'h22}, rx, 21);
        clear_thresholds();
        check_reg(THRESH, 4, 0, "THRESH[0][0] after spi_csn and rst_n together");
        check_after("after spi_csn and rst_n together", 0, 0);

        send_samples(3, 2);
        write8(CTRL, CLEAR | RUN);
        #10;
        pulse_reset();
        #(SCK_PERIOD);
        check_reset_values("after rst_n right behind CTRL.clear");
        check_after("after rst_n right behind CTRL.clear", 0, 0);

        send_samples(3, 2);
        spi_edges = 0;
        fork
            begin
                wait (spi_edges == 24);
                #20;
                pulse_bist();
            end
        join_none
        write8(CTRL, CLEAR);
        repeat (20) @(posedge clk);
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after CTRL.clear and a self-test together");
        check_status(MBIST | FILL, FILL, "STATUS after CTRL.clear and a self-test together");
        check_after("after CTRL.clear and a self-test together", 0, 0);
    endtask

    // TEST SELECTION
    // Each test is its own process, which keeps the simulator's code for any
    // one of them small. The sign-off allows twelve runs, so +then=NAME runs
    // test NAME in the same run after the first one. Only tests that start
    // with a reset and load the memories they use can come second, because
    // the macro models preload the files of the first test.
    string test_name;
    string then_name = "";
    bit    first_done = 1'b0;

    function automatic bit first_test(input string name);
        case (name)
            "virus", "match", "select", "screen", "drain", "mbist", "mbist_fault", "flat", "overflow", "spi",
            "resets", "irq_overrun": return 1'b1;
`ifdef WIDE_CORE
            "wide_tie": return 1'b1;
`endif
            default: return second_test(name);
        endcase
    endfunction

    function automatic bit second_test(input string name);
        case (name)
            "exact_copy", "bank_run", "drain_edge", "spi_reset", "held_distance", "shared_mask": return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic bit chosen(input string name);
        return test_name == name || then_name == name;
    endfunction

    task automatic wait_turn(input string name);
        if (test_name != name) wait (first_done);
    endtask

    task automatic test_done();
        if (then_name != "" && !first_done) begin
            first_done = 1'b1;
        end else begin
            end_test();
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "virus";
        end
        void'($value$plusargs("then=%s", then_name));
        if (!first_test(test_name)) begin
            fail({"unknown test ", test_name});
            end_test();
        end
        if (then_name != "" && (!second_test(then_name) || then_name == test_name)) begin
            fail({"test ", then_name, " cannot follow another in a run"});
            end_test();
        end
    end

    initial begin
        #1;
        if (test_name == "virus") begin
            test_virus();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "match") begin
            run_directed("match", RUN | PRUNE, 2, 3);
            test_match_fast();
            test_match_toggle();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "select") begin
            run_directed("select", RUN | PRUNE, 3, 4, 1'b1);
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "screen") begin
            test_screen();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "drain") begin
            test_drain();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "mbist") begin
            test_mbist();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "mbist_fault") begin
            test_mbist_fault();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "flat") begin
            test_flat();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "overflow") begin
            test_overflow();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "spi") begin
            test_spi();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "resets") begin
            test_resets();
            test_done();
        end
    end

    initial begin
        #1;
        if (test_name == "irq_overrun") begin
            test_irq_overrun();
            test_done();
        end
    end

`ifdef WIDE_CORE
    initial begin
        #1;
        if (test_name == "wide_tie") begin
            test_wide_tie();
            test_done();
        end
    end
`endif

    initial begin
        #1;
        if (chosen("exact_copy")) begin
            wait_turn("exact_copy");
            test_exact_copy();
            test_done();
        end
    end

    initial begin
        #1;
        if (chosen("bank_run")) begin
            wait_turn("bank_run");
            test_bank_run();
            test_done();
        end
    end

    initial begin
        #1;
        if (chosen("drain_edge")) begin
            wait_turn("drain_edge");
            test_drain_edge();
            test_done();
        end
    end

    initial begin
        #1;
        if (chosen("spi_reset")) begin
            wait_turn("spi_reset");
            test_spi_reset();
            test_done();
        end
    end

    initial begin
        #1;
        if (chosen("held_distance")) begin
            wait_turn("held_distance");
            test_held_distance();
            test_done();
        end
    end

    initial begin
        #1;
        if (chosen("shared_mask")) begin
            wait_turn("shared_mask");
            test_shared_mask();
            test_done();
        end
    end

endmodule
