--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=flat",
       "+test=overflow",
       "+test=spi",
-      "+test=resets"
+      "+test=resets",
+      "+test=irq_overrun"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/atrato_tb.sv
+++ b/tb/atrato_tb.sv
@@ -360,7 +360,7 @@
         end
         case (test_name)
             "virus", "match", "select", "screen", "drain", "mbist", "mbist_fault", "flat", "overflow", "spi",
-            "resets": ;
+            "resets", "irq_overrun": ;
             default: begin
                 fail({"unknown test ", test_name});
                 end_test();
@@ -457,5 +457,13 @@
             end_test();
         end
     end
+
+    initial begin
+        #1;
+        if (test_name == "irq_overrun") begin
+            test_irq_overrun();
+            end_test();
+        end
+    end
 
 endmodule
--- a/tb/atrato_tb_host.svh
+++ b/tb/atrato_tb_host.svh
@@ -17,6 +17,7 @@
     localparam logic [7:0] RUN     = 8'h01;
     localparam logic [7:0] PRUNE   = 8'h02;
     localparam logic [7:0] BANK    = 8'h04;
+    localparam logic [7:0] IRQ_OVERRUN = 8'h08;
     localparam logic [7:0] CLEAR   = 8'h80;
     localparam logic [7:0] IDLE    = 8'h01;
     localparam logic [7:0] MATCH   = 8'h02;
--- a/tb/atrato_tb_tests.svh
+++ b/tb/atrato_tb_tests.svh
@@ -839,7 +839,9 @@
     // Every attempt starts on an if_clk edge that lies 0.1 to 0.4 ns after a
     // clk edge, so that the attempts differ only in the frame start. The
     // phase of if_clk against clk moves by 0.3 ns a cycle, so one edge in 25
-    // qualifies, and none that meets a clk edge, whose order is free.
+    // qualifies, and none that meets a clk edge, whose order is free. With
+    // CTRL.irq_overrun set, irq must follow STATUS.overrun in every attempt and
+    // rise once and stay high when the clear meets the overrun.
     localparam int SWEEP_STEPS = 24;
 
     int sweep_outcome [SWEEP_STEPS];            // STATUS.overrun * 2 + OVERRUNS
@@ -861,27 +863,46 @@
         smp_valid = 1'b0;
     endtask
 
-    task automatic overrun_clear_sweep();
+    task automatic overrun_clear_sweep(input logic [7:0] control = PRUNE);
         longint flag;
         longint count;
         int coincident = 0;
         int early = 0;
         int late = 0;
+        int rises;
+        int falls;
+        logic last;
+        bit done;
         records_allowed = 1'b0;
         table_check = 1'b0;
         for (int step = 0; step < SWEEP_STEPS; step++) begin
