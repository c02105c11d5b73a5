diff -ruN A/rtl/nlc_capture.sv B/rtl/nlc_capture.sv
--- a/rtl/nlc_capture.sv
+++ b/rtl/nlc_capture.sv
@@ -340,6 +340,7 @@
 
   nlc_sram cap0_a (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ram_write[0] | ram_read[0]),
     .we    (ram_write[0]),
     .addr  (ram_address[0]),
@@ -349,6 +350,7 @@
 
   nlc_sram cap0_b (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ram_write[1] | ram_read[1]),
     .we    (ram_write[1]),
     .addr  (ram_address[1]),
@@ -358,6 +360,7 @@
 
   nlc_sram cap1_a (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ram_write[2] | ram_read[2]),
     .we    (ram_write[2]),
     .addr  (ram_address[2]),
@@ -367,6 +370,7 @@
 
   nlc_sram cap1_b (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ram_write[3] | ram_read[3]),
     .we    (ram_write[3]),
     .addr  (ram_address[3]),
diff -ruN A/rtl/nlc_estimator.sv B/rtl/nlc_estimator.sv
--- a/rtl/nlc_estimator.sv
+++ b/rtl/nlc_estimator.sv
@@ -1305,6 +1305,7 @@
 
   nlc_sram ref_a (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ref_a_write | ref_a_read),
     .we    (ref_a_write),
     .addr  (ref_a_write ? ref_write_word[8:1] : fetch_word[8:1]),
@@ -1314,6 +1315,7 @@
 
   nlc_sram ref_b (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (ref_b_write | ref_b_read),
     .we    (ref_b_write),
     .addr  (ref_b_write ? ref_write_word[8:1] : fetch_word[8:1]),
diff -ruN A/rtl/nlc_sram.sv B/rtl/nlc_sram.sv
--- a/rtl/nlc_sram.sv
+++ b/rtl/nlc_sram.sv
@@ -1,6 +1,7 @@
-// Single-port 256 x 64 SRAM
+// Single-port 256 x 64 SRAM behind its own clock gate
 module nlc_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +9,19 @@
   output logic [63:0] rdata
 );
 
+  // The macro acts only on an edge with ce high, so ce gates its clock.
+  // Reset is not ORed in, because the macro holds nothing that a reset clears.
+  logic ram_clk;
+
+  nlc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
