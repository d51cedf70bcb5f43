--- a/tb/crfd_tb.sv
+++ b/tb/crfd_tb.sv
@@ -10,7 +10,14 @@
   localparam int MAX_SCORES = 32768;
   localparam int MAX_EXPECT = 8192;
   localparam logic [63:0] END_MARK = 64'hffff_ffff_ffff_ffff;
-  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/eco2/src/tests/cases/";
+
+  // metal revision in status bits [53:50]
+`ifdef CRFD_REVISION
+  localparam int REVISION = `CRFD_REVISION;
+`else
+  localparam int REVISION = 0;
+`endif
 
   // discard counts and their reports
   localparam int DISCARDS_MAX = 2047;
@@ -105,6 +112,8 @@
     bit [1:0]    exact;
     int          touched0;
     int          touched1;
+    int          resets;
+    int          since_reset;
   } status_t;
 
   typedef struct {
@@ -251,6 +260,8 @@
   int       discards_past_max [2] = '{0, 0};
   bit [15:0] reported_exponents [2] = '{16'd0, 16'd0};
   int       done_chunks [2] = '{0, 0};
+  bit       reset_flag = 1'b0;
+  int       since_reset = 0;
   int       last_accept [2] = '{-1000, -1000};
   int       last_rx [2] = '{-1000, -1000};
   int       last_start [2] = '{-1000, -1000};
@@ -343,6 +354,15 @@
   int       shared_stream_beats = 0;
   int       busy_checks = 0;
 
+  // checks of status bits [53:48]
+  int       field_checks = 0;
+  int       flagged_resets = 0;
+  int       flag_resets = 0;
+  int       second_zeros = 0;
+  int       first_cycle_requests = 0;
+  bit       lost_waiting = 1'b0;
+  int       lost_flagged = 0;
+
   // reporting
   function automatic string slot_name(int s);
     return s == 0 ? "slot 0" : "slot 1";
@@ -354,14 +374,16 @@
   endfunction
 
   function automatic string status_text(logic [63:0] b);
-    return $sformatf("%016h (stream %0d slot %0d | s0 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d | s1 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d)",
-                     b, b[61:55], b[54], b[4:0], b[7:5], b[8], b[9], b[17:10], b[23:20], b[19:18],
+    return $sformatf("%016h (stream %0d slot %0d revision %0d zero %0d reset %0d | s0 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d | s1 err %05b phase %0d tr %0d em %0d chunks %0d discards %0d.%0d)",
+                     b, b[61:55], b[54], b[53:50], b[49], b[48], b[4:0], b[7:5], b[8], b[9], b[17:10], b[23:20], b[19:18],
                      b[28:24], b[31:29], b[32], b[33], b[41:34], b[47:44], b[43:42]);
   endfunction
 
   task automatic end_run();
     if (ended) return;
     ended = 1'b1;
+    $display("status fields: %0d status beats with [53:48] checked at revision %0d, reset flag checked after %0d of %0d resets, %0d second beats at 0, %0d requests taken at E(b+2), %0d waiting beats lost and then flagged",
+             field_checks, REVISION, flagged_resets, flag_resets, second_zeros, first_cycle_requests, lost_flagged);
     $display("run %s: %0d cycles, %0d link beats, %0d result beats, %0d status beats (%0d phases and %0d busy fields checked), upstream %0d sent %0d lost %0d forwarded %0d flushed %0d missing %0d repeated (at most %0d cycles with the sink free), %0d resets, %0d chunks cut",
              test, cycle, beats_accepted, result_rx, status_rx, phase_checks, busy_checks, up_sent, up_lost, up_rx, up_flushed,
              up_missing, up_repeated, latency_max, resets, cut_chunks);
@@ -570,6 +592,10 @@
     e.value[63:62] = 2'b10;
     e.value[61:55] = 7'(stream);
     e.value[54] = s[0];
+    e.value[53:50] = 4'(REVISION);
+    e.value[48] = reset_flag;
+    reset_flag = 1'b0;
+    if (cycle == reset_end + 2) first_cycle_requests++;
     for (int x = 0; x < 2; x++) begin
       logic [23:0] f;
       f = '0;
@@ -588,6 +614,9 @@
     e.own_phase = !with_start;
     e.touched0 = -1;
     e.touched1 = -1;
+    e.resets = resets;
+    e.since_reset = since_reset;
+    since_reset++;
     status_q.push_back(e);
     status_req_cycles.push_back(cycle);
   endtask
@@ -630,6 +659,12 @@
       discards[s] = 0;
       done_chunks[s] = 0;
     end
+    // a reset before the flag of the previous one was reported is reported with it
+    if (!reset_flag) flag_resets++;
+    reset_flag = 1'b1;
+    since_reset = 0;
+    // a request taken 16 cycles or more before the reset has been decoded, so its beat was waiting in the block
+    if (status_q.size() > 0 && cycle - status_q[0].request >= 16) lost_waiting = 1'b1;
     exp_q0.delete();
     exp_q1.delete();
     status_q.delete();
@@ -674,6 +709,13 @@
         busy_checks++;
       end
     end
+    field_checks++;
+    if (e.value[48]) flagged_resets++;
+    if (e.since_reset == 1 && e.resets > 1) second_zeros++;
+    if (lost_waiting) begin
+      if (e.value[48]) lost_flagged++;
+      lost_waiting = 1'b0;
+    end
     if ((beat & mask) !== (e.value & mask))
       fail($sformatf("status beat\n    got      %s\n    expected %s\n    checked  %016h", status_text(beat), status_text(e.value), mask));
   endtask
@@ -1198,6 +1240,26 @@
     rst_n = 1'b1;
   endtask
 
+  // the same, with a status request placed on the link in cycle a+2, which must be taken at E(b+2)
+  task automatic pulse_reset_status(int edges, int s);
+    int requests;
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    requests = first_cycle_requests;
+    push_status(s);
+    repeat (edges - 2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+    if (first_cycle_requests != requests + 1) fail("the status request placed during the reset was not taken at E(b+2)");
+  endtask
+
+  // the cases of the reset flag that a reset run must reach
+  task automatic check_reset_cases();
+    if (first_cycle_requests == 0 || lost_flagged == 0 || second_zeros == 0)
+      fail($sformatf("reset flag: %0d requests taken at E(b+2), %0d waiting beats lost and then flagged, %0d second beats at 0",
+                     first_cycle_requests, lost_flagged, second_zeros));
+  endtask
+
   task automatic quiet_settings();
     up_mode = UP_OFF;
     sink_mode = SINK_FREE;
@@ -1224,6 +1286,10 @@
     cycles = trace_cycles;
     beats = trace_beats;
     last = last_result_cycle - trace_origin;
+
+    // flag of the trace's reset
+    push_status(0);
+    wait_idle();
   endtask
 
   // two traces beat by beat, for the beats of one index or every beat
@@ -1251,6 +1317,8 @@
     wait_cycles(64);
     if (chain_in_credit !== 4'd8) fail($sformatf("chain_in_credit %0d when idle", chain_in_credit));
     if (sink_fill != 0 || sink_reg) fail("downstream buffer not empty at the end");
+    if (flagged_resets == 0) fail("no status beat checked the reset flag after a reset");
+    else if (flagged_resets < flag_resets) fail($sformatf("the reset flag was checked after only %0d of %0d resets", flagged_resets, flag_resets));
     end_run();
   endtask
 
@@ -1410,6 +1478,10 @@
       return;
     end
 
+    // flag of the first reset
+    push_status(0);
+    wait_idle();
+
     // a reset while results stream out and upstream beats pass through
     up_mode = UP_RANDOM;
     up_permille = 500;
@@ -1426,19 +1498,25 @@
     push_chunk(good[0], 0);
     push_chunk(good[good.size() - 1], 1);
     wait_idle();
+    push_status(1);
+    wait_idle();
 
-    // a reset with both buffers full
+    // a reset with both buffers full and a status beat waiting behind them, and a request taken at E(b+2)
     sink_mode = SINK_HELD;
     up_mode = UP_GREEDY;
     up_budget = 24;
     push_chunk(good[0], 1);
+    push_status(0);
     wait_cycles(400);
-    pulse_reset(5);
+    pulse_reset_status(5, 1);
+    if (!lost_waiting) fail("no status beat waited behind the held chain at the reset");
     wait_cycles(40);
     sink_mode = SINK_FREE;
     up_mode = UP_OFF;
     up_budget = -1;
     wait_idle();
+    push_status(0);
+    wait_idle();
 
     // full rate through the instance after the resets
     begin
@@ -1458,6 +1536,7 @@
     wait_idle();
     push_status(1);
     wait_idle();
+    check_reset_cases();
   endtask
 
   task automatic run_reset_transfer();
@@ -1480,6 +1559,10 @@
       return;
     end
 
+    // flag of the first reset
+    push_status(0);
+    wait_idle();
+
     // a status request offered from cycle a of a reset, and of two resets one edge apart, waits through them
     for (int joined = 0; joined < 2; joined++) begin
       int taken;
@@ -1514,6 +1597,8 @@
       push_status(s);
       push_chunk(good[(d + 1) % good.size()], s);
       wait_idle();
+      push_status(1 - s);
+      wait_idle();
     end
 
     // score link: around the last beat of P3 and a status request
@@ -1529,13 +1614,44 @@
       wait_idle();
     end
 
-    // west port: one upstream beat every 7 cycles, a reset at each phase
+    // a minimum reset at each cycle around a lone status request
+    for (int d = 0; d < 6; d++) begin
+      push_status(d % 2);
+      while (!(score_tvalid === 1'b1 && score_tuser === 1'b1)) @(negedge clk);
+      wait_cycles(d);
+      pulse_reset(4);
+      wait_idle();
+      push_status(d % 2);
+      wait_idle();
+      push_status(1 - d % 2);
+      wait_idle();
+    end
+
+    // a status beat that waits for credit behind a full downstream buffer when the reset comes
+    sink_mode = SINK_HELD;
+    up_mode = UP_GREEDY;
+    up_budget = 12;
+    wait_cycles(60);
+    push_status(1);
+    wait_cycles(60);
+    pulse_reset(4);
+    if (!lost_waiting) fail("no status beat waited for credit at the reset");
+    wait_cycles(20);
+    quiet_settings();
+    up_budget = -1;
+    wait_idle();
+    push_status(0);
+    wait_idle();
+
+    // west port: one upstream beat every 7 cycles, a reset at each phase, each with a request taken at E(b+2) and
+    // a second request
     up_mode = UP_PERIODIC;
     up_period = 7;
     up_phase = 3;
     for (int d = 0; d < 7; d++) begin
       while (cycle % 7 != d) @(negedge clk);
-      pulse_reset(4 + d % 2);
+      pulse_reset_status(4 + d % 2, d % 2);
+      push_status(1 - d % 2);
       wait_cycles(30);
     end
     up_mode = UP_OFF;
@@ -1561,6 +1677,7 @@
       while (cycle < last_start[0] + latency + d - 1) @(negedge clk);
       pulse_reset(4);
       wait_idle();
+      push_status(1);
       push_chunk(longest, 0);
       wait_idle();
     end
@@ -1597,6 +1714,7 @@
       push_chunk(good[seq_pick(good.size())], 1);
       wait_idle();
     end
+    check_reset_cases();
   endtask
 
   // a chunk of slot 0 cut two timesteps into a pass, by a start or by a misplaced tlast and a start, and a whole
@@ -2106,6 +2224,7 @@
     if (seq_state == 0) seq_state = 1;
     if (eng_state == 0) eng_state = 1;
     $display("run %s, seed %0d, %s order, period %0.3f ns", test, seed, order, period_ns);
+    if (REVISION < 0 || REVISION > 15) fail($sformatf("CRFD_REVISION %0d does not fit the 4-bit revision field", REVISION));
     load_report_table();
     wait_cycles(8);
     rst_n = 1'b1;
