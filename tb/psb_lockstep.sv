module psb_lockstep;
  timeunit 1ns;
  timeprecision 1ps;

  logic         copy_xbar_in_ready;
  logic         copy_epi_out_valid;
  logic [12:0]  copy_epi_out_tag;
  logic [255:0] copy_epi_out_data;
  logic         copy_err_valid;
  logic [2:0]   copy_err_code;
  logic         copy_bcast_out_valid;
  logic [511:0] copy_bcast_out_data;
  logic [15:0]  copy_scan_out;

  // same inputs as dut, activity gate held open
  psb copy (
    .clk(psb_tb.clk),
    .rst_n(psb_tb.rst_n),
    .xbar_in_valid(psb_tb.xbar_in_valid),
    .xbar_in_ready(copy_xbar_in_ready),
    .xbar_in_tag(psb_tb.xbar_in_tag),
    .xbar_in_data(psb_tb.xbar_in_data),
    .epi_out_valid(copy_epi_out_valid),
    .epi_out_ready(psb_tb.epi_out_ready),
    .epi_out_tag(copy_epi_out_tag),
    .epi_out_data(copy_epi_out_data),
    .err_valid(copy_err_valid),
    .err_code(copy_err_code),
    .bcast_in_valid(psb_tb.bcast_in_valid),
    .bcast_in_data(psb_tb.bcast_in_data),
    .bcast_out_valid(copy_bcast_out_valid),
    .bcast_out_data(copy_bcast_out_data),
    .scan_en(psb_tb.scan_en),
    .scan_in(psb_tb.scan_in),
    .scan_out(copy_scan_out)
  );

  initial force copy.active = 1'b1;

  // both copies' macro models enrol with the bench's pin monitor, in no fixed order, and the bench
  // expects eight. Before the first clock edge dut's models take indices 0 to 7 and the copy's 8 to
  // 15, which the monitor samples but the bench never reads.
`define RENUMBER(bank, ram, number) \
    psb_tb.dut.bank.ram.macro.index = number; \
    copy.bank.ram.macro.index = 8 + number;

  initial begin
    #1ps;
    if (fakeram_256x64_pins::instances != 16) begin
      fail("setup", $sformatf("%0d macro models enrolled, expected 8 in each copy", fakeram_256x64_pins::instances));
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
  int idle_limit = 12;
  int failures;
  int differences;
  longint cycle;
  bit armed;
  bit shut_before;
  longint compared_cycles;
  longint open_cycles;
  longint open_after_reset;
  longint last_port;
  longint last_decision;
  int widest_open;
  int widest_open_ports;
  logic [255:0] ready_before;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lockstep_idle_cycles=%d", idle_limit));
  end

  // each check prints its first three failures and counts the rest
  int check_failures [string];

  function automatic void fail(string check, string message);
    failures++;
    if (!check_failures.exists(check))
      check_failures[check] = 0;
    check_failures[check]++;
    if (check_failures[check] <= 3)
      $display("lockstep error: %s", message);
  endfunction

  // registers behind the activity gate, from the generated list
  longint differing_cycles [string];
  longint first_difference [string];

  function automatic void differ(string name, string values);
    differences++;
    if (!differing_cycles.exists(name)) begin
      differing_cycles[name] = 0;
      first_difference[name] = cycle;
      fail("registers", $sformatf("%s differs in cycle %0d with the activity gate shut (dut / gate open): %s",
                     name, cycle, values));
    end
    differing_cycles[name]++;
  endfunction

`define GATED_REGISTER(path) \
    if (psb_tb.dut.path !== copy.path) \
      differ(`"path`", $sformatf("%h / %h", psb_tb.dut.path, copy.path));
`define GATED_ARRAY(path, first, last) \
    for (int i = first; i <= last; i++) \
      if (psb_tb.dut.path[i] !== copy.path[i]) \
        differ($sformatf("%s[%0d]", `"path`", i), $sformatf("%h / %h", psb_tb.dut.path[i], copy.path[i]));
`define GATED_CLOCK_GATE(path, pin)

  function automatic void compare_registers();
`include "psb_gated_registers.svh"
  endfunction

