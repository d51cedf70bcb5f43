--- a/rtl/crfd.sv
+++ b/rtl/crfd.sv
@@ -356,6 +356,7 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .reset            (reset),
+    .scan_en          (scan_en),
     .chain_in_data    (chain_in_data),
     .chain_in_valid   (chain_in_valid),
     .chain_in_credit  (chain_in_credit),
--- a/rtl/crfd_chain.sv
+++ b/rtl/crfd_chain.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        reset,
+  input  logic        scan_en,
 
   input  logic [63:0] chain_in_data,
   input  logic        chain_in_valid,
@@ -48,9 +49,19 @@
       merge_read <= merge_read + 3'(merge_pop);
       merge_count <= merge_count + 4'(west_valid) - 4'(merge_pop);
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
 
   // credit falls at the edge that first samples rst_n low, one edge ahead of the internal reset, so that no
