  // The derivative's four macros enrol as eight 64-bit halves in each copy. Before the first clock edge
  // dut's halves take indices 0 to 7, low half first and in the order of psb's macros, and the copy's 8 to
  // 15, which the monitor samples but the bench never reads.
`define RENUMBER(bank, ram, number) \
    psb_tb.dut.bank.ram.macro.index_low = number; \
    psb_tb.dut.bank.ram.macro.index_high = number + 1; \
    copy.bank.ram.macro.index_low = 8 + number; \
    copy.bank.ram.macro.index_high = 9 + number;

  initial begin
    #1ps;
    if (fakeram_256x64_pins::instances != 16) begin
      fail("setup", $sformatf("%0d macro halves enrolled, expected 8 in each copy", fakeram_256x64_pins::instances));
    end else begin
      `RENUMBER(u_bank0, u_ram0, 0)
      `RENUMBER(u_bank0, u_ram1, 2)
      `RENUMBER(u_bank1, u_ram0, 4)
      `RENUMBER(u_bank1, u_ram1, 6)
      fakeram_256x64_pins::instances = 8;
    end
  end

`undef RENUMBER
