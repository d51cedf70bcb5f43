module crfd_sequencer #(
  parameter int LANES = 16,
  localparam int WINDOW = 64 / LANES,
  localparam int GROUP_BITS = $clog2(WINDOW),
  localparam int SETS = LANES == 8 ? 2 : 1
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [1:0]                   timestep_ready,
  input  logic [1:0][1:0]              ready_pass,
  input  logic [1:0][6:0]              ready_timestep,
  input  logic [1:0]                   ready_first,
  input  logic [1:0]                   ready_final,
  input  logic [1:0][7:0]              ready_length,
  input  logic [1:0][6:0]              ready_stream,
  input  logic [1:0]                   backward_pass,
  output logic [1:0]                   release_buffer,
  output logic [1:0]                   buffer_reading,

  input  logic [1:0]                   start_allowed,
  input  logic [1:0]                   older_valid,
  input  logic [1:0][7:0]              older_length,
  input  logic [1:0]                   older_reading,
  input  logic [1:0][7:0]              older_next,
  output logic                         final_valid,
  output logic                         final_first,
  output logic                         final_slot,
  output logic [7:0]                   final_length,
  output logic [6:0]                   final_stream,
  output logic [1:0]                   column_set,

  output logic                         read_valid,
  output logic                         read_slot,
  output logic [GROUP_BITS-1:0]        read_group,
  output logic                         read_max_mode,
  output logic                         read_backward,
  output logic                         read_first,
  output logic                         read_set,
  output logic                         write_valid,
  output logic                         write_slot,
  output logic [GROUP_BITS-1:0]        write_group,
  output logic                         write_set,
  output logic                         lane_enable,
  input  logic [LANES-1:0][15:0]       value,
  input  logic [LANES-1:0][2:0]        pointer,

  output logic                         term_valid,
  output logic                         term_slot,
  output logic [GROUP_BITS-1:0]        term_group,
  output logic [6:0]                   term_timestep,
  output logic [LANES-1:0][15:0]       forward_value,
  input  logic                         quality_valid,
  input  logic                         quality_slot,
  input  logic [6:0]                   quality_timestep,
  input  logic [4:0][7:0]              quality,

  input  logic                         trace_read_request,
  input  logic [7:0]                   trace_read_address,
  output logic                         trace_read_grant,
  input  logic                         class_write_request,
  input  logic [7:0]                   class_write_address,
  input  logic [5:0]                   class_write_value,
  output logic                         class_write_grant,
  input  logic                         emit_read_request,
  input  logic [7:0]                   emit_read_address,
  input  logic [7:0]                   emit_class_address,
  output logic                         emit_read_grant,

  output logic [7:0]                   bank_request,
  output logic [7:0]                   bank_write,
  output logic [7:0][7:0]              bank_address,
  output logic [7:0][127:0]            bank_write_data,
  input  logic [7:0][127:0]            bank_read_data
);

  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  function automatic logic [7:0] group_banks(input logic [GROUP_BITS-1:0] group);
    if (LANES == 16) begin
      group_banks = 8'b11 << (2 * int'(group));
    end else begin
      group_banks = 8'b1 << int'(group);
    end
  endfunction

  // the pointer word of bank 2j is written whole, at eight lanes with the odd group
  function automatic logic [7:0] pointer_bank(input logic [GROUP_BITS-1:0] group);
    if (LANES == 16) begin
      pointer_bank = 8'b1 << (2 * int'(group));
    end else if (group[0]) begin
      pointer_bank = 8'b1 << (int'(group) - 1);
    end else begin
      pointer_bank = 8'b0;
    end
  endfunction

  // window grid
  logic [GROUP_BITS-1:0] grid;
  logic                  decide;

  always_ff @(posedge clk) begin
    if (reset) begin
      grid <= '0;
    end else begin
      grid <= grid + 1'b1;
    end
  end

  assign decide = grid == GROUP_BITS'(WINDOW - 1);

  // window issue
  logic [1:0]      recent;
  logic            first_slot;
  logic [1:0]      final_pending;
  logic [1:0][2:0] quality_count;
  logic [1:0]      write_allowed;
  logic [1:0]      start_ok;
  logic [1:0]      ready;
  logic            issue;
  logic            issue_slot;
  logic [1:0]      issue_pass;
  logic [6:0]      issue_timestep;
  logic            quality_grant;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_allowed[s] = !older_valid[s] || {1'b0, ready_timestep[s]} >= older_length[s]
                         || (older_reading[s] && {1'b0, ready_timestep[s]} < older_next[s]);
      start_ok[s] = start_allowed[s] && !final_pending[s] && quality_count[s] == 3'd0;
      ready[s] = timestep_ready[s] && !recent[s]
                 && (ready_pass[s] != P1 || (write_allowed[s] && (!ready_first[s] || start_ok[s])));
    end
    issue = decide && |ready;
    if (&ready) begin
      issue_slot = first_slot;
    end else begin
      issue_slot = ready[1];
    end
    issue_pass = ready_pass[issue_slot];
    issue_timestep = ready_timestep[issue_slot];
  end

  // r1 stage
  logic                  r1_valid;
  logic                  r1_slot;
  logic [GROUP_BITS-1:0] r1_group;
  logic [1:0]            r1_pass;
  logic [6:0]            r1_timestep;
  logic                  r1_first;
  logic                  r1_final;
  logic                  r1_set;
  logic [1:0][7:0]       slot_length;
  logic [1:0][6:0]       slot_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      recent <= 2'b00;
      first_slot <= 1'b0;
      final_pending <= 2'b00;
    end else begin
      if (issue) begin
        r1_valid <= 1'b1;
      end else if (r1_group == GROUP_BITS'(WINDOW - 1)) begin
        r1_valid <= 1'b0;
      end
      if (decide) begin
        recent <= 2'b00;
        if (issue) begin
          recent[issue_slot] <= 1'b1;
        end
      end

      // windows follow the order in which the timesteps arrived
      for (int s = 0; s < 2; s++) begin
        if (timestep_ready[s] && !timestep_ready[1 - s]) begin
          first_slot <= 1'(s);
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (issue && issue_slot == 1'(s) && ready_final[s]) begin
          final_pending[s] <= 1'b1;
        end else if (final_valid && final_slot == 1'(s)) begin
          final_pending[s] <= 1'b0;
        end
      end
    end
  end

  // windows start on the grid, so the group read is the grid place
  assign r1_group = grid;

  always_ff @(posedge clk) begin
    if (issue) begin
      r1_slot <= issue_slot;
      r1_pass <= issue_pass;
      r1_timestep <= issue_timestep;
      r1_first <= ready_first[issue_slot];
      r1_final <= ready_final[issue_slot];
      if (ready_final[issue_slot]) begin
        slot_length[issue_slot] <= ready_length[issue_slot];
        slot_stream[issue_slot] <= ready_stream[issue_slot];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      release_buffer[s] = r1_valid && r1_slot == 1'(s) && r1_group == GROUP_BITS'(WINDOW - 1);
      buffer_reading[s] = (issue && issue_slot == 1'(s)) || (r1_valid && r1_slot == 1'(s));
    end
    read_valid = r1_valid;
    read_slot = r1_slot;
    read_group = r1_group;
    read_max_mode = r1_pass == P3;
    read_backward = r1_pass == P2;
    read_first = r1_first;
    read_set = r1_set;
  end

  // r2 to r5
  logic [5:2]                       stage_valid;
  logic [5:2]                       stage_slot;
  logic [5:2][GROUP_BITS-1:0]       stage_group;
  logic [5:2][1:0]                  stage_pass;
  logic [5:2][6:0]                  stage_timestep;
  logic [5:2]                       stage_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:2], r1_valid};
    end
    stage_slot <= {stage_slot[4:2], r1_slot};
    stage_group <= {stage_group[4:2], r1_group};
    stage_pass <= {stage_pass[4:2], r1_pass};
    stage_timestep <= {stage_timestep[4:2], r1_timestep};
    stage_final <= {stage_final[4:2], r1_final};
  end

  // two column sets at eight lanes, where a window writes the set it does not read
  if (SETS == 2) begin : g_two_sets
    logic [5:2] stage_set;

    always_ff @(posedge clk) begin
      if (reset) begin
        column_set <= 2'b00;
      end else if (issue) begin
        column_set[issue_slot] <= !column_set[issue_slot];
      end
      if (issue) begin
        r1_set <= column_set[issue_slot];
      end
      stage_set <= {stage_set[4:2], !r1_set};
    end

    assign write_set = stage_set[5];
  end else begin : g_one_set
    assign column_set = 2'b00;
    assign r1_set = 1'b0;
    assign write_set = 1'b0;
  end

  assign lane_enable = r1_valid || stage_valid[2] || stage_valid[3] || stage_valid[4];

  always_comb begin
    write_valid = stage_valid[5];
    write_slot = stage_slot[5];
    write_group = stage_group[5];
    final_valid = stage_valid[5] && stage_final[5] && stage_group[5] == GROUP_BITS'(WINDOW - 1);
    final_first = stage_valid[5] && stage_final[5] && stage_group[5] == '0;
    final_slot = stage_slot[5];
    final_length = slot_length[stage_slot[5]];
    final_stream = slot_stream[stage_slot[5]];
  end

  // posterior terms and forward values
  always_comb begin
    term_valid = stage_valid[2] && stage_pass[2] == P2;
    term_slot = stage_slot[2];
    term_group = stage_group[2];
    term_timestep = stage_timestep[2];
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 16) begin
        forward_value[l] = bank_read_data[2 * int'(stage_group[3]) + l / 8][16 * (l % 8) +: 16];
      end else begin
        forward_value[l] = bank_read_data[stage_group[3]][16 * l +: 16];
      end
      if (stage_timestep[3] == 7'd0) begin
        forward_value[l] = 16'd0;
      end
    end
  end

  // pass accesses
  logic [7:0]   pass_write;
  logic [7:0]   pass_read;
  logic [7:0]   pass_read_issue;
  logic [7:0]   pass_busy;
  logic [7:0]   pass_write_address;
  logic [7:0]   pass_read_address;
  logic [1:0][127:0] forward_word;
  logic [127:0] pointer_word;
  logic [LANES-1:0][2:0] pointer_low;
  logic [1:0][WINDOW-1:0][LANES-1:0][2:0] pointer_held;
  logic [47:0]  pointer_earlier;

  always_comb begin
    pass_write = 8'b0;
    if (stage_valid[5] && stage_pass[5] == P1) begin
      pass_write = group_banks(stage_group[5]);
    end else if (stage_valid[5] && stage_pass[5] == P3 && (stage_timestep[5][0] || stage_final[5])) begin
      pass_write = pointer_bank(stage_group[5]);
    end
    pass_write_address = {stage_slot[5], stage_timestep[5]};

    pass_read_issue = 8'b0;
    if (issue && issue_pass == P2 && issue_timestep != 7'd0) begin
      pass_read_issue = group_banks('0);
    end
    pass_read = pass_read_issue;
    pass_read_address = {issue_slot, issue_timestep - 7'd1};
    if (r1_valid && r1_pass == P2 && r1_timestep != 7'd0 && r1_group != GROUP_BITS'(WINDOW - 1)) begin
      pass_read = group_banks(r1_group + 1'b1);
      pass_read_address = {r1_slot, r1_timestep - 7'd1};
    end

    // the first read of a backward window is decided late, so its banks are kept free whenever it can come
    pass_busy = pass_write;
    if (r1_valid && r1_pass == P2 && r1_timestep != 7'd0 && r1_group != GROUP_BITS'(WINDOW - 1)) begin
      pass_busy = pass_busy | group_banks(r1_group + 1'b1);
    end
    if (decide && |backward_pass) begin
      pass_busy = pass_busy | group_banks('0);
    end

    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 8; j++) begin
        forward_word[h][16 * j +: 16] = value[(LANES == 16 ? 8 * h : 0) + j];
      end
    end
    pointer_word = '0;
    if (LANES == 16) begin
      for (int i = 0; i < LANES; i++) begin
        pointer_word[3 * i +: 3] = pointer[i];
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        pointer_word[3 * i +: 3] = pointer_low[i];
        pointer_word[3 * (LANES + i) +: 3] = pointer[i];
      end
    end
    if (stage_timestep[5][0]) begin
      pointer_word[95:48] = pointer_earlier;
    end
  end

  // an even timestep's pointers wait for the odd one, and the two share each pointer word
  logic earlier_clock;

  crfd_clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (stage_valid[4] && stage_pass[4] == P3 && stage_timestep[4][0]),
    .test_enable (scan_en),
    .gated_clock (earlier_clock)
  );

  // picked a stage early to keep the slot select off the bank write path
  always_ff @(posedge earlier_clock) begin
    if (LANES == 16) begin
      pointer_earlier <= 48'(pointer_held[stage_slot[4]][stage_group[4]]);
    end else begin
      pointer_earlier <= 48'({pointer_held[stage_slot[4]][stage_group[4]],
                              pointer_held[stage_slot[4]][stage_group[4] - 1'b1]});
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_held_slot
    for (genvar g = 0; g < WINDOW; g++) begin : g_held_group
      logic                  held_clock;

      crfd_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[5] && stage_pass[5] == P3 && !stage_timestep[5][0]
                      && stage_slot[5] == 1'(s) && stage_group[5] == GROUP_BITS'(g)),
        .test_enable (scan_en),
        .gated_clock (held_clock)
      );

      logic [LANES-1:0][2:0] stored;

      always_ff @(posedge held_clock) begin
        stored <= pointer;
      end

      assign pointer_held[s][g] = stored;
    end
  end

  if (LANES == 16) begin : g_pointer_direct
    assign pointer_low = '0;
  end else begin : g_pointer_pair
    always_ff @(posedge clk) begin
      if (stage_valid[5] && stage_pass[5] == P3 && !stage_group[5][0]) begin
        pointer_low <= pointer;
      end
    end
  end

  // qualities waiting for bank 1
  logic         quality_pending;
  logic         quality_pending_slot;
  logic [6:0]   quality_pending_timestep;
  logic [39:0]  quality_pending_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      quality_pending <= 1'b0;
    end else if (quality_valid) begin
      quality_pending <= 1'b1;
    end else if (quality_grant) begin
      quality_pending <= 1'b0;
    end
    if (quality_valid) begin
      quality_pending_slot <= quality_slot;
      quality_pending_timestep <= quality_timestep;
      quality_pending_word <= quality;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        quality_count[s] <= 3'd0;
      end else begin
        quality_count[s] <= quality_count[s]
                            + 3'(issue && issue_slot == 1'(s) && issue_pass == P2)
                            - 3'(quality_grant && quality_pending_slot == 1'(s));
      end
    end
  end

  // free bank cycles: qualities, then traceback, then emission
  always_comb begin
    quality_grant = quality_pending && !pass_busy[1];
    trace_read_grant = trace_read_request && !pass_busy[0] && !pass_busy[2] && !pass_busy[4] && !pass_busy[6];
    class_write_grant = class_write_request && !pass_busy[3];
    emit_read_grant = emit_read_request && !pass_busy[1] && !quality_grant && !pass_busy[3] && !class_write_grant;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_request[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = pass_write_address;
      bank_write_data[b] = LANES == 16 ? forward_word[b % 2] : forward_word[0];
      if (pass_write[b]) begin
        bank_request[b] = 1'b1;
        bank_write[b] = 1'b1;
        if (stage_pass[5] == P3) begin
          bank_write_data[b] = pointer_word;
        end
      end else if (pass_read[b]) begin
        bank_request[b] = 1'b1;
        bank_address[b] = pass_read_address;
      end else if (b == 1 && quality_grant) begin
        bank_request[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = {quality_pending_slot, quality_pending_timestep};
        bank_write_data[b] = {88'd0, quality_pending_word};
      end else if (b == 3 && class_write_grant) begin
        bank_request[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = class_write_address;
        bank_write_data[b] = {122'd0, class_write_value};
      end else if ((b == 1 || b == 3) && emit_read_grant) begin
        bank_request[b] = 1'b1;
        bank_address[b] = b == 3 ? emit_class_address : emit_read_address;
      end else if (b % 2 == 0 && trace_read_grant) begin
        bank_request[b] = 1'b1;
        bank_address[b] = trace_read_address;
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

  // bank cycles of the passes never collide, and the late read only takes kept banks
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (pass_write & pass_read) == 8'b0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (pass_read_issue & ~pass_busy) == 8'b0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (pass_busy & ~(pass_write | pass_read)
                                                                      & ~group_banks('0)) == 8'b0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(quality_valid && quality_pending && !quality_grant));
`endif

endmodule
