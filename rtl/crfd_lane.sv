module crfd_lane (
  input  logic                   clk,
  input  logic                   max_mode,
  input  logic [5:0]             state,
  input  logic signed [15:0]     stay_value,
  input  logic [3:0][15:0]       move_value,
  input  logic signed [8:0]      stay_score,
  input  logic [3:0][7:0]        move_score,
  output logic [4:0][15:0]       edge_term,
  input  logic signed [15:0]     offset,
  output logic signed [15:0]     value,
  output logic [2:0]             pointer
);

  function automatic logic [15:0] saturate(input logic signed [16:0] exact);
    if (exact > 17'sd32767) begin
      saturate = 16'h7fff;
    end else if (exact < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = exact[15:0];
    end
  endfunction

  // r1: edge terms and tie rule
  logic [4:0][15:0] term_next;
  logic [3:0]       stay_tie_next;

  always_comb begin
    term_next[0] = saturate(17'(stay_value) + 17'(stay_score));
    for (int i = 0; i < 4; i++) begin
      term_next[1 + i] = saturate(17'(signed'(move_value[i])) + 17'(signed'(move_score[i])));
      stay_tie_next[i] = state <= {2'(i), state[5:2]};
    end
  end

  logic       mode_r1;
  logic [3:0] stay_tie_r1;

  always_ff @(posedge clk) begin
    edge_term <= term_next;
    mode_r1 <= max_mode;
    stay_tie_r1 <= stay_tie_next;
  end

  // r2: left and right pairs
  logic signed [15:0] left_next;
  logic signed [15:0] right_next;
  logic               left_pick;
  logic               right_pick;

  crfd_lse2 u_left (
    .a         (edge_term[1]),
    .b         (edge_term[2]),
    .max_mode  (mode_r1),
    .y         (left_next),
    .b_greater (left_pick)
  );

  crfd_lse2 u_right (
    .a         (edge_term[3]),
    .b         (edge_term[4]),
    .max_mode  (mode_r1),
    .y         (right_next),
    .b_greater (right_pick)
  );

  logic signed [15:0] left_r2;
  logic signed [15:0] right_r2;
  logic signed [15:0] stay_r2;
  logic               mode_r2;
  logic               left_move_r2;
  logic               right_move_r2;
  logic               left_tie_r2;
  logic               right_tie_r2;

  always_ff @(posedge clk) begin
    left_r2 <= left_next;
    right_r2 <= right_next;
    stay_r2 <= edge_term[0];
    mode_r2 <= mode_r1;
    left_move_r2 <= left_pick;
    right_move_r2 <= right_pick;
    left_tie_r2 <= left_pick ? stay_tie_r1[1] : stay_tie_r1[0];
    right_tie_r2 <= right_pick ? stay_tie_r1[3] : stay_tie_r1[2];
  end

  // r3: moves combined
  logic signed [15:0] move_next;
  logic               move_pick;

  crfd_lse2 u_move (
    .a         (left_r2),
    .b         (right_r2),
    .max_mode  (mode_r2),
    .y         (move_next),
    .b_greater (move_pick)
  );

  logic signed [15:0] move_r3;
  logic signed [15:0] stay_r3;
  logic               mode_r3;
  logic [1:0]         move_index_r3;
  logic               stay_tie_r3;

  always_ff @(posedge clk) begin
    move_r3 <= move_next;
    stay_r3 <= stay_r2;
    mode_r3 <= mode_r2;
    move_index_r3 <= move_pick ? {1'b1, right_move_r2} : {1'b0, left_move_r2};
    stay_tie_r3 <= move_pick ? right_tie_r2 : left_tie_r2;
  end

  // r4: stay against moves, pointer select
  logic signed [15:0] total_next;
  logic               stay_pick;

  crfd_lse2 u_total (
    .a         (move_r3),
    .b         (stay_r3),
    .max_mode  (mode_r3),
    .y         (total_next),
    .b_greater (stay_pick)
  );

  logic signed [15:0] total_r4;

  always_ff @(posedge clk) begin
    total_r4 <= total_next;
    if (stay_pick || (stay_tie_r3 && stay_r3 == move_r3)) begin
      pointer <= 3'd0;
    end else begin
      pointer <= {1'b0, move_index_r3} + 3'd1;
    end
  end

  // r5: offset
  always_comb begin
    value = saturate(17'(total_r4) - 17'(offset));
  end

endmodule
