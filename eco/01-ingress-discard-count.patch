--- a/rtl/crfd_ingress.sv
+++ b/rtl/crfd_ingress.sv
@@ -354,6 +354,36 @@
     end
   end
 
+  // discarded score beats of each slot, cleared by a status request
+  logic [1:0]       discard;
+  logic [1:0][10:0] discards;
+
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      discard[s] = raised[s][IDLE_BEAT] || raised[s][MISSING_CONFIG] || raised[s][MISPLACED_LAST];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (reset || status_request) begin
+        discards[s] <= 11'd0;
+      end else if (discard[s] && discards[s] != 11'd2047) begin
+        discards[s] <= discards[s] + 11'd1;
+      end
+    end
+  end
+
+  // 4-bit exponent and 2-bit mantissa, rounded down
+  function automatic logic [5:0] discard_report(logic [10:0] value);
+    discard_report = {4'd0, value[1:0]};
+    for (int k = 2; k < 11; k++) begin
+      if (value[k]) begin
+        discard_report = {4'(k - 1), value[k-1 -: 2]};
+      end
+    end
+  endfunction
+
   // status beat
   logic [1:0][23:0] slot_status;
   logic [1:0][2:0]  phase;
@@ -365,7 +395,7 @@
         CLOSED: phase[s] = 3'd1;
         default: phase[s] = 3'd0;
       endcase
-      slot_status[s] = {6'd0, chunks[s], emitting[s], tracing[s], phase[s], errors[s]};
+      slot_status[s] = {discard_report(discards[s]), chunks[s], emitting[s], tracing[s], phase[s], errors[s]};
     end
   end
 
