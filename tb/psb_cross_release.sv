module psb_cross_release;
  timeunit 1ns;
  timeprecision 1ps;

  logic         r13_xbar_in_ready;
  logic         r13_epi_out_valid;
  logic [12:0]  r13_epi_out_tag;
  logic [255:0] r13_epi_out_data;
  logic         r13_err_valid;
  logic [2:0]   r13_err_code;
  logic         r13_bcast_out_valid;
  logic [511:0] r13_bcast_out_data;
  logic [15:0]  r13_scan_out;

  // release 1.3 on the same inputs as dut
  r13_psb r13 (
    .clk(psb_tb.clk),
    .rst_n(psb_tb.rst_n),
    .xbar_in_valid(psb_tb.xbar_in_valid),
    .xbar_in_ready(r13_xbar_in_ready),
    .xbar_in_tag(psb_tb.xbar_in_tag),
    .xbar_in_data(psb_tb.xbar_in_data),
    .epi_out_valid(r13_epi_out_valid),
    .epi_out_ready(psb_tb.epi_out_ready),
    .epi_out_tag(r13_epi_out_tag),
    .epi_out_data(r13_epi_out_data),
    .err_valid(r13_err_valid),
    .err_code(r13_err_code),
    .bcast_in_valid(psb_tb.bcast_in_valid),
    .bcast_in_data(psb_tb.bcast_in_data),
    .bcast_out_valid(r13_bcast_out_valid),
    .bcast_out_data(r13_bcast_out_data),
    .scan_en(psb_tb.scan_en),
    .scan_in(psb_tb.scan_in),
    .scan_out(r13_scan_out)
  );

  // Both releases share the macro model, so sixteen models enrol with the bench's pin monitor in no
  // fixed order. Before the first clock edge dut's take indices 0 to 7 and release 1.3's 8 to 15,
  // which the bench never reads.
`define RENUMBER(bank, ram, number) \
    psb_tb.dut.bank.ram.macro.index = number; \
    r13.bank.ram.macro.index = 8 + number;

  initial begin
    #1ps;
    if (fakeram_256x64_pins::instances != 16) begin
      fail("setup", $sformatf("%0d macro models enrolled, expected 8 in each release", fakeram_256x64_pins::instances));
    end else begin
      `RENUMBER(u_bank0, u_ram0, 0)
      `RENUMBER(u_bank0, u_ram1, 1)
      `RENUMBER(u_bank0, u_ram2, 2)
      `RENUMBER(u_bank0, u_ram3, 3)
      `RENUMBER(u_bank1, u_ram0, 4)
      `RENUMBER(u_bank1, u_ram1, 5)
      `RENUMBER(u_bank1, u_ram2, 6)
      `RENUMBER(u_bank1, u_ram3, 7)
      fakeram_256x64_pins::instances = 8;
    end
  end

`undef RENUMBER

  string test_name = "";
  int failures;
  longint cycle;
  bit reset_seen;
  bit armed;
  longint compared_cycles;
  longint differing_cycles;
  longint unknown_cycles;
  longint payload_cycles;
  string first_port = "";
  longint first_cycle;
  string first_values;
  longint port_cycles [string];
  longint unknown_port_cycles [string];

  initial void'($value$plusargs("test=%s", test_name));

  // first three failures in full
  function automatic void fail(string check, string message);
    failures++;
    if (failures <= 3)
      $display("cross-release error: %s: %s", check, message);
  endfunction

  function automatic void differ(string port, string current, string release_13);
    string values = $sformatf("%s (current) / %s (release 1.3)", current, release_13);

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

  // Ports are compared with !==, so an unknown bit must be unknown in both releases. An unknown
  // in release 1.3 that the current RTL resolves would be a difference too.
`define COMPARE(port) \
    if (psb_tb.port !== r13_``port) begin \
      differ(`"port`", $sformatf("%h", psb_tb.port), $sformatf("%h", r13_``port)); \
      differs = 1; \
    end \
    if ($isunknown(psb_tb.port) || $isunknown(r13_``port)) begin \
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

  // The controller's payload registers are counted, not judged, so that a change inside the
  // controller shows beside ports that agree.
  function automatic bit payload_differs();
    bit differs;

    differs = psb_tb.dut.u_ctrl.landed_entry !== r13.u_ctrl.landed_entry
              || psb_tb.dut.u_ctrl.landed_present !== r13.u_ctrl.landed_present
              || psb_tb.dut.u_ctrl.bank0_address !== r13.u_ctrl.bank0_address
              || psb_tb.dut.u_ctrl.bank1_address !== r13.u_ctrl.bank1_address
              || psb_tb.dut.u_ctrl.arrive_tag !== r13.u_ctrl.arrive_tag;
    for (int age = 1; age <= 7; age++)
      if (psb_tb.dut.u_ctrl.record_entry[age] !== r13.u_ctrl.record_entry[age])
        differs = 1;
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
      if (payload_differs())
        payload_cycles++;
    end
  end

  final begin
    $display("cross-release %s: outputs compared in %0d of %0d cycles, %0d with a difference, %0d with an unknown bit",
             test_name, compared_cycles, cycle, differing_cycles, unknown_cycles);
    foreach (port_cycles[port])
      $display("cross-release %s: %s differs in %0d cycles", test_name, port, port_cycles[port]);
    foreach (unknown_port_cycles[port])
      $display("cross-release %s: %s has an unknown bit in %0d cycles", test_name, port, unknown_port_cycles[port]);
    $display("cross-release %s: controller payload registers differ in %0d cycles", test_name, payload_cycles);
    if (!armed)
      fail("setup", "no reset edge was seen, so nothing was compared");
    if (first_port != "")
      $display("CROSS-RELEASE FAIL: %s: %s differs first in cycle %0d: %s", test_name, first_port, first_cycle,
               first_values);
    else if (failures != 0)
      $display("CROSS-RELEASE FAIL: %s: %0d setup failures", test_name, failures);
    else
      $display("CROSS-RELEASE PASS");
  end

endmodule
