--- /dev/null
+++ b/rtl/crfd16d.sv
@@ -0,0 +1,53 @@
+module crfd16d #(
+`ifdef CRFD_REVISION
+  parameter int REVISION = `CRFD_REVISION
+`else
+  parameter int REVISION = 0
+`endif
+) (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic [7:0]   scan_in,
+  output logic [7:0]   scan_out,
+
+  input  logic [639:0] score_tdata,
+  input  logic         score_tvalid,
+  output logic         score_tready,
+  input  logic         score_tlast,
+  input  logic         score_tuser,
+  input  logic         score_tid,
+
+  input  logic [63:0]  chain_in_data,
+  input  logic         chain_in_valid,
+  output logic [3:0]   chain_in_credit,
+
+  output logic [63:0]  chain_out_data,
+  output logic         chain_out_valid,
+  input  logic [3:0]   chain_out_credit
+);
+
+  crfd #(
+    .LANES    (16),
+    .REVISION (REVISION)
+  ) u_crfd (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .scan_in          (scan_in),
+    .scan_out         (scan_out),
+    .score_tdata      (score_tdata),
+    .score_tvalid     (score_tvalid),
+    .score_tready     (score_tready),
+    .score_tlast      (score_tlast),
+    .score_tuser      (score_tuser),
+    .score_tid        (score_tid),
+    .chain_in_data    (chain_in_data),
+    .chain_in_valid   (chain_in_valid),
+    .chain_in_credit  (chain_in_credit),
+    .chain_out_data   (chain_out_data),
+    .chain_out_valid  (chain_out_valid),
+    .chain_out_credit (chain_out_credit)
+  );
+
+endmodule
