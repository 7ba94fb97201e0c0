diff -ru a/rtl/obf.sv b/rtl/obf.sv
--- a/rtl/obf.sv
+++ b/rtl/obf.sv
@@ -241,6 +241,7 @@
   logic                      drain_sent;
   logic [ROW_BITS-1:0]       drain_pointer;
   logic                      drain_busy;
+  logic                      drain_end;
   logic                      shrink_accepted;
   logic                      bound_error;
   logic [1:0]                rows_taken;
@@ -270,6 +271,7 @@
     .drain_sent      (drain_sent),
     .drain_pointer   (drain_pointer),
     .drain_busy      (drain_busy),
+    .drain_end       (drain_end),
     .shrink_accepted (shrink_accepted),
     .bound_error     (bound_error)
   );
@@ -398,6 +400,7 @@
     .axi_id             (axi_id),
     .drain_pointer      (drain_pointer),
     .drain_busy         (drain_busy),
+    .drain_end          (drain_end),
     .updates_accepted   (updates_accepted),
     .rows_taken         (rows_taken),
     .stall              (stall),
diff -ru a/rtl/obf_registers.sv b/rtl/obf_registers.sv
--- a/rtl/obf_registers.sv
+++ b/rtl/obf_registers.sv
@@ -24,6 +24,7 @@
   // Status
   input  logic [ROW_BITS-1:0]               drain_pointer,
   input  logic                              drain_busy,
+  input  logic                              drain_end,
 
   // Counter events
   input  logic [2:0]                        updates_accepted,
@@ -138,6 +139,7 @@
   logic [3:0]  axi_id_q;
   logic        bound_error_q;
   logic        axi_error_q;
+  logic        drain_done_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -146,6 +148,7 @@
       axi_id_q      <= '0;
       bound_error_q <= 1'b0;
       axi_error_q   <= 1'b0;
+      drain_done_q  <= 1'b0;
     end else begin
       if (write_enable & (word == WORD_BASE_LO)) begin
         base_low_q <= access_write_data[31:5];
@@ -162,6 +165,8 @@
                      | (bound_error_q & !(write_enable & (word == WORD_STATUS) & access_write_data[0]));
       axi_error_q   <= axi_error
                      | (axi_error_q & !(write_enable & (word == WORD_STATUS) & access_write_data[1]));
+      drain_done_q  <= drain_end
+                     | (drain_done_q & !(write_enable & (word == WORD_STATUS) & access_write_data[2]));
     end
   end
 
@@ -228,7 +233,7 @@
   always_comb begin
     case (word)
       WORD_ID:            read_value = ID_VALUE;
-      WORD_STATUS:        read_value = {23'b0, drain_busy, 6'b0, axi_error_q, bound_error_q};
+      WORD_STATUS:        read_value = {23'b0, drain_busy, 5'b0, drain_done_q, axi_error_q, bound_error_q};
       WORD_BASE_LO:       read_value = {base_low_q, 5'b0};
       WORD_BASE_HI:       read_value = {24'b0, base_high_q};
       WORD_AXI_ID:        read_value = {28'b0, axi_id_q};
diff -ru a/rtl/obf_shrink.sv b/rtl/obf_shrink.sv
--- a/rtl/obf_shrink.sv
+++ b/rtl/obf_shrink.sv
@@ -39,6 +39,7 @@
   // Status and counter events
   output logic [ROW_BITS-1:0]               drain_pointer,
   output logic                              drain_busy,
+  output logic                              drain_end,
   output logic                              shrink_accepted,
   output logic                              bound_error
 );
@@ -64,6 +65,7 @@
 
   logic                        accept;
   logic                        finished;
+  logic                        busy_next;
 
   // The bound is compared in the cycle after acceptance and acted on in the
   // next, so the decision that fans out across the spine leaves registers.
@@ -71,6 +73,7 @@
   assign marker_cancel = check_q & below_q;
   assign drain_start   = check_q & !below_q;
   assign finished      = active_q & drain_sent;
+  assign busy_next     = accept | (busy_q & !marker_cancel & !finished);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -86,7 +89,7 @@
       command_q      <= accept;
       check_q        <= command_q;
       active_q       <= drain_start | (active_q & !finished);
-      busy_q         <= accept | (busy_q & !marker_cancel & !finished);
+      busy_q         <= busy_next;
       marker_ready_q <= drain_start | (marker_ready_q & !marker_taken);
       if (drain_start) begin
         pointer_q <= last_q + ROW_BITS'(1);
@@ -114,6 +117,7 @@
   assign marker_ready    = marker_ready_q;
   assign drain_pointer   = pointer_q;
   assign drain_busy      = busy_q;
+  assign drain_end       = busy_q & !busy_next;
   assign shrink_accepted = command_q;
   assign bound_error     = marker_cancel;
 
