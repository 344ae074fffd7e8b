--- a/rtl/atrato_regfile.sv
+++ b/rtl/atrato_regfile.sv
@@ -79,6 +79,13 @@
     logic                   status_match;
     logic                   status_refused;
     logic                   status_overrun;
+    logic                   status_match_next;
+    logic                   status_overrun_next;
+    logic                   ctrl_write;
+    logic                   ctrl_clear_next;
+    logic                   ctrl_irq_overrun;
+    logic                   ctrl_irq_overrun_next;
+    logic                   irq_next;
     logic [23:0]            threshold [2*NUM_LANES];
     logic [23:0]            thresh_word;
     logic [15:0]            overrun_count;
@@ -226,40 +233,67 @@
     end
 
     // STATUS
-    // A set in the same cycle as a clear wins, so an event is never lost.
+    // A set in the same cycle as a clear wins, so an event is never lost. The
+    // next state of match and overrun is also the source of the irq register.
+    always_comb begin
+        status_match_next   = status_match;
+        status_overrun_next = status_overrun;
+        if (req_write && (req_addr == 16'h0001)) begin
+            if (req_data[1]) begin
+                status_match_next = 1'b0;
+            end
+            if (req_data[5]) begin
+                status_overrun_next = 1'b0;
+            end
+        end
+        if (ctrl_clear) begin
+            status_overrun_next = 1'b0;
+        end
+        if (record_written) begin
+            status_match_next = 1'b1;
+        end
+        if (overrun) begin
+            status_overrun_next = 1'b1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             status_match   <= 1'b0;
             status_refused <= 1'b0;
             status_overrun <= 1'b0;
         end else begin
-            if (req_write && (req_addr == 16'h0001)) begin
-                if (req_data[1]) begin
-                    status_match <= 1'b0;
-                end
-                if (req_data[2]) begin
-                    status_refused <= 1'b0;
-                end
-                if (req_data[5]) begin
-                    status_overrun <= 1'b0;
-                end
-            end
-            if (ctrl_clear) begin
-                status_overrun <= 1'b0;
-            end
-            if (record_written) begin
-                status_match <= 1'b1;
+            status_match   <= status_match_next;
+            status_overrun <= status_overrun_next;
+            if (req_write && (req_addr == 16'h0001) && req_data[2]) begin
+                status_refused <= 1'b0;
             end
             if (mem_refused || run_refused) begin
                 status_refused <= 1'b1;
             end
-            if (overrun) begin
-                status_overrun <= 1'b1;
-            end
         end
     end
 
-    assign irq_level = status_match;
+    // INTERRUPT
+    // irq has a register of its own, loaded from the next state of its sources,
+    // so that it cannot glitch and equals STATUS.match in every cycle while
+    // irq_overrun is 0. The overrun term is held off in the cycle in which a
+    // clear is registered, so that a write of irq_overrun and clear together
+    // over a set overrun flag gives no pulse.
+    assign ctrl_write            = req_write && (req_addr == 16'h0000);
+    assign ctrl_clear_next       = ctrl_write && req_data[7];
+    assign ctrl_irq_overrun_next = ctrl_write ? req_data[3] : ctrl_irq_overrun;
+    assign irq_next              = status_match_next || (status_overrun_next && ctrl_irq_overrun_next && !ctrl_clear_next);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            ctrl_irq_overrun <= 1'b0;
+            irq_level        <= 1'b0;
+        end else begin
+            ctrl_irq_overrun <= ctrl_irq_overrun_next;
+            irq_level        <= irq_next;
+        end
+    end
 
     // EVENT COUNTERS
     always_ff @(posedge clk or negedge rst_n) begin
@@ -322,7 +356,7 @@
         register_byte = 8'h00;
         if (read_register) begin
             case (read_offset)
-                8'h00: register_byte = {5'b00000, ctrl_bank, ctrl_prune, ctrl_run};
+                8'h00: register_byte = {4'b0000, ctrl_irq_overrun, ctrl_bank, ctrl_prune, ctrl_run};
                 8'h01: register_byte = {2'b00, status_overrun, mbist_active, fill, status_refused, status_match, idle};
                 8'h02: register_byte = CHIP_ID;
                 8'h03: register_byte = 8'(NUM_LANES);
