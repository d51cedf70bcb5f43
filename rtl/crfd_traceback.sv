module crfd_traceback (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  final_valid,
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
  output logic [2:0]            class_write_value,
  input  logic                  class_write_grant,
  output logic                  emit_read_request,
  output logic [7:0]            emit_read_address,
  input  logic                  emit_read_grant,
  input  logic [3:0][47:0]      pointer_data,
  input  logic [39:0]           quality_data,
  input  logic [2:0]            class_data,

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
  logic [1:0]           trace_end;
  logic [1:0]           emit_pop;
  logic [1:0]           push;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      untraced[s] = (entry_valid[s][0] && !entry_traced[s][0]) || (entry_valid[s][1] && !entry_traced[s][1]);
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

  assert property (@(posedge clk) disable iff (reset) !(final_valid && entry_valid[final_slot][1]));

  // traceback engine
  logic        trace_busy;
  logic        trace_start;
  logic        start_slot;

  always_comb begin
    trace_start = !trace_busy && |untraced;
    start_slot = !untraced[0];
  end

  // argmax over the last column, eight states a cycle, lowest state on a tie
  logic        part_active;
  logic [2:0]  part;
  logic        best8_valid;
  logic        best8_last;
  logic [15:0] best8_value;
  logic [5:0]  best8_state;
  logic        best_done;
  logic [15:0] best_value;
  logic [5:0]  best_state;
  logic [15:0] level2_value [2];
  logic [1:0]  level2_index [2];
  logic [15:0] level1_value [4];
  logic        level1_index [4];
  logic [15:0] top_value;
  logic [2:0]  top_index;

  assign trace_part = part;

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
      part_active <= 1'b0;
      best8_valid <= 1'b0;
      best_done <= 1'b0;
    end else begin
      best8_valid <= part_active;
      if (trace_start) begin
        part_active <= 1'b1;
        best_done <= 1'b0;
      end else if (part == 3'd7) begin
        part_active <= 1'b0;
      end
      if (best8_valid && best8_last) begin
        best_done <= 1'b1;
      end
    end
    if (trace_start) begin
      part <= 3'd0;
    end else if (part_active) begin
      part <= part + 3'd1;
    end
    best8_value <= top_value;
    best8_state <= {part, top_index};
    best8_last <= part == 3'd7;
    if (best8_valid && (best8_state[5:3] == 3'd0 || $signed(best8_value) > $signed(best_value))) begin
      best_value <= best8_value;
      best_state <= best8_state;
    end
  end

  // pointer words, read ahead four timesteps
  logic              fetch_active;
  logic [6:0]        fetch_timestep;
  logic [2:0]        arrival;
  logic [2:0]        occupancy;
  logic [3:0][191:0] words;
  logic [1:0]        word_write;
  logic [1:0]        word_read;
  logic [2:0]        word_count;
  logic              step;
  logic [5:0]        walk_state;
  logic [6:0]        walk_timestep;
  logic              walk_active;
  logic [2:0]        pointer;
  logic [191:0]      head_word;
  logic [2:0]        class_next;
  logic              class_pending;
  logic              class_last;
  logic              walk_state_loaded;
  logic [5:0]        current_state;

  always_comb begin
    head_word = words[word_read];
    current_state = walk_state_loaded ? walk_state : best_state;
    pointer = head_word[48 * int'(current_state[5:4]) + 3 * int'(current_state[3:0]) +: 3];
    step = walk_active && best_done && word_count != 3'd0
           && (!class_pending || class_write_grant);
    occupancy = word_count + 3'(arrival[0]) + 3'(arrival[1]) + 3'(arrival[2]) - 3'(step);
    trace_read_request = fetch_active && occupancy < 3'd4;
    trace_read_address = {trace_slot, fetch_timestep};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trace_busy <= 1'b0;
      fetch_active <= 1'b0;
      arrival <= 3'd0;
      word_count <= 3'd0;
      word_write <= 2'd0;
      word_read <= 2'd0;
      walk_active <= 1'b0;
      walk_state_loaded <= 1'b0;
      class_pending <= 1'b0;
    end else begin
      arrival <= {arrival[1:0], trace_read_grant};
      word_write <= word_write + 2'(arrival[2]);
      word_read <= word_read + 2'(step);
      word_count <= word_count + 3'(arrival[2]) - 3'(step);

      if (trace_start) begin
        trace_busy <= 1'b1;
        fetch_active <= 1'b1;
        walk_active <= 1'b1;
        walk_state_loaded <= 1'b0;
      end else begin
        if (trace_read_grant && fetch_timestep == 7'd0) begin
          fetch_active <= 1'b0;
        end
        if (step) begin
          walk_state_loaded <= 1'b1;
          if (walk_timestep == 7'd0) begin
            walk_active <= 1'b0;
          end
        end
        if (class_pending && class_write_grant && class_last) begin
          trace_busy <= 1'b0;
        end
      end

      if (step) begin
        class_pending <= 1'b1;
      end else if (class_write_grant) begin
        class_pending <= 1'b0;
      end
    end

    if (trace_start) begin
      trace_slot <= start_slot;
      fetch_timestep <= 7'(entry_length[start_slot][entry_valid[start_slot][1] ? 1 : 0] - 8'd1);
      walk_timestep <= 7'(entry_length[start_slot][entry_valid[start_slot][1] ? 1 : 0] - 8'd1);
    end else begin
      if (trace_read_grant) begin
        fetch_timestep <= fetch_timestep - 7'd1;
      end
      if (step) begin
        walk_timestep <= walk_timestep - 7'd1;
      end
    end
    if (arrival[2]) begin
      words[word_write] <= pointer_data;
    end
  end

  // one step a cycle, only the 3-bit select depends on the state just decoded
  always_ff @(posedge clk) begin
    if (step) begin
      if (pointer == 3'd0) begin
        class_next <= 3'd0;
        walk_state <= current_state;
      end else begin
        class_next <= 3'd1 + 3'(current_state[1:0]);
        walk_state <= {pointer[1:0] - 2'd1, current_state[5:2]};
      end
      class_write_address <= {trace_slot, walk_timestep};
      class_last <= walk_timestep == 7'd0;
    end
  end

  assign class_write_request = class_pending;
  assign class_write_value = class_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      trace_end[s] = class_pending && class_write_grant && class_last && trace_slot == 1'(s);
    end
  end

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
    .read_grant        (emit_read_grant),
    .quality_word      (quality_data),
    .class_word        (class_data),
    .result_valid      (result_valid),
    .result_beat       (result_beat),
    .result_taken      (result_taken)
  );

endmodule
