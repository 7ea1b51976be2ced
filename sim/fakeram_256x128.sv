// Simulation model of fakeram_256x128 for the wide-memory derivative, with fakeram_256x64's read and write
// cycle. The bench watches the macros through fakeram_256x64's pin package, in 64-bit words, so each macro
// enrols there as two instances, bits 63:0 and then bits 127:64 (specification, section Wide-memory
// derivative); sim/fakeram_256x64.sv, which holds the package, is compiled with it.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  int           index_low;
  int           index_high;

  initial begin
    index_low = fakeram_256x64_pins::enrol();
    index_high = fakeram_256x64_pins::enrol();
  end

  always @(posedge clk) begin
    fakeram_256x64_pins::sample(index_low, ce_in, we_in, addr_in, wd_in[63:0]);
    fakeram_256x64_pins::sample(index_high, ce_in, we_in, addr_in, wd_in[127:64]);
  end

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
