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
        check_status(8'hF7, IDLE, when);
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
                                input int swept_param);
        int first;
        start_watchdog(1500.0);
        load_case(name);
        chip_reset();
        write_thresholds();
        write8(CTRL, control);
        table_check = 1'b1;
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

    // SCREENING BOUND AT ITS THRESHOLD
    // Two copies of one window meet an envelope that lies above z on a few
    // positions. The first copy's bound equals the lane's threshold and the
    // window survives; the threshold is then lowered by one, and the second
    // copy fails.
    task automatic test_screen();
        int first;
        start_watchdog(1500.0);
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
        start_watchdog(3000.0);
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
    endtask

    task automatic test_mbist_fault();
        string fault;
        int bit_index;
        start_watchdog(300.0);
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
    endtask

    // FULL QUEUE, FULL RESULT FIFO, OVERRUN

    task automatic test_overflow();
        int held;
        longint drops;
        longint index;
        longint overruns;
        longint earlier;
        int burst;
        start_watchdog(2500.0);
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
        expect_equal(data[1] & 8'hF7, 8'h01, "STATUS at reset");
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
