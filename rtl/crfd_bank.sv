module crfd_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         request_clock;
  logic         macro_clock;
  logic         read_clock;
  logic         enable_in;
  logic         write_in;
  logic [7:0]   address_in;
  logic [127:0] write_data_in;
  logic         read_pending;
  logic [127:0] macro_data;

  // input registers
  crfd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_in <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_in <= request;
      read_pending <= enable_in && !write_in;
    end
  end

  always_ff @(posedge request_clock) begin
    write_in <= write;
    address_in <= address;
    write_data_in <= write_data;
  end

  // macro
  crfd_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable_in),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_ram (
    .rd_out  (macro_data),
    .addr_in (address_in),
    .we_in   (write_in),
    .wd_in   (write_data_in),
    .clk     (macro_clock),
    .ce_in   (enable_in)
  );

  // read register
  crfd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
