diff -ruN a/rtl/top/musca_sram_256x128.sv b/rtl/top/musca_sram_256x128.sv
--- a/rtl/top/musca_sram_256x128.sv
+++ b/rtl/top/musca_sram_256x128.sv
@@ -1,6 +1,7 @@
 // 256 x 128 single-port SRAM of the kit.
 module musca_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,18 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
+  // The macro sees a clock edge only in cycles with ce high. scan_en holds the gate open in shift.
+  logic macro_clk;
+
+  musca_clock_gate u_gate (
     .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(macro_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff -ruN a/rtl/top/musca_sram_256x64.sv b/rtl/top/musca_sram_256x64.sv
--- a/rtl/top/musca_sram_256x64.sv
+++ b/rtl/top/musca_sram_256x64.sv
@@ -1,6 +1,7 @@
 // 256 x 64 single-port SRAM of the kit.
 module musca_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +9,18 @@
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  // The macro sees a clock edge only in cycles with ce high. scan_en holds the gate open in shift.
+  logic macro_clk;
+
+  musca_clock_gate u_gate (
     .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
diff -ruN a/rtl/top/musca_top.sv b/rtl/top/musca_top.sv
--- a/rtl/top/musca_top.sv
+++ b/rtl/top/musca_top.sv
@@ -84,6 +84,7 @@
 
     musca_sram_256x128 u_sram (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(write_here | read_here),
       .we(write_here),
       .addr(write_here ? est_write_addr : est_read_addr),
@@ -221,6 +222,7 @@
 
   musca_sram_256x128 u_result_ram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(result_write | result_read),
     .we(result_write),
     .addr(result_write ? result_write_addr : result_read_addr),
@@ -275,6 +277,7 @@
 
   musca_sram_256x64 u_curve_ram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(curve_write | curve_read),
     .we(curve_write),
     .addr(curve_write ? curve_write_addr : curve_read_addr),
