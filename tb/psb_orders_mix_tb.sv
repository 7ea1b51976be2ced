module psb_orders_mix_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psb_tb_pkg::*;

  int TILES = 32;
  int SKIP = 4;
  int SKIP_LAST = 4;
  localparam real TILE_CYCLES_LIMIT = 171.0;

  // Below one beat per cycle a block that keeps up empties the source queue again and again. A queue
  // that stays non-empty for eight tile times within the measured window is taken to grow without bound.
  localparam int QUEUE_BUSY_LIMIT = 8 * 171;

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

  string order;
  int offered_percent;
  real period_ns;
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  longint cycle;
  longint watchdog_cycles;
  bit stopping;

  psb_scoreboard model;
  psb_random random;

  // source queue, without a bound

  bit source_enabled;
  int tokens;
  int tiles_made;
  int next_slot;
  int tile_slot;
  logic [6:0] tile_order [$];
  bit second_half_due;
  logic [4:0] bank_aware_left [$];
  longint bank_wait_cycles;
  int split_low;
  int split_high;
  int one_bank_tiles;
  int split_tiles;
  int stream_lag [4];
  int stream_service [4];
  packet_t queue [$];
  logic [9:0] source_order [$];
  logic [255:0] slot_data [SLOTS][BEATS][4];
  bit two_mask [SLOTS];
  int finish_slot [$];
  string plan_names [$];
  int plan_counts [$];
  int ways;
  bit ways_random;
  int burst;
  int gap;
  int stall_every;
  int group_size;
  int pause_tile;
  int pause_cycles;
  longint pause_until;
  int stall_length;
  string beat_order;
  bit queue_first [$];

  bit ingress_taken;
  bit rst_1;
  bit rst_2;

  // queue history over the measured window

  longint queue_busy_since;
  longint queue_busy_longest;
  int queue_longest;
  int queue_at_finish [$];
  int finished_seen;

  function automatic void fail(string message);
    report_failure(message);
  endfunction

  // orders of one tile

  // every partial of bank 0, in random order, then every partial of bank 1
  function automatic void bank0_first_order();
    for (int bank = 0; bank < 2; bank++) begin
      logic [6:0] half [$];
      for (int beat = 0; beat < BEATS; beat++)
        for (int slice = 0; slice < 4; slice++)
          if (((slice / 2) ^ (beat % 2)) == bank)
            half.insert(random.below(half.size() + 1), {2'(slice), 5'(beat)});
      foreach (half[k])
        tile_order.push_back(half[k]);
    end
  endfunction

  // slices 0, 1 and 2 of every beat in random order, then a run of the 32 last partials in random order
  function automatic void last_run_order();
    logic [6:0] first [$];
    logic [6:0] last [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int slice = 0; slice < 3; slice++)
        first.insert(random.below(first.size() + 1), {2'(slice), 5'(beat)});
      last.insert(random.below(last.size() + 1), {2'd3, 5'(beat)});
    end
    foreach (first[k])
      tile_order.push_back(first[k]);
    foreach (last[k])
      tile_order.push_back(last[k]);
  endfunction

  // every partial of slice 0, then of slice 1, 2 and 3, each slice's beats in random order
  function automatic void slices_order();
    for (int slice = 0; slice < 4; slice++) begin
      logic [6:0] beats [$];
      for (int beat = 0; beat < BEATS; beat++)
        beats.insert(random.below(beats.size() + 1), {2'(slice), 5'(beat)});
      foreach (beats[k])
        tile_order.push_back(beats[k]);
    end
  endfunction

  // one stream per partition, its even beats first for slices 0 and 1 and its odd beats first for
  // slices 2 and 3, each half in random order; the next beat comes from a partition picked at random
  function automatic void partition_order();
    logic [6:0] streams [4][$];
    int left = 4 * BEATS;
    for (int slice = 0; slice < 4; slice++)
      for (int half = 0; half < 2; half++) begin
        logic [6:0] beats [$];
        for (int beat = (slice / 2) ^ half; beat < BEATS; beat += 2)
          beats.insert(random.below(beats.size() + 1), {2'(slice), 5'(beat)});
        foreach (beats[k])
          streams[slice].push_back(beats[k]);
      end
    while (left > 0) begin
      int pick = random.below(4);
      while (streams[pick].size() == 0)
        pick = (pick + 1) % 4;
      tile_order.push_back(streams[pick].pop_front());
      left--;
    end
  endfunction

  function automatic void push_shuffled(logic [6:0] group [$]);
    logic [6:0] shuffled [$];
    foreach (group[k])
      shuffled.insert(random.below(shuffled.size() + 1), group[k]);
    foreach (shuffled[k])
      tile_order.push_back(shuffled[k]);
  endfunction

  // slices 0 and 2 of each beat back to back, the beats in random order, then slice 1 of every beat
  // and then slice 3 of every beat, each in random order
  function automatic void pair_lock_order();
    logic [6:0] beats [$];
    logic [6:0] second [$];
    logic [6:0] last [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      beats.insert(random.below(beats.size() + 1), {2'd0, 5'(beat)});
      second.push_back({2'd1, 5'(beat)});
      last.push_back({2'd3, 5'(beat)});
    end
    foreach (beats[k]) begin
      tile_order.push_back(beats[k]);
      tile_order.push_back({2'd2, beats[k][4:0]});
    end
    push_shuffled(second);
    push_shuffled(last);
  endfunction

  // as pair_lock, but the second partials come in groups of group_size beats, slice 1 and slice 3 in turn
  function automatic void pair_group_order();
    logic [6:0] beats [$];
    logic [6:0] second [$];
    logic [6:0] last [$];
    for (int beat = 0; beat < BEATS; beat++)
      beats.insert(random.below(beats.size() + 1), {2'd0, 5'(beat)});
    foreach (beats[k]) begin
      tile_order.push_back(beats[k]);
      tile_order.push_back({2'd2, beats[k][4:0]});
    end
    for (int k = 0; k < BEATS; k++) begin
      second.insert(random.below(second.size() + 1), {2'd1, 5'(k)});
      last.insert(random.below(last.size() + 1), {2'd3, 5'(k)});
    end
    while (second.size() != 0 || last.size() != 0) begin
      for (int k = 0; k < group_size && second.size() != 0; k++)
        tile_order.push_back(second.pop_front());
      for (int k = 0; k < group_size && last.size() != 0; k++)
        tile_order.push_back(last.pop_front());
    end
  endfunction

  // slices 0 and 2 of beats 0 to 31 in turn, then slice 1 of the even beats and of the odd beats,
  // then slice 3 of every beat, each group in random order
  function automatic void parity_order();
    logic [6:0] even [$];
    logic [6:0] odd [$];
    logic [6:0] last [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      tile_order.push_back({2'd0, 5'(beat)});
      tile_order.push_back({2'd2, 5'(beat)});
      if (beat % 2 == 0)
        even.push_back({2'd1, 5'(beat)});
      else
        odd.push_back({2'd1, 5'(beat)});
      last.push_back({2'd3, 5'(beat)});
    end
    push_shuffled(even);
    push_shuffled(odd);
    push_shuffled(last);
  endfunction

  // slices 0 and 2 of beats 0 to 31 in turn, then slice 1 of the even beats mixed with slice 3 of the
  // odd beats, then slice 1 of the odd beats mixed with slice 3 of the even beats
  function automatic void crossed_order();
    logic [6:0] first [$];
    logic [6:0] second [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      tile_order.push_back({2'd0, 5'(beat)});
      tile_order.push_back({2'd2, 5'(beat)});
      first.push_back({(beat % 2 == 0) ? 2'd1 : 2'd3, 5'(beat)});
      second.push_back({(beat % 2 == 0) ? 2'd3 : 2'd1, 5'(beat)});
    end
    push_shuffled(first);
    push_shuffled(second);
  endfunction

  // one stream per slice in beat order, the stream of slice s starting stream_lag[s] rounds late; in every
  // round each stream that has started and has beats left sends one, the streams taken in service order
  function automatic void streams_order();
    int rounds = BEATS;
    foreach (stream_lag[slice])
      if (BEATS + stream_lag[slice] > rounds)
        rounds = BEATS + stream_lag[slice];
    for (int round = 0; round < rounds; round++)
      foreach (stream_service[k]) begin
        int beat = round - stream_lag[stream_service[k]];
        if (beat >= 0 && beat < BEATS)
          tile_order.push_back({2'(stream_service[k]), 5'(stream_beat(stream_service[k], beat))});
      end
  endfunction

  // place k of a slice's stream, in the beat order that +beat_order names
  function automatic int stream_beat(int slice, int k);
    int half = BEATS / 2;
    if (beat_order == "evenodd" || (beat_order == "mixed" && slice < 2))
      return (k < half) ? 2 * k : 2 * (k - half) + 1;
    if (beat_order == "mixed")
      return (k < half) ? 2 * k + 1 : 2 * (k - half);
    if (beat_order == "reverse2" && slice >= 2)
      return BEATS - 1 - k;
    return k;
  endfunction

  // in-order streams, the next beat from a stream picked at random
  function automatic void random_streams_order();
    int sent [4] = '{0, 0, 0, 0};
    int left = 4 * BEATS;
    while (left > 0) begin
      int pick = random.below(4);
      while (sent[pick] == BEATS)
        pick = (pick + 1) % 4;
      tile_order.push_back({2'(pick), 5'(stream_beat(pick, sent[pick]))});
      sent[pick]++;
      left--;
    end
  endfunction

  // streams with lags as in the skew order, each round served in a random order
  function automatic void random_service_order();
    int rounds = BEATS;
    foreach (stream_lag[slice])
      if (BEATS + stream_lag[slice] > rounds)
        rounds = BEATS + stream_lag[slice];
    for (int round = 0; round < rounds; round++) begin
      int perm [$] = '{0, 1, 2, 3};
      for (int k = 0; k < 4; k++) begin
        int slice = perm[random.below(perm.size())];
        int beat;
        foreach (perm[j])
          if (perm[j] == slice) begin
            perm.delete(j);
            break;
          end
        beat = round - stream_lag[slice];
        if (beat >= 0 && beat < BEATS)
          tile_order.push_back({2'(slice), 5'(stream_beat(slice, beat))});
      end
    end
  endfunction

  // slices 0 and 2 of every beat, pair by pair with the beats in random order or all in random order;
  // the second partials follow as the design chooses the banks
  function automatic void bank_aware_first_half(bit pair_by_pair);
    logic [6:0] first [$];
    bank_aware_left.delete();
    for (int beat = 0; beat < BEATS; beat++) begin
      bank_aware_left.push_back(5'(beat));
      first.push_back({2'd0, 5'(beat)});
      first.push_back({2'd2, 5'(beat)});
    end
    if (pair_by_pair) begin
      logic [4:0] shuffled [$];
      foreach (bank_aware_left[k])
        shuffled.insert(random.below(shuffled.size() + 1), bank_aware_left[k]);
      foreach (shuffled[k]) begin
        tile_order.push_back({2'd0, shuffled[k]});
        tile_order.push_back({2'd2, shuffled[k]});
      end
    end else begin
      push_shuffled(first);
    end
    second_half_due = 1;
  endfunction

  // The bank-aware orders read the scoreboard inside the design, which only the RTL has, so they are
  // built only with ORDERS_READ_BANKS defined and the sign-off runs of this bench stay at the ports.
`ifdef ORDERS_READ_BANKS
  function automatic bit entry_decided(int slot, int beat);
    return dut.u_ctrl.u_scoreboard.pair0[slot * BEATS + beat] != 2'd0
           && dut.u_ctrl.u_scoreboard.pair1[slot * BEATS + beat] != 2'd0;
  endfunction

  // pair p of an entry is in bank p XOR flip, so bank 0 holds pair flip
  function automatic int bank0_pair(int slot, int beat);
    return int'(dut.u_ctrl.u_scoreboard.flip[slot * BEATS + beat]);
  endfunction
`else
  function automatic bit entry_decided(int slot, int beat);
    return 1;
  endfunction

  function automatic int bank0_pair(int slot, int beat);
    return 0;
  endfunction
`endif

  // The second partial of a bank 0 pair is picked at random among the entries whose first partials
  // are both decided, so the source waits only while no such entry is left. The second partials of
  // the bank 1 pairs follow in random order.
  function automatic bit bank_aware_next();
    int ready [$];
    int pick;
    int beat;
    foreach (bank_aware_left[k])
      if (entry_decided(tile_slot, bank_aware_left[k]))
        ready.push_back(k);
    if (ready.size() == 0)
      return 0;
    pick = ready[random.below(ready.size())];
    beat = bank_aware_left[pick];
    bank_aware_left.delete(pick);
    tile_order.push_back({2'(2 * bank0_pair(tile_slot, beat) + 1), 5'(beat)});
    if (bank_aware_left.size() == 0) begin
      logic [6:0] bank1 [$];
      for (int other = 0; other < BEATS; other++)
        bank1.push_back({2'(3 - 2 * bank0_pair(tile_slot, other)), 5'(other)});
      push_shuffled(bank1);
      second_half_due = 0;
    end
    return 1;
  endfunction

  function automatic string plan_order(int tile);
    int left = tile;
    foreach (plan_names[k]) begin
      if (left < plan_counts[k] || k == plan_names.size() - 1)
        return plan_names[k];
      left -= plan_counts[k];
    end
    return order;
  endfunction

  // one tile's order in tile_order, for the slot in tile_slot
  function automatic void build_tile();
    logic [255:0] slices [4];
    tile_slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    tile_order.delete();
    if (plan_names.size() != 0)
      order = plan_order(tiles_made);
    if (order.len() == 14 && order.substr(4, 4) == "-") begin
      // skew-LLLL-SSSS: a stream order with its own lags and service order
      string lags = order.substr(5, 8);
      string service = order.substr(10, 13);
      order = "skew";
      for (int k = 0; k < 4; k++) begin
        stream_lag[k] = int'(lags.getc(k)) - int'("0");
        stream_service[k] = int'(service.getc(k)) - int'("0");
      end
    end else if (streams()) begin
      string lags;
      string service;
      void'(read_streams(lags, service));
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      random.entry(slices);
      for (int slice = 0; slice < 4; slice++)
        slot_data[tile_slot][beat][slice] = slices[slice];
    end
    if (order == "bank0_first")
      bank0_first_order();
    else if (order == "last_run")
      last_run_order();
    else if (order == "slices")
      slices_order();
    else if (order == "pair_lock")
      pair_lock_order();
    else if (order == "parity")
      parity_order();
    else if (order == "crossed")
      crossed_order();
    else if (order == "bank_aware")
      bank_aware_first_half(1);
    else if (order == "bank_aware_random")
      bank_aware_first_half(0);
    else if (order == "pair_group")
      pair_group_order();
    else if (order == "randstreams")
      random_streams_order();
    else if (order == "randservice")
      random_service_order();
    else if (streams())
      streams_order();
    else
      partition_order();
    if (two_mask[tile_slot]) begin
      logic [6:0] kept [$];
      foreach (tile_order[k])
        if (tile_order[k][6:5] < 2)
          kept.push_back(tile_order[k]);
      tile_order = kept;
    end
    tiles_made++;
  endfunction

  // ways tiles of consecutive slots at once, merged beat by beat in turn or at random
  function automatic void start_tile();
    logic [9:0] parts [$][$];
    int total = 0;
    for (int w = 0; w < ways && tiles_made < TILES; w++) begin
      logic [9:0] part [$];
      build_tile();
      foreach (tile_order[k])
        part.push_back({3'(tile_slot), tile_order[k]});
      tile_order.delete();
      total += part.size();
      parts.push_back(part);
    end
    while (total > 0) begin
      int pick = ways_random ? random.below(parts.size()) : 0;
      while (parts[pick].size() == 0)
        pick = (pick + 1) % parts.size();
      source_order.push_back(parts[pick].pop_front());
      total--;
      if (!ways_random) begin
        logic [9:0] part [$] = parts[pick];
        parts.delete(pick);
        parts.push_back(part);
      end
    end
  endfunction

  // returns 0 while the source waits for the bank choices of its tile's first partials
  function automatic bit make_beat();
    packet_t packet;
    bit first = 0;
    int slot;
    if (source_order.size() == 0 && tile_order.size() == 0 && second_half_due && !bank_aware_next())
      return 0;
    foreach (tile_order[k])
      source_order.push_back({3'(tile_slot), tile_order[k]});
    tile_order.delete();
    if (source_order.size() == 0) begin
      if (tiles_made >= TILES)
        return 1;
      if (tiles_made == pause_tile && pause_until < 0) begin
        pause_until = cycle + pause_cycles;
        return 0;
      end
      if (cycle < pause_until)
        return 0;
      start_tile();
      first = 1;
    end
    slot = source_order[0][9:7];
    packet.tag = beat_tag(slot, source_order[0][6:5], source_order[0][4:0]);
    packet.data = slot_data[slot][source_order[0][4:0]][source_order[0][6:5]];
    packet.not_before = 0;
    packet.exact_error = 0;
    packet.probe_slot = -1;
    void'(source_order.pop_front());
    queue.push_back(packet);
    queue_first.push_back(first);
    return 1;
  endfunction

  function automatic bit source_done();
    return tiles_made >= TILES && tile_order.size() == 0 && source_order.size() == 0 && !second_half_due && queue.size() == 0;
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
    if (source_enabled) begin
      if (burst == 0 || (cycle % longint'(burst + gap)) < burst)
        tokens += offered_percent;

      // beats not made while the source waits are made up afterwards, as a source queue would hold them
      while (tokens >= 100 && make_beat())
        tokens -= 100;
      if (tokens >= 100 && queue.size() == 0)
        bank_wait_cycles++;
    end

    // the next tile's slot was last used eight tiles ago and must be idle by now
    if (queue.size() != 0 && queue_first[0] && !model.surely_idle(int'(queue[0].tag[9:7])))
      fail($sformatf("slot %0d is not idle in cycle %0d, when its next tile is due", queue[0].tag[9:7], cycle));

    xbar_in_valid = queue.size() != 0;
    if (queue.size() != 0) begin
      xbar_in_tag = queue[0].tag;
      xbar_in_data = queue[0].data;
    end
    epi_out_ready = !(stall_every > 0 && (cycle % longint'(stall_every)) < stall_length);
    bcast_in_valid = 0;
    scan_en = 0;
    scan_in = 0;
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
    if (xbar_in_ready !== 1'b0 && xbar_in_ready !== 1'b1)
      fail($sformatf("xbar_in_ready unknown in cycle %0d", cycle));
    if (epi_out_valid !== 1'b0 && epi_out_valid !== 1'b1)
      fail($sformatf("epi_out_valid unknown in cycle %0d", cycle));
    if (err_valid !== 1'b0 && err_valid !== 1'b1)
      fail($sformatf("err_valid unknown in cycle %0d", cycle));
    if (bcast_out_valid !== 1'b0)
      fail($sformatf("bcast_out_valid is %b in cycle %0d with the bus quiet", bcast_out_valid, cycle));
    model.observe_root(epi_out_valid === 1'b1, epi_out_valid === 1'b1 && epi_out_ready, epi_out_tag, epi_out_data);
    model.observe_error(err_valid === 1'b1, err_code);
  endtask

  function automatic bit bank_aware();
    return order == "bank_aware" || order == "bank_aware_random";
  endfunction

  function automatic bit streams();
    return order == "skew" || order == "instep" || order == "instep_lock" || order == "evenodd" || order == "randstreams"
           || order == "randservice";
  endfunction

  // lags and service order of the stream orders, one digit per slice and per place
  function automatic bit read_streams(output string lags, output string service);
    bit served [4] = '{0, 0, 0, 0};
    lags = "0000";
    service = (order == "instep_lock") ? "0213" : "0123";
    if (order != "instep" && order != "instep_lock") begin
      void'($value$plusargs("lags=%s", lags));
      void'($value$plusargs("service=%s", service));
    end
    if (lags.len() != 4 || service.len() != 4)
      return 0;
    for (int k = 0; k < 4; k++) begin
      if (lags.getc(k) < "0" || lags.getc(k) > "9" || service.getc(k) < "0" || service.getc(k) > "3")
        return 0;
      stream_lag[k] = int'(lags.getc(k)) - int'("0");
      stream_service[k] = int'(service.getc(k)) - int'("0");
      if (served[stream_service[k]])
        return 0;
      served[stream_service[k]] = 1;
    end
    return 1;
  endfunction

`ifdef ORDERS_READ_BANKS
  // The bank split of a tile is counted as its roots leave, when every flip of the slot is final; it
  // holds until the slot's next tile. The slots keep their reset configuration, so the tile is the slot.
  int split_roots [SLOTS];
  int split_pair0 [SLOTS];

  always @(negedge clk)
    if (cycle != 0 && rst_n && epi_out_valid === 1'b1 && epi_out_ready) begin
      automatic int slot = int'(epi_out_tag[12:5]) % SLOTS;
      if (!two_mask[slot]) begin
        split_roots[slot]++;
        split_pair0[slot] += int'(bank0_pair(slot, int'(epi_out_tag[4:0])) == 0);
      end
      if (split_roots[slot] == BEATS) begin
        split_low = (split_pair0[slot] < split_low) ? split_pair0[slot] : split_low;
        split_high = (split_pair0[slot] > split_high) ? split_pair0[slot] : split_high;
        one_bank_tiles += int'(split_pair0[slot] == 0 || split_pair0[slot] == BEATS);
        split_tiles++;
        split_roots[slot] = 0;
        split_pair0[slot] = 0;
      end
    end
`endif


  function automatic bit measuring();
    return model.tile_finish.size() >= SKIP && model.tile_finish.size() < TILES - SKIP_LAST;
  endfunction

  always @(negedge clk) if (cycle != 0) begin
    model.now = cycle;
    if (rst_1 && rst_2)
      check_ports();

    ingress_taken = xbar_in_valid && xbar_in_ready === 1'b1 && rst_n;
    if (ingress_taken) begin
      model.accept(xbar_in_tag, xbar_in_data, 0);
      void'(queue.pop_front());
      void'(queue_first.pop_front());
    end

    while (finish_slot.size() < model.tile_finish.size())
      finish_slot.push_back(int'(epi_out_tag[12:5]) % SLOTS);
    if (model.tile_finish.size() != finished_seen) begin
      finished_seen = model.tile_finish.size();
      if (finished_seen >= SKIP && finished_seen <= TILES - SKIP_LAST)
        queue_at_finish.push_back(queue.size());
    end
    if (queue.size() == 0 || !measuring())
      queue_busy_since = cycle;
    if (measuring()) begin
      if (cycle - queue_busy_since > queue_busy_longest)
        queue_busy_longest = cycle - queue_busy_since;
      if (queue.size() > queue_longest)
        queue_longest = queue.size();
    end

    rst_2 = rst_1;
    rst_1 = rst_n;

    if (failures >= failure_limit)
      finish_fail();
  end

  task automatic finish_fail();
    if (!stopping) begin
      stopping = 1;
      $display("order %s: %0d failures, stopped in cycle %0d", order, failures, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    wait (0);
  endtask

  task automatic watchdog();
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: %0d cycles, %0d tiles made, %0d beats queued, %0d roots outstanding",
                   watchdog_cycles, tiles_made, queue.size(), model.roots.size()));
    finish_fail();
  endtask

  // cycles per tile from the last of the first SKIP tiles to finish to the last tile before the final SKIP
  function automatic real tile_rate();
    int first = SKIP - 1;
    int last = model.tile_finish.size() - 1 - SKIP_LAST;
    real weight = 0.0;
    if (model.tile_finish.size() != TILES) begin
      fail($sformatf("%0d tiles finished, %0d sent", model.tile_finish.size(), TILES));
      return -1.0;
    end
    for (int k = first + 1; k <= last; k++)
      weight += (two_mask[finish_slot[k]]) ? 0.5 : 1.0;
    $display("tiles %0d to %0d finished in cycles %0d to %0d, %0.1f four-slice tile equivalents", first + 1, last + 1,
             model.tile_finish[first], model.tile_finish[last], weight);
    return real'(model.tile_finish[last] - model.tile_finish[first]) / weight;
  endfunction

  task automatic run();
    real tile_cycles;
    string queue_text = "";

    rst_n = 0;
    repeat (5) @(posedge clk);
    #(drive_delay) rst_n = 1;
    repeat (2) @(posedge clk);
    for (int slot = 0; slot < SLOTS; slot++)
      if (two_mask[slot]) begin
        packet_t packet;
        packet.tag = config_tag(slot, 7'd0);
        packet.data = config_data(0, 8'(slot), 256'd0);
        packet.not_before = 0;
        packet.exact_error = 0;
        packet.probe_slot = -1;
        queue.push_back(packet);
        queue_first.push_back(0);
      end
    source_enabled = 1;

    while (!(source_done() && model.quiet()))
      @(posedge clk);
    repeat (20) @(posedge clk);

    tile_cycles = tile_rate();
    if (tile_cycles >= 0.0)
      tile_cycles = real'($rtoi(tile_cycles * 10.0 + 0.5)) / 10.0;
    foreach (queue_at_finish[i])
      queue_text = {queue_text, $sformatf(" %0d", queue_at_finish[i])};
    $display("order %s, a beat offered in %0d%% of cycles: %0d cycles, %0d beats taken, %0d roots, %0d errors reported",
             order, offered_percent, cycle, model.accepted_beats, model.roots_out, model.errors_out);
    $display("source queue over the measured tiles: at most %0d beats, longest without emptying %0d cycles, at each tile's end%s",
             queue_longest, queue_busy_longest, queue_text);
    if (tile_cycles >= 0.0)
      $display("FIGURE tile_cycles %0.1f", tile_cycles);
`ifdef ORDERS_READ_BANKS
    $display("pair 0 in bank 0 in %0d to %0d of the %0d entries of a tile", split_low, split_high, BEATS);
    $display("pair 0 of every entry in one bank in %0d of %0d tiles", one_bank_tiles, split_tiles);
`endif

    // the limit holds only for orders chosen without knowledge of the bank choices
    if (bank_aware()) begin
      $display("source idle for %0d cycles waiting for the bank choices", bank_wait_cycles);
      $display("order %s is computed from the bank choices, so the limit of %0.1f is not applied", order, TILE_CYCLES_LIMIT);
    end else begin
      if (tile_cycles > TILE_CYCLES_LIMIT)
        fail($sformatf("%0.1f cycles per tile, above the limit of %0.1f", tile_cycles, TILE_CYCLES_LIMIT));
      if (offered_percent < 100 && queue_busy_longest > QUEUE_BUSY_LIMIT)
        fail($sformatf("source queue not empty for %0d cycles in a row, more than %0d: it grows without bound",
                       queue_busy_longest, QUEUE_BUSY_LIMIT));
    end
    if (failures != 0 || stopping)
      finish_fail();
    stopping = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    longint unsigned seed;
    string plan_text;
    string seed_text;
    int two_slots;
    int period_ps;
    int high_ps;

    // the gate-level runs start every variable at random
    cycle = 0;
    failures = 0;
    failure_limit = 6;
    stopping = 0;
    source_enabled = 0;
    tokens = 0;
    tiles_made = 0;
    next_slot = 0;
    tile_slot = 0;
    tile_order.delete();
    second_half_due = 0;
    bank_aware_left.delete();
    bank_wait_cycles = 0;
    split_low = BEATS;
    split_high = 0;
    one_bank_tiles = 0;
    split_tiles = 0;
    queue.delete();
    queue_first.delete();
    ingress_taken = 0;
    rst_1 = 0;
    rst_2 = 0;
    queue_busy_since = 0;
    queue_busy_longest = 0;
    queue_longest = 0;
    queue_at_finish.delete();
    finished_seen = 0;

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

    if (!$value$plusargs("order=%s", order))
      order = "bank0_first";
    if ($value$plusargs("plan=%s", plan_text)) begin
      string item = "";
      plan_text = {plan_text, ","};
      foreach (plan_text[i]) begin
        if (plan_text[i] == ",") begin
          int colon = -1;
          int count = 1000;
          foreach (item[j])
            if (item[j] == ":")
              colon = j;
          if (colon >= 0) begin
            count = item.substr(colon + 1, item.len() - 1).atoi();
            item = item.substr(0, colon - 1);
          end
          plan_names.push_back(item);
          plan_counts.push_back(count);
          item = "";
        end else
          item = {item, string'(plan_text[i])};
      end
      order = (plan_names[0].len() == 14 && plan_names[0].substr(4, 4) == "-") ? "skew" : plan_names[0];
      seed_text = plan_text;
    end else
      seed_text = order;
    if (!$value$plusargs("tiles=%d", TILES))
      TILES = 32;
    if (!$value$plusargs("skip=%d", SKIP))
      SKIP = 4;
    if (!$value$plusargs("skip_last=%d", SKIP_LAST))
      SKIP_LAST = 4;
    if (!$value$plusargs("ways=%d", ways))
      ways = 1;
    if (!$value$plusargs("ways_random=%d", ways_random))
      ways_random = 0;
    if (!$value$plusargs("burst=%d", burst))
      burst = 0;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    pause_until = -1;
    if (!$value$plusargs("pause_tile=%d", pause_tile))
      pause_tile = -1;
    if (!$value$plusargs("pause=%d", pause_cycles))
      pause_cycles = 0;
    if (!$value$plusargs("group=%d", group_size))
      group_size = 16;
    if (!$value$plusargs("stall_every=%d", stall_every))
      stall_every = 0;
    if (!$value$plusargs("stall_length=%d", stall_length))
      stall_length = 0;
    if (!$value$plusargs("beat_order=%s", beat_order))
      beat_order = "seq";
    if (!$value$plusargs("two=%d", two_slots))
      two_slots = 0;
    foreach (two_mask[slot])
      two_mask[slot] = two_slots[slot];
    if (!$value$plusargs("offered=%d", offered_percent))
      offered_percent = 100;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.869;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    foreach (seed_text[i])
      seed = seed * 31 + longint'(seed_text[i]);
    seed = seed * 31 + longint'(ways) + 7 * longint'(burst) + 13 * longint'(gap) + 17 * longint'(two_slots);
    seed = seed * 31 + longint'(offered_percent);

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;
    drive_delay = (period_ps / 4) / 1000.0;
    watchdog_cycles = 400 * TILES + 20000;
    $display("order %s, a beat offered in %0d%% of cycles, clock period %0d ps", order, offered_percent, period_ps);
    $display("plan %s, tiles %0d, skip %0d and %0d, ways %0d random %0d, burst %0d gap %0d, beat order %s, two-slice slots %02h",
             plan_text, TILES, SKIP, SKIP_LAST, ways, ways_random, burst, gap, beat_order, two_slots);

    model = new();
    random = new(seed);

    fork
      clock_loop();
      drive_loop();
      watchdog();
    join_none

    if (order != "bank0_first" && order != "partitions" && order != "last_run" && order != "slices" && order != "pair_lock"
        && order != "parity" && order != "crossed" && !bank_aware() && !streams() && order != "pair_group" || offered_percent < 1
        || offered_percent > 100) begin
      fail($sformatf("unknown order %s or offered share %0d%%", order, offered_percent));
      finish_fail();
    end
    if (streams()) begin
      string lags;
      string service;
      if (!read_streams(lags, service)) begin
        fail($sformatf("lags %s or service order %s not valid, which need four digits, lags of 0 to 9 and each slice served once",
                       lags, service));
        finish_fail();
      end
      $display("streams of slices 0 to 3 start %0d, %0d, %0d and %0d rounds late and are served in the order %s",
               stream_lag[0], stream_lag[1], stream_lag[2], stream_lag[3], service);
    end
`ifndef ORDERS_READ_BANKS
    if (bank_aware()) begin
      fail($sformatf("order %s reads the bank choices in the design and needs ORDERS_READ_BANKS defined", order));
      finish_fail();
    end
`endif
    run();
  end

endmodule
