module psb_side_by_side;
  timeunit 1ns;
  timeprecision 1ps;

  logic         base_xbar_in_ready;
  logic         base_epi_out_valid;
  logic [12:0]  base_epi_out_tag;
  logic [255:0] base_epi_out_data;
  logic         base_err_valid;
  logic [2:0]   base_err_code;
  logic         base_bcast_out_valid;
  logic [511:0] base_bcast_out_data;
  logic [15:0]  base_scan_out;

  // psb on the same inputs as the wide-memory derivative in dut
  base_psb base (
    .clk(psb_tb.clk),
    .rst_n(psb_tb.rst_n),
    .xbar_in_valid(psb_tb.xbar_in_valid),
    .xbar_in_ready(base_xbar_in_ready),
    .xbar_in_tag(psb_tb.xbar_in_tag),
    .xbar_in_data(psb_tb.xbar_in_data),
    .epi_out_valid(base_epi_out_valid),
    .epi_out_ready(psb_tb.epi_out_ready),
    .epi_out_tag(base_epi_out_tag),
    .epi_out_data(base_epi_out_data),
    .err_valid(base_err_valid),
    .err_code(base_err_code),
    .bcast_in_valid(psb_tb.bcast_in_valid),
    .bcast_in_data(psb_tb.bcast_in_data),
    .bcast_out_valid(base_bcast_out_valid),
    .bcast_out_data(base_bcast_out_data),
    .scan_en(psb_tb.scan_en),
    .scan_in(psb_tb.scan_in),
    .scan_out(base_scan_out)
  );

  // Each fakeram_256x128 of dut enrols twice with the bench's pin monitor and each fakeram_256x64 of psb
  // once, sixteen in no fixed order. Before the first clock edge the halves of dut take indices 0 to 7,
  // low half first and in the order of psb's macros (half h of macro j of bank b is 4b + 2j + h), and
  // psb's macros 8 to 15, which the bench never reads. Index i + 8 then carries the pins of index i.
`define WIDE(bank, ram, number) \
    psb_tb.dut.bank.ram.macro.index_low = number; \
    psb_tb.dut.bank.ram.macro.index_high = number + 1;
`define NARROW(bank, ram, number) \
    base.bank.ram.macro.index = 8 + number;

  initial begin
    #1ps;
    if (fakeram_256x64_pins::instances != 16) begin
      fail("setup", $sformatf("%0d macro halves and models enrolled, expected 8 in each design",
                              fakeram_256x64_pins::instances));
    end else begin
      `WIDE(u_bank0, u_ram0, 0)
      `WIDE(u_bank0, u_ram1, 2)
      `WIDE(u_bank1, u_ram0, 4)
      `WIDE(u_bank1, u_ram1, 6)
      `NARROW(u_bank0, u_ram0, 0)
      `NARROW(u_bank0, u_ram1, 1)
      `NARROW(u_bank0, u_ram2, 2)
      `NARROW(u_bank0, u_ram3, 3)
      `NARROW(u_bank1, u_ram0, 4)
      `NARROW(u_bank1, u_ram1, 5)
      `NARROW(u_bank1, u_ram2, 6)
      `NARROW(u_bank1, u_ram3, 7)
      fakeram_256x64_pins::instances = 8;
    end
  end

