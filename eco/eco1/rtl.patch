--- a/rtl/sre_map_bank.sv
+++ b/rtl/sre_map_bank.sv
@@ -14,18 +14,27 @@
 );
 
   // the level chain runs from the top bit down and keeps its equality term,
-  // which the level select uses
+  // which the level select uses. On an equal level the priority chain lets
+  // the lower priority code, the higher priority, replace the stored one.
   function automatic logic [7:0] merge_entry(input logic [7:0] stored, input logic [7:0] update, input logic touched);
     logic greater;
     logic equal;
+    logic higher;
+    logic same;
     greater = 1'b0;
     equal = 1'b1;
     for (int i = 7; i >= 3; i--) begin
       greater = greater || (equal && update[i] && !stored[i]);
       equal = equal && !(update[i] ^ stored[i]);
     end
+    higher = 1'b0;
+    same = 1'b1;
+    for (int i = 2; i >= 0; i--) begin
+      higher = higher || (same && !update[i] && stored[i]);
+      same = same && !(update[i] ^ stored[i]);
+    end
     merge_entry[7:3] = (touched && (greater || equal)) ? update[7:3] : stored[7:3];
-    merge_entry[2:0] = (touched && greater) ? update[2:0] : stored[2:0];
+    merge_entry[2:0] = (touched && (greater || (equal && higher))) ? update[2:0] : stored[2:0];
   endfunction
 
   logic        sweep_active;
