module tb_crfd_traceback;

  localparam int WINDOW = 4;
  localparam int MAX_CHUNKS = 64;
  localparam int P1 = 1;
  localparam int P2 = 2;
  localparam int P3 = 3;
  localparam int PUSH = 0;
  localparam int TRACE_END = 1;
  localparam int MAX_OFFSET = 200;

  typedef struct packed {
    int chunk;
    int slot;
    int pass;
    int timestep;
    bit last;
    int start;
  } window_t;

  typedef struct packed {
    int chunk;
    int slot;
    int timestep;
    int ready;
  } quality_t;

  logic                  clk;
  logic                  reset;
  logic                  final_valid;
  logic                  final_first;
  logic                  final_slot;
  logic [7:0]            final_length;
  logic [6:0]            final_stream;
  logic [1:0]            start_allowed;
  logic [1:0]            older_valid;
  logic [1:0][7:0]       older_length;
  logic [1:0]            older_reading;
  logic [1:0][7:0]       older_next;
  logic [1:0]            tracing;
  logic [1:0]            emitting;
  logic [1:0][7:0]       chunks;
  logic                  trace_slot;
  logic [2:0]            trace_part;
  logic [7:0][15:0]      trace_value;
  logic                  trace_read_request;
  logic [7:0]            trace_read_address;
  logic                  trace_read_grant;
  logic                  class_write_request;
  logic [7:0]            class_write_address;
  logic [5:0]            class_write_value;
  logic                  class_write_grant;
  logic                  emit_read_request;
  logic [7:0]            emit_read_address;
  logic [7:0]            emit_class_address;
  logic                  emit_read_grant;
  logic [3:0][95:0]      pointer_data;
  logic [39:0]           quality_data;
  logic [5:0]            class_data;
  logic                  result_valid;
  logic [63:0]           result_beat;
  logic                  result_taken;

  crfd_traceback dut (
    .clk                 (clk),
    .reset               (reset),
    .final_valid         (final_valid),
    .final_first         (final_first),
    .final_slot          (final_slot),
    .final_length        (final_length),
    .final_stream        (final_stream),
    .start_allowed       (start_allowed),
    .older_valid         (older_valid),
    .older_length        (older_length),
    .older_reading       (older_reading),
    .older_next          (older_next),
    .tracing             (tracing),
    .emitting            (emitting),
    .chunks              (chunks),
    .trace_slot          (trace_slot),
    .trace_part          (trace_part),
    .trace_value         (trace_value),
    .trace_read_request  (trace_read_request),
    .trace_read_address  (trace_read_address),
    .trace_read_grant    (trace_read_grant),
    .class_write_request (class_write_request),
    .class_write_address (class_write_address),
    .class_write_value   (class_write_value),
    .class_write_grant   (class_write_grant),
    .emit_read_request   (emit_read_request),
    .emit_read_address   (emit_read_address),
    .emit_class_address  (emit_class_address),
    .emit_read_grant     (emit_read_grant),
    .pointer_data        (pointer_data),
    .quality_data        (quality_data),
    .class_data          (class_data),
    .result_valid        (result_valid),
    .result_beat         (result_beat),
    .result_taken        (result_taken)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // chunks and their expected beats
  int                chunk_total;
  int                chunk_slot [MAX_CHUNKS];
  int                chunk_length [MAX_CHUNKS];
  logic [6:0]        chunk_stream [MAX_CHUNKS];
  logic [2:0]        pointer_table [MAX_CHUNKS][128][64];
  logic [4:0][7:0]   quality_table [MAX_CHUNKS][128];
  logic [63:0][15:0] column_table [MAX_CHUNKS];
  logic [63:0]       expected [2][$];
  int                decoded [2];

  function automatic void expect_chunk(int chunk);
    int          slot = chunk_slot[chunk];
    int          length = chunk_length[chunk];
    int          state = 0;
    int          pointer;
    int          class_index;
    int          count;
    logic [10:0] results [128];
    logic [63:0] beat;

    for (int s = 1; s < 64; s++) begin
      if ($signed(column_table[chunk][s]) > $signed(column_table[chunk][state])) begin
        state = s;
      end
    end
    for (int t = length - 1; t >= 0; t--) begin
      pointer = int'(pointer_table[chunk][t][state]);
      class_index = pointer == 0 ? 0 : 1 + state % 4;
      if (class_index == 0) begin
        results[t] = {quality_table[chunk][t][0], 3'b000};
      end else begin
        results[t] = {quality_table[chunk][t][class_index], 2'(class_index - 1), 1'b1};
      end
      if (pointer != 0) begin
        state = 16 * (pointer - 1) + state / 4;
      end
    end

    for (int first = 0; first < length; first += 4) begin
      count = length - first < 4 ? length - first : 4;
      beat = {2'b01, chunk_stream[chunk], 1'(slot), first + 4 >= length, 2'(count - 1), 7'(first), 44'd0};
      for (int i = 0; i < count; i++) begin
        beat[11 * i +: 11] = results[first + i];
      end
      expected[slot].push_back(beat);
    end
  endfunction

  // chunks of each slot and the windows of their passes
  int      slot_queue [2][$];
  int      slot_chunk [2];
  int      slot_pass [2];
  int      slot_timestep [2];
  bit      recent [2];
  bit      final_pending [2];
  int      quality_count [2];
  int      grid;
  int      cycle;
  window_t windows [$];
  quality_t qualities [$];

  // stimulus settings of a phase
  int link_percent;
  bit chain_random;
  int chain_hold;
  int release_chunk;
  int release_offset;
  int release_cycle;
  bit shared_class_bank;

  function automatic void new_chunk(int slot, int length, bit ties);
    int chunk = chunk_total;
    if (chunk == MAX_CHUNKS) begin
      $fatal(1, "more than %0d chunks in one phase", MAX_CHUNKS);
    end
    chunk_total++;
    chunk_slot[chunk] = slot;
    chunk_length[chunk] = length;
    chunk_stream[chunk] = 7'($urandom);
    for (int t = 0; t < length; t++) begin
      for (int s = 0; s < 64; s++) begin
        pointer_table[chunk][t][s] = 3'($urandom_range(0, 4));
      end
      for (int c = 0; c < 5; c++) begin
        quality_table[chunk][t][c] = 8'($urandom);
      end
    end
    for (int s = 0; s < 64; s++) begin
      column_table[chunk][s] = ties ? 16'($urandom_range(0, 3)) - 16'd2 : 16'($urandom);
    end
    expect_chunk(chunk);
    slot_queue[slot].push_back(chunk);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // pointer word of bank 2g, with t-1 in the upper half at odd t
  function automatic logic [127:0] pointer_word(int chunk, int t, int group);
    logic [127:0] word = '0;
    for (int i = 0; i < 16; i++) begin
      word[3 * i +: 3] = pointer_table[chunk][t][16 * group + i];
      if (t % 2 == 1) begin
        word[48 + 3 * i +: 3] = pointer_table[chunk][t - 1][16 * group + i];
      end
    end
    return word;
  endfunction

  // banks, read data three cycles after the request
  logic [7:0]        bank_request;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][127:0] bank_data;
  logic [7:0]        pass_access;
  logic [7:0]        busy;
  logic              side_read;
  logic [7:0]        side_address;
  logic [127:0]      memory [8][256];
  logic [7:0]        in_request;
  logic [7:0]        in_write;
  logic [7:0][7:0]   in_address;
  logic [7:0][127:0] in_data;
  logic              in_side_read;
  logic [7:0]        in_side_address;
  logic [7:0]        read_pending;
  logic [7:0][127:0] macro_data;
  logic [7:0][127:0] read_data;

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        memory[b][a] = random_word();
      end
    end
    in_request = '0;
    read_pending = '0;
    read_data = '0;
  end

  always @(posedge clk) begin
    in_request <= bank_request;
    in_write <= bank_write;
    in_address <= bank_address;
    in_data <= bank_data;
    in_side_read <= side_read;
    in_side_address <= side_address;
    read_pending <= '0;
    for (int b = 0; b < 8; b++) begin
      if (in_request[b] && in_write[b]) begin
        memory[b][in_address[b]] <= in_data[b];
      end else if (in_request[b]) begin
        macro_data[b] <= memory[b][in_address[b]];
        read_pending[b] <= 1'b1;
      end
    end
    if (in_side_read) begin
      macro_data[3] <= memory[3][in_side_address];
      read_pending[3] <= 1'b1;
    end
    for (int b = 0; b < 8; b++) begin
      if (read_pending[b]) begin
        read_data[b] <= macro_data[b];
      end
    end
  end

  assign pointer_data = {read_data[6][95:0], read_data[4][95:0], read_data[2][95:0], read_data[0][95:0]};
  assign quality_data = read_data[1][39:0];
  assign class_data = read_data[3][5:0];

  task automatic bank_access(int bank, bit write, int address, logic [127:0] data);
    bank_request[bank] = 1'b1;
    bank_write[bank] = write;
    bank_address[bank] = 8'(address);
    bank_data[bank] = data;
  endtask

  task automatic pass_bank(int bank, bit write, int address, logic [127:0] data);
    if (pass_access[bank]) begin
      $fatal(1, "cycle %0d: two pass accesses to bank %0d", cycle, bank);
    end
    pass_access[bank] = 1'b1;
    busy[bank] = 1'b1;
    bank_access(bank, write, address, data);
  endtask

  // column store of each slot, written a group at the end of its R5 cycle
  logic [63:0][15:0] column [2];
  logic              column_write;
  int                column_slot;
  int                column_group;
  logic [15:0][15:0] column_values;

  always @(posedge clk) begin
    if (column_write) begin
      column[column_slot][16 * column_group +: 16] <= column_values;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      trace_value[j] = column[trace_slot][8 * int'(trace_part) + j];
    end
  end

  // a window's work in the current cycle, counted from the R1 cycle of group 0
  task automatic window_cycle(window_t w);
    int address = 128 * w.slot + w.timestep;
    for (int g = 0; g < WINDOW; g++) begin
      if (cycle == w.start + 4 + g) begin
        column_write = 1'b1;
        column_slot = w.slot;
        column_group = g;
        for (int i = 0; i < 16; i++) begin
          column_values[i] = w.last ? column_table[w.chunk][16 * g + i] : 16'($urandom);
        end
        if (w.pass == P1) begin
          pass_bank(2 * g, 1'b1, address, random_word());
          pass_bank(2 * g + 1, 1'b1, address, random_word());
        end else if (w.pass == P3 && (w.timestep % 2 == 1 || w.last)) begin
          pass_bank(2 * g, 1'b1, address, pointer_word(w.chunk, w.timestep, g));
        end
        if (w.last && (g == 0 || g == WINDOW - 1)) begin
          final_first = g == 0;
          final_valid = g == WINDOW - 1;
          final_slot = 1'(w.slot);
          final_length = 8'(chunk_length[w.chunk]);
          final_stream = chunk_stream[w.chunk];
        end
      end
      if (w.pass == P2 && w.timestep != 0 && g > 0 && cycle == w.start + g - 1) begin
        pass_bank(2 * g, 1'b0, address - 1, '0);
        pass_bank(2 * g + 1, 1'b0, address - 1, '0);
      end
    end
    if (w.pass == P2 && cycle == w.start + 15) begin
      qualities.push_back('{chunk: w.chunk, slot: w.slot, timestep: w.timestep, ready: cycle + 1});
    end
  endtask

  function automatic bit slot_ready(int s);
    int t;
    bit allowed;
    if (slot_chunk[s] < 0) begin
      if (slot_queue[s].size() == 0) begin
        return 1'b0;
      end
      slot_chunk[s] = slot_queue[s].pop_front();
      slot_pass[s] = P1;
      slot_timestep[s] = 0;
    end
    if (recent[s] || $urandom_range(0, 99) >= link_percent) begin
      return 1'b0;
    end
    if (slot_pass[s] != P1) begin
      return 1'b1;
    end

    // a P1 write of t waits until the older chunk of the slot has read its result of t
    t = slot_timestep[s];
    allowed = !older_valid[s] || t >= int'(older_length[s]) || (older_reading[s] && t < int'(older_next[s]));
    if (t == 0) begin
      allowed = allowed && start_allowed[s] && !final_pending[s] && quality_count[s] == 0;
    end
    return allowed;
  endfunction

  task automatic decide();
    bit      ready [2];
    int      s;
    window_t w;
    int      length;

    // the deciding cycle keeps group 0's banks for a backward window of either slot
    for (int i = 0; i < 2; i++) begin
      if (slot_chunk[i] >= 0 && slot_pass[i] == P2) begin
        busy[1:0] = 2'b11;
      end
    end

    ready[0] = slot_ready(0);
    ready[1] = slot_ready(1);
    recent[0] = 1'b0;
    recent[1] = 1'b0;
    if (!ready[0] && !ready[1]) begin
      return;
    end
    s = ready[0] && ready[1] ? int'($urandom_range(0, 1)) : (ready[1] ? 1 : 0);
    length = chunk_length[slot_chunk[s]];
    w = '{chunk: slot_chunk[s], slot: s, pass: slot_pass[s], timestep: slot_timestep[s],
          last: slot_pass[s] == P3 && slot_timestep[s] == length - 1, start: cycle + 1};
    windows.push_back(w);
    recent[s] = 1'b1;

    if (w.pass == P2 && w.timestep != 0) begin
      pass_bank(0, 1'b0, 128 * s + w.timestep - 1, '0);
      pass_bank(1, 1'b0, 128 * s + w.timestep - 1, '0);
    end
    if (w.pass == P2) begin
      quality_count[s]++;
    end
    if (w.pass == P2 && w.timestep == length - 1 && w.chunk == release_chunk) begin
      release_cycle = cycle + release_offset;
    end

    // P1 forward, P2 reversed, P3 forward
    if (w.pass == P1 && w.timestep == length - 1) begin
      slot_pass[s] = P2;
    end else if (w.pass == P1) begin
      slot_timestep[s]++;
    end else if (w.pass == P2 && w.timestep == 0) begin
      slot_pass[s] = P3;
    end else if (w.pass == P2) begin
      slot_timestep[s]--;
    end else if (w.last) begin
      final_pending[s] = 1'b1;
      slot_chunk[s] = -1;
    end else begin
      slot_timestep[s]++;
    end
  endtask

  function automatic bit chain_free();
    if (!chain_random) begin
      return cycle >= release_cycle;
    end
    if (chain_hold > 0) begin
      chain_hold--;
      return 1'b0;
    end
    if ($urandom_range(0, 99) < 2) begin
      chain_hold = $urandom_range(0, 3) == 0 ? int'($urandom_range(50, 400)) : int'($urandom_range(1, 20));
    end
    return $urandom_range(0, 99) < 70;
  endfunction

  // one cycle of the sequencer, banks and chain, driven at the falling edge
  task automatic tick();
    bit quality_grant;
    quality_t q;

    @(negedge clk);
    cycle++;
    bank_request = '0;
    bank_write = '0;
    pass_access = '0;
    busy = '0;
    side_read = 1'b0;
    column_write = 1'b0;
    final_valid = 1'b0;
    final_first = 1'b0;
    final_slot = 1'($urandom);
    final_length = 8'($urandom);
    final_stream = 7'($urandom);

    foreach (windows[i]) begin
      window_cycle(windows[i]);
    end
    while (windows.size() > 0 && windows[0].start + 16 < cycle) begin
      void'(windows.pop_front());
    end

    if (grid == WINDOW - 1) begin
      decide();
    end
    grid = (grid + 1) % WINDOW;
    if (final_valid) begin
      final_pending[final_slot] = 1'b0;
      decoded[final_slot]++;
    end

    // free bank cycles in order of priority
    quality_grant = qualities.size() > 0 && qualities[0].ready <= cycle && !busy[1];
    if (quality_grant) begin
      q = qualities.pop_front();
      bank_access(1, 1'b1, 128 * q.slot + q.timestep, {88'd0, quality_table[q.chunk][q.timestep]});
      quality_count[q.slot]--;
    end
    trace_read_grant = trace_read_request && !busy[0] && !busy[2] && !busy[4] && !busy[6];
    class_write_grant = class_write_request && !busy[3];

    // the emission reads bank 3 too, so the block never grants it beside a class write, and a traceback never
    // ends in the cycle of a pop. The trace end sweep lets both in, as if bank 3 had a second read port.
    emit_read_grant = emit_read_request && !busy[1] && !quality_grant && !busy[3]
                      && (!class_write_grant || shared_class_bank);
    if (trace_read_grant) begin
      for (int b = 0; b < 8; b += 2) begin
        bank_access(b, 1'b0, int'(trace_read_address), '0);
      end
    end
    if (class_write_grant) begin
      bank_access(3, 1'b1, int'(class_write_address), {122'd0, class_write_value});
    end
    if (emit_read_grant) begin
      bank_access(1, 1'b0, int'(emit_read_address), '0);
      if (class_write_grant) begin
        side_read = 1'b1;
        side_address = emit_class_address;
      end else begin
        bank_access(3, 1'b0, int'(emit_class_address), '0);
      end
    end

    result_taken = result_valid && chain_free();
  endtask

  // checks at the rising edge, on the values of the cycle that it ends
  int passed;
  int failed;
  int beats;
  int push_pops [2];
  int trace_pops [2];

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("traceback cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (stream %0d slot %0d last %0d count %0d timestep %0d)",
                     beat, beat[61:55], beat[54], beat[53], beat[52:51], beat[50:44]);
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      if (result_taken) begin
        beats++;
        if (expected[result_beat[54]].size() == 0) begin
          check(1'b0, {"unexpected beat ", beat_text(result_beat)});
        end else begin
          check(result_beat === expected[result_beat[54]][0],
                {"beat ", beat_text(result_beat), ", expected ", beat_text(expected[result_beat[54]][0])});
          void'(expected[result_beat[54]].pop_front());
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (dut.emit_pop[s] && dut.push[s]) begin
          push_pops[s]++;
        end
        if (dut.emit_pop[s] && dut.trace_end[s]) begin
          trace_pops[s]++;
        end
      end
    end
  end

  // reset, with the banks' words kept as in the SRAMs
  task automatic restart();
    @(negedge clk);
    reset = 1'b1;
    final_valid = 1'b0;
    final_first = 1'b0;
    trace_read_grant = 1'b0;
    class_write_grant = 1'b0;
    emit_read_grant = 1'b0;
    result_taken = 1'b0;
    bank_request = '0;
    side_read = 1'b0;
    column_write = 1'b0;
    repeat (4) @(negedge clk);
    windows.delete();
    qualities.delete();
    for (int s = 0; s < 2; s++) begin
      slot_queue[s].delete();
      expected[s].delete();
      slot_chunk[s] = -1;
      recent[s] = 1'b0;
      final_pending[s] = 1'b0;
      quality_count[s] = 0;
      decoded[s] = 0;
    end
    chunk_total = 0;
    grid = 0;
    release_chunk = -1;
    release_cycle = 0;
    chain_hold = 0;
    reset = 1'b0;
  endtask

  function automatic bit idle();
    for (int s = 0; s < 2; s++) begin
      if (slot_chunk[s] >= 0 || slot_queue[s].size() > 0 || expected[s].size() > 0) begin
        return 1'b0;
      end
    end
    return windows.size() == 0 && qualities.size() == 0 && tracing == 2'b00 && emitting == 2'b00;
  endfunction

  // run until every chunk's beats are out, then check the counts of the status
  task automatic settle(string phase, int limit);
    int start = cycle;
    while (!idle() && cycle - start < limit) begin
      tick();
    end
    repeat (8) tick();
    check(idle(), $sformatf("%s: not idle after %0d cycles, %0d and %0d beats missing, tracing %b emitting %b",
                            phase, cycle - start, expected[0].size(), expected[1].size(), tracing, emitting));
    for (int s = 0; s < 2; s++) begin
      check(chunks[s] == 8'(decoded[s]),
            $sformatf("%s: slot %0d counts %0d chunks, %0d decoded", phase, s, chunks[s], decoded[s]));
    end
  endtask

  // a long chunk held by the chain, and a short one behind it in the same slot whose push or traceback end
  // meets the long chunk's pop, with the chain released at a later offset on every try
  task automatic sweep(int order, int slot);
    string name = order == PUSH ? "push with pop" : "trace end with pop";
    int    earlier;
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      restart();
      link_percent = 100;
      chain_random = 1'b0;
      shared_class_bank = order == TRACE_END;
      new_chunk(slot, 16, 1'b0);
      new_chunk(slot, order == PUSH ? 2 : 6, 1'b0);
      release_chunk = 1;
      release_offset = offset;
      release_cycle = 1 << 30;
      earlier = order == PUSH ? push_pops[slot] : trace_pops[slot];
      settle($sformatf("slot %0d %s, offset %0d", slot, name, offset), 4000);
      if ((order == PUSH ? push_pops[slot] : trace_pops[slot]) > earlier) begin
        $display("slot %0d: %s at offset %0d", slot, name, offset);
        return;
      end
    end
    check(1'b0, $sformatf("slot %0d: %s not met at offsets 0 to %0d", slot, name, MAX_OFFSET));
  endtask

  string skip;
  int    length;

  function automatic bit skipped(string order);
    string list = {",", skip, ","};
    string item = {",", order, ","};
    for (int i = 0; i + item.len() <= list.len(); i++) begin
      if (list.substr(i, i + item.len() - 1) == item) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    beats = 0;
    cycle = 0;
    reset = 1'b1;
    shared_class_bank = 1'b0;
    push_pops = '{0, 0};
    trace_pops = '{0, 0};
    if (!$value$plusargs("skip=%s", skip)) begin
      skip = "";
    end

    // random chunks in both slots, link gaps and a chain that stalls
    restart();
    link_percent = 85;
    chain_random = 1'b1;
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(0, 9))
        0: length = $urandom_range(64, 128);
        1, 2: length = $urandom_range(13, 40);
        default: length = $urandom_range(1, 12);
      endcase
      new_chunk(int'($urandom_range(0, 1)), length, $urandom_range(0, 3) == 0);
    end
    settle("random", 200000);
    $display("random: %0d chunks, %0d result beats", chunk_total, beats);

    // pairs of one length in both slots, whose passes end a window apart
    restart();
    link_percent = 100;
    chain_random = 1'b1;
    for (int i = 0; i < 8; i++) begin
      length = $urandom_range(1, 40);
      new_chunk(0, length, $urandom_range(0, 3) == 0);
      new_chunk(1, length, $urandom_range(0, 3) == 0);
    end
    settle("pairs", 100000);
    $display("pairs: %0d chunks", chunk_total);

    // the two orders of the pop branch in each slot, unless +skip=push,trace_end names them
    for (int slot = 0; slot < 2; slot++) begin
      if (!skipped("push")) begin
        sweep(PUSH, slot);
      end
      if (!skipped("trace_end")) begin
        sweep(TRACE_END, slot);
      end
    end

    $display("orders met in slots 0 and 1: push with pop %0d and %0d, trace end with pop %0d and %0d, %0d result beats",
             push_pops[0], push_pops[1], trace_pops[0], trace_pops[1], beats);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crfd_traceback unit bench failed");
    end
    $finish;
  end

endmodule
