module crfd_lse2 (
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic               max_mode,
  output logic signed [15:0] y,
  output logic               b_greater
);

  function automatic logic [3:0] correction(input logic [6:0] distance);
    case (distance)
      7'd0, 7'd1:                                   correction = 4'd11;
      7'd2, 7'd3:                                   correction = 4'd10;
      7'd4, 7'd5:                                   correction = 4'd9;
      7'd6, 7'd7, 7'd8:                             correction = 4'd8;
      7'd9, 7'd10, 7'd11:                           correction = 4'd7;
      7'd12, 7'd13, 7'd14:                          correction = 4'd6;
      7'd15, 7'd16, 7'd17:                          correction = 4'd5;
      7'd18, 7'd19, 7'd20, 7'd21, 7'd22:            correction = 4'd4;
      7'd23, 7'd24, 7'd25, 7'd26, 7'd27, 7'd28:     correction = 4'd3;
      7'd29, 7'd30, 7'd31, 7'd32, 7'd33, 7'd34,
      7'd35, 7'd36, 7'd37:                          correction = 4'd2;
      7'd38, 7'd39, 7'd40, 7'd41, 7'd42, 7'd43,
      7'd44, 7'd45, 7'd46, 7'd47, 7'd48, 7'd49,
      7'd50, 7'd51, 7'd52, 7'd53, 7'd54, 7'd55:     correction = 4'd1;
      default:                                      correction = 4'd0;
    endcase
  endfunction

  logic signed [16:0] difference_ab;
  logic signed [16:0] difference_ba;
  logic        [16:0] distance;
  logic signed [15:0] maximum;
  logic        [3:0]  table_value;
  logic signed [16:0] sum;

  // both differences in parallel, the sign picks one
  always_comb begin
    difference_ab = 17'(a) - 17'(b);
    difference_ba = 17'(b) - 17'(a);
    b_greater = difference_ab[16];
    distance = b_greater ? difference_ba : difference_ab;
    maximum = b_greater ? b : a;
  end

  always_comb begin
    if (max_mode || distance[16:7] != 10'd0) begin
      table_value = 4'd0;
    end else begin
      table_value = correction(distance[6:0]);
    end
    sum = 17'(maximum) + 17'(table_value);
    if (sum > 17'sd32767) begin
      y = 16'sh7fff;
    end else begin
      y = sum[15:0];
    end
  end

endmodule
