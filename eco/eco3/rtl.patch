--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -133,7 +133,7 @@
       cfg_pool <= 5'd27;
     end else if (write_done && dp_addr == ADDR_CONFIG) begin
       cfg_top <= ahb_hwdata[4:0];
-      cfg_pool <= ahb_hwdata[12:8];
+      cfg_pool <= (ahb_hwdata[12:8] > 5'd27) ? 5'd27 : ahb_hwdata[12:8];
     end
   end
 
--- a/rtl/sre_ctrl.sv
+++ b/rtl/sre_ctrl.sv
@@ -215,7 +215,7 @@
   always_ff @(posedge clk) begin
     if (accept) begin
       pass_start <= mac_req_start;
-      pass_length <= mac_req_length;
+      pass_length <= mac_req_length[8] ? 9'd256 : mac_req_length;
       pass_subch <= mac_req_subch;
       pass_priority <= mac_req_priority;
       pass_period <= mac_req_period;
--- a/rtl/sre_rssi_avg.sv
+++ b/rtl/sre_rssi_avg.sv
@@ -93,12 +93,20 @@
 
   always_ff @(posedge clk) begin
     if (state == DIVIDE) begin
-      cand_any <= cand_any_next;
       last_start <= 5'(pool_n_q - subch_l_q);
       last_cycle <= 3'(steps - 4'd1);
     end
   end
 
+  // a window of length 0 offers no candidate
+  always_ff @(posedge clk) begin
+    if (win_len == 9'd0) begin
+      cand_any <= 1'b0;
+    end else if (state == DIVIDE) begin
+      cand_any <= cand_any_next;
+    end
+  end
+
   // u mod period, one quotient bit a cycle; the offset rotates back to u
   logic [15:0] offset;
   logic [9:0]  remainder;
