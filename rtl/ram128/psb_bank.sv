// The wide-memory derivative's bank: psb's bank with two fakeram_256x128 in place of four fakeram_256x64.
// Macro j holds lanes 4j to 4j+3, bits 128j to 128j+127 of the beat; each has its own wrapper, clock gate and
// B0 registers. The access cycles, the chip enable's timing and busy are psb's (specification, section
// Wide-memory derivative).
module psb_bank (
  input  logic         clk,
  input  logic         sram_clk,
  output logic         busy,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load,
  input  logic         write,
  input  logic         use_sum,
  input  logic [7:0]   address,
  input  logic [255:0] beat_data,
  input  logic [255:0] sum_data,
  output logic [255:0] read_data
);

  logic         chip_enable [2];
  logic         write_enable [2];
  logic [7:0]   macro_address [2];
  logic [127:0] write_data [2];

  // B0 registers, one group beside each macro
  for (genvar macro = 0; macro < 2; macro++) begin : channel
    logic macro_clk;

    psb_clock_gate gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );

    // chip enable has no gate of its own, so that it falls in the cycle after an access
    always_ff @(posedge clk) begin
      if (reset) begin
        chip_enable[macro] <= 1'b0;
      end else begin
        chip_enable[macro] <= load;
      end
    end

    logic         stored_write;
    logic [7:0]   stored_address;
    logic [127:0] stored_data;

    always_ff @(posedge macro_clk) begin
      stored_write <= write;
      stored_address <= address;
      stored_data <= use_sum ? sum_data[128*macro +: 128] : beat_data[128*macro +: 128];
    end

    assign write_enable[macro] = stored_write;
    assign macro_address[macro] = stored_address;
    assign write_data[macro] = stored_data;
  end

  assign busy = chip_enable[0] || chip_enable[1];

  // macro j holds lanes 4j to 4j+3
  psb_sram_wide u_ram0 (
    .clk(sram_clk),
    .ce(chip_enable[0]),
    .we(write_enable[0]),
    .addr(macro_address[0]),
    .wdata(write_data[0]),
    .rdata(read_data[127:0])
  );

  psb_sram_wide u_ram1 (
    .clk(sram_clk),
    .ce(chip_enable[1]),
    .we(write_enable[1]),
    .addr(macro_address[1]),
    .wdata(write_data[1]),
    .rdata(read_data[255:128])
  );

endmodule
