module crfd_column_store #(
  parameter int LANES = 16,
  localparam int WINDOW = 64 / LANES,
  localparam int GROUP_BITS = $clog2(WINDOW),
  localparam int SETS = LANES == 8 ? 2 : 1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [1:0][3:0][15:0][40:0]        buffer,

  input  logic                               read_valid,
  input  logic                               read_slot,
  input  logic [GROUP_BITS-1:0]              read_group,
  input  logic                               read_backward,
  input  logic                               read_first,
  input  logic                               read_set,
  output logic [LANES-1:0][15:0]             stay_value,
  output logic [LANES-1:0][3:0][15:0]        move_value,
  output logic [LANES-1:0][8:0]              stay_score,
  output logic [LANES-1:0][3:0][7:0]         move_score,

  input  logic                               write_valid,
  input  logic                               write_slot,
  input  logic [GROUP_BITS-1:0]              write_group,
  input  logic                               write_set,
  input  logic [LANES-1:0][15:0]             value,
  output logic [15:0]                        offset,

  input  logic                               trace_slot,
  input  logic                               trace_set,
  input  logic [2:0]                         trace_part,
  output logic [7:0][15:0]                   trace_value
);

  logic [1:0][SETS-1:0][WINDOW-1:0][LANES-1:0][15:0] column;
  logic [1:0][SETS-1:0][WINDOW-1:0]                  column_clock;

  // one clock gate per slot, set and group
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar c = 0; c < SETS; c++) begin : g_set
      for (genvar g = 0; g < WINDOW; g++) begin : g_group
        crfd_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_valid && write_slot == 1'(s) && write_set == 1'(c) && write_group == GROUP_BITS'(g)),
          .test_enable (scan_en),
          .gated_clock (column_clock[s][c][g])
        );

        logic [LANES-1:0][15:0] stored;

        always_ff @(posedge column_clock[s][c][g]) begin
          stored <= value;
        end

        assign column[s][c][g] = stored;
      end
    end
  end

  // shuffles
  logic [63:0][15:0]      current;
  logic [3:0][15:0][40:0] scores;

  always_comb begin
    current = column[read_slot][SETS == 2 ? int'(read_set) : 0];
    scores = buffer[read_slot];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stay_value[l] = '0;
      move_value[l] = '0;
      stay_score[l] = '0;
      move_score[l] = '0;
      for (int g = 0; g < WINDOW; g++) begin
        if (read_group == GROUP_BITS'(g)) begin
          stay_value[l] = current[LANES * g + l];
          stay_score[l] = scores[(LANES * g + l) / 16][(LANES * g + l) % 16][8:0];
          for (int i = 0; i < 4; i++) begin
            if (read_backward) begin
              move_value[l][i] = current[4 * ((LANES * g + l) % 16) + i];
              move_score[l][i] = scores[((LANES * g + l) % 16) / 4][4 * ((LANES * g + l) % 4) + i]
                                       [9 + 8 * ((LANES * g + l) / 16) +: 8];
            end else begin
              move_value[l][i] = current[16 * i + (LANES * g + l) / 4];
              move_score[l][i] = scores[(LANES * g + l) / 16][(LANES * g + l) % 16][9 + 8 * i +: 8];
            end
          end
        end
      end
      if (read_first) begin
        stay_value[l] = '0;
        move_value[l] = '0;
      end
    end
  end

  // offset of each slot, state 0 of the column read
  logic [1:0][15:0] slot_offset;

  always_ff @(posedge clk) begin
    if (read_valid && read_group == '0) begin
      slot_offset[read_slot] <= read_first ? 16'd0 : current[0];
    end
  end

  assign offset = slot_offset[write_slot];

  // start of the traceback
  logic [63:0][15:0] traced;

  always_comb begin
    traced = column[trace_slot][SETS == 2 ? int'(trace_set) : 0];
    for (int j = 0; j < 8; j++) begin
      trace_value[j] = traced[8 * int'(trace_part) + j];
    end
  end

endmodule
