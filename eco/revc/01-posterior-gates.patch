--- a/rtl/crfd.sv
+++ b/rtl/crfd.sv
@@ -114,6 +114,7 @@
   logic                        lane_enable;
   logic [LANES-1:0][15:0]      value;
   logic [LANES-1:0][2:0]       pointer;
+  logic                        term_valid_next;
   logic                        term_valid;
   logic                        term_slot;
   logic [GROUP_BITS-1:0]       term_group;
@@ -181,6 +182,7 @@
     .lane_enable         (lane_enable),
     .value               (value),
     .pointer             (pointer),
+    .term_valid_next     (term_valid_next),
     .term_valid          (term_valid),
     .term_slot           (term_slot),
     .term_group          (term_group),
@@ -279,6 +281,8 @@
   ) u_posterior (
     .clk              (clk),
     .reset            (reset),
+    .scan_en          (scan_en),
+    .term_valid_next  (term_valid_next),
     .term_valid       (term_valid),
     .term_slot        (term_slot),
     .term_group       (term_group),
--- /dev/null
+++ b/rtl/crfd_gated_register.sv
@@ -0,0 +1,37 @@
+module crfd_gated_register #(
+  parameter int WIDTH = 64,
+  parameter int GATE_FLOPS = 64
+) (
+  input  logic             clk,
+  input  logic             enable,
+  input  logic             test_enable,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  // equal slices, none wider than GATE_FLOPS, each behind a gate of its own
+  localparam int GATES = (WIDTH + GATE_FLOPS - 1) / GATE_FLOPS;
+
+  for (genvar g = 0; g < GATES; g++) begin : g_gate
+    localparam int FROM = WIDTH * g / GATES;
+    localparam int TO = WIDTH * (g + 1) / GATES;
+
+    logic gated_clock;
+
+    crfd_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (enable),
+      .test_enable (test_enable),
+      .gated_clock (gated_clock)
+    );
+
+    logic [TO-FROM-1:0] stored;
+
+    always_ff @(posedge gated_clock) begin
+      stored <= d[TO-1:FROM];
+    end
+
+    assign q[TO-1:FROM] = stored;
+  end
+
+endmodule
--- a/rtl/crfd_posterior.sv
+++ b/rtl/crfd_posterior.sv
@@ -3,6 +3,8 @@
 ) (
   input  logic                          clk,
   input  logic                          reset,
+  input  logic                          scan_en,
+  input  logic                          term_valid_next,
   input  logic                          term_valid,
   input  logic                          term_slot,
   input  logic [$clog2(64/LANES)-1:0]   term_group,
@@ -41,12 +43,33 @@
     end
   endfunction
 
+  // The sequencer stands far from the gates of the edge terms, so their enable is a copy of term_valid made
+  // here from the sequencer's next state. It equals term_valid in every cycle after the first reset.
+  logic term_enable;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      term_enable <= 1'b0;
+    end else begin
+      term_enable <= term_valid_next;
+    end
+  end
+
   // edge terms wait one cycle for the forward values
   logic [LANES-1:0][4:0][15:0] term_delay;
   tag_t                        term_tag;
 
+  crfd_gated_register #(
+    .WIDTH (LANES * 80)
+  ) u_term_delay (
+    .clk         (clk),
+    .enable      (term_enable),
+    .test_enable (scan_en),
+    .d           (edge_term),
+    .q           (term_delay)
+  );
+
   always_ff @(posedge clk) begin
-    term_delay <= edge_term;
     term_tag.slot <= term_slot;
     term_tag.group <= term_group;
     term_tag.timestep <= term_timestep;
@@ -57,13 +80,14 @@
     end
   end
 
-  // posterior terms, the leaves of the group tree
+  // posterior terms, the leaves of the group tree; the forward values are held at zero outside a term, so that
+  // the adders stay still in the other passes
   logic [LANES-1:0][15:0]      forward_used;
   logic [LANES-1:0][4:0][15:0] weight_next;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      forward_used[l] = term_tag.timestep == 7'd0 ? 16'd0 : forward_value[l];
