    // COMMON CHECKS

    // With pruning off and thresholds at maximum every window survives, is
    // either swept or dropped, and every sweep makes one record per lane.
    task automatic check_accounting(input int records_first, input bit full_masks);
        longint candidates;
        longint cand_drops;
        longint rec_drops;
        longint flats;
        longint index;
        longint overruns;
        int records;
        read_value(CANDIDATES, 2, candidates);
        read_value(CAND_DROPS, 2, cand_drops);
        read_value(REC_DROPS, 2, rec_drops);
        read_value(FLAT_WINDOWS, 2, flats);
        read_value(SAMPLE_INDEX, 4, index);
        read_value(OVERRUNS, 2, overruns);
        records = received.size() - records_first;
        expect_equal(index, stream_length, "SAMPLE_INDEX after the stream");
        expect_equal(overruns, 0, "OVERRUNS");
        if (full_masks) begin
            expect_equal(candidates + cand_drops + flats, window_count,
                         "CANDIDATES + CAND_DROPS + FLAT_WINDOWS against the windows of the stream");
            expect_equal(records + rec_drops, lanes * candidates, "records against NUM_LANES x CANDIDATES");
        end
        $display("case %s: %0d windows, %0d candidates, %0d dropped, %0d flat, %0d records",
                 case_name, window_count, candidates, cand_drops, flats, records);
    endtask

    task automatic check_reset_values(input string when);
        check_reg(CTRL, 1, 8'h02, {"CTRL ", when});
        check_status(8'hFF, FILL | IDLE, when);
        check_reg(ID, 1, 8'hD7, {"ID ", when});
        check_reg(LANES, 1, lanes, {"LANES ", when});
        check_reg(FLOOR, 4, 1, {"FLOOR ", when});
        check_reg(THRESH, 4, 0, {"THRESH[0][0] ", when});
        check_reg(THRESH + 16'(64 + 4 * (lanes - 1)), 4, 0, {"THRESH[1][last lane] ", when});
        check_reg(CANDIDATES, 2, 0, {"CANDIDATES ", when});
        check_reg(SAMPLE_INDEX, 4, 0, {"SAMPLE_INDEX ", when});
    endtask

    task automatic check_unlisted(input logic [15:0] addresses[$], input string when);
        foreach (addresses[i]) begin
            check_reg(addresses[i], 1, 0, $sformatf("unlisted 0x%04h %s", addresses[i], when));
        end
    endtask

    task automatic check_outputs_idle(input string when);
        if (res_valid !== 1'b0 || res_data !== 8'h00) fail({"result bus not idle ", when});
        if (irq !== 1'b0) fail({"irq high ", when});
        if (bist_done !== 1'b0 || bist_fail !== '0) fail({"self-test outputs not low ", when});
        if (spi_miso !== 1'b0) fail({"spi_miso not low ", when});
    endtask

    // VIRUS

    task automatic test_virus();
        longint overruns;
        longint drops;
        longint starts[$];
        int steady;
        real busy_from;
        real busy_to;
        longint span;
        start_watchdog(2000.0);
        load_case("virus");
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN);
        table_check = 1'b1;
        start_feed(0, stream_length);
        wait_sample(150);
        busy_from = $realtime;
        read_value(CAND_DROPS, 1, drops);
        wait_feed_done();
        busy_to = $realtime;
        wait_idle(60.0);
        wait_quiet();

        // CAND_DROPS snapshot across unlisted reads
        // The low byte was read early in the stream and the count has since
        // passed 255, so a snapshot wrongly taken by an unlisted read shows in byte 1.
        check_reg(16'h0008, 8, 0, "unlisted 0x0008 to 0x000F between the CAND_DROPS bytes");
        check_reg(16'h001A, 2, 0, "unlisted 0x001A to 0x001B between the CAND_DROPS bytes");
        check_unlisted({16'h0032, 16'h0052, 16'h0092}, "between the CAND_DROPS bytes");
        check_reg(CAND_DROPS + 16'h0001, 1, 0, "CAND_DROPS byte 1 from the snapshot early in the stream");
        read_value(CAND_DROPS, 2, drops);
        if (drops < 256) fail($sformatf("only %0d candidate drops, the snapshot check needs 256", drops));

        check_accounting(0, 1'b1);
        read_value(OVERRUNS, 2, overruns);

        // candidate starts, from the first byte of each candidate's records
        foreach (received[i]) begin
            if (i == 0 || received[i].value[31:0] != received[i - 1].value[31:0]) begin
                starts.push_back(received[i].cycle);
            end
        end
        for (int i = 2; i < starts.size(); i++) begin
            if (starts[i] - starts[i - 1] > 1664 + 8) begin
                fail($sformatf("candidates %0d and %0d start %0d cycles apart", i - 1, i,
                               starts[i] - starts[i - 1]));
            end
        end
        steady = starts.size() - 2;
        if (steady < 12) begin
            fail($sformatf("only %0d candidates in steady state", steady));
        end else begin
            span = starts[starts.size() - 1] - starts[1];
            $display("FIGURE dtw_cycles_per_candidate %0d", (span + steady / 2) / steady);
        end
        $display("FIGURE sample_overruns %0d", overruns);
        $display("FIGURE virus_busy_from_ns %0d", longint'(busy_from));
        $display("FIGURE virus_busy_to_ns %0d", longint'(busy_to));
    endtask

    // PLANTED MATCHES AND QUEUE POLICY

    task automatic run_directed(input string name, input logic [7:0] control, input int drops_param,
                                input int swept_param, input bit restarts = 1'b0);
        int first;
        start_watchdog(3000.0);
        load_case(name);
        chip_reset();
        write_thresholds();
        write8(CTRL, control);
        table_check = 1'b1;
        if (restarts) clear_while_waiting(control, int'(params[1]) - 30);
        first = received.size();
        start_feed(0, stream_length);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[drops_param], "CAND_DROPS against the model");
        check_reg(CANDIDATES, 2, params[swept_param], "CANDIDATES against the model");
    endtask

    // CTRL.clear while the normalizer waits for a sample, in the fill phase
    // and after it. The stream then starts again at sample 0, so that the
    // directed records that follow show a fill phase begun afresh.
    task automatic clear_while_waiting(input logic [7:0] control, input int quiet_until);
        int earlier = received.size();

        // in the fill phase
        start_feed(0, 60);
        wait_feed_done();
        repeat (300) @(posedge clk);
        check_reg(SAMPLE_INDEX, 4, 60, "SAMPLE_INDEX before CTRL.clear in the fill phase");
        write8(CTRL, control | CLEAR);
        check_reg(CTRL, 1, control, "CTRL after CTRL.clear in the fill phase");
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after CTRL.clear in the fill phase");
        check_status(FILL | IDLE, FILL | IDLE, "STATUS after CTRL.clear in the fill phase");
        start_feed(0, WINDOW - 1);
        wait_feed_done();
        repeat (300) @(posedge clk);
        check_status(FILL, FILL, "STATUS 127 samples after CTRL.clear in the fill phase");
        start_feed(WINDOW - 1, quiet_until);
        wait_feed_done();
        wait_idle(20.0);
        check_status(FILL, 8'h00, "STATUS after the fill phase begun by CTRL.clear");

        // after the fill phase, with every pass done
        check_reg(SAMPLE_INDEX, 4, quiet_until, "SAMPLE_INDEX before CTRL.clear after the fill phase");
        write8(CTRL, control | CLEAR);
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after CTRL.clear after the fill phase");
        check_status(FILL | IDLE, FILL | IDLE, "STATUS after CTRL.clear after the fill phase");
        check_reg(FLAT_WINDOWS, 2, 0, "FLAT_WINDOWS after CTRL.clear after the fill phase");
        if (received.size() != earlier) fail("records before the first survivor of the stream");
    endtask

    // SURVIVORS IN A ROW, PASSES BACK TO BACK
    // The match stream 2% above 1 MS/s, the fastest source the screen keeps up with.
    task automatic test_match_fast();
        int first;
        load_case("match_fast");
        write8(CTRL, RUN | PRUNE | CLEAR);
        last_end = '1;
        first = received.size();
        start_feed(0, stream_length, SAMPLE_GAP, 1'b0, int'(params[3]));
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[1], "CAND_DROPS against the model, 2% fast");
        check_reg(CANDIDATES, 2, params[2], "CANDIDATES against the model, 2% fast");
    endtask

    // RUN OFF AND ON BETWEEN TWO WINDOWS, BANK SWITCH WITH CANDIDATES IN FLIGHT
    // The feed pauses after window toggle of the run of survivors, and
    // CTRL.run is written 0 and 1 before the next sample: the held window
    // starts at once, the next survivor is queued and the exact match behind
    // it is dropped. Bank 1, which passes no window, is selected while those
    // two are in flight, and bank 0 comes back later.
    task automatic pause_feed();
        wait_feed_done();
        #2000;
    endtask

    task automatic test_match_toggle();
        int first;
        int toggle;
        int switch_at;
        int back;
        load_case("match_toggle");
        toggle = int'(params[1]);
        switch_at = int'(params[2]);
        back = int'(params[3]);
        write8(CTRL, RUN | PRUNE | CLEAR);
        last_end = '1;
        first = received.size();
        start_feed(0, toggle + 1);
        pause_feed();
        write8(CTRL, PRUNE);
        write8(CTRL, RUN | PRUNE);
        start_feed(toggle + 1, switch_at + 1);
        pause_feed();
        write8(CTRL, RUN | PRUNE | BANK);
        start_feed(switch_at + 1, back + 1);
        pause_feed();
        write8(CTRL, RUN | PRUNE);
        start_feed(back + 1, stream_length);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[4], "CAND_DROPS against the model, run toggled and bank switched");
        check_reg(CANDIDATES, 2, params[5], "CANDIDATES against the model, run toggled and bank switched");
    endtask

    // SCREENING BOUND AT ITS THRESHOLD
    // Two copies of one window meet an envelope that lies above z on a few
    // positions. The first copy's bound equals the lane's threshold and the
    // window survives; the threshold is then lowered by one, and the second
    // copy fails.
    task automatic test_screen();
        int first;
        start_watchdog(5000.0);
        load_case("screen");
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        table_check = 1'b1;
        first = received.size();
        start_feed(0, stream_length);
        wait_sample(int'(params[3]));
        write_threshold(0, int'(params[7]), 24'(params[4]));
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[5], "CAND_DROPS against the model");
        check_reg(CANDIDATES, 2, params[6], "CANDIDATES against the model");
        idle_stream();
        screen_lanes();
    endtask

    // KEYS AND NARROW ENVELOPES ON EVERY LANE
    // Each lane's exact match ends a short run of survivors with larger
    // bounds, so that only the key picks it. The narrowed envelope gives it a
    // bound of exactly 16, and its exact copy later meets a threshold of 15.
    task automatic screen_lanes();
        int first;
        logic [7:0] data[$];
        load_case("screen_lanes", 1'b1);
        write8(CTRL, PRUNE | CLEAR);
        for (int p = 0; p < pairs; p++) begin
            load_query(p, 0, WINDOW);
            load_env(p, 0, WINDOW);
        end
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        records_allowed = 1'b1;
        table_check = 1'b1;
        last_end = '1;
        last_lane = -1;
        first = received.size();
        start_feed(0, stream_length);
        wait_sample(int'(params[1]));
        for (int lane = 0; lane < lanes; lane++) begin
            logic [23:0] value = 24'(params[2 + lane]);
            data = {data, value[7:0], value[15:8], value[23:16], 8'h00};
            thresh[lane] = value;
        end
        reg_write(THRESH, data);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[2 + lanes], "CAND_DROPS against the model, keys on every lane");
        check_reg(CANDIDATES, 2, params[3 + lanes], "CANDIDATES against the model, keys on every lane");
    endtask

    // IDLE STREAM for power
    // Samples at 1 MS/s, pruning on and every threshold at 0, so that every
    // window is screened and fails and the DTW lanes stay idle. The window
    // printed holds 64 samples of that stream and no SPI frame.
    task automatic idle_stream();
        longint candidates;
        longint drops;
        longint flats;
        longint index;
        longint after;
        int records = received.size();
        real idle_from;
        real idle_to;
        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'h0);
        write8(CTRL, RUN | PRUNE);
        read_value(CANDIDATES, 2, candidates);
        read_value(CAND_DROPS, 2, drops);
        read_value(FLAT_WINDOWS, 2, flats);
        read_value(SAMPLE_INDEX, 4, index);
        records_allowed = 1'b0;
        start_feed(0, 80);
        wait_sample(8);
        idle_from = $realtime;
        wait_sample(72);
        idle_to = $realtime;
        wait_feed_done();
        wait_idle(20.0);
        wait_quiet();
        check_reg(CANDIDATES, 2, candidates, "CANDIDATES after the idle stream");
        check_reg(CAND_DROPS, 2, drops, "CAND_DROPS after the idle stream");
        check_reg(FLAT_WINDOWS, 2, flats, "FLAT_WINDOWS after the idle stream");
        read_value(SAMPLE_INDEX, 4, after);
        expect_equal(after - index, 80, "samples taken in the idle stream");
        if (received.size() != records) fail("records from the idle stream");
        $display("FIGURE idle_from_ns %0d", longint'(idle_from));
        $display("FIGURE idle_to_ns %0d", longint'(idle_to));
    endtask

    // BANK SWITCH, DRAIN, IRQ AND CLEAR

    task automatic test_drain();
        int pending;
        int drained;
        int flood;
        int first;
        int earlier;
        logic [31:0] original;
        start_watchdog(2500.0);
        load_case("drain", 1'b1);
        pending = int'(params[1]);
        drained = int'(params[3]);
        flood = int'(params[4]);
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        table_check = 1'b1;
        first = received.size();
        start_feed(0, stream_length);

        // bank 1 is selected while window pending is swept and pending + 1 is queued
        wait_sample(pending + 3);
        write8(CTRL, RUN | PRUNE | BANK);
        if (irq !== 1'b0) fail("irq high before any record");
        wait_clk_until(1'b1, 20000, "irq after the first record", 0);

        // irq is sticky and cleared by writing 1 to STATUS.match
        wait_sample(drained - 8);
        if (irq !== 1'b1) fail("irq fell without a clear");
        write8(STATUS, 8'h00);
        if (irq !== 1'b1) fail("writing 0 to STATUS.match cleared irq");
        write8(STATUS, MATCH);
        repeat (8) @(posedge clk);
        if (irq !== 1'b0) fail("irq still high after STATUS.match was cleared");
        check_status(MATCH, 8'h00, "STATUS.match after its clear");

        // a load right after run is cleared is refused while a candidate is in flight
        wait_sample(drained + 1);
        write8(CTRL, PRUNE | BANK);
        reg_write(QUERY + 16'(1024 * 1 + 4 * 5), {8'hA5, 8'h5A, 8'hC3, 8'h3C});
        check_status(IDLE | REFUSED, REFUSED, "memory write while the lanes drain");
        check_reg(QUERY + 16'(1024 * 1 + 4 * 5), 4, 0, "memory read while the lanes drain");
        write8(STATUS, REFUSED);
        check_status(REFUSED, 8'h00, "STATUS.refused after its clear");
        wait_idle(40.0);
        original = query_image[256 * 1 + 5];
        check_reg(QUERY + 16'(1024 * 1 + 4 * 5), 4, original, "QUERY[1][5] after a refused write");
        reg_write(QUERY + 16'(1024 * 1 + 4 * 5), {8'hA5, 8'h5A, 8'hC3, 8'h3C});
        check_reg(QUERY + 16'(1024 * 1 + 4 * 5), 4, 32'h3CC35AA5, "QUERY[1][5] written when open");
        load_query(1, 5, 1);
        check_status(REFUSED, 8'h00, "memory access when open");
        wait_quiet();
        if (irq !== 1'b1) fail("irq not set again by a record after its clear");
        check_directed(first);
        earlier = received.size();

        // every window survives in bank 1 from sample flood on
        for (int lane = 0; lane < lanes; lane++) begin
            write_threshold(1, lane, 24'hFFFFFF);
        end
        if (fed > flood) fail($sformatf("the drain checks ran past sample %0d", flood));
        wait_sample(flood);
        mask_check = 1'b0;
        write8(CTRL, RUN | BANK);
        wait_sample(flood + 14);
        repeat (4) @(negedge if_clk);

        // CTRL.clear with a whole candidate's records in the result FIFO
        if_running = 1'b0;
        write8(STATUS, MATCH);
        wait_clk_until(1'b1, 40000, "irq with if_clk stopped", 0);
        repeat (40) @(posedge clk);
        write8(CTRL, CLEAR | BANK);
        check_reg(CTRL, 1, BANK, "CTRL after CTRL.clear");
        feed_stop = 1'b1;
        smp_valid = 1'b0;
        if_running = 1'b1;
        stop_feed();
        wait_quiet();
        if (received.size() - earlier != lanes) begin
            fail($sformatf("%0d records left after CTRL.clear, expected the %0d in the result FIFO",
                           received.size() - earlier, lanes));
        end
        for (int i = earlier; i < received.size(); i++) begin
            if (int'(received[i].value[63:60]) != i - earlier) begin
                fail($sformatf("record 0x%016h after CTRL.clear is not lane %0d", received[i].value, i - earlier));
            end
        end
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after CTRL.clear");
        check_reg(CANDIDATES, 2, 0, "CANDIDATES after CTRL.clear");
        check_reg(CAND_DROPS, 2, 0, "CAND_DROPS after CTRL.clear");
        check_status(FILL | IDLE, FILL | IDLE, "STATUS after CTRL.clear");
        repeat (2000) @(posedge clk);
        if (received.size() - earlier != lanes) fail("records after CTRL.clear emptied the queue");
    endtask

    // SELF-TEST

    task automatic test_mbist();
        int first;
        int count;
        longint candidates;
        start_watchdog(8000.0);
        load_case("mbist");
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN);
        table_check = 1'b1;
        start_feed(0, stream_length);

        // self-test requested with candidates in flight
        wait_sample(int'(params[1]));
        bist_en = 1'b1;
        check_status(MBIST, MBIST, "STATUS.mbist after bist_en rose");
        check_reg(CTRL, 1, 8'h00, "CTRL.run cleared by the self-test");
        write8(STATUS, REFUSED);
        write8(CTRL, PRUNE);
        check_status(REFUSED, 8'h00, "CTRL written during the self-test without run");
        write8(CTRL, RUN);
        check_reg(CTRL, 1, 8'h00, "CTRL.run written during the self-test");
        check_status(REFUSED, REFUSED, "CTRL.run written during the self-test");
        write8(STATUS, REFUSED);
        check_reg(QUERY, 4, 0, "memory read during the self-test");
        check_status(REFUSED, REFUSED, "memory read during the self-test");
        wait_clk_until(1'b1, 40000, "bist_done", 1);
        count = received.size();
        expect_equal(bist_fail, 0, "bist_fail after a clean self-test");
        repeat (4000) @(posedge clk);
        if (received.size() != count) fail("records after the self-test finished");
        check_status(MBIST, MBIST, "STATUS.mbist before bist_en falls");
        read_value(CANDIDATES, 2, candidates);
        expect_equal(received.size(), lanes * candidates, "records before the self-test against CANDIDATES");
        stop_feed();
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
        if (bist_done !== 1'b0 || bist_fail !== '0) fail("bist_done or bist_fail still high after bist_en fell");
        check_status(MBIST | FILL, FILL, "STATUS after the self-test");
        check_reg(SAMPLE_INDEX, 4, 0, "SAMPLE_INDEX after the self-test");
        write8(STATUS, REFUSED);

        // pair 0 loaded again, then matching
        load_case("mbist_reload", 1'b1);
        load_query(0, 0, 128);
        load_env(0, 0, 128);
        check_reg(QUERY + 16'(4 * 77), 4, query_image[77], "QUERY[0][77] after the reload");
        check_reg(ENV + 16'(8 * 127), 8, env_image[127], "ENV[0][127] after the reload");
        check_status(REFUSED, 8'h00, "memory loads after the self-test");
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        first = received.size();
        start_feed(0, stream_length);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);

        // March runs stopped in the port A pass with STATUS.overrun set, and in
        // the port B pass with it clear
        send_samples(12, 1);
        check_status(OVERRUN, OVERRUN, "STATUS.overrun after a burst");
        stop_self_test(1200, "in the port A pass");
        write8(STATUS, OVERRUN);
        stop_self_test(4000, "in the port B pass");
    endtask

    // A self-test stopped by bist_en in the March run, cycles after bist_en
    // rose. The run bit stays cleared, the outputs stay low, and every macro
    // then matches again after a reload over SPI, without rst_n.
    task automatic stop_self_test(input int cycles, input string where);
        int first;
        longint overruns;
        longint candidates;
        longint status;
        read_value(OVERRUNS, 2, overruns);
        read_value(CANDIDATES, 2, candidates);
        read_value(STATUS, 1, status);
        write8(CTRL, RUN | PRUNE);
        @(posedge clk);
        #1 bist_en = 1'b1;
        fork
            send_samples(12, 1);
        join_none
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            if (bist_done !== 1'b0 || bist_fail !== '0) begin
                fail($sformatf("bist_done or bist_fail high %0d cycles into a self-test stopped %s", cycle, where));
                break;
            end
        end
        #1 bist_en = 1'b0;
        repeat (6) @(posedge clk);
        if (bist_done !== 1'b0 || bist_fail !== '0) fail({"bist_done or bist_fail high after a self-test stopped ", where});
        check_reg(CTRL, 1, PRUNE, {"CTRL after a self-test stopped ", where});
        check_status(~MATCH, (status & OVERRUN) | FILL | IDLE, {"STATUS after a self-test stopped ", where});
        check_reg(OVERRUNS, 2, overruns, {"OVERRUNS after samples sent in a self-test stopped ", where});
        check_reg(SAMPLE_INDEX, 4, 0, {"SAMPLE_INDEX after a self-test stopped ", where});

        // every macro again, with matches planted for every lane
        load_case("mbist_restart", 1'b1);
        for (int p = 0; p < pairs; p++) begin
            load_query(p, 0, WINDOW);
            load_env(p, 0, WINDOW);
        end
        check_status(REFUSED, 8'h00, {"memory loads after a self-test stopped ", where});
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        first = received.size();
        start_feed(0, stream_length);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_reg(CANDIDATES, 2, candidates + 2, {"CANDIDATES after a self-test stopped ", where});
        write8(CTRL, PRUNE | CLEAR);
    endtask

    task automatic test_mbist_fault();
        string fault;
        int bit_index;
        start_watchdog(500.0);
        $readmemh("tests/cases/lanes.hex", lane_count);
        lanes = int'(lane_count[0]);
        pairs = lanes / 2;
        bit_index = -1;
        if ($value$plusargs("sram_fault=%s", fault)) begin
            for (int p = 0; p < pairs; p++) begin
                if (fault == $sformatf("query%0d", p)) bit_index = p;
                if (fault == $sformatf("env%0d", p)) bit_index = pairs + p;
            end
            if (fault == "history") bit_index = 2 * pairs;
            if (fault == "queue") bit_index = 2 * pairs + 1;
        end
        if (bit_index < 0) begin
            fail("the fault run needs +sram_fault=NAME of a macro");
            return;
        end
        chip_reset();
        bist_en = 1'b1;
        wait_clk_until(1'b1, 40000, "bist_done", 1);
        expect_equal(bist_fail, 1 << bit_index, {"bist_fail with a stuck bit in ", fault});
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
        if (bist_done !== 1'b0 || bist_fail !== '0) fail("bist_done or bist_fail still high after bist_en fell");
        check_status(MBIST, 8'h00, "STATUS.mbist after bist_en fell");
        reset_release_edges();
        scheduled_faults(bit_index);
    endtask

    // STUCK CELLS IN SEVERAL MACROS
    // The macro models stick bit 3 of word 0x5A in the macros that
    // tests/cases/mbist_fault_faults.hex names for each self-test of the run.
    // The three self-tests above are numbers 0 to 2, and the later ones fault
    // every other macro, so that each bist_fail bit is seen high and low.
    task automatic scheduled_faults(input int bit_index);
        logic [9:0] schedule [0:15];
        int tests = 0;
        foreach (schedule[t]) schedule[t] = '0;
        $readmemh("tests/cases/mbist_fault_faults.hex", schedule);
        for (int t = 3; t < 16; t++) begin
            if (schedule[t] == '0) continue;
            @(posedge clk);
            #1 bist_en = 1'b1;
            wait_clk_until(1'b1, 6000, "bist_done", 1);
            expect_equal(bist_fail, schedule[t] | (10'd1 << bit_index),
                         $sformatf("bist_fail of self-test %0d, stuck bits in 0x%03h and %0d", t, schedule[t], bit_index));
            bist_en = 1'b0;
            repeat (6) @(posedge clk);
            if (bist_done !== 1'b0 || bist_fail !== '0) fail("bist_done or bist_fail high after bist_en fell");
            tests++;
        end
        if (tests < 2) fail("tests/cases/mbist_fault_faults.hex plans fewer than two self-tests");
    endtask

    // The clk domain runs from the third clk edge after rst_n rises, so a
    // self-test requested through the reset ends two cycles later than one
    // requested at the same phase of clk with the chip running.
    task automatic self_test_cycles(output int cycles);
        cycles = 0;
        while (bist_done !== 1'b1 && cycles < 6000) begin
            @(posedge clk);
            cycles++;
        end
    endtask

    task automatic reset_release_edges();
        int running;
        int through_reset;
        @(posedge clk);
        #1 bist_en = 1'b1;
        self_test_cycles(running);
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b0;
        #1 bist_en = 1'b1;
        #100;
        @(posedge clk);
        #1 rst_n = 1'b1;
        self_test_cycles(through_reset);
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
        $display("self-test: %0d clk cycles from bist_en, %0d from rst_n with bist_en high", running, through_reset);
        expect_equal(running, 5144, "clk cycles from bist_en to bist_done");
        expect_equal(through_reset - running, 2, "clk cycles of the self-test through rst_n, less those without it");
    endtask

    // FLAT AND FULL-SCALE WINDOWS

    task automatic test_flat();
        start_watchdog(2500.0);
        load_case("flat");
        chip_reset();
        write_thresholds();
        reg_write(FLOOR, {8'h00, 8'h00, 8'h00, 8'h00});
        write8(CTRL, RUN);
        table_check = 1'b1;
        start_feed(0, stream_length);
        wait_sample(int'(params[1]));
        reg_write(FLOOR, {8'd127, 8'h00, 8'h00, 8'h00});
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_accounting(0, 1'b1);
        check_reg(FLAT_WINDOWS, 2, params[2], "FLAT_WINDOWS against the model");
        floor_behind_pass();
    endtask

    // FLOOR WRITTEN WHILE A WINDOW WAITS FOR ITS PASS
    // Three samples on consecutive if_clk edges after a pause: window A passes
    // at once, B is taken then and waits for A's pass to end, and C is taken
    // when B's pass starts. A FLOOR write that raises the floor above every V
    // lands about 80 cycles after B is taken, past B's flat test and
    // before B's pass, so only C is flat.
    task automatic send_quiet(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge if_clk);
            smp_data = 12'($urandom_range(0, 200) - 100);
            smp_valid = 1'b1;
            @(negedge if_clk);
            smp_valid = 1'b0;
            repeat (SAMPLE_GAP - 1) @(negedge if_clk);
        end
    endtask

    task automatic floor_behind_pass();
        longint flats;
        longint index;
        records_allowed = 1'b0;
        table_check = 1'b0;
        reg_write(FLOOR, {8'h01, 8'h00, 8'h00, 8'h00});
        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'h0);
        write8(CTRL, RUN | PRUNE);
        send_quiet(WINDOW + 4);
        repeat (400) @(posedge clk);
        read_value(FLAT_WINDOWS, 2, flats);
        read_value(SAMPLE_INDEX, 4, index);
        do @(posedge if_clk); while ($realtime - clk_rise < 0.1 || $realtime - clk_rise >= 0.4);
        fork
            reg_write(FLOOR + 16'h0003, {8'h7F});
            begin
                repeat (14) @(posedge if_clk);
                #2 smp_valid = 1'b1;
                for (int i = 0; i < 3; i++) begin
                    smp_data = 12'($urandom_range(0, 200) - 100);
                    @(posedge if_clk);
                    #2;
                end
                smp_valid = 1'b0;
            end
        join
        repeat (600) @(posedge clk);
        reg_write(FLOOR + 16'h0003, {8'h00});
        check_reg(SAMPLE_INDEX, 4, index + 3, "SAMPLE_INDEX after three samples with FLOOR raised");
        check_reg(FLAT_WINDOWS, 2, flats + 1, "FLAT_WINDOWS after FLOOR raised while a window waits for its pass");
        send_quiet(2);
        check_reg(FLAT_WINDOWS, 2, flats + 1, "FLAT_WINDOWS after FLOOR lowered again");
        dc_behind_burst(flats + 1);
    endtask

    // DC WINDOWS BEHIND A BURST
    // The normalizer took A and B above in its first free cycle, and their
    // samples must still reach the history. Of 136 samples of 1000, the last
    // 9 windows hold only that value (V = 0), and every earlier window holds
    // a quiet sample, which gives V of at least 127.
    task automatic dc_behind_burst(input longint flats);
        for (int i = 0; i < WINDOW + 8; i++) begin
            @(negedge if_clk);
            smp_data = 12'd1000;
            smp_valid = 1'b1;
            @(negedge if_clk);
            smp_valid = 1'b0;
            repeat (SAMPLE_GAP - 1) @(negedge if_clk);
        end
        repeat (400) @(posedge clk);
        check_reg(FLAT_WINDOWS, 2, flats + 9, "FLAT_WINDOWS after 136 samples of equal value");
    endtask

    // FULL QUEUE, FULL RESULT FIFO, OVERRUN

    task automatic test_overflow();
        int held;
        longint drops;
        longint index;
        longint overruns;
        longint earlier;
        int burst;
        start_watchdog(3500.0);
        load_case("overflow");
        chip_reset();
        write_thresholds();
        write8(CTRL, RUN);
        table_check = 1'b1;

        // 1.5% above 1 MS/s
        start_feed(0, stream_length, SAMPLE_GAP, 1'b1);
        wait_sample(int'(params[1]));
        while (!(res_valid && rx_bytes == 0)) @(posedge clk);
        @(negedge if_clk);
        if_running = 1'b0;
        held = received.size();
        repeat (2 * 1664 + 400) @(posedge clk);
        if (irq !== 1'b1) fail("irq low with records waiting");
        read_value(REC_DROPS, 2, drops);
        if (received.size() != held) fail("records left with if_clk stopped");
        if_running = 1'b1;
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_accounting(0, 1'b1);
        check_reg(REC_DROPS, 2, drops, "REC_DROPS after the result FIFO drained");
        if (received.size() - held < 8) fail("fewer than 8 records behind the stopped if_clk");

        // overrun: a burst at one sample per if_clk cycle
        records_allowed = 1'b0;
        table_check = 1'b0;
        for (int lane = 0; lane < lanes; lane++) begin
            write_threshold(0, lane, 24'h000000);
        end
        write8(CTRL, RUN | PRUNE);
        read_value(SAMPLE_INDEX, 4, earlier);
        burst = 120;
        start_feed(0, burst, 1);
        wait_feed_done();
        repeat (400) @(posedge clk);
        wait_idle(40.0);
        read_value(SAMPLE_INDEX, 4, index);
        read_value(OVERRUNS, 2, overruns);
        if (overruns == 0) fail("no overrun at one sample per if_clk cycle");
        expect_equal(index - earlier + overruns, burst, "samples taken plus OVERRUNS against samples sent");
        check_status(OVERRUN, OVERRUN, "STATUS.overrun after dropped samples");
        write8(STATUS, OVERRUN);
        check_status(OVERRUN, 8'h00, "STATUS.overrun after its clear");
        check_reg(OVERRUNS, 2, overruns, "OVERRUNS after STATUS.overrun was cleared");

        // With if_clk at a twentieth of its rate the result FIFO drains slower
        // than the lanes fill it, and the reporter must drop and count.
        write8(CTRL, CLEAR);
        write_thresholds();
        write8(CTRL, RUN);
        if_period = 20.0 * IF_PERIOD;
        records_allowed = 1'b1;
        table_check = 1'b1;
        last_end = '1;
        held = received.size();
        start_feed(0, stream_length - 100, 2);
        wait_feed_done();
        wait_idle(200.0);
        wait_quiet();
        if_period = IF_PERIOD;
        read_value(REC_DROPS, 2, drops);
        read_value(CANDIDATES, 2, index);
        if (drops == 0) fail("no REC_DROPS with if_clk at a twentieth of its rate");
        expect_equal(received.size() - held + drops, lanes * index,
                     "records received plus REC_DROPS against NUM_LANES x CANDIDATES");

        // REC_DROPS past 255
        // The rest of the stream at one sample per if_clk cycle, with if_clk at
        // 1/200 of its rate, so that almost every record is dropped and the
        // count needs its upper byte.
        if_period = 200.0 * IF_PERIOD;
        start_feed(stream_length - 100, stream_length, 1);
        wait_feed_done();
        if_period = IF_PERIOD;
        wait_idle(200.0);
        wait_quiet();
        read_value(REC_DROPS, 2, drops);
        read_value(CANDIDATES, 2, index);
        if (drops < 256) fail($sformatf("REC_DROPS %0d after the stream at 1/200 of the if_clk rate", drops));
        expect_equal(received.size() - held + drops, lanes * index,
                     "records received plus REC_DROPS against NUM_LANES x CANDIDATES, REC_DROPS above 255");

        if_period = IF_PERIOD;
        overrun_clear_sweep();
    endtask

    // OVERRUN AND CTRL.clear IN ONE CYCLE
    // One sample is taken, and five more arrive on consecutive if_clk edges
    // while its window is worked on, so that the last one meets a full FIFO.
    // The CTRL.clear frame starts 1/4 clk period later at every attempt. A
    // clear in the cycle of the overrun leaves STATUS.overrun set and OVERRUNS
    // at 0, one before it leaves both at 1, and one after it both at 0.
    // Every attempt starts on an if_clk edge that lies 0.1 to 0.4 ns after a
    // clk edge, so that the attempts differ only in the frame start. The
    // phase of if_clk against clk moves by 0.3 ns a cycle, so one edge in 25
    // qualifies, and none that meets a clk edge, whose order is free. With
    // CTRL.irq_overrun set, irq must follow STATUS.overrun in every attempt and
    // rise once and stay high when the clear meets the overrun.
    localparam int SWEEP_STEPS = 24;

    int sweep_outcome [SWEEP_STEPS];            // STATUS.overrun * 2 + OVERRUNS

    task automatic overrun_burst_at(input real delay_ns);
        #(delay_ns);
        @(posedge if_clk);
        #2 smp_data = 12'h5A5;
        smp_valid = 1'b1;
        @(posedge if_clk);
        #2 smp_valid = 1'b0;
        repeat (10) @(posedge if_clk);
        #2 smp_valid = 1'b1;
        for (int i = 0; i < 5; i++) begin
            smp_data = 12'($urandom);
            @(posedge if_clk);
            #2;
        end
        smp_valid = 1'b0;
    endtask

    task automatic overrun_clear_sweep(input logic [7:0] control = PRUNE);
        longint flag;
        longint count;
        int coincident = 0;
        int early = 0;
        int late = 0;
        int rises;
        int falls;
        logic last;
        bit done;
        records_allowed = 1'b0;
        table_check = 1'b0;
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            write8(CTRL, control | CLEAR);
            send_samples(WINDOW + 2, 4);
            check_status(FILL | OVERRUN, 8'h00, "STATUS before an overrun met by CTRL.clear");
            do @(posedge if_clk); while ($realtime - clk_rise < 0.1 || $realtime - clk_rise >= 0.4);
            rises = 0;
            falls = 0;
            last = irq;
            done = 1'b0;
            fork
                begin
                    fork
                        overrun_burst_at(37 * IF_PERIOD - 10.0);
                        begin
                            #(26.25 + step * clk_period / 4.0);
                            write8(CTRL, control | CLEAR);
                        end
                    join
                    repeat (300) @(posedge clk);
                    done = 1'b1;
                end
                while (!done) begin
                    @(negedge clk);
                    if (irq === 1'b1 && last !== 1'b1) rises++;
                    if (irq !== 1'b1 && last === 1'b1) falls++;
                    last = irq;
                end
            join
            read_value(STATUS, 1, flag);
            read_value(OVERRUNS, 2, count);
            sweep_outcome[step] = int'(((flag & OVERRUN) != 0) * 2 + count);
            case (sweep_outcome[step])
                3: early++;
                2: coincident++;
                0: late++;
                default: fail($sformatf("STATUS 0x%02h and OVERRUNS %0d after an overrun met by CTRL.clear (step %0d)",
                                        flag, count, step));
            endcase
            if (control & IRQ_OVERRUN) begin
                if (irq !== ((flag & OVERRUN) != 0)) begin
                    fail($sformatf("irq %b with STATUS 0x%02h after an overrun met by CTRL.clear (step %0d)",
                                   irq, flag, step));
                end
                if (sweep_outcome[step] == 2 && (rises != 1 || falls != 0)) begin
                    fail($sformatf("irq rose %0d and fell %0d times with an overrun in the cycle of CTRL.clear (step %0d)",
                                   rises, falls, step));
                end
            end
        end
        $display("overrun and CTRL.clear: %0d attempts with the clear before, %0d in the same cycle, %0d after",
                 early, coincident, late);
        $write("overrun and CTRL.clear, STATUS.overrun * 2 + OVERRUNS by step:");
        foreach (sweep_outcome[step]) $write(" %0d", sweep_outcome[step]);
        $display("");
        if (early == 0 || late == 0) fail("the CTRL.clear frames did not bracket the overrun");
        if (coincident == 0) fail("no CTRL.clear met the overrun in its cycle, or the clear won");
        write8(CTRL, control | CLEAR);
    endtask

    // SPI PORT

    int reset_edge;                         // spi_sck edge of a frame that rst_n follows

    task automatic test_spi();
        logic [7:0] shadow [0:31];
        logic [7:0] data[$];
        logic [7:0] rx[$];
        longint value;
        longint low;
        longint overruns;
        longint index;
        start_watchdog(1500.0);
        load_case("spi", 1'b1);
        chip_reset();

        // reset values, auto-increment across registers
        check_outputs_idle("after reset");
        reg_read(CTRL, 8, data);
        expect_equal(data[0], 8'h02, "CTRL at reset");
        expect_equal(data[1], FILL | IDLE, "STATUS at reset");
        expect_equal(data[2], 8'hD7, "ID");
        expect_equal(data[3], lanes, "LANES");
        expect_equal({data[7], data[6], data[5], data[4]}, 1, "FLOOR at reset");
        check_reg(16'h0008, 8, 0, "unlisted 0x0008 to 0x000F");
        check_reg(16'h001A, 2, 0, "unlisted 0x001A to 0x001B");

        // writes to unlisted addresses and read-only bytes are ignored
        reg_write(16'h0008, {8'h55, 8'hAA});
        reg_write(16'h0120, {8'h77});
        reg_write(16'h0103, {8'hFF});
        reg_write(ID, {8'h00, 8'h00});
        check_reg(16'h0008, 2, 0, "unlisted 0x0008 after a write");
        check_reg(16'h0120, 1, 0, "unlisted 0x0120 after a write");
        check_reg(16'h0103, 1, 0, "THRESH[0][0] byte 3");
        check_reg(ID, 2, 16'h00D7 | (lanes << 8), "ID and LANES after a write");
        reg_write(CTRL, {PRUNE | BANK | CLEAR});
        check_reg(CTRL, 1, PRUNE | BANK, "CTRL.clear reads 0");
        reg_write(CTRL, {PRUNE});
        reg_write(FLOOR, {8'h78, 8'h56, 8'h34, 8'h12});
        check_reg(FLOOR, 4, 32'h12345678, "FLOOR");

        // write frames of every length, back to back, over preset bytes
        for (int i = 0; i < 32; i++) shadow[i] = (i % 4 == 3 || i >= 4 * lanes) ? 8'h00 : 8'hEE;
        data = {};
        for (int i = 0; i < 32; i++) data.push_back(shadow[i]);
        reg_write(THRESH + 16'h0040, data);
        for (int length = 1; length <= 9; length++) begin
            logic [7:0] tx[$];
            int start = 3 * (length - 1);
            tx = {8'h02, 8'h01, 8'(8'h40 + start)};
            for (int k = 3; k < length; k++) begin
                logic [7:0] byte_value = 8'(16 * length + k);
                tx.push_back(byte_value);
                if ((start + k - 3) % 4 != 3 && start + k - 3 < 4 * lanes) shadow[start + k - 3] = byte_value;
            end
            while (tx.size() > length) void'(tx.pop_back());
            spi_frame(tx, rx);
        end
        reg_read(THRESH + 16'h0040, 32, data);
        for (int i = 0; i < 32; i++) begin
            expect_equal(data[i], shadow[i], $sformatf("THRESH bank 1 byte %0d after frames of every length", i));
        end

        // read frames of every length, back to back
        for (int length = 1; length <= 9; length++) begin
            logic [7:0] tx[$];
            tx = {8'h03, 8'h00, 8'h02};
            while (tx.size() < length) tx.push_back(8'h00);
            while (tx.size() > length) void'(tx.pop_back());
            spi_frame(tx, rx);
            for (int k = 0; k < rx.size(); k++) begin
                logic [7:0] expected;
                case (k)
                    4: expected = 8'hD7;
                    5: expected = 8'(lanes);
                    6: expected = 8'h78;
                    7: expected = 8'h56;
                    8: expected = 8'h34;
                    default: expected = 8'h00;
                endcase
                expect_equal(rx[k], expected, $sformatf("read frame of %0d bytes, byte %0d", length, k));
            end
        end
        check_reg(ID, 1, 8'hD7, "ID after read frames of every length");

        // other commands and early ends
        spi_frame({8'h01, 8'h01, 8'h00, 8'h12, 8'h34}, rx);
        spi_frame({8'h0B, 8'h01, 8'h00, 8'h12, 8'h34}, rx);
        spi_frame({8'h82, 8'h01, 8'h00, 8'h12, 8'h34}, rx);
        check_reg(THRESH, 4, 0, "THRESH[0][0] after frames with other commands");
        spi_frame({8'h02, 8'h01, 8'h04, 8'h99, 8'h55}, rx, 35);
        check_reg(THRESH + 16'h0004, 4, 32'h00000099, "THRESH[0][1] after a frame cut inside a byte");
        spi_frame({8'h02, 8'h01}, rx, 13);
        check_reg(THRESH + 16'h0004, 4, 32'h00000099, "THRESH[0][1] after a frame cut in the address");

        // rst_n in the command byte of a write frame: the rest of the frame,
        // whose later bytes complete after the reset, is ignored
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            reset_edge = edge_number;
            spi_edges = 0;
            fork
                begin
                    wait (spi_edges == reset_edge);
                    #5 rst_n = 1'b0;
                    #100 rst_n = 1'b1;
                end
            join_none
            spi_frame({8'h02, 8'h01, 8'h00, 8'hAA, 8'hBB, 8'hCC}, rx);
            clear_thresholds();
            check_reg(THRESH, 4, 0, $sformatf("THRESH[0][0] after rst_n at edge %0d of the command byte",
                                              edge_number));
        end

        // rst_n in the address byte of a write frame, then a normal frame
        spi_edges = 0;
        fork
            begin
                wait (spi_edges == 19);
                #5 rst_n = 1'b0;
                #100 rst_n = 1'b1;
            end
        join_none
        spi_frame({8'h02, 8'h01, 8'h00, 8'hAA, 8'hBB, 8'hCC}, rx);
        clear_thresholds();
        check_reg(THRESH, 4, 0, "THRESH[0][0] after rst_n inside a write frame");
        check_reg(FLOOR, 4, 1, "FLOOR after rst_n inside a write frame");
        reg_write(THRESH, {8'h12, 8'h34, 8'h56});
        check_reg(THRESH, 4, 32'h00563412, "THRESH[0][0] written after rst_n");

        // A frame that starts before the port has seen spi_csn high after rst_n
        // is either ignored whole or taken whole. One that starts after the
        // minimum spi_csn high time of 50 ns is taken.
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #2;
        reg_write(THRESH + 16'h0008, {8'h5A, 8'hA5});
        read_value(THRESH + 16'h0008, 4, value);
        if (value != 0 && value != 32'h0000A55A) fail($sformatf("THRESH[0][2] 0x%0h after a frame 2 ns after rst_n", value));
        check_reg(THRESH, 4, 0, "THRESH[0][0] after the second reset");
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #50;
        reg_read(ID, 1, data);
        expect_equal(data[0], 8'hD7, "ID read 50 ns after rst_n");
        write_threshold(0, 2, 24'h0);

        // memories: whole words, part words, all four pairs
        for (int p = 0; p < pairs; p++) begin
            load_query(p, 0, 3);
            load_env(p, 126, 2);
            load_query(p, 200, 1);
        end
        for (int p = 0; p < pairs; p++) begin
            for (int a = 0; a < 3; a++) begin
                check_reg(QUERY + 16'(1024 * p + 4 * a), 4, query_image[256 * p + a],
                          $sformatf("QUERY[%0d][%0d]", p, a));
            end
            check_reg(QUERY + 16'(1024 * p + 4 * 200), 4, query_image[256 * p + 200],
                      $sformatf("QUERY[%0d][200]", p));
            check_reg(ENV + 16'(2048 * p + 8 * 126), 8, env_image[256 * p + 126], $sformatf("ENV[%0d][126]", p));
            check_reg(ENV + 16'(2048 * p + 8 * 127), 8, env_image[256 * p + 127], $sformatf("ENV[%0d][127]", p));
        end
        reg_write(QUERY + 16'(4 * 9), {8'h11, 8'h22, 8'h33, 8'h44});
        reg_write(QUERY + 16'(4 * 10 + 3), {8'h5F});
        check_reg(QUERY + 16'(4 * 10), 4, 32'h5F332211, "QUERY[0][10] written in part");
        check_reg(QUERY + 16'(4 * 9), 4, 32'h44332211, "QUERY[0][9]");
        check_status(REFUSED, 8'h00, "memory accesses while open");

        // memories of pairs that the chip lacks read 0 and never refuse
        reg_write(QUERY + 16'(1024 * pairs), {8'h11, 8'h22, 8'h33, 8'h44});
        check_reg(QUERY + 16'(1024 * pairs), 4, 0, "QUERY of a pair that the chip lacks");
        write8(CTRL, RUN | PRUNE);
        check_reg(ENV + 16'(2048 * pairs), 8, 0, "ENV of a pair that the chip lacks, while running");
        check_status(REFUSED, 8'h00, "accesses to a pair that the chip lacks");
        write8(CTRL, PRUNE);

        // refused accesses while running
        write8(CTRL, RUN | PRUNE);
        reg_write(QUERY + 16'(4 * 9), {8'h00, 8'h00, 8'h00, 8'h00});
        check_status(REFUSED, REFUSED, "memory write with CTRL.run set");
        write8(STATUS, 8'h00);
        check_status(REFUSED, REFUSED, "STATUS.refused after writing 0");
        write8(STATUS, REFUSED);
        check_status(REFUSED, 8'h00, "STATUS.refused after writing 1");
        check_reg(ENV, 8, 0, "memory read with CTRL.run set");
        check_status(REFUSED, REFUSED, "memory read with CTRL.run set");
        write8(CTRL, PRUNE);
        write8(STATUS, REFUSED);
        check_reg(QUERY + 16'(4 * 9), 4, 32'h44332211, "QUERY[0][9] after a refused write");

        // counter snapshot: bytes above the lowest come from the last copy
        records_allowed = 1'b0;
        write8(CTRL, RUN);
        start_feed(0, 150, 1);
        wait_feed_done();
        repeat (200) @(posedge clk);
        read_value(OVERRUNS, 1, low);
        start_feed(150, 600 < stream_length ? 600 : stream_length, 1);
        wait_feed_done();
        repeat (200) @(posedge clk);
        // A read frame also fetches the two addresses after its last byte, so
        // no frame here may end just below OVERRUNS.
        check_unlisted({16'h0030, 16'h0050, 16'h0090, 16'h00FF}, "between the OVERRUNS bytes");
        read_value(OVERRUNS + 16'h0001, 1, value);
        expect_equal(value, 0, "OVERRUNS byte 1 from the snapshot");
        read_value(OVERRUNS, 2, overruns);
        write8(CTRL, PRUNE);
        wait_idle(40.0);
        read_value(SAMPLE_INDEX, 4, index);
        if (overruns < 256) fail($sformatf("only %0d overruns, the snapshot test needs 256", overruns));
        expect_equal(overruns + index, stream_length, "OVERRUNS plus SAMPLE_INDEX against samples sent");
        if (low >= 256) fail($sformatf("first OVERRUNS read gave %0d", low));

        // A write frame to the lowest byte of SAMPLE_INDEX takes no snapshot,
        // and neither does the frame after it: the upper bytes read later come
        // from the snapshot of the last read, even after the count has moved on.
        read_value(SAMPLE_INDEX, 4, low);
        reg_write(SAMPLE_INDEX, {8'h00});
        start_feed(0, 258 - int'(low % 256));
        wait_feed_done();
        repeat (400) @(posedge clk);
        check_unlisted({16'h000C, 16'h003C, 16'h005C, 16'h009C}, "between the SAMPLE_INDEX bytes");
        reg_write(SAMPLE_INDEX, {8'h00});
        read_value(SAMPLE_INDEX + 16'h0001, 1, value);
        expect_equal(value, (low >> 8) & 8'hFF, "SAMPLE_INDEX byte 1 from the snapshot after write frames");
        read_value(SAMPLE_INDEX, 4, index);
        expect_equal(index, low + 258 - low % 256, "SAMPLE_INDEX after the snapshot test");
    endtask

    // IRQ ON OVERRUN

    int irq_write_cycles;                   // clk cycles from the last bit of a write to irq

    task automatic expect_irq(input logic level, input string what);
        repeat (2) @(posedge clk);
        if (irq !== level) fail($sformatf("%s: irq %b, expected %b", what, irq, level));
    endtask

    // A frame that starts 1 ns after a clk edge reaches the register file a
    // fixed number of cycles after its last bit, so the cycle in which irq
    // follows a write can be compared between writes. cycles is -1 when irq
    // keeps its level.
    task automatic timed_write(input logic [15:0] address, input logic [7:0] value, output int cycles);
        logic level;
        @(posedge clk);
        #1;
        level = irq;
        cycles = -1;
        spi_edges = 0;
        fork
            write8(address, value);
            begin
                wait (spi_edges == 32);
                for (int count = 1; count <= 40 && cycles < 0; count++) begin
                    @(negedge clk);
                    if (irq !== level) cycles = count;
                end
            end
        join
    endtask

    // Every write that changes irq must change it as many cycles after its last
    // bit as the first one did.
    task automatic write_expect_irq(input logic [15:0] address, input logic [7:0] value, input logic level,
                                    input string what);
        logic level_before = irq;
        int cycles;
        timed_write(address, value, cycles);
        expect_irq(level, what);
        if (level !== level_before && cycles >= 0) begin
            if (irq_write_cycles < 0) irq_write_cycles = cycles;
            if (cycles != irq_write_cycles) begin
                fail($sformatf("%s: irq changed %0d clk cycles after the last bit, other writes take %0d",
                               what, cycles, irq_write_cycles));
            end
        end
        if (level === level_before && cycles >= 0) fail($sformatf("%s: irq pulsed after the write", what));
    endtask

    // Twenty samples at one per if_clk cycle overfill the sample FIFO whatever
    // CTRL.run and the fill phase. irq is taken on every clk cycle meanwhile.
    task automatic overrun_burst(input logic expected, input string what);
        int highs = 0;
        int falls = 0;
        logic last = irq;
        bit done = 1'b0;
        fork
            begin
                send_samples(20, 1);
                done = 1'b1;
            end
            while (!done) begin
                @(negedge clk);
                if (irq !== 1'b0) highs++;
                if (irq !== 1'b1 && last === 1'b1) falls++;
                last = irq;
            end
        join
        check_status(OVERRUN, OVERRUN, {"STATUS.overrun after a burst, ", what});
        if (expected && (falls != 0 || last !== 1'b1)) begin
            fail($sformatf("irq on an overrun, %s: fell %0d times, ended at %b", what, falls, last));
        end
        if (!expected && highs != 0) begin
            fail($sformatf("irq on an overrun, %s: high for %0d cycles", what, highs));
        end
    endtask

    // A clear written with irq_overrun over a set STATUS.overrun must not let
    // the overrun term through for even one cycle, so irq is taken on every
    // clk cycle around the write. STATUS.match stays 0 throughout and
    // explains no high cycle.
    task automatic watch_ctrl_write(input logic [7:0] value, input logic level_before, input string what);
        int highs = 0;
        int rises = 0;
        int cycles;
        int records = received.size();
        logic last;
        bit done = 1'b0;
        check_status(MATCH | OVERRUN | IDLE, OVERRUN | IDLE, {what, ", before the write"});
        @(negedge clk);
        last = irq;
        if (last !== level_before) begin
            fail($sformatf("%s: irq %b before the write, expected %b", what, last, level_before));
        end
        fork
            begin
                repeat (20) @(posedge clk);
                timed_write(CTRL, value, cycles);
                repeat (40) @(posedge clk);
                done = 1'b1;
            end
            while (!done) begin
                @(negedge clk);
                if (irq !== 1'b0) highs++;
                if (irq !== 1'b0 && last === 1'b0) rises++;
                last = irq;
            end
        join
        if (rises != 0 || last !== 1'b0) begin
            fail($sformatf("%s: irq rose %0d times and was high for %0d cycles around the CTRL write of 0x%02h",
                           what, rises, highs, value));
        end
        if (level_before && cycles != irq_write_cycles) begin
            fail($sformatf("%s: irq fell %0d clk cycles after the last bit, other writes take %0d",
                           what, cycles, irq_write_cycles));
        end
        check_status(MATCH | OVERRUN, 8'h00, {what, ", after the write"});
        if (received.size() != records) fail({what, ": records arrived around the write"});
    endtask

    task automatic test_irq_overrun();
        int earlier;
        int lows = 0;
        bit watching = 1'b1;
        start_watchdog(2500.0);
        $readmemh("tests/cases/lanes.hex", lane_count);
        lanes = int'(lane_count[0]);
        pairs = lanes / 2;
        irq_write_cycles = -1;
        chip_reset();

        // reset value, the firmware's feature test, read-back
        check_outputs_idle("after reset");
        check_reg(CTRL, 1, PRUNE, "CTRL at reset");
        write8(CTRL, PRUNE | IRQ_OVERRUN);
        check_reg(CTRL, 1, PRUNE | IRQ_OVERRUN, "CTRL.irq_overrun written 1 and read back");
        write8(CTRL, IRQ_OVERRUN);
        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL written 0x08");
        write8(CTRL, BANK | PRUNE);
        check_reg(CTRL, 1, BANK | PRUNE, "CTRL written 0x06");
        write8(CTRL, IRQ_OVERRUN | BANK);
        check_reg(CTRL, 1, IRQ_OVERRUN | BANK, "CTRL written 0x0C");
        write8(CTRL, CLEAR | IRQ_OVERRUN | PRUNE);
        check_reg(CTRL, 1, IRQ_OVERRUN | PRUNE, "CTRL after a clear written as 0x8A");
        write8(CTRL, CLEAR | PRUNE);
        check_reg(CTRL, 1, PRUNE, "CTRL after a clear written as 0x82");
        check_outputs_idle("after CTRL writes");

        // overrun with the bit at 0, as in release 1.1
        overrun_burst(1'b0, "CTRL.irq_overrun at 0");

        // the bit written over a pending overrun
        write_expect_irq(CTRL, PRUNE | IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun set over a pending overrun");
        write_expect_irq(STATUS, 8'h00, 1'b1, "0 written to STATUS.overrun");
        write_expect_irq(STATUS, MATCH | REFUSED, 1'b1, "1 written to STATUS.match and STATUS.refused");
        write_expect_irq(CTRL, PRUNE, 1'b0, "CTRL.irq_overrun written 0");
        check_status(OVERRUN, OVERRUN, "STATUS.overrun after CTRL.irq_overrun was written 0");
        write_expect_irq(CTRL, PRUNE | IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun written 1 again");
        write_expect_irq(STATUS, OVERRUN, 1'b0, "1 written to STATUS.overrun");
        check_status(OVERRUN, 8'h00, "STATUS.overrun after its clear");
        overrun_burst(1'b1, "CTRL.irq_overrun at 1");

        // clears written over a set STATUS.overrun
        watch_ctrl_write(CLEAR | IRQ_OVERRUN | PRUNE, 1'b1, "clear written as 0x8A with irq high");
        check_reg(CTRL, 1, IRQ_OVERRUN | PRUNE, "CTRL after a clear written as 0x8A with irq high");
        overrun_burst(1'b1, "after a clear written as 0x8A");
        watch_ctrl_write(CLEAR | PRUNE, 1'b1, "clear written as 0x82 with irq high");
        overrun_burst(1'b0, "after a clear written as 0x82");
        watch_ctrl_write(CLEAR | IRQ_OVERRUN, 1'b0, "clear written as 0x88 with the bit at 0");
        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL after a clear written as 0x88");
        overrun_burst(1'b1, "after a clear written as 0x88");
        write_expect_irq(CTRL, PRUNE, 1'b0, "CTRL.irq_overrun written 0 after a clear");
        watch_ctrl_write(CLEAR | IRQ_OVERRUN | PRUNE, 1'b0, "clear written as 0x8A with the bit at 0");
        overrun_burst(1'b1, "after a clear written as 0x8A with the bit at 0");

        // a match holds irq after the overrun term ends
        // With pruning off and thresholds at maximum the one window screened
        // survives, and its sweep gives a record on every lane.
        write8(CTRL, CLEAR | IRQ_OVERRUN);
        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'hFFFFFF);
        send_samples(WINDOW - 1, 4);
        check_status(OVERRUN | FILL, FILL, "127 samples at 4 if_clk cycles each");
        write8(CTRL, RUN | IRQ_OVERRUN);
        send_samples(1, 4);
        write8(CTRL, IRQ_OVERRUN);
        earlier = received.size();
        wait_clk_until(1'b1, 4000, "irq on a match", 0);
        wait_idle(40.0);
        wait_quiet();
        expect_equal(received.size() - earlier, lanes, "records of the one window");
        check_status(MATCH | OVERRUN, MATCH, "STATUS after the records");
        overrun_burst(1'b1, "with STATUS.match set");
        write_expect_irq(STATUS, OVERRUN, 1'b1, "STATUS.overrun cleared with STATUS.match set");
        overrun_burst(1'b1, "with STATUS.match set, again");
        write_expect_irq(CTRL, 8'h00, 1'b1, "CTRL.irq_overrun written 0 with STATUS.match set");
        write_expect_irq(STATUS, MATCH, 1'b0, "STATUS.match cleared with STATUS.overrun set and the bit at 0");
        write_expect_irq(CTRL, IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun written 1 with STATUS.overrun set");
        write_expect_irq(STATUS, OVERRUN, 1'b0, "STATUS.overrun cleared");
        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'h0);

        // an overrun in the cycle of a clear written as 0x8A
        overrun_clear_sweep(PRUNE | IRQ_OVERRUN);

        // the self-test keeps the bit, STATUS.overrun and the overrun term, and
        // a CTRL write with run refused still writes the bit
        overrun_burst(1'b1, "before the self-test");
        write8(CTRL, RUN | PRUNE | IRQ_OVERRUN);
        fork
            while (watching) begin
                @(negedge clk);
                if (irq !== 1'b1) lows++;
            end
        join_none
        bist_en = 1'b1;
        repeat (20) @(posedge clk);
        check_reg(CTRL, 1, PRUNE | IRQ_OVERRUN, "CTRL when the self-test starts");
        write8(STATUS, REFUSED);
        write8(CTRL, RUN | IRQ_OVERRUN);
        check_status(REFUSED, REFUSED, "CTRL.run written during the self-test");
        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL written 0x09 during the self-test");
        write8(STATUS, REFUSED);
        wait_clk_until(1'b1, 40000, "bist_done", 1);
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
        watching = 1'b0;
        if (lows != 0) fail($sformatf("irq low for %0d cycles in a self-test over a set STATUS.overrun", lows));
        check_status(OVERRUN, OVERRUN, "STATUS.overrun after the self-test");
        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL after the self-test");
        write8(STATUS, OVERRUN);
        expect_irq(1'b0, "after the self-test");
        overrun_burst(1'b1, "after the self-test");

        // rst_n clears the bit and irq at once
        @(posedge clk);
        #1 rst_n = 1'b0;
        #1 if (irq !== 1'b0) fail("irq high 1 ns into rst_n");
        chip_reset();
        check_reg(CTRL, 1, PRUNE, "CTRL after rst_n with CTRL.irq_overrun set");
        overrun_burst(1'b0, "after rst_n");
    endtask

    // RST_N IN A READ FRAME
    // FLOOR is all ones, and rst_n falls after the first data bit of a read of
    // it. spi_csn stays low through the 300 ns of the reset and two bytes
    // after it. spi_miso must be low from the fall of rst_n to the end of the
    // frame, after every edge of spi_sck, and a read in the next frame gives
    // the reset value.
    task automatic test_spi_reset();
        logic [7:0] rx[$];
        int checks = 0;
        int highs = 0;
        start_watchdog(200.0);
        chip_reset();
        reg_write(FLOOR, {8'hFF, 8'hFF, 8'hFF, 8'hFF});
        check_reg(FLOOR, 4, 32'hFFFFFFFF, "FLOOR written with all ones");
        spi_edges = 0;
        fork
            begin
                wait (spi_edges == 34);
                #5;
                fork
                    pulse_reset(300.0);
                join_none
                #1;
                while (spi_csn === 1'b0) begin
                    checks++;
                    if (spi_miso !== 1'b0) highs++;
                    @(spi_sck or spi_csn);
                    #1;
                end
            end
        join_none
        spi_frame({8'h03, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00}, rx);
        if (checks < 40) fail($sformatf("only %0d spi_miso checks after rst_n in a read frame", checks));
        if (highs != 0) begin
            fail($sformatf("spi_miso high at %0d of %0d checks from the fall of rst_n to the end of a read frame",
                           highs, checks));
        end
        check_reg(FLOOR, 4, 1, "FLOOR read after rst_n in a read frame");
        check_reg(ID, 1, 8'hD7, "ID read after rst_n in a read frame");
    endtask

    // A self-test leaves every macro at zero, so that a case loads only the
    // words of its own lanes.
    task automatic clear_memories();
        @(posedge clk);
        #1 bist_en = 1'b1;
        wait_clk_until(1'b1, 6000, "bist_done", 1);
        expect_equal(bist_fail, 0, "bist_fail of the self-test that clears the memories");
        bist_en = 1'b0;
        repeat (6) @(posedge clk);
    endtask

    // The samples of the fill phase make no window, so they come faster.
    task automatic fill_then_feed(input int last, input int percent = 0);
        start_feed(0, WINDOW - 1, 4);
        wait_feed_done();
        start_feed(WINDOW - 1, last, SAMPLE_GAP, 1'b0, percent);
        wait_feed_done();
    endtask

    // CTRL.run CLEARED AS THE NEXT PASS STARTS
    // Window 127 survives with pruning off and is held, and sample 128 is
    // taken on an if_clk edge 0.1 to 0.4 ns after a clk edge. CTRL.run falls d
    // clk cycles after that edge, by the last bit of a CTRL write or by a
    // rising bist_en. The next window then either gets no pass, or is
    // screened, compared with the held window and dropped, so every trial
    // makes exactly one candidate. Each trial starts with CTRL.clear.
    localparam int WRITE_FIRST = 57;
    localparam int WRITE_LAST = 81;
    localparam int BIST_FIRST = 71;
    localparam int BIST_LAST = 80;
    localparam int SAMPLE_EDGE = 50;        // if_clk edges from the phase found to the sample

    task automatic drain_trial(input int cycles, input bit self_test, output int outcome);
        string source = "a CTRL write";
        longint candidates;
        longint drops;
        int first;
        if (self_test) source = "bist_en";
        write8(CTRL, CLEAR);
        start_feed(0, WINDOW - 1, 4);
        wait_feed_done();
        repeat (300) @(posedge clk);
        write8(CTRL, RUN);
        first = received.size();
        last_end = '1;
        last_lane = -1;
        start_feed(WINDOW - 1, WINDOW);
        wait_feed_done();
        repeat (400) @(posedge clk);
        do @(posedge if_clk); while ($realtime - clk_rise < 0.1 || $realtime - clk_rise >= 0.4);
        fork
            begin
                repeat (SAMPLE_EDGE - 1) @(posedge if_clk);
                #2 smp_data = stream[WINDOW];
                smp_valid = 1'b1;
                @(posedge if_clk);
                #2 smp_valid = 1'b0;
            end
            if (self_test) begin
                #(SAMPLE_EDGE * IF_PERIOD + cycles * clk_period);
                bist_en = 1'b1;
            end else begin
                // the last rising spi_sck edge of a frame comes 31.5 periods after its start
                #(SAMPLE_EDGE * IF_PERIOD + cycles * clk_period - 31.5 * SCK_PERIOD);
                write8(CTRL, 8'h00);
            end
        join
        if (self_test) begin
            wait_clk_until(1'b1, 14000, "bist_done", 1);
            expect_equal(bist_fail, 0, "bist_fail of a self-test as the next pass starts");
            bist_en = 1'b0;
            repeat (6) @(posedge clk);
        end
        wait_idle(40.0);
        wait_quiet();
        check_directed(first);
        read_value(CANDIDATES, 2, candidates);
        read_value(CAND_DROPS, 2, drops);
        if (candidates != 1 || drops > 1) begin
            fail($sformatf("CANDIDATES %0d and CAND_DROPS %0d with CTRL.run cleared %0d clk cycles after a sample by %s, expected 1 and 0 or 1",
                           candidates, drops, cycles, source));
        end
        outcome = int'(candidates * 2 + drops);
    endtask

    // Outcomes are CANDIDATES * 2 + CAND_DROPS: 2 where the next window got no
    // pass, 3 where it was screened and dropped. A window screened at d is
    // screened at every later d too.
    task automatic drain_sweep(input int first_cycle, input int last_cycle, input bit self_test,
                               input bit bracket);
        int outcomes[$];
        int dropped = 0;
        int skipped = 0;
        string what = "CTRL.run written 0";
        if (self_test) what = "bist_en";
        for (int cycles = first_cycle; cycles <= last_cycle; cycles++) begin
            int outcome;
            drain_trial(cycles, self_test, outcome);
            outcomes.push_back(outcome);
            if (outcome == 2 && dropped > 0) begin
                fail($sformatf("%s %0d clk cycles after a sample: no pass for the next window, but one at fewer cycles",
                               what, cycles));
            end
            if (outcome == 2) skipped++;
            if (outcome == 3) dropped++;
        end
        $display("%s as the next pass starts: %0d trials with the next window screened and dropped, %0d with no pass for it",
                 what, dropped, skipped);
        $write("%s as the next pass starts, CANDIDATES * 2 + CAND_DROPS from %0d clk cycles:", what, first_cycle);
        foreach (outcomes[i]) $write(" %0d", outcomes[i]);
        $display("");
        if (bracket && (dropped == 0 || skipped == 0)) begin
            fail($sformatf("the trials of %s did not bracket the start of the next pass", what));
        end
    endtask

    task automatic test_drain_edge();
        start_watchdog(6000.0);
        chip_reset();
        records_allowed = 1'b1;
        table_check = 1'b1;
        mask_check = 1'b1;
        clear_memories();

        // after self-tests, with every macro at zero
        load_case("drain_edge_bist");
        write_thresholds();
        drain_sweep(BIST_FIRST, BIST_LAST, 1'b1, 1'b0);

        // with window 127 an exact copy of query 0
        load_case("drain_edge", 1'b1);
        load_query(0, 0, WINDOW);
        load_env(0, 0, WINDOW);
        write_thresholds();
        drain_sweep(WRITE_FIRST, WRITE_LAST, 1'b0, 1'b1);
    endtask

    // BANK SWITCH INSIDE A RUN
    // Window held survives on bank 0 and is held while the DTW lanes are
    // idle. Bank 1 is selected in a pause of the feed, and the next window
    // survives there for the same lane with a smaller key. Bounds of two
    // banks are never compared, so the held window is swept and the next one
    // is queued behind it, each reporting in its own bank.
    task automatic test_bank_run();
        int held;
        int first;
        start_watchdog(3000.0);
        chip_reset();
        records_allowed = 1'b1;
        table_check = 1'b1;
        mask_check = 1'b1;
        clear_memories();
        load_case("bank_run", 1'b1);
        held = int'(params[1]);
        load_query(0, 0, 2 * WINDOW);
        load_env(0, 0, WINDOW);
        load_env(0, WINDOW, WINDOW);
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        first = received.size();
        fill_then_feed(held + 1);
        pause_feed();
        write8(CTRL, RUN | PRUNE | BANK);
        start_feed(held + 1, stream_length);
        wait_feed_done();
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[2], "CAND_DROPS against the model, bank switched inside a run");
        check_reg(CANDIDATES, 2, params[3], "CANDIDATES against the model, bank switched inside a run");
    endtask

    // EXACT COPY AMONG WINDOWS OF EQUAL BOUND
    // Three streams of a smooth shape whose exact copy ends at sample 282,
    // with a few shifted windows of the same bound 0 before it, after it or
    // on both sides. Every threshold is 0, so only the exact copy may report,
    // at its own end sample with D = 0.
    task automatic test_exact_copy();
        string streams[3] = '{"exact_copy_before", "exact_copy_after", "exact_copy_both"};
        start_watchdog(4000.0);
        chip_reset();
        records_allowed = 1'b1;
        table_check = 1'b1;
        mask_check = 1'b1;
        clear_memories();
        foreach (streams[i]) begin
            int first;
            load_case(streams[i], 1'b1);
            write8(CTRL, PRUNE | CLEAR);
            load_query(0, 0, WINDOW);
            load_env(0, 0, WINDOW);
            write_thresholds();
            write8(CTRL, RUN | PRUNE);
            last_end = '1;
            last_lane = -1;
            first = received.size();
            fill_then_feed(stream_length);
            wait_idle(60.0);
            wait_quiet();
            check_directed(first);
            check_accounting(first, 1'b0);
            check_reg(CAND_DROPS, 2, params[2], {"CAND_DROPS against the model, case ", case_name});
            check_reg(CANDIDATES, 2, params[3], {"CANDIDATES against the model, case ", case_name});
        end
    endtask

    // STORED DISTANCE OF THE HELD WINDOW
    // Three windows of bound 0 in a row on lane 0. The first is held and
    // beats the second on the distances of the second's pass, which it then
    // keeps. The third beats that kept distance and is swept alone. The three
    // come twice, held in slot 0 and then in slot 1, because a window of lane
    // 1 is swept from slot 0 through the second held window's pick.
    // In held_kept, on the same queries, five windows of bound 0 follow a
    // window for which lane 0 is not alive. The first is held with no
    // distance until the second's pass stores one, and it must keep that
    // distance through three verdicts that are not fresh. The fifth beats
    // the distance of the third, which the fourth pass reads back, but not
    // the stored one. Only lane 0's threshold is written for it.
    task automatic test_held_distance();
        int first;
        start_watchdog(2000.0);
        chip_reset();
        records_allowed = 1'b1;
        table_check = 1'b1;
        mask_check = 1'b1;
        clear_memories();
        load_case("held_distance", 1'b1);
        load_query(0, 0, WINDOW);
        load_env(0, 0, WINDOW);
        write_thresholds();
        write8(CTRL, RUN | PRUNE);
        first = received.size();
        fill_then_feed(stream_length);
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[2], "CAND_DROPS against the model, held window's kept distance");
        check_reg(CANDIDATES, 2, params[3], "CANDIDATES against the model, held window's kept distance");

        load_case("held_kept");
        write8(CTRL, PRUNE | CLEAR);
        write_threshold(0, 0, case_thresh[0]);
        write8(CTRL, RUN | PRUNE);
        last_end = '1;
        last_lane = -1;
        first = received.size();
        fill_then_feed(stream_length);
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[2], "CAND_DROPS against the model, held window kept through four more");
        check_reg(CANDIDATES, 2, params[3], "CANDIDATES against the model, held window kept through four more");
    endtask

    // EQUAL KEYS ON A PASS MASK OF SEVERAL LANES
    // Each stream is a smooth shape whose exact copy ends at sample 282, with
    // its windows of bound 0 on one side of it or on both. Pairs first_pair to
    // last_pair of the stream's bank are loaded, and only the exact copy may
    // report, with D = 0.
    task automatic tie_stream(input string name, input int first_pair, input int last_pair, input int percent = 0);
        int first;
        int bank;
        load_case(name, 1'b1);
        bank = int'(params[4]);
        write8(CTRL, PRUNE | CLEAR);
        for (int pair = first_pair; pair <= last_pair; pair++) begin
            load_query(pair, WINDOW * bank, WINDOW);
            load_env(pair, WINDOW * bank, WINDOW);
        end
        write_thresholds();
        write8(CTRL, RUN | PRUNE | (bank == 1 ? BANK : 8'h00));
        last_end = '1;
        last_lane = -1;
        first = received.size();
        fill_then_feed(stream_length, percent);
        wait_idle(60.0);
        wait_quiet();
        check_directed(first);
        check_accounting(first, 1'b0);
        check_reg(CAND_DROPS, 2, params[2], {"CAND_DROPS against the model, case ", case_name});
        check_reg(CANDIDATES, 2, params[3], {"CANDIDATES against the model, case ", case_name});
    endtask

    task automatic tie_start(input real limit_us);
        start_watchdog(limit_us);
        chip_reset();
        records_allowed = 1'b1;
        table_check = 1'b1;
        mask_check = 1'b1;
        clear_memories();
    endtask

    // Lanes 3 and 4 survive in the same windows. Lane 4 holds the exact copy
    // and gives the key, and lane 3 holds a noisy copy shifted by a few
    // samples, whose own diagonal distance is smallest at another window.
    // In shared_mask_exact lane 4 alone holds a slowly varying shape whose
    // runs start with three exact windows, held in slot 0 and then in slot 1.
    // The third must lose to the distance stored for the held window. It
    // loads pair 2 alone and runs first, while pair 1 is still zero.
    // In shared_mask_lanes each pair holds an exact and a noisy copy of one
    // of three shapes, with the exact copy on lanes 0, 3 and 5. It runs
    // after the streams that are modelled with pair 0 at zero.
    // The near streams of bank 1 end at sample 282 with a near copy (D > 0,
    // no exact lane) of the query on lane 2, 1 or 0, the lane that their
    // name gives. In shared_near the other lane of the pass mask {1, 2}
    // holds a noisy shifted copy, and in shared_alive the other of lanes 0
    // and 2 is alive at the end of every pass of the run but in no mask.
    // They start again from cleared memories, so that pair 2 is zero and
    // each loads pairs 0 and 1 alone.
    // The sum streams go first there. Each ends at sample 282 with a noisy
    // copy on the lane that its name gives (3 in bank 1, 5 in bank 0), whose
    // diagonal sum and those of the windows of equal key held before it are
    // all 127 or more, so only sums that do not saturate pick the copy.
    // Each loads its own pair, and pair 2 of bank 1 stays zero.
    task automatic test_shared_mask();
        string streams[3] = '{"shared_mask", "shared_mask_after", "shared_mask_bank"};
        string sums[2] = '{"shared_sum3", "shared_sum5"};
        string near[4] = '{"shared_near2", "shared_near1", "shared_alive2", "shared_alive0"};
        tie_start(12000.0);
        tie_stream("shared_mask_exact", 2, 2);
        foreach (streams[i]) tie_stream(streams[i], 1, 2);
        tie_stream("shared_mask_lanes", 0, 2);
        tie_start(12000.0);
        foreach (sums[i]) begin
            load_case(sums[i]);
            tie_stream(sums[i], int'(params[7]) / 2, int'(params[7]) / 2);
        end
        foreach (near[i]) tie_stream(near[i], 0, 1);
    endtask

`ifdef WIDE_CORE
    // The exact copy on lane 8 or 9 of a core of ten lanes, alone in its pass
    // mask. In the wide_distance streams the copy is noisy, no window of the
    // run is exact, and the diagonal distance of lane 8 or 9 picks a window
    // after the run's first. wide_fast8 does the same on a random walk fed 2%
    // fast, the rate its ninth parameter gives (0 in the others).
    // In wide_sum8 (bank 0) and wide_sum9 (bank 1) the copy is noisy enough
    // that its diagonal sum and those of the windows of equal key held
    // before it are all 127 or more.
    // The near streams are those of the chip on lanes 7 and 8 in bank 0 and
    // on lanes 6 and 9 in bank 1, the copy on the lane that their name gives
    // and the other lane in the tenth parameter. They run last, because they
    // load pair 3, which the others leave at zero.
    task automatic test_wide_tie();
        string streams[8] = '{"wide_lane8", "wide_lane9", "wide_before", "wide_distance8", "wide_distance9",
                              "wide_fast8", "wide_sum8", "wide_sum9"};
        string near[4] = '{"wide_near8", "wide_near7", "wide_alive9", "wide_alive6"};
        tie_start(18000.0);
        foreach (streams[i]) begin
            load_case(streams[i]);
            tie_stream(streams[i], int'(params[7]) / 2, int'(params[7]) / 2, int'(params[8]));
        end
        foreach (near[i]) begin
            int low;
            int high;
            load_case(near[i]);
            low = int'(params[7] < params[9] ? params[7] : params[9]) / 2;
            high = int'(params[7] < params[9] ? params[9] : params[7]) / 2;
            tie_stream(near[i], low, high);
        end
    endtask
`endif
