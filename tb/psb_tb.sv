module psb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psb_tb_pkg::*;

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

  string test_name;
  string cases_dir;
  real period_ns;
  realtime high_time;
  realtime low_time;
  realtime test_delay;
  realtime drive_delay;
  longint cycle;
  longint watchdog_cycles;
  longint trace_from;

  psb_scoreboard model;
  psb_macro_monitor macros;
  psb_random random;
  psb_random noise;
  psb_tile_source source;

  logic [95:0] fp_add_cases [4096];
  logic [191:0] fp_root_cases [2048];

  // what the driver applies each cycle

  bit reset_level;
  packet_t direct [$];
  bit source_enabled;
  int rate_num;
  int rate_den;
  int tokens;
  int ready_percent;
  int ready_period;
  int bcast_percent;
  bit bcast_force;
  bit junk_inputs;
  bit ingress_taken;
  bit offered_exact;
  int offered_probe;

  // history for the port checks

  bit ready_must_be_high;
  bit rst_1;
  bit rst_2;
  bit rst_3;
  bit pins_armed;
  logic bcast_valid_1;
  logic bcast_valid_2;
  logic [511:0] bcast_data_1;
  logic [511:0] bcast_data_2;
  logic [511:0] bcast_last;
  bit bcast_seen;
  bit ready_1;
  logic egress_valid_1;
  logic egress_ready_1;
  logic [12:0] egress_tag_1;
  logic [255:0] egress_data_1;
  int first_cycle_bcast;
  int first_cycle_ingress;
  bit watch_accept;
  longint watched_accept_cycle;

  bit entry_used [SLOTS][BEATS];
  bit stopping;

  function automatic void fail(string message);
    report_failure(message);
  endfunction

  // clock

  task automatic clock_loop();
    forever begin
      #(low_time) clk = 1;
      #(high_time) clk = 0;
    end
  endtask

  // port driver, a quarter period after the rising edge

  task automatic drive_cycle();
    packet_t packet;
    bit offered = 0;

    rst_n = reset_level;

    if (source_enabled)
      tokens = tokens + rate_num;
    if (tokens > 64 * rate_den)
      tokens = 64 * rate_den;

    // a probe of a draining slot is withdrawn once its outcome is no longer certain
    if (xbar_in_valid && !ingress_taken && offered_probe >= 0 && !model.probe_ok(offered_probe))
      xbar_in_valid = 0;
    if (xbar_in_valid && !ingress_taken) begin
      offered = 1;
    end else if (direct.size() != 0 && direct[0].not_before <= cycle) begin
      packet = direct.pop_front();
      offered = 1;
    end else if (source_enabled && tokens >= rate_den && source.next(packet)) begin
      tokens = tokens - rate_den;
      offered = 1;
    end else begin
      xbar_in_valid = 0;
      if (junk_inputs) begin
        xbar_in_tag = 11'(noise.next());
        xbar_in_data = noise.bits256();
      end
    end
    if (offered && !(xbar_in_valid && !ingress_taken)) begin
      xbar_in_valid = 1;
      xbar_in_tag = packet.tag;
      xbar_in_data = packet.data;
      offered_exact = packet.exact_error;
      offered_probe = packet.probe_slot;
    end

    if (ready_period > 0)
      epi_out_ready = (cycle % ready_period) == 0;
    else if (ready_percent >= 100)
      epi_out_ready = 1;
    else if (ready_percent <= 0)
      epi_out_ready = 0;
    else
      epi_out_ready = noise.chance(ready_percent);

    bcast_in_valid = bcast_force || (bcast_percent > 0 && noise.chance(bcast_percent));
    bcast_force = 0;
    if (bcast_in_valid || junk_inputs)
      bcast_in_data = {noise.bits256(), noise.bits256()};

    scan_en = 0;
    scan_in = junk_inputs ? 16'(noise.next()) : 16'h0;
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
    bit in_reset = !rst_1 || !rst_2;

    if (in_reset) begin
      if (xbar_in_ready !== 1'b0)
        fail($sformatf("xbar_in_ready is %b in cycle %0d, within reset", xbar_in_ready, cycle));
      if (epi_out_valid !== 1'b0)
        fail($sformatf("epi_out_valid is %b in cycle %0d, within reset", epi_out_valid, cycle));
      if (err_valid !== 1'b0)
        fail($sformatf("err_valid is %b in cycle %0d, within reset", err_valid, cycle));
    end else begin
      if (xbar_in_ready !== 1'b0 && xbar_in_ready !== 1'b1)
        fail($sformatf("xbar_in_ready unknown in cycle %0d", cycle));
      if (!rst_3 && xbar_in_ready !== 1'b1)
        fail($sformatf("xbar_in_ready still low in cycle %0d, two edges after reset", cycle));
      if (ready_1 && !ingress_taken && xbar_in_ready !== 1'b1)
        fail($sformatf("xbar_in_ready fell in cycle %0d without a transfer", cycle));
      if (ready_must_be_high && xbar_in_ready !== 1'b1)
        fail($sformatf("xbar_in_ready low in cycle %0d without traffic", cycle));
      if (epi_out_valid !== 1'b0 && epi_out_valid !== 1'b1)
        fail($sformatf("epi_out_valid unknown in cycle %0d", cycle));
      if (err_valid !== 1'b0 && err_valid !== 1'b1)
        fail($sformatf("err_valid unknown in cycle %0d", cycle));
    end

    // egress held while stalled
    if (egress_valid_1 === 1'b1 && egress_ready_1 !== 1'b1 && rst_1) begin
      if (epi_out_valid !== 1'b1)
        fail($sformatf("epi_out_valid dropped in cycle %0d without a transfer", cycle));
      else if (epi_out_tag !== egress_tag_1 || epi_out_data !== egress_data_1)
        fail($sformatf("epi_out tag or data changed in cycle %0d while stalled", cycle));
    end

    model.observe_root(epi_out_valid === 1'b1, epi_out_valid === 1'b1 && epi_out_ready && rst_n,
                       epi_out_tag, epi_out_data);
    model.observe_error(err_valid === 1'b1, err_code);

    // broadcast two-cycle delay
    if (bcast_out_valid !== (bcast_valid_2 && rst_2 && rst_1))
      fail($sformatf("bcast_out_valid is %b in cycle %0d, expected %b",
                     bcast_out_valid, cycle, bcast_valid_2 && rst_2 && rst_1));
    else if (bcast_out_valid === 1'b1 && bcast_out_data !== bcast_data_2)
      fail($sformatf("bcast_out_data wrong in cycle %0d", cycle));
    else if (bcast_out_valid === 1'b0 && bcast_seen) begin
      // stage 2 data is gated by the bus valid alone, so a beat dropped by the reset edge after stage 1 may land there
      if (!rst_1 && rst_2 && bcast_valid_2 && bcast_out_data === bcast_data_2)
        bcast_last = bcast_out_data;
      else if (bcast_out_data !== bcast_last)
        fail($sformatf("bcast_out_data in cycle %0d is not the last beat to reach stage 2", cycle));
    end
    if (bcast_out_valid === 1'b1) begin
      bcast_seen = 1;
      bcast_last = bcast_out_data;
    end
    if (bcast_out_valid === 1'b1 && !rst_3 && rst_2)
      first_cycle_bcast++;
  endtask

  // the clock's first step from x to 0 counts as a falling edge in four states
  always @(negedge clk) if (cycle != 0) begin
    model.now = cycle;

    // macro pins from the edge after the internal reset has cleared the enables
    if (pins_armed)
      macros.observe(cycle, rst_1 && rst_2);
    else if (cycle >= 2 && !rst_1 && !rst_2)
      pins_armed = macros.start();

    check_ports();

    ingress_taken = xbar_in_valid && xbar_in_ready && rst_n;
    if (ingress_taken) begin
      if (!rst_3 && rst_2)
        first_cycle_ingress++;
      if (watch_accept) begin
        watched_accept_cycle = cycle;
        watch_accept = 0;
      end
      if (trace_from >= 0 && cycle >= trace_from)
        $display("%0d: taken %s", cycle, tag_text(xbar_in_tag));
      model.accept(xbar_in_tag, xbar_in_data, offered_exact);
    end
    if (trace_from >= 0 && cycle >= trace_from && epi_out_valid === 1'b1 && epi_out_ready && rst_n)
      $display("%0d: root tile %02h beat %0d", cycle, epi_out_tag[12:5], epi_out_tag[4:0]);
    if (trace_from >= 0 && cycle >= trace_from && err_valid === 1'b1)
      $display("%0d: error code %0d", cycle, err_code);
    if (!rst_n) begin
      model.reset();
      source.reset();
    end

    rst_3 = rst_2;
    rst_2 = rst_1;
    rst_1 = rst_n;
    bcast_valid_2 = bcast_valid_1;
    bcast_data_2 = bcast_data_1;
    bcast_valid_1 = bcast_in_valid;
    bcast_data_1 = bcast_in_data;
    ready_1 = xbar_in_ready === 1'b1;
    egress_valid_1 = epi_out_valid;
    egress_ready_1 = epi_out_ready;
    egress_tag_1 = epi_out_tag;
    egress_data_1 = epi_out_data;

    if (failures >= failure_limit)
      finish_fail();
  end

  // $finish lets the caller run on to the end of the time step, so park it
  task automatic finish_fail();
    if (!stopping) begin
      stopping = 1;
      $display("test %s: %0d failures, stopped in cycle %0d", test_name, failures, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    wait (0);
  endtask

  // test sequencing, between the rising edge and the driver

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(test_delay);
    end
  endtask

  task automatic send(logic [10:0] tag, logic [255:0] data, longint not_before = 0, bit exact = 0);
    packet_t packet;
    packet.tag = tag;
    packet.data = data;
    packet.not_before = not_before;
    packet.exact_error = exact;
    packet.probe_slot = -1;
    direct.push_back(packet);
  endtask

  task automatic send_config(int slot, bit four, logic [7:0] tile, longint not_before = 0, bit exact = 0);
    send(config_tag(slot, 7'(random.next())), config_data(four, tile, random.bits256()), not_before, exact);
  endtask

  function automatic bit ingress_idle();
    return direct.size() == 0 && !(xbar_in_valid && !ingress_taken);
  endfunction

  task automatic wait_ingress_idle(longint limit = 20000);
    longint start = cycle;
    while (!ingress_idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("ingress not drained after %0d cycles", limit));
        finish_fail();
      end
      step();
    end
  endtask

  // wait for a quiet block
  task automatic wait_quiet(longint limit = 20000);
    longint start = cycle;
    while (!(ingress_idle() && (!source_enabled || source.done()) && model.quiet())) begin
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d roots and %0d errors outstanding, source %s",
                       limit, model.roots.size(), model.errors.size(), source.done() ? "done" : "busy"));
        finish_fail();
      end
      step();
    end
  endtask

  task automatic wait_slots_idle(longint limit = 2000);
    longint start = cycle;
    bit idle = 0;
    while (!idle) begin
      idle = 1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (model.status[slot] == SLOT_DRAINING && !model.surely_idle(slot))
          idle = 0;
      if (!idle) begin
        if (cycle - start > limit) begin
          fail("slots not idle in time");
          finish_fail();
        end
        step();
      end
    end
  endtask

  // complete started tiles
  task automatic finish_slots();
    logic [10:0] missing [$];
    ready_percent = 100;
    wait_ingress_idle();
    for (int slot = 0; slot < SLOTS; slot++)
      if (model.status[slot] == SLOT_ACTIVE)
        for (int beat = 0; beat < BEATS; beat++)
          if (!model.complete[slot][beat])
            for (int slice = 0; slice < model.slices(slot); slice++)
              if (!model.present[slot][beat][slice])
                missing.insert(random.below(missing.size() + 1), beat_tag(slot, slice, beat));
    foreach (missing[i])
      send(missing[i], random.lanes());
    wait_quiet();
    wait_slots_idle();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int beat = 0; beat < BEATS; beat++)
        entry_used[slot][beat] = 0;
  endtask

  function automatic int free_entry(int parity);
    for (int slot = 0; slot < 4; slot++)
      for (int beat = parity; beat < BEATS; beat += 2)
        if (!entry_used[slot][beat] && model.status[slot] != SLOT_DRAINING) begin
          entry_used[slot][beat] = 1;
          return slot * BEATS + beat;
        end
    return -1;
  endfunction

  // free entry of slots 0 to 3
  task automatic take_entry(int parity, output int entry);
    entry = free_entry(parity);
    if (entry < 0) begin
      finish_slots();
      entry = free_entry(parity);
    end
  endtask

  task automatic wait_entry(int entry, longint limit = 4000);
    longint start = cycle;
    while (!(model.complete[entry / BEATS][entry % BEATS] && !model.root_pending(entry / BEATS, entry % BEATS))) begin
      if (cycle - start > limit) begin
        fail($sformatf("root of slot %0d beat %0d not out after %0d cycles", entry / BEATS, entry % BEATS, limit));
        finish_fail();
      end
      step();
    end
  endtask

  // floating-point vectors from the reference model

  task automatic check_vectors();
    string path;
    int file;
    int bad = 0;

    foreach (fp_add_cases[i])
      fp_add_cases[i] = '1;
    foreach (fp_root_cases[i])
      fp_root_cases[i] = '1;

    path = {cases_dir, "/fp_add.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_fail();
    end
    $fclose(file);
    $readmemh(path, fp_add_cases);
    foreach (fp_add_cases[i]) begin
      logic [31:0] sum = fp32_add(fp_add_cases[i][95:64], fp_add_cases[i][63:32]);
      if (sum !== fp_add_cases[i][31:0]) begin
        bad++;
        if (bad <= 4)
          $display("fp_add vector %0d: %08h + %08h = %08h, file has %08h", i,
                   fp_add_cases[i][95:64], fp_add_cases[i][63:32], sum, fp_add_cases[i][31:0]);
      end
    end

    path = {cases_dir, "/fp_roots.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_fail();
    end
    $fclose(file);
    $readmemh(path, fp_root_cases);
    foreach (fp_root_cases[i]) begin
      logic [31:0] s [4];
      logic [31:0] root2;
      logic [31:0] root4;
      for (int k = 0; k < 4; k++)
        s[k] = fp_root_cases[i][191 - 32*k -: 32];
      root2 = fp32_add(s[0], s[1]);
      root4 = fp32_add(root2, fp32_add(s[2], s[3]));
      if (root2 !== fp_root_cases[i][63:32] || root4 !== fp_root_cases[i][31:0]) begin
        bad++;
        if (bad <= 4)
          $display("fp_roots vector %0d: roots %08h %08h, file has %08h %08h", i,
                   root2, root4, fp_root_cases[i][63:32], fp_root_cases[i][31:0]);
      end
    end

    if (bad != 0) begin
      fail($sformatf("bench adder disagrees with %0d reference vectors", bad));
      finish_fail();
    end
  endtask

  // run frame

  task automatic start_run();
    check_vectors();
    reset_level = 0;
    step(5);
    reset_level = 1;
    step(4);
  endtask

  task automatic finish_run();
    source_enabled = 0;
    ready_percent = 100;
    wait_quiet();
    step(20);
    macros.finish();
    $display("test %s: %0d cycles, %0d beats and %0d configs taken, %0d roots, %0d errors reported",
             test_name, cycle, model.accepted_beats, model.accepted_configs, model.roots_out, model.errors_out);
    $display("bank accesses: %0d writes and %0d reads over %0d cycles, %0d of %0d macros placed by the words they wrote",
             macros.writes / 4, macros.reads / 4, macros.edges_checked, macros.placed, MACROS);
    if (failures != 0 || stopping)
      finish_fail();
    stopping = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // cycles per tile over the tiles finished from index first_tile on, leaving out skip tiles at each end
  function automatic real tile_rate(int first_tile, int skip);
    int first = first_tile + skip - 1;
    int last = model.tile_finish.size() - 1 - skip;
    if (last - first < 16) begin
      fail($sformatf("only %0d tiles in the measured window", last - first));
      return 0.0;
    end
    $display("tiles %0d to %0d finished in cycles %0d to %0d", first + 1, last + 1,
             model.tile_finish[first], model.tile_finish[last]);
    return real'(model.tile_finish[last] - model.tile_finish[first]) / real'(last - first);
  endfunction

  task automatic report_tile_rate(int skip);
    $display("FIGURE tile_cycles %0.1f", tile_rate(0, skip));
  endtask

  task automatic use_source(int tiles, int max_active, int two_slice_percent, int config_percent, int error_percent);
    source.tiles_total = source.tiles_started + tiles;
    source.max_active = max_active;
    source.two_slice_percent = two_slice_percent;
    source.config_percent = config_percent;
    source.error_percent = error_percent;
    tokens = 0;
    source_enabled = 1;
  endtask

  task automatic wait_source(longint limit = 100000);
    longint start = cycle;
    while (!source.done()) begin
      if (cycle - start > limit) begin
        fail("source not finished in time");
        finish_fail();
      end
      step();
    end
  endtask

  // sustained rate, four slices

  task automatic run_workload();
    start_run();
    use_source(28, 3, 0, 0, 0);
    wait_source();
    wait_quiet();
    report_tile_rate(4);
    finish_run();
  endtask

  task automatic run_paced();
    real random_order;
    real bank_first;
    int first_tile;

    start_run();
    rate_num = 3;
    rate_den = 4;
    use_source(26, 1, 0, 0, 0);
    wait_source();
    wait_quiet();
    random_order = tile_rate(0, 4);

    // the same load with the partitions' beats in waves that complete every pair of bank 0 first
    first_tile = model.tile_finish.size();
    source.bank_waves = 1;
    use_source(26, 1, 0, 0, 0);
    wait_source();
    wait_quiet();
    source.bank_waves = 0;
    bank_first = tile_rate(first_tile, 4);
    $display("cycles per tile: %0.1f in random slice order, %0.1f with bank 0 first", random_order, bank_first);
    $display("FIGURE tile_cycles %0.1f", random_order > bank_first ? random_order : bank_first);
    finish_run();
  endtask

  task automatic run_quarter();
    start_run();
    rate_num = 3;
    rate_den = 16;
    use_source(5, 2, 0, 0, 0);
    wait_source();
    finish_run();
  endtask

  task automatic run_idle();
    start_run();
    ready_must_be_high = 1;
    step(3000);
    finish_run();
  endtask

  // uncontended latency

  task automatic latency_case(int slot, int beat, int order [4], int gaps [3], int count);
    logic [255:0] slices [4];
    longint at = cycle + 2;
    random.entry(slices);
    for (int k = 0; k < count; k++) begin
      send(beat_tag(slot, order[k], beat), slices[order[k]], at);
      if (k < count - 1)
        at += gaps[k];
    end
    wait_quiet();
    step(16);
  endtask

  task automatic run_latency();
    int order [4];
    int gaps [3];
    int patterns [5][3] = '{'{1, 1, 1}, '{3, 3, 3}, '{7, 7, 7}, '{2, 9, 4}, '{12, 1, 6}};
    int entry = 0;

    start_run();
    ready_must_be_high = 1;
    model.measure_latency = 1;

    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++) begin
          int d = 6 - a - b - c;
          if (a == b || a == c || b == c || d < 0 || d > 3 || d == a || d == b || d == c)
            continue;
          order = '{a, b, c, d};
          for (int p = 0; p < 4; p++) begin
            gaps = patterns[(p + entry) % 5];
            latency_case(entry / BEATS, entry % BEATS, order, gaps, 4);
            entry++;
          end
        end

    send_config(4, 0, 8'h44);
    for (int g = 0; g < 8; g++) begin
      int spacing [8] = '{1, 2, 3, 4, 5, 8, 12, 20};
      gaps = '{spacing[g], 0, 0};
      order = '{g % 2, 1 - g % 2, 0, 0};
      latency_case(4, g, order, gaps, 2);
    end

    $display("latency over %0d entries: %0d to %0d cycles", model.latency_cases, model.latency_best, model.latency_worst);
    $display("FIGURE latency_cycles %0d", model.latency_worst);
    finish_run();
  endtask

  task automatic wait_tile_out(int slot, output longint last, input longint limit = 4000);
    longint start = cycle;
    while (!(model.status[slot] == SLOT_DRAINING && model.departed[slot] == BEATS)) begin
      if (cycle - start > limit) begin
        fail($sformatf("tile of slot %0d not out after %0d cycles", slot, limit));
        finish_fail();
      end
      step();
    end
    last = model.last_departure[slot];
  endtask

  // config while old roots wait on egress
  task automatic config_while_roots_wait();
    logic [10:0] tags [$];
    logic [255:0] slices [4];

    send_config(1, 0, 8'h21);
    for (int beat = 0; beat < BEATS; beat++)
      for (int slice = 0; slice < 2; slice++)
        tags.insert(random.below(tags.size() + 1), beat_tag(1, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    while (model.departed[1] < BEATS - CREDITS)
      step();
    ready_percent = 0;
    wait_ingress_idle();
    step(60);
    model.declare_idle(1);
    send_config(1, 0, 8'h22);
    random.entry(slices);
    send(beat_tag(1, 0, 0), slices[0]);
    send(beat_tag(1, 1, 0), slices[1]);
    wait_ingress_idle();
    step(20);
    ready_percent = 100;
    wait_quiet();
    finish_slots();
  endtask

  // two- and four-slice slots with configuration

  task automatic run_two_slice();
    logic [255:0] slices [4];

    start_run();
    junk_inputs = 1;

    // two configs for one idle slot
    send_config(6, 0, 8'h61);
    send_config(6, 1, 8'h62);
    random.entry(slices);
    for (int i = 0; i < 4; i++)
      send(beat_tag(6, i, 0), slices[i]);
    wait_quiet();
    config_while_roots_wait();

    // config seen by the next packet
    send_config(3, 0, 8'h33);
    send(beat_tag(3, 2, 0), random.bits256(), 0, 1);
    send_config(5, 1, 8'h55);
    send(beat_tag(5, 3, 0), random.bits256());
    send_config(5, 0, 8'h56, 0, 1);
    wait_quiet();
    finish_slots();

    ready_percent = 85;
    use_source(20, 4, 50, 60, 2);
    wait_source();
    finish_slots();
    finish_run();
  endtask

  // dropped packets

  // repeats of waiting partials
  task automatic duplicates_waiting();
    logic [255:0] slices [4];
    longint at;

    for (int k = 0; k < 8; k++) begin
      int first = k % 2;
      int delay = 1 + k / 2;

      // roots from slots 5 to 7 hold every credit
      ready_percent = 0;
      for (int n = CREDITS * k; n < CREDITS * (k + 1); n++) begin
        random.entry(slices);
        for (int i = 0; i < 4; i++)
          send(beat_tag(5 + n / BEATS, i, n % BEATS), slices[i]);
      end
      wait_ingress_idle();
      step(20);

      at = cycle + 2;
      random.entry(slices);
      send(beat_tag(3, first, 20 + k), slices[first], at);
      send(beat_tag(3, 1 - first, 20 + k), slices[1 - first], at + 5);
      send(beat_tag(3, 1 - first, 20 + k), random.bits256(), at + 5 + delay, 1);
      send(beat_tag(3, first, 20 + k), random.bits256(), at + 10 + delay, 1);
      wait_ingress_idle();
      step(4);
      ready_percent = 100;
      wait_quiet();
    end
  endtask

  // repeats of partials left undecided behind two two-slice roots that wait for a credit
  task automatic duplicates_behind_roots();
    logic [255:0] slices [4];
    longint at;

    ready_percent = 0;
    for (int beat = 0; beat < CREDITS; beat++) begin
      random.entry(slices);
      for (int i = 0; i < 4; i++)
        send(beat_tag(7, i, beat), slices[i]);
    end
    for (int beat = 10; beat < 12; beat++) begin
      random.entry(slices);
      send(beat_tag(3, 0, beat), slices[0]);
      send(beat_tag(3, 1, beat), slices[1]);
    end
    wait_ingress_idle();
    step(20);

    // a pair sum written back to bank 0 turns each slice away from the skid into the buffer
    for (int slice = 0; slice < 4; slice++) begin
      int blocker = 8 + 2 * slice;
      int target = 16 + 2 * slice + slice / 2;
      at = cycle + 2;
      random.entry(slices);
      send(beat_tag(4, 0, blocker), slices[0], at);
      send(beat_tag(4, 1, blocker), slices[1], at + 1);
      send(beat_tag(4, slice, target), random.lanes(), at + 7);
      send(beat_tag(4, slice, target), random.bits256(), at + 12, 1);
      wait_ingress_idle();
      step(6);
    end
    ready_percent = 100;
    wait_quiet();
  endtask

  // repeats of every slice of every entry while the entry is partly filled
  task automatic duplicates_every_entry();
    logic [10:0] rest [$];

    for (int slot = 0; slot < SLOTS; slot++)
      send_config(slot, 1, 8'(8'hE0 + slot));
    for (int round = 0; round < 4; round++) begin
      rest.delete();
      for (int entry = 0; entry < SLOTS * BEATS; entry++)
        send(beat_tag(entry / BEATS, (entry + round) % 4, entry % BEATS), random.lanes());
      for (int entry = 0; entry < SLOTS * BEATS; entry++) begin
        send(beat_tag(entry / BEATS, (entry + round) % 4, entry % BEATS), random.bits256());
        for (int slice = 0; slice < 4; slice++)
          if (slice != (entry + round) % 4)
            rest.insert(random.below(rest.size() + 1), beat_tag(entry / BEATS, slice, entry % BEATS));
      end
      foreach (rest[i])
        send(rest[i], random.lanes());
      wait_quiet();
      wait_slots_idle();
    end
  endtask

  // repeats of lone partials
  task automatic duplicates_alone();
    logic [255:0] first [SLOTS];
    logic [255:0] sibling [SLOTS];
    int slice [SLOTS];
    longint at = cycle + 2;

    for (int slot = 0; slot < SLOTS; slot++) begin
      slice[slot] = (slot + 1) % model.slices(slot);
      first[slot] = random.lanes();
      sibling[slot] = random.lanes();
      send(beat_tag(slot, slice[slot], 28 + slot % 4), first[slot], at + 2 * slot);
    end
    for (int slot = 0; slot < SLOTS; slot++)
      send(beat_tag(slot, slice[slot], 28 + slot % 4), random.bits256(), at + 40 + 2 * slot, 1);
    for (int slot = 0; slot < SLOTS; slot++)
      send_config(slot, 1, 8'(slot), at + 60 + slot, 1);
    for (int slot = 0; slot < SLOTS; slot++)
      send(beat_tag(slot, slice[slot] ^ 1, 28 + slot % 4), sibling[slot], at + 80 + 2 * slot);
    wait_quiet();
  endtask

  // probe an undecided partial
  task automatic probe_undecided_partial(int offset, int bank);
    logic [255:0] writer [4];
    logic [255:0] target [4];
    int slot = 2 + offset % 6;
    int beat = (2 * offset + bank) % BEATS;
    int writer_beat = 2 * (offset % 4) + bank;
    longint at = cycle + 2;

    random.entry(writer);
    random.entry(target);
    send(beat_tag(0, 0, writer_beat), writer[0], at);
    send(beat_tag(0, 1, writer_beat), writer[1], at + 2);
    send(beat_tag(slot, 0, beat), target[0], at + 2 + offset);
    send_config(slot, 0, 8'h99, at + 3 + offset);
    send(beat_tag(slot, 0, beat), random.bits256(), at + 4 + offset);
    send(beat_tag(0, 2, writer_beat), writer[2], at + 20 + offset);
    send(beat_tag(0, 3, writer_beat), writer[3], at + 21 + offset);
    wait_quiet();
    reset_level = 0;
    step(2);
    reset_level = 1;
    step(3);
  endtask

  // one entry done per slot
  task automatic one_done_each_slot();
    logic [255:0] slices [4];
    for (int slot = 0; slot < SLOTS; slot++) begin
      random.entry(slices);
      for (int i = 0; i < model.slices(slot); i++)
        send(beat_tag(slot, i, (7 * slot) % BEATS), slices[i]);
    end
    wait_quiet();
    step(30);
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_config(slot, 1, 8'(slot), 0, 1);
      send(beat_tag(slot, slot % model.slices(slot), (7 * slot) % BEATS), random.bits256(), 0, 1);
    end
    wait_quiet();
    finish_slots();
  endtask

  // one entry missing per slot
  task automatic one_missing_each_entry();
    logic [10:0] tags [$];
    logic [7:0] tiles [SLOTS];
    int missing [SLOTS];

    for (int slot = 0; slot < SLOTS; slot++) begin
      tiles[slot] = 8'(8'hD0 + slot);
      send_config(slot, 0, tiles[slot]);
    end
    for (int round = 0; round < BEATS; round++) begin
      tags.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        missing[slot] = (round + 5 * slot) % BEATS;
        for (int beat = 0; beat < BEATS; beat++)
          if (beat != missing[slot])
            for (int slice = 0; slice < 2; slice++)
              tags.insert(random.below(tags.size() + 1), beat_tag(slot, slice, beat));
      end
      foreach (tags[i])
        send(tags[i], random.lanes());
      wait_quiet();
      step(20);
      for (int slot = 0; slot < SLOTS; slot++)
        send_config(slot, 0, tiles[slot], 0, 1);
      for (int slot = 0; slot < SLOTS; slot++)
        for (int slice = 0; slice < 2; slice++)
          send(beat_tag(slot, slice, missing[slot]), random.lanes());
      wait_quiet();
      wait_slots_idle();
    end
  endtask

  task automatic run_errors();
    logic [255:0] slices [4];
    logic [255:0] kept [4];
    longint at;
    longint last;

    start_run();
    junk_inputs = 1;

    // slot 2 busy in mid-tile
    random.entry(kept);
    for (int i = 0; i < 4; i++)
      send(beat_tag(2, i, 0), kept[i], cycle + 2 + 3 * i);
    wait_quiet();
    step(30);
    send_config(2, 0, 8'h42, cycle + 2, 1);
    send(beat_tag(2, 1, 0), random.bits256(), cycle + 6, 1);
    send(beat_tag(2, 0, 0), kept[0], cycle + 10, 1);
    wait_quiet();
    step(20);
    for (int beat = 1; beat < BEATS; beat++) begin
      random.entry(slices);
      for (int i = 0; i < 4; i++)
        send(beat_tag(2, i, beat), slices[i]);
    end
    wait_tile_out(2, last);
    send_config(2, 0, 8'h42, last + 2, 1);
    send(beat_tag(2, 2, 5), random.bits256(), last + 5, 1);
    wait_quiet();

    // busy config for a slot with one partial
    send(beat_tag(1, 3, 9), random.bits256(), cycle + 2);
    send_config(1, 0, 8'h11, cycle + 12, 1);
    send_config(1, 1, 8'h12, cycle + 13, 1);
    wait_quiet();

    // errors back to back
    step(10);
    ready_must_be_high = 1;
    at = cycle + 2;
    for (int k = 0; k < 8; k++)
      send(beat_tag(2, 2 + k % 2, 3 * k), random.bits256(), at, 1);
    send(beat_tag(2, 0, 7), random.bits256(), at);
    for (int k = 0; k < 4; k++)
      send(beat_tag(2, 0, 7), random.bits256(), at, 1);
    send_config(2, 1, 8'h43, at, 1);
    wait_quiet();
    step(4);
    ready_must_be_high = 0;

    // duplicates at every stage of an entry
    at = cycle + 2;
    random.entry(slices);
    send(beat_tag(4, 0, 5), slices[0], at);
    send(beat_tag(4, 0, 5), random.bits256(), at, 1);
    send(beat_tag(4, 1, 5), slices[1], at + 4);
    send(beat_tag(4, 1, 5), random.bits256(), at + 5, 1);
    send(beat_tag(4, 0, 5), random.bits256(), at + 9, 1);
    send(beat_tag(4, 1, 5), random.bits256(), at + 14, 1);
    send(beat_tag(4, 3, 5), slices[3], at + 20);
    send(beat_tag(4, 3, 5), random.bits256(), at + 21, 1);
    send(beat_tag(4, 2, 5), slices[2], at + 26);
    send(beat_tag(4, 2, 5), random.bits256(), at + 27, 1);
    send(beat_tag(4, 2, 5), random.bits256(), at + 29, 1);
    send(beat_tag(4, 0, 5), random.bits256(), at + 45, 1);
    wait_quiet();

    // slice range is checked before duplicates
    at = cycle + 2;
    send(beat_tag(2, 1, 20), random.bits256(), at);
    send(beat_tag(2, 1, 20), random.bits256(), at + 1, 1);
    send(beat_tag(2, 3, 20), random.bits256(), at + 2, 1);
    send(beat_tag(2, 3, 20), random.bits256(), at + 3, 1);
    send(beat_tag(2, 0, 20), random.bits256(), at + 4);
    send(beat_tag(2, 0, 20), random.bits256(), at + 40, 1);
    wait_quiet();
    finish_slots();

    send_config(3, 0, 8'h33);
    duplicates_waiting();
    duplicates_behind_roots();
    duplicates_alone();
    finish_slots();
    one_done_each_slot();
    reset_level = 0;
    step(2);
    reset_level = 1;
    step(3);
    for (int offset = 0; offset <= 12; offset++)
      for (int bank = 0; bank < 2; bank++)
        probe_undecided_partial(offset, bank);
    one_missing_each_entry();
    duplicates_every_entry();

    // errors mixed into random traffic
    ready_percent = 90;
    use_source(12, 4, 40, 50, 8);
    wait_source();
    finish_slots();
    finish_run();
  endtask

  // egress back-pressure

  // one slot's roots must get through a slow epilogue while the other slots keep roots of the
  // other kind waiting for a credit
  task automatic slow_epilogue(int slot, bit four, int roots, int limit);
    logic [255:0] slices [4];
    int count = four ? 4 : 2;

    send_config(slot, four, 8'(8'hA0 + slot));
    source.slot_allowed[slot] = 0;
    ready_period = 20;
    use_source(21, 7, four ? 100 : 0, 0, 0);
    step(1000);

    model.limited_slot[slot] = 1;
    model.transfer_limit = limit;
    model.transfer_worst = 0;
    for (int beat = 0; beat < roots; beat++) begin
      int last = random.below(count);
      random.entry(slices);
      for (int i = 0; i < count; i++)
        if (i != last)
          send(beat_tag(slot, i, beat), slices[i]);
      send(beat_tag(slot, last, beat), slices[last], cycle + 40 + random.below(20));
      wait_entry(slot * BEATS + beat);
    end
    $display("roots of slot %0d waited for at most %0d roots to leave, limit %0d", slot, model.transfer_worst, limit);
    model.transfer_limit = 0;
    model.limited_slot[slot] = 0;

    source.tiles_total = source.tiles_started;
    ready_period = 0;
    ready_percent = 100;
    wait_source();
    source.slot_allowed[slot] = 1;
    finish_slots();
  endtask

  task automatic run_stall();
    logic [10:0] tags [$];
    longint limit;

    start_run();
    junk_inputs = 1;

    // every entry root-ready at once
    ready_percent = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int beat = 0; beat < BEATS; beat++)
        for (int slice = 0; slice < 4; slice++)
          tags.insert(random.below(tags.size() + 1), beat_tag(slot, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    limit = cycle + 3000;
    while (direct.size() != 0 && cycle < limit)
      step();
    step(50);
    ready_percent = 100;
    wait_quiet();
    wait_slots_idle();

    use_source(18, 4, 50, 50, 6);
    while (!source.done()) begin
      ready_percent = 0;
      step(150 + random.below(250));
      ready_percent = 30 + random.below(71);
      step(100 + random.below(150));
    end
    ready_percent = 100;
    finish_slots();

    // a slow epilogue, two-slice roots first and then roots from the search
    slow_epilogue(0, 0, 8, 11);
    slow_epilogue(7, 1, 4, 11);
    finish_run();
  endtask

  // broadcast bus beside crossbar traffic

  task automatic run_bcast();
    start_run();
    junk_inputs = 1;
    use_source(10, 3, 30, 30, 2);
    while (!source.done()) begin
      bcast_percent = 100;
      ready_percent = 100;
      step(60 + random.below(60));
      bcast_percent = 50;
      ready_percent = 0;
      step(40 + random.below(80));
      bcast_percent = 0;
      ready_percent = 70;
      step(20 + random.below(30));
      bcast_percent = 85;
      step(50 + random.below(50));
    end
    ready_percent = 100;
    finish_slots();
    bcast_percent = 0;
    finish_run();
  endtask

  // resets

  task automatic reset_mid_traffic(int length);
    logic [255:0] slices [4];
    longint release_cycle;

    send_config(7, 0, 8'h77);
    source.slot_allowed[7] = 0;
    send(beat_tag(7, 1, 4), random.bits256());
    use_source(6, 3, 40, 40, 3);
    ready_percent = 80;
    bcast_percent = 50;
    step(300 + random.below(200));

    // hold a beat on the crossbar across the reset
    source_enabled = 0;
    wait_ingress_idle();
    random.entry(slices);
    send(beat_tag(0, 2, 17), slices[2]);
    reset_level = 0;
    ready_percent = 40;
    step(length - 1);
    bcast_force = 1;
    step();
    reset_level = 1;
    release_cycle = cycle;
    bcast_force = 1;
    ready_percent = 100;
    watch_accept = 1;
    step(2);
    send(beat_tag(0, 2, 17), random.bits256(), 0, 1);
    step(3);
    if (watched_accept_cycle != release_cycle + 2)
      fail($sformatf("beat held over reset taken in cycle %0d, expected %0d", watched_accept_cycle, release_cycle + 2));

    // slot 7 is back to four slices and tile 7
    random.entry(slices);
    for (int i = 0; i < 4; i++)
      send(beat_tag(7, i, 4), slices[i]);
    bcast_percent = 0;
    source.slot_allowed[7] = 1;
    finish_slots();
  endtask

  // burst before a one-edge reset
  task automatic burst_for_reset(longint at);
    logic [255:0] slices [4];
    for (int e = 0; e < 6; e++) begin
      random.entry(slices);
      for (int i = 0; i < 4; i++)
        send(beat_tag(e / 3, i, 2 * e), slices[i], at);
    end
    send_config(6, 0, 8'h66, at);
    random.entry(slices);
    send(beat_tag(6, 0, 1), slices[0], at);
    send(beat_tag(6, 1, 1), slices[1], at);
    wait_ingress_idle();
  endtask

  // one-edge reset
  task automatic reset_one_cycle(int offset, bit stalled);
    ready_percent = stalled ? 0 : 100;
    burst_for_reset(cycle + 2);
    step(offset);
    reset_level = 0;
    step();
    reset_level = 1;
    ready_percent = 100;
    burst_for_reset(cycle);
    wait_quiet();
    reset_level = 0;
    step(2);
    reset_level = 1;
    step(3);
  endtask

  task automatic run_reset();
    int lengths [4] = '{3, 1, 2, 6};
    start_run();
    junk_inputs = 1;
    foreach (lengths[k])
      reset_mid_traffic(lengths[k]);
    for (int offset = 1; offset <= 22; offset++) begin
      reset_one_cycle(offset, 0);
      reset_one_cycle(offset, 1);
    end
    if (first_cycle_bcast == 0 || first_cycle_ingress == 0)
      fail("no access in the first cycle after a reset");
    finish_slots();
    finish_run();
  endtask

  // directed same-cycle meetings

  task automatic send_entry(int entry, logic [255:0] slices [4], int slice, longint at);
    send(beat_tag(entry / BEATS, slice, entry % BEATS), slices[slice], at);
  endtask

  // first partial behind a write-back
  task automatic blocked_first_partial(int offset, int gap, int pair, bit starve);
    logic [255:0] writer_data [4];
    logic [255:0] target_data [4];
    logic [255:0] filler [4];
    int fillers [CREDITS];
    int writer_pair = random.below(2);
    int writer_parity = random.below(2);
    int bank = writer_pair ^ writer_parity;
    int first = 2 * pair + random.below(2);
    int sibling = 4 * pair + 1 - first;
    int other = 2 - 2 * pair;
    int writer;
    int target;
    longint at;

    take_entry(writer_parity, writer);
    take_entry(pair ^ bank, target);
    if (starve)
      for (int k = 0; k < CREDITS; k++)
        take_entry(k % 2, fillers[k]);

    // roots hold every credit and a two-slice root waits at the head of the buffer
    if (starve) begin
      ready_percent = 0;
      at = cycle + 2;
      for (int k = 0; k < CREDITS; k++) begin
        random.entry(filler);
        for (int i = 0; i < 4; i++)
          send_entry(fillers[k], filler, i, at + i);
      end
      random.entry(filler);
      send(beat_tag(4, 0, offset), filler[0], at + 4 * CREDITS + 4);
      send(beat_tag(4, 1, offset), filler[1], at + 4 * CREDITS + 5);
      wait_ingress_idle();
      step(16);
    end

    random.entry(writer_data);
    random.entry(target_data);
    at = cycle + 2;
    send_entry(writer, writer_data, 2 * writer_pair, at);
    send_entry(writer, writer_data, 2 * writer_pair + 1, at + 2);
    send_entry(target, target_data, first, at + 2 + offset);
    send_entry(target, target_data, sibling, at + 2 + offset + gap);
    at = at + 16 + offset + gap;
    send_entry(writer, writer_data, 2 - 2 * writer_pair, at);
    send_entry(writer, writer_data, 3 - 2 * writer_pair, at + 1);
    send_entry(target, target_data, other, at + 2);
    send_entry(target, target_data, other + 1, at + 3);
    if (starve) begin
      while (direct.size() != 0 && cycle < at + 40)
        step();
      step(10);
      ready_percent = 100;
    end
    wait_entry(writer);
    wait_entry(target);
  endtask

  // pair sum meets last partial
  task automatic pair_meeting(int spacing, int pair, int parity, bit early, bit stalled, bit timed = 0,
                              bit infinities = 0);
    logic [255:0] data [4];
    int other = 1 - pair;
    int p_first = 2 * pair + random.below(2);
    int q_first = 2 * other + random.below(2);
    int entry;
    longint at;

    take_entry(parity, entry);
    if (infinities)
      infinity_entry(data);
    else
      random.entry(data);
    ready_percent = stalled ? 0 : 100;
    at = cycle + 2;
    if (early) begin
      send_entry(entry, data, q_first, at);
      at += 5;
      send_entry(entry, data, p_first, at);
      send_entry(entry, data, 4 * pair + 1 - p_first, at + 1);
      send_entry(entry, data, 4 * other + 1 - q_first, at + 1 + spacing);
    end else begin
      send_entry(entry, data, p_first, at);
      send_entry(entry, data, q_first, at + 1);
      send_entry(entry, data, 4 * pair + 1 - p_first, at + 3);
      send_entry(entry, data, 4 * other + 1 - q_first, at + 3 + spacing);
    end
    while (direct.size() != 0)
      step();
    if (stalled) begin
      step(30);
      ready_percent = 100;
    end
    wait_entry(entry);
    if (timed && model.root_latency[entry / BEATS][entry % BEATS] != CHAIN_LATENCY)
      fail($sformatf("root of slot %0d beat %0d took %0d cycles, partner's last partial %0d cycles earlier",
                     entry / BEATS, entry % BEATS, model.root_latency[entry / BEATS][entry % BEATS], spacing));
  endtask

  // pair sum meets last partial, both decided from the buffer head one cycle late
  task automatic chain_from_buffer(int age, int pair);
    logic [255:0] data [4];
    logic [255:0] blocker_data [4];
    logic [255:0] filler_data [4];
    int other = 1 - pair;
    int parity = random.below(2);
    int blocker_pair = random.below(2);
    int p_first = 2 * pair + random.below(2);
    int q_first = 2 * other + random.below(2);
    int entry;
    int blocker;
    int fillers [$];
    longint at;

    // the blocker's pair sum is written back to the bank of the first pair to finish
    take_entry(parity, entry);
    take_entry(blocker_pair ^ other ^ parity, blocker);
    for (int k = 1; k < age; k++) begin
      int filler;
      take_entry(random.below(2), filler);
      fillers.push_back(filler);
    end

    random.entry(data);
    random.entry(blocker_data);
    ready_percent = 100;
    at = cycle + 2;
    send_entry(entry, data, p_first, at);
    send_entry(entry, data, q_first, at + 1);
    send_entry(blocker, blocker_data, 2 * blocker_pair, at + 2);
    send_entry(blocker, blocker_data, 2 * blocker_pair + 1, at + 5);

    // the write-back slot turns the other pair's last partial away from the skid, and every beat
    // right behind it then queues in the buffer for one cycle
    send_entry(entry, data, 4 * other + 1 - q_first, at + 11);
    foreach (fillers[k]) begin
      random.entry(filler_data);
      send_entry(fillers[k], filler_data, random.below(4), at + 12 + k);
    end
    send_entry(entry, data, 4 * pair + 1 - p_first, at + 11 + age);
    wait_entry(entry);
    if (model.root_latency[entry / BEATS][entry % BEATS] != CHAIN_LATENCY + 1)
      fail($sformatf("root of slot %0d beat %0d took %0d cycles from the buffer head, partner %0d cycles ahead",
                     entry / BEATS, entry % BEATS, model.root_latency[entry / BEATS][entry % BEATS], age));
  endtask

  // Last partial decided as H2 and chained through the ordering buffer. Write-backs of three
  // blocker pair adds hold the other pair's last partial and a first partial behind it in the
  // buffer. The first is then decided as an add with a reservation, the last partial lands
  // behind the held first partial, and it chains from H2 one cycle after landing.
  task automatic chain_ob_from_second(int pair, int parity);
    logic [255:0] data [4];
    int other = 1 - pair;
    int held_bank = other ^ parity;
    int p_first = 2 * pair + random.below(2);
    int q_first = 2 * other + random.below(2);
    int held_pair = random.below(2);
    int blocker_pairs [3];
    int blockers [3];
    int entry;
    int held;
    longint at;

    take_entry(parity, entry);
    for (int k = 0; k < 3; k++) begin
      blocker_pairs[k] = random.below(2);
      take_entry(blocker_pairs[k] ^ held_bank, blockers[k]);
    end
    take_entry(held_pair ^ held_bank, held);

    random.entry(data);
    ready_percent = 100;
    at = cycle + 2;
    send_entry(entry, data, p_first, at);
    send_entry(entry, data, q_first, at + 1);
    for (int k = 0; k < 3; k++)
      send(beat_tag(blockers[k] / BEATS, 2 * blocker_pairs[k], blockers[k] % BEATS), random.lanes(), at + 2 + k);

    // write-backs to the other pair's bank in the slots of the decisions 1, 2 and 4 cycles
    // after its last partial
    send(beat_tag(blockers[0] / BEATS, 2 * blocker_pairs[0] + 1, blockers[0] % BEATS), random.lanes(), at + 6);
    send(beat_tag(blockers[1] / BEATS, 2 * blocker_pairs[1] + 1, blockers[1] % BEATS), random.lanes(), at + 7);
    send(beat_tag(blockers[2] / BEATS, 2 * blocker_pairs[2] + 1, blockers[2] % BEATS), random.lanes(), at + 9);
    send_entry(entry, data, 4 * other + 1 - q_first, at + 12);
    send(beat_tag(held / BEATS, 2 * held_pair, held % BEATS), random.lanes(), at + 13);
    send_entry(entry, data, 4 * pair + 1 - p_first, at + 14);
    wait_entry(entry);
    if (model.root_latency[entry / BEATS][entry % BEATS] != CHAIN_LATENCY + 1)
      fail($sformatf("root of slot %0d beat %0d took %0d cycles, chained from the second buffered beat",
                     entry / BEATS, entry % BEATS, model.root_latency[entry / BEATS][entry % BEATS]));
  endtask

  // Last partial decided as H2 and chained through a bank read of the partner sum, whose add is
  // seven cycles old. A first partial ahead of it in the buffer is held by two write-backs and
  // the other pair's own, and a chained root of a third entry keeps the adder from the last
  // partial while it waits in the skid, so that it lands behind the held beat.
  task automatic chain_bank_from_second(int pair, int parity);
    logic [255:0] data [4];
    logic [255:0] chained_data [4];
    int other = 1 - pair;
    int held_bank = other ^ parity;
    int p_first = 2 * pair + random.below(2);
    int q_first = 2 * other + random.below(2);
    int blocker_pair = random.below(2);
    int chained_parity = random.below(2);
    int chained_pair = held_bank ^ chained_parity;
    int held_pair = random.below(2);
    int entry;
    int blocker;
    int chained;
    int held;
    longint at;

    take_entry(parity, entry);
    take_entry(blocker_pair ^ held_bank, blocker);
    take_entry(chained_parity, chained);
    take_entry(held_pair ^ held_bank, held);

    random.entry(data);
    random.entry(chained_data);
    ready_percent = 100;
    at = cycle + 2;
    send_entry(entry, data, p_first, at);
    send_entry(entry, data, q_first, at + 1);
    send(beat_tag(blocker / BEATS, 2 * blocker_pair, blocker % BEATS), random.lanes(), at + 2);
    send_entry(chained, chained_data, 2 * chained_pair, at + 3);
    send_entry(chained, chained_data, 2 - 2 * chained_pair, at + 4);

    // blocker add, the other pair's add, then the third entry's add and its chained root
    send(beat_tag(blocker / BEATS, 2 * blocker_pair + 1, blocker % BEATS), random.lanes(), at + 9);
    send_entry(entry, data, 4 * other + 1 - q_first, at + 10);
    send_entry(chained, chained_data, 2 * chained_pair + 1, at + 11);
    send_entry(chained, chained_data, 3 - 2 * chained_pair, at + 12);
    send(beat_tag(held / BEATS, 2 * held_pair, held % BEATS), random.lanes(), at + 15);
    send_entry(entry, data, 4 * pair + 1 - p_first, at + 16);
    wait_entry(entry);
    if (model.root_latency[entry / BEATS][entry % BEATS] != CHAIN_LATENCY + 1)
      fail($sformatf("root of slot %0d beat %0d took %0d cycles, chained from the second buffered beat",
                     entry / BEATS, entry % BEATS, model.root_latency[entry / BEATS][entry % BEATS]));
  endtask

  // a root-ready entry issues once, with every credit taken while it becomes ready
  task automatic root_ready_once(int ready_after);
    logic [255:0] slices [4];
    longint at;

    ready_percent = 0;
    at = cycle + 2;
    send_config(1, 0, 8'h01, at);
    for (int beat = 0; beat < CREDITS; beat++) begin
      random.entry(slices);
      send(beat_tag(1, 0, beat), slices[0], at + 1 + 2 * beat);
      send(beat_tag(1, 1, beat), slices[1], at + 2 + 2 * beat);
    end
    at = at + 1 + 2 * CREDITS;
    random.entry(slices);
    for (int i = 0; i < 4; i++)
      send(beat_tag(0, i, 0), slices[i], at + i);
    wait_ingress_idle();
    step(ready_after);
    ready_percent = 100;
    wait_quiet();
    reset_level = 0;
    step(2);
    reset_level = 1;
    step(3);
  endtask

  // Slot 2's tile takes every credit, and the entries of slots 6 and 7 sent behind it become
  // root-ready and leave through the search alone. Slot 6 lacks beat 4 and slot 7 has only beats
  // 16 to 31, so the search must step over a missing entry and into the last group of sixteen.
  // Halfway, egress stops again and entries of slot 1 below the search's place become ready,
  // which it must reach only after going round past entry 255.
  task automatic search_order();
    logic [10:0] tags [$];

    ready_percent = 0;
    for (int beat = 0; beat < BEATS; beat++)
      for (int slice = 0; slice < 4; slice++)
        tags.insert(random.below(tags.size() + 1), beat_tag(2, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    wait_ingress_idle();
    step(30);

    tags.delete();
    for (int beat = 0; beat < BEATS; beat++)
      for (int slice = 0; slice < 4; slice++) begin
        if (beat != 4)
          tags.insert(random.below(tags.size() + 1), beat_tag(6, slice, beat));
        if (beat >= BEATS / 2 && beat != BEATS - 1)
          tags.insert(random.below(tags.size() + 1), beat_tag(7, slice, beat));
      end
    foreach (tags[i])
      send(tags[i], random.lanes());
    wait_ingress_idle();
    step(60);

    model.search_first = model.roots_out + CREDITS + 1;
    model.search_previous = -1;
    model.search_checked = 0;
    model.search_only = 1;
    ready_percent = 100;
    while (model.roots_out < model.search_first + BEATS + 8)
      step();
    ready_percent = 0;
    step(40);

    tags.delete();
    for (int beat = 0; beat < 4; beat++)
      for (int slice = 0; slice < 4; slice++)
        tags.insert(random.below(tags.size() + 1), beat_tag(1, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    wait_ingress_idle();
    step(60);
    ready_percent = 100;
    wait_quiet();
    model.search_only = 0;
    $display("search order: %0d roots checked against the rotating order", model.search_checked);
    if (model.search_checked < 2 * BEATS)
      fail($sformatf("search order: only %0d roots came from the search", model.search_checked));
    finish_slots();
  endtask

  // a config right behind a slot's first beat sees that beat
  task automatic config_behind_first_beat();
    logic [255:0] slices [4];
    longint at = cycle + 2;

    random.entry(slices);
    send_config(2, 0, 8'h05, at);
    send(beat_tag(2, 0, 0), slices[0], at + 1);
    send_config(2, 1, 8'h06, at + 2, 1);
    send(beat_tag(2, 1, 0), slices[1], at + 3);
    wait_quiet();
    finish_slots();
  endtask

  // after the drain a repeat of a finished beat starts the next tile
  task automatic repeat_after_drain();
    logic [10:0] tags [$];
    longint last;

    send_config(3, 0, 8'h07);
    for (int beat = 0; beat < BEATS; beat++)
      for (int slice = 0; slice < 2; slice++)
        tags.insert(random.below(tags.size() + 1), beat_tag(3, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    wait_tile_out(3, last);
    send(beat_tag(3, 0, 0), random.lanes(), last + 2, 1);
    send_config(3, 1, 8'h08, last + 3, 1);
    wait_quiet();
    finish_slots();
  endtask

  // A packet for a slot in each cycle of its drain. The tile's last partial is taken into a quiet
  // block, so its root issues in the next cycle and the drain's cycles follow from that transfer.
  task automatic drain_probe(int slot, bit four, int delay, bit config_probe);
    logic [10:0] tags [$];
    int count = four ? 4 : 2;
    int last_beat = random.below(BEATS);
    int last_slice = random.below(count);
    longint at;

    send_config(slot, four, 8'(8'hD0 + delay));
    for (int beat = 0; beat < BEATS; beat++)
      for (int slice = 0; slice < count; slice++)
        if (beat != last_beat || slice != last_slice)
          tags.insert(random.below(tags.size() + 1), beat_tag(slot, slice, beat));
    foreach (tags[i])
      send(tags[i], random.lanes());
    wait_quiet();
    step(16);

    model.drain_timed[slot] = 1;
    at = cycle + 2;
    send(beat_tag(slot, last_slice, last_beat), random.lanes(), at);
    if (config_probe)
      send_config(slot, !four, 8'(8'hE0 + delay), at + delay, 1);
    else
      send(beat_tag(slot, random.below(count), random.below(BEATS)), random.lanes(), at + delay, 1);
    wait_ingress_idle();
    step(16);
    model.drain_timed[slot] = 0;
    finish_slots();
  endtask

  // Six roots hold every credit on a stalled egress, and a two-slice last partial waits in the
  // ordering buffer with nothing else in flight. The first transfer returns a credit, so the
  // waiting root is decided in the next cycle and is valid eight cycles after that.
  task automatic root_waits_for_credit(int hold);
    logic [255:0] slices [4];
    int base = random.below(BEATS - CREDITS);
    int beat = base + CREDITS;
    int transfers;
    longint at;
    longint first;

    ready_percent = 0;
    send_config(5, 0, 8'(8'h50 + hold));
    for (int k = 0; k < CREDITS; k++) begin
      random.entry(slices);
      send(beat_tag(5, 0, base + k), slices[0]);
      send(beat_tag(5, 1, base + k), slices[1]);
    end
    wait_ingress_idle();
    step(20);

    random.entry(slices);
    at = cycle + 2;
    send(beat_tag(5, 1, beat), slices[1], at);
    send(beat_tag(5, 0, beat), slices[0], at + 4);
    wait_ingress_idle();
    step(hold);

    transfers = model.roots_out;
    ready_percent = 100;
    while (model.roots_out == transfers)
      step();
    first = model.last_transfer;
    wait_entry(5 * BEATS + beat);
    if (at + 4 + model.root_latency[5][beat] != first + ROOT2_LATENCY)
      fail($sformatf("root of slot 5 beat %0d valid in cycle %0d, waiting %0d cycles for a credit that returned in cycle %0d",
                     beat, at + 4 + model.root_latency[5][beat], hold, first));
    finish_slots();
  endtask

  // A chained root whose second pass is the only work in flight, with a first partial of another
  // entry arriving in each cycle of that pass and after it.
  task automatic wake_behind_root(int gap);
    logic [255:0] data [4];
    int parity = random.below(2);
    int pair = random.below(2);
    int other = 1 - pair;
    int entry;
    int visitor;
    longint at;

    take_entry(parity, entry);
    take_entry(random.below(2), visitor);
    random.entry(data);
    ready_percent = 100;
    at = cycle + 2;
    send_entry(entry, data, 2 * other, at);
    send_entry(entry, data, 2 * other + 1, at + 1);
    send_entry(entry, data, 2 * pair, at + 14);
    send_entry(entry, data, 2 * pair + 1, at + 15);
    send(beat_tag(visitor / BEATS, random.below(4), visitor % BEATS), random.lanes(), at + 15 + gap);
    while (direct.size() != 0)
      step();
    wait_entry(entry);
    if (model.root_latency[entry / BEATS][entry % BEATS] != CHAIN_LATENCY)
      fail($sformatf("root of slot %0d beat %0d took %0d cycles with a first partial %0d cycles behind its last",
                     entry / BEATS, entry % BEATS, model.root_latency[entry / BEATS][entry % BEATS], gap));
    step(20);
  endtask

  task automatic run_directed();
    logic [255:0] slices [4];

    start_run();
    watchdog_cycles = 120000;

    for (int wait_cycles = 20; wait_cycles <= 40; wait_cycles += 4)
      root_ready_once(wait_cycles);
    config_behind_first_beat();
    repeat_after_drain();
    reset_level = 0;
    step(2);
    reset_level = 1;
    step(3);
    search_order();

    for (int offset = 0; offset <= 12; offset++)
      for (int gap = 1; gap <= 2; gap++)
        for (int pair = 0; pair < 2; pair++)
          blocked_first_partial(offset, gap, pair, 0);
    finish_slots();

    send_config(4, 0, 8'h45);
    for (int offset = 0; offset <= 12; offset++)
      blocked_first_partial(offset, 1, offset % 2, 1);
    finish_slots();

    for (int spacing = 1; spacing <= 14; spacing++)
      for (int pair = 0; pair < 2; pair++)
        for (int parity = 0; parity < 2; parity++)
          for (int early = 0; early < 2; early++)
            pair_meeting(spacing, pair, parity, early != 0, 0, 1);
    for (int age = 1; age <= 6; age++)
      for (int pair = 0; pair < 2; pair++)
        chain_from_buffer(age, pair);
    for (int pair = 0; pair < 2; pair++)
      for (int parity = 0; parity < 2; parity++) begin
        chain_ob_from_second(pair, parity);
        chain_bank_from_second(pair, parity);
      end
    for (int spacing = 1; spacing <= 9; spacing++)
      for (int pair = 0; pair < 2; pair++)
        pair_meeting(spacing, pair, spacing % 2, pair != 0, 1);
    finish_slots();

    // meetings beside random traffic
    for (int slot = 0; slot < 4; slot++)
      source.slot_allowed[slot] = 0;
    rate_num = 1;
    rate_den = 2;
    use_source(6, 3, 40, 30, 0);
    for (int spacing = 1; spacing <= 9; spacing++)
      for (int pair = 0; pair < 2; pair++)
        for (int parity = 0; parity < 2; parity++)
          pair_meeting(spacing, pair, parity, random.chance(50), 0);
    wait_source();
    finish_slots();

    // NaN roots from opposite infinities, chained and with two slices
    for (int pair = 0; pair < 2; pair++)
      for (int parity = 0; parity < 2; parity++)
        for (int early = 0; early < 2; early++)
          pair_meeting(3, pair, parity, early != 0, 0, 1, 1);
    infinity_entry(slices);
    send_config(5, 0, 8'h46);
    for (int beat = 0; beat < 2; beat++) begin
      send(beat_tag(5, beat, beat), slices[beat]);
      send(beat_tag(5, 1 - beat, beat), slices[1 - beat]);
    end
    finish_slots();

    // work held by one part of the block, then the drain at every count
    for (int hold = 0; hold <= 24; hold += 6)
      root_waits_for_credit(hold);
    for (int gap = 1; gap <= 14; gap++)
      wake_behind_root(gap);
    finish_slots();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int delay = 1; delay <= 12; delay++) begin
        drain_probe(slot, 0, delay, 1);
        drain_probe(slot, 0, delay, 0);
      end
    for (int delay = 1; delay <= 12; delay++)
      drain_probe(delay % SLOTS, 1, delay, delay % 2);
    finish_run();
  endtask

  // reference vectors as partials

  task automatic run_fp_edge();
    logic [10:0] tags [$];
    logic [255:0] values [$];

    start_run();
    junk_inputs = 1;
    ready_percent = 70;

    for (int pass = 0; pass < 2; pass++) begin
      int slices = pass == 0 ? 4 : 2;
      if (pass == 1)
        for (int slot = 0; slot < SLOTS; slot++)
          send_config(slot, 0, 8'(8'h80 + slot));
      tags.delete();
      values.delete();
      for (int entry = 0; entry < SLOTS * BEATS; entry++)
        for (int slice = 0; slice < slices; slice++) begin
          logic [255:0] data;
          int position = random.below(tags.size() + 1);
          for (int lane = 0; lane < 8; lane++)
            data[32*lane +: 32] = fp_root_cases[entry * 8 + lane][191 - 32*slice -: 32];
          tags.insert(position, beat_tag(entry / BEATS, slice, entry % BEATS));
          values.insert(position, data);
        end
      foreach (tags[i])
        send(tags[i], values[i]);
      wait_quiet(40000);
      wait_slots_idle();
    end

    // a NaN with a single payload bit against an infinity, in every lane, in either operand place
    for (int index = 0; index < NAN_CASES; index++)
      for (int order = 0; order < 2; order++) begin
        int entry = 2 * index + order;
        logic [255:0] slices [4];
        for (int lane = 0; lane < 8; lane++) begin
          int combination = (index + lane) % NAN_CASES;
          slices[0][32*lane +: 32] = nan_with_bit(combination);
          slices[1][32*lane +: 32] = infinity_for(combination);
        end
        send(beat_tag(entry / BEATS, order, entry % BEATS), slices[order]);
        send(beat_tag(entry / BEATS, 1 - order, entry % BEATS), slices[1 - order]);
      end
    wait_quiet();
    finish_slots();

    // the same in the root add of four slices, where the NaN is the canonical one from a pair add
    send_config(7, 1, 8'h8F);
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [255:0] slices [4];
      int nan_pair = beat % 2;
      for (int lane = 0; lane < 8; lane++) begin
        int combination = (beat * 3 + lane) % NAN_CASES;
        slices[2 * nan_pair][32*lane +: 32] = nan_with_bit(combination);
        slices[2 * nan_pair + 1][32*lane +: 32] = random.value() & 32'h7F7F_FFFF;
        slices[2 - 2 * nan_pair][32*lane +: 32] = infinity_for(combination);
        slices[3 - 2 * nan_pair][32*lane +: 32] = 32'h3F80_0000;
      end
      for (int k = 0; k < 4; k++)
        send(beat_tag(7, (k + 2 * (beat / 2 % 2)) % 4, beat), slices[(k + 2 * (beat / 2 % 2)) % 4]);
    end
    wait_quiet();
    finish_slots();
    finish_run();
  endtask

  // watchdog

  task automatic watchdog();
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
    finish_fail();
  endtask

  initial begin
    longint unsigned seed;
    int period_ps;
    int high_ps;

    // the gate-level runs start every variable at random
    cycle = 0;
    failures = 0;
    failure_limit = 6;
    stopping = 0;
    reset_level = 0;
    source_enabled = 0;
    tokens = 0;
    bcast_percent = 0;
    bcast_force = 0;
    junk_inputs = 0;
    ingress_taken = 0;
    offered_exact = 0;
    offered_probe = -1;
    ready_must_be_high = 0;
    rst_1 = 0;
    rst_2 = 0;
    rst_3 = 0;
    pins_armed = 0;
    bcast_valid_1 = 0;
    bcast_valid_2 = 0;
    bcast_data_1 = 0;
    bcast_data_2 = 0;
    bcast_last = 0;
    bcast_seen = 0;
    ready_1 = 0;
    egress_valid_1 = 0;
    egress_ready_1 = 0;
    egress_tag_1 = 0;
    egress_data_1 = 0;
    first_cycle_bcast = 0;
    first_cycle_ingress = 0;
    watch_accept = 0;
    watched_accept_cycle = 0;
    foreach (entry_used[slot, beat])
      entry_used[slot][beat] = 0;

    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    xbar_in_valid = 0;
    xbar_in_tag = 0;
    xbar_in_data = 0;
    epi_out_ready = 1;
    bcast_in_valid = 0;
    bcast_in_data = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace_from))
      trace_from = -1;
    foreach (test_name[i])
      seed = seed * 31 + longint'(test_name[i]);

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;
    test_delay = (period_ps / 8) / 1000.0;
    drive_delay = (period_ps / 4) / 1000.0;
    $display("test %s, clock period %0d ps", test_name, period_ps);

    model = new();
    macros = new(model);
    random = new(seed);
    noise = new(seed ^ 64'h5555);
    source = new(model, random);
    rate_num = 1;
    rate_den = 1;
    ready_percent = 100;
    ready_period = 0;
    watchdog_cycles = 50000;

    fork
      clock_loop();
      drive_loop();
      watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "paced": run_paced();
      "idle": run_idle();
      "quarter": run_quarter();
      "latency": run_latency();
      "two_slice": run_two_slice();
      "errors": run_errors();
      "stall": run_stall();
      "reset": run_reset();
      "bcast": run_bcast();
      "directed": run_directed();
      "fp_edge": run_fp_edge();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    endcase
  end

endmodule
