diff --git a/rtl/obf_bank_combine.sv b/rtl/obf_bank_combine.sv
--- a/rtl/obf_bank_combine.sv
+++ b/rtl/obf_bank_combine.sv
@@ -60,8 +60,8 @@
 
   // Youngest older operation of the row
   assign younger_match = match_r | match_m | match_a1;
-  assign forward       = match_a2 & ~younger_match;
-  assign stall_row     = younger_match | (match_a3 & ~match_a2);
+  assign forward       = (match_a2 | match_a3) & ~younger_match;
+  assign stall_row     = younger_match;
 
   // A read in R would meet the write of the operation now in A3, which
   // reaches W in the same cycle.
diff --git a/rtl/obf_bank_datapath.sv b/rtl/obf_bank_datapath.sv
--- a/rtl/obf_bank_datapath.sv
+++ b/rtl/obf_bank_datapath.sv
@@ -117,10 +117,18 @@
 
   assign memory_write_data = w_sum;
 
-  // Forward register, loaded from the A3 result at the edge that ends R
+  // A forwarding operation finds its row in A3 or else in W, never in both,
+  // because two operations of one row are at least four stages apart. The
+  // select is therefore the A3 compare alone.
+  logic forward_from_a3;
+
+  assign forward_from_a3 = a3_valid & (a3_row == r_row);
+
+  // Forward register, loaded from the A3 result or the W register at the edge
+  // that ends R
   always_ff @(posedge clk) begin
     if (r_valid && r_forward) begin
-      forward_sum <= add_result;
+      forward_sum <= forward_from_a3 ? add_result : w_sum;
     end
   end
 