`undef WIDE
`undef NARROW

  string test_name = "";
  int failures;
  longint cycle;
  bit reset_seen;
  bit armed;
  longint compared_cycles;
  longint differing_cycles;
  longint unknown_cycles;
  longint pin_cycles;
  longint access_cycles;
  string first_port = "";
  longint first_cycle;
  string first_values;
  string first_pin = "";
  longint first_pin_cycle;
  string first_pin_values;
  longint port_cycles [string];
  longint unknown_port_cycles [string];
  longint macro_pin_cycles [string];

  initial void'($value$plusargs("test=%s", test_name));

  // first three failures in full
  function automatic void fail(string check, string message);
    failures++;
    if (failures <= 3)
      $display("side-by-side error: %s: %s", check, message);
  endfunction

  function automatic void differ(string port, string wide, string base_value);
    string values = $sformatf("%s (psb_ram128) / %s (psb)", wide, base_value);

    if (first_port == "") begin
      first_port = port;
      first_cycle = cycle;
      first_values = values;
    end
    if (!port_cycles.exists(port))
      port_cycles[port] = 0;
    port_cycles[port]++;
    fail("outputs", $sformatf("%s differs in cycle %0d: %s", port, cycle, values));
  endfunction

  function automatic void unknown_port(string port);
    if (!unknown_port_cycles.exists(port))
      unknown_port_cycles[port] = 0;
    unknown_port_cycles[port]++;
  endfunction

  // Ports are compared with !==, so an unknown bit must be unknown in both designs.
