module psb_beat_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         grant_load,
  input  logic         take_head,
  input  logic         take_head2,
  input  logic [255:0] head_data,
  input  logic [255:0] head2_data,
  input  logic [255:0] skid_data,
  input  logic         stage2_load,
  input  logic         stage3_load,
  output logic [255:0] grant_data,
  output logic [255:0] stage3_data
);

  logic         grant_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  logic [255:0] stage2_data;

  psb_clock_gate grant_gate (
    .clk(clk),
    .enable(grant_load),
    .test_enable(scan_en),
    .gated_clk(grant_clk)
  );

  psb_clock_gate stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  psb_clock_gate stage3_gate (
    .clk(clk),
    .enable(stage3_load),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  // the gate opens whenever a beat waits, and the decision picks the beat that G takes
  always_ff @(posedge grant_clk) begin
    if (take_head) begin
      grant_data <= head_data;
    end else if (take_head2) begin
      grant_data <= head2_data;
    end else begin
      grant_data <= skid_data;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= grant_data;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_data <= stage2_data;
  end

endmodule
