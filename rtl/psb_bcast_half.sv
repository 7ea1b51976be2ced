module psb_bcast_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         stage1_valid,
  output logic [255:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // gated data groups
  for (genvar group = 0; group < 4; group++) begin : groups
    logic        stage1_clk;
    logic        stage2_clk;
    logic [63:0] stage1_data;
    logic [63:0] stage2_data;

    psb_clock_gate stage1_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(stage1_clk)
    );

    psb_clock_gate stage2_gate (
      .clk(clk),
      .enable(stage1_valid),
      .test_enable(scan_en),
      .gated_clk(stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data <= in_data[group*64 +: 64];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_data <= stage1_data;
    end

    assign out_data[group*64 +: 64] = stage2_data;
  end

endmodule