`define COMPARE(port) \
    if (psb_tb.port !== base_``port) begin \
      differ(`"port`", $sformatf("%h", psb_tb.port), $sformatf("%h", base_``port)); \
      differs = 1; \
    end \
    if ($isunknown(psb_tb.port) || $isunknown(base_``port)) begin \
      unknown_port(`"port`"); \
      unknown = 1; \
    end

  function automatic void compare_ports();
    bit differs;
    bit unknown;

    `COMPARE(xbar_in_ready)
    `COMPARE(epi_out_valid)
    `COMPARE(epi_out_tag)
    `COMPARE(epi_out_data)
    `COMPARE(err_valid)
    `COMPARE(err_code)
    `COMPARE(bcast_out_valid)
    `COMPARE(bcast_out_data)
    `COMPARE(scan_out)
    if (differs)
      differing_cycles++;
    if (unknown)
      unknown_cycles++;
  endfunction

`undef COMPARE

  function automatic void pin_differs(string pin, string wide, string base_value);
    if (first_pin == "") begin
      first_pin = pin;
      first_pin_cycle = cycle;
      first_pin_values = $sformatf("%s (psb_ram128) / %s (psb)", wide, base_value);
    end
    if (!macro_pin_cycles.exists(pin))
      macro_pin_cycles[pin] = 0;
    macro_pin_cycles[pin]++;
    fail("macro pins", $sformatf("%s differs in cycle %0d: %s (psb_ram128) / %s (psb)", pin, cycle, wide, base_value));
  endfunction

  // A half of the derivative's macro sees at every edge the pins that psb's macro of the same lanes sees,
  // and each bank gives the same busy and read data. A busy that differs only holds the activity gate open
  // or shut, which no port shows, so it is judged here. Each pin is counted in every cycle it differs.
  function automatic bit compare_macro_pins();
    bit differs;
    bit access;

    for (int i = 0; i < 8; i++)
      if (fakeram_256x64_pins::chip_enable[i] === 1'b1)
        access = 1;
    if (access)
      access_cycles++;
    for (int i = 0; i < 8; i++) begin
      if (fakeram_256x64_pins::edges[i] != fakeram_256x64_pins::edges[8 + i]) begin
        pin_differs($sformatf("edges of macro %0d", i), $sformatf("%0d", fakeram_256x64_pins::edges[i]),
                    $sformatf("%0d", fakeram_256x64_pins::edges[8 + i]));
        differs = 1;
      end
      if (fakeram_256x64_pins::chip_enable[i] !== fakeram_256x64_pins::chip_enable[8 + i]) begin
        pin_differs($sformatf("ce_in of macro %0d", i), $sformatf("%b", fakeram_256x64_pins::chip_enable[i]),
                    $sformatf("%b", fakeram_256x64_pins::chip_enable[8 + i]));
        differs = 1;
      end
      if (fakeram_256x64_pins::write_enable[i] !== fakeram_256x64_pins::write_enable[8 + i]) begin
        pin_differs($sformatf("we_in of macro %0d", i), $sformatf("%b", fakeram_256x64_pins::write_enable[i]),
                    $sformatf("%b", fakeram_256x64_pins::write_enable[8 + i]));
        differs = 1;
      end
      if (fakeram_256x64_pins::address[i] !== fakeram_256x64_pins::address[8 + i]) begin
        pin_differs($sformatf("addr_in of macro %0d", i), $sformatf("%h", fakeram_256x64_pins::address[i]),
                    $sformatf("%h", fakeram_256x64_pins::address[8 + i]));
        differs = 1;
      end
      if (fakeram_256x64_pins::write_data[i] !== fakeram_256x64_pins::write_data[8 + i]) begin
        pin_differs($sformatf("wd_in of macro %0d", i), $sformatf("%h", fakeram_256x64_pins::write_data[i]),
                    $sformatf("%h", fakeram_256x64_pins::write_data[8 + i]));
        differs = 1;
      end
    end
    if (psb_tb.dut.u_bank0.busy !== base.u_bank0.busy) begin
      pin_differs("busy of bank 0", $sformatf("%b", psb_tb.dut.u_bank0.busy), $sformatf("%b", base.u_bank0.busy));
      differs = 1;
    end
    if (psb_tb.dut.u_bank1.busy !== base.u_bank1.busy) begin
      pin_differs("busy of bank 1", $sformatf("%b", psb_tb.dut.u_bank1.busy), $sformatf("%b", base.u_bank1.busy));
      differs = 1;
    end
    if (psb_tb.dut.u_bank0.read_data !== base.u_bank0.read_data) begin
      pin_differs("read data of bank 0", $sformatf("%h", psb_tb.dut.u_bank0.read_data),
                  $sformatf("%h", base.u_bank0.read_data));
      differs = 1;
    end
    if (psb_tb.dut.u_bank1.read_data !== base.u_bank1.read_data) begin
      pin_differs("read data of bank 1", $sformatf("%h", psb_tb.dut.u_bank1.read_data),
                  $sformatf("%h", base.u_bank1.read_data));
      differs = 1;
    end
    return differs;
  endfunction

  always @(posedge psb_tb.clk)
    if (psb_tb.rst_n === 1'b0)
      reset_seen = 1;

  // sampled at the falling edge, as the bench samples its ports, from the first one after a reset edge
  always @(negedge psb_tb.clk) if (psb_tb.cycle != 0) begin
    cycle = psb_tb.cycle;
    if (reset_seen && !armed)
      armed = 1;
    if (armed) begin
      compared_cycles++;
      compare_ports();
      if (compare_macro_pins())
        pin_cycles++;
    end
  end

  final begin
    $display("side-by-side %s: outputs compared in %0d of %0d cycles, %0d with a difference, %0d with an unknown bit",
             test_name, compared_cycles, cycle, differing_cycles, unknown_cycles);
    foreach (port_cycles[port])
      $display("side-by-side %s: %s differs in %0d cycles", test_name, port, port_cycles[port]);
    foreach (unknown_port_cycles[port])
      $display("side-by-side %s: %s has an unknown bit in %0d cycles", test_name, port, unknown_port_cycles[port]);
    $display("side-by-side %s: macro pins, busy or read data differ in %0d cycles, %0d cycles with a chip enable high",
             test_name, pin_cycles, access_cycles);
    foreach (macro_pin_cycles[pin])
      $display("side-by-side %s: %s differs in %0d cycles", test_name, pin, macro_pin_cycles[pin]);
    if (!armed)
      fail("setup", "no reset edge was seen, so nothing was compared");
    if (first_port != "")
      $display("SIDE-BY-SIDE FAIL: %s: %s differs first in cycle %0d: %s", test_name, first_port, first_cycle,
               first_values);
    else if (first_pin != "")
      $display("SIDE-BY-SIDE FAIL: %s: outputs agree, %s differs first in cycle %0d: %s", test_name, first_pin,
               first_pin_cycle, first_pin_values);
    else if (failures != 0)
      $display("SIDE-BY-SIDE FAIL: %s: %0d setup failures", test_name, failures);
    else
      $display("SIDE-BY-SIDE PASS");
  end

endmodule