-            write8(CTRL, PRUNE | CLEAR);
+            write8(CTRL, control | CLEAR);
             send_samples(WINDOW + 2, 4);
             check_status(FILL | OVERRUN, 8'h00, "STATUS before an overrun met by CTRL.clear");
             do @(posedge if_clk); while ($realtime - clk_rise < 0.1 || $realtime - clk_rise >= 0.4);
+            rises = 0;
+            falls = 0;
+            last = irq;
+            done = 1'b0;
             fork
-                overrun_burst_at(37 * IF_PERIOD - 10.0);
                 begin
-                    #(26.25 + step * clk_period / 4.0);
-                    write8(CTRL, PRUNE | CLEAR);
+                    fork
+                        overrun_burst_at(37 * IF_PERIOD - 10.0);
+                        begin
+                            #(26.25 + step * clk_period / 4.0);
+                            write8(CTRL, control | CLEAR);
+                        end
+                    join
+                    repeat (300) @(posedge clk);
+                    done = 1'b1;
+                end
+                while (!done) begin
+                    @(negedge clk);
+                    if (irq === 1'b1 && last !== 1'b1) rises++;
+                    if (irq !== 1'b1 && last === 1'b1) falls++;
+                    last = irq;
                 end
             join
-            repeat (300) @(posedge clk);
             read_value(STATUS, 1, flag);
             read_value(OVERRUNS, 2, count);
             sweep_outcome[step] = int'(((flag & OVERRUN) != 0) * 2 + count);
@@ -892,6 +913,16 @@
                 default: fail($sformatf("STATUS 0x%02h and OVERRUNS %0d after an overrun met by CTRL.clear (step %0d)",
                                         flag, count, step));
             endcase
+            if (control & IRQ_OVERRUN) begin
+                if (irq !== ((flag & OVERRUN) != 0)) begin
+                    fail($sformatf("irq %b with STATUS 0x%02h after an overrun met by CTRL.clear (step %0d)",
+                                   irq, flag, step));
+                end
+                if (sweep_outcome[step] == 2 && (rises != 1 || falls != 0)) begin
+                    fail($sformatf("irq rose %0d and fell %0d times with an overrun in the cycle of CTRL.clear (step %0d)",
+                                   rises, falls, step));
+                end
+            end
         end
         $display("overrun and CTRL.clear: %0d attempts with the clear before, %0d in the same cycle, %0d after",
                  early, coincident, late);
@@ -900,7 +931,7 @@
         $display("");
         if (early == 0 || late == 0) fail("the CTRL.clear frames did not bracket the overrun");
         if (coincident == 0) fail("no CTRL.clear met the overrun in its cycle, or the clear won");
-        write8(CTRL, PRUNE | CLEAR);
+        write8(CTRL, control | CLEAR);
     endtask
 
     // SPI PORT
@@ -1134,3 +1165,245 @@
         read_value(SAMPLE_INDEX, 4, index);
         expect_equal(index, low + 258 - low % 256, "SAMPLE_INDEX after the snapshot test");
     endtask
+
+    // IRQ ON OVERRUN
+
+    int irq_write_cycles;                   // clk cycles from the last bit of a write to irq
+
+    task automatic expect_irq(input logic level, input string what);
+        repeat (2) @(posedge clk);
+        if (irq !== level) fail($sformatf("%s: irq %b, expected %b", what, irq, level));
+    endtask
+
+    // A frame that starts 1 ns after a clk edge reaches the register file a
+    // fixed number of cycles after its last bit, so the cycle in which irq
+    // follows a write can be compared between writes. cycles is -1 when irq
+    // keeps its level.
+    task automatic timed_write(input logic [15:0] address, input logic [7:0] value, output int cycles);
+        logic level;
+        @(posedge clk);
+        #1;
+        level = irq;
+        cycles = -1;
+        spi_edges = 0;
+        fork
+            write8(address, value);
+            begin
+                wait (spi_edges == 32);
+                for (int count = 1; count <= 40 && cycles < 0; count++) begin
+                    @(negedge clk);
+                    if (irq !== level) cycles = count;
+                end
+            end
+        join
+    endtask
+
+    // Every write that changes irq must change it as many cycles after its last
+    // bit as the first one did.
+    task automatic write_expect_irq(input logic [15:0] address, input logic [7:0] value, input logic level,
+                                    input string what);
+        logic level_before = irq;
+        int cycles;
+        timed_write(address, value, cycles);
+        expect_irq(level, what);
+        if (level !== level_before && cycles >= 0) begin
+            if (irq_write_cycles < 0) irq_write_cycles = cycles;
+            if (cycles != irq_write_cycles) begin
+                fail($sformatf("%s: irq changed %0d clk cycles after the last bit, other writes take %0d",
+                               what, cycles, irq_write_cycles));
+            end
+        end
+        if (level === level_before && cycles >= 0) fail($sformatf("%s: irq pulsed after the write", what));
+    endtask
+
+    // Twenty samples at one per if_clk cycle overfill the sample FIFO whatever
+    // CTRL.run and the fill phase. irq is taken on every clk cycle meanwhile.
+    task automatic overrun_burst(input logic expected, input string what);
+        int highs = 0;
+        int falls = 0;
+        logic last = irq;
+        bit done = 1'b0;
+        fork
+            begin
+                send_samples(20, 1);
+                done = 1'b1;
+            end
+            while (!done) begin
+                @(negedge clk);
+                if (irq !== 1'b0) highs++;
+                if (irq !== 1'b1 && last === 1'b1) falls++;
+                last = irq;
+            end
+        join
+        check_status(OVERRUN, OVERRUN, {"STATUS.overrun after a burst, ", what});
+        if (expected && (falls != 0 || last !== 1'b1)) begin
+            fail($sformatf("irq on an overrun, %s: fell %0d times, ended at %b", what, falls, last));
+        end
+        if (!expected && highs != 0) begin
+            fail($sformatf("irq on an overrun, %s: high for %0d cycles", what, highs));
+        end
+    endtask
+
+    // A clear written with irq_overrun over a set STATUS.overrun must not let
+    // the overrun term through for even one cycle, so irq is taken on every
+    // clk cycle around the write. STATUS.match stays 0 throughout and
+    // explains no high cycle.
+    task automatic watch_ctrl_write(input logic [7:0] value, input logic level_before, input string what);
+        int highs = 0;
+        int rises = 0;
+        int cycles;
+        int records = received.size();
+        logic last;
+        bit done = 1'b0;
+        check_status(MATCH | OVERRUN | IDLE, OVERRUN | IDLE, {what, ", before the write"});
+        @(negedge clk);
+        last = irq;
+        if (last !== level_before) begin
+            fail($sformatf("%s: irq %b before the write, expected %b", what, last, level_before));
+        end
+        fork
+            begin
+                repeat (20) @(posedge clk);
+                timed_write(CTRL, value, cycles);
+                repeat (40) @(posedge clk);
+                done = 1'b1;
+            end
+            while (!done) begin
+                @(negedge clk);
+                if (irq !== 1'b0) highs++;
+                if (irq !== 1'b0 && last === 1'b0) rises++;
+                last = irq;
+            end
+        join
+        if (rises != 0 || last !== 1'b0) begin
+            fail($sformatf("%s: irq rose %0d times and was high for %0d cycles around the CTRL write of 0x%02h",
+                           what, rises, highs, value));
+        end
+        if (level_before && cycles != irq_write_cycles) begin
+            fail($sformatf("%s: irq fell %0d clk cycles after the last bit, other writes take %0d",
+                           what, cycles, irq_write_cycles));
+        end
+        check_status(MATCH | OVERRUN, 8'h00, {what, ", after the write"});
+        if (received.size() != records) fail({what, ": records arrived around the write"});
+    endtask
+
+    task automatic test_irq_overrun();
+        int earlier;
+        int lows = 0;
+        bit watching = 1'b1;
+        start_watchdog(2500.0);
+        $readmemh("tests/cases/lanes.hex", lane_count);
+        lanes = int'(lane_count[0]);
+        pairs = lanes / 2;
+        irq_write_cycles = -1;
+        chip_reset();
+
+        // reset value, the firmware's feature test, read-back
+        check_outputs_idle("after reset");
+        check_reg(CTRL, 1, PRUNE, "CTRL at reset");
+        write8(CTRL, PRUNE | IRQ_OVERRUN);
+        check_reg(CTRL, 1, PRUNE | IRQ_OVERRUN, "CTRL.irq_overrun written 1 and read back");
+        write8(CTRL, IRQ_OVERRUN);
+        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL written 0x08");
+        write8(CTRL, BANK | PRUNE);
+        check_reg(CTRL, 1, BANK | PRUNE, "CTRL written 0x06");
+        write8(CTRL, IRQ_OVERRUN | BANK);
+        check_reg(CTRL, 1, IRQ_OVERRUN | BANK, "CTRL written 0x0C");
+        write8(CTRL, CLEAR | IRQ_OVERRUN | PRUNE);
+        check_reg(CTRL, 1, IRQ_OVERRUN | PRUNE, "CTRL after a clear written as 0x8A");
+        write8(CTRL, CLEAR | PRUNE);
+        check_reg(CTRL, 1, PRUNE, "CTRL after a clear written as 0x82");
+        check_outputs_idle("after CTRL writes");
+
+        // overrun with the bit at 0, as in release 1.1
+        overrun_burst(1'b0, "CTRL.irq_overrun at 0");
+
+        // the bit written over a pending overrun
+        write_expect_irq(CTRL, PRUNE | IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun set over a pending overrun");
+        write_expect_irq(STATUS, 8'h00, 1'b1, "0 written to STATUS.overrun");
+        write_expect_irq(STATUS, MATCH | REFUSED, 1'b1, "1 written to STATUS.match and STATUS.refused");
+        write_expect_irq(CTRL, PRUNE, 1'b0, "CTRL.irq_overrun written 0");
+        check_status(OVERRUN, OVERRUN, "STATUS.overrun after CTRL.irq_overrun was written 0");
+        write_expect_irq(CTRL, PRUNE | IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun written 1 again");
+        write_expect_irq(STATUS, OVERRUN, 1'b0, "1 written to STATUS.overrun");
+        check_status(OVERRUN, 8'h00, "STATUS.overrun after its clear");
+        overrun_burst(1'b1, "CTRL.irq_overrun at 1");
+
+        // clears written over a set STATUS.overrun
+        watch_ctrl_write(CLEAR | IRQ_OVERRUN | PRUNE, 1'b1, "clear written as 0x8A with irq high");
+        check_reg(CTRL, 1, IRQ_OVERRUN | PRUNE, "CTRL after a clear written as 0x8A with irq high");
+        overrun_burst(1'b1, "after a clear written as 0x8A");
+        watch_ctrl_write(CLEAR | PRUNE, 1'b1, "clear written as 0x82 with irq high");
+        overrun_burst(1'b0, "after a clear written as 0x82");
+        watch_ctrl_write(CLEAR | IRQ_OVERRUN, 1'b0, "clear written as 0x88 with the bit at 0");
+        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL after a clear written as 0x88");
+        overrun_burst(1'b1, "after a clear written as 0x88");
+        write_expect_irq(CTRL, PRUNE, 1'b0, "CTRL.irq_overrun written 0 after a clear");
+        watch_ctrl_write(CLEAR | IRQ_OVERRUN | PRUNE, 1'b0, "clear written as 0x8A with the bit at 0");
+        overrun_burst(1'b1, "after a clear written as 0x8A with the bit at 0");
+
+        // a match holds irq after the overrun term ends
+        // With pruning off and thresholds at maximum the one window screened
+        // survives, and its sweep gives a record on every lane.
+        write8(CTRL, CLEAR | IRQ_OVERRUN);
+        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'hFFFFFF);
+        send_samples(WINDOW - 1, 4);
+        check_status(OVERRUN | FILL, FILL, "127 samples at 4 if_clk cycles each");
+        write8(CTRL, RUN | IRQ_OVERRUN);
+        send_samples(1, 4);
+        write8(CTRL, IRQ_OVERRUN);
+        earlier = received.size();
+        wait_clk_until(1'b1, 4000, "irq on a match", 0);
+        wait_idle(40.0);
+        wait_quiet();
+        expect_equal(received.size() - earlier, lanes, "records of the one window");
+        check_status(MATCH | OVERRUN, MATCH, "STATUS after the records");
+        overrun_burst(1'b1, "with STATUS.match set");
+        write_expect_irq(STATUS, OVERRUN, 1'b1, "STATUS.overrun cleared with STATUS.match set");
+        overrun_burst(1'b1, "with STATUS.match set, again");
+        write_expect_irq(CTRL, 8'h00, 1'b1, "CTRL.irq_overrun written 0 with STATUS.match set");
+        write_expect_irq(STATUS, MATCH, 1'b0, "STATUS.match cleared with STATUS.overrun set and the bit at 0");
+        write_expect_irq(CTRL, IRQ_OVERRUN, 1'b1, "CTRL.irq_overrun written 1 with STATUS.overrun set");
+        write_expect_irq(STATUS, OVERRUN, 1'b0, "STATUS.overrun cleared");
+        for (int lane = 0; lane < lanes; lane++) write_threshold(0, lane, 24'h0);
+
+        // an overrun in the cycle of a clear written as 0x8A
+        overrun_clear_sweep(PRUNE | IRQ_OVERRUN);
+
+        // the self-test keeps the bit, STATUS.overrun and the overrun term, and
+        // a CTRL write with run refused still writes the bit
+        overrun_burst(1'b1, "before the self-test");
+        write8(CTRL, RUN | PRUNE | IRQ_OVERRUN);
+        fork
+            while (watching) begin
+                @(negedge clk);
+                if (irq !== 1'b1) lows++;
+            end
+        join_none
+        bist_en = 1'b1;
+        repeat (20) @(posedge clk);
+        check_reg(CTRL, 1, PRUNE | IRQ_OVERRUN, "CTRL when the self-test starts");
+        write8(STATUS, REFUSED);
+        write8(CTRL, RUN | IRQ_OVERRUN);
+        check_status(REFUSED, REFUSED, "CTRL.run written during the self-test");
+        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL written 0x09 during the self-test");
+        write8(STATUS, REFUSED);
+        wait_clk_until(1'b1, 40000, "bist_done", 1);
+        bist_en = 1'b0;
+        repeat (6) @(posedge clk);
+        watching = 1'b0;
+        if (lows != 0) fail($sformatf("irq low for %0d cycles in a self-test over a set STATUS.overrun", lows));
+        check_status(OVERRUN, OVERRUN, "STATUS.overrun after the self-test");
+        check_reg(CTRL, 1, IRQ_OVERRUN, "CTRL after the self-test");
+        write8(STATUS, OVERRUN);
+        expect_irq(1'b0, "after the self-test");
+        overrun_burst(1'b1, "after the self-test");
+
+        // rst_n clears the bit and irq at once
+        @(posedge clk);
+        #1 rst_n = 1'b0;
+        #1 if (irq !== 1'b0) fail("irq high 1 ns into rst_n");
+        chip_reset();
+        check_reg(CTRL, 1, PRUNE, "CTRL after rst_n with CTRL.irq_overrun set");
+        overrun_burst(1'b0, "after rst_n");
+    endtask
