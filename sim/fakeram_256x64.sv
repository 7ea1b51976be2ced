// pins of every macro at its last rising edge, read by the testbench's bank checks
package fakeram_256x64_pins;
  localparam int LIMIT = 16;

  int instances = 0;
  longint edges [LIMIT];
  logic chip_enable [LIMIT];
  logic write_enable [LIMIT];
  logic [7:0] address [LIMIT];
  logic [63:0] write_data [LIMIT];

  function automatic int enrol();
    int index = instances;
    instances++;
    if (index < LIMIT)
      edges[index] = 0;
    return index;
  endfunction

  function automatic void sample(int index, logic ce, logic we, logic [7:0] addr, logic [63:0] data);
    if (index < 0 || index >= LIMIT)
      return;
    edges[index]++;
    chip_enable[index] = ce;
    write_enable[index] = we;
    address[index] = addr;
    write_data[index] = data;
  endfunction
endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  int          index;

  initial index = fakeram_256x64_pins::enrol();

  always @(posedge clk) begin
    fakeram_256x64_pins::sample(index, ce_in, we_in, addr_in, wd_in);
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
