module psb_fp32_add_tb;

  parameter int VECTOR_COUNT = 4096;

  // no legal sum is all ones, so this marks a line that the file did not fill
  localparam logic [95:0] UNFILLED = '1;
  localparam int MISSES_SHOWN = 10;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // vectors
  logic [95:0] vectors [VECTOR_COUNT + 1];
  string       vector_file;
  int          file;
  logic        loaded = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fp_add.hex";
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    $fclose(file);

    for (int i = 0; i <= VECTOR_COUNT; i++) begin
      vectors[i] = UNFILLED;
    end
    $readmemh(vector_file, vectors);
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      if (vectors[i] === UNFILLED || $isunknown(vectors[i])) begin
        $fatal(1, "%s holds %0d vectors, %0d expected", vector_file, i, VECTOR_COUNT);
      end
    end
    if (vectors[VECTOR_COUNT] !== UNFILLED) begin
      $fatal(1, "%s holds more than %0d vectors", vector_file, VECTOR_COUNT);
    end
    loaded = 1'b1;
  end

  // operand registers and valid pipeline
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_valid = 1'b0;
  logic        stage1_valid = 1'b0;
  logic        stage2_valid = 1'b0;
  logic        result_valid = 1'b0;
  int          operand_index;
  int          stage1_index;
  int          stage2_index;
  int          result_index;
  int          next_index = 0;

  // Random bubbles leave the stage gates closed for a cycle, so the lane's registers must
  // hold their contents between operations.
  always_ff @(posedge clk) begin
    if (loaded && next_index < VECTOR_COUNT && $urandom_range(3) != 0) begin
      operand_a <= vectors[next_index][95:64];
      operand_b <= vectors[next_index][63:32];
      operand_index <= next_index;
      operand_valid <= 1'b1;
      next_index <= next_index + 1;
    end else begin
      operand_valid <= 1'b0;
    end

    stage1_valid <= operand_valid;
    stage2_valid <= stage1_valid;
    result_valid <= stage2_valid;
    stage1_index <= operand_index;
    stage2_index <= stage1_index;
    result_index <= stage2_index;
  end

  // stage gates
  logic clk_stage1;
  logic clk_stage2;
  logic clk_result;

  psb_clock_gate stage1_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(1'b0),
    .gated_clk(clk_stage1)
  );

  psb_clock_gate stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(1'b0),
    .gated_clk(clk_stage2)
  );

  psb_clock_gate result_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(1'b0),
    .gated_clk(clk_result)
  );

  logic [31:0] sum;

  psb_fp32_add dut (
    .clk_stage1(clk_stage1),
    .clk_stage2(clk_stage2),
    .clk_result(clk_result),
    .a(operand_a),
    .b(operand_b),
    .sum(sum)
  );

  // check on the falling edge, clear of the gated clocks
  int          passed = 0;
  int          failed = 0;
  int          held_failed = 0;
  logic [31:0] expected;
  logic [31:0] last_sum;
  logic        have_sum = 1'b0;

  always @(negedge clk) begin
    if (result_valid) begin
      expected = vectors[result_index][31:0];
      if (sum === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= MISSES_SHOWN) begin
          $display("miss %0d: %h + %h = %h, expected %h", result_index, vectors[result_index][95:64],
                   vectors[result_index][63:32], sum, expected);
        end
      end
      last_sum = sum;
      have_sum = 1'b1;
    end else if (have_sum && sum !== last_sum) begin
      held_failed++;
      if (held_failed <= MISSES_SHOWN) begin
        $display("result register changed from %h to %h without an operation", last_sum, sum);
      end
    end
  end

  // end of run
  int cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (passed + failed == VECTOR_COUNT) begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || held_failed != 0) begin
        $fatal(1, "fp32 add lane: %0d wrong sums, %0d changes without an operation", failed, held_failed);
      end
      $finish;
    end
    if (cycles > 4 * VECTOR_COUNT + 100) begin
      $display("%0d passed, %0d failed", passed, VECTOR_COUNT - passed);
      $fatal(1, "fp32 add lane: timed out after %0d cycles", cycles);
    end
  end

endmodule
