--- a/tb/crfd_tb.sv
+++ b/tb/crfd_tb.sv
@@ -10,6 +10,11 @@
   localparam int MAX_SCORES = 32768;
   localparam int MAX_EXPECT = 8192;
   localparam logic [63:0] END_MARK = 64'hffff_ffff_ffff_ffff;
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+
+  // discard counts and their reports
+  localparam int DISCARDS_MAX = 2047;
+  localparam int REPORT_EXPONENTS = 10;
 
   // error flags
   localparam int BAD_LENGTH = 0;
@@ -165,6 +170,7 @@
   int           chunk_fill = 0;
   int           score_fill = 0;
   int           expect_fill = 0;
+  logic [5:0]   report_table [DISCARDS_MAX + 1];
 
   function automatic int ck_length(int c);
     return int'(chunk_mem[c][7:0]);
@@ -241,6 +247,9 @@
   int       open_serial [2] = '{0, 0};
   bit       open_intact [2] = '{1'b0, 1'b0};
   bit [4:0] flags [2] = '{5'd0, 5'd0};
+  int       discards [2] = '{0, 0};
+  int       discards_past_max [2] = '{0, 0};
+  bit [15:0] reported_exponents [2] = '{16'd0, 16'd0};
   int       done_chunks [2] = '{0, 0};
   int       last_accept [2] = '{-1000, -1000};
   int       last_rx [2] = '{-1000, -1000};
@@ -345,9 +354,9 @@
   endfunction
 
   function automatic string status_text(logic [63:0] b);
-    return $sformatf("%016h (stream %0d slot %0d | s0 err %05b phase %0d tr %0d em %0d chunks %0d | s1 err %05b phase %0d tr %0d em %0d chunks %0d)",
-                     b, b[61:55], b[54], b[4:0], b[7:5], b[8], b[9], b[17:10],
-                     b[28:24], b[31:29], b[32], b[33], b[41:34]);
+    return $sformatf("%016h (stream %0d slot %0d | s0 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d | s1 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d)",
+                     b, b[61:55], b[54], b[4:0], b[7:5], b[8], b[9], b[17:10], b[23:20], b[19:18],
+                     b[28:24], b[31:29], b[32], b[33], b[41:34], b[47:44], b[43:42]);
   endfunction
 
   task automatic end_run();
@@ -382,11 +391,11 @@
     for (int i = chunk_fill; i < MAX_CHUNKS; i++) chunk_mem[i] = END_MARK;
     for (int i = score_fill; i < MAX_SCORES; i++) score_mem[i] = '1;
     for (int i = expect_fill; i < MAX_EXPECT; i++) expect_mem[i] = END_MARK;
-    path = {"tests/cases/", name, ".chunks.hex"};
+    path = {CASE_FOLDER, name, ".chunks.hex"};
     $readmemh(path, chunk_mem, chunk_fill);
-    path = {"tests/cases/", name, ".scores.hex"};
+    path = {CASE_FOLDER, name, ".scores.hex"};
     $readmemh(path, score_mem, score_fill);
-    path = {"tests/cases/", name, ".expect.hex"};
+    path = {CASE_FOLDER, name, ".expect.hex"};
     $readmemh(path, expect_mem, expect_fill);
 
     top_score = score_fill;
@@ -423,6 +432,18 @@
     $display("case %s: %0d chunks", name, number);
   endtask
 
