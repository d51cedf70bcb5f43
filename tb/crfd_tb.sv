`timescale 1ns/1ps

`ifndef CRFD_TOP
`define CRFD_TOP crfd
`endif

module crfd_tb;

  localparam int MAX_CHUNKS = 1024;
  localparam int MAX_SCORES = 32768;
  localparam int MAX_EXPECT = 8192;
  localparam logic [63:0] END_MARK = 64'hffff_ffff_ffff_ffff;

  // error flags
  localparam int BAD_LENGTH = 0;
  localparam int MISSING_CONFIG = 1;
  localparam int IDLE_BEAT = 2;
  localparam int MISPLACED_LAST = 3;
  localparam int CONFIG_IN_PASS = 4;

  // ingress states
  localparam int IDLE = 0;
  localparam int CLOSED = 1;
  localparam int OPEN = 2;

  // malform codes in chunk bits [31:28], one plus the error flag they raise
  localparam int MAL_NONE = 0;
  localparam int MAL_BAD_LENGTH = 1;
  localparam int MAL_MISSING_CONFIG = 2;
  localparam int MAL_IDLE_BEAT = 3;
  localparam int MAL_MISPLACED_LAST = 4;
  localparam int MAL_CONFIG_IN_PASS = 5;

  // upstream source modes
  localparam int UP_OFF = 0;
  localparam int UP_RANDOM = 1;
  localparam int UP_PERIODIC = 2;
  localparam int UP_GREEDY = 3;
  localparam int UP_PACED = 4;

  // seven upstream instances of the same grade, each one beat of four results a frame
  localparam int PACE_BEATS = 7;

  // frame range of +upstream_frame
  // a timestep takes twelve link beats over its three passes, so no grade is faster than 12 cycles a timestep
  localparam int FRAME_MIN = 4 * 12;
  localparam int FRAME_MAX = 4 * 64;

  // with the sink free, an upstream beat waits at most for the merge buffer's other beats and one own beat
  localparam int UPSTREAM_LATENCY = 4 + 7 + 1;
  localparam int SINK_SETTLE = 32;

  // the argmax reads the last column eight states a cycle
  localparam int SCAN_CYCLES = 8;
  // a traceback whose start state never comes hangs, so the case that makes one wait for the scan stops here
  localparam int TRACEBACK_BOUND = 200;

  // sink hold modes
  localparam int SINK_FREE = 0;
  localparam int SINK_PERIODIC = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_HELD = 3;

  // beat indices of a link trace
  localparam int CONFIG_BEAT = -1;
  localparam int EVERY_BEAT = -2;

  typedef struct {
    bit           is_config;
    bit           pair;
    bit           junk_last;
    int           slot;
    int           chunk;
    int           pass;
    int           step;
    int           last_set;
    bit           last_clear;
    int           pause_beat;
    int           pause_cycles;
    int           beat_limit;
    bit           intact;
    logic [31:0]  data;
    logic [31:0]  data2;
  } group_t;

  typedef struct {
    logic [63:0] value;
    int          serial;
    int          chunk;
    int          index;
    int          count;
  } result_t;

  typedef struct {
    logic [63:0] value;
    int          slot;
    int          request;
    bit          own_phase;
    bit [1:0]    quiet;
    bit [1:0]    exact;
    int          touched0;
    int          touched1;
  } status_t;

  typedef struct {
    logic [63:0] value;
    int          placed;
  } upstream_t;

  // clock and plusargs
  real   period_ns = 1.0;
  string test = "workload";
  string order = "step";
  int    seed = 1;
  int    upstream_frame = 0;
  logic  clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic [639:0] score_tdata = '0;
  logic         score_tvalid = 1'b0;
  logic         score_tlast = 1'b0;
  logic         score_tuser = 1'b0;
  logic         score_tid = 1'b0;
  wire          score_tready;
  logic [63:0]  chain_in_data = '0;
  logic         chain_in_valid = 1'b0;
  wire  [3:0]   chain_in_credit;
  wire  [63:0]  chain_out_data;
  wire          chain_out_valid;
  logic [3:0]   chain_out_credit = 4'd8;
  wire  [7:0]   scan_out;

  `CRFD_TOP dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .score_tdata      (score_tdata),
    .score_tvalid     (score_tvalid),
    .score_tready     (score_tready),
    .score_tlast      (score_tlast),
    .score_tuser      (score_tuser),
    .score_tid        (score_tid),
    .chain_in_data    (chain_in_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_credit  (chain_in_credit),
    .chain_out_data   (chain_out_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_credit (chain_out_credit)
  );

  // case tables
  logic [63:0]  chunk_mem  [MAX_CHUNKS];
  logic [639:0] score_mem  [MAX_SCORES];
  logic [63:0]  expect_mem [MAX_EXPECT];
  int           chunk_score  [MAX_CHUNKS];
  int           chunk_expect [MAX_CHUNKS];
  int           chunk_fill = 0;
  int           score_fill = 0;
  int           expect_fill = 0;

  function automatic int ck_length(int c);
    return int'(chunk_mem[c][7:0]);
  endfunction

  function automatic int ck_bias(int c);
    return int'(chunk_mem[c][15:8]);
  endfunction

  function automatic int ck_stream(int c);
    return int'(chunk_mem[c][22:16]);
  endfunction

  function automatic int ck_slot(int c);
    return int'(chunk_mem[c][24]);
  endfunction

  function automatic bit ck_abort(int c);
    return chunk_mem[c][25];
  endfunction

  function automatic int ck_code(int c);
    return int'(chunk_mem[c][31:28]);
  endfunction

  function automatic bit ck_sendable(int c);
    return ck_length(c) >= 1 && ck_length(c) <= 128;
  endfunction

  // random numbers, one generator per process so that runs repeat
  int unsigned seq_state = 32'h1;
  int unsigned eng_state = 32'h2;

  function automatic int unsigned seq_rand();
    seq_state ^= seq_state << 13;
    seq_state ^= seq_state >> 17;
    seq_state ^= seq_state << 5;
    return seq_state;
  endfunction

  function automatic int unsigned eng_rand();
    eng_state ^= eng_state << 13;
    eng_state ^= eng_state >> 17;
    eng_state ^= eng_state << 5;
    return eng_state;
  endfunction

  function automatic int seq_pick(int n);
    return int'(seq_rand() % n);
  endfunction

  function automatic int eng_pick(int n);
    return int'(eng_rand() % n);
  endfunction

  // run state
  int  cycle = 0;
  int  errors = 0;
  bit  armed = 1'b0;
  bit  ended = 1'b0;
  bit  [3:0] rst_hist = 4'b1111;
  int  resets = 0;
  int  reset_end = -1000;
  int  cut_chunks = 0;
  int  max_cycles = 400000;
  int  watchdog_cycles = 20000;
  int  progress = 0;

  // ingress model, one entry per slot
  int       state [2] = '{IDLE, IDLE};
  int       pass [2] = '{0, 0};
  int       count [2] = '{0, 0};
  int       open_length [2] = '{0, 0};
  int       open_serial [2] = '{0, 0};
  bit       open_intact [2] = '{1'b0, 1'b0};
  bit [4:0] flags [2] = '{5'd0, 5'd0};
  int       done_chunks [2] = '{0, 0};
  int       last_accept [2] = '{-1000, -1000};
  int       last_rx [2] = '{-1000, -1000};
  int       last_start [2] = '{-1000, -1000};
  int       last_p3 [2] = '{-1000, -1000};
  int       accepts [2] = '{0, 0};
  int       serial = 0;

  // expected beats
  result_t   exp_q0 [$];
  result_t   exp_q1 [$];
  status_t   status_q [$];
  upstream_t up_q [$];
  int        status_req_cycles [$];
  int        status_rx_cycles [$];

  // link driver
  group_t prog0 [$];
  group_t prog1 [$];
  bit     drv_active = 1'b0;
  group_t drv_group;
  int     drv_beat = 0;
  int     drv_last_slot = 1;
  bit     beat_order = 1'b0;
  bit     slot_busy [2] = '{1'b0, 1'b0};
  group_t slot_group [2];
  int     slot_beat [2] = '{0, 0};
  int     last_beat_slot = -1;
  int     slot_switches = 0;
  group_t wire_group;
  int     wire_beat = 0;
  int     gap_group_permille = 0;
  int     gap_beat_permille = 0;
  int     late_beat = -1;
  bit     late_waited = 1'b0;
  bit     junk_idle = 1'b0;
  int     first_accept = -1;
  real    first_accept_ns = 0.0;

  // link trace of one send from a reset, each beat with its index in the group
  bit     trace_on = 1'b0;
  int     trace_origin = 0;
  int     trace_cycles [$];
  int     trace_beats [$];

  // upstream source on the west port
  int       up_mode = UP_OFF;
  int       up_permille = 0;
  int       up_period = 1;
  int       up_phase = 0;
  int       up_budget = -1;
  int       src_credit = 0;
  bit [2:0] src_hist = 3'b000;
  int       p_total = 0;
  int       a_total = 0;
  int       p_hist [3] = '{0, 0, 0};
  int       up_sent = 0;
  int       up_lost = 0;
  int       up_rx = 0;
  int       up_flushed = 0;
  int       up_missing = 0;
  int       up_repeated = 0;
  logic [63:0] up_last = '0;
  bit       up_last_valid = 1'b0;
  int       last_upstream_rx = -1000;
  int       merged_behind = 0;
  int       latency_max = 0;

  // paced source
  bit [FRAME_MAX-1:0] pace_mask = '0;
  int       pace_origin = 0;
  int       pace_backlog = 0;
  int       pace_waits = 0;

  // downstream sink on the east port
  int       sink_mode = SINK_FREE;
  bit       sink_hold = 1'b0;
  int       last_hold = -1000;
  int       hold_on = 0;
  int       hold_off = 0;
  int       sink_fill = 0;
  bit       sink_reg = 1'b0;
  int       cred_hist [3] = '{8, 8, 8};
  bit [2:0] out_hist = 3'b000;
  int       result_rx = 0;
  int       status_rx = 0;
  int       last_result_cycle = -1;
  real      last_result_ns = 0.0;
  int       beats_accepted = 0;
  int       phase_checks = 0;
  int       shared_stream_beats = 0;
  int       busy_checks = 0;

  // reporting
  function automatic string slot_name(int s);
    return s == 0 ? "slot 0" : "slot 1";
  endfunction

  function automatic string result_text(logic [63:0] b);
    return $sformatf("%016h (kind %0d stream %0d slot %0d last %0d count %0d timestep %0d)",
                     b, b[63:62], b[61:55], b[54], b[53], b[52:51], b[50:44]);
  endfunction

  function automatic string status_text(logic [63:0] b);
    return $sformatf("%016h (stream %0d slot %0d | s0 err %05b phase %0d tr %0d em %0d chunks %0d | s1 err %05b phase %0d tr %0d em %0d chunks %0d)",
                     b, b[61:55], b[54], b[4:0], b[7:5], b[8], b[9], b[17:10],
                     b[28:24], b[31:29], b[32], b[33], b[41:34]);
  endfunction

  task automatic end_run();
    if (ended) return;
    ended = 1'b1;
    $display("run %s: %0d cycles, %0d link beats, %0d result beats, %0d status beats (%0d phases and %0d busy fields checked), upstream %0d sent %0d lost %0d forwarded %0d flushed %0d missing %0d repeated (at most %0d cycles with the sink free), %0d resets, %0d chunks cut",
             test, cycle, beats_accepted, result_rx, status_rx, phase_checks, busy_checks, up_sent, up_lost, up_rx, up_flushed,
             up_missing, up_repeated, latency_max, resets, cut_chunks);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  task automatic fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors == 20) end_run();
  endtask

  // case loading, with a marker in every region first so that a short file shows
  task automatic load_case(input string name, output int first, output int number);
    int c;
    int top_score;
    int top_expect;
    string path;
    first = chunk_fill;
    number = 0;
    for (int i = chunk_fill; i < MAX_CHUNKS; i++) chunk_mem[i] = END_MARK;
    for (int i = score_fill; i < MAX_SCORES; i++) score_mem[i] = '1;
    for (int i = expect_fill; i < MAX_EXPECT; i++) expect_mem[i] = END_MARK;
    path = {"tests/cases/", name, ".chunks.hex"};
    $readmemh(path, chunk_mem, chunk_fill);
    path = {"tests/cases/", name, ".scores.hex"};
    $readmemh(path, score_mem, score_fill);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_mem, expect_fill);

    top_score = score_fill;
    top_expect = expect_fill;
    c = first;
    while (c < MAX_CHUNKS && chunk_mem[c] !== END_MARK) begin
      if ($isunknown(chunk_mem[c])) begin
        fail($sformatf("case %s: chunk %0d unreadable", name, c - first));
        break;
      end
      chunk_score[c] = score_fill + int'(chunk_mem[c][47:32]);
      chunk_expect[c] = expect_fill + int'(chunk_mem[c][63:48]);
      if (ck_sendable(c)) begin
        int last_score;
        last_score = chunk_score[c] + 4 * ck_length(c);
        if (last_score > MAX_SCORES || score_mem[last_score - 1] === '1 || $isunknown(score_mem[last_score - 1]))
          fail($sformatf("case %s: scores of chunk %0d missing", name, c - first));
        if (last_score > top_score) top_score = last_score;
        if (!ck_abort(c)) begin
          int last_expect;
          last_expect = chunk_expect[c] + (ck_length(c) + 3) / 4;
          if (last_expect > MAX_EXPECT || expect_mem[last_expect - 1] === END_MARK || $isunknown(expect_mem[last_expect - 1]))
            fail($sformatf("case %s: expected beats of chunk %0d missing", name, c - first));
          if (last_expect > top_expect) top_expect = last_expect;
        end
      end
      c++;
    end
    number = c - first;
    if (number == 0) fail($sformatf("case %s has no chunks", name));
    chunk_fill = c;
    score_fill = top_score;
    expect_fill = top_expect;
    $display("case %s: %0d chunks", name, number);
  endtask

  // expected result queues
  function automatic int exp_size(int s);
    return s == 0 ? exp_q0.size() : exp_q1.size();
  endfunction

  function automatic result_t exp_head(int s);
    return s == 0 ? exp_q0[0] : exp_q1[0];
  endfunction

  function automatic bit waits_on_stream(int s, int stream);
    int n;
    n = exp_size(s);
    for (int i = 0; i < n; i++) begin
      logic [63:0] v;
      v = s == 0 ? exp_q0[i].value : exp_q1[i].value;
      if (int'(v[61:55]) == stream) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit busy_exact(int s);
    int n;
    n = exp_size(s);
    if (cycle - last_rx[s] < 8) return 1'b0;
    if (state[s] == OPEN && pass[s] == 3) return 1'b0;
    for (int i = 0; i < n; i++) begin
      int serial_i;
      serial_i = s == 0 ? exp_q0[i].serial : exp_q1[i].serial;
      if (!(state[s] == OPEN && serial_i == open_serial[s])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int phase_code(int s);
    if (state[s] == IDLE) return 0;
    if (state[s] == CLOSED) return 1;
    return pass[s] + 1;
  endfunction

  // ingress model
  task automatic abort_chunk(int s);
    if (open_intact[s]) fail($sformatf("bench: %s aborted a chunk that was sent whole", slot_name(s)));
    if (s == 0) while (exp_q0.size() > 0 && exp_q0[$].serial == open_serial[s]) void'(exp_q0.pop_back());
    else while (exp_q1.size() > 0 && exp_q1[$].serial == open_serial[s]) void'(exp_q1.pop_back());
    state[s] = IDLE;
  endtask

  task automatic open_chunk(int s, int length, group_t g);
    if (state[s] == OPEN) begin
      flags[s][CONFIG_IN_PASS] = 1'b1;
      abort_chunk(s);
    end
    if (length == 0 || length > 128) begin
      flags[s][BAD_LENGTH] = 1'b1;
      state[s] = IDLE;
      if (g.intact) fail("bench: a bad length was sent as a whole chunk");
      return;
    end
    serial++;
    state[s] = OPEN;
    pass[s] = 1;
    count[s] = 0;
    open_length[s] = length;
    open_serial[s] = serial;
    open_intact[s] = g.intact;
    last_start[s] = cycle;
    if (g.intact) begin
      int n;
      if (g.chunk < 0 || ck_abort(g.chunk) || ck_length(g.chunk) != length)
        fail("bench: whole chunk without expected beats");
      n = (length + 3) / 4;
      for (int i = 0; i < n; i++) begin
        result_t r;
        r.value = expect_mem[chunk_expect[g.chunk] + i];
        r.value[54] = s[0];
        r.serial = serial;
        r.chunk = g.chunk;
        r.index = i;
        r.count = n;
        if (s == 0) exp_q0.push_back(r);
        else exp_q1.push_back(r);
      end
    end
  endtask

  task automatic score_beat(int s, bit last);
    case (state[s])
      IDLE: flags[s][IDLE_BEAT] = 1'b1;
      CLOSED: flags[s][MISSING_CONFIG] = 1'b1;
      default: begin
        if (last != (count[s] == 4 * open_length[s] - 1)) begin
          flags[s][MISPLACED_LAST] = 1'b1;
          abort_chunk(s);
        end else begin
          count[s]++;
          if (count[s] == 4 * open_length[s]) begin
            count[s] = 0;
            pass[s]++;
            if (pass[s] > 3) begin
              state[s] = CLOSED;
              if (!open_intact[s]) fail($sformatf("bench: %s took a malformed chunk whole", slot_name(s)));
            end
          end
        end
      end
    endcase
  endtask

  task automatic request_status(int s, int stream, bit with_start);
    status_t e;
    e.value = '0;
    e.value[63:62] = 2'b10;
    e.value[61:55] = 7'(stream);
    e.value[54] = s[0];
    for (int x = 0; x < 2; x++) begin
      logic [23:0] f;
      f = '0;
      f[4:0] = flags[x];
      f[7:5] = 3'(phase_code(x));
      f[17:10] = 8'(done_chunks[x]);
      e.value[24 * x +: 24] = f;
      flags[x] = '0;
      e.quiet[x] = (cycle - last_accept[x]) >= 16;
      e.exact[x] = busy_exact(x);
    end
    e.slot = s;
    e.request = cycle;
    e.own_phase = !with_start;
    e.touched0 = -1;
    e.touched1 = -1;
    status_q.push_back(e);
    status_req_cycles.push_back(cycle);
  endtask

  task automatic accept_beat(int s, bit user, bit last, logic [639:0] data, group_t g);
    beats_accepted++;
    progress = cycle;
    if (last_beat_slot >= 0 && s != last_beat_slot) slot_switches++;
    last_beat_slot = s;
    if (first_accept < 0) begin
      first_accept = cycle;
      first_accept_ns = $realtime;
    end
    for (int i = 0; i < status_q.size(); i++) begin
      if (s == 0 && status_q[i].touched0 < 0) status_q[i].touched0 = cycle;
      if (s == 1 && status_q[i].touched1 < 0) status_q[i].touched1 = cycle;
    end
    if (user) begin
      if (data[25]) request_status(s, int'(data[22:16]), data[24]);
      if (data[24]) open_chunk(s, int'(data[7:0]), g);
    end else begin
      score_beat(s, last);
      if (last && g.pass == 3) last_p3[s] = cycle;
    end
    accepts[s]++;
    last_accept[s] = cycle;
    if (trace_on) begin
      trace_cycles.push_back(cycle - trace_origin);
      trace_beats.push_back(user ? CONFIG_BEAT : wire_beat);
    end
  endtask

  // reset of the block, which clears every register at E(a+1)
  task automatic flush();
    if (exp_q0.size() > 0 && exp_q0[0].index > 0) cut_chunks++;
    if (exp_q1.size() > 0 && exp_q1[0].index > 0) cut_chunks++;
    for (int s = 0; s < 2; s++) begin
      state[s] = IDLE;
      flags[s] = '0;
      done_chunks[s] = 0;
    end
    exp_q0.delete();
    exp_q1.delete();
    status_q.delete();
    up_flushed += up_q.size();
    up_q.delete();
    up_last_valid = 1'b0;
    p_total = 0;
    a_total = 0;
    p_hist = '{0, 0, 0};
    resets++;
  endtask

  // checks of the chain beats that reach the sink
  task automatic check_status(logic [63:0] beat);
    status_t     e;
    logic [63:0] mask;
    e = status_q.pop_front();
    mask = 64'hffff_0000_0000_0000;
    for (int x = 0; x < 2; x++) begin
      bit quiet_ok;
      bit phase_ok;
      bit busy_ok;
      int touched;
      touched = x == 0 ? e.touched0 : e.touched1;
      quiet_ok = e.quiet[x] && (touched < 0 || touched >= e.request + 16);
      if (x == e.slot) begin
        phase_ok = e.own_phase;
        busy_ok = e.exact[x];
      end else begin
        phase_ok = quiet_ok;
        busy_ok = quiet_ok && e.exact[x];
      end
      mask[24 * x +: 5] = '1;
      mask[24 * x + 18 +: 6] = '1;
      if (phase_ok) begin
        mask[24 * x + 5 +: 3] = '1;
        phase_checks++;
      end
      if (busy_ok) begin
        mask[24 * x + 8 +: 10] = '1;
        busy_checks++;
      end
    end
    if ((beat & mask) !== (e.value & mask))
      fail($sformatf("status beat\n    got      %s\n    expected %s\n    checked  %016h", status_text(beat), status_text(e.value), mask));
  endtask

  task automatic check_latency(upstream_t u);
    int latency;
    latency = cycle - u.placed;
    if (u.placed - last_hold <= SINK_SETTLE) return;
    if (latency > latency_max) latency_max = latency;
    if (latency > UPSTREAM_LATENCY)
      fail($sformatf("upstream beat placed in cycle %0d left after %0d cycles with the sink free", u.placed, latency));
  endtask

  task automatic receive(logic [63:0] beat);
    progress = cycle;
    if (up_q.size() > 0 && beat === up_q[0].value) begin
      check_latency(up_q[0]);
      void'(up_q.pop_front());
      a_total++;
      up_rx++;
      up_last = beat;
      up_last_valid = 1'b1;
      last_upstream_rx = cycle;
      return;
    end
    if (up_last_valid && beat === up_last) begin
      up_repeated++;
      fail($sformatf("upstream beat %016h forwarded twice", beat));
      return;
    end
    for (int i = 1; i < up_q.size(); i++) begin
      if (beat === up_q[i].value) begin
        fail($sformatf("upstream beat %016h forwarded out of order, %0d older beats missing", beat, i));
        check_latency(up_q[i]);
        for (int j = 0; j <= i; j++) void'(up_q.pop_front());
        a_total += i + 1;
        up_rx++;
        up_missing += i;
        up_last = beat;
        up_last_valid = 1'b1;
        last_upstream_rx = cycle;
        return;
      end
    end
    if (up_q.size() > 0 && up_q[0].placed <= cycle - 4)
      fail($sformatf("own beat sent while the upstream beat placed in cycle %0d waited in the merge buffer", up_q[0].placed));
    if (last_upstream_rx == cycle - 1) merged_behind++;
    case (beat[63:62])
      2'b01: begin
        int s;
        s = int'(beat[54]);
        if (exp_size(s) == 0) begin
          fail($sformatf("unexpected result beat on %s: %s", slot_name(s), result_text(beat)));
        end else begin
          result_t r;
          r = exp_head(s);
          if (waits_on_stream(1 - s, int'(beat[61:55]))) shared_stream_beats++;
          if (s == 0) void'(exp_q0.pop_front());
          else void'(exp_q1.pop_front());
          if (beat !== r.value)
            fail($sformatf("result beat %0d of chunk %0d on %s\n    got      %s\n    expected %s",
                           r.index, r.chunk, slot_name(s), result_text(beat), result_text(r.value)));
          if (r.index == r.count - 1) done_chunks[s]++;
          last_rx[s] = cycle;
          last_result_cycle = cycle;
          last_result_ns = $realtime;
          result_rx++;
        end
      end
      2'b10: begin
        status_rx++;
        status_rx_cycles.push_back(cycle);
        if (status_q.size() == 0) fail($sformatf("unexpected status beat %s", status_text(beat)));
        else check_status(beat);
      end
      default: fail($sformatf("chain beat of kind %0d: %016h", beat[63:62], beat));
    endcase
  endtask

  // reset behaviour at the ports, cycle by cycle: score_tready and chain_in_credit at 0 in cycles a to b, and
  // chain_out_valid in cycles a+1 to b
  task automatic check_reset_outputs();
    if (!rst_hist[0] || !rst_hist[1]) begin
      if (!rst_hist[1]) armed = 1'b1;
      if (score_tready !== 1'b0) fail($sformatf("score_tready %b in reset", score_tready));
      if (chain_in_credit !== 4'd0) fail($sformatf("chain_in_credit %0d in reset", chain_in_credit));
      if (!rst_hist[1] && chain_out_valid !== 1'b0) fail($sformatf("chain_out_valid %b in reset", chain_out_valid));
    end else if (armed) begin
      if (!rst_hist[2]) begin
        if (score_tready !== 1'b1) fail("score_tready not 1 in the first cycle after reset");
        if (chain_in_credit !== 4'd8) fail($sformatf("chain_in_credit %0d in the first cycle after reset", chain_in_credit));
      end
      if ($isunknown(score_tready) || $isunknown(chain_in_credit) || $isunknown(chain_out_valid))
        fail("unknown value on score_tready, chain_in_credit or chain_out_valid");
      if (chain_out_valid === 1'b1 && $isunknown(chain_out_data)) fail("unknown chain_out_data on a valid beat");
    end
  endtask

  // merge buffer count of the west port, from the beats placed and forwarded
  task automatic check_credit();
    int expected;
    if (!armed || rst_hist != 4'b1111) return;
    expected = 8 - (p_hist[2] - a_total);
    if (chain_in_credit !== 4'(expected))
      fail($sformatf("chain_in_credit %0d, expected %0d (%0d beats in the merge buffer and input register)",
                     chain_in_credit, expected, p_hist[2] - a_total));
  endtask

  // downstream instance with an input register, a merge buffer of 8 and its credit count
  task automatic sink_step();
    bit arrived;
    bit pop;
    int credit_next;
    arrived = armed && chain_out_valid === 1'b1;
    if (arrived && cred_hist[2] - int'(out_hist[0]) - int'(out_hist[1]) - int'(out_hist[2]) < 1)
      fail($sformatf("east port placed a beat against credit %0d with %0d beats in flight",
                     cred_hist[2], int'(out_hist[0]) + int'(out_hist[1]) + int'(out_hist[2])));
    if (arrived) receive(chain_out_data);
    out_hist = {out_hist[1:0], arrived};

    case (sink_mode)
      SINK_FREE: sink_hold = 1'b0;
      SINK_HELD: sink_hold = 1'b1;
      SINK_PERIODIC: sink_hold = (cycle % (hold_on + hold_off)) < hold_on;
      default: begin
        if (sink_hold && eng_pick(1000) < hold_off) sink_hold = 1'b0;
        else if (!sink_hold && eng_pick(1000) < hold_on) sink_hold = 1'b1;
      end
    endcase
    if (sink_hold) last_hold = cycle;

    credit_next = 8 - sink_fill - int'(sink_reg);
    pop = !sink_hold && sink_fill > 0;
    sink_fill = sink_fill - int'(pop) + int'(sink_reg);
    if (sink_fill > 8) begin
      fail("downstream merge buffer overflow");
      sink_fill = 8;
    end
    sink_reg = arrived;
    chain_out_credit <= 4'(credit_next);
    cred_hist[2] = cred_hist[1];
    cred_hist[1] = cred_hist[0];
    cred_hist[0] = credit_next;
  endtask

  // frame of the paced source, its beats at distinct random cycles
  function automatic bit [FRAME_MAX-1:0] pace_draw();
    bit [FRAME_MAX-1:0] mask;
    int drawn;
    mask = '0;
    drawn = 0;
    while (drawn < PACE_BEATS) begin
      int offset;
      offset = eng_pick(upstream_frame);
      if (!mask[offset]) begin
        mask[offset] = 1'b1;
        drawn++;
      end
    end
    return mask;
  endfunction

  // upstream instance, which places a beat only as the credit rule allows
  task automatic source_step(bit sampled_rst_n);
    bit want;
    bit place;
    int allowed;
    allowed = src_credit - int'(src_hist[0]) - int'(src_hist[1]) - int'(src_hist[2]);
    case (up_mode)
      UP_RANDOM: want = eng_pick(1000) < up_permille;
      UP_PERIODIC: want = (cycle % up_period) == up_phase;
      UP_GREEDY: want = 1'b1;
      UP_PACED: begin
        int offset;
        offset = (cycle - pace_origin) % upstream_frame;
        if (offset == 0) pace_mask = pace_draw();
        if (pace_mask[offset]) pace_backlog++;
        want = pace_backlog > 0;
      end
      default: want = 1'b0;
    endcase
    want = want && armed && up_budget != 0;
    place = want && allowed >= 1;
    if (up_mode == UP_PACED && want && !place) begin
      if (pace_waits == 0) fail($sformatf("the upstream source waited for credit, %0d beats due", pace_backlog));
      pace_waits++;
    end
    if (place) begin
      logic [63:0] beat;
      beat[63:32] = eng_rand();
      beat[31:0] = eng_rand();
      beat[63:62] = eng_pick(8) == 0 ? 2'b10 : 2'b01;
      chain_in_valid <= 1'b1;
      chain_in_data <= beat;
      up_sent++;
      if (up_budget > 0) up_budget--;
      if (up_mode == UP_PACED) pace_backlog--;
      if (sampled_rst_n) begin
        upstream_t u;
        u.value = beat;
        u.placed = cycle;
        up_q.push_back(u);
        p_total++;
      end else begin
        up_lost++;
      end
    end else begin
      chain_in_valid <= 1'b0;
      if (junk_idle) begin
        logic [63:0] junk;
        junk[63:32] = eng_rand();
        junk[31:0] = eng_rand();
        chain_in_data <= junk;
      end
    end
    src_hist = {src_hist[1:0], place};
    src_credit = $isunknown(chain_in_credit) ? 0 : int'(chain_in_credit);
    p_hist[2] = p_hist[1];
    p_hist[1] = p_hist[0];
    p_hist[0] = p_total;
  endtask

  // score engine, one beat a cycle, the beats of a group back to back and the slots alternating by group
  function automatic int group_beats(group_t g);
    if (g.beat_limit > 0) return g.beat_limit;
    if (g.is_config) return g.pair ? 2 : 1;
    return 4;
  endfunction

  task automatic present(group_t g, int b);
    score_tvalid <= 1'b1;
    score_tid <= g.slot[0];
    if (g.is_config) begin
      logic [639:0] word;
      for (int i = 1; i < 20; i++) word[32 * i +: 32] = eng_rand();
      word[31:0] = b == 0 ? g.data : g.data2;
      score_tuser <= 1'b1;
      score_tdata <= word;
      score_tlast <= g.junk_last;
    end else begin
      bit last;
      int t;
      t = ck_length(g.chunk);
      last = b == 3 && (g.pass == 2 ? g.step == 0 : g.step == t - 1);
      if (g.last_set == b) last = 1'b1;
      if (g.last_clear) last = 1'b0;
      score_tuser <= 1'b0;
      score_tdata <= score_mem[chunk_score[g.chunk] + 4 * g.step + b];
      score_tlast <= last;
    end
    wire_group = g;
    wire_beat = b;
    late_waited = 1'b0;
  endtask

  // the idle cycle before a late beat, in every score group but the first of a chunk
  function automatic bit late_due(group_t g, int b);
    return b == late_beat && !late_waited && !g.is_config && !(g.pass == 1 && g.step == 0);
  endfunction

  task automatic offer_nothing();
    score_tvalid <= 1'b0;
    if (junk_idle) begin
      logic [639:0] junk;
      for (int i = 0; i < 20; i++) junk[32 * i +: 32] = eng_rand();
      score_tdata <= junk;
      score_tlast <= junk[0];
      score_tuser <= junk[1];
      score_tid <= junk[2];
    end
  endtask

  task automatic drive_link(bit taken);
    bit ready0;
    bit ready1;
    int s;
    if (score_tvalid === 1'b1 && !taken) return;
    if (!drv_active) begin
      ready0 = prog0.size() > 0;
      ready1 = prog1.size() > 0;
      s = -1;
      if (ready0 && ready1) s = 1 - drv_last_slot;
      else if (ready0) s = 0;
      else if (ready1) s = 1;
      if (s >= 0 && !(gap_group_permille > 0 && eng_pick(1000) < gap_group_permille)) begin
        drv_group = s == 0 ? prog0.pop_front() : prog1.pop_front();
        drv_active = 1'b1;
        drv_beat = 0;
        drv_last_slot = s;
      end
    end else if (gap_beat_permille > 0 && eng_pick(1000) < gap_beat_permille) begin
      score_tvalid <= 1'b0;
      return;
    end
    if (drv_active && late_due(drv_group, drv_beat)) begin
      late_waited = 1'b1;
      offer_nothing();
      return;
    end
    if (drv_active && drv_beat == drv_group.pause_beat && drv_group.pause_cycles > 0) begin
      drv_group.pause_cycles--;
      offer_nothing();
      return;
    end
    if (drv_active) begin
      present(drv_group, drv_beat);
      drv_beat++;
      if (drv_beat == group_beats(drv_group)) drv_active = 1'b0;
    end else begin
      offer_nothing();
    end
  endtask

  // the same groups, with the slots alternating beat by beat while both have one under way
  task automatic drive_link_beats(bit taken);
    int s;
    if (score_tvalid === 1'b1 && !taken) return;
    for (int x = 0; x < 2; x++) begin
      if (slot_busy[x] || (x == 0 ? prog0.size() : prog1.size()) == 0) continue;
      if (gap_group_permille > 0 && eng_pick(1000) < gap_group_permille) continue;
      slot_group[x] = x == 0 ? prog0.pop_front() : prog1.pop_front();
      slot_busy[x] = 1'b1;
      slot_beat[x] = 0;
    end
    s = -1;
    if (slot_busy[0] && slot_busy[1]) s = 1 - drv_last_slot;
    else if (slot_busy[0]) s = 0;
    else if (slot_busy[1]) s = 1;
    if (s >= 0 && gap_beat_permille > 0 && eng_pick(1000) < gap_beat_permille) s = -1;
    if (s >= 0) begin
      present(slot_group[s], slot_beat[s]);
      slot_beat[s]++;
      if (slot_beat[s] == group_beats(slot_group[s])) slot_busy[s] = 1'b0;
      drv_last_slot = s;
    end else begin
      offer_nothing();
    end
    drv_active = slot_busy[0] || slot_busy[1];
  endtask

  function automatic bit pending();
    return prog0.size() > 0 || prog1.size() > 0 || drv_active || score_tvalid === 1'b1
        || exp_q0.size() > 0 || exp_q1.size() > 0 || status_q.size() > 0;
  endfunction

  // bench step at every rising edge, while the run sequences change settings at falling edges
  always @(posedge clk) begin
    bit sampled_rst_n;
    bit taken;
    cycle = cycle + 1;
    sampled_rst_n = rst_n === 1'b1;
    if (sampled_rst_n && !rst_hist[0]) reset_end = cycle;
    check_reset_outputs();
    check_credit();
    sink_step();
    taken = score_tvalid === 1'b1 && score_tready === 1'b1;
    if (taken) accept_beat(int'(score_tid), score_tuser, score_tlast, score_tdata, wire_group);
    if (!rst_hist[0] && rst_hist[1]) flush();
    if (beat_order) drive_link_beats(taken);
    else drive_link(taken);
    source_step(sampled_rst_n);
    if (!pending()) progress = cycle;
    if (!ended && cycle - progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d and %0d result beats, %0d status beats, %0d and %0d groups waiting)",
                     watchdog_cycles, exp_q0.size(), exp_q1.size(), status_q.size(), prog0.size(), prog1.size()));
      end_run();
    end
    if (!ended && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      end_run();
    end
    rst_hist = {rst_hist[2:0], sampled_rst_n};
  end

  // sequence tasks, called at falling edges
  function automatic group_t config_group(int s, int length, int bias, int stream, bit start, bit status, int chunk, bit intact);
    group_t g;
    g.is_config = 1'b1;
    g.pair = 1'b0;
    g.junk_last = seq_rand() % 2 == 1;
    g.slot = s;
    g.chunk = chunk;
    g.pass = 0;
    g.step = 0;
    g.last_set = -1;
    g.last_clear = 1'b0;
    g.pause_beat = -1;
    g.pause_cycles = 0;
    g.beat_limit = 0;
    g.intact = intact;
    g.data = seq_rand();
    g.data[7:0] = 8'(length);
    g.data[15:8] = 8'(bias);
    g.data[22:16] = 7'(stream);
    g.data[24] = start;
    g.data[25] = status;
    g.data2 = g.data;
    return g;
  endfunction

  function automatic group_t status_group(int s);
    int length;
    int bias;
    int stream;
    length = seq_pick(256);
    bias = seq_pick(256);
    stream = seq_pick(128);
    return config_group(s, length, bias, stream, 1'b0, 1'b1, -1, 1'b0);
  endfunction

  function automatic group_t step_group(int c, int s, int p, int t);
    group_t g;
    g.is_config = 1'b0;
    g.pair = 1'b0;
    g.junk_last = 1'b0;
    g.slot = s;
    g.chunk = c;
    g.pass = p;
    g.step = t;
    g.last_set = -1;
    g.last_clear = 1'b0;
    g.pause_beat = -1;
    g.pause_cycles = 0;
    g.beat_limit = 0;
    g.intact = 1'b0;
    g.data = '0;
    g.data2 = '0;
    return g;
  endfunction

  // groups of one chunk (start, P1, P2 reversed, P3), malformed as the code and variant say:
  //   bad length: variant 0 length 0, 1 length 129, 2 a random length above 128, 3 a start of length 0 in P2
  //   missing config and idle beat: no start, so the slot's state decides the flag
  //   misplaced last: even variants set tlast early, odd ones leave it off the last beat, in pass 1 + (variant / 2) % 3
  //   config in pass: the chunk stops in pass 1 + variant % 3, and the next start on the slot aborts it
  task automatic build_chunk(input int c, input int s, input int code, input int variant, ref group_t q [$]);
    int t;
    int length;
    int bad_pass;
    bit in_pass;
    t = ck_length(c);
    length = t;
    in_pass = code == MAL_BAD_LENGTH && variant % 4 == 3;
    if (code == MAL_BAD_LENGTH && ck_sendable(c) && !in_pass)
      length = variant % 4 == 0 ? 0 : variant % 4 == 1 ? 129 : 129 + seq_pick(127);
    if (code != MAL_MISSING_CONFIG && code != MAL_IDLE_BEAT)
      q.push_back(config_group(s, length, ck_bias(c), ck_stream(c), 1'b1, 1'b0, c, code == MAL_NONE));
    if (!ck_sendable(c)) return;
    bad_pass = code == MAL_MISPLACED_LAST ? 1 + (variant / 2) % 3 : 1 + variant % 3;
    for (int p = 1; p <= 3; p++) begin
      for (int i = 0; i < t; i++) begin
        group_t g;
        if (code == MAL_CONFIG_IN_PASS && p == bad_pass && i == t / 2) return;
        if (in_pass && p == 2 && i == t / 2)
          q.push_back(config_group(s, 0, 0, ck_stream(c), 1'b1, 1'b0, -1, 1'b0));
        g = step_group(c, s, p, p == 2 ? t - 1 - i : i);
        if (code == MAL_MISPLACED_LAST && p == bad_pass) begin
          if (variant % 2 == 0 && i == (t - 1) / 2) g.last_set = i == t - 1 ? (variant / 2) % 3 : (variant / 2) % 4;
          if (variant % 2 == 1 && i == t - 1) g.last_clear = 1'b1;
        end
        q.push_back(g);
      end
    end
  endtask

  task automatic append(int s, ref group_t q [$]);
    foreach (q[i]) begin
      if (s == 0) prog0.push_back(q[i]);
      else prog1.push_back(q[i]);
    end
  endtask

  task automatic push_chunk(int c, int s, int code = MAL_NONE, int variant = 0, int status_permille = 0);
    group_t q [$];
    build_chunk(c, s, code, variant, q);
    if (status_permille > 0) begin
      for (int i = q.size() - 1; i > 0; i--)
        if (seq_pick(1000) < status_permille) q.insert(i, status_group(s));
    end
    append(s, q);
  endtask

  task automatic push_group(int s, group_t g);
    if (s == 0) prog0.push_back(g);
    else prog1.push_back(g);
  endtask

  task automatic push_status(int s);
    push_group(s, status_group(s));
  endtask

  function automatic bit idle_now();
    return !pending() && (up_mode == UP_OFF ? up_q.size() == 0 : 1'b1);
  endfunction

  // with the source off and the sink free, a beat still missing after 200 cycles is lost
  task automatic wait_idle();
    int stuck;
    stuck = 0;
    while (!idle_now()) begin
      @(negedge clk);
      if (!pending() && up_mode == UP_OFF && sink_mode == SINK_FREE && up_q.size() > 0) stuck++;
      else stuck = 0;
      if (stuck > 200) begin
        fail($sformatf("%0d upstream beats never left on the east port, the first placed in cycle %0d", up_q.size(), up_q[0].placed));
        up_missing += up_q.size();
        a_total += up_q.size();
        up_q.delete();
      end
    end
    repeat (16) @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // rst_n low for the given number of edges (b - a)
  task automatic pulse_reset(int edges);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic quiet_settings();
    up_mode = UP_OFF;
    sink_mode = SINK_FREE;
    gap_group_permille = 0;
    gap_beat_permille = 0;
  endtask

  // a send from a reset, with the link, the source and the sink quiet, so that two sends start from the same state
  task automatic trace_begin();
    quiet_settings();
    wait_idle();
    pulse_reset(4);
    wait_cycles(4);
    trace_origin = cycle;
    trace_cycles.delete();
    trace_beats.delete();
    last_result_cycle = -1;
    trace_on = 1'b1;
  endtask

  task automatic trace_end(output int cycles [$], output int beats [$], output int last);
    wait_idle();
    trace_on = 1'b0;
    cycles = trace_cycles;
    beats = trace_beats;
    last = last_result_cycle - trace_origin;
  endtask

  // two traces beat by beat, for the beats of one index or every beat
  task automatic compare_traces(string what, int index, int cycles_a [$], int beats_a [$], int cycles_b [$], int beats_b [$]);
    int taken_a [$];
    int taken_b [$];
    foreach (cycles_a[i]) if (index == EVERY_BEAT || beats_a[i] == index) taken_a.push_back(cycles_a[i]);
    foreach (cycles_b[i]) if (index == EVERY_BEAT || beats_b[i] == index) taken_b.push_back(cycles_b[i]);
    if (taken_a.size() == 0 || taken_a.size() != taken_b.size()) begin
      fail($sformatf("%s: %0d and %0d link beats traced", what, taken_a.size(), taken_b.size()));
      return;
    end
    foreach (taken_a[i]) begin
      if (taken_a[i] != taken_b[i]) begin
        fail($sformatf("%s: traced beat %0d of %0d taken in cycle %0d after the reset, against %0d", what, i, taken_a.size(), taken_b[i], taken_a[i]));
        return;
      end
    end
    $display("%s: %0d traced beats taken in the same cycles", what, taken_a.size());
  endtask

  task automatic finish_run();
    quiet_settings();
    wait_idle();
    wait_cycles(64);
    if (chain_in_credit !== 4'd8) fail($sformatf("chain_in_credit %0d when idle", chain_in_credit));
    if (sink_fill != 0 || sink_reg) fail("downstream buffer not empty at the end");
    end_run();
  endtask

  // runs
  // the workload case once, timed from its first link beat to its last result beat
  task automatic time_workload(input int first, input int n, input bit upstream, output bit timed,
                               output real figure, output int cycles);
    int total;
    int sent_before;
    int merged_before;
    total = 0;
    timed = 1'b0;
    figure = 0.0;
    cycles = 0;
    first_accept = -1;
    last_result_cycle = -1;
    sent_before = up_sent;
    merged_before = merged_behind;
    if (upstream) begin
      // the source starts once it has sampled the full credit after reset, because a beat due before then waits
      while (src_credit != 8) @(negedge clk);
      up_mode = UP_PACED;
      pace_origin = cycle + 1;
      pace_backlog = 0;
      pace_waits = 0;
    end
    for (int i = 0; i < n; i++) begin
      if (!ck_sendable(first + i) || ck_abort(first + i)) continue;
      push_chunk(first + i, ck_slot(first + i));
      total += ck_length(first + i);
    end

    // upstream beats flow until the last own result beat has left
    while (pending()) @(negedge clk);
    quiet_settings();
    wait_idle();
    if (total == 0 || first_accept < 0 || last_result_cycle <= first_accept) begin
      fail("workload gave no result beats");
      return;
    end
    timed = 1'b1;
    cycles = last_result_cycle - first_accept;
    figure = real'(cycles) / real'(total);

    if (upstream) begin
      $display("workload: %0d upstream beats in %0d cycles, %0d every %0d cycles, %0d own beats sent in the cycle after an upstream beat, %0d cycles waited for credit",
               up_sent - sent_before, cycles, PACE_BEATS, upstream_frame, merged_behind - merged_before, pace_waits);
    end
  endtask

  task automatic run_workload();
    int first;
    int n;
    bit timed;
    real figure;
    int cycles;
    load_case("workload", first, n);
    if (beat_order) begin
      time_workload(first, n, 1'b0, timed, figure, cycles);
      if (timed) $display("FIGURE cycles_per_timestep_beat_order %0.3f", figure);
      if (2 * slot_switches < beats_accepted)
        fail($sformatf("beat order: the slot changed on only %0d of %0d link beats", slot_switches, beats_accepted));
    end else begin
      time_workload(first, n, 1'b1, timed, figure, cycles);
      if (timed) begin
        $display("FIGURE cycles_per_timestep %0.3f", figure);
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE workload_from_ns %0.1f", first_accept_ns);
        $display("FIGURE workload_to_ns %0.1f", last_result_ns);
      end
      time_workload(first, n, 1'b0, timed, figure, cycles);
      if (timed) $display("FIGURE cycles_per_timestep_no_upstream %0.3f", figure);
    end
    push_status(0);
    wait_idle();
  endtask

  task automatic run_lengths();
    int first;
    int n;
    bit solo [$];
    load_case("lengths", first, n);
    for (int i = 0; i < n; i++)
      solo.push_back((i > 0 && ck_slot(first + i - 1) == ck_slot(first + i))
                     || (i < n - 1 && ck_slot(first + i + 1) == ck_slot(first + i)));
    for (int i = 0; i < n; i++) begin
      int c;
      c = first + i;
      if (i > 0 && (solo[i] != solo[i - 1] || (solo[i] && ck_slot(c) != ck_slot(c - 1)))) begin
        wait_idle();
        push_status(ck_slot(c - 1));
        wait_idle();
      end
      if (ck_abort(c)) continue;
      push_chunk(c, ck_slot(c));
    end
    wait_idle();
    push_status(1);
    wait_idle();
    $display("lengths: %0d result beats arrived while the other slot waited on the same stream", shared_stream_beats);
    if (shared_stream_beats == 0) fail("no result beat arrived while the other slot waited on its stream");
  endtask

  task automatic run_backpressure();
    int first;
    int n;
    int late_chunk;
    load_case("backpressure", first, n);
    late_chunk = first;
    sink_mode = SINK_PERIODIC;
    hold_on = 900;
    hold_off = 150;
    for (int i = 0; i < n; i++) if (!ck_abort(first + i)) push_chunk(first + i, ck_slot(first + i));
    wait_idle();
    push_status(0);
    wait_idle();

    load_case("workload", first, n);
    sink_mode = SINK_RANDOM;
    hold_on = 8;
    hold_off = 25;
    up_mode = UP_RANDOM;
    up_permille = 100;
    for (int i = 0; i < 4 && i < n; i++) push_chunk(first + i, ck_slot(first + i));
    wait_idle();

    // a late beat 3, after one idle cycle, still reaches the buffer by the cycle that decides the slot's next window,
    // so a slot alone keeps every window, and every beat 2, taken two cycles after its buffer is released, keeps its cycle
    begin
      int cycles [2][$];
      int beats [2][$];
      int last [2];
      for (int late = 0; late < 2; late++) begin
        trace_begin();
        late_beat = late ? 3 : -1;
        push_chunk(late_chunk, ck_slot(late_chunk));
        trace_end(cycles[late], beats[late], last[late]);
        late_beat = -1;
      end
      compare_traces("late beat 3, beat 2 against the link without gaps", 2, cycles[0], beats[0], cycles[1], beats[1]);
      if (last[1] != last[0])
        fail($sformatf("late beat 3: last result beat in cycle %0d after the reset, against %0d without gaps", last[1], last[0]));
    end
  endtask

  task automatic run_chain_reset();
    int first;
    int n;
    int short_first;
    int short_n;
    int good [$];
    load_case("workload", first, n);
    load_case("errors", short_first, short_n);
    for (int i = 0; i < short_n; i++) if (!ck_abort(short_first + i) && ck_sendable(short_first + i)) good.push_back(short_first + i);
    if (good.size() == 0) begin
      fail("errors case has no whole chunk");
      return;
    end

    // a reset while results stream out and upstream beats pass through
    up_mode = UP_RANDOM;
    up_permille = 500;
    sink_mode = SINK_RANDOM;
    hold_on = 5;
    hold_off = 100;
    for (int i = 0; i < 4 && i < n; i++) push_chunk(first + i, ck_slot(first + i));
    while (result_rx < 3) @(negedge clk);
    pulse_reset(6);
    if (cut_chunks == 0) fail("the reset cut no chunk short");
    wait_idle();
    push_status(0);
    wait_idle();
    push_chunk(good[0], 0);
    push_chunk(good[good.size() - 1], 1);
    wait_idle();

    // a reset with both buffers full
    sink_mode = SINK_HELD;
    up_mode = UP_GREEDY;
    up_budget = 24;
    push_chunk(good[0], 1);
    wait_cycles(400);
    pulse_reset(5);
    wait_cycles(40);
    sink_mode = SINK_FREE;
    up_mode = UP_OFF;
    up_budget = -1;
    wait_idle();

    // full rate through the instance after the resets
    begin
      int sent_before;
      up_mode = UP_GREEDY;
      up_budget = 300;
      wait_cycles(20);
      sent_before = up_sent;
      wait_cycles(200);
      if (up_sent - sent_before < 198) fail($sformatf("upstream rate %0d beats in 200 cycles", up_sent - sent_before));
      up_mode = UP_OFF;
      up_budget = -1;
      wait_idle();
    end
    push_chunk(good[0], 0);
    push_chunk(good[0], 1);
    wait_idle();
    push_status(1);
    wait_idle();
  endtask

  task automatic run_reset_transfer();
    int first;
    int n;
    int good [$];
    int pool [$];
    int latency;
    int longest;
    int codes [7];
    codes = '{MAL_NONE, MAL_NONE, MAL_MISPLACED_LAST, MAL_CONFIG_IN_PASS, MAL_BAD_LENGTH, MAL_MISPLACED_LAST, MAL_NONE};
    load_case("errors", first, n);
    for (int i = 0; i < n; i++) begin
      if (!ck_sendable(first + i)) continue;
      pool.push_back(first + i);
      if (!ck_abort(first + i)) good.push_back(first + i);
    end
    if (good.size() == 0) begin
      fail("errors case has no whole chunk");
      return;
    end

    // a status request offered from cycle a of a reset, and of two resets one edge apart, waits through them
    for (int joined = 0; joined < 2; joined++) begin
      int taken;
      wait_idle();
      if (score_tready !== 1'b1 || chain_in_credit !== 4'd8) fail("bench: the block is not idle before the reset");
      rst_n = 1'b0;
      push_status(joined);
      if (joined) begin
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(1);
        rst_n = 1'b0;
      end
      wait_cycles(4);
      rst_n = 1'b1;
      wait_cycles(3);
      taken = status_req_cycles.size() > 0 ? status_req_cycles[$] : -1;
      if (taken != reset_end + 2)
        fail($sformatf("status request offered in cycle a of the reset taken at E(%0d), expected at E(b+2) = E(%0d)", taken, reset_end + 2));
      wait_idle();
    end

    // score link: a minimum reset at each cycle around a start and its first beats
    for (int d = 0; d < 8; d++) begin
      int s;
      s = d % 2;
      push_chunk(good[d % good.size()], s);
      while (!(score_tvalid === 1'b1 && score_tuser === 1'b1)) @(negedge clk);
      wait_cycles(d);
      pulse_reset(4);
      wait_idle();
      push_status(s);
      push_chunk(good[(d + 1) % good.size()], s);
      wait_idle();
    end

    // score link: around the last beat of P3 and a status request
    for (int d = 0; d < 4; d++) begin
      push_chunk(good[d % good.size()], 0);
      push_status(0);
      while (!(score_tvalid === 1'b1 && score_tlast === 1'b1 && score_tuser === 1'b0 && wire_group.pass == 3)) @(negedge clk);
      wait_cycles(d);
      pulse_reset(4);
      wait_idle();
      push_status(1);
      push_chunk(good[d % good.size()], 0);
      wait_idle();
    end

    // west port: one upstream beat every 7 cycles, a reset at each phase
    up_mode = UP_PERIODIC;
    up_period = 7;
    up_phase = 3;
    for (int d = 0; d < 7; d++) begin
      while (cycle % 7 != d) @(negedge clk);
      pulse_reset(4 + d % 2);
      wait_cycles(30);
    end
    up_mode = UP_OFF;
    wait_idle();

    // east port: a reset at each cycle around the first result beat of the longest chunk
    longest = good[0];
    foreach (good[i]) if (ck_length(good[i]) > ck_length(longest)) longest = good[i];
    latency = 0;
    begin
      int rx_before;
      rx_before = result_rx;
      push_chunk(longest, 0);
      while (result_rx == rx_before) @(negedge clk);
      latency = last_result_cycle - last_start[0];
      wait_idle();
    end
    for (int d = -4; d <= 2; d++) begin
      int start_before;
      start_before = last_start[0];
      push_chunk(longest, 0);
      while (last_start[0] == start_before) @(negedge clk);
      while (cycle < last_start[0] + latency + d - 1) @(negedge clk);
      pulse_reset(4);
      wait_idle();
      push_chunk(longest, 0);
      wait_idle();
    end
    if (cut_chunks == 0) fail("no reset cut a chunk short");

    // resets from random states
    for (int k = 0; k < 4; k++) begin
      up_mode = UP_RANDOM;
      up_permille = 200;
      sink_mode = SINK_RANDOM;
      hold_on = 20;
      hold_off = 60;
      gap_group_permille = 100;
      gap_beat_permille = 50;
      for (int j = 0; j < 3; j++) begin
        int s;
        int code;
        s = seq_pick(2);
        code = codes[seq_pick(7)];
        if (code == MAL_NONE) begin
          push_chunk(good[seq_pick(good.size())], s, code, 0, 20);
        end else begin
          int c;
          c = pool[seq_pick(pool.size())];
          push_chunk(c, s, code, seq_pick(6), 20);
        end
      end
      wait_cycles(50 + seq_pick(500));
      pulse_reset(4 + seq_pick(6));
      quiet_settings();
      wait_idle();
      push_status(seq_pick(2));
      push_chunk(good[seq_pick(good.size())], 0);
      push_chunk(good[seq_pick(good.size())], 1);
      wait_idle();
    end
  endtask

  // a chunk of slot 0 cut two timesteps into a pass, by a start or by a misplaced tlast and a start, and a whole
  // chunk after it, with slot 1 idle
  task automatic abort_after_timestep(int cut, int whole, int cut_pass, int pause, int gap, bit by_last);
    group_t q [$];
    int t;
    int abort;
    int cut_beats;
    t = ck_length(cut);
    q.push_back(config_group(0, t, ck_bias(cut), ck_stream(cut), 1'b1, 1'b0, cut, 1'b0));
    for (int p = 1; p <= cut_pass; p++)
      for (int i = 0; i < (p == cut_pass ? 2 : t); i++) q.push_back(step_group(cut, 0, p, p == 2 ? t - 1 - i : i));
    q[$].pause_beat = 3;
    q[$].pause_cycles = pause;
    abort = q.size();
    cut_beats = 1 + 4 * (abort - 1);
    if (by_last) begin
      group_t g;
      g = step_group(cut, 0, cut_pass, cut_pass == 2 ? t - 3 : 2);
      g.last_set = 0;
      g.beat_limit = 1;
      q.push_back(g);
    end
    build_chunk(whole, 0, MAL_NONE, 0, q);
    q[abort].pause_beat = 0;
    q[abort].pause_cycles = gap;
    q.push_back(status_group(0));

    // each abort from the same phase of the window grid
    while (cycle % 16 != 0) @(negedge clk);
    trace_origin = cycle;
    trace_cycles.delete();
    trace_beats.delete();
    trace_on = 1'b1;
    append(0, q);
    wait_idle();
    trace_on = 1'b0;
    if (trace_cycles.size() <= cut_beats + by_last || trace_cycles[cut_beats] - trace_cycles[cut_beats - 1] != gap + 1
        || (by_last && trace_cycles[cut_beats + 1] - trace_cycles[cut_beats] != 1))
      fail($sformatf("bench: abort in pass %0d with pause %0d and gap %0d not taken %0d cycles after the last beat of the cut chunk",
                     cut_pass, pause, gap, gap + 1));
  endtask

  // aborts at every phase of a slot's window pair in P1, then in P2 and P3, then a few cycles behind the last cut
  // beat, when the window of the completed timestep may have been decided before the abort
  task automatic aborts_after_timesteps();
    int first;
    int n;
    load_case("aborts", first, n);
    if (n < 3 || !ck_abort(first) || ck_length(first) < 4 || ck_abort(first + 1) || ck_abort(first + 2)) begin
      fail("aborts case has no chunk to cut and two whole chunks");
      return;
    end

    // the two kinds of abort take turns so that each meets every phase of a window of 8 cycles
    for (int d = 0; d < 16; d++) abort_after_timestep(first, first + 1, 1, d, 0, (d + d / 8) % 2);
    for (int d = 0; d < 8; d++) abort_after_timestep(first, first + 2, 2 + d % 2, d, 0, (d / 2) % 2);
    for (int gap = 1; gap < 8; gap++) abort_after_timestep(first, first + 2, 1, 0, gap, gap % 2);
  endtask

  task automatic run_errors();
    int first;
    int n;
    int good [$];
    int bad [$];
    int gi;
    int variants [6];
    variants = '{0, 4, 1, 1, 6, 3};
    load_case("errors", first, n);
    for (int i = 0; i < n; i++) begin
      if (ck_abort(first + i)) bad.push_back(first + i);
      else if (ck_sendable(first + i)) good.push_back(first + i);
    end
    if (good.size() == 0) begin
      fail("errors case has no whole chunk");
      return;
    end
    gi = 0;

    // beats on an idle slot, then every code in each variant, on alternating slots
    push_chunk(good[0], 1, MAL_IDLE_BEAT);
    wait_idle();
    push_status(1);
    wait_idle();
    for (int code = MAL_BAD_LENGTH; code <= MAL_CONFIG_IN_PASS; code++) begin
      for (int variant = 0; variant < variants[code]; variant++) begin
        int s;
        int c;
        int g;
        s = (code + variant) % 2;
        c = good[gi % good.size()];
        gi++;
        g = good[gi % good.size()];
        case (code)
          MAL_CONFIG_IN_PASS: begin
            push_chunk(c, s, code, variant);
            push_chunk(g, s);
          end
          MAL_MISSING_CONFIG: begin
            push_chunk(g, s);
            push_chunk(c, s, code, variant);
          end
          MAL_IDLE_BEAT: begin
            push_chunk(c, s, MAL_BAD_LENGTH, variant);
            push_chunk(g, s, code);
          end
          default: push_chunk(c, s, code, variant);
        endcase
        wait_idle();
        push_status(s);
        wait_idle();
        push_status(1 - s);
        push_chunk(g, s);
        wait_idle();
      end
    end

    // the case's own malformed chunks, with the code they carry
    for (int i = 0; i < bad.size(); i++) begin
      int c;
      int code;
      int s;
      c = bad[i];
      code = ck_code(c) != MAL_NONE ? ck_code(c) : MAL_MISPLACED_LAST;
      s = ck_slot(c);
      if (code == MAL_MISSING_CONFIG) push_chunk(good[0], s);
      push_chunk(c, s, code, i);
      if (code == MAL_CONFIG_IN_PASS) push_chunk(good[0], s);
      wait_idle();
      push_status(s);
      push_chunk(good[i % good.size()], s);
      wait_idle();
    end

    // errors on both slots in one status beat
    push_chunk(good[0], 0, MAL_MISPLACED_LAST, 3);
    push_chunk(good[1 % good.size()], 1, MAL_BAD_LENGTH, 2);
    wait_idle();
    push_status(0);
    wait_idle();
    push_status(0);
    wait_idle();

    // configuration beats that carry neither start nor status, in a pass
    begin
      group_t q [$];
      build_chunk(good[0], 0, MAL_NONE, 0, q);
      q.insert(q.size() / 2, config_group(0, 0, 0, 5, 1'b0, 1'b0, -1, 1'b0));
      q.insert(2, config_group(0, 200, 3, 9, 1'b0, 1'b0, -1, 1'b0));
      append(0, q);
    end
    push_chunk(good[1 % good.size()], 1);
    wait_idle();
    push_status(1);
    wait_idle();

    // start and status in one beat
    begin
      group_t g;
      group_t q [$];
      push_chunk(good[0], 0);
      wait_idle();
      g = config_group(0, ck_length(good[0]), ck_bias(good[0]), ck_stream(good[0]), 1'b1, 1'b1, good[0], 1'b1);
      push_group(0, g);
      build_chunk(good[0], 0, MAL_NONE, 0, q);
      q.delete(0);
      append(0, q);
      wait_idle();
      push_status(0);
      wait_idle();
    end

    // aborts right after a completed timestep
    aborts_after_timesteps();
  endtask

  task automatic run_status();
    int first;
    int n;
    group_t q [$];
    int t;
    load_case("workload", first, n);
    if (n < 2) begin
      fail("workload case too short");
      return;
    end
    push_status(0);
    wait_idle();

    // mid-pass requests on slot 0, two back to back on slot 1
    t = ck_length(first);
    build_chunk(first, 0, MAL_NONE, 0, q);
    q.insert(1 + 2 * t + (t * 3) / 4, status_group(0));
    q.insert(1 + t + t / 2, status_group(0));
    q.insert(1 + t / 8, status_group(0));
    append(0, q);
    q.delete();
    t = ck_length(first + 1);
    build_chunk(first + 1, 1, MAL_NONE, 0, q);
    begin
      group_t pair;
      group_t second;
      pair = status_group(1);
      second = status_group(1);
      pair.pair = 1'b1;
      pair.data2 = second.data;
      q.insert(1 + t + t / 2, pair);
      q.insert(1 + t / 4, status_group(1));
    end
    append(1, q);
    wait_idle();
    push_status(1);
    wait_idle();

    // three requests while the status beat can't leave: the later two wait in the input queue, and the link is held behind them
    begin
      int req_before;
      int rx_before;
      group_t pair;
      group_t second;
      sink_mode = SINK_HELD;
      up_mode = UP_GREEDY;
      up_budget = 20;
      wait_cycles(60);
      req_before = status_req_cycles.size();
      rx_before = status_rx_cycles.size();
      pair = status_group(0);
      second = status_group(0);
      pair.pair = 1'b1;
      pair.data2 = second.data;
      push_group(0, pair);
      push_status(1);
      wait_cycles(150);
      push_status(0);
      wait_cycles(150);
      if (status_req_cycles.size() - req_before > 3)
        fail("a fourth status request was taken while the first status beat waited");
      if (status_rx_cycles.size() != rx_before) fail("status beat passed a held chain");
      sink_mode = SINK_FREE;
      up_mode = UP_OFF;
      up_budget = -1;
      wait_idle();
      if (status_req_cycles.size() - req_before != 4 || status_rx_cycles.size() - rx_before != 4)
        fail("status requests lost");
      else if (status_req_cycles[req_before + 3] < status_rx_cycles[rx_before])
        fail("fourth status request taken before the first status beat was sent");
    end

    // requests at random points of a chunk, with the chain slow
    sink_mode = SINK_RANDOM;
    hold_on = 30;
    hold_off = 30;
    push_chunk(first + 2 < first + n ? first + 2 : first, 0, MAL_NONE, 0, 30);
    wait_idle();
  endtask

  task automatic run_case(string name);
    int first;
    int n;
    load_case(name, first, n);
    for (int i = 0; i < n; i++) if (!ck_abort(first + i)) push_chunk(first + i, ck_slot(first + i));
    wait_idle();
    push_status(0);
    wait_idle();
  endtask

  // slot 1's chunk is sent one group ahead of slot 0's of the same length, so that slot 1's last P3 window runs one
  // grid place ahead and slot 0's last column is written before the argmax has read all of slot 1's. At 16 lanes
  // slot 0's scan has to wait for slot 1's, and at 8 lanes, where a grid place is as long as a scan, it begins in the
  // last cycle of slot 1's.
  task automatic scan_behind(int lead, int behind);
    int start;
    int gap;
    if (ck_abort(lead) || ck_abort(behind) || ck_length(lead) != ck_length(behind)) begin
      fail("bench: the scan case needs two whole chunks of one length");
      return;
    end
    quiet_settings();
    wait_idle();
    start = cycle;
    drv_last_slot = 0;
    push_chunk(lead, 1);
    push_chunk(behind, 0);
    while (last_p3[0] <= start || last_p3[1] <= start) @(negedge clk);
    gap = last_p3[0] - last_p3[1];
    if (gap <= 0 || gap > SCAN_CYCLES)
      fail($sformatf("bench: slot 0's last P3 beat taken %0d cycles after slot 1's, not within a scan of %0d cycles", gap, SCAN_CYCLES));
    while ((exp_q0.size() > 0 || exp_q1.size() > 0) && cycle - last_p3[0] < TRACEBACK_BOUND) @(negedge clk);
    if (exp_q0.size() > 0 || exp_q1.size() > 0) begin
      fail($sformatf("scan behind: %0d result beats of slot 0 and %0d of slot 1 missing %0d cycles after the last P3 beat",
                     exp_q0.size(), exp_q1.size(), TRACEBACK_BOUND));
      end_run();
    end
    $display("scan behind: slot 0's last P3 beat %0d cycles after slot 1's, the last result beat %0d cycles after it, %0d cycles in all",
             gap, last_result_cycle - last_p3[0], last_result_cycle - start);
  endtask

  // two chunks that end their passes one grid place apart, the ties case, then ties between the slots
  task automatic run_ties();
    int  first;
    int  n;
    int  cycles [2][$];
    int  beats [2][$];
    int  last [2];
    bit  order_before;
    load_case("ties", first, n);
    scan_behind(first + n - 2, first + n - 1);
    for (int i = 0; i < n; i++) if (!ck_abort(first + i)) push_chunk(first + i, ck_slot(first + i));
    wait_idle();
    push_status(0);
    wait_idle();
    if (n < 2 || ck_abort(first) || ck_abort(first + 1) || ck_length(first) < 2 || ck_length(first + 1) < 2) begin
      fail("ties case has no two whole chunks to send on both slots");
      return;
    end

    // with the slots' beats alternating, both slots are often ready at once, and the slot whose timestep was complete
    // first goes first, so a send and its mirror image with the slots swapped take the link in the same cycles
    order_before = beat_order;
    beat_order = 1'b1;
    for (int lead = 0; lead < 2; lead++) begin
      trace_begin();
      drv_last_slot = 1 - lead;
      push_chunk(first, lead);
      push_chunk(first + 1, 1 - lead);
      trace_end(cycles[lead], beats[lead], last[lead]);
    end
    beat_order = order_before;
    compare_traces("slot ties, slot 1 leading against slot 0 leading", EVERY_BEAT, cycles[0], beats[0], cycles[1], beats[1]);
    push_status(1);
    wait_idle();
  endtask

  task automatic run_random();
    int first;
    int n;
    load_case("random", first, n);
    junk_idle = 1'b1;
    gap_group_permille = 150;
    gap_beat_permille = 80;
    sink_mode = SINK_RANDOM;
    hold_on = 10;
    hold_off = 30;
    up_mode = UP_RANDOM;
    up_permille = 80;
    for (int i = 0; i < n; i++) if (!ck_abort(first + i)) push_chunk(first + i, ck_slot(first + i), MAL_NONE, 0, 3);
    wait_idle();
    push_status(seq_pick(2));
    wait_idle();
  endtask

  initial begin : runs
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order=%s", order));
    if (order == "beat") beat_order = 1'b1;
    else if (order != "step") fail($sformatf("unknown sender order %s", order));

    // upstream pace, with no default
    if ($value$plusargs("upstream_frame=%d", upstream_frame)) begin
      if (upstream_frame < FRAME_MIN || upstream_frame > FRAME_MAX) begin
        fail($sformatf("+upstream_frame=%0d outside %0d to %0d cycles", upstream_frame, FRAME_MIN, FRAME_MAX));
        end_run();
      end
    end else if (test == "workload") begin
      fail("the workload run needs +upstream_frame=N: the cycles in which the seven upstream instances place a beat each, four times the grade's limit of cycles a timestep");
      end_run();
    end

    seq_state = 32'h9e37_79b9 ^ seed;
    eng_state = 32'h7f4a_7c15 ^ (seed * 32'h0001_0003);
    if (seq_state == 0) seq_state = 1;
    if (eng_state == 0) eng_state = 1;
    $display("run %s, seed %0d, %s order, period %0.3f ns", test, seed, order, period_ns);
    wait_cycles(8);
    rst_n = 1'b1;
    if (test == "workload") run_workload();
    else if (test == "lengths") run_lengths();
    else if (test == "backpressure") run_backpressure();
    else if (test == "chain_reset") run_chain_reset();
    else if (test == "reset_transfer") run_reset_transfer();
    else if (test == "errors") run_errors();
    else if (test == "status") run_status();
    else if (test == "saturation") run_case("saturation");
    else if (test == "ties") run_ties();
    else if (test == "random") run_random();
    else fail($sformatf("unknown run %s", test));
    finish_run();
  end

endmodule
