// Scan shift check: a random stream through every chain reaches its scan output after exactly the chain's length.
`timescale 1ns/1ps
module atrato_scan_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_BITS = 128;     // compared beyond the longest chain
    localparam int REPORTED = 5;         // mismatches printed per chain

    logic        scan_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [7:0]  scan_in = '0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    wire         res_valid;
    wire  [7:0]  res_data;
    wire         spi_miso;
    wire         irq;
    wire         bist_done;
    wire  [9:0]  bist_fail;

    atrato_chip dut (
        .smp_data  ({4'b0, scan_in}),
        .smp_valid (1'b0),
        .if_clk    (scan_clk),
        .res_valid (res_valid),
        .res_data  (res_data),
        .clk       (scan_clk),
        .rst_n     (rst_n),
        .spi_sck   (scan_clk),
        .spi_csn   (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .bist_en   (1'b0),
        .bist_done (bist_done),
        .bist_fail (bist_fail)
    );

    int length [CHAINS];
    bit inverted [CHAINS];
    bit stream [CHAINS][];
    int compared [CHAINS];
    int errors [CHAINS];
    int cycles;

    // CHAIN LENGTHS
    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL no length for chain %0d", chain);
                $fatal(1);
            end
            inverted[chain] = $test$plusargs($sformatf("chain_inverted_%0d", chain));
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + EXTRA_BITS;
        for (int chain = 0; chain < CHAINS; chain++) begin
            stream[chain] = new[cycles];
            for (int index = 0; index < cycles; index++)
                stream[chain][index] = $urandom_range(1);
        end
    end

    // STROBE
    // Bit c of a stream is driven before the c-th rising edge and must be seen at the scan output before edge
    // c + length, once every flop of the chain has passed it on.
    task automatic strobe(input int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            if (cycle < length[chain])
                continue;
            expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
            compared[chain]++;
            if (res_data[chain] !== expected) begin
                if (errors[chain] < REPORTED)
                    $display("chain %0d cycle %0d: res_data[%0d] is %b, expected %b", chain, cycle, chain,
                             res_data[chain], expected);
                errors[chain]++;
            end
        end
    endtask

    // SHIFT
    // The tester's 50 ns cycle: inputs change 5 ns after the falling edge, outputs are strobed just before the
    // rising edge.
    initial begin
        string failed;
        #50;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #5;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream[chain][cycle];
            #15 strobe(cycle);
            #5 scan_clk = 1'b1;
            #25 scan_clk = 1'b0;
        end

        // RESULT
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d errors", chain, length[chain], compared[chain],
                     errors[chain]);
            if (errors[chain] != 0 || compared[chain] < EXTRA_BITS)
                failed = {failed, $sformatf(" %0d", chain)};
        end
        if (failed != "") begin
            $display("SCAN SHIFT FAIL in chains%s", failed);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
