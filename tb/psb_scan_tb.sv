module psb_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psb_tb_pkg::*;

  localparam int SLOT = 1;
  localparam int FIRST_BEATS = 10;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic xbar_in_valid;
  logic xbar_in_ready;
  logic [10:0] xbar_in_tag;
  logic [255:0] xbar_in_data;
  logic epi_out_valid;
  logic epi_out_ready;
  logic [12:0] epi_out_tag;
  logic [255:0] epi_out_data;
  logic err_valid;
  logic [2:0] err_code;
  logic bcast_in_valid;
  logic [511:0] bcast_in_data;
  logic bcast_out_valid;
  logic [511:0] bcast_out_data;

  psb dut (
    .clk(clk),
    .rst_n(rst_n),
    .xbar_in_valid(xbar_in_valid),
    .xbar_in_ready(xbar_in_ready),
    .xbar_in_tag(xbar_in_tag),
    .xbar_in_data(xbar_in_data),
    .epi_out_valid(epi_out_valid),
    .epi_out_ready(epi_out_ready),
    .epi_out_tag(epi_out_tag),
    .epi_out_data(epi_out_data),
    .err_valid(err_valid),
    .err_code(err_code),
    .bcast_in_valid(bcast_in_valid),
    .bcast_in_data(bcast_in_data),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_data(bcast_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  realtime high_time;
  realtime low_time;
  realtime test_delay;
  realtime drive_delay;
  longint cycle;
  longint watchdog_cycles;
  int shift_cycles;
  int reset_gap;

  psb_scoreboard model;
  psb_macro_monitor macros;
  psb_random random;

  // driven each cycle

  bit reset_level;
  bit shift_level;
  bit checking;
  int ready_percent;
  packet_t queue [$];
  bit ingress_taken;

  // port history

  bit rst_1;
  bit rst_2;
  bit rst_3;
  bit pins_armed;
  bit ready_1;
  logic egress_valid_1;
  logic egress_ready_1;
  logic [12:0] egress_tag_1;
  logic [255:0] egress_data_1;
  longint first_transfer;
  bit stopping;

  task automatic clock_loop();
    forever begin
      #(low_time) clk = 1;
      #(high_time) clk = 0;
    end
  endtask

  // inputs, a quarter period after the rising edge

  task automatic drive_cycle();
    rst_n = reset_level;
    scan_en = shift_level;
    scan_in = shift_level ? 16'(random.next()) : 16'h0;

    if (ingress_taken)
      void'(queue.pop_front());
    if (queue.size() != 0) begin
      xbar_in_valid = 1;
      xbar_in_tag = queue[0].tag;
      xbar_in_data = queue[0].data;
    end else begin
      xbar_in_valid = 0;
      xbar_in_tag = 11'(random.next());
      xbar_in_data = random.bits256();
    end

    if (ready_percent >= 100)
      epi_out_ready = 1;
    else if (ready_percent <= 0)
      epi_out_ready = 0;
    else
      epi_out_ready = random.chance(ready_percent);
  endtask

  task automatic drive_loop();
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_delay);
      drive_cycle();
    end
  endtask

  // port checks, at the falling edge

  task automatic check_ports();
    if (!rst_1 || !rst_2) begin
      if (xbar_in_ready !== 1'b0)
        report_failure($sformatf("xbar_in_ready is %b in cycle %0d, within reset", xbar_in_ready, cycle));
      if (epi_out_valid !== 1'b0)
        report_failure($sformatf("epi_out_valid is %b in cycle %0d, within reset", epi_out_valid, cycle));
      if (err_valid !== 1'b0)
        report_failure($sformatf("err_valid is %b in cycle %0d, within reset", err_valid, cycle));
    end else begin
      if (!rst_3 && xbar_in_ready !== 1'b1)
        report_failure($sformatf("xbar_in_ready still low in cycle %0d, two edges after reset", cycle));
      if (ready_1 && !ingress_taken && xbar_in_ready !== 1'b1)
        report_failure($sformatf("xbar_in_ready fell in cycle %0d without a transfer", cycle));
      if ($isunknown({xbar_in_ready, epi_out_valid, err_valid}))
        report_failure($sformatf("unknown ready or valid in cycle %0d", cycle));
    end

    if (egress_valid_1 === 1'b1 && egress_ready_1 !== 1'b1 && rst_1) begin
      if (epi_out_valid !== 1'b1)
        report_failure($sformatf("epi_out_valid dropped in cycle %0d without a transfer", cycle));
      else if (epi_out_tag !== egress_tag_1 || epi_out_data !== egress_data_1)
        report_failure($sformatf("epi_out tag or data changed in cycle %0d while stalled", cycle));
    end

    if (bcast_out_valid !== 1'b0)
      report_failure($sformatf("bcast_out_valid is %b in cycle %0d with the bus quiet", bcast_out_valid, cycle));

    model.observe_root(epi_out_valid === 1'b1, epi_out_valid === 1'b1 && epi_out_ready && rst_n,
                       epi_out_tag, epi_out_data);
    model.observe_error(err_valid === 1'b1, err_code);
  endtask

  always @(negedge clk) if (cycle != 0) begin
    model.now = cycle;

    if (!shift_level && scan_out !== 16'h0)
      report_failure($sformatf("scan_out is %h in cycle %0d with scan_en low", scan_out, cycle));

    // the shift loses the gated registers' contents, so nothing is judged from its start to the next reset edge
    if (shift_level)
      checking = 0;
    else if (!checking && !rst_1)
      checking = 1;
    if (!checking)
      pins_armed = 0;

    if (checking) begin
      if (pins_armed)
        macros.observe(cycle, rst_1 && rst_2);
      else if (cycle >= 2 && !rst_1 && !rst_2)
        pins_armed = macros.start();
      check_ports();
    end

    ingress_taken = xbar_in_valid && xbar_in_ready && rst_n;
    if (ingress_taken) begin
      if (first_transfer < 0)
        first_transfer = cycle;
      model.accept(xbar_in_tag, xbar_in_data, 0);
    end
    if (!rst_n)
      model.reset();

    rst_3 = rst_2;
    rst_2 = rst_1;
    rst_1 = rst_n;
    ready_1 = xbar_in_ready === 1'b1;
    egress_valid_1 = epi_out_valid;
    egress_ready_1 = epi_out_ready;
    egress_tag_1 = epi_out_tag;
    egress_data_1 = epi_out_data;

    if (failures >= failure_limit)
      finish_fail();
  end

  task automatic finish_fail();
    if (!stopping) begin
      stopping = 1;
      $display("scan: %0d failures, stopped in cycle %0d", failures, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    wait (0);
  endtask

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(test_delay);
    end
  endtask

  task automatic send(logic [10:0] tag, logic [255:0] data);
    packet_t packet;
    packet.tag = tag;
    packet.data = data;
    packet.not_before = 0;
    packet.exact_error = 0;
    packet.probe_slot = -1;
    queue.push_back(packet);
  endtask

  task automatic send_config(bit four, logic [7:0] tile);
    send(config_tag(SLOT, 7'(random.next())), config_data(four, tile, random.bits256()));
  endtask

  task automatic wait_taken(string what, longint limit = 2000);
    longint start = cycle;
    while (queue.size() != 0 || (xbar_in_valid && !ingress_taken)) begin
      if (cycle - start > limit) begin
        report_failure($sformatf("%s: %0d packets not taken after %0d cycles", what, queue.size(), limit));
        finish_fail();
      end
      step();
    end
  endtask

  task automatic wait_quiet(string what, longint limit = 4000);
    longint start = cycle;
    wait_taken(what, limit);
    while (!model.quiet()) begin
      if (cycle - start > limit) begin
        report_failure($sformatf("%s: %0d roots and %0d errors outstanding after %0d cycles",
                                 what, model.roots.size(), model.errors.size(), limit));
        finish_fail();
      end
      step();
    end
  endtask

  // every slice of every beat of the slot, in random order
  task automatic send_tile(int slices);
    logic [10:0] tags [$];
    logic [255:0] values [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [255:0] entry [4];
      random.entry(entry);
      for (int slice = 0; slice < slices; slice++) begin
        int position = random.below(tags.size() + 1);
        tags.insert(position, beat_tag(SLOT, slice, beat));
        values.insert(position, entry[slice]);
      end
    end
    foreach (tags[i])
      send(tags[i], values[i]);
  endtask

  task automatic watchdog();
    while (cycle < watchdog_cycles)
      @(posedge clk);
    report_failure($sformatf("watchdog: %0d cycles", watchdog_cycles));
    finish_fail();
  endtask

  initial begin
    real period_ns;
    longint unsigned seed;
    int period_ps;
    int roots_before;
    longint reset_end;

    cycle = 0;
    failures = 0;
    failure_limit = 6;
    stopping = 0;
    reset_level = 0;
    shift_level = 0;
    checking = 0;
    ready_percent = 0;
    ingress_taken = 0;
    rst_1 = 0;
    rst_2 = 0;
    rst_3 = 0;
    pins_armed = 0;
    ready_1 = 0;
    egress_valid_1 = 0;
    egress_ready_1 = 0;
    egress_tag_1 = 0;
    egress_data_1 = 0;
    first_transfer = -1;

    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    xbar_in_valid = 0;
    xbar_in_tag = 0;
    xbar_in_data = 0;
    epi_out_ready = 0;
    bcast_in_valid = 0;
    bcast_in_data = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.869;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 300;
    if (!$value$plusargs("reset_gap=%d", reset_gap))
      reset_gap = 0;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    test_delay = (period_ps / 8) / 1000.0;
    drive_delay = (period_ps / 4) / 1000.0;
    $display("scan: clock period %0d ps, seed %0d, %0d cycles of shift, reset %0d cycles after it",
             period_ps, seed, shift_cycles, reset_gap);

    model = new();
    macros = new(model);
    random = new(seed ^ 64'h5343_414E);
    watchdog_cycles = 5000 + longint'(shift_cycles + reset_gap);

    fork
      clock_loop();
      drive_loop();
      watchdog();
    join_none

    step(5);
    reset_level = 1;
    step(4);

    // two-slice beats behind six roots that hold every credit
    send_config(0, 8'h5A);
    for (int beat = 0; beat < FIRST_BEATS; beat++) begin
      logic [255:0] entry [4];
      random.entry(entry);
      send(beat_tag(SLOT, 0, beat), entry[0]);
      send(beat_tag(SLOT, 1, beat), entry[1]);
    end
    wait_taken("traffic before the shift");
    if (first_transfer < 0)
      report_failure("no packet taken before the shift");
    while (cycle < first_transfer + 40)
      step();
    if (model.roots.size() != FIRST_BEATS || epi_out_valid !== 1'b1)
      report_failure($sformatf("before the shift: %0d roots expected and epi_out_valid %b, expected %0d and 1",
                               model.roots.size(), epi_out_valid, FIRST_BEATS));
    roots_before = model.roots.size();

    $display("scan: scan_en high from cycle %0d to %0d, rst_n low from cycle %0d", cycle, cycle + shift_cycles - 1,
             cycle + shift_cycles + reset_gap);
    shift_level = 1;
    step(shift_cycles);
    shift_level = 0;
    step(reset_gap);

    // a packet already offered in reset must be taken at the second edge after rst_n rises
    reset_level = 0;
    ready_percent = 70;
    send_tile(4);
    step(2);
    reset_level = 1;
    reset_end = cycle;
    first_transfer = -1;
    wait_quiet("four-slice tile after the reset");
    if (first_transfer != reset_end + 2)
      report_failure($sformatf("first packet after the reset taken in cycle %0d, expected %0d",
                               first_transfer, reset_end + 2));
    while (!model.surely_idle(SLOT))
      step();

    send_config(0, 8'hA5);
    send_tile(2);
    wait_quiet("two-slice tile");
    step(20);
    macros.finish();

    $display("scan: %0d roots held before the shift, %0d cycles, %0d beats and %0d configs taken, %0d roots, %0d errors reported",
             roots_before, cycle, model.accepted_beats, model.accepted_configs, model.roots_out, model.errors_out);
    $display("bank accesses checked outside the shift: %0d writes and %0d reads", macros.writes / 4, macros.reads / 4);
    if (failures != 0 || stopping)
      finish_fail();
    stopping = 1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
