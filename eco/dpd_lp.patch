diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv	2026-12-25 13:53:38.309961578 +0000
+++ b/rtl/dpd_capture.sv	2026-12-25 13:53:38.456471042 +0000
@@ -147,21 +147,23 @@
     end
 
     dpd_capture_ram u_code_ram (
-        .clk    (clk),
-        .enable (code_enable),
-        .write  (code_write),
-        .addr   (code_addr),
-        .wdata  (code_wdata),
-        .rdata  (rd_code)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .enable  (code_enable),
+        .write   (code_write),
+        .addr    (code_addr),
+        .wdata   (code_wdata),
+        .rdata   (rd_code)
     );
 
     dpd_capture_ram u_res_ram (
-        .clk    (clk),
-        .enable (res_enable),
-        .write  (res_write),
-        .addr   (res_addr),
-        .wdata  (res_wdata),
-        .rdata  (rd_res)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .enable  (res_enable),
+        .write   (res_write),
+        .addr    (res_addr),
+        .wdata   (res_wdata),
+        .rdata   (rd_res)
     );
 
 endmodule
diff -ruN a/rtl/dpd_capture_ram.sv b/rtl/dpd_capture_ram.sv
--- a/rtl/dpd_capture_ram.sv	2026-12-25 13:53:38.305858624 +0000
+++ b/rtl/dpd_capture_ram.sv	2026-12-25 13:53:38.313776511 +0000
@@ -1,5 +1,6 @@
 module dpd_capture_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        enable,
     input  logic        write,
     input  logic [7:0]  addr,
@@ -7,8 +8,18 @@
     output logic [31:0] rdata
 );
 
+    // the macro ignores an edge with ce_in low, so its clock runs only with the enable
+    logic macro_clock;
+
+    dpd_clock_gate u_macro_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .gclk        (macro_clock)
+    );
+
     fakeram7_256x32 u_macro (
-        .clk    (clk),
+        .clk    (macro_clock),
         .ce_in  (enable),
         .we_in  (write),
         .addr_in(addr),
diff -ruN a/rtl/dpd_glitch.sv b/rtl/dpd_glitch.sv
--- a/rtl/dpd_glitch.sv	2026-12-25 13:53:38.311596063 +0000
+++ b/rtl/dpd_glitch.sv	2026-12-25 13:53:38.456235020 +0000
@@ -29,6 +29,7 @@
 
     dpd_table_ram u_table (
         .clk     (clk),
+        .scan_en (scan_en),
         .rd_en   (read_enable),
         .rd_addr (read_address),
         .rd_data (rd_data),
diff -ruN a/rtl/dpd_table_ram.sv b/rtl/dpd_table_ram.sv
--- a/rtl/dpd_table_ram.sv	2026-12-25 13:53:38.308024205 +0000
+++ b/rtl/dpd_table_ram.sv	2026-12-25 13:53:38.316238247 +0000
@@ -1,5 +1,6 @@
 module dpd_table_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        rd_en,
     input  logic [6:0]  rd_addr,
     output logic [63:0] rd_data,
@@ -9,12 +10,22 @@
     input  logic [63:0] wr_mask
 );
 
+    // the write port ignores an edge with wen_in low, so its clock runs only with the write enable
+    logic write_clock;
+
+    dpd_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (wr_en),
+        .test_enable (scan_en),
+        .gclk        (write_clock)
+    );
+
     fakeregfile_128x64 u_macro (
         .rclk      (clk),
         .ren_in    (rd_en),
         .raddr_in  (rd_addr),
         .rdata_out (rd_data),
-        .wclk      (clk),
+        .wclk      (write_clock),
         .wen_in    (wr_en),
         .waddr_in  (wr_addr),
         .wdata_in  (wr_data),
