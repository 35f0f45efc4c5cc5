--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -70,6 +70,8 @@
   logic [13:0] last_surv;
   logic        irq_status;
   logic        irq_enable;
+  logic        short_status;
+  logic        short_enable;
 
   logic [31:0] thr_word [16];
 
@@ -113,8 +115,8 @@
         ADDR_CONFIG:     ahb_hrdata = {19'd0, cfg_pool, 3'd0, cfg_top};
         ADDR_STATUS:     ahb_hrdata = {7'd0, valid_sync, 7'd0, pending, 7'd0, last_short, 3'd0, last_k};
         ADDR_COUNTS:     ahb_hrdata = {2'd0, last_surv, 2'd0, last_cand};
-        ADDR_IRQ_STATUS: ahb_hrdata = {31'd0, irq_status};
-        ADDR_IRQ_ENABLE: ahb_hrdata = {31'd0, irq_enable};
+        ADDR_IRQ_STATUS: ahb_hrdata = {30'd0, short_status, irq_status};
+        ADDR_IRQ_ENABLE: ahb_hrdata = {30'd0, short_enable, irq_enable};
         default: begin
           if (dp_addr[9:4] == ADDR_THR_ROW) begin
             ahb_hrdata = thr_word[dp_addr[3:0]];
@@ -157,24 +159,32 @@
     assign cfg_thr[32*w +: 32] = word;
   end
 
-  // interrupt
+  // interrupt; the short flag is a core signal and is sampled only on the capture
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_status <= 1'b0;
       irq_enable <= 1'b0;
+      short_status <= 1'b0;
+      short_enable <= 1'b0;
     end else begin
       if (capture) begin
         irq_status <= 1'b1;
       end else if (write_done && dp_addr == ADDR_IRQ_STATUS && ahb_hwdata[0]) begin
         irq_status <= 1'b0;
       end
+      if (capture && stat_short) begin
+        short_status <= 1'b1;
+      end else if (write_done && dp_addr == ADDR_IRQ_STATUS && ahb_hwdata[1]) begin
+        short_status <= 1'b0;
+      end
       if (write_done && dp_addr == ADDR_IRQ_ENABLE) begin
         irq_enable <= ahb_hwdata[0];
+        short_enable <= ahb_hwdata[1];
       end
     end
   end
 
-  assign irq = rst_n && irq_status && irq_enable;
+  assign irq = rst_n && ((irq_status && irq_enable) || (short_status && short_enable));
 
   // configuration copy, four-phase: the request rises only once the last
   // acknowledge has fallen, and while it is high the copied registers hold,
