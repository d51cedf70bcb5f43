package crfd_posterior_gates_pkg;

  localparam int GROUPS = 11;
  localparam int MOST_GATES = 20;
  localparam int TABLE_GATES = 69;

  int    checkers = 0;
  int    passed = 0;
  int    failures = 0;
  int    cycle = 0;
  string scope = "";
  string found [$];
  int    cycles [GROUPS];
  int    edges [GROUPS];
  int    enabled [GROUPS];
  int    scanned [GROUPS];
  int    gate_enabled [GROUPS][MOST_GATES];
  int    gate_scanned [GROUPS][MOST_GATES];

  function automatic string group_name(int group);
    case (group)
      0: return "u_term_delay";
      1: return "g_level[0].u_node";
      2: return "g_level[1].u_node";
      3: return "g_level[2].u_node";
      4: return "g_level[3].u_node";
      5: return "g_level[4].u_node";
      6: return "u_accumulated";
      7: return "u_pairs";
      8: return "u_rests";
      9: return "u_normalizer_register";
      default: return "u_quality";
    endcase
  endfunction

  function automatic string valid_name(int group);
    case (group)
      0: return "term_valid";
      1: return "term_tag.valid";
      2: return "tree_tag[0].valid";
      3: return "tree_tag[1].valid";
      4: return "tree_tag[2].valid";
      5: return "tree_tag[3].valid";
      6: return "block_last.valid";
      7: return "class_valid";
      8: return "pair_valid";
      9: return "rest_valid";
      default: return "normalizer_valid";
    endcase
  endfunction

  function automatic int group_gates(int group);
    case (group)
      0, 1: return 20;
      2: return 10;
      3: return 5;
      4: return 3;
      10: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic string gate_name(int group, int gate);
    return $sformatf("%s.%s.g_gate[%0d]", scope, group_name(group), gate);
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--) if (path[i] == ".") return path.substr(0, i - 1);
    return "";
  endfunction

endpackage

// the place of every clock gate in the hierarchy, for the count against the table
module crfd_gate_place;

  initial crfd_posterior_gates_pkg::found.push_back(crfd_posterior_gates_pkg::parent($sformatf("%m")));

endmodule

bind crfd_clock_gate crfd_gate_place u_place ();

