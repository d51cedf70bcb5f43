module crfd_traceback (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  final_valid,
  input  logic                  final_first,
  input  logic                  final_slot,
  input  logic [7:0]            final_length,
  input  logic [6:0]            final_stream,

  output logic [1:0]            start_allowed,
  output logic [1:0]            older_valid,
  output logic [1:0][7:0]       older_length,
  output logic [1:0]            older_reading,
  output logic [1:0][7:0]       older_next,
  output logic [1:0]            tracing,
  output logic [1:0]            emitting,
  output logic [1:0][7:0]       chunks,

  output logic                  trace_slot,
  output logic [2:0]            trace_part,
  input  logic [7:0][15:0]      trace_value,

  output logic                  trace_read_request,
  output logic [7:0]            trace_read_address,
  input  logic                  trace_read_grant,
  output logic                  class_write_request,
  output logic [7:0]            class_write_address,
  output logic [5:0]            class_write_value,
  input  logic                  class_write_grant,
  output logic                  emit_read_request,
  output logic [7:0]            emit_read_address,
  output logic [7:0]            emit_class_address,
  input  logic                  emit_read_grant,
  input  logic [3:0][95:0]      pointer_data,
  input  logic [39:0]           quality_data,
  input  logic [5:0]            class_data,

  output logic                  result_valid,
  output logic [63:0]           result_beat,
  input  logic                  result_taken
);

  // chunks of each slot after their passes, oldest first
  logic [1:0][1:0]      entry_valid;
  logic [1:0][1:0]      entry_traced;
  logic [1:0][1:0][7:0] entry_length;
  logic [1:0][1:0][6:0] entry_stream;
  logic [1:0]           untraced;
  logic [1:0][7:0]      trace_length;
  logic [1:0]           trace_end;
  logic [1:0]           emit_pop;
  logic [1:0]           push;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      untraced[s] = (entry_valid[s][0] && !entry_traced[s][0]) || (entry_valid[s][1] && !entry_traced[s][1]);
      trace_length[s] = entry_length[s][entry_valid[s][1] ? 1 : 0];
      start_allowed[s] = !untraced[s] && !entry_valid[s][1];
      older_valid[s] = entry_valid[s][0];
      older_length[s] = entry_length[s][0];
      tracing[s] = untraced[s];
      push[s] = final_valid && final_slot == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        entry_valid[s] <= 2'b00;
        chunks[s] <= 8'd0;
      end else begin
        if (trace_end[s]) begin
          chunks[s] <= chunks[s] + 8'd1;
        end
        if (emit_pop[s]) begin
          entry_valid[s] <= {1'b0, entry_valid[s][1]};
          entry_traced[s] <= {1'b0, entry_traced[s][1]};
          entry_length[s][0] <= entry_length[s][1];
          entry_stream[s][0] <= entry_stream[s][1];
          if (trace_end[s]) begin
            entry_traced[s][0] <= 1'b1;
          end
          if (push[s]) begin
            entry_valid[s][entry_valid[s][1] ? 1 : 0] <= 1'b1;
            entry_traced[s][entry_valid[s][1] ? 1 : 0] <= 1'b0;
            entry_length[s][entry_valid[s][1] ? 1 : 0] <= final_length;
            entry_stream[s][entry_valid[s][1] ? 1 : 0] <= final_stream;
          end
        end else begin
          if (trace_end[s]) begin
            entry_traced[s][entry_valid[s][1] ? 1 : 0] <= 1'b1;
          end
          if (push[s]) begin
            entry_valid[s][entry_valid[s][0] ? 1 : 0] <= 1'b1;
            entry_traced[s][entry_valid[s][0] ? 1 : 0] <= 1'b0;
            entry_length[s][entry_valid[s][0] ? 1 : 0] <= final_length;
            entry_stream[s][entry_valid[s][0] ? 1 : 0] <= final_stream;
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the reset register starts unknown, so the assertions wait for the first reset
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(final_valid && entry_valid[final_slot][1]));
`endif

  // argmax over the last column, eight states a cycle behind the column writes, lowest state on a tie
  logic        scan_active;
  logic        scan_slot;
  logic        scan_begin;
  logic        begin_slot;
  logic [1:0]  scan_waiting;
  logic [2:0]  part;
  logic        best8_valid;
  logic        best8_slot;
  logic [15:0] best8_value;
  logic [5:0]  best8_state;
  logic [1:0]  best_ready;
  logic [1:0][15:0] best_value;
  logic [1:0][5:0]  best_state;
  logic [15:0] level2_value [2];
  logic [1:0]  level2_index [2];
  logic [15:0] level1_value [4];
  logic        level1_index [4];
  logic [15:0] top_value;
  logic [2:0]  top_index;

  always_comb begin
    scan_begin = (!scan_active || part == 3'd7) && (|scan_waiting || final_first);
    begin_slot = |scan_waiting ? !scan_waiting[0] : final_slot;
  end

  assign trace_part = part;
  assign trace_slot = scan_slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1_index[i] = $signed(trace_value[2 * i + 1]) > $signed(trace_value[2 * i]);
      level1_value[i] = trace_value[2 * i + int'(level1_index[i])];
    end
    for (int i = 0; i < 2; i++) begin
      if ($signed(level1_value[2 * i + 1]) > $signed(level1_value[2 * i])) begin
        level2_index[i] = {1'b1, level1_index[2 * i + 1]};
        level2_value[i] = level1_value[2 * i + 1];
      end else begin
        level2_index[i] = {1'b0, level1_index[2 * i]};
        level2_value[i] = level1_value[2 * i];
      end
    end
    if ($signed(level2_value[1]) > $signed(level2_value[0])) begin
      top_index = {1'b1, level2_index[1]};
      top_value = level2_value[1];
    end else begin
      top_index = {1'b0, level2_index[0]};
      top_value = level2_value[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_waiting <= 2'b00;
      best8_valid <= 1'b0;
      best_ready <= 2'b00;
    end else begin
      best8_valid <= scan_active;
      if (scan_begin) begin
        scan_active <= 1'b1;
      end else if (part == 3'd7) begin
        scan_active <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (scan_begin && begin_slot == 1'(s)) begin
          scan_waiting[s] <= 1'b0;
        end else if (final_first && final_slot == 1'(s)) begin
          scan_waiting[s] <= 1'b1;
        end
        if (final_first && final_slot == 1'(s)) begin
          best_ready[s] <= 1'b0;
        end else if (best8_valid && best8_slot == 1'(s) && best8_state[5:3] == 3'd7) begin
          best_ready[s] <= 1'b1;
        end
      end
    end
    if (scan_begin) begin
      scan_slot <= begin_slot;
      part <= 3'd0;
    end else if (scan_active) begin
      part <= part + 3'd1;
    end
    best8_slot <= scan_slot;
    best8_value <= top_value;
    best8_state <= {part, top_index};
    if (best8_valid && (best8_state[5:3] == 3'd0 || $signed(best8_value) > $signed(best_value[best8_slot]))) begin
      best_value[best8_slot] <= best8_value;
      best_state[best8_slot] <= best8_state;
    end
  end

  // traceback jobs, the next slot's words fetched while the current slot walks
  logic [1:0]  claimed;
  logic        new_job;
  logic        new_slot;
  logic        walk_active;
  logic        walk_slot;
  logic        walk_state_loaded;
  logic [5:0]  walk_state;
  logic [6:0]  walk_timestep;
  logic        next_valid;
  logic        next_slot;
  logic        fetch_active;
  logic        fetch_slot;
  logic [6:0]  fetch_timestep;
  logic        fetch_last;
  logic [2:0]  arrival;
  logic        step;
  logic        walk_done;
  logic        refetch;

  always_comb begin
    new_job = |(untraced & ~claimed);
    new_slot = !(untraced[0] && !claimed[0]);
    fetch_last = fetch_timestep <= 7'd1;
    trace_read_request = fetch_active;
    trace_read_address = {fetch_slot, fetch_timestep};
  end

  // the walk takes each word from the bank read registers as it arrives. A word that it cannot take is fetched
  // again, because the reads behind it overwrite those registers.
  logic [5:0]       current_state;
  logic [2:0]       first_pointer;
  logic [5:0]       first_state;
  logic [2:0]       first_class;
  logic [2:0]       stay_pointer;
  logic [3:0][2:0]  move_pointer;
  logic [2:0]       second_pointer;
  logic [5:0]       second_state;
  logic [2:0]       second_class;
  logic             pair;
  logic             class_pending;
  logic             class_last;
  logic             class_slot;

  always_comb begin
    current_state = walk_state_loaded ? walk_state : best_state[walk_slot];
    pair = walk_timestep[0];

    first_pointer = pointer_data[current_state[5:4]][3 * int'(current_state[3:0]) +: 3];
    first_class = first_pointer == 3'd0 ? 3'd0 : 3'd1 + 3'(current_state[1:0]);
    first_state = first_pointer == 3'd0 ? current_state : {first_pointer[1:0] - 2'd1, current_state[5:2]};

    // the second step looks up every predecessor of the current state, so only its select waits for the first
    stay_pointer = pointer_data[current_state[5:4]][48 + 3 * int'(current_state[3:0]) +: 3];
    for (int x = 0; x < 4; x++) begin
      move_pointer[x] = pointer_data[x][48 + 3 * int'(current_state[5:2]) +: 3];
    end
    second_pointer = first_pointer == 3'd0 ? stay_pointer : move_pointer[first_pointer[1:0] - 2'd1];
    second_class = second_pointer == 3'd0 ? 3'd0 : 3'd1 + 3'(first_state[1:0]);
    second_state = second_pointer == 3'd0 ? first_state : {second_pointer[1:0] - 2'd1, first_state[5:2]};

    step = walk_active && arrival[2] && (walk_state_loaded || best_ready[walk_slot])
           && (!class_pending || class_write_grant);
    walk_done = step && walk_timestep <= 7'd1;
    refetch = arrival[2] && !step;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed <= 2'b00;
      walk_active <= 1'b0;
      walk_state_loaded <= 1'b0;
      next_valid <= 1'b0;
      fetch_active <= 1'b0;
      arrival <= 3'd0;
      class_pending <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (new_job && new_slot == 1'(s)) begin
          claimed[s] <= 1'b1;
        end else if (trace_end[s]) begin
          claimed[s] <= 1'b0;
        end
      end

      if (walk_done || !walk_active) begin
        walk_active <= next_valid || new_job;
        walk_state_loaded <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (step) begin
          walk_state_loaded <= 1'b1;
        end
        if (new_job) begin
          next_valid <= 1'b1;
        end
      end

      // the reads in flight behind a word that is fetched again are dropped
      if (refetch) begin
        arrival <= 3'd0;
        fetch_active <= 1'b1;
      end else begin
        arrival <= {arrival[1:0], trace_read_grant};
        if (trace_read_grant && fetch_last && !(fetch_slot == walk_slot && (next_valid || new_job))) begin
          fetch_active <= 1'b0;
        end else if (new_job) begin
          fetch_active <= 1'b1;
        end
      end

      if (step) begin
        class_pending <= 1'b1;
      end else if (class_write_grant) begin
        class_pending <= 1'b0;
      end
    end

    if (new_job) begin
      next_slot <= new_slot;
    end

    if (walk_done || !walk_active) begin
      walk_slot <= next_valid ? next_slot : new_slot;
      walk_timestep <= 7'(trace_length[next_valid ? next_slot : new_slot] - 8'd1);
    end else if (step) begin
      walk_timestep <= walk_timestep - (pair ? 7'd2 : 7'd1);
    end

    if (refetch) begin
      fetch_slot <= walk_slot;
      fetch_timestep <= walk_timestep;
    end else if (trace_read_grant && fetch_last) begin
      fetch_slot <= next_valid ? next_slot : new_slot;
      fetch_timestep <= 7'(trace_length[next_valid ? next_slot : new_slot] - 8'd1);
    end else if (trace_read_grant) begin
      fetch_timestep <= fetch_timestep - (fetch_timestep[0] ? 7'd2 : 7'd1);
    end else if (new_job && !fetch_active) begin
      fetch_slot <= new_slot;
      fetch_timestep <= 7'(trace_length[new_slot] - 8'd1);
    end
  end

  // the word's classes, timestep t in [2:0] and t-1 in [5:3]
  always_ff @(posedge clk) begin
    if (step) begin
      if (pair) begin
        walk_state <= second_state;
        class_write_value <= {second_class, first_class};
      end else begin
        walk_state <= first_state;
        class_write_value <= {3'd0, first_class};
      end
      class_write_address <= {walk_slot, walk_timestep};
      class_last <= walk_timestep <= 7'd1;
      class_slot <= walk_slot;
    end
  end

  assign class_write_request = class_pending;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      trace_end[s] = class_pending && class_write_grant && class_last && class_slot == 1'(s);
    end
  end

  // one job per slot, so a new job never finds both places taken, and every word arrives for a walk
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(new_job && walk_active && !walk_done && next_valid));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(arrival[2] && !walk_active));
`endif

  // emission
  crfd_emission u_emission (
    .clk               (clk),
    .reset             (reset),
    .entry_valid       ({entry_valid[1][0], entry_valid[0][0]}),
    .entry_traced      ({entry_traced[1][0], entry_traced[0][0]}),
    .entry_length      ({entry_length[1][0], entry_length[0][0]}),
    .entry_stream      ({entry_stream[1][0], entry_stream[0][0]}),
    .emit_pop          (emit_pop),
    .older_reading     (older_reading),
    .older_next        (older_next),
    .emitting          (emitting),
    .read_request      (emit_read_request),
    .read_address      (emit_read_address),
    .class_address     (emit_class_address),
    .read_grant        (emit_read_grant),
    .quality_word      (quality_data),
    .class_word        (class_data),
    .result_valid      (result_valid),
    .result_beat       (result_beat),
    .result_taken      (result_taken)
  );

endmodule
