--- a/rtl/crfd.sv
+++ b/rtl/crfd.sv
@@ -351,6 +351,7 @@
   crfd_chain u_chain (
     .clk              (clk),
     .reset            (reset),
+    .scan_en          (scan_en),
     .chain_in_data    (chain_in_data),
     .chain_in_valid   (chain_in_valid),
     .chain_in_credit  (chain_in_credit),
--- a/rtl/crfd_chain.sv
+++ b/rtl/crfd_chain.sv
@@ -1,6 +1,7 @@
 module crfd_chain (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   input  logic [63:0] chain_in_data,
   input  logic        chain_in_valid,
@@ -49,9 +50,19 @@
       merge_count <= merge_count + 4'(west_valid) - 4'(merge_pop);
       chain_in_credit <= 4'd8 - merge_count - 4'(west_valid);
     end
-    if (west_valid) begin
-      merge[merge_write] <= west_data;
-    end
+  end
+
+  // one gate an entry, opened by the beat that the entry takes
+  for (genvar e = 0; e < 8; e++) begin : g_merge
+    crfd_gated_register #(
+      .WIDTH (64)
+    ) u_entry (
+      .clk         (clk),
+      .enable      (west_valid && merge_write == 3'(e)),
+      .test_enable (scan_en),
+      .d           (west_data),
+      .q           (merge[e])
+    );
   end
 
 `ifndef SYNTHESIS