// one gate against the valid bit of the data that its slice takes
module crfd_posterior_gate #(
  parameter int GROUP = 0,
  parameter int GATE = 0
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic valid,
  input logic gated_clock
);

  import crfd_posterior_gates_pkg::*;

  int edges_seen = 0;
  bit armed = 1'b0;
  bit checking = 1'b0;
  bit valid_held = 1'b0;
  bit scan_held = 1'b0;

  always @(posedge gated_clock) edges_seen++;

  // The valid bit and scan_en are read at the rising edge, before the edge's own updates, as the gate's latch
  // holds them.
  always @(posedge clk) begin
    if (reset === 1'b1) armed = 1'b1;
    checking = armed;
    valid_held = valid === 1'b1;
    scan_held = scan_en === 1'b1;
  end

  always @(negedge clk) begin
    bit expected;

    expected = valid_held || scan_held;
    if (checking) begin
      if (edges_seen == int'(expected)) begin
        passed++;
      end else begin
        failures++;
        if (failures <= 20)
          $display("ERROR at %0.1f ns, cycle %0d, %s: %0d gated edges, expected %0d (%s %0d, scan_en %0d)",
                   $realtime, cycle, gate_name(GROUP, GATE), edges_seen, expected, valid_name(GROUP), valid_held,
                   scan_held);
      end
      if (GATE == 0) cycles[GROUP]++;
      edges[GROUP] += edges_seen;
      if (valid_held && edges_seen == 1) begin
        if (GATE == 0) enabled[GROUP]++;
        gate_enabled[GROUP][GATE]++;
      end
      if (scan_held && edges_seen == 1) begin
        if (GATE == 0) scanned[GROUP]++;
        gate_scanned[GROUP][GATE]++;
      end
    end
    edges_seen = 0;
  end

endmodule

module crfd_posterior_gates (
  input logic                                          clk,
  input logic                                          reset,
  input logic                                          scan_en,
  input logic [crfd_posterior_gates_pkg::GROUPS-1:0]  valid
);

  import crfd_posterior_gates_pkg::*;

  localparam int NODE_GATES [5] = '{20, 10, 5, 3, 2};

  // gated clocks by the groups' own hierarchical names, in the order of the table
  for (genvar k = 0; k < 20; k++) begin : g_term_delay
    crfd_posterior_gate #(.GROUP(0), .GATE(k)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .valid       (valid[0]),
      .gated_clock (u_term_delay.g_gate[k].gated_clock)
    );
  end

  for (genvar level = 0; level < 5; level++) begin : g_node
    for (genvar k = 0; k < NODE_GATES[level]; k++) begin : g_slice
      crfd_posterior_gate #(.GROUP(1 + level), .GATE(k)) u_follow (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .valid       (valid[1 + level]),
        .gated_clock (g_level[level].u_node.g_gate[k].gated_clock)
      );
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_accumulated
    crfd_posterior_gate #(.GROUP(6), .GATE(k)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .valid       (valid[6]),
      .gated_clock (u_accumulated.g_gate[k].gated_clock)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_pairs
    crfd_posterior_gate #(.GROUP(7), .GATE(k)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .valid       (valid[7]),
      .gated_clock (u_pairs.g_gate[k].gated_clock)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_rests
    crfd_posterior_gate #(.GROUP(8), .GATE(k)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .valid       (valid[8]),
      .gated_clock (u_rests.g_gate[k].gated_clock)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_normalizer
    crfd_posterior_gate #(.GROUP(9), .GATE(k)) u_follow (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .valid       (valid[9]),
      .gated_clock (u_normalizer_register.g_gate[k].gated_clock)
    );
  end

  crfd_posterior_gate #(.GROUP(10), .GATE(0)) u_quality_follow (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid       (valid[10]),
    .gated_clock (u_quality.g_gate[0].gated_clock)
  );

  initial begin
    checkers++;
    scope = parent($sformatf("%m"));
  end

  function automatic void fail(string message);
    failures++;
    $display("ERROR: %s", message);
  endfunction

  // the gates found under the posterior against the table, once every place has been recorded
  task automatic check_places();
    int    known [string];
    int    listed;
    string name;

    listed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int gate = 0; gate < group_gates(group); gate++) known[gate_name(group, gate)] = 0;
    end
    foreach (found[i]) begin
      if (found[i].len() <= scope.len() || found[i].substr(0, scope.len()) != {scope, "."}) continue;
      name = parent(found[i]);
      if (known.exists(name) && found[i] == {name, ".u_gate"}) begin
        known[name]++;
        listed++;
      end else begin
        fail($sformatf("clock gate %s is not in the table of the posterior's groups", found[i]));
      end
    end
    foreach (known[name]) if (known[name] != 1) fail($sformatf("%s.u_gate found %0d times", name, known[name]));
    $display("%0d of the %0d posterior clock gates of the table found under %s", listed, TABLE_GATES, scope);
    if (listed < TABLE_GATES) fail($sformatf("%0d posterior clock gates found, expected %0d", listed, TABLE_GATES));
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
    if (armed && valid[0] === 1'b1) traffic = 1'b1;
  end

  final begin
    if (checkers != 1) fail($sformatf("%0d posterior checkers bound, expected 1", checkers));
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s.%s: %0d gates, %0d cycles checked, %0d gated edges, %0d cycles with %s at 1, %0d with scan_en at 1",
               scope, group_name(group), group_gates(group), cycles[group], edges[group], enabled[group],
               valid_name(group), scanned[group]);
      for (int gate = 0; gate < group_gates(group); gate++) begin
        if (traffic && gate_enabled[group][gate] == 0)
          fail($sformatf("%s never enabled by %s in a run with backward-pass terms", gate_name(group, gate),
                         valid_name(group)));
        if (gate_scanned[group][gate] == 0)
          fail($sformatf("%s never checked with scan_en at 1", gate_name(group, gate)));
      end
    end
    if (!traffic) $display("no backward-pass terms in this run, so no gate is required to have been enabled");
    $display("%0d posterior gate checks passed, %0d failed", passed, failures);
  end

endmodule

bind crfd_posterior crfd_posterior_gates u_posterior_gates (
  .clk     (clk),
  .reset   (reset),
  .scan_en (scan_en),
  .valid   ({normalizer_valid, rest_valid, pair_valid, class_valid, block_last.valid, tree_tag[3].valid,
             tree_tag[2].valid, tree_tag[1].valid, tree_tag[0].valid, term_tag.valid, term_valid})
);
