module crfd_posterior #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          term_valid,
  input  logic                          term_slot,
  input  logic [$clog2(64/LANES)-1:0]   term_group,
  input  logic [6:0]                    term_timestep,
  input  logic [LANES-1:0][4:0][15:0]   edge_term,
  input  logic [LANES-1:0][15:0]        forward_value,
  output logic                          quality_valid,
  output logic                          quality_slot,
  output logic [6:0]                    quality_timestep,
  output logic [4:0][7:0]               quality
);

  localparam int WINDOW = 64 / LANES;
  localparam int GROUP_BITS = $clog2(WINDOW);
  localparam int LEVELS = $clog2(LANES);
  localparam int PAIR_LEVELS = $clog2(16 / LANES);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(WINDOW - 1);

  // from term_valid of a window's last group to quality_valid
  localparam int LATENCY = 7 + LEVELS + PAIR_LEVELS;

  typedef struct packed {
    logic                  valid;
    logic                  slot;
    logic [GROUP_BITS-1:0] group;
    logic [6:0]            timestep;
  } tag_t;

  function automatic logic [15:0] saturate(input logic signed [16:0] exact);
    if (exact > 17'sd32767) begin
      saturate = 16'h7fff;
    end else if (exact < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = exact[15:0];
    end
  endfunction

  // edge terms wait one cycle for the forward values
  logic [LANES-1:0][4:0][15:0] term_delay;
  tag_t                        term_tag;

  always_ff @(posedge clk) begin
    term_delay <= edge_term;
    term_tag.slot <= term_slot;
    term_tag.group <= term_group;
    term_tag.timestep <= term_timestep;
    if (reset) begin
      term_tag.valid <= 1'b0;
    end else begin
      term_tag.valid <= term_valid;
    end
  end

  // posterior terms, the leaves of the group tree
  logic [LANES-1:0][15:0]      forward_used;
  logic [LANES-1:0][4:0][15:0] weight_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      forward_used[l] = term_tag.timestep == 7'd0 ? 16'd0 : forward_value[l];
      for (int c = 0; c < 5; c++) begin
        weight_next[l][c] = saturate(17'(signed'(term_delay[l][c])) + 17'(signed'(forward_used[l])));
      end
    end
  end

  // group tree, node i joins nodes 2i and 2i+1
  logic [2*LANES-1:1][4:0][15:0] node;
  logic [LANES-1:1][4:0][15:0]   node_next;
  tag_t                          tree_tag [LEVELS + 1];

  for (genvar i = 1; i < LANES; i++) begin : tree
    for (genvar c = 0; c < 5; c++) begin : class_tree
      crfd_lse2 u_lse2 (
        .a         (node[2 * i][c]),
        .b         (node[2 * i + 1][c]),
        .max_mode  (1'b0),
        .y         (node_next[i][c]),
        .b_greater ()
      );
    end
  end

  always_ff @(posedge clk) begin
    node[2*LANES-1:LANES] <= weight_next;
    node[LANES-1:1] <= node_next;
    tree_tag[0].slot <= term_tag.slot;
    tree_tag[0].group <= term_tag.group;
    tree_tag[0].timestep <= term_tag.timestep;
    for (int level = 1; level <= LEVELS; level++) begin
      tree_tag[level].slot <= tree_tag[level - 1].slot;
      tree_tag[level].group <= tree_tag[level - 1].group;
      tree_tag[level].timestep <= tree_tag[level - 1].timestep;
    end
    if (reset) begin
      for (int level = 0; level <= LEVELS; level++) begin
        tree_tag[level].valid <= 1'b0;
      end
    end else begin
      tree_tag[0].valid <= term_tag.valid;
      for (int level = 1; level <= LEVELS; level++) begin
        tree_tag[level].valid <= tree_tag[level - 1].valid;
      end
    end
  end

  // with fewer than 16 lanes, consecutive groups pair up to the 16-state block
  logic [4:0][15:0]                block [PAIR_LEVELS + 1];
  tag_t                            block_tag [PAIR_LEVELS + 1];

  assign block[0] = node[1];
  assign block_tag[0] = tree_tag[LEVELS];

  for (genvar level = 1; level <= PAIR_LEVELS; level++) begin : pairs
    localparam int SPACING = 1 << (level - 1);

    logic [SPACING-1:0][4:0][15:0] earlier;
    logic [4:0][15:0]              pair_next;

    for (genvar c = 0; c < 5; c++) begin : class_pair
      crfd_lse2 u_lse2 (
        .a         (earlier[SPACING - 1][c]),
        .b         (block[level - 1][c]),
        .max_mode  (1'b0),
        .y         (pair_next[c]),
        .b_greater ()
      );
    end

    always_ff @(posedge clk) begin
      earlier[0] <= block[level - 1];
      for (int i = 1; i < SPACING; i++) begin
        earlier[i] <= earlier[i - 1];
      end
      block[level] <= pair_next;
      block_tag[level].slot <= block_tag[level - 1].slot;
      block_tag[level].group <= block_tag[level - 1].group;
      block_tag[level].timestep <= block_tag[level - 1].timestep;
      if (reset) begin
        block_tag[level].valid <= 1'b0;
      end else begin
        block_tag[level].valid <= block_tag[level - 1].valid && &block_tag[level - 1].group[level-1:0];
      end
    end
  end

  // class values, accumulated over the four blocks of a window in order
  tag_t             block_last;
  logic [4:0][15:0] accumulated_next;
  logic [4:0][15:0] accumulated;
  logic             class_valid;
  logic             class_slot;
  logic [6:0]       class_timestep;

  assign block_last = block_tag[PAIR_LEVELS];

  for (genvar c = 0; c < 5; c++) begin : accumulate
    crfd_lse2 u_lse2 (
      .a         (accumulated[c]),
      .b         (block[PAIR_LEVELS][c]),
      .max_mode  (1'b0),
      .y         (accumulated_next[c]),
      .b_greater ()
    );
  end

  always_ff @(posedge clk) begin
    if (block_last.valid) begin
      if (block_last.group[GROUP_BITS-1:PAIR_LEVELS] == 2'd0) begin
        accumulated <= block[PAIR_LEVELS];
      end else begin
        accumulated <= accumulated_next;
      end
    end
    class_slot <= block_last.slot;
    class_timestep <= block_last.timestep;
    if (reset) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= block_last.valid && block_last.group[GROUP_BITS-1:PAIR_LEVELS] == 2'd3;
    end
  end

  // pairs of classes for the normalizer and the rest sums
  logic [15:0] pair_12_next;
  logic [15:0] pair_34_next;
  logic [15:0] pair_02_next;
  logic [15:0] pair_01_next;
  logic [15:0] pair_24_next;
  logic [15:0] pair_23_next;

  crfd_lse2 u_pair_12 (.a(accumulated[1]), .b(accumulated[2]), .max_mode(1'b0), .y(pair_12_next), .b_greater());
  crfd_lse2 u_pair_34 (.a(accumulated[3]), .b(accumulated[4]), .max_mode(1'b0), .y(pair_34_next), .b_greater());
  crfd_lse2 u_pair_02 (.a(accumulated[0]), .b(accumulated[2]), .max_mode(1'b0), .y(pair_02_next), .b_greater());
  crfd_lse2 u_pair_01 (.a(accumulated[0]), .b(accumulated[1]), .max_mode(1'b0), .y(pair_01_next), .b_greater());
  crfd_lse2 u_pair_24 (.a(accumulated[2]), .b(accumulated[4]), .max_mode(1'b0), .y(pair_24_next), .b_greater());
  crfd_lse2 u_pair_23 (.a(accumulated[2]), .b(accumulated[3]), .max_mode(1'b0), .y(pair_23_next), .b_greater());

  logic [15:0] pair_12;
  logic [15:0] pair_34;
  logic [15:0] pair_02;
  logic [15:0] pair_01;
  logic [15:0] pair_24;
  logic [15:0] pair_23;
  logic [15:0] stay_pair;
  logic        pair_valid;
  logic        pair_slot;
  logic [6:0]  pair_timestep;

  always_ff @(posedge clk) begin
    pair_12 <= pair_12_next;
    pair_34 <= pair_34_next;
    pair_02 <= pair_02_next;
    pair_01 <= pair_01_next;
    pair_24 <= pair_24_next;
    pair_23 <= pair_23_next;
    stay_pair <= accumulated[0];
    pair_slot <= class_slot;
    pair_timestep <= class_timestep;
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= class_valid;
    end
  end

  // rest of each class, r[c] leaves class c out
  logic [4:0][15:0] rest_next;

  crfd_lse2 u_rest_0 (.a(pair_12), .b(pair_34), .max_mode(1'b0), .y(rest_next[0]), .b_greater());
  crfd_lse2 u_rest_1 (.a(pair_02), .b(pair_34), .max_mode(1'b0), .y(rest_next[1]), .b_greater());
  crfd_lse2 u_rest_2 (.a(pair_01), .b(pair_34), .max_mode(1'b0), .y(rest_next[2]), .b_greater());
  crfd_lse2 u_rest_3 (.a(pair_01), .b(pair_24), .max_mode(1'b0), .y(rest_next[3]), .b_greater());
  crfd_lse2 u_rest_4 (.a(pair_01), .b(pair_23), .max_mode(1'b0), .y(rest_next[4]), .b_greater());

  logic [4:0][15:0] rest;
  logic [15:0]      stay_rest;
  logic             rest_valid;
  logic             rest_slot;
  logic [6:0]       rest_timestep;

  always_ff @(posedge clk) begin
    rest <= rest_next;
    stay_rest <= stay_pair;
    rest_slot <= pair_slot;
    rest_timestep <= pair_timestep;
    if (reset) begin
      rest_valid <= 1'b0;
    end else begin
      rest_valid <= pair_valid;
    end
  end

  // normalizer, the rest of the stay class joined with the stay class
  logic [15:0]      normalizer_next;
  logic [15:0]      normalizer;
  logic [4:0][15:0] rest_delay;
  logic             normalizer_valid;
  logic             normalizer_slot;
  logic [6:0]       normalizer_timestep;

  crfd_lse2 u_normalizer (.a(rest[0]), .b(stay_rest), .max_mode(1'b0), .y(normalizer_next), .b_greater());

  always_ff @(posedge clk) begin
    normalizer <= normalizer_next;
    rest_delay <= rest;
    normalizer_slot <= rest_slot;
    normalizer_timestep <= rest_timestep;
    if (reset) begin
      normalizer_valid <= 1'b0;
    end else begin
      normalizer_valid <= rest_valid;
    end
  end

  // qualities, held until the next window's
  logic signed [16:0] margin [5];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      margin[c] = 17'(signed'(normalizer)) - 17'(signed'(rest_delay[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (normalizer_valid) begin
      quality_slot <= normalizer_slot;
      quality_timestep <= normalizer_timestep;
      for (int c = 0; c < 5; c++) begin
        if (margin[c] < 17'sd0) begin
          quality[c] <= 8'd0;
        end else if (margin[c] > 17'sd255) begin
          quality[c] <= 8'd255;
        end else begin
          quality[c] <= margin[c][7:0];
        end
      end
    end
    if (reset) begin
      quality_valid <= 1'b0;
    end else begin
      quality_valid <= normalizer_valid;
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

  // the groups of a window come in order on consecutive cycles
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !$past(term_valid && term_group != LAST_GROUP)
    || (term_valid && term_group == $past(term_group) + 1'b1 && term_slot == $past(term_slot)
        && term_timestep == $past(term_timestep)));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !term_valid || term_group == '0 || $past(term_valid && term_group != LAST_GROUP));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !quality_valid || $past(term_valid && term_group == LAST_GROUP, LATENCY));
`endif

endmodule
