--- a/rtl/sre_reset_sync.sv
+++ b/rtl/sre_reset_sync.sv
@@ -1,8 +1,7 @@
 module sre_reset_sync (
   input  logic clk,
   input  logic rst_in_n,
-  output logic rst_n,
-  output logic rst_early_n
+  output logic rst_n
 );
 
   logic stage;
@@ -17,7 +16,4 @@
     end
   end
 
-  // released one edge ahead of rst_n, for a port that must hold off while rst_n is still low
-  assign rst_early_n = stage;
-
 endmodule
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -1,7 +1,6 @@
 module sre_regs (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         rst_early_n,
   input  logic         scan_en,
 
   input  logic         ahb_hsel,
@@ -83,10 +82,12 @@
   );
 
   // address phase
-  // No reset here: a transfer sampled in the two cycles after the release,
-  // while the logic is still in reset, must be kept.
   always_ff @(posedge clk) begin
-    if (ahb_hready) begin
+    if (!rst_n) begin
+      dp_valid <= 1'b0;
+      dp_write <= 1'b0;
+      dp_addr <= '0;
+    end else if (ahb_hready) begin
       dp_valid <= ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
       dp_write <= ahb_hwrite;
       dp_addr <= ahb_haddr;
@@ -99,10 +100,7 @@
   assign write_wait = dp_valid && dp_write && dp_copy_target && pending;
   assign write_done = dp_valid && dp_write && !write_wait;
 
-  // A data phase that starts in the two cycles after the release waits until
-  // the logic is out of reset. Both resets are low at once when the pin falls,
-  // so the slave is ready throughout the reset itself.
-  assign ahb_hreadyout = !(dp_valid && (rst_n ? write_wait : rst_early_n));
+  assign ahb_hreadyout = !(rst_n && write_wait);
   assign ahb_hresp = 1'b0;
 
   always_comb begin
--- a/rtl/sre.sv
+++ b/rtl/sre.sv
@@ -66,13 +66,11 @@
   // resets
   logic core_rst_n;
   logic fabric_rst_n;
-  logic fabric_early_n;
 
   sre_reset_sync u_core_reset (
-    .clk         (clk_core),
-    .rst_in_n    (rst_core_n),
-    .rst_n       (core_rst_n),
-    .rst_early_n ()
+    .clk      (clk_core),
+    .rst_in_n (rst_core_n),
+    .rst_n    (core_rst_n)
   );
 
   // The port handshakes drop at once on a core reset. A copy of the core
@@ -81,17 +79,15 @@
   logic port_rst_n;
 
   sre_reset_sync u_port_reset (
-    .clk         (clk_core),
-    .rst_in_n    (rst_core_n),
-    .rst_n       (port_rst_n),
-    .rst_early_n ()
+    .clk      (clk_core),
+    .rst_in_n (rst_core_n),
+    .rst_n    (port_rst_n)
   );
 
   sre_reset_sync u_fabric_reset (
-    .clk         (clk_fabric),
-    .rst_in_n    (rst_fabric_n),
-    .rst_n       (fabric_rst_n),
-    .rst_early_n (fabric_early_n)
+    .clk      (clk_fabric),
+    .rst_in_n (rst_fabric_n),
+    .rst_n    (fabric_rst_n)
   );
 
   // test controls
@@ -607,7 +603,6 @@
   sre_regs u_regs (
     .clk            (clk_fabric),
     .rst_n          (fabric_rst_n),
-    .rst_early_n    (fabric_early_n),
     .scan_en        (test_enable),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr[11:2]),
