diff -ruN a/rtl/ete_csr.sv b/rtl/ete_csr.sv
--- a/rtl/ete_csr.sv
+++ b/rtl/ete_csr.sv
@@ -7,6 +7,7 @@
   // REGISTER CLOCK
   input  logic         axil_clk,
   input  logic         axil_rst,
+  input  logic         axil_rst_next,  // next state of axil_rst: high from the edge that first samples axil_rst_n low
 
   // AXI4-LITE SLAVE
   input  logic [13:0]  s_axil_awaddr,
@@ -182,8 +183,8 @@
       aw_held <= aw_held_next;
       w_held <= w_held_next;
       s_axil_bvalid <= bvalid_next;
-      s_axil_awready <= ~aw_held_next & ~bvalid_next & ~read_busy_next;
-      s_axil_wready <= ~w_held_next & ~bvalid_next & ~read_busy_next;
+      s_axil_awready <= ~axil_rst_next & ~aw_held_next & ~bvalid_next & ~read_busy_next;
+      s_axil_wready <= ~axil_rst_next & ~w_held_next & ~bvalid_next & ~read_busy_next;
     end
   end
 
@@ -324,7 +325,7 @@
       ar_held <= ar_held_next;
       win_req <= win_req_next;
       s_axil_rvalid <= rvalid_next;
-      s_axil_arready <= ~read_busy_next & ~write_busy_next;
+      s_axil_arready <= ~axil_rst_next & ~read_busy_next & ~write_busy_next;
     end
   end
 
diff -ruN a/rtl/ete_ingest.sv b/rtl/ete_ingest.sv
--- a/rtl/ete_ingest.sv
+++ b/rtl/ete_ingest.sv
@@ -2,6 +2,7 @@
 module ete_ingest (
   input  logic        clk,
   input  logic        rst,
+  input  logic        rst_next,        // next state of rst: high from the edge that first samples rst_n low
   input  logic        scan_en,
 
   input  logic [63:0] pt_tdata,
@@ -94,11 +95,13 @@
 
   // While last_allowed is low, ready is raised only for a beat already seen waiting without
   // pt_tlast. The source must hold a waiting beat, so the pt_tlast beat is never accepted then.
+  // Ready falls at the edge that first samples rst_n low, so no beat is taken at the edge at which
+  // the registered reset begins to act.
   always_ff @(posedge clk) begin
     if (rst) begin
       tready_q <= 1'b0;
     end else begin
-      tready_q <= ~busy_next & (last_allowed | (beat_waiting & ~pt_tlast));
+      tready_q <= ~rst_next & ~busy_next & (last_allowed | (beat_waiting & ~pt_tlast));
     end
   end
 
diff -ruN a/rtl/getxo_ete.sv b/rtl/getxo_ete.sv
--- a/rtl/getxo_ete.sv
+++ b/rtl/getxo_ete.sv
@@ -50,6 +50,13 @@
 
   logic rst;
   logic axil_rst;
+  logic rst_next;
+  logic axil_rst_next;
+
+  // A ready output is cleared from the edge that first samples its reset input low: its register takes
+  // the registered reset's next state as well as the registered reset.
+  assign rst_next = ~rst_n;
+  assign axil_rst_next = ~axil_rst_n;
 
   always_ff @(posedge clk) begin
     rst <= ~rst_n;
@@ -87,6 +94,7 @@
     .rst                 (rst),
     .axil_clk            (axil_clk),
     .axil_rst            (axil_rst),
+    .axil_rst_next       (axil_rst_next),
     .s_axil_awaddr       (s_axil_awaddr),
     .s_axil_awvalid      (s_axil_awvalid),
     .s_axil_awready      (s_axil_awready),
@@ -168,6 +176,7 @@
   ete_ingest u_ingest (
     .clk           (clk),
     .rst           (rst),
+    .rst_next      (rst_next),
     .scan_en       (scan_en),
     .pt_tdata      (pt_tdata),
     .pt_tvalid     (pt_tvalid),
