module crfd_emission (
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0]       entry_valid,
  input  logic [1:0]       entry_traced,
  input  logic [1:0][7:0]  entry_length,
  input  logic [1:0][6:0]  entry_stream,
  output logic [1:0]       emit_pop,
  output logic [1:0]       older_reading,
  output logic [1:0][7:0]  older_next,
  output logic [1:0]       emitting,

  output logic             read_request,
  output logic [7:0]       read_address,
  output logic [7:0]       class_address,
  input  logic             read_grant,
  input  logic [39:0]      quality_word,
  input  logic [5:0]       class_word,

  output logic             result_valid,
  output logic [63:0]      result_beat,
  input  logic             result_taken
);

  // chunk of each slot whose results are read
  logic [1:0]      active;
  logic [1:0][7:0] length;
  logic [1:0][6:0] stream;
  logic [1:0][7:0] next_timestep;
  logic [1:0]      start;

  // beat whose reads are issued, the slots taking turns beat by beat
  logic       issuing;
  logic       beat_slot;
  logic [2:0] beat_reads;
  logic [2:0] beat_size;
  logic [6:0] beat_first;
  logic       beat_last;
  logic       beat_start;
  logic       start_slot;
  logic       served_last;
  logic [7:0] remaining;
  logic [1:0] reserved;
  logic [1:0] queued;
  logic       read_final;
  logic [7:0] first_next;
  logic       class_upper;

  // a beat's reads follow the last read of the one before without a gap, except after a chunk's last beat
  always_comb begin
    read_final = beat_reads + 3'd1 == beat_size;
    for (int s = 0; s < 2; s++) begin
      start[s] = !active[s] && entry_valid[s] && entry_traced[s];
      emit_pop[s] = read_grant && beat_slot == 1'(s) && read_final && beat_last;
      older_reading[s] = active[s];
      older_next[s] = next_timestep[s];
    end
    start_slot = &active ? !served_last : active[1];
    first_next = next_timestep[start_slot] + 8'(issuing && start_slot == beat_slot);
    remaining = length[start_slot] - first_next;
    beat_start = (!issuing || (read_grant && read_final && !beat_last)) && |active
                 && 3'(reserved) + 3'(queued) < 3'd2 + 3'(result_taken);
    read_request = issuing;
    read_address = {beat_slot, next_timestep[beat_slot][6:0]};

    // classes sit in pairs at the odd timestep, and a last even timestep stands alone
    class_upper = !next_timestep[beat_slot][0] && next_timestep[beat_slot] != length[beat_slot] - 8'd1;
    class_address = {beat_slot, next_timestep[beat_slot][6:0] + 7'(class_upper)};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        active[s] <= 1'b0;
      end else if (start[s]) begin
        active[s] <= 1'b1;
      end else if (emit_pop[s]) begin
        active[s] <= 1'b0;
      end
      if (start[s]) begin
        length[s] <= entry_length[s];
        stream[s] <= entry_stream[s];
        next_timestep[s] <= 8'd0;
      end else if (read_grant && beat_slot == 1'(s)) begin
        next_timestep[s] <= next_timestep[s] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      served_last <= 1'b1;
    end else if (beat_start) begin
      issuing <= 1'b1;
      served_last <= start_slot;
    end else if (read_grant && read_final) begin
      issuing <= 1'b0;
    end
    if (beat_start) begin
      beat_slot <= start_slot;
      beat_reads <= 3'd0;
      beat_size <= remaining >= 8'd4 ? 3'd4 : remaining[2:0];
      beat_first <= first_next[6:0];
      beat_last <= remaining <= 8'd4;
    end else if (read_grant) begin
      beat_reads <= beat_reads + 3'd1;
    end
  end

  // reads return three cycles after their grant
  typedef struct packed {
    logic       valid;
    logic       upper;
    logic [1:0] index;
    logic       complete;
    logic       slot;
    logic [6:0] stream;
    logic       last;
    logic [2:0] size;
    logic [6:0] first;
  } tag_t;

  tag_t [2:0] arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival <= '0;
    end else begin
      arrival[2:1] <= arrival[1:0];
      arrival[0].valid <= read_grant;
    end
    arrival[0].upper <= class_upper;
    arrival[0].index <= beat_reads[1:0];
    arrival[0].complete <= read_final;
    arrival[0].slot <= beat_slot;
    arrival[0].stream <= stream[beat_slot];
    arrival[0].last <= beat_last;
    arrival[0].size <= beat_size;
    arrival[0].first <= beat_first;
  end

  // assembly, result of each timestep: quality of the decoded class, base and move
  logic [2:0][10:0] fields;
  logic [2:0]       decoded_class;
  logic [10:0]      field;
  logic [7:0]       decoded_quality;
  logic [43:0]      results;
  logic             assembled;
  logic [63:0]      assembled_beat;

  always_comb begin
    decoded_class = arrival[2].upper ? class_word[5:3] : class_word[2:0];
    decoded_quality = 8'(64'(quality_word) >> (8 * int'(decoded_class)));
    if (decoded_class == 3'd0) begin
      field = {decoded_quality, 3'b000};
    end else begin
      field = {decoded_quality, 2'(decoded_class - 3'd1), 1'b1};
    end
    results = {field, fields[2], fields[1], fields[0]};
    for (int i = 0; i < 4; i++) begin
      if (i == int'(arrival[2].index)) begin
        results[11 * i +: 11] = field;
      end else if (i > int'(arrival[2].index)) begin
        results[11 * i +: 11] = 11'd0;
      end
    end
    assembled = arrival[2].valid && arrival[2].complete;
    assembled_beat = {2'b01, arrival[2].stream, arrival[2].slot, arrival[2].last,
                      2'(arrival[2].size - 3'd1), arrival[2].first, results};
  end

  always_ff @(posedge clk) begin
    if (arrival[2].valid && !arrival[2].complete) begin
      fields[arrival[2].index] <= field;
    end
  end

  // two result beats wait for the chain
  logic [1:0][63:0] output_beat;
  logic [1:0]       output_valid;
  logic [1:0][1:0]  pending;

  always_comb begin
    queued = 2'(output_valid[0]) + 2'(output_valid[1]);
    result_valid = output_valid[0];
    result_beat = output_beat[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 2'd0;
      output_valid <= 2'b00;
    end else begin
      reserved <= reserved + 2'(beat_start) - 2'(assembled);
      if (result_taken) begin
        output_valid <= {1'b0, output_valid[1]};
        if (assembled) begin
          output_valid[output_valid[1] ? 1 : 0] <= 1'b1;
        end
      end else if (assembled) begin
        output_valid[output_valid[0] ? 1 : 0] <= 1'b1;
      end
    end
    if (result_taken) begin
      output_beat[0] <= output_beat[1];
      if (assembled) begin
        output_beat[output_valid[1] ? 1 : 0] <= assembled_beat;
      end
    end else if (assembled) begin
      output_beat[output_valid[0] ? 1 : 0] <= assembled_beat;
    end
  end

  // beats of each slot from the start of their reads until sent
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        pending[s] <= 2'd0;
      end else begin
        pending[s] <= pending[s] + 2'(beat_start && start_slot == 1'(s))
                      - 2'(result_taken && result_beat[54] == 1'(s));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      emitting[s] = active[s] || (entry_valid[s] && entry_traced[s]) || pending[s] != 2'd0;
    end
  end

endmodule
