module crfd_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,

  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  output logic [3:0]  chain_in_credit,
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  input  logic [3:0]  chain_out_credit,

  input  logic        status_valid,
  input  logic [63:0] status_beat,
  output logic        status_taken,
  input  logic        result_valid,
  input  logic [63:0] result_beat,
  output logic        result_taken
);

  // west input register
  logic        west_valid;
  logic [63:0] west_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= chain_in_valid;
    end
    west_data <= chain_in_data;
  end

  // merge buffer
  logic [7:0][63:0] merge;
  logic [2:0]       merge_write;
  logic [2:0]       merge_read;
  logic [3:0]       merge_count;
  logic             merge_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_write <= 3'd0;
      merge_read <= 3'd0;
      merge_count <= 4'd0;
    end else begin
      merge_write <= merge_write + 3'(west_valid);
      merge_read <= merge_read + 3'(merge_pop);
      merge_count <= merge_count + 4'(west_valid) - 4'(merge_pop);
    end
    if (west_valid) begin
      merge[merge_write] <= west_data;
    end
  end

  // credit falls at the edge that first samples rst_n low, one edge ahead of the internal reset, so that no
  // beat is sent on credit shown in the reset's first cycle
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      chain_in_credit <= 4'd0;
    end else begin
      chain_in_credit <= 4'd8 - merge_count - 4'(west_valid);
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

  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(west_valid && merge_count == 4'd8));
`endif

  // east sender, credit less the beats of the last three edges
  logic [3:0] east_credit;
  logic [1:0] sent;
  logic [3:0] in_flight;
  logic       send;

  always_comb begin
    in_flight = 4'(chain_out_valid) + 4'(sent[0]) + 4'(sent[1]);
    send = east_credit > in_flight;
    merge_pop = send && merge_count != 4'd0;
    status_taken = send && merge_count == 4'd0 && status_valid;
    result_taken = send && merge_count == 4'd0 && !status_valid && result_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      east_credit <= 4'd0;
      sent <= 2'b00;
      chain_out_valid <= 1'b0;
    end else begin
      east_credit <= chain_out_credit;
      sent <= {sent[0], chain_out_valid};
      chain_out_valid <= merge_pop || status_taken || result_taken;
    end
    if (merge_pop) begin
      chain_out_data <= merge[merge_read];
    end else if (status_taken) begin
      chain_out_data <= status_beat;
    end else if (result_taken) begin
      chain_out_data <= result_beat;
    end
  end

endmodule
