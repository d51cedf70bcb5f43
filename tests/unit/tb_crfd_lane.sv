module tb_crfd_lane;

  typedef struct packed {
    logic [3:0]        max_mode;
    logic [7:0]        state;
    logic [15:0]       stay_value;
    logic [3:0][15:0]  move_value;
    logic [11:0]       stay_score;
    logic [3:0][7:0]   move_score;
    logic [15:0]       offset;
    logic [4:0][15:0]  edge_term;
    logic [15:0]       value;
    logic [3:0]        pointer;
  } vector_t;

  // operands to value and pointer
  localparam int DEPTH = 4;

  logic                clk;
  logic                max_mode;
  logic [5:0]          state;
  logic signed [15:0]  stay_value;
  logic [3:0][15:0]    move_value;
  logic signed [8:0]   stay_score;
  logic [3:0][7:0]     move_score;
  logic [4:0][15:0]    edge_term;
  logic signed [15:0]  offset;
  logic signed [15:0]  value;
  logic [2:0]          pointer;

  crfd_lane dut (
    .clk        (clk),
    .max_mode   (max_mode),
    .state      (state),
    .stay_value (stay_value),
    .move_value (move_value),
    .stay_score (stay_score),
    .move_score (move_score),
    .edge_term  (edge_term),
    .offset     (offset),
    .value      (value),
    .pointer    (pointer)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  vector_t vector;
  vector_t history [DEPTH + 1];
  logic    present [DEPTH + 1];
  int      count;
  int      file;
  int      passed;
  int      failed;
  logic    more;

  // one record a line, exactly its hex digits
  function automatic bit next_vector(input int file, output vector_t value);
    string line;
    value = '0;
    if ($fgets(line, file) == 0) begin
      return 1'b0;
    end
    if (line.len() > 0 && line[line.len() - 1] == "\n") begin
      line = line.substr(0, line.len() - 2);
    end
    if (line.len() != $bits(vector_t) / 4 || $sscanf(line, "%h", value) != 1) begin
      $fatal(1, "unparsed record: %s", line);
    end
    return 1'b1;
  endfunction

  task automatic check(input bit ok, input string what, input vector_t expected);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("lane %s mode=%0d state=%0d: edge_term=%h value=%0d pointer=%0d, expected %h %0d %0d",
                 what, expected.max_mode[0], expected.state[5:0], edge_term, value, pointer,
                 expected.edge_term, $signed(expected.value), expected.pointer[2:0]);
      end
    end
  endtask

  initial begin
    count = 0;
    passed = 0;
    failed = 0;
    for (int i = 0; i <= DEPTH; i++) begin
      present[i] = 1'b0;
    end
    file = $fopen("build/unit/unit_lane.hex", "r");
    if (file == 0) begin
      $fatal(1, "build/unit/unit_lane.hex not found");
    end

    // one vector a cycle, the checks trail by one and by four cycles
    more = 1'b1;
    while (more || present[1] || present[2] || present[DEPTH - 1]) begin
      @(negedge clk);
      for (int i = DEPTH; i > 0; i--) begin
        history[i] = history[i - 1];
        present[i] = present[i - 1];
      end
      more = more && next_vector(file, vector);
      history[0] = more ? vector : '0;
      present[0] = more;
      count += int'(more);
      max_mode = history[0].max_mode[0];
      state = history[0].state[5:0];
      stay_value = history[0].stay_value;
      move_value = history[0].move_value;
      stay_score = history[0].stay_score[8:0];
      move_score = history[0].move_score;
      offset = history[DEPTH].offset;
      #1;
      if (present[1]) begin
        check(edge_term === history[1].edge_term, "edge terms", history[1]);
      end
      if (present[DEPTH]) begin
        check(value === history[DEPTH].value, "value", history[DEPTH]);
        if (history[DEPTH].max_mode[0]) begin
          check(pointer === history[DEPTH].pointer[2:0], "pointer", history[DEPTH]);
        end
      end
    end
    $fclose(file);

    if (count == 0) begin
      $display("no vectors read");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crfd_lane unit bench failed");
    end
    $finish;
  end

endmodule
