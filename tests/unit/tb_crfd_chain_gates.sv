package crfd_chain_gates_pkg;

  localparam int ENTRIES = 8;

  int    checkers = 0;
  int    passed = 0;
  int    failures = 0;
  int    cycle = 0;
  string scope = "";
  string found [$];
  int    cycles [ENTRIES];
  int    edges [ENTRIES];
  int    taken [ENTRIES];
  int    scanned [ENTRIES];

  function automatic string gate_name(int entry);
    return $sformatf("%s.g_merge[%0d].u_entry.g_gate[0]", scope, entry);
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--) if (path[i] == ".") return path.substr(0, i - 1);
    return "";
  endfunction

endpackage

// the place of every clock gate, for the count under the chain
module crfd_chain_gate_place;

  initial crfd_chain_gates_pkg::found.push_back(crfd_chain_gates_pkg::parent($sformatf("%m")));

endmodule

bind crfd_clock_gate crfd_chain_gate_place u_chain_place ();

// one merge buffer entry's gate against the beat that the entry takes
module crfd_chain_gate #(
  parameter int ENTRY = 0
) (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic       west_valid,
  input logic [2:0] merge_write,
  input logic       gated_clock
);

  import crfd_chain_gates_pkg::*;

  int         edges_seen = 0;
  bit         armed = 1'b0;
  bit         checking = 1'b0;
  bit         valid_held = 1'b0;
  logic [2:0] write_held = '0;
  bit         scan_held = 1'b0;

  always @(posedge gated_clock) edges_seen++;

  // west_valid, merge_write and scan_en are read at the rising edge, before the edge's own updates, as the
  // gate's latch holds them
  always @(posedge clk) begin
    if (reset === 1'b1) armed = 1'b1;
    checking = armed;
    valid_held = west_valid === 1'b1;
    write_held = merge_write;
    scan_held = scan_en === 1'b1;
  end

  always @(negedge clk) begin
    bit beat;
    bit expected;

    beat = valid_held && write_held === 3'(ENTRY);
    expected = beat || scan_held;
    if (checking) begin
      if (edges_seen == int'(expected)) begin
        passed++;
      end else begin
        failures++;
        if (failures <= 20)
          $display("ERROR at %0.1f ns, cycle %0d, %s: %0d gated edges, expected %0d (west_valid %0d, merge_write %0d, scan_en %0d)",
                   $realtime, cycle, gate_name(ENTRY), edges_seen, expected, valid_held, write_held, scan_held);
      end
      cycles[ENTRY]++;
      edges[ENTRY] += edges_seen;
      if (beat && edges_seen == 1) taken[ENTRY]++;
      if (scan_held && edges_seen == 1) scanned[ENTRY]++;
    end
    edges_seen = 0;
  end

endmodule

module crfd_chain_gates (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic       west_valid,
  input logic [2:0] merge_write
);

  import crfd_chain_gates_pkg::*;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    crfd_chain_gate #(.ENTRY(e)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .west_valid  (west_valid),
      .merge_write (merge_write),
      .gated_clock (g_merge[e].u_entry.g_gate[0].gated_clock)
    );
  end

  initial begin
    checkers++;
    scope = parent($sformatf("%m"));
  end

  function automatic void fail(string message);
    failures++;
    $display("ERROR: %s", message);
  endfunction

  // every clock gate under the chain must be one of the entries' gates
  task automatic check_places();
    int    known [string];
    int    under;

    under = 0;
    for (int entry = 0; entry < ENTRIES; entry++) known[{gate_name(entry), ".u_gate"}] = 0;
    foreach (found[i]) begin
      if (found[i].len() <= scope.len() || found[i].substr(0, scope.len()) != {scope, "."}) continue;
      under++;
      if (known.exists(found[i])) known[found[i]]++;
      else fail($sformatf("clock gate %s is not one of the merge buffer's entries", found[i]));
    end
    foreach (known[name]) if (known[name] != 1) fail($sformatf("%s found %0d times", name, known[name]));
    $display("%0d clock gates found under %s, expected %0d", under, scope, ENTRIES);
    if (under != ENTRIES) fail($sformatf("%0d clock gates under the chain, expected %0d", under, ENTRIES));
  endtask

  bit places_checked = 1'b0;
  bit armed = 1'b0;
  bit traffic = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!places_checked) begin
      check_places();
      places_checked = 1'b1;
    end
    if (reset === 1'b1) armed = 1'b1;
    if (armed && west_valid === 1'b1) traffic = 1'b1;
  end

  final begin
    if (checkers != 1) fail($sformatf("%0d merge buffer checkers bound, expected 1", checkers));
    for (int entry = 0; entry < ENTRIES; entry++) begin
      $display("%s: %0d cycles checked, %0d gated edges, %0d beats taken, %0d edges with scan_en at 1",
               gate_name(entry), cycles[entry], edges[entry], taken[entry], scanned[entry]);
      if (traffic && taken[entry] == 0)
        fail($sformatf("%s never took a beat in a run with upstream beats", gate_name(entry)));
      if (scanned[entry] == 0) fail($sformatf("%s never checked with scan_en at 1", gate_name(entry)));
    end
    if (!traffic) $display("no upstream beats in this run, so no entry is required to have taken one");
    $display("%0d merge buffer gate checks passed, %0d failed", passed, failures);
  end

endmodule

bind crfd_chain crfd_chain_gates u_chain_gates (
  .clk         (clk),
  .reset       (reset),
  .scan_en     (scan_en),
  .west_valid  (west_valid),
  .merge_write (merge_write)
);
