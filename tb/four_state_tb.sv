`timescale 1ns/1ps

`ifndef CRFD_TOP
`define CRFD_TOP crfd
`endif

module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 100;
  localparam int TAIL_CYCLES = 100;
  localparam int READY_TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [639:0] score_tdata = '0;
  logic         score_tvalid = 1'b0;
  wire          score_tready;
  logic         score_tlast = 1'b0;
  logic         score_tuser = 1'b0;
  logic         score_tid = 1'b0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_in_valid = 1'b0;
  wire  [3:0]   chain_in_credit;
  wire  [63:0]  chain_out_data;
  wire          chain_out_valid;
  logic [3:0]   chain_out_credit = 4'd8;

  `CRFD_TOP dut (.*);

  always #5 clk = ~clk;

  // control outputs, checked in the middle of every cycle once reset has ended
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;
  int chain_beats = 0;
  bit unknown_at_start;

  // the outputs before the first cleared edge show that the registers start unknown
  initial begin
    @(negedge clk);
    unknown_at_start = $isunknown({score_tready, chain_out_valid, chain_in_credit});
  end

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (chain_out_valid === 1'b1) chain_beats++;
      if ($isunknown({score_tready, chain_out_valid, chain_in_credit})) begin
        unknown++;
        if (unknown <= 10)
          $error("unknown control output at %0t: score_tready %b chain_out_valid %b chain_in_credit %b",
                 $time, score_tready, chain_out_valid, chain_in_credit);
      end
    end
  end

  task automatic config_beat(input bit slot, input bit start, input bit status, input logic [7:0] length,
                             input logic [7:0] bias, input logic [6:0] stream);
    int waited = 0;
    score_tdata = '0;
    score_tdata[7:0] = length;
    score_tdata[15:8] = bias;
    score_tdata[22:16] = stream;
    score_tdata[24] = start;
    score_tdata[25] = status;
    score_tid = slot;
    score_tuser = 1'b1;
    score_tvalid = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (score_tready !== 1'b1 && waited < READY_TIMEOUT);
    if (score_tready !== 1'b1) $error("configuration beat not taken in %0d cycles", READY_TIMEOUT);
    else beats++;
    #1;
    score_tvalid = 1'b0;
    score_tuser = 1'b0;
    score_tdata = '0;
  endtask

  initial begin
    // rst_n is sampled low at exactly RESET_CYCLES edges
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1 checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #1;
    config_beat(1'b0, 1'b0, 1'b1, 8'd0, 8'd0, 7'd5);
    config_beat(1'b0, 1'b1, 1'b0, 8'd4, 8'd3, 7'd1);
    config_beat(1'b1, 1'b1, 1'b1, 8'd128, 8'hfd, 7'd2);
    config_beat(1'b0, 1'b1, 1'b0, 8'd0, 8'd0, 7'd3);
    config_beat(1'b1, 1'b0, 1'b1, 8'd0, 8'd0, 7'd6);
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("four-state: %0d cycles checked, %0d with an unknown control output, %0d of 5 beats taken, %0d chain beats out, unknown at start %0d",
             checked, unknown, beats, chain_beats, unknown_at_start);
    if (unknown == 0 && beats == 5) $display("four-state: PASS");
    else $error("four-state: FAIL");
    $finish;
  end

endmodule
