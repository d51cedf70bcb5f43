module tb_crfd_lse2;

  typedef struct packed {
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic [3:0]         max_mode;
    logic signed [15:0] y;
    logic [3:0]         b_greater;
  } vector_t;

  vector_t vector;

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic               max_mode;
  logic signed [15:0] y;
  logic               b_greater;

  crfd_lse2 dut (
    .a         (a),
    .b         (b),
    .max_mode  (max_mode),
    .y         (y),
    .b_greater (b_greater)
  );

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

  int file;
  int count;
  int passed;
  int failed;

  initial begin
    count = 0;
    passed = 0;
    failed = 0;
    file = $fopen("build/unit/unit_lse2.hex", "r");
    if (file == 0) begin
      $fatal(1, "build/unit/unit_lse2.hex not found");
    end

    while (next_vector(file, vector)) begin
      count++;
      a = vector.a;
      b = vector.b;
      max_mode = vector.max_mode[0];
      #1;
      if (y === vector.y && b_greater === vector.b_greater[0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("lse2 a=%0d b=%0d max_mode=%0d: y=%0d b_greater=%0d, expected %0d %0d",
                   a, b, max_mode, y, b_greater, vector.y, vector.b_greater[0]);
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
      $fatal(1, "crfd_lse2 unit bench failed");
    end
    $finish;
  end

endmodule