+      forward_used[l] = !term_tag.valid || term_tag.timestep == 7'd0 ? 16'd0 : forward_value[l];
       for (int c = 0; c < 5; c++) begin
         weight_next[l][c] = saturate(17'(signed'(term_delay[l][c])) + 17'(signed'(forward_used[l])));
       end
@@ -87,9 +111,40 @@
     end
   end
 
+  // one gated register a tree level: the leaves take the terms of term_tag, level k the sums of tree_tag[k-1]
+  logic [2*LANES-1:1][4:0][15:0] node_next_all;
+  logic [LEVELS:0]               node_enable;
+
+  assign node_next_all = {weight_next, node_next};
+
+  always_comb begin
+    node_enable[0] = term_tag.valid;
+    for (int level = 1; level <= LEVELS; level++) begin
+      node_enable[level] = tree_tag[level - 1].valid;
+    end
+  end
+
+  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
+    localparam int NODES = level == 0 ? LANES : LANES >> level;
+    localparam int FROM = 80 * (NODES - 1);
+    localparam int TO = FROM + 80 * NODES;
+
+    logic [TO-FROM-1:0] value;
+
+    crfd_gated_register #(
+      .WIDTH (TO - FROM)
+    ) u_node (
+      .clk         (clk),
+      .enable      (node_enable[level]),
+      .test_enable (scan_en),
+      .d           (node_next_all[TO/80:FROM/80+1]),
+      .q           (value)
+    );
+
+    assign node[TO/80:FROM/80+1] = value;
+  end
+
   always_ff @(posedge clk) begin
-    node[2*LANES-1:LANES] <= weight_next;
-    node[LANES-1:1] <= node_next;
     tree_tag[0].slot <= term_tag.slot;
     tree_tag[0].group <= term_tag.group;
     tree_tag[0].timestep <= term_tag.timestep;
@@ -170,14 +225,21 @@
     );
   end
 
+  logic [4:0][15:0] accumulated_in;
+
+  assign accumulated_in = block_last.group[GROUP_BITS-1:PAIR_LEVELS] == 2'd0 ? block[PAIR_LEVELS] : accumulated_next;
+
+  crfd_gated_register #(
+    .WIDTH (80)
+  ) u_accumulated (
+    .clk         (clk),
+    .enable      (block_last.valid),
+    .test_enable (scan_en),
+    .d           (accumulated_in),
+    .q           (accumulated)
+  );
+
   always_ff @(posedge clk) begin
-    if (block_last.valid) begin
-      if (block_last.group[GROUP_BITS-1:PAIR_LEVELS] == 2'd0) begin
-        accumulated <= block[PAIR_LEVELS];
-      end else begin
-        accumulated <= accumulated_next;
-      end
-    end
     class_slot <= block_last.slot;
     class_timestep <= block_last.timestep;
     if (reset) begin
@@ -213,14 +275,17 @@
   logic        pair_slot;
   logic [6:0]  pair_timestep;
 
+  crfd_gated_register #(
+    .WIDTH (112)
+  ) u_pairs (
+    .clk         (clk),
+    .enable      (class_valid),
+    .test_enable (scan_en),
+    .d           ({pair_12_next, pair_34_next, pair_02_next, pair_01_next, pair_24_next, pair_23_next, accumulated[0]}),
+    .q           ({pair_12, pair_34, pair_02, pair_01, pair_24, pair_23, stay_pair})
+  );
+
   always_ff @(posedge clk) begin
-    pair_12 <= pair_12_next;
-    pair_34 <= pair_34_next;
-    pair_02 <= pair_02_next;
-    pair_01 <= pair_01_next;
-    pair_24 <= pair_24_next;
-    pair_23 <= pair_23_next;
-    stay_pair <= accumulated[0];
     pair_slot <= class_slot;
     pair_timestep <= class_timestep;
     if (reset) begin
