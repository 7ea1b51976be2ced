module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // A write access also reads, and rd_out returns the word as it was before the write.
  // An unknown ce_in makes rd_out unknown rather than holding, so that the fault shows.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