`undef GATED_REGISTER
`undef GATED_ARRAY
`undef GATED_CLOCK_GATE

  // every gate below the activity gate is enabled only while it is open
`define GATED_REGISTER(path)
`define GATED_ARRAY(path, first, last)
`define GATED_CLOCK_GATE(path, pin) \
    if (psb_tb.dut.path.pin !== 1'b0) \
      fail("enables", $sformatf("%s.%s is %b in cycle %0d with the activity gate shut", `"path`", `"pin`", \
                     psb_tb.dut.path.pin, cycle));

  function automatic void check_gate_enables();
`include "psb_gated_registers.svh"
  endfunction

`undef GATED_REGISTER
`undef GATED_ARRAY
`undef GATED_CLOCK_GATE

  // ports of both copies
  function automatic void compare_ports();
    if (copy_xbar_in_ready !== psb_tb.xbar_in_ready
        || copy_epi_out_valid !== psb_tb.epi_out_valid
        || copy_epi_out_tag !== psb_tb.epi_out_tag
        || copy_epi_out_data !== psb_tb.epi_out_data
        || copy_err_valid !== psb_tb.err_valid
        || copy_err_code !== psb_tb.err_code
        || copy_bcast_out_valid !== psb_tb.bcast_out_valid
        || copy_bcast_out_data !== psb_tb.bcast_out_data
        || copy_scan_out !== psb_tb.scan_out)
      fail("outputs", $sformatf("outputs differ in cycle %0d: ready %b/%b, egress %b %h/%b %h, error %b %0d/%b %0d, bus %b/%b",
                     cycle, psb_tb.xbar_in_ready, copy_xbar_in_ready, psb_tb.epi_out_valid, psb_tb.epi_out_tag,
                     copy_epi_out_valid, copy_epi_out_tag, psb_tb.err_valid, psb_tb.err_code, copy_err_valid,
                     copy_err_code, psb_tb.bcast_out_valid, copy_bcast_out_valid));
  endfunction

  // states that the decision rules leave out
  function automatic void check_states();
    bit records;
    bit others;

    records = psb_tb.dut.u_ctrl.record_add != '0 || psb_tb.dut.u_ctrl.record_root2 != '0
              || psb_tb.dut.u_ctrl.record_chain_bank != '0 || psb_tb.dut.u_ctrl.record_chain_ob != '0
              || psb_tb.dut.u_ctrl.record_root != '0 || psb_tb.dut.u_ctrl.late_valid != '0;
    if (psb_tb.dut.u_ob.holds_beat != '0 && !psb_tb.dut.u_ctrl.decided && !records
        && psb_tb.dut.u_ctrl.credits == 3'd6)
      fail("buffer", $sformatf("a beat waits in the ordering buffer in cycle %0d with no decision, no operation in flight and every credit free",
                     cycle));

    others = psb_tb.dut.reset || psb_tb.dut.skid_nonempty || psb_tb.dut.ctrl_busy || psb_tb.dut.ob_busy
             || psb_tb.dut.adder_busy || psb_tb.dut.egress_busy;
    if (psb_tb.dut.bank_busy != 2'b00 && !others)
      fail("access", $sformatf("an SRAM access alone holds the activity gate open in cycle %0d", cycle));

    others = psb_tb.dut.reset || psb_tb.dut.skid_nonempty || psb_tb.dut.ctrl_busy || psb_tb.dut.ob_busy
             || psb_tb.dut.bank_busy != 2'b00 || psb_tb.dut.egress_busy;
    if (psb_tb.dut.adder_busy && !others)
      fail("adder", $sformatf("an operation in the adder alone holds the activity gate open in cycle %0d", cycle));

    if ((psb_tb.dut.u_ctrl.root_ready & ~ready_before) != '0 && psb_tb.dut.bank_busy == 2'b00)
      fail("ready", $sformatf("a root turns ready in cycle %0d without an SRAM access", cycle));
    ready_before = psb_tb.dut.u_ctrl.root_ready;
  endfunction

  // sampled at the falling edge, as the bench samples its ports
  always @(negedge psb_tb.clk) if (psb_tb.cycle != 0) begin
    bit shut;
    bit port_event;
    int since;

    cycle = psb_tb.cycle;
    shut = psb_tb.dut.active === 1'b0;
    compare_ports();
    if (copy.activity_gate.gate.ENA !== 1'b1)
      fail("setup", $sformatf("the copy's activity gate has enable %b in cycle %0d", copy.activity_gate.gate.ENA, cycle));

    if (psb_tb.dut.active !== 1'b0) begin
      open_cycles++;
      if (armed)
        open_after_reset++;
    end

    // armed once the internal reset has acted at an edge and ended
    if (!armed && psb_tb.dut.reset === 1'b1 && psb_tb.rst_n === 1'b1) begin
      armed = 1;
      last_port = cycle;
      last_decision = cycle;
    end else if (armed) begin
      if (shut || shut_before) begin
        compared_cycles++;
        compare_registers();
      end
      if (shut)
        check_gate_enables();
      check_states();

      port_event = psb_tb.rst_n !== 1'b1 || (psb_tb.xbar_in_valid === 1'b1 && psb_tb.xbar_in_ready !== 1'b0)
                   || psb_tb.epi_out_valid !== 1'b0 || psb_tb.err_valid !== 1'b0;
      if (port_event)
        last_port = cycle;
      if (psb_tb.dut.u_ctrl.decided !== 1'b0)
        last_decision = cycle;
      if (!shut) begin
        since = int'(cycle - (last_port > last_decision ? last_port : last_decision));
        if (since > widest_open)
          widest_open = since;
        if (int'(cycle - last_port) > widest_open_ports)
          widest_open_ports = int'(cycle - last_port);
        if (since >= idle_limit)
          fail("idle", $sformatf("activity gate open in cycle %0d, %0d cycles after the last port transfer (cycle %0d) and the last decision (cycle %0d)",
                         cycle, since, last_port, last_decision));
      end
    end
    shut_before = shut;
  end

  final begin
    $display("lockstep %s: registers behind the activity gate compared in %0d cycles, %0d differences",
             test_name, compared_cycles, differences);
    foreach (differing_cycles[name])
      $display("lockstep %s: %s differs in %0d cycles, first in cycle %0d",
               test_name, name, differing_cycles[name], first_difference[name]);
    $display("lockstep %s: activity gate open in %0d of %0d cycles, %0d of them after the internal reset ended",
             test_name, open_cycles, cycle, open_after_reset);
    $display("lockstep %s: gate open at most %0d cycles after the later of the last port transfer and the last decision (N = %0d), %0d after the last port transfer",
             test_name, widest_open, idle_limit, widest_open_ports);
    if (!armed)
      fail("setup", "the reset never ended, so nothing was compared");
    else if (compared_cycles == 0)
      fail("setup", "the activity gate never shut, so no register was compared");
    foreach (check_failures[check])
      $display("lockstep %s: check %s, %0d failures", test_name, check, check_failures[check]);
    if (failures == 0)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
  end

endmodule
