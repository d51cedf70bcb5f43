module tb_crfd_posterior #(
  parameter int LANES = 16
);

  typedef struct packed {
    logic [3:0]              slot;
    logic [7:0]              timestep;
    logic [3:0]              group;
    logic [15:0][4:0][15:0]  edge_term;
    logic [15:0][15:0]       forward_value;
  } group_t;

  typedef struct packed {
    logic [3:0]      slot;
    logic [7:0]      timestep;
    logic [4:0][7:0] quality;
  } result_t;

  localparam int WINDOW = 64 / LANES;
  localparam int SPLIT = 16 / LANES;
  localparam int GROUP_BITS = $clog2(WINDOW);
  localparam int LATENCY = 11;

  logic                         clk;
  logic                         reset;
  logic                         term_valid;
  logic                         term_slot;
  logic [GROUP_BITS-1:0]        term_group;
  logic [6:0]                   term_timestep;
  logic [LANES-1:0][4:0][15:0]  edge_term;
  logic [LANES-1:0][15:0]       forward_value;
  logic                         quality_valid;
  logic                         quality_slot;
  logic [6:0]                   quality_timestep;
  logic [4:0][7:0]              quality;

  crfd_posterior #(.LANES(LANES)) dut (
    .clk              (clk),
    .reset            (reset),
    .term_valid       (term_valid),
    .term_slot        (term_slot),
    .term_group       (term_group),
    .term_timestep    (term_timestep),
    .edge_term        (edge_term),
    .forward_value    (forward_value),
    .quality_valid    (quality_valid),
    .quality_slot     (quality_slot),
    .quality_timestep (quality_timestep),
    .quality          (quality)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  group_t  groups [$];
  result_t expected [$];
  int      window_end [$];
  group_t  record;
  result_t result;
  result_t held;
  int      file;
  int      cycle;
  int      passed;
  int      failed;
  int      part;
  logic    pending;
  logic [LANES-1:0][15:0] forward_next;

  // one record a line, exactly its hex digits
  function automatic bit next_group(input int file, output group_t value);
    string line;
    value = '0;
    if ($fgets(line, file) == 0) begin
      return 1'b0;
    end
    if (line.len() > 0 && line[line.len() - 1] == "\n") begin
      line = line.substr(0, line.len() - 2);
    end
    if (line.len() != $bits(group_t) / 4 || $sscanf(line, "%h", value) != 1) begin
      $fatal(1, "unparsed record: %s", line);
    end
    return 1'b1;
  endfunction

  // one record a line, exactly its hex digits
  function automatic bit next_result(input int file, output result_t value);
    string line;
    value = '0;
    if ($fgets(line, file) == 0) begin
      return 1'b0;
    end
    if (line.len() > 0 && line[line.len() - 1] == "\n") begin
      line = line.substr(0, line.len() - 2);
    end
    if (line.len() != $bits(result_t) / 4 || $sscanf(line, "%h", value) != 1) begin
      $fatal(1, "unparsed record: %s", line);
    end
    return 1'b1;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("posterior cycle %0d: %s, slot %0d timestep %0d quality %h, expected slot %0d timestep %0d quality %h",
                 cycle, what, quality_slot, quality_timestep, quality,
                 expected.size() > 0 ? expected[0].slot : 0,
                 expected.size() > 0 ? expected[0].timestep : 0,
                 expected.size() > 0 ? expected[0].quality : 0);
      end
    end
  endtask

  function automatic logic [LANES-1:0][4:0][15:0] random_terms();
    logic [LANES-1:0][4:0][15:0] terms;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 5; c++) begin
        terms[l][c] = 16'($urandom);
      end
    end
    return terms;
  endfunction

  function automatic logic [LANES-1:0][15:0] random_values();
    logic [LANES-1:0][15:0] values;
    for (int l = 0; l < LANES; l++) begin
      values[l] = 16'($urandom);
    end
    return values;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checks at every negedge, after the outputs settle
  always @(negedge clk) begin
    if (!reset) begin
      if (quality_valid) begin
        if (expected.size() == 0 || window_end.size() == 0) begin
          check(1'b0, "result without a window");
        end else begin
          check(quality_slot === expected[0].slot[0], "slot");
          check(quality_timestep === expected[0].timestep[6:0], "timestep");
          check(quality === expected[0].quality, "quality");
          check(cycle - window_end[0] == LATENCY, "latency");
          held = expected.pop_front();
          void'(window_end.pop_front());
        end
      end else if (held.timestep != 8'hff && (quality !== held.quality || quality_slot !== held.slot[0])) begin
        check(1'b0, "held result");
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    held = '1;
    file = $fopen("build/unit/unit_posterior_in.hex", "r");
    if (file == 0) begin
      $fatal(1, "build/unit/unit_posterior_in.hex not found");
    end
    while (next_group(file, record)) begin
      groups.push_back(record);
    end
    $fclose(file);
    file = $fopen("build/unit/unit_posterior_out.hex", "r");
    if (file == 0) begin
      $fatal(1, "build/unit/unit_posterior_out.hex not found");
    end
    while (next_result(file, result)) begin
      expected.push_back(result);
    end
    $fclose(file);
    if (groups.size() == 0 || groups.size() != 4 * expected.size()) begin
      $fatal(1, "posterior vectors: %0d groups for %0d windows", groups.size(), expected.size());
    end

    reset = 1'b1;
    term_valid = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // windows back to back or after a random gap, junk on idle cycles
    pending = 1'b0;
    while (groups.size() > 0 || pending) begin
      @(negedge clk);
      forward_value = pending ? forward_next : random_values();
      pending = 1'b0;
      if (groups.size() > 0 && $urandom_range(0, 3) != 0) begin
        for (int g = 0; g < WINDOW; g++) begin
          if (g > 0) begin
            @(negedge clk);
            forward_value = forward_next;
          end
          if (g % SPLIT == 0) begin
            record = groups.pop_front();
          end
          part = g % SPLIT;
          term_valid = 1'b1;
          term_slot = record.slot[0];
          term_group = GROUP_BITS'(g);
          term_timestep = record.timestep[6:0];
          for (int l = 0; l < LANES; l++) begin
            edge_term[l] = record.edge_term[LANES * part + l];
            forward_next[l] = record.forward_value[LANES * part + l];
          end
        end
        window_end.push_back(cycle);
        pending = 1'b1;
      end else begin
        term_valid = 1'b0;
        term_slot = 1'($urandom);
        term_group = GROUP_BITS'($urandom);
        term_timestep = 7'($urandom);
        edge_term = random_terms();
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      forward_value = random_values();
    end

    if (expected.size() != 0) begin
      $display("%0d windows gave no result", expected.size());
      failed += expected.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crfd_posterior unit bench failed");
    end
    $finish;
  end

endmodule
