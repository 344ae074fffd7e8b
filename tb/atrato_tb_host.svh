    // REGISTER MAP
    localparam logic [15:0] CTRL         = 16'h0000;
    localparam logic [15:0] STATUS       = 16'h0001;
    localparam logic [15:0] ID           = 16'h0002;
    localparam logic [15:0] LANES        = 16'h0003;
    localparam logic [15:0] FLOOR        = 16'h0004;
    localparam logic [15:0] OVERRUNS     = 16'h0010;
    localparam logic [15:0] CAND_DROPS   = 16'h0012;
    localparam logic [15:0] REC_DROPS    = 16'h0014;
    localparam logic [15:0] CANDIDATES   = 16'h0016;
    localparam logic [15:0] FLAT_WINDOWS = 16'h0018;
    localparam logic [15:0] SAMPLE_INDEX = 16'h001C;
    localparam logic [15:0] THRESH       = 16'h0100;
    localparam logic [15:0] QUERY        = 16'h4000;
    localparam logic [15:0] ENV          = 16'h8000;

    localparam logic [7:0] RUN     = 8'h01;
    localparam logic [7:0] PRUNE   = 8'h02;
    localparam logic [7:0] BANK    = 8'h04;
    localparam logic [7:0] IRQ_OVERRUN = 8'h08;
    localparam logic [7:0] CLEAR   = 8'h80;
    localparam logic [7:0] IDLE    = 8'h01;
    localparam logic [7:0] MATCH   = 8'h02;
    localparam logic [7:0] REFUSED = 8'h04;
    localparam logic [7:0] FILL    = 8'h08;
    localparam logic [7:0] MBIST   = 8'h10;
    localparam logic [7:0] OVERRUN = 8'h20;

    localparam int WINDOW = 128;
    localparam int SLOTS = 10;              // lane slots per bank in a window row
    localparam int SAMPLE_GAP = 33;         // if_clk cycles per sample at 1 MS/s
    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_WINDOWS = 4096;

    // RESULTS
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30) begin
            $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d)", what, $realtime, clk_count);
        end
    endtask

    task automatic expect_equal(input longint actual, input longint expected, input string what);
        if (actual != expected) begin
            fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, actual, expected));
        end
    endtask

    task automatic end_test();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    endtask

    // A later watchdog replaces the one before it, so that the second test of
    // a run gets its own limit.
    int watchdog_number = 0;

    task automatic start_watchdog(input real limit_us);
        int number = ++watchdog_number;
        fork
            begin
                #(limit_us * 1000.0);
                if (number == watchdog_number) begin
                    fail($sformatf("watchdog: test still running after %0.0f us", limit_us));
                    end_test();
                end
            end
        join_none
    endtask

    // CASE DATA from tests/cases
    logic [11:0]  stream [0:MAX_SAMPLES-1];
    logic [24*2*SLOTS+39:0] windows [0:MAX_WINDOWS-1];
    logic [63:0]  directed [0:255];
    logic [31:0]  params [0:15];
    logic [23:0]  case_thresh [0:2*SLOTS-1];
    logic [31:0]  query_image [0:1279];
    logic [63:0]  env_image [0:1279];
    logic [7:0]   lane_count [0:0];
    int           lanes;                    // NUM_LANES of the model
    int           pairs;
    int           stream_length;
    int           window_count;
    int           directed_count;
    string        case_name;

    task automatic load_case(input string name, input bit memories = 1'b0);
        string stem = {"tests/cases/", name};
        case_name = name;
        foreach (directed[i]) directed[i] = '1;
        $readmemh({stem, "_samples.hex"}, stream);
        $readmemh({stem, "_windows.hex"}, windows);
        $readmemh({stem, "_records.hex"}, directed);
        $readmemh({stem, "_params.hex"}, params);
        $readmemh({stem, "_thresh.hex"}, case_thresh);
`ifdef WIDE_CORE
        $readmemh("tests/cases/wide_lanes.hex", lane_count);
`else
        $readmemh("tests/cases/lanes.hex", lane_count);
`endif
        lanes = int'(lane_count[0]);
        pairs = lanes / 2;
        if (memories) begin
            for (int p = 0; p < pairs; p++) begin
                $readmemh($sformatf("%s_query%0d.hex", stem, p), query_image, 256 * p, 256 * p + 255);
                $readmemh($sformatf("%s_env%0d.hex", stem, p), env_image, 256 * p, 256 * p + 255);
            end
        end
        stream_length = int'(params[0]);
        window_count = stream_length - (WINDOW - 1);
        directed_count = 0;
        while (directed[directed_count] != '1) begin
            directed_count++;
        end
        if (stream_length < WINDOW || stream_length > MAX_SAMPLES) begin
            fail($sformatf("case %s did not load (%0d samples)", name, stream_length));
        end
    endtask

    // SPI HOST, mode 0, most significant bit first
    // One process runs every frame, so that the simulator builds the frame
    // code once instead of at every register access.
    int         spi_edges;                  // rising edges of the running frame
    logic [7:0] spi_tx [0:2047];
    logic [7:0] spi_rx [0:2047];
    int         spi_bits;
    int         spi_check_from;             // first byte that may carry read data
    bit         spi_request = 1'b0;

    initial begin
        forever begin
            logic [7:0] shift_in;
            wait (spi_request);
            shift_in = '0;
            spi_edges = 0;
            spi_csn = 1'b0;
            for (int k = 0; k < spi_bits; k++) begin
                spi_mosi = spi_tx[k / 8][7 - k % 8];
                #(SCK_PERIOD / 2.0);
                shift_in = {shift_in[6:0], spi_miso};
                spi_sck = 1'b1;
                spi_edges++;
                if (k % 8 == 7) begin
                    spi_rx[k / 8] = shift_in;
                    if (k / 8 < spi_check_from && shift_in != 8'h00) begin
                        fail($sformatf("spi_miso not low outside read data (byte %0d = 0x%02h)", k / 8, shift_in));
                    end
                end
                #(SCK_PERIOD / 2.0);
                spi_sck = 1'b0;
            end
            spi_csn = 1'b1;
            spi_mosi = 1'b0;
            #(SCK_PERIOD);
            spi_request = 1'b0;
        end
    end

    task automatic spi_frame(input logic [7:0] tx[$], output logic [7:0] rx[$], input int bits = -1);
        foreach (tx[i]) spi_tx[i] = tx[i];
        spi_bits = (bits < 0) ? 8 * tx.size() : bits;
        spi_check_from = (tx[0] == 8'h03) ? 4 : 4096;
        spi_request = 1'b1;
        wait (!spi_request);
        rx = {};
        for (int i = 0; i < spi_bits / 8; i++) rx.push_back(spi_rx[i]);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [7:0] data[$]);
        spi_tx[0] = 8'h02;
        spi_tx[1] = address[15:8];
        spi_tx[2] = address[7:0];
        foreach (data[i]) spi_tx[3 + i] = data[i];
        spi_bits = 8 * (3 + data.size());
        spi_check_from = 4096;
        spi_request = 1'b1;
        wait (!spi_request);
    endtask

    task automatic reg_read(input logic [15:0] address, input int count, output logic [7:0] data[$]);
        spi_tx[0] = 8'h03;
        spi_tx[1] = address[15:8];
        spi_tx[2] = address[7:0];
        for (int i = 3; i < 4 + count; i++) spi_tx[i] = 8'h00;
        spi_bits = 8 * (4 + count);
        spi_check_from = 4;
        spi_request = 1'b1;
        wait (!spi_request);
        data = {};
        for (int i = 0; i < count; i++) data.push_back(spi_rx[4 + i]);
    endtask

    task automatic write8(input logic [15:0] address, input logic [7:0] value);
        reg_write(address, {value});
    endtask

    task automatic read_value(input logic [15:0] address, input int count, output longint value);
        logic [7:0] data[$];
        reg_read(address, count, data);
        value = 0;
        for (int i = count - 1; i >= 0; i--) begin
            value = (value << 8) | data[i];
        end
    endtask

    task automatic check_reg(input logic [15:0] address, input int count, input longint expected,
                             input string what);
        longint value;
        read_value(address, count, value);
        expect_equal(value, expected, what);
    endtask

    task automatic check_status(input logic [7:0] mask, input logic [7:0] expected, input string what);
        longint value;
        read_value(STATUS, 1, value);
        if ((value & mask) != expected) begin
            fail($sformatf("%s: STATUS 0x%02h, bits 0x%02h expected 0x%02h", what, value, mask, expected));
        end
    endtask

    // THRESHOLDS
    logic [23:0] thresh [0:2*SLOTS-1];             // what the chip holds

    task automatic write_threshold(input int bank, input int lane, input logic [23:0] value);
        reg_write(THRESH + 16'(64 * bank + 4 * lane), {value[7:0], value[15:8], value[23:16]});
        thresh[SLOTS * bank + lane] = value;
    endtask

    task automatic write_thresholds();
        logic [7:0] data[$];
        for (int bank = 0; bank < 2; bank++) begin
            data = {};
            for (int lane = 0; lane < lanes; lane++) begin
                logic [23:0] value = case_thresh[SLOTS * bank + lane];
                data = {data, value[7:0], value[15:8], value[23:16], 8'h00};
                thresh[SLOTS * bank + lane] = value;
            end
            reg_write(THRESH + 16'(64 * bank), data);
        end
    endtask

    task automatic clear_thresholds();
        foreach (thresh[i]) thresh[i] = '0;
    endtask

    // MEMORY LOADS
    task automatic load_query(input int pair, input int first, input int count);
        logic [7:0] data[$];
        for (int a = first; a < first + count; a++) begin
            logic [31:0] word = query_image[256 * pair + a];
            data = {data, word[7:0], word[15:8], word[23:16], word[31:24]};
        end
        reg_write(QUERY + 16'(1024 * pair + 4 * first), data);
    endtask

    task automatic load_env(input int pair, input int first, input int count);
        logic [7:0] data[$];
        for (int a = first; a < first + count; a++) begin
            logic [63:0] word = env_image[256 * pair + a];
            for (int b = 0; b < 8; b++) begin
                data.push_back(word[8 * b +: 8]);
            end
        end
        reg_write(ENV + 16'(2048 * pair + 8 * first), data);
    endtask

    // SAMPLE FEEDER
    int fed;                                // samples of the stream on the bus so far
    bit feeding;
    bit feed_stop;

    // percent above the rate of one sample per gap, spread over the gaps
    task automatic feed(input int first, input int last, input int gap, input bit faster, input int percent);
        real step = gap * 100.0 / (100.0 + percent);
        real due = 0.0;
        int spent = 0;
        feeding = 1'b1;
        feed_stop = 1'b0;
        @(negedge if_clk);
        for (int i = first; i < last && !feed_stop; i++) begin
            smp_data = stream[i];
            smp_valid = 1'b1;
            @(negedge if_clk);
            smp_valid = 1'b0;
            fed = i + 1;
            if (percent > 0) begin
                due += step;
                repeat (int'($floor(due)) - spent - 1) @(negedge if_clk);
                spent = int'($floor(due));
            end else begin
                repeat (gap - 1 - ((faster && i % 2 == 1) ? 1 : 0)) @(negedge if_clk);
            end
        end
        feeding = 1'b0;
    endtask

    task automatic start_feed(input int first, input int last, input int gap = SAMPLE_GAP,
                              input bit faster = 1'b0, input int percent = 0);
        feeding = 1'b1;
        fed = first;
        fork
            feed(first, last, gap, faster, percent);
        join_none
    endtask

    task automatic stop_feed();
        feed_stop = 1'b1;
        while (feeding) @(negedge if_clk);
        smp_valid = 1'b0;
    endtask

    task automatic wait_sample(input int index);
        while (fed <= index && feeding) @(negedge if_clk);
        if (fed <= index) begin
            fail($sformatf("stream ended before sample %0d", index));
        end
    endtask

    task automatic wait_feed_done();
        while (feeding) @(negedge if_clk);
    endtask

    // RESULT BUS RECEIVER
    typedef struct {
        logic [63:0] value;
        longint      cycle;                 // clk cycle of its first byte
    } record_t;

    record_t     received[$];
    logic [63:0] rx_word;
    int          rx_bytes = 0;
    longint      rx_cycle;
    int          cut_records = 0;
    longint      last_byte_cycle = 0;
    bit          records_allowed = 1'b1;
    bit          table_check = 1'b0;
    bit          mask_check = 1'b1;
    logic [31:0] last_end = '1;
    int          last_lane = -1;

    always @(negedge if_clk or negedge rst_n) begin
        if (!rst_n) begin
            if (rx_bytes != 0) begin
                cut_records++;
            end
            rx_bytes = 0;
        end else if (res_valid) begin
            if (rx_bytes == 0) begin
                rx_cycle = clk_count;
            end
            rx_word = {res_data, rx_word[63:8]};
            rx_bytes++;
            last_byte_cycle = clk_count;
            if (rx_bytes == 8) begin
                rx_bytes = 0;
                accept_record(rx_word, rx_cycle);
            end
        end else if (res_data != 8'h00) begin
            fail($sformatf("res_data 0x%02h while res_valid is low", res_data));
        end
    end

    task automatic accept_record(input logic [63:0] value, input longint cycle);
        record_t record;
        int lane = int'(value[63:60]);
        record.value = value;
        record.cycle = cycle;
        received.push_back(record);
        if (!records_allowed) begin
            fail($sformatf("unexpected record 0x%016h", value));
        end
        if (value[58:56] != 3'b000) begin
            fail($sformatf("record 0x%016h has bits 58:56 set", value));
        end
        if (lane >= lanes) begin
            fail($sformatf("record 0x%016h names lane %0d", value, lane));
        end
        if (value[31:0] == last_end && lane <= last_lane) begin
            fail($sformatf("record 0x%016h is out of lane order", value));
        end
        last_end = value[31:0];
        last_lane = lane;
        if (table_check) begin
            check_record(value);
        end
    endtask

    task automatic check_record(input logic [63:0] value);
        int lane = int'(value[63:60]);
        int bank = int'(value[59]);
        int index = int'(value[31:0]) - (WINDOW - 1);
        logic [24*2*SLOTS+39:0] row;
        logic [23:0] expected;
        if (index < 0 || index >= window_count) begin
            fail($sformatf("record 0x%016h names a window outside case %s", value, case_name));
            return;
        end
        row = windows[index];
        expected = row[24 * (SLOTS * bank + lane) +: 24];
        if (value[55:32] != expected) begin
            fail($sformatf("record 0x%016h: distance %0d, model gives %0d (case %s)",
                           value, value[55:32], expected, case_name));
        end
        if (mask_check && !row[48 * SLOTS + 16 * bank + lane]) begin
            fail($sformatf("record 0x%016h: lane %0d is not in the window's pass mask", value, lane));
        end
        if (row[48 * SLOTS + 32]) begin
            fail($sformatf("record 0x%016h: the window is flat", value));
        end
        if (value[55:32] > thresh[SLOTS * bank + lane]) begin
            fail($sformatf("record 0x%016h: distance above THRESH[%0d][%0d] = %0d",
                           value, bank, lane, thresh[SLOTS * bank + lane]));
        end
    endtask

    // Records from index first on must be the case's directed list, in order.
    task automatic check_directed(input int first);
        int count = received.size() - first;
        if (count != directed_count) begin
            fail($sformatf("case %s: %0d records, the model gives %0d", case_name, count, directed_count));
        end
        for (int i = 0; i < count && i < directed_count; i++) begin
            if (received[first + i].value != directed[i]) begin
                fail($sformatf("case %s record %0d: 0x%016h, the model gives 0x%016h",
                               case_name, i, received[first + i].value, directed[i]));
            end
        end
    endtask

    // CHIP CONTROL
    task automatic wait_idle(input real timeout_us);
        longint value = 0;
        real limit = $realtime + timeout_us * 1000.0;
        while (!(value & IDLE) && $realtime < limit) begin
            read_value(STATUS, 1, value);
        end
        if (!(value & IDLE)) begin
            fail($sformatf("STATUS.idle still 0 after %0.0f us", timeout_us));
        end
    endtask

    // The result FIFO may still hold records when STATUS.idle rises.
    task automatic wait_quiet();
        longint since;
        do begin
            since = clk_count;
            repeat (40) @(posedge clk);
        end while (rx_bytes != 0 || last_byte_cycle >= since);
        repeat (300) @(posedge clk);
        while (rx_bytes != 0 || clk_count - last_byte_cycle < 300) @(posedge clk);
    endtask

    task automatic chip_reset(input real low_ns = 200.0);
        rst_n = 1'b0;
        smp_valid = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        // An empty frame gives the SPI frame logic a reset edge, which a netlist
        // that starts from a random state needs before its first frame.
        #100 spi_csn = 1'b0;
        #50 spi_csn = 1'b1;
        #100;
        last_end = '1;
        last_lane = -1;
        clear_thresholds();
        repeat (4) @(posedge clk);
    endtask

    task automatic wait_clk_until(input logic level, input int limit, input string what,
                                  input int which);
        int cycles = 0;
        logic value;
        do begin
            @(posedge clk);
            cycles++;
            case (which)
                0: value = irq;
                1: value = bist_done;
                default: value = res_valid;
            endcase
        end while (value !== level && cycles < limit);
        if (value !== level) begin
            fail($sformatf("%s did not reach %0b in %0d clk cycles", what, level, limit));
        end
    endtask