@@ -245,9 +310,17 @@
   logic             rest_slot;
   logic [6:0]       rest_timestep;
 
+  crfd_gated_register #(
+    .WIDTH (96)
+  ) u_rests (
+    .clk         (clk),
+    .enable      (pair_valid),
+    .test_enable (scan_en),
+    .d           ({rest_next, stay_pair}),
+    .q           ({rest, stay_rest})
+  );
+
   always_ff @(posedge clk) begin
-    rest <= rest_next;
-    stay_rest <= stay_pair;
     rest_slot <= pair_slot;
     rest_timestep <= pair_timestep;
     if (reset) begin
@@ -267,9 +340,17 @@
 
   crfd_lse2 u_normalizer (.a(rest[0]), .b(stay_rest), .max_mode(1'b0), .y(normalizer_next), .b_greater());
 
+  crfd_gated_register #(
+    .WIDTH (96)
+  ) u_normalizer_register (
+    .clk         (clk),
+    .enable      (rest_valid),
+    .test_enable (scan_en),
+    .d           ({normalizer_next, rest}),
+    .q           ({normalizer, rest_delay})
+  );
+
   always_ff @(posedge clk) begin
-    normalizer <= normalizer_next;
-    rest_delay <= rest;
     normalizer_slot <= rest_slot;
     normalizer_timestep <= rest_timestep;
     if (reset) begin
@@ -281,26 +362,35 @@
 
   // qualities, held until the next window's
   logic signed [16:0] margin [5];
+  logic [4:0][7:0]    quality_next;
 
   always_comb begin
     for (int c = 0; c < 5; c++) begin
       margin[c] = 17'(signed'(normalizer)) - 17'(signed'(rest_delay[c]));
+      if (margin[c] < 17'sd0) begin
+        quality_next[c] = 8'd0;
+      end else if (margin[c] > 17'sd255) begin
+        quality_next[c] = 8'd255;
+      end else begin
+        quality_next[c] = margin[c][7:0];
+      end
     end
   end
 
+  crfd_gated_register #(
+    .WIDTH (40)
+  ) u_quality (
+    .clk         (clk),
+    .enable      (normalizer_valid),
+    .test_enable (scan_en),
+    .d           (quality_next),
+    .q           (quality)
+  );
+
   always_ff @(posedge clk) begin
     if (normalizer_valid) begin
       quality_slot <= normalizer_slot;
       quality_timestep <= normalizer_timestep;
-      for (int c = 0; c < 5; c++) begin
-        if (margin[c] < 17'sd0) begin
-          quality[c] <= 8'd0;
-        end else if (margin[c] > 17'sd255) begin
-          quality[c] <= 8'd255;
-        end else begin
-          quality[c] <= margin[c][7:0];
-        end
-      end
     end
     if (reset) begin
       quality_valid <= 1'b0;
@@ -334,6 +424,10 @@
 
   assert property (@(posedge clk) disable iff (reset || !reset_seen)
     !quality_valid || $past(term_valid && term_group == LAST_GROUP, LATENCY));
+
+  // the edge terms' enable is term_valid, made from the sequencer's next state
+  assert property (@(posedge clk) disable iff (reset || !reset_seen)
+    term_enable == term_valid);
 `endif
 
 endmodule
--- a/rtl/crfd_sequencer.sv
+++ b/rtl/crfd_sequencer.sv
@@ -46,6 +46,7 @@
   input  logic [LANES-1:0][15:0]       value,
   input  logic [LANES-1:0][2:0]        pointer,
 
+  output logic                         term_valid_next,
   output logic                         term_valid,
   output logic                         term_slot,
   output logic [GROUP_BITS-1:0]        term_group,
@@ -281,6 +282,7 @@
 
   // posterior terms and forward values
   always_comb begin
+    term_valid_next = r1_valid && r1_pass == P2;
     term_valid = stage_valid[2] && stage_pass[2] == P2;
     term_slot = stage_slot[2];
     term_group = stage_group[2];
