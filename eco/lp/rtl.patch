diff -ruN a/rtl/obf.sv b/rtl/obf.sv
--- a/rtl/obf.sv
+++ b/rtl/obf.sv
@@ -291,6 +291,7 @@
   obf_drain_merge u_drain_merge (
     .clk                (clk),
     .reset_n            (core_reset_n),
+    .scan_en            (scan_en),
     .drain_valid        (drain_valid),
     .drain_data         (drain_data),
     .drain_credit       (drain_credit),
diff -ruN a/rtl/obf_bank.sv b/rtl/obf_bank.sv
--- a/rtl/obf_bank.sv
+++ b/rtl/obf_bank.sv
@@ -181,6 +181,7 @@
   for (genvar macro = 0; macro < MACROS; macro++) begin : g_memory
     obf_row_sram u_memory (
       .clk          (clk),
+      .scan_en      (scan_en),
       .chip_enable  (memory_enable[macro]),
       .write_enable (memory_write[macro]),
       .address      (memory_address[macro]),
diff -ruN a/rtl/obf_drain_merge.sv b/rtl/obf_drain_merge.sv
--- a/rtl/obf_drain_merge.sv
+++ b/rtl/obf_drain_merge.sv
@@ -7,6 +7,7 @@
 (
   input  logic                              clk,
   input  logic                              reset_n,
+  input  logic                              scan_en,
 
   // Bank drain outputs
   input  logic [BANKS-1:0]                  drain_valid,
@@ -213,6 +214,7 @@
 
     obf_staging_sram u_sram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (write | read),
       .write      (write),
       .address    (write ? fill_index_q : read_index),
diff -ruN a/rtl/obf_row_sram.sv b/rtl/obf_row_sram.sv
--- a/rtl/obf_row_sram.sv
+++ b/rtl/obf_row_sram.sv
@@ -6,6 +6,7 @@
   import obf_pkg::*;
 (
   input  logic                          clk,
+  input  logic                          scan_en,
   input  logic                          chip_enable,
   input  logic                          write_enable,
   input  logic [$clog2(MACRO_ROWS)-1:0] address,
@@ -13,8 +14,19 @@
   output logic [DATA_BITS-1:0]          read_data
 );
 
+  logic macro_clk;
+
+  // The macro does nothing on an edge without chip enable, so its clock runs
+  // only on the edges that it takes.
+  obf_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/obf_staging_sram.sv b/rtl/obf_staging_sram.sv
--- a/rtl/obf_staging_sram.sv
+++ b/rtl/obf_staging_sram.sv
@@ -4,6 +4,7 @@
 
 module obf_staging_sram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -11,12 +12,22 @@
   output logic [255:0] read_data
 );
 
+  logic macro_clk;
+
+  // Clock only on the edges that the macro takes
+  obf_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
