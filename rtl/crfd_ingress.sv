module crfd_ingress (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [639:0]                 score_tdata,
  input  logic                         score_tvalid,
  output logic                         score_tready,
  input  logic                         score_tlast,
  input  logic                         score_tuser,
  input  logic                         score_tid,

  output logic [1:0][3:0][15:0][40:0]  buffer,
  input  logic [1:0]                   release_buffer,
  input  logic [1:0]                   buffer_reading,
  output logic [1:0]                   timestep_ready,
  output logic [1:0][1:0]              ready_pass,
  output logic [1:0][6:0]              ready_timestep,
  output logic [1:0]                   ready_first,
  output logic [1:0]                   ready_final,
  output logic [1:0][7:0]              ready_length,
  output logic [1:0][6:0]              ready_stream,
  output logic [1:0]                   backward_pass,

  input  logic [1:0]                   tracing,
  input  logic [1:0]                   emitting,
  input  logic [1:0][7:0]              chunks,
  output logic                         status_valid,
  output logic [63:0]                  status_beat,
  input  logic                         status_taken
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLOSED = 2'd1;
  localparam logic [1:0] OPEN = 2'd2;

  localparam logic [1:0] P1 = 2'd1;
  localparam logic [1:0] P2 = 2'd2;
  localparam logic [1:0] P3 = 2'd3;

  localparam int BAD_LENGTH = 0;
  localparam int MISSING_CONFIG = 1;
  localparam int IDLE_BEAT = 2;
  localparam int MISPLACED_LAST = 3;
  localparam int CONFIG_IN_PASS = 4;

  // input queue, two entries
  logic [1:0]        entry_clock;
  logic [1:0][642:0] entry;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              transfer;
  logic              consume;

  assign transfer = score_tvalid && score_tready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    crfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (transfer && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clock (entry_clock[e])
    );

    logic [642:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= {score_tid, score_tuser, score_tlast, score_tdata};
    end

    assign entry[e] = stored;
  end

  always_comb begin
    count_next = count + 2'(transfer) - 2'(consume);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ transfer;
      read_pointer <= read_pointer ^ consume;
    end
  end

  // ready falls at the edge that first samples rst_n low, one edge ahead of the internal reset, so that the
  // reset's first cycle takes no beat
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      score_tready <= 1'b0;
    end else begin
      score_tready <= count_next != 2'd2;
    end
  end

  // head beat
  logic         head_valid;
  logic [639:0] head_data;
  logic         head_last;
  logic         head_config;
  logic         head_slot;
  logic [7:0]   head_length;
  logic [7:0]   head_bias;
  logic [6:0]   head_stream;
  logic         head_start;
  logic         head_status;
  logic         length_good;

  always_comb begin
    head_valid = count != 2'd0;
    {head_slot, head_config, head_last, head_data} = entry[read_pointer];
    head_length = head_data[7:0];
    head_bias = head_data[15:8];
    head_stream = head_data[22:16];
    head_start = head_data[24];
    head_status = head_data[25];
    length_good = head_length != 8'd0 && head_length <= 8'd128;
  end

  // slot state
  logic [1:0][1:0] state;
  logic [1:0][1:0] pass;
  logic [1:0][6:0] timestep;
  logic [1:0][1:0] beat;
  logic [1:0][7:0] length;
  logic [1:0][6:0] last_timestep;
  logic [1:0][7:0] bias;
  logic [1:0][6:0] stream;
  logic [1:0][4:0] errors;
  logic [1:0]      held;
  logic [1:0]      pass_first;
  logic [1:0]      pass_last;
  logic [1:0]      writable;

  logic [1:0][1:0] tag_pass;
  logic [1:0][6:0] tag_timestep;
  logic [1:0]      tag_first;
  logic [1:0]      tag_final;
  logic [1:0][7:0] tag_length;
  logic [1:0][6:0] tag_stream;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (pass[s] == P2) begin
        pass_first[s] = timestep[s] == last_timestep[s];
        pass_last[s] = timestep[s] == 7'd0;
      end else begin
        pass_first[s] = timestep[s] == 7'd0;
        pass_last[s] = timestep[s] == last_timestep[s];
      end
      writable[s] = !held[s] || release_buffer[s];
    end
  end

  // decode
  logic            head_state_open;
  logic            expected_last;
  logic            stall;
  logic [1:0]      write_beat;
  logic [1:0]      abort;
  logic [1:0]      open_chunk;
  logic [1:0]      drop_chunk;
  logic [1:0][4:0] raised;
  logic            status_request;

  always_comb begin
    head_state_open = state[head_slot] == OPEN;
    expected_last = beat[head_slot] == 2'd3 && pass_last[head_slot];
    if (head_config) begin
      stall = head_status && status_valid && !status_taken;
    end else begin
      stall = head_state_open && head_last == expected_last && !writable[head_slot];
    end
    consume = head_valid && !stall;

    write_beat = 2'b00;
    abort = 2'b00;
    open_chunk = 2'b00;
    drop_chunk = 2'b00;
    raised = '0;
    status_request = 1'b0;
    if (consume) begin
      if (head_config) begin
        status_request = head_status;
        if (head_start) begin
          if (head_state_open) begin
            abort[head_slot] = 1'b1;
            raised[head_slot][CONFIG_IN_PASS] = 1'b1;
          end
          if (length_good) begin
            open_chunk[head_slot] = 1'b1;
          end else begin
            drop_chunk[head_slot] = 1'b1;
            raised[head_slot][BAD_LENGTH] = 1'b1;
          end
        end
      end else begin
        case (state[head_slot])
          IDLE: raised[head_slot][IDLE_BEAT] = 1'b1;
          CLOSED: raised[head_slot][MISSING_CONFIG] = 1'b1;
          default: begin
            if (head_last != expected_last) begin
              abort[head_slot] = 1'b1;
              drop_chunk[head_slot] = 1'b1;
              raised[head_slot][MISPLACED_LAST] = 1'b1;
            end else begin
              write_beat[head_slot] = 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        state[s] <= IDLE;
        pass[s] <= P1;
        timestep[s] <= 7'd0;
        beat[s] <= 2'd0;
        held[s] <= 1'b0;
        errors[s] <= 5'd0;
      end else begin
        errors[s] <= (status_request ? 5'd0 : errors[s]) | raised[s];

        if (open_chunk[s]) begin
          state[s] <= OPEN;
          pass[s] <= P1;
          timestep[s] <= 7'd0;
          beat[s] <= 2'd0;
        end else if (drop_chunk[s]) begin
          state[s] <= IDLE;
        end else if (write_beat[s]) begin
          beat[s] <= beat[s] + 2'd1;
          if (beat[s] == 2'd3) begin
            if (pass_last[s]) begin
              case (pass[s])
                P1: begin
                  pass[s] <= P2;
                  timestep[s] <= last_timestep[s];
                end
                P2: begin
                  pass[s] <= P3;
                  timestep[s] <= 7'd0;
                end
                default: state[s] <= CLOSED;
              endcase
            end else if (pass[s] == P2) begin
              timestep[s] <= timestep[s] - 7'd1;
            end else begin
              timestep[s] <= timestep[s] + 7'd1;
            end
          end
        end

        // an abort frees the buffer only when no window reads it, so a window decided before the abort
        // releases it itself, and the previous chunk's last timestep still waits for its window
        if (write_beat[s] && beat[s] == 2'd3) begin
          held[s] <= 1'b1;
        end else if (release_buffer[s] || (abort[s] && !tag_final[s] && !buffer_reading[s])) begin
          held[s] <= 1'b0;
        end
      end
    end
  end

  // chunk configuration
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (open_chunk[s]) begin
        length[s] <= head_length;
        last_timestep[s] <= 7'(head_length - 8'd1);
        bias[s] <= head_bias;
        stream[s] <= head_stream;
      end
    end
  end

  // timestep tags
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        tag_final[s] <= 1'b0;
      end else if (write_beat[s] && beat[s] == 2'd3) begin
        tag_final[s] <= pass[s] == P3 && pass_last[s];
      end
      if (write_beat[s] && beat[s] == 2'd3) begin
        tag_pass[s] <= pass[s];
        tag_timestep[s] <= timestep[s];
        tag_first[s] <= pass_first[s];
        tag_length[s] <= length[s];
        tag_stream[s] <= stream[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      timestep_ready[s] = held[s] || (write_beat[s] && beat[s] == 2'd3);
      if (held[s]) begin
        ready_pass[s] = tag_pass[s];
        ready_timestep[s] = tag_timestep[s];
        ready_first[s] = tag_first[s];
        ready_final[s] = tag_final[s];
        ready_length[s] = tag_length[s];
        ready_stream[s] = tag_stream[s];
      end else begin
        ready_pass[s] = pass[s];
        ready_timestep[s] = timestep[s];
        ready_first[s] = pass_first[s];
        ready_final[s] = pass[s] == P3 && pass_last[s];
        ready_length[s] = length[s];
        ready_stream[s] = stream[s];
      end
      backward_pass[s] = (state[s] == OPEN && pass[s] == P2) || (held[s] && tag_pass[s] == P2);
    end
  end

  // timestep buffer, stay scores with the bias added
  logic [1:0][3:0] buffer_clock;
  logic [15:0][40:0] fields;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      fields[l][8:0] = 9'(signed'(head_data[40 * l +: 8])) + 9'(signed'(bias[head_slot]));
      fields[l][40:9] = head_data[40 * l + 8 +: 32];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_beat
      crfd_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_beat[s] && beat[s] == 2'(b)),
        .test_enable (scan_en),
        .gated_clock (buffer_clock[s][b])
      );

      logic [15:0][40:0] stored;

      always_ff @(posedge buffer_clock[s][b]) begin
        stored <= fields;
      end

      assign buffer[s][b] = stored;
    end
  end

  // status beat
  logic [1:0][23:0] slot_status;
  logic [1:0][2:0]  phase;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (state[s])
        OPEN: phase[s] = 3'(pass[s]) + 3'd1;
        CLOSED: phase[s] = 3'd1;
        default: phase[s] = 3'd0;
      endcase
      slot_status[s] = {6'd0, chunks[s], emitting[s], tracing[s], phase[s], errors[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else if (status_request) begin
      status_valid <= 1'b1;
    end else if (status_taken) begin
      status_valid <= 1'b0;
    end
    if (status_request) begin
      status_beat <= {2'b10, head_stream, head_slot, 6'd0, slot_status[1], slot_status[0]};
    end
  end

endmodule
