package crfd_gates_pkg;

  int    passed = 0;
  int    failures = 0;
  int    banks = 0;
  string name [8];
  int    request_edges [8];
  int    macro_edges [8];
  int    read_edges [8];
  int    reads [8];
  int    cycles [8];
  bit    shift = 1'b0;
  int    gates = 0;
  int    shift_passed = 0;

endpackage

// a bank's three gated clocks against the requests at its ports, checked in the middle of every cycle
module crfd_bank_gates (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic request,
  input logic write,
  input logic request_clock,
  input logic macro_clock,
  input logic read_clock
);

  int request_edges = 0;
  int macro_edges = 0;
  int read_edges = 0;

  always @(posedge request_clock) request_edges++;
  always @(posedge macro_clock) macro_edges++;
  always @(posedge read_clock) read_edges++;

  // index 0 is the cycle before the one checked
  bit [2:0] request_history = '0;
  bit [2:0] read_history = '0;
  bit [2:0] reset_history = '0;
  bit       scan_history = 1'b0;
  bit       armed = 1'b0;

  int bank;

  initial begin
    bank = crfd_gates_pkg::banks;
    crfd_gates_pkg::banks++;
    if (bank < 8) crfd_gates_pkg::name[bank] = $sformatf("%m");
  end

  task automatic compare(string gate, bit expected, int edges);
    if (edges == int'(expected)) begin
      crfd_gates_pkg::passed++;
    end else begin
      crfd_gates_pkg::failures++;
      if (crfd_gates_pkg::failures <= 20)
        $display("ERROR at %0.1f ns, %s: %s gate gave %0d edges, expected %0d (request history %03b, read history %03b, reset history %03b)",
                 $realtime, crfd_gates_pkg::name[bank], gate, edges, expected, request_history, read_history, reset_history);
    end
  endtask

  always @(negedge clk) begin
    bit expect_request;
    bit expect_macro;
    bit expect_read;

    // the rising edge that began this cycle
    expect_request = request_history[0] || scan_history;
    expect_macro = (request_history[1] && !reset_history[1]) || scan_history;
    expect_read = (read_history[2] && !reset_history[2] && !reset_history[1]) || scan_history;
    if (armed) begin
      compare("request", expect_request, request_edges);
      compare("macro", expect_macro, macro_edges);
      compare("read", expect_read, read_edges);
      if (bank < 8) begin
        crfd_gates_pkg::request_edges[bank] += request_edges;
        crfd_gates_pkg::macro_edges[bank] += macro_edges;
        crfd_gates_pkg::read_edges[bank] += read_edges;
        crfd_gates_pkg::reads[bank] += int'(expect_read);
        crfd_gates_pkg::cycles[bank]++;
      end
    end
    request_edges = 0;
    macro_edges = 0;
    read_edges = 0;

    request_history = {request_history[1:0], request === 1'b1};
    read_history = {read_history[1:0], request === 1'b1 && write === 1'b0};
    reset_history = {reset_history[1:0], reset === 1'b1};
    scan_history = scan_en === 1'b1;

    // checking starts once three cycles of reset have cleared the bank's registers
    if (reset_history == 3'b111) armed = 1'b1;
  end

endmodule

bind crfd_bank crfd_bank_gates u_gates (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .request       (request),
  .write         (write),
  .request_clock (request_clock),
  .macro_clock   (macro_clock),
  .read_clock    (read_clock)
);

// every clock gate passes each edge while scan_en is held at 1, whatever its own enable
module crfd_gate_shift (
  input logic clk,
  input logic gated_clock
);

  int  edges = 0;
  bit  held = 1'b0;

  initial crfd_gates_pkg::gates++;

  always @(posedge gated_clock) edges++;

  always @(posedge clk) held = crfd_gates_pkg::shift;

  always @(negedge clk) begin
    if (held) begin
      if (edges == 1) begin
        crfd_gates_pkg::shift_passed++;
      end else begin
        crfd_gates_pkg::failures++;
        if (crfd_gates_pkg::failures <= 20)
          $display("ERROR at %0.1f ns, %m: %0d gated edges with scan_en at 1, expected 1", $realtime, edges);
      end
    end
    edges = 0;
  end

endmodule

bind crfd_clock_gate crfd_gate_shift u_shift (
  .clk         (clk),
  .gated_clock (gated_clock)
);

module tb_crfd_gates;

  crfd_tb bench ();

  // scan_en at 1 for the 4th to 6th rising edges of the first reset, when every enable is 0 and the gated
  // registers hold nothing that is read later. It changes 100 ps after a rising edge, so that the gate
  // checkers, which sample it at either edge, see it steady up to the next rising edge.
  initial begin
    repeat (3) @(posedge bench.clk);
    #0.1;
    force bench.dut.scan_en = 1'b1;
    crfd_gates_pkg::shift = 1'b1;
    repeat (3) @(posedge bench.clk);
    #0.1;
    // a release leaves this port at its forced value in Verilator, so it is forced back to the value that
    // the testbench ties it to
    force bench.dut.scan_en = 1'b0;
    crfd_gates_pkg::shift = 1'b0;
  end

  final begin
    if (crfd_gates_pkg::banks != 8) begin
      crfd_gates_pkg::failures++;
      $display("ERROR: %0d banks checked, expected 8", crfd_gates_pkg::banks);
    end
    for (int b = 0; b < 8 && b < crfd_gates_pkg::banks; b++) begin
      $display("%s: %0d request, %0d macro and %0d read edges (%0d reads expected) in %0d cycles",
               crfd_gates_pkg::name[b], crfd_gates_pkg::request_edges[b], crfd_gates_pkg::macro_edges[b],
               crfd_gates_pkg::read_edges[b], crfd_gates_pkg::reads[b], crfd_gates_pkg::cycles[b]);
      if (crfd_gates_pkg::macro_edges[b] == 0 || crfd_gates_pkg::reads[b] == 0) begin
        crfd_gates_pkg::failures++;
        $display("ERROR: the run made no read of %s", crfd_gates_pkg::name[b]);
      end
    end
    $display("%0d clock gates, %0d gated edges checked with scan_en at 1", crfd_gates_pkg::gates,
             crfd_gates_pkg::shift_passed);
    if (crfd_gates_pkg::shift_passed != 3 * crfd_gates_pkg::gates) begin
      crfd_gates_pkg::failures++;
      $display("ERROR: %0d gated edges passed with scan_en at 1, expected 3 for each of %0d gates",
               crfd_gates_pkg::shift_passed, crfd_gates_pkg::gates);
    end
    $display("%0d passed, %0d failed", crfd_gates_pkg::passed + crfd_gates_pkg::shift_passed,
             crfd_gates_pkg::failures);
  end

endmodule
