module psb_ctrl #(
  parameter int OB_ENTRIES = 6
) (
  input  logic                  clk,
  input  logic                  active_clk,
  input  logic                  active,
  output logic                  busy,
  input  logic                  rst_n,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  skid_valid,
  input  logic [10:0]           skid_tag,
  input  logic                  skid_four_slices,
  input  logic [7:0]            skid_tile,
  input  logic                  skid_nonempty,
  output logic                  skid_pop,
  input  logic                  ob_head_valid,
  input  logic [9:0]            ob_head_tag,
  input  logic                  ob_head2_valid,
  input  logic [9:0]            ob_head2_tag,
  input  logic                  ob_landing_valid,
  input  logic [OB_ENTRIES-1:0] ob_reserve_choice,
  input  logic                  ob_free_two,
  input  logic                  ob_free_three,
  output logic                  ob_landing_take,
  output logic                  ob_head_pop,
  output logic                  ob_head2_pop,
  output logic                  ob_reserve_take,
  output logic [OB_ENTRIES-1:0] ob_sum_write,
  output logic [OB_ENTRIES-1:0] ob_sum_release,
  output logic [OB_ENTRIES-1:0] ob_link,
  output logic                  grant_load,
  output logic                  take_head,
  output logic                  take_head2,
  output logic                  stage2_load,
  output logic                  stage3_load,
  output logic [1:0]            bank_load,
  output logic [1:0]            bank_write,
  output logic [1:0]            bank_use_sum,
  output logic [7:0]            bank0_address,
  output logic [7:0]            bank1_address,
  output logic                  operand_load,
  output logic                  a_from_bank0,
  output logic                  a_from_sum,
  output logic                  b_from_bank1,
  output logic                  b_from_ob,
  output logic                  arrive,
  output logic [12:0]           arrive_tag,
  input  logic                  depart,
  output logic                  err_valid,
  output logic [2:0]            err_code
);

  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  // configuration table
  logic [7:0]      four_slices;
  logic [7:0][7:0] tile;

  logic [2:0]      credits;
  logic [7:0][3:0] drain_count;
  logic [7:0]      clearing;

  // G stage, with the scoreboard writes of the last decision and of the beat that landed
  logic       grant_valid;
  logic       grant_write;
  logic [3:0] grant_present;
  logic       grant_to_adder;
  logic       landed_valid;
  logic [7:0] landed_entry;
  logic [3:0] landed_present;
  logic [7:0] row_write;

  // op records, indexed by the cycles since their decision. age 1 is the G stage, and chained
  // roots keep a short record until they reach egress at age 11
  logic [7:1]                 record_add;
  logic [7:1]                 record_root2;
  logic [7:1]                 record_chain_bank;
  logic [7:1]                 record_chain_ob;
  logic [7:1]                 record_root;
  logic [7:1]                 record_chained;
  logic [7:1]                 record_pair;
  logic [7:1]                 record_bank;
  logic [6:1]                 record_write_back_bank;
  logic                       record_flip;
  logic [7:1][7:0]            record_entry;
  logic [7:1][7:0]            record_tile;
  logic [7:1][OB_ENTRIES-1:0] record_reserve;
  logic [7:1][OB_ENTRIES-1:0] record_link;
  logic [10:8]                late_valid;
  logic [10:8][4:0]           late_beat;
  logic [10:8][7:0]           late_tile;

  // tags of the three beats on offer
  logic       skid_config_packet;
  logic [2:0] skid_slot;
  logic [1:0] skid_slice;
  logic [4:0] skid_beat;
  logic [7:0] skid_entry;
  logic [2:0] head_slot;
  logic [1:0] head_slice;
  logic [4:0] head_beat;
  logic [7:0] head_entry;
  logic [2:0] head2_slot;
  logic [1:0] head2_slice;
  logic [4:0] head2_beat;
  logic [7:0] head2_entry;

  assign skid_config_packet = skid_tag[10];
  assign skid_slot = skid_tag[9:7];
  assign skid_slice = skid_tag[6:5];
  assign skid_beat = skid_tag[4:0];
  assign skid_entry = {skid_slot, skid_beat};
  assign head_slot = ob_head_tag[9:7];
  assign head_slice = ob_head_tag[6:5];
  assign head_beat = ob_head_tag[4:0];
  assign head_entry = {head_slot, head_beat};
  assign head2_slot = ob_head2_tag[9:7];
  assign head2_slice = ob_head2_tag[6:5];
  assign head2_beat = ob_head2_tag[4:0];
  assign head2_entry = {head2_slot, head2_beat};

  // scoreboard
  logic         decision_clear;
  logic         sum_valid;
  logic [9:0]   head_state;
  logic [9:0]   head2_state;
  logic [9:0]   skid_state;
  logic [255:0] root_ready;
  logic [7:0]   slot_active;
  logic [7:0]   slot_done;

  assign decision_clear = record_root2[1] || record_chain_bank[1] || record_chain_ob[1] || record_root[1];
  assign sum_valid = record_add[7] && !record_chained[7];

  psb_scoreboard u_scoreboard (
    .clk(active_clk),
    .reset(reset),
    .scan_en(scan_en),
    .row_write(row_write),
    .decision_valid(grant_valid),
    .decision_entry(record_entry[1]),
    .decision_present(grant_present),
    .decision_clear(decision_clear),
    .decision_pair_write(grant_write || record_add[1]),
    .decision_pair(record_pair[1]),
    .decision_pair_state(grant_write ? HELD : BUSY),
    .decision_flip(record_flip),
    .landed_valid(landed_valid),
    .landed_entry(landed_entry),
    .landed_present(landed_present),
    .sum_valid(sum_valid),
    .sum_entry(record_entry[7]),
    .sum_pair(record_pair[7]),
    .drain_clear(clearing),
    .four_slices(four_slices),
    .head_entry(head_entry),
    .head2_entry(head2_entry),
    .skid_entry(skid_entry),
    .head_state(head_state),
    .head2_state(head2_state),
    .skid_state(skid_state),
    .root_ready(root_ready),
    .slot_active(slot_active),
    .slot_done(slot_done)
  );

  // root-ready candidate
  logic       pick_root;
  logic       candidate_valid;
  logic [7:0] candidate_entry;

  psb_root_search u_root_search (
    .clk(active_clk),
    .reset(reset),
    .scan_en(scan_en),
    .root_ready(root_ready),
    .issued(record_root[1]),
    .decided(pick_root),
    .candidate_valid(candidate_valid),
    .candidate_entry(candidate_entry)
  );

  // resources, all from the records
  logic [1:0] bank_busy_near;
  logic [1:0] bank_busy_far;
  logic       adder_busy;
  logic       credit;
  logic       write_preference;
  logic [6:1] add_reserved;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      bank_busy_near[x] = (record_add[6] && (record_write_back_bank[6] == 1'(x))) || (record_chain_bank[4] && (record_bank[4] != 1'(x)));
      bank_busy_far[x] = record_add[2] && (record_write_back_bank[2] == 1'(x));
    end
    for (int age = 1; age <= 6; age++) begin
      add_reserved[age] = record_reserve[age] != '0;
    end
  end

  assign adder_busy = record_chain_bank[4] || record_chain_ob[4];
  assign credit = credits != 3'd0;

  // the two oldest buffered beats and the skid beat
  logic       head_impossible;
  logic       head_eligible;
  logic       head_kind_write;
  logic       head_kind_add;
  logic       head_kind_root;
  logic       head_kind_chain_bank;
  logic       head_kind_chain_ob;
  logic       head_pair;
  logic       head_bank;
  logic       head_bank_free;
  logic       head_write_back_bank;
  logic       head_flip_next;
  logic       head_wants_reserve;
  logic [6:1] head_chain_match;

  logic       head2_impossible;
  logic       head2_eligible;
  logic       head2_kind_write;
  logic       head2_kind_add;
  logic       head2_kind_root;
  logic       head2_kind_chain_bank;
  logic       head2_kind_chain_ob;
  logic       head2_pair;
  logic       head2_bank;
  logic       head2_bank_free;
  logic       head2_write_back_bank;
  logic       head2_flip_next;
  logic       head2_wants_reserve;
  logic [6:1] head2_chain_match;

  logic       skid_out_of_range;
  logic       skid_duplicate;
  logic       skid_impossible;
  logic       skid_eligible;
  logic       skid_kind_write;
  logic       skid_kind_add;
  logic       skid_kind_root;
  logic       skid_kind_chain_bank;
  logic       skid_kind_chain_ob;
  logic       skid_pair;
  logic       skid_bank;
  logic       skid_bank_free;
  logic       skid_write_back_bank;
  logic       skid_flip_next;
  logic       skid_wants_reserve;
  logic [6:1] skid_chain_match;

  psb_beat_check u_head_check (
    .queued(1'b1),
    .slot(head_slot),
    .slice(head_slice),
    .beat(head_beat),
    .stored(head_state),
    .four_slices(four_slices[head_slot]),
    .decision_valid(grant_valid),
    .decision_entry(record_entry[1]),
    .decision_present(grant_present),
    .decision_clear(decision_clear),
    .decision_pair_write(grant_write || record_add[1]),
    .decision_pair(record_pair[1]),
    .decision_pair_state(grant_write ? HELD : BUSY),
    .decision_flip(record_flip),
    .landed_valid(landed_valid),
    .landed_entry(landed_entry),
    .landed_present(landed_present),
    .add_valid(record_add),
    .add_entry(record_entry),
    .add_reserved(add_reserved),
    .bank_busy_near(bank_busy_near),
    .bank_busy_far(bank_busy_far),
    .adder_busy(adder_busy),
    .credit(credit),
    .write_preference(write_preference),
    .out_of_range(),
    .duplicate(),
    .impossible(head_impossible),
    .eligible(head_eligible),
    .kind_write(head_kind_write),
    .kind_add(head_kind_add),
    .kind_root(head_kind_root),
    .kind_chain_bank(head_kind_chain_bank),
    .kind_chain_ob(head_kind_chain_ob),
    .pair(head_pair),
    .bank(head_bank),
    .bank_free(head_bank_free),
    .write_back_bank(head_write_back_bank),
    .flip_next(head_flip_next),
    .wants_reserve(head_wants_reserve),
    .chain_match(head_chain_match)
  );

  psb_beat_check u_head2_check (
    .queued(1'b1),
    .slot(head2_slot),
    .slice(head2_slice),
    .beat(head2_beat),
    .stored(head2_state),
    .four_slices(four_slices[head2_slot]),
    .decision_valid(grant_valid),
    .decision_entry(record_entry[1]),
    .decision_present(grant_present),
    .decision_clear(decision_clear),
    .decision_pair_write(grant_write || record_add[1]),
    .decision_pair(record_pair[1]),
    .decision_pair_state(grant_write ? HELD : BUSY),
    .decision_flip(record_flip),
    .landed_valid(landed_valid),
    .landed_entry(landed_entry),
    .landed_present(landed_present),
    .add_valid(record_add),
    .add_entry(record_entry),
    .add_reserved(add_reserved),
    .bank_busy_near(bank_busy_near),
    .bank_busy_far(bank_busy_far),
    .adder_busy(adder_busy),
    .credit(credit),
    .write_preference(write_preference),
    .out_of_range(),
    .duplicate(),
    .impossible(head2_impossible),
    .eligible(head2_eligible),
    .kind_write(head2_kind_write),
    .kind_add(head2_kind_add),
    .kind_root(head2_kind_root),
    .kind_chain_bank(head2_kind_chain_bank),
    .kind_chain_ob(head2_kind_chain_ob),
    .pair(head2_pair),
    .bank(head2_bank),
    .bank_free(head2_bank_free),
    .write_back_bank(head2_write_back_bank),
    .flip_next(head2_flip_next),
    .wants_reserve(head2_wants_reserve),
    .chain_match(head2_chain_match)
  );

  psb_beat_check u_skid_check (
    .queued(1'b0),
    .slot(skid_slot),
    .slice(skid_slice),
    .beat(skid_beat),
    .stored(skid_state),
    .four_slices(four_slices[skid_slot]),
    .decision_valid(grant_valid),
    .decision_entry(record_entry[1]),
    .decision_present(grant_present),
    .decision_clear(decision_clear),
    .decision_pair_write(grant_write || record_add[1]),
    .decision_pair(record_pair[1]),
    .decision_pair_state(grant_write ? HELD : BUSY),
    .decision_flip(record_flip),
    .landed_valid(landed_valid),
    .landed_entry(landed_entry),
    .landed_present(landed_present),
    .add_valid(record_add),
    .add_entry(record_entry),
    .add_reserved(add_reserved),
    .bank_busy_near(bank_busy_near),
    .bank_busy_far(bank_busy_far),
    .adder_busy(adder_busy),
    .credit(credit),
    .write_preference(write_preference),
    .out_of_range(skid_out_of_range),
    .duplicate(skid_duplicate),
    .impossible(skid_impossible),
    .eligible(skid_eligible),
    .kind_write(skid_kind_write),
    .kind_add(skid_kind_add),
    .kind_root(skid_kind_root),
    .kind_chain_bank(skid_kind_chain_bank),
    .kind_chain_ob(skid_kind_chain_ob),
    .pair(skid_pair),
    .bank(skid_bank),
    .bank_free(skid_bank_free),
    .write_back_bank(skid_write_back_bank),
    .flip_next(skid_flip_next),
    .wants_reserve(skid_wants_reserve),
    .chain_match(skid_chain_match)
  );

  // decision, in this order: root candidate, buffer head, second-oldest buffered beat, skid head
  logic root_eligible;
  logic head_ready;
  logic head2_ready;
  logic skid_data_beat;
  logic skid_accepted;
  logic pick_head;
  logic pick_head2;
  logic pick_skid;
  logic pick_beat;
  logic decided;
  logic skid_moves;

  // while a two-slice root waits in the buffer, a found root takes at most every other credit, so
  // that a slow but live epilogue cannot hold the waiting root back for ever
  logic root_took_credit;
  logic buffered_root_waiting;

  assign buffered_root_waiting = (ob_head_valid && head_kind_root) || (ob_head2_valid && head2_kind_root);
  assign root_eligible = candidate_valid && !bank_busy_near[0] && !bank_busy_near[1] && !adder_busy && credit
                         && !(root_took_credit && buffered_root_waiting);
  assign head_ready = ob_head_valid && head_eligible;
  assign head2_ready = ob_head2_valid && head2_eligible;
  assign skid_data_beat = skid_valid && !skid_config_packet;
  assign skid_accepted = skid_data_beat && !skid_out_of_range && !skid_duplicate;
  assign pick_root = root_eligible;
  assign pick_head = !root_eligible && head_ready;
  assign pick_head2 = !root_eligible && !head_ready && head2_ready;
  assign pick_skid = !root_eligible && !head_ready && !head2_ready && skid_accepted && skid_eligible;
  assign pick_beat = pick_head || pick_head2 || pick_skid;
  assign decided = pick_root || pick_beat;
  assign skid_moves = skid_accepted && !pick_skid && ob_landing_valid;

  // the decided op
  logic [7:0]            beat_entry;
  logic [1:0]            beat_slice;
  logic                  beat_pair;
  logic                  beat_bank;
  logic                  beat_bank_free;
  logic                  beat_write_back_bank;
  logic                  beat_flip_next;
  logic [7:0]            decision_entry;
  logic                  new_write;
  logic                  new_add;
  logic                  new_root2;
  logic                  new_chain_bank;
  logic                  new_chain_ob;
  logic                  new_to_adder;
  logic                  take_credit;
  logic                  wants_reserve;
  logic [6:1]            chain_mark;
  logic [OB_ENTRIES-1:0] link;

  assign beat_entry = pick_head ? head_entry : (pick_head2 ? head2_entry : skid_entry);
  assign beat_slice = pick_head ? head_slice : (pick_head2 ? head2_slice : skid_slice);
  assign beat_pair = pick_head ? head_pair : (pick_head2 ? head2_pair : skid_pair);
  assign beat_bank = pick_head ? head_bank : (pick_head2 ? head2_bank : skid_bank);
  assign beat_bank_free = pick_head ? head_bank_free : (pick_head2 ? head2_bank_free : skid_bank_free);
  assign beat_write_back_bank = pick_head ? head_write_back_bank : (pick_head2 ? head2_write_back_bank : skid_write_back_bank);
  assign beat_flip_next = pick_head ? head_flip_next : (pick_head2 ? head2_flip_next : skid_flip_next);
  assign decision_entry = pick_root ? candidate_entry : beat_entry;

  // tile numbers are looked up for every candidate ahead of the pick
  logic [7:0] decision_tile;

  always_comb begin
    if (pick_root) begin
      decision_tile = tile[candidate_entry[7:5]];
    end else if (pick_head) begin
      decision_tile = tile[head_slot];
    end else if (pick_head2) begin
      decision_tile = tile[head2_slot];
    end else begin
      decision_tile = tile[skid_slot];
    end
  end

  assign new_write = pick_beat && (pick_head ? head_kind_write : (pick_head2 ? head2_kind_write : skid_kind_write));
  assign new_add = pick_beat && (pick_head ? head_kind_add : (pick_head2 ? head2_kind_add : skid_kind_add));
  assign new_root2 = pick_beat && (pick_head ? head_kind_root : (pick_head2 ? head2_kind_root : skid_kind_root));
  assign new_chain_bank = pick_beat && (pick_head ? head_kind_chain_bank : (pick_head2 ? head2_kind_chain_bank : skid_kind_chain_bank));
  assign new_chain_ob = pick_beat && (pick_head ? head_kind_chain_ob : (pick_head2 ? head2_kind_chain_ob : skid_kind_chain_ob));
  assign new_to_adder = new_add || new_root2 || new_chain_bank || new_chain_ob;
  assign take_credit = pick_root || new_root2 || new_chain_bank || new_chain_ob;
  assign wants_reserve = new_add && (pick_head ? head_wants_reserve : (pick_head2 ? head2_wants_reserve : skid_wants_reserve));

  // a reservation leaves at least one entry free after the skid beat has landed
  assign ob_reserve_take = wants_reserve && (ob_free_three || (ob_free_two && !skid_moves));

  assign chain_mark = new_chain_ob ? (pick_head ? head_chain_match : (pick_head2 ? head2_chain_match : skid_chain_match)) : 6'd0;

  always_comb begin
    link = '0;
    for (int age = 1; age <= 6; age++) begin
      if (chain_mark[age]) begin
        link |= record_reserve[age];
      end
    end
  end

  // the skid head's own outcome
  logic slot_idle;
  logic config_apply;
  logic error_busy;
  logic error_range;
  logic error_duplicate;

  assign slot_idle = !slot_active[skid_slot]
                  && (drain_count[skid_slot] == 4'd0)
                  && !(grant_valid && (record_entry[1][7:5] == skid_slot))
                  && !(landed_valid && (landed_entry[7:5] == skid_slot));
  assign config_apply = skid_valid && skid_config_packet && slot_idle;
  assign error_busy = skid_valid && skid_config_packet && !slot_idle;
  assign error_range = skid_data_beat && skid_out_of_range;
  assign error_duplicate = skid_data_beat && !skid_out_of_range && skid_duplicate;
  assign skid_pop = skid_valid && (skid_config_packet || !skid_accepted || pick_skid || skid_moves);

  assign ob_landing_take = skid_moves;
  assign ob_head_pop = pick_head;
  assign ob_head2_pop = pick_head2;

  // what leaves the records next cycle
  logic       sum_next;
  logic [1:0] decision_access;
  logic [1:0] write_back;
  logic [1:0] partner_read;
  logic       first_pass;
  logic       chain_pass;
  logic [7:0] clearing_next;

  assign sum_next = record_add[6] && !record_chained[6] && !chain_mark[6];
  assign first_pass = record_add[2] || record_root2[2] || record_chain_bank[2] || record_chain_ob[2] || record_root[2];
  assign chain_pass = record_chain_bank[6] || record_chain_ob[6];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      decision_access[x] = pick_root || (pick_beat && (beat_bank == 1'(x)));
      write_back[x] = sum_next && (record_write_back_bank[6] == 1'(x));
      partner_read[x] = record_chain_bank[4] && (record_bank[4] != 1'(x));
    end
    for (int slot = 0; slot < 8; slot++) begin
      clearing_next[slot] = drain_count[slot] == 4'd2;
    end
  end

  // payload load conditions
  // The activity gate may shut only in cycles in which no register behind it would change, so the
  // controller's payload registers hold unless their group can take a value that is read later. Each
  // group loads under the earliest registered term that covers its loads, so that no decision term
  // lengthens a path:
  // - may_decide: a decision needs the root candidate, a buffered head or the skid head, and a beat
  //   can land only from the skid head; it covers the decision's records (age 1) and the landed beat
  // - busy: every later record, the late records, the arrival tag and the operand selects are read
  //   only under a valid bit of the records, which busy holds
  // - the bank commands load from a decision or from the records, so under either term
  // Each term is one that the activity gate's enable holds, so none of these registers loads while
  // the gate is shut.
  logic may_decide;
  logic load_first;
  logic load_landed;
  logic load_records;
  logic load_bank;

  assign may_decide = candidate_valid || ob_head_valid || ob_head2_valid || skid_valid;
  assign load_first = may_decide;
  assign load_landed = skid_valid;
  assign load_records = busy;
  assign load_bank = busy || may_decide;

  // G stage and records
  always_ff @(posedge active_clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
      grant_present <= 4'b0000;
      grant_to_adder <= 1'b0;
      landed_valid <= 1'b0;
      landed_entry <= 8'd0;
      landed_present <= 4'b0000;
      row_write <= 8'd0;
      record_add <= '0;
      record_root2 <= '0;
      record_chain_bank <= '0;
      record_chain_ob <= '0;
      record_root <= '0;
      record_chained <= '0;
      record_reserve <= '0;
      record_link <= '0;
      late_valid <= '0;
    end else begin
      grant_valid <= decided;
      grant_write <= new_write;
      grant_present <= pick_beat ? (4'b0001 << beat_slice) : 4'b0000;
      grant_to_adder <= new_to_adder;
      landed_valid <= skid_moves;
      if (load_landed) begin
        landed_entry <= skid_entry;
        landed_present <= 4'b0001 << skid_slice;
      end
      row_write <= (decided ? (8'd1 << decision_entry[7:5]) : 8'd0)
                 | (skid_moves ? (8'd1 << skid_slot) : 8'd0)
                 | (sum_next ? (8'd1 << record_entry[6][7:5]) : 8'd0)
                 | clearing_next;

      record_add[1] <= new_add;
      record_root2[1] <= new_root2;
      record_chain_bank[1] <= new_chain_bank;
      record_chain_ob[1] <= new_chain_ob;
      record_root[1] <= pick_root;
      record_chained[1] <= 1'b0;
      record_reserve[1] <= ob_reserve_take ? ob_reserve_choice : '0;
      record_link[1] <= link;
      for (int age = 2; age <= 7; age++) begin
        record_add[age] <= record_add[age - 1];
        record_root2[age] <= record_root2[age - 1];
        record_chain_bank[age] <= record_chain_bank[age - 1];
        record_chain_ob[age] <= record_chain_ob[age - 1];
        record_root[age] <= record_root[age - 1];
        record_chained[age] <= record_chained[age - 1] || chain_mark[age - 1];
        record_reserve[age] <= record_reserve[age - 1];
        record_link[age] <= record_link[age - 1];
      end

      late_valid[8] <= record_chain_bank[7] || record_chain_ob[7];
      late_valid[9] <= late_valid[8];
      late_valid[10] <= late_valid[9];
    end
  end

  // record payload
  always_ff @(posedge active_clk) begin
    if (load_first) begin
      record_entry[1] <= decision_entry;
      record_pair[1] <= beat_pair && !pick_root;
      record_bank[1] <= beat_bank;
      record_write_back_bank[1] <= beat_write_back_bank;
      record_flip <= beat_flip_next;
      record_tile[1] <= decision_tile;
    end
    if (load_records) begin
      for (int age = 2; age <= 7; age++) begin
        record_entry[age] <= record_entry[age - 1];
        record_pair[age] <= record_pair[age - 1];
        record_bank[age] <= record_bank[age - 1];
        if (age <= 6) begin
          record_write_back_bank[age] <= record_write_back_bank[age - 1];
        end
        record_tile[age] <= record_tile[age - 1];
      end

      late_beat[8] <= record_entry[7][4:0];
      late_tile[8] <= record_tile[7];
      for (int age = 9; age <= 10; age++) begin
        late_beat[age] <= late_beat[age - 1];
        late_tile[age] <= late_tile[age - 1];
      end
    end
  end

  // bank commands for the slot after next
  always_ff @(posedge active_clk) begin
    if (reset) begin
      bank_load <= 2'b00;
    end else begin
      bank_load <= decision_access | write_back | partner_read;
    end
  end

  always_ff @(posedge active_clk) begin
    if (load_bank) begin
      for (int x = 0; x < 2; x++) begin
        bank_write[x] <= write_back[x] || (new_write && (beat_bank == 1'(x)));
        bank_use_sum[x] <= write_back[x];
      end

      if (write_back[0]) begin
        bank0_address <= record_entry[6];
      end else if (partner_read[0]) begin
        bank0_address <= record_entry[4];
      end else begin
        bank0_address <= decision_entry;
      end

      if (write_back[1]) begin
        bank1_address <= record_entry[6];
      end else if (partner_read[1]) begin
        bank1_address <= record_entry[4];
      end else begin
        bank1_address <= decision_entry;
      end
    end
  end

  // adder, egress and buffer commands for the next cycle
  always_ff @(posedge active_clk) begin
    if (reset) begin
      operand_load <= 1'b0;
      arrive <= 1'b0;
      ob_sum_write <= '0;
    end else begin
      operand_load <= first_pass || chain_pass;
      arrive <= record_root2[6] || record_root[6] || late_valid[10];
      ob_sum_write <= (record_add[6] && (record_chained[6] || chain_mark[6])) ? record_reserve[6] : '0;
    end
  end

  always_ff @(posedge active_clk) begin
    if (load_records) begin
      a_from_bank0 <= record_root[2];
      a_from_sum <= chain_pass;
      b_from_bank1 <= chain_pass ? (record_chain_bank[6] && !record_bank[6]) : (record_root[2] || record_bank[2]);
      b_from_ob <= record_chain_ob[6];
      if (late_valid[10]) begin
        arrive_tag <= {late_tile[10], late_beat[10]};
      end else begin
        arrive_tag <= {record_tile[6], record_entry[6][4:0]};
      end
    end
  end

  assign ob_sum_release = ((record_add[7] && !record_chained[7]) ? record_reserve[7] : '0) | (record_chain_ob[7] ? record_link[7] : '0);
  assign ob_link = record_link[7];

  assign grant_load = skid_nonempty || ob_head_valid;
  assign take_head = pick_head;
  assign take_head2 = pick_head2;
  assign stage2_load = grant_to_adder;
  assign stage3_load = record_add[2] || record_root2[2] || record_chain_bank[2] || record_chain_ob[2];

  // A first partial whose bank is free goes to the bank that the last write did not take. A write into
  // the bank that its entry fixes sets the preference back to the bank of that entry's first partial,
  // which puts the first pairs of entries sent pair by pair into one bank. That is the best split while
  // the pair adds alternate between pair 0 and pair 1, as partition streams in beat order make them,
  // since each pair then keeps to one bank. Where the pair adds of a stretch keep to one pair, such a
  // write inverts the preference by an LFSR bit instead, for as long as pair_skewed holds.
  logic [15:0]       preference_lfsr;
  logic signed [5:0] pair_balance;
  logic signed [5:0] balance_next;
  logic [6:0]        skew_hold;
  logic              pair_skewed;
  logic              new_pair_add;
  logic              balance_away;

  assign pair_skewed = skew_hold != 7'd0;

  always_ff @(posedge active_clk) begin
    if (reset) begin
      write_preference <= 1'b0;
      preference_lfsr <= 16'h0001;
    end else if (new_write) begin
      write_preference <= !beat_bank ^ (pair_skewed && !beat_bank_free && preference_lfsr[0]);
      preference_lfsr <= {preference_lfsr[14:0], preference_lfsr[15] ^ preference_lfsr[14] ^ preference_lfsr[12] ^ preference_lfsr[3]};
    end
  end

  // pair balance
  // four-slice pair adds and chains count up for pair 0 and down for pair 1, saturating at 31, and a step
  // back towards zero counts two, so that alternating pairs settle near zero whatever came before; a
  // balance of 8 either way holds pair_skewed for the next 127 pair adds
  assign new_pair_add = new_add || new_chain_bank || new_chain_ob;
  assign balance_away = (pair_balance == 6'sd0) || ((pair_balance < 6'sd0) == beat_pair);

  always_comb begin
    if (beat_pair) begin
      balance_next = (pair_balance < -6'sd30) ? -6'sd31 : pair_balance - (balance_away ? 6'sd1 : 6'sd2);
    end else begin
      balance_next = (pair_balance > 6'sd30) ? 6'sd31 : pair_balance + (balance_away ? 6'sd1 : 6'sd2);
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset) begin
      pair_balance <= 6'sd0;
      skew_hold <= 7'd0;
    end else if (new_pair_add) begin
      pair_balance <= balance_next;
      if (balance_next >= 6'sd8 || balance_next <= -6'sd8) begin
        skew_hold <= 7'd127;
      end else if (skew_hold != 7'd0) begin
        skew_hold <= skew_hold - 7'd1;
      end
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset) begin
      root_took_credit <= 1'b0;
    end else if (take_credit) begin
      root_took_credit <= pick_root;
    end
  end

  // six credits, one for each root the egress holds, taken when a root issues and returned when
  // it leaves the port
  always_ff @(posedge active_clk) begin
    if (reset) begin
      credits <= 3'd6;
    end else begin
      credits <= credits - 3'(take_credit) + 3'(depart);
    end
  end

  // drain timers
  always_ff @(posedge active_clk) begin
    if (reset) begin
      drain_count <= '0;
      clearing <= 8'd0;
    end else begin
      clearing <= clearing_next;
      for (int slot = 0; slot < 8; slot++) begin
        if (drain_count[slot] != 4'd0) begin
          drain_count[slot] <= drain_count[slot] - 4'd1;
        end else if (slot_done[slot] && !clearing[slot]) begin
          drain_count[slot] <= 4'd8;
        end
      end
    end
  end

  // a root can turn ready in the cycle after a scoreboard write, with nothing else in flight, so the
  // activity gate stays open one more cycle for the root search to see it
  logic rows_written;

  always_ff @(posedge active_clk) begin
    if (reset) begin
      rows_written <= 1'b0;
    end else begin
      rows_written <= row_write != 8'd0;
    end
  end

  // work in flight
  assign busy = grant_valid
             || grant_to_adder
             || landed_valid
             || (row_write != 8'd0)
             || rows_written
             || (record_add != '0)
             || (record_root2 != '0)
             || (record_chain_bank != '0)
             || (record_chain_ob != '0)
             || (record_root != '0)
             || (record_chained != '0)
             || (late_valid != '0)
             || (bank_load != 2'b00)
             || operand_load
             || arrive
             || (ob_sum_write != '0)
             || candidate_valid
             || (drain_count != '0)
             || (clearing != 8'd0);

  // configuration table
  always_ff @(posedge active_clk) begin
    if (reset) begin
      four_slices <= 8'hff;
      for (int slot = 0; slot < 8; slot++) begin
        tile[slot] <= 8'(slot);
      end
    end else if (config_apply) begin
      four_slices[skid_slot] <= skid_four_slices;
      tile[skid_slot] <= skid_tile;
    end
  end

  // error report
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      err_valid <= 1'b0;
      err_code <= 3'd0;
    end else begin
      err_valid <= error_busy || error_range || error_duplicate;
      if (error_busy) begin
        err_code <= 3'd1;
      end else if (error_range) begin
        err_code <= 3'd2;
      end else if (error_duplicate) begin
        err_code <= 3'd3;
      end
    end
  end

  // checks on cases the decision rules out
  logic [1:0] bank_sources_clash;
  logic       arrivals_clash;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      bank_sources_clash[x] = (decision_access[x] && write_back[x])
                           || (decision_access[x] && partner_read[x])
                           || (write_back[x] && partner_read[x]);
    end
  end

  assign arrivals_clash = (record_root2[6] || record_root[6]) && late_valid[10];

  // scan shift loads every gated register, so the checks hold only from a reset until the next shift
  logic shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  head_state_possible: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) ob_head_valid |-> !head_impossible);
  head2_state_possible: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) ob_head2_valid |-> !head2_impossible);
  skid_state_possible: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) skid_accepted |-> !skid_impossible);
  one_bank_access: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) bank_sources_clash == 2'b00);
  one_adder_issue: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) !(first_pass && chain_pass));
  one_arrival: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) !arrivals_clash);
  credit_taken_exists: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) take_credit |-> credit);
  credits_in_range: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) credits <= 3'd6);
  // with the activity gate shut, no register behind it may need to change
  quiet_is_idle: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) !active |-> !decided && !skid_moves && !config_apply && !depart && (root_ready == '0) && (slot_done == 8'd0) && (record_reserve == '0) && (record_link == '0));
  // the payload load conditions cover every load that is read later, and hold while the gate is shut
  decision_may_decide: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) decided |-> may_decide);
  landing_from_skid: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) skid_moves |-> load_landed);
  bank_command_loads: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) (decision_access | write_back | partner_read) != 2'b00 |-> load_bank);
  records_load: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) ((record_add | record_root2 | record_chain_bank | record_chain_ob | record_root) != '0) || (late_valid != '0) |-> load_records);
  payload_loads_when_active: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) load_first || load_landed || load_records || load_bank |-> active);
  chain_has_partner: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) new_chain_ob |-> (chain_mark != 6'd0) && ((chain_mark & (chain_mark - 6'd1)) == 6'd0));

endmodule
