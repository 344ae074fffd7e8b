module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire          A_CLK,
    input  wire          A_MEN,
    input  wire          A_WEN,
    input  wire          A_REN,
    input  wire [7:0]    A_ADDR,
    input  wire [31:0]   A_DIN,
    input  wire          A_DLY,
    output wire [31:0]   A_DOUT,
    input  wire [31:0]   A_BM,
    input  wire          A_BIST_CLK,
    input  wire          A_BIST_EN,
    input  wire          A_BIST_MEN,
    input  wire          A_BIST_WEN,
    input  wire          A_BIST_REN,
    input  wire [7:0]    A_BIST_ADDR,
    input  wire [31:0]   A_BIST_DIN,
    input  wire [31:0]   A_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] stuck_mask;         // cells of word 0x5A stuck at 1

    // A stuck cell shows on every read of its word.
    function [31:0] stuck(input [7:0] address, input [31:0] value);
        stuck = (address == 8'h5a) ? (value | stuck_mask) : value;
    endfunction

    // POWER-ON
    // The bench holds rst_n low from time 0, so the chip's reset has acted once
    // time 0 is over. Pin edges within time 0 come only from the order in which a
    // netlist model settles from its start values, so they change nothing here.

    // PORT A, functional or BIST
    wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM : A_BM;
    wire        a_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
    wire        a_clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;
    reg  [31:0] a_read;

    always @(posedge a_clk) begin
        if ($realtime > 0.0 && a_men && a_wen) begin
            memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
            if (a_ren) begin
                a_read <= stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
            end
        end else if ($realtime > 0.0 && a_men && a_ren) begin
            a_read <= stuck(a_addr, memory[a_addr]);
        end
    end

    assign A_DOUT = a_read;

    // SCHEDULED FAULTS
    // Where the run's test has tests/cases/TEST_faults.hex, its word t holds the
    // bist_fail bits of the macros whose bit 3 of word 0x5A sticks during the
    // run's self-test t, counted by rises of A_BIST_EN after time 0, on top of
    // +sram_fault.
    reg  [9:0] schedule [0:15];
    reg  [7:0] lane_count [0:0];
    integer    self_tests = 0;
    integer    fault_bit = -1;
    reg        fault_always = 1'b0;

    always @(posedge A_BIST_EN) begin
        if ($realtime > 0.0) begin
            if (fault_bit >= 0 && self_tests < 16) begin
                stuck_mask[3] = fault_always || schedule[self_tests][fault_bit];
            end
            self_tests = self_tests + 1;
        end
    end

    function automatic integer bist_bit(input string name, input integer pairs);
        bist_bit = -1;
        for (int p = 0; p < pairs; p++) begin
            if (name == $sformatf("query%0d", p)) bist_bit = p;
            if (name == $sformatf("env%0d", p)) bist_bit = pairs + p;
        end
        if (name == "history") bist_bit = 2 * pairs;
        if (name == "queue") bist_bit = 2 * pairs + 1;
    endfunction

    // FAULT AND PRELOAD
    // +sram_fault=NAME sticks bit 3 of word 0x5A of the macro of that name
    // (query<p>, env<p>, history or queue). A query or envelope macro loads
    // tests/cases/TEST_NAME.hex when the run's test has such a file.
    initial begin
        string name;
        string test;
        string fault;
        string file;
        int    handle;
        name = memory_name($sformatf("%m"));
        stuck_mask = '0;
        if ($value$plusargs("sram_fault=%s", fault) && fault == name) begin
            stuck_mask[3] = 1'b1;
        end
        if ($value$plusargs("test=%s", test)) begin
            file = {"tests/cases/", test, "_", name, ".hex"};
            handle = $fopen(file, "r");
            if (handle != 0) begin
                $fclose(handle);
                $readmemh(file, memory);
            end
            file = {"tests/cases/", test, "_faults.hex"};
            handle = $fopen(file, "r");
            if (handle != 0) begin
                $fclose(handle);
                foreach (schedule[t]) schedule[t] = '0;
                $readmemh(file, schedule);
                $readmemh("tests/cases/lanes.hex", lane_count);
                fault_bit = bist_bit(name, lane_count[0] / 2);
                fault_always = stuck_mask[3];
            end
        end
    end

    // Name of this macro from its instance path, which may be flattened.
    function automatic string memory_name(input string path);
        string pair;
        string kind;
        pair = "";
        kind = "";
        for (int i = 0; i + 4 <= path.len(); i++) begin
            if (pair == "" && path.substr(i, i + 3) == "pair") begin
                for (int j = i + 4; j < path.len(); j++) begin
                    if (path.getc(j) >= "0" && path.getc(j) <= "9") begin
                        pair = path.substr(j, j);
                        break;
                    end
                end
            end
        end
        for (int i = 0; i + 3 <= path.len(); i++) begin
            if (path.substr(i, i + 4) == "query") kind = "query";
            if (path.substr(i, i + 2) == "env") kind = "env";
            if (path.substr(i, i + 6) == "history") kind = "history";
            if (path.substr(i, i + 4) == "queue") kind = "queue";
        end
        if (kind == "query" || kind == "env") begin
            return {kind, pair};
        end
        return kind;
    endfunction
endmodule