+  // the report of every discard count, with a marker that no report takes so that a short file shows
+  task automatic load_report_table();
+    string path;
+    int missing;
+    path = {CASE_FOLDER, "discard_report.hex"};
+    for (int c = 0; c <= DISCARDS_MAX; c++) report_table[c] = '1;
+    $readmemh(path, report_table);
+    missing = 0;
+    for (int c = 0; c <= DISCARDS_MAX; c++) if (report_table[c] === '1 || $isunknown(report_table[c])) missing++;
+    if (missing > 0) fail($sformatf("%s: %0d of %0d discard reports missing", path, missing, DISCARDS_MAX + 1));
+  endtask
+
   // expected result queues
   function automatic int exp_size(int s);
     return s == 0 ? exp_q0.size() : exp_q1.size();
@@ -508,13 +529,25 @@
     end
   endtask
 
+  task automatic discard_beat(int s);
+    if (discards[s] < DISCARDS_MAX) discards[s]++;
+    else discards_past_max[s]++;
+  endtask
+
   task automatic score_beat(int s, bit last);
     case (state[s])
-      IDLE: flags[s][IDLE_BEAT] = 1'b1;
-      CLOSED: flags[s][MISSING_CONFIG] = 1'b1;
+      IDLE: begin
+        flags[s][IDLE_BEAT] = 1'b1;
+        discard_beat(s);
+      end
+      CLOSED: begin
+        flags[s][MISSING_CONFIG] = 1'b1;
+        discard_beat(s);
+      end
       default: begin
         if (last != (count[s] == 4 * open_length[s] - 1)) begin
           flags[s][MISPLACED_LAST] = 1'b1;
+          discard_beat(s);
           abort_chunk(s);
         end else begin
           count[s]++;
@@ -543,8 +576,10 @@
       f[4:0] = flags[x];
       f[7:5] = 3'(phase_code(x));
       f[17:10] = 8'(done_chunks[x]);
+      f[23:18] = report_table[discards[x]];
       e.value[24 * x +: 24] = f;
       flags[x] = '0;
+      discards[x] = 0;
       e.quiet[x] = (cycle - last_accept[x]) >= 16;
       e.exact[x] = busy_exact(x);
     end
@@ -592,6 +627,7 @@
     for (int s = 0; s < 2; s++) begin
       state[s] = IDLE;
       flags[s] = '0;
+      discards[s] = 0;
       done_chunks[s] = 0;
     end
     exp_q0.delete();
@@ -628,6 +664,7 @@
       end
       mask[24 * x +: 5] = '1;
       mask[24 * x + 18 +: 6] = '1;
+      reported_exponents[x][e.value[24 * x + 20 +: 4]] = 1'b1;
       if (phase_ok) begin
         mask[24 * x + 5 +: 3] = '1;
         phase_checks++;
@@ -1912,6 +1949,140 @@
     wait_idle();
   endtask
 
+  // n score beats that slot s discards from the idle or closed state: groups of four, then for the remainder r a
+  // start and a group with tlast set on beat 4 - r, which aborts the chunk with r beats discarded
+  task automatic push_discards(int c, int s, int n);
+    for (int i = 0; i < n / 4; i++) push_group(s, step_group(c, s, 1, 0));
+    if (n % 4 != 0) begin
+      group_t g;
+      push_group(s, config_group(s, ck_length(c), ck_bias(c), ck_stream(c), 1'b1, 1'b0, c, 1'b0));
+      g = step_group(c, s, 1, 0);
+      g.last_set = 4 - n % 4;
+      push_group(s, g);
+    end
+  endtask
+
+  task automatic run_discards();
+    int first;
+    int n;
+    int shortest;
+    int longer;
+    int sweep [14];
+    sweep = '{0, 1, 2, 3, 7, 9, 23, 55, 127, 159, 383, 895, 1224, 2200};
+    load_case("errors", first, n);
+    shortest = -1;
+    longer = -1;
+    for (int i = 0; i < n; i++) begin
+      int c;
+      c = first + i;
+      if (!ck_sendable(c) || ck_abort(c)) continue;
+      if (shortest < 0 || ck_length(c) < ck_length(shortest)) shortest = c;
+      if (ck_length(c) >= 2 && (longer < 0 || ck_length(c) < ck_length(longer))) longer = c;
+    end
+    if (shortest < 0 || longer < 0) begin
+      fail("errors case has no whole chunk longer than one timestep");
+      return;
+    end
+
+    // each kind of discard alone on each slot: idle, closed, tlast set early, tlast clear on the last beat
+    for (int s = 0; s < 2; s++) begin
+      group_t q [$];
+      push_discards(longer, s, 4);
+      wait_idle();
+      push_status(s);
+      wait_idle();
+      push_chunk(shortest, s);
+      push_discards(longer, s, 8);
+      wait_idle();
+      push_status(1 - s);
+      wait_idle();
+      push_discards(longer, s, 1);
+      wait_idle();
+      push_status(s);
+      wait_idle();
+      build_chunk(shortest, s, MAL_MISPLACED_LAST, 1, q);
+      while (q.size() > 1 + ck_length(shortest)) void'(q.pop_back());
+      append(s, q);
+      wait_idle();
+      push_status(s);
+      wait_idle();
+    end
+
+    // configuration beats that raise a flag or carry neither start nor status, which count no discard, and a chunk
+    // aborted by a start in P2 whose later beats are discarded
+    for (int s = 0; s < 2; s++) begin
+      push_group(s, config_group(s, 0, 0, 9, 1'b1, 1'b0, -1, 1'b0));
+      push_group(s, config_group(s, 200, 3, 9, 1'b0, 1'b0, -1, 1'b0));
+      push_chunk(longer, s, MAL_CONFIG_IN_PASS, 0);
+      push_chunk(shortest, s);
+      wait_idle();
+      push_status(s);
+      wait_idle();
+      push_chunk(longer, s, MAL_BAD_LENGTH, 3);
+      wait_idle();
+      push_status(1 - s);
+      wait_idle();
+    end
+
+    // every exponent up to saturation, the counts of slot 1 in reverse order
+    for (int i = 0; i < $size(sweep); i++) begin
+      push_discards(longer, 0, sweep[i]);
+      push_discards(longer, 1, sweep[$size(sweep) - 1 - i]);
+      wait_idle();
+      push_status(i % 2);
+      wait_idle();
+    end
+
+    // requests between the discards of both slots, beat by beat, and two back to back
+    beat_order = 1'b1;
+    push_discards(longer, 0, 150);
+    push_discards(longer, 1, 21);
+    push_status(1);
+    push_discards(longer, 1, 30);
+    begin
+      group_t pair;
+      group_t second;
+      pair = status_group(1);
+      second = status_group(1);
+      pair.pair = 1'b1;
+      pair.data2 = second.data;
+      push_group(1, pair);
+    end
+    push_discards(longer, 1, 13);
+    wait_idle();
+    push_status(0);
+    wait_idle();
+    beat_order = 1'b0;
+
+    // a reset with discards counted, then one while they arrive
+    push_discards(longer, 0, 77);
+    push_discards(longer, 1, 301);
+    wait_idle();
+    pulse_reset(4);
+    wait_idle();
+    push_discards(longer, 0, 5);
+    push_discards(longer, 1, 6);
+    wait_idle();
+    push_status(1);
+    wait_idle();
+    push_discards(longer, 0, 400);
+    push_discards(longer, 1, 402);
+    wait_cycles(300);
+    pulse_reset(4);
+    wait_idle();
+    push_status(0);
+    wait_idle();
+
+    for (int s = 0; s < 2; s++) begin
+      if (reported_exponents[s][REPORT_EXPONENTS-1:0] != '1 || discards_past_max[s] == 0)
+        fail($sformatf("bench: %s reported exponents %010b, %0d beats past saturation", slot_name(s),
+                       reported_exponents[s][REPORT_EXPONENTS-1:0], discards_past_max[s]));
+    end
+    $display("discards: exponents %010b and %010b reported, %0d and %0d beats past saturation",
+             reported_exponents[0][REPORT_EXPONENTS-1:0], reported_exponents[1][REPORT_EXPONENTS-1:0],
+             discards_past_max[0], discards_past_max[1]);
+  endtask
+
   initial begin : runs
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -1935,6 +2106,7 @@
     if (seq_state == 0) seq_state = 1;
     if (eng_state == 0) eng_state = 1;
     $display("run %s, seed %0d, %s order, period %0.3f ns", test, seed, order, period_ns);
+    load_report_table();
     wait_cycles(8);
     rst_n = 1'b1;
     if (test == "workload") run_workload();
@@ -1947,6 +2119,7 @@
     else if (test == "saturation") run_case("saturation");
     else if (test == "ties") run_ties();
     else if (test == "random") run_random();
+    else if (test == "discards") run_discards();
     else fail($sformatf("unknown run %s", test));
     finish_run();
   end
