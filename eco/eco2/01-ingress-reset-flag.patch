--- a/rtl/crfd16.sv
+++ b/rtl/crfd16.sv
@@ -1,4 +1,10 @@
-module crfd16 (
+module crfd16 #(
+`ifdef CRFD_REVISION
+  parameter int REVISION = `CRFD_REVISION
+`else
+  parameter int REVISION = 0
+`endif
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -22,7 +28,8 @@
 );
 
   crfd #(
-    .LANES (16)
+    .LANES    (16),
+    .REVISION (REVISION)
   ) u_crfd (
     .clk              (clk),
     .rst_n            (rst_n),
--- a/rtl/crfd.sv
+++ b/rtl/crfd.sv
@@ -1,5 +1,6 @@
 module crfd #(
-  parameter int LANES = 8
+  parameter int LANES = 8,
+  parameter int REVISION = 0
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -55,7 +56,9 @@
   logic [63:0]                 status_beat;
   logic                        status_taken;
 
-  crfd_ingress u_ingress (
+  crfd_ingress #(
+    .REVISION (REVISION)
+  ) u_ingress (
     .clk            (clk),
     .rst_n          (rst_n),
     .reset          (reset),
--- a/rtl/crfd_ingress.sv
+++ b/rtl/crfd_ingress.sv
@@ -1,4 +1,6 @@
-module crfd_ingress (
+module crfd_ingress #(
+  parameter int REVISION = 0
+) (
   input  logic                         clk,
   input  logic                         rst_n,
   input  logic                         reset,
@@ -384,6 +386,17 @@
     end
   endfunction
 
+  // reset flag, cleared by a status request
+  logic reset_flag;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_flag <= 1'b1;
+    end else if (status_request) begin
+      reset_flag <= 1'b0;
+    end
+  end
+
   // status beat
   logic [1:0][23:0] slot_status;
   logic [1:0][2:0]  phase;
@@ -408,7 +421,7 @@
       status_valid <= 1'b0;
     end
     if (status_request) begin
-      status_beat <= {2'b10, head_stream, head_slot, 6'd0, slot_status[1], slot_status[0]};
+      status_beat <= {2'b10, head_stream, head_slot, 4'(REVISION), 1'b0, reset_flag, slot_status[1], slot_status[0]};
     end
   end
 
