module psb_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic low_stage1_valid;

  psb_bcast_half low (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data[255:0]),
    .stage1_valid(low_stage1_valid),
    .out_data(out_data[255:0])
  );

  // The high half's stage-1 valid only enables that half's stage-2 gates. Synthesis must keep
  // it apart from the low half's copy, which it equals, because each copy sits in its own strip.
  psb_bcast_half high (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data[511:256]),
    .stage1_valid(),
    .out_data(out_data[511:256])
  );

  // stage-2 valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= low_stage1_valid;
    end
  end

endmodule
