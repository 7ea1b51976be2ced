module psb_adder (
  input  logic         clk,
  output logic         busy,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         operand_load,
  input  logic         a_from_bank0,
  input  logic         a_from_sum,
  input  logic         b_from_bank1,
  input  logic         b_from_ob,
  input  logic [255:0] beat_data,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,
  input  logic [255:0] ob_data,
  output logic [255:0] sum
);

  logic         a1_valid;
  logic         a2_valid;
  logic         a3_valid;
  logic [255:0] operand_a;
  logic [255:0] operand_b;
  logic [255:0] next_a;
  logic [255:0] next_b;
  logic [3:0]   operand_clk;
  logic [3:0]   stage1_clk;
  logic [3:0]   stage2_clk;
  logic [3:0]   result_clk;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a1_valid <= operand_load;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
    end
  end

  assign busy = a1_valid || a2_valid || a3_valid;

  // operand sources
  always_comb begin
    if (a_from_sum) begin
      next_a = sum;
    end else if (a_from_bank0) begin
      next_a = bank0_data;
    end else begin
      next_a = beat_data;
    end

    if (b_from_ob) begin
      next_b = ob_data;
    end else if (b_from_bank1) begin
      next_b = bank1_data;
    end else begin
      next_b = bank0_data;
    end
  end

  // one gate per stage for each lane pair
  for (genvar pair = 0; pair < 4; pair++) begin : lane_pair
    psb_clock_gate operand_gate (
      .clk(clk),
      .enable(operand_load),
      .test_enable(scan_en),
      .gated_clk(operand_clk[pair])
    );

    psb_clock_gate stage1_gate (
      .clk(clk),
      .enable(a1_valid),
      .test_enable(scan_en),
      .gated_clk(stage1_clk[pair])
    );

    psb_clock_gate stage2_gate (
      .clk(clk),
      .enable(a2_valid),
      .test_enable(scan_en),
      .gated_clk(stage2_clk[pair])
    );

    psb_clock_gate result_gate (
      .clk(clk),
      .enable(a3_valid),
      .test_enable(scan_en),
      .gated_clk(result_clk[pair])
    );

    logic [63:0] stored_a;
    logic [63:0] stored_b;

    always_ff @(posedge operand_clk[pair]) begin
      stored_a <= next_a[64*pair +: 64];
      stored_b <= next_b[64*pair +: 64];
    end

    assign operand_a[64*pair +: 64] = stored_a;
    assign operand_b[64*pair +: 64] = stored_b;
  end

  // lanes
  psb_fp32_add u_lane0 (
    .clk_stage1(stage1_clk[0]),
    .clk_stage2(stage2_clk[0]),
    .clk_result(result_clk[0]),
    .a(operand_a[31:0]),
    .b(operand_b[31:0]),
    .sum(sum[31:0])
  );

  psb_fp32_add u_lane1 (
    .clk_stage1(stage1_clk[0]),
    .clk_stage2(stage2_clk[0]),
    .clk_result(result_clk[0]),
    .a(operand_a[63:32]),
    .b(operand_b[63:32]),
    .sum(sum[63:32])
  );

  psb_fp32_add u_lane2 (
    .clk_stage1(stage1_clk[1]),
    .clk_stage2(stage2_clk[1]),
    .clk_result(result_clk[1]),
    .a(operand_a[95:64]),
    .b(operand_b[95:64]),
    .sum(sum[95:64])
  );

  psb_fp32_add u_lane3 (
    .clk_stage1(stage1_clk[1]),
    .clk_stage2(stage2_clk[1]),
    .clk_result(result_clk[1]),
    .a(operand_a[127:96]),
    .b(operand_b[127:96]),
    .sum(sum[127:96])
  );

  psb_fp32_add u_lane4 (
    .clk_stage1(stage1_clk[2]),
    .clk_stage2(stage2_clk[2]),
    .clk_result(result_clk[2]),
    .a(operand_a[159:128]),
    .b(operand_b[159:128]),
    .sum(sum[159:128])
  );

  psb_fp32_add u_lane5 (
    .clk_stage1(stage1_clk[2]),
    .clk_stage2(stage2_clk[2]),
    .clk_result(result_clk[2]),
    .a(operand_a[191:160]),
    .b(operand_b[191:160]),
    .sum(sum[191:160])
  );

  psb_fp32_add u_lane6 (
    .clk_stage1(stage1_clk[3]),
    .clk_stage2(stage2_clk[3]),
    .clk_result(result_clk[3]),
    .a(operand_a[223:192]),
    .b(operand_b[223:192]),
    .sum(sum[223:192])
  );

  psb_fp32_add u_lane7 (
    .clk_stage1(stage1_clk[3]),
    .clk_stage2(stage2_clk[3]),
    .clk_result(result_clk[3]),
    .a(operand_a[255:224]),
    .b(operand_b[255:224]),
    .sum(sum[255:224])
  );

endmodule
