const
  SLOTS: 3;
  OB_ENTRIES: 3;
  CREDITS: 2;
  FIFO_ENTRIES: CREDITS - 1;
  DRAIN_CYCLES: 8;
  LAST_AGE: 11;
  EXTRA_PACKETS: 1;
  STRAY_SLOT: 2;
  NEXT_TILE_BEATS: 1;
  SEARCH_SEES_G: true;

type
  slot_t: 0..SLOTS-1;
  slice_t: 0..3;
  pair_t: 0..1;
  bank_t: 0..1;
  gen_t: 0..1;
  tile_t: 0..3;
  age_t: 1..LAST_AGE;
  age_or_none: 0..LAST_AGE;
  ob_t: 0..OB_ENTRIES-1;
  ob_count_t: 0..OB_ENTRIES;
  credit_t: 0..CREDITS;
  fifo_t: 0..FIFO_ENTRIES-1;
  drain_t: 0..DRAIN_CYCLES;

  pair_state: enum { EMPTY, HELD, BUSY, SUM };
  value_kind: enum { PARTIAL, PAIR_SUM, ROOT };
  op_kind: enum { WRITE, ADD_WB, ROOT2, CHAIN_BANK, CHAIN_OB, READY_ROOT };
  sum_state: enum { FREE, RESERVED, FILLED };
  source_t: enum { NO_DECISION, FROM_R, FROM_H, FROM_H2, FROM_S };
  class_t: enum { NO_PACKET, CONFIG_APPLIED, CONFIG_BUSY, SLICE_RANGE, DUPLICATE, ACCEPTED };
  send_t: enum { SEND_BEAT, SEND_CONFIG, SEND_DUPLICATE, SEND_BUSY_CONFIG };

  value_t: record
    kind: value_kind;
    entry: slot_t;
    gen: gen_t;
    mask: 0..15;
  end;

  entry_t: record
    present: array [slice_t] of boolean;
    done: boolean;
    pair: array [pair_t] of pair_state;
    flip: bank_t;
  end;

  config_t: record
    four: boolean;
    tile: tile_t;
  end;

  packet_t: record
    config: boolean;
    slot: slot_t;
    slice: slice_t;
    gen: gen_t;
    four: boolean;
    tile: tile_t;
    intent: send_t;
  end;

  beat_t: record
    slot: slot_t;
    slice: slice_t;
    gen: gen_t;
  end;

  sum_entry_t: record
    state: sum_state;
    data: value_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind;
    entry: slot_t;
    pair: pair_t;
    bank: bank_t;
    write_back: bank_t;
    tile: tile_t;
    reserved: boolean;
    sum_index: ob_t;
    chained: boolean;
    data: value_t;
  end;

  pair_write_t: record
    valid: boolean;
    entry: slot_t;
    clear_entry: boolean;
    pair: pair_t;
    state: pair_state;
    flip: bank_t;
  end;

  present_write_t: record
    valid: boolean;
    entry: slot_t;
    slice: slice_t;
  end;

  root_t: record
    data: value_t;
    tile: tile_t;
  end;

var
  scoreboard: array [slot_t] of entry_t;
  config: array [slot_t] of config_t;
  drain: array [slot_t] of drain_t;
  bank: array [bank_t] of array [slot_t] of value_t;
  skid: array [0..1] of packet_t;
  skid_count: 0..2;
  ob_beat: array [ob_t] of beat_t;
  ob_count: ob_count_t;
  ob_sum: array [ob_t] of sum_entry_t;
  ops: array [age_t] of op_t;
  g_pair: pair_write_t;
  g_present: present_write_t;
  candidate_valid: boolean;
  candidate: slot_t;
  last_issued: slot_t;
  credits: credit_t;
  fifo: array [fifo_t] of root_t;
  fifo_count: 0..FIFO_ENTRIES;
  port: root_t;
  port_valid: boolean;

  -- checker and sender state
  gen: array [slot_t] of gen_t;
  sent: array [slot_t] of array [slice_t] of boolean;
  config_sent: array [slot_t] of boolean;
  departed: array [slot_t] of array [gen_t] of boolean;
  extra_left: 0..EXTRA_PACKETS;
  next_tile_sent: 0..NEXT_TILE_BEATS;
  finished: boolean;

-- test plan: one beat per slot, slots 0 and 1 four slices, slot 2 two slices
function plan_four(s: slot_t; g: gen_t): boolean;
begin
  return s != 2;
end;

function plan_tile(s: slot_t; g: gen_t): tile_t;
begin
  if s = 2 then
    return 3;
  endif;
  return s + g;
end;

function plan_needs_config(s: slot_t; g: gen_t): boolean;
begin
  return (s = 0 & g = 1) | (s = 2 & g = 0);
end;

function plan_has_next_tile(s: slot_t): boolean;
begin
  return s = 0 & NEXT_TILE_BEATS > 0;
end;

-- mapping
function bit_xor(a: 0..1; b: 0..1): 0..1;
begin
  return a = b ? 0 : 1;
end;

function pair_of(e: slot_t; i: slice_t): pair_t;
begin
  if config[e].four then
    return i / 2;
  endif;
  return 0;
end;

function partial_value(s: slot_t; i: slice_t; g: gen_t): value_t;
var v: value_t;
begin
  v.kind := PARTIAL;
  v.entry := s;
  v.gen := g;
  v.mask := 1 << i;
  return v;
end;

-- scoreboard as seen by I1, with the pending G write bypassed
function view_pair(e: slot_t; p: pair_t): pair_state;
begin
  if g_pair.valid & g_pair.entry = e then
    if g_pair.clear_entry then
      return EMPTY;
    endif;
    if g_pair.pair = p then
      return g_pair.state;
    endif;
  endif;
  return scoreboard[e].pair[p];
end;

-- only read while a pair of the entry holds something
function view_flip(e: slot_t): bank_t;
begin
  if g_pair.valid & g_pair.entry = e & !g_pair.clear_entry then
    return g_pair.flip;
  endif;
  return scoreboard[e].flip;
end;

function view_present(e: slot_t; i: slice_t): boolean;
begin
  if g_pair.valid & g_pair.entry = e & g_pair.clear_entry then
    return false;
  endif;
  if g_present.valid & g_present.entry = e & g_present.slice = i then
    return true;
  endif;
  return scoreboard[e].present[i];
end;

function view_done(e: slot_t): boolean;
begin
  return scoreboard[e].done | (g_pair.valid & g_pair.entry = e & g_pair.clear_entry);
end;

function view_idle(s: slot_t): boolean;
begin
  for i: slice_t do
    if view_present(s, i) then
      return false;
    endif;
  endfor;
  return !view_done(s) & drain[s] = 0;
end;

-- reservations
-- a chained pair add writes nothing back, but its slot stays booked
function writeback_at(k: age_t; b: bank_t): boolean;
begin
  return ops[k].valid & ops[k].kind = ADD_WB & ops[k].write_back = b;
end;

function bank_busy_near(b: bank_t): boolean;
begin
  return writeback_at(6, b)
       | (ops[4].valid & ops[4].kind = CHAIN_BANK & ops[4].bank != b);
end;

function bank_busy_far(b: bank_t): boolean;
begin
  return writeback_at(2, b);
end;

function adder_busy(): boolean;
begin
  return ops[4].valid & (ops[4].kind = CHAIN_BANK | ops[4].kind = CHAIN_OB);
end;

function partner_age(e: slot_t; q: pair_t): age_or_none;
begin
  for k: age_t do
    if ops[k].valid & ops[k].kind = ADD_WB & ops[k].entry = e & ops[k].pair = q then
      return k;
    endif;
  endfor;
  return 0;
end;

function sums_held(): ob_count_t;
var n: ob_count_t;
begin
  n := 0;
  for k: ob_t do
    if ob_sum[k].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ob_free(): ob_count_t;
begin
  return OB_ENTRIES - ob_count - sums_held();
end;

function free_sum_index(): ob_t;
begin
  for k: ob_t do
    if ob_sum[k].state = FREE then
      return k;
    endif;
  endfor;
  error "no free ordering buffer entry to reserve";
end;

-- what a beat would do if decided now
procedure plan_beat(e: slot_t; i: slice_t; s_in: 0..1; preference: bank_t;
                    var kind: op_kind; var ok: boolean; var reserve: boolean; var partner: age_or_none;
                    var b: bank_t; var write_back: bank_t);
var p: pair_t; state: pair_state; other: pair_state; age: age_or_none;
begin
  p := pair_of(e, i);
  state := view_pair(e, p);
  other := view_pair(e, 1 - p);
  reserve := false;
  partner := 0;
  undefine write_back;

  if state = EMPTY then
    kind := WRITE;
    if other = EMPTY then
      b := preference;
      if bank_busy_near(b) then
        b := 1 - b;
      endif;
    else
      b := bit_xor(p, view_flip(e));
    endif;
    ok := !bank_busy_near(b);
  elsif state = HELD then
    b := bit_xor(p, view_flip(e));
    ok := !bank_busy_near(b) & !adder_busy();
    if !config[e].four then
      kind := ROOT2;
      ok := ok & credits > 0;
    else
      age := partner_age(e, 1 - p);
      if credits > 0 & (other = SUM | (other = BUSY & age = 7)) & !bank_busy_far(1 - b) then
        kind := CHAIN_BANK;
      elsif credits > 0 & other = BUSY & age >= 1 & age <= 6 & ops[age].reserved then
        kind := CHAIN_OB;
        partner := age;
      else
        kind := ADD_WB;
        write_back := other = EMPTY ? 1 - b : b;
        reserve := (other = EMPTY | other = HELD) & ob_free() >= 2 + s_in;
      endif;
    endif;
  else
    error "accepted beat for a pair that is busy or holds its sum";
  endif;
end;

function classify(packet: packet_t): class_t;
var slices: 0..4;
begin
  if packet.config then
    if view_idle(packet.slot) then
      return CONFIG_APPLIED;
    endif;
    return CONFIG_BUSY;
  endif;
  slices := config[packet.slot].four ? 4 : 2;
  if packet.slice >= slices then
    return SLICE_RANGE;
  endif;
  if view_present(packet.slot, packet.slice) | view_done(packet.slot) then
    return DUPLICATE;
  endif;
  return ACCEPTED;
end;

-- adder operand checks
function pair_add(a: value_t; b: value_t): value_t;
var v: value_t;
begin
  assert a.kind = PARTIAL & b.kind = PARTIAL "pair add on something other than two partials";
  assert a.entry = b.entry & a.gen = b.gen "pair add mixes entries or tiles";
  assert ((a.mask | b.mask) = 3) | ((a.mask | b.mask) = 12) "pair add of two slices from different pairs";
  assert a.mask != b.mask "pair add of one slice twice";
  v := a;
  v.kind := PAIR_SUM;
  v.mask := a.mask | b.mask;
  return v;
end;

function root_add(a: value_t; b: value_t): value_t;
var v: value_t;
begin
  assert a.kind = PAIR_SUM & b.kind = PAIR_SUM "root add on something other than two pair sums";
  assert a.entry = b.entry & a.gen = b.gen "root add mixes entries or tiles";
  assert (a.mask | b.mask) = 15 "root add of the same pair twice";
  v := a;
  v.kind := ROOT;
  v.mask := 15;
  return v;
end;

procedure bank_read(b: bank_t; e: slot_t; var v: value_t);
begin
  assert !isundefined(bank[b][e].kind) "read of a bank word that holds no live value";
  assert bank[b][e].entry = e "bank word holds another entry";
  v := bank[b][e];
  undefine bank[b][e];
end;

procedure bank_write(b: bank_t; e: slot_t; v: value_t);
begin
  assert isundefined(bank[b][e].kind) "write over a live bank word";
  bank[b][e] := v;
end;

procedure root_leaves(root: root_t);
begin
  assert root.data.kind = ROOT "egress carries something other than a root";
  assert root.data.mask = (plan_four(root.data.entry, root.data.gen) ? 15 : 3) "root is missing partials";
  assert root.tile = plan_tile(root.data.entry, root.data.gen) "root carries the wrong tile number";
  assert !departed[root.data.entry][root.data.gen] "root leaves twice";
  departed[root.data.entry][root.data.gen] := true;
end;

function free_bank(e: slot_t; i: slice_t): boolean;
var p: pair_t;
begin
  p := pair_of(e, i);
  return view_pair(e, p) = EMPTY & view_pair(e, 1 - p) = EMPTY;
end;

-- a candidate of this cycle is a first partial with a free bank
function preference_read(): boolean;
begin
  if ob_count > 0 then
    if free_bank(ob_beat[0].slot, ob_beat[0].slice) then
      return true;
    endif;
  endif;
  if ob_count > 1 then
    if free_bank(ob_beat[1].slot, ob_beat[1].slice) then
      return true;
    endif;
  endif;
  if skid_count > 0 then
    if classify(skid[0]) = ACCEPTED then
      return free_bank(skid[0].slot, skid[0].slice);
    endif;
  endif;
  return false;
end;

-- one clock cycle
procedure cycle(offer: boolean; packet: packet_t; ready: boolean; preference: bank_t);
var
  s_class: class_t;
  s_kind: op_kind; s_ok: boolean; s_reserve: boolean; s_partner: age_or_none;
  s_bank: bank_t; s_write_back: bank_t;
  h_kind: op_kind; h_ok: boolean; h_reserve: boolean; h_partner: age_or_none;
  h_bank: bank_t; h_write_back: bank_t;
  h2_kind: op_kind; h2_ok: boolean; h2_reserve: boolean; h2_partner: age_or_none;
  h2_bank: bank_t; h2_write_back: bank_t;
  r_ok: boolean;
  s_in: 0..1;
  source: source_t;
  new_op: op_t;
  s_moves: boolean;
  s_leaves: boolean;
  reserve: boolean;
  partner: age_or_none;
  found: boolean;
  next_candidate: slot_t;
  e: slot_t;
  b: bank_t;
  near_access: array [bank_t] of 0..3;
  a1_ops: 0..3;
  pushes: 0..2;
  arrival: root_t;
  arriving: boolean;
  port_free: boolean;
  port_loads: boolean;
  other: value_t;
  sum_update: pair_write_t;
  clear_done: array [slot_t] of boolean;
  beat: beat_t;
  taken: ob_t;
  free_write: boolean;
  previous: age_or_none;
  left_word: boolean;
begin
  -- candidate still root-ready
  if candidate_valid then
    assert scoreboard[candidate].pair[0] = SUM & scoreboard[candidate].pair[1] = SUM
      "root-ready candidate is no longer root-ready";
  endif;

  -- root-ready search on the registered scoreboard
  -- an R in G still reads root-ready until its clear lands, so its entry is masked
  found := false;
  next_candidate := last_issued;
  for k := 1 to SLOTS do
    e := (last_issued + k) % SLOTS;
    if !found & config[e].four & scoreboard[e].pair[0] = SUM & scoreboard[e].pair[1] = SUM
       & !(SEARCH_SEES_G & ops[1].valid & ops[1].kind = READY_ROOT & ops[1].entry = e) then
      found := true;
      next_candidate := e;
    endif;
  endfor;

  -- candidates
  r_ok := candidate_valid & !bank_busy_near(0) & !bank_busy_near(1) & !adder_busy() & credits > 0;

  s_class := NO_PACKET;
  if skid_count > 0 then
    s_class := classify(skid[0]);
  endif;
  s_in := (s_class = ACCEPTED & ob_free() >= 1) ? 1 : 0;

  h_ok := false;
  if ob_count > 0 then
    plan_beat(ob_beat[0].slot, ob_beat[0].slice, s_in, preference, h_kind, h_ok, h_reserve,
              h_partner, h_bank, h_write_back);
  endif;

  h2_ok := false;
  if ob_count > 1 then
    plan_beat(ob_beat[1].slot, ob_beat[1].slice, s_in, preference, h2_kind, h2_ok, h2_reserve,
              h2_partner, h2_bank, h2_write_back);
  endif;

  s_ok := false;
  if s_class = ACCEPTED then
    plan_beat(skid[0].slot, skid[0].slice, 0, preference, s_kind, s_ok, s_reserve, s_partner,
              s_bank, s_write_back);
  endif;

  -- decision
  source := NO_DECISION;
  if r_ok then
    source := FROM_R;
  elsif h_ok then
    source := FROM_H;
  elsif h2_ok then
    source := FROM_H2;
  elsif s_ok then
    source := FROM_S;
  endif;

  s_moves := s_class = ACCEPTED & source != FROM_S & ob_free() >= 1;
  s_leaves := s_class != NO_PACKET & (s_class != ACCEPTED | source = FROM_S | s_moves);

  -- classification outcome against what the sender meant
  switch s_class
  case CONFIG_APPLIED:
    assert skid[0].intent = SEND_CONFIG "configuration dropped or applied to a busy slot";
  case CONFIG_BUSY:
    assert skid[0].intent = SEND_BUSY_CONFIG "configuration for an idle slot reported busy";
  case SLICE_RANGE:
    error "beat dropped as out of range";
  case DUPLICATE:
    assert skid[0].intent = SEND_DUPLICATE "beat dropped as duplicate";
  case ACCEPTED:
    assert skid[0].intent = SEND_BEAT "erroneous beat accepted";
  else
  endswitch;

  -- new op record, with only the fields its kind uses
  undefine new_op;
  new_op.valid := source != NO_DECISION;
  if source = FROM_R then
    new_op.kind := READY_ROOT;
    new_op.entry := candidate;
  elsif source != NO_DECISION then
    if source = FROM_H then
      beat := ob_beat[0];
      new_op.kind := h_kind;
      new_op.bank := h_bank;
      if h_kind = ADD_WB then
        new_op.write_back := h_write_back;
      endif;
      reserve := h_reserve;
      partner := h_partner;
    elsif source = FROM_H2 then
      beat := ob_beat[1];
      new_op.kind := h2_kind;
      new_op.bank := h2_bank;
      if h2_kind = ADD_WB then
        new_op.write_back := h2_write_back;
      endif;
      reserve := h2_reserve;
      partner := h2_partner;
    else
      beat.slot := skid[0].slot;
      beat.slice := skid[0].slice;
      beat.gen := skid[0].gen;
      new_op.kind := s_kind;
      new_op.bank := s_bank;
      if s_kind = ADD_WB then
        new_op.write_back := s_write_back;
      endif;
      reserve := s_reserve;
      partner := s_partner;
    endif;
    new_op.entry := beat.slot;
    new_op.pair := pair_of(beat.slot, beat.slice);
    new_op.data := partial_value(beat.slot, beat.slice, beat.gen);
    if new_op.kind = ADD_WB then
      new_op.chained := false;
      new_op.reserved := reserve;
      if reserve then
        new_op.sum_index := free_sum_index();
      endif;
    endif;
    if new_op.kind = CHAIN_OB then
      new_op.sum_index := ops[partner].sum_index;
    endif;
  endif;
  if new_op.valid & new_op.kind != WRITE & new_op.kind != ADD_WB then
    new_op.tile := config[new_op.entry].tile;
  endif;

  -- cases the run must reach
  cover "root-ready entry issues" source = FROM_R;
  cover "chain through the ordering buffer" new_op.valid & new_op.kind = CHAIN_OB;
  cover "chain through the bank, partner at age 7"
    new_op.valid & new_op.kind = CHAIN_BANK & view_pair(new_op.entry, 1 - new_op.pair) = BUSY;
  cover "chain through the bank, partner sum written"
    new_op.valid & new_op.kind = CHAIN_BANK & view_pair(new_op.entry, 1 - new_op.pair) = SUM;
  cover "chain through the ordering buffer, partner just decided"
    new_op.valid & new_op.kind = CHAIN_OB & partner = 1;
  cover "chain through the ordering buffer, partner leaves next cycle"
    new_op.valid & new_op.kind = CHAIN_OB & partner = 6;
  cover "pair add reserves an entry" new_op.valid & new_op.kind = ADD_WB & reserve;
  cover "pair add finds no entry to reserve"
    new_op.valid & new_op.kind = ADD_WB & !reserve & view_pair(new_op.entry, 1 - new_op.pair) = HELD;
  cover "two-slice root waits for a credit" ob_count > 0 & credits = 0 & !h_ok & h_kind = ROOT2;
  cover "head waits for a bank"
    ob_count > 0 & !h_ok & bank_busy_near(h_bank);
  cover "head waits for the adder" ob_count > 0 & !h_ok & h_kind != WRITE & adder_busy();
  cover "skid beat passes the ordering buffer" source = FROM_S & ob_count > 0;
  cover "unused write-back slot of a chained add holds the head back"
    ob_count > 0 & !h_ok & ops[6].valid & ops[6].kind = ADD_WB & ops[6].chained
    & ops[6].write_back = h_bank;
  cover "skid beat joins the ordering buffer beside a head decision" source = FROM_H & s_moves;
  cover "search moves to another root-ready entry" found & candidate_valid & candidate != next_candidate;
  cover "skid and head on one entry" ob_count > 0 & s_class = ACCEPTED & skid[0].slot = ob_beat[0].slot;
  cover "ingress held" skid_count = 2;
  cover "configuration applied" s_class = CONFIG_APPLIED;
  cover "configuration refused while the first beat is in G"
    s_class = CONFIG_BUSY & g_present.valid & g_present.entry = skid[0].slot;
  cover "duplicate refused while its original is in G"
    s_class = DUPLICATE & g_present.valid & g_present.entry = skid[0].slot & g_present.slice = skid[0].slice;
  cover "duplicate refused while its entry clear is in G"
    s_class = DUPLICATE & g_pair.valid & g_pair.entry = skid[0].slot & g_pair.clear_entry;
  cover "next tile accepted" s_class = ACCEPTED & skid[0].gen = 1;
  cover "egress full and stalled" port_valid & fifo_count = FIFO_ENTRIES & !ready;

  free_write := new_op.valid & new_op.kind = WRITE;
  if free_write then
    free_write := view_pair(new_op.entry, 1 - new_op.pair) = EMPTY;
  endif;
  cover "first partial of pair 0 takes bank 1" free_write & new_op.pair = 0 & new_op.bank = 1;
  cover "first partial takes the other bank, the preferred one busy"
    free_write & new_op.bank != preference;

  -- write records live to age 2
  previous := 0;
  if free_write then
    for j := 2 to 1 by -1 do
      if ops[j].valid then
        if ops[j].kind = WRITE then
          previous := j;
        endif;
      endif;
    endfor;
  endif;
  if previous > 0 then
    cover "first partial takes the bank that a fixed write just took"
      new_op.bank = preference & ops[previous].bank = new_op.bank
      & view_pair(ops[previous].entry, 1 - ops[previous].pair) != EMPTY;
  endif;

  -- the pair add reads its partial at age 2, and this write lands two cycles later
  left_word := false;
  if new_op.valid & new_op.kind = WRITE then
    for j := 1 to 2 do
      if ops[j].valid then
        if ops[j].kind = ADD_WB & ops[j].entry = new_op.entry & ops[j].pair != new_op.pair
           & ops[j].bank = new_op.bank then
          left_word := true;
        endif;
      endif;
    endfor;
  endif;
  cover "first partial goes to the word that the other pair's add reads" left_word;

  -- bank slot and adder slot of this cycle
  for x: bank_t do
    near_access[x] := 0;
  endfor;
  a1_ops := 0;
  pushes := 0;
  undefine arrival;
  for k: age_t do
    if ops[k].valid then
      e := ops[k].entry;
      if k = 2 & ops[k].kind != READY_ROOT | k = 6 & ops[k].kind = CHAIN_BANK then
        b := ops[k].bank;
      endif;
      if k = 2 then
        switch ops[k].kind
        case WRITE:
          near_access[b] := near_access[b] + 1;
        case READY_ROOT:
          near_access[0] := near_access[0] + 1;
          near_access[1] := near_access[1] + 1;
        else
          near_access[b] := near_access[b] + 1;
        endswitch;
      endif;
      if k = 6 & ops[k].kind = CHAIN_BANK then
        near_access[1 - b] := near_access[1 - b] + 1;
      endif;
      if k = 8 & ops[k].kind = ADD_WB & !ops[k].chained then
        near_access[ops[k].write_back] := near_access[ops[k].write_back] + 1;
      endif;
      if k = 4 & ops[k].kind != WRITE then
        a1_ops := a1_ops + 1;
      endif;
      if k = 8 & (ops[k].kind = CHAIN_BANK | ops[k].kind = CHAIN_OB) then
        a1_ops := a1_ops + 1;
      endif;
    endif;
  endfor;
  for x: bank_t do
    assert near_access[x] <= 1 "two accesses in one bank slot";
  endfor;
  assert a1_ops <= 1 "two adder ops in one A1 slot";

  -- bank accesses, adder exits and the SUM update
  sum_update.valid := false;
  for k: age_t do
    if ops[k].valid then
      e := ops[k].entry;
      if k = 2 & ops[k].kind != READY_ROOT | k = 6 & ops[k].kind = CHAIN_BANK then
        b := ops[k].bank;
      endif;

      if k = 2 then
        switch ops[k].kind
        case WRITE:
          bank_write(b, e, ops[k].data);
        case READY_ROOT:
          bank_read(0, e, ops[k].data);
          bank_read(1, e, other);
          ops[k].data := root_add(ops[k].data, other);
        case ROOT2:
          bank_read(b, e, other);
          ops[k].data := pair_add(ops[k].data, other);
          ops[k].data.kind := ROOT;
        else
          bank_read(b, e, other);
          ops[k].data := pair_add(ops[k].data, other);
        endswitch;
      endif;

      if k = 6 & ops[k].kind = CHAIN_BANK then
        bank_read(1 - b, e, other);
        ops[k].data := root_add(ops[k].data, other);
      endif;

      if k = 7 then
        switch ops[k].kind
        case ROOT2, READY_ROOT:
          arrival.data := ops[k].data;
          arrival.tile := ops[k].tile;
          pushes := pushes + 1;
        case ADD_WB:
          if ops[k].chained then
            assert ob_sum[ops[k].sum_index].state = RESERVED "chained sum has no reserved entry";
            ob_sum[ops[k].sum_index].state := FILLED;
            ob_sum[ops[k].sum_index].data := ops[k].data;
          else
            assert scoreboard[e].pair[ops[k].pair] = BUSY "pair sum returns to a pair that is not busy";
            sum_update.valid := true;
            sum_update.entry := e;
            sum_update.clear_entry := false;
            sum_update.pair := ops[k].pair;
            sum_update.state := SUM;
            if ops[k].reserved then
              ob_sum[ops[k].sum_index].state := FREE;
              undefine ob_sum[ops[k].sum_index].data;
            endif;
          endif;
        case CHAIN_OB:
          assert ob_sum[ops[k].sum_index].state = FILLED "partner sum not in the ordering buffer at the root add";
          ops[k].data := root_add(ops[k].data, ob_sum[ops[k].sum_index].data);
          ob_sum[ops[k].sum_index].state := FREE;
          undefine ob_sum[ops[k].sum_index].data;
        else
        endswitch;
      endif;

      if k = 8 & ops[k].kind = ADD_WB & !ops[k].chained then
        cover "pair sum written into the entry's other word"
          scoreboard[e].pair[1 - ops[k].pair] = EMPTY & !scoreboard[e].done;
        bank_write(ops[k].write_back, e, ops[k].data);
      endif;

      if k = 11 & (ops[k].kind = CHAIN_BANK | ops[k].kind = CHAIN_OB) then
        arrival.data := ops[k].data;
        arrival.tile := ops[k].tile;
        pushes := pushes + 1;
      endif;
    endif;
  endfor;
  assert pushes <= 1 "two roots leave the adder in one cycle";

  -- scoreboard writes at the end of the cycle: G, then the SUM update
  if g_present.valid then
    scoreboard[g_present.entry].present[g_present.slice] := true;
  endif;
  if g_pair.valid then
    e := g_pair.entry;
    if g_pair.clear_entry then
      assert !(sum_update.valid & sum_update.entry = e) "entry cleared while its other pair sum returns";
      for i: slice_t do
        scoreboard[e].present[i] := false;
      endfor;
      scoreboard[e].done := true;
      scoreboard[e].pair[0] := EMPTY;
      scoreboard[e].pair[1] := EMPTY;
      undefine scoreboard[e].flip;
    else
      assert !(sum_update.valid & sum_update.entry = e & sum_update.pair = g_pair.pair) "two writes to one pair state";
      scoreboard[e].pair[g_pair.pair] := g_pair.state;
      scoreboard[e].flip := g_pair.flip;
    endif;
  endif;
  if sum_update.valid then
    scoreboard[sum_update.entry].pair[sum_update.pair] := SUM;
  endif;

  -- drain timers
  for s: slot_t do
    clear_done[s] := false;
    -- slots that take no second tile keep their done bits, to keep the state space small
    if !plan_has_next_tile(s) then
    elsif drain[s] = 0 then
      if scoreboard[s].done then
        drain[s] := DRAIN_CYCLES;
      endif;
    else
      if drain[s] = 1 then
        clear_done[s] := true;
      endif;
      drain[s] := drain[s] - 1;
    endif;
  endfor;
  for s: slot_t do
    if clear_done[s] then
      scoreboard[s].done := false;
    endif;
  endfor;

  -- G takes this cycle's decision and classification
  undefine g_pair;
  g_pair.valid := false;
  if new_op.valid & new_op.kind != READY_ROOT then
    g_pair.valid := true;
    g_pair.entry := new_op.entry;
    g_pair.clear_entry := false;
    g_pair.pair := new_op.pair;
    switch new_op.kind
    case WRITE:
      g_pair.state := HELD;
      g_pair.flip := bit_xor(new_op.pair, new_op.bank);
    case ADD_WB:
      g_pair.state := BUSY;
      g_pair.flip := bit_xor(new_op.pair, new_op.write_back);
    else
      g_pair.clear_entry := true;
      undefine g_pair.pair;
    endswitch;
  elsif new_op.valid then
    g_pair.valid := true;
    g_pair.entry := new_op.entry;
    g_pair.clear_entry := true;
  endif;

  undefine g_present;
  g_present.valid := false;
  if source = FROM_S | s_moves then
    g_present.valid := true;
    g_present.entry := skid[0].slot;
    g_present.slice := skid[0].slice;
  endif;

  -- op records age by one
  for k := LAST_AGE to 2 by -1 do
    ops[k] := ops[k - 1];
  endfor;
  ops[1] := new_op;
  if new_op.valid & new_op.kind = CHAIN_OB then
    ops[partner + 1].chained := true;
  endif;

  -- records past their last use are dropped
  for k: age_t do
    if ops[k].valid then
      switch ops[k].kind
      case WRITE:
        ops[k].valid := k <= 2;
      case ROOT2, READY_ROOT:
        ops[k].valid := k <= 7;
      case ADD_WB:
        ops[k].valid := k <= 8;
      else
      endswitch;
      if (ops[k].kind = ROOT2 | ops[k].kind = CHAIN_OB | ops[k].kind = ADD_WB) & k > 2
         | ops[k].kind = CHAIN_BANK & k > 6 then
        undefine ops[k].bank;
      endif;
    endif;
    if !ops[k].valid then
      undefine ops[k];
      ops[k].valid := false;
    endif;
  endfor;

  -- ordering buffer
  if source = FROM_H | source = FROM_H2 then
    taken := source = FROM_H ? 0 : 1;
    for k: ob_t do
      if k >= taken & k < OB_ENTRIES - 1 then
        ob_beat[k] := ob_beat[k + 1];
      endif;
    endfor;
    undefine ob_beat[OB_ENTRIES - 1];
    ob_count := ob_count - 1;
  endif;
  if new_op.valid & new_op.kind = ADD_WB & reserve then
    ob_sum[new_op.sum_index].state := RESERVED;
  endif;
  if s_moves then
    ob_beat[ob_count].slot := skid[0].slot;
    ob_beat[ob_count].slice := skid[0].slice;
    ob_beat[ob_count].gen := skid[0].gen;
    ob_count := ob_count + 1;
  endif;
  assert ob_count + sums_held() <= OB_ENTRIES "ordering buffer overflow";

  -- configuration table
  if s_class = CONFIG_APPLIED then
    config[skid[0].slot].four := skid[0].four;
    config[skid[0].slot].tile := skid[0].tile;
  endif;

  -- ingress skid
  if s_leaves then
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
  endif;
  if offer then
    skid[skid_count] := packet;
    skid_count := skid_count + 1;
  endif;

  -- credits and egress
  if new_op.valid & (new_op.kind = ROOT2 | new_op.kind = READY_ROOT
                     | new_op.kind = CHAIN_BANK | new_op.kind = CHAIN_OB) then
    assert credits > 0 "root issued without a credit";
    credits := credits - 1;
  endif;
  if port_valid & ready then
    root_leaves(port);
    credits := credits + 1;
  endif;

  -- egress FIFO and port register
  arriving := pushes = 1;
  port_free := !port_valid | ready;
  port_loads := port_free & (fifo_count > 0 | arriving);
  if arriving & (fifo_count > 0 | !port_free) then
    assert fifo_count < FIFO_ENTRIES "egress FIFO overflow";
    cover "root waits in the egress FIFO" true;
  endif;

  if port_free & fifo_count > 0 then
    port := fifo[0];
    for k: fifo_t do
      if k < FIFO_ENTRIES - 1 then
        fifo[k] := fifo[k + 1];
      endif;
    endfor;
    undefine fifo[FIFO_ENTRIES - 1];
    fifo_count := fifo_count - 1;
  elsif port_free & arriving then
    port := arrival;
    arriving := false;
  endif;

  if arriving then
    fifo[fifo_count] := arrival;
    fifo_count := fifo_count + 1;
  endif;
  port_valid := port_loads | (port_valid & !ready);
  if !port_valid then
    undefine port;
  endif;

  -- root-ready candidate for the next cycle
  if source = FROM_R then
    last_issued := candidate;
  endif;
  candidate_valid := found & source != FROM_R;
  if candidate_valid then
    candidate := next_candidate;
  else
    undefine candidate;
  endif;
end;

-- sender
function all_sent(s: slot_t): boolean;
begin
  for i: slice_t do
    if !sent[s][i] & i < (plan_four(s, gen[s]) ? 4 : 2) then
      return false;
    endif;
  endfor;
  return true;
end;

function skid_holds(s: slot_t): boolean;
begin
  for k := 0 to 1 do
    if k < skid_count then
      if skid[k].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function next_tile_open(s: slot_t): boolean;
begin
  return gen[s] = 0 & plan_has_next_tile(s) & all_sent(s) & view_idle(s) & !skid_holds(s);
end;

-- a stray packet rides right behind a beat of its own slot, so it is classified just after it
function stays_busy(s: slot_t): boolean;
begin
  return skid_count = 1 & skid[0].slot = s & skid[0].intent = SEND_BEAT;
end;

function can_send(s: slot_t; i: slice_t; what: send_t): boolean;
begin
  switch what
  case SEND_CONFIG:
    return i = 0 & ((plan_needs_config(s, gen[s]) & !config_sent[s] & gen[s] = 0) | next_tile_open(s));
  case SEND_BEAT:
    return (forall t: slot_t do config_sent[t] | !plan_needs_config(t, 0) endforall)
         & (config_sent[s] | !plan_needs_config(s, gen[s])) & !sent[s][i]
         & (i % 2 = 0 | sent[s][i - 1])
         & i < (plan_four(s, gen[s]) ? 4 : 2)
         & (gen[s] = 0 | next_tile_sent < NEXT_TILE_BEATS);
  case SEND_DUPLICATE:
    return extra_left > 0 & s = STRAY_SLOT & sent[s][i] & stays_busy(s);
  case SEND_BUSY_CONFIG:
    return extra_left > 0 & s = STRAY_SLOT & i = 0 & stays_busy(s);
  endswitch;
end;

procedure make_packet(s: slot_t; i: slice_t; what: send_t; var packet: packet_t);
begin
  if what = SEND_CONFIG & gen[s] = 0 & next_tile_open(s) then
    gen[s] := 1;
    for j: slice_t do
      sent[s][j] := false;
    endfor;
  endif;
  packet.config := what = SEND_CONFIG | what = SEND_BUSY_CONFIG;
  packet.slot := s;
  packet.slice := i;
  packet.gen := gen[s];
  packet.four := plan_four(s, gen[s]);
  packet.tile := plan_tile(s, gen[s]);
  packet.intent := what;
  switch what
  case SEND_CONFIG:
    config_sent[s] := true;
  case SEND_BEAT:
    sent[s][i] := true;
    if gen[s] = 1 then
      next_tile_sent := next_tile_sent + 1;
    endif;
  else
    extra_left := extra_left - 1;
  endswitch;
  if packet.config then
    undefine packet.slice;
  else
    undefine packet.four;
    undefine packet.tile;
  endif;
end;

startstate
begin
  for s: slot_t do
    for i: slice_t do
      scoreboard[s].present[i] := false;
      sent[s][i] := false;
    endfor;
    scoreboard[s].done := false;
    scoreboard[s].pair[0] := EMPTY;
    scoreboard[s].pair[1] := EMPTY;
    undefine scoreboard[s].flip;
    config[s].four := true;
    config[s].tile := s;
    drain[s] := 0;
    gen[s] := 0;
    config_sent[s] := false;
    departed[s][0] := false;
    departed[s][1] := false;
  endfor;
  undefine bank;
  undefine skid;
  skid_count := 0;
  undefine ob_beat;
  ob_count := 0;
  for k: ob_t do
    ob_sum[k].state := FREE;
    undefine ob_sum[k].data;
  endfor;
  for k: age_t do
    undefine ops[k];
    ops[k].valid := false;
  endfor;
  undefine g_pair;
  g_pair.valid := false;
  undefine g_present;
  g_present.valid := false;
  candidate_valid := false;
  undefine candidate;
  last_issued := SLOTS - 1;
  credits := CREDITS;
  undefine fifo;
  fifo_count := 0;
  undefine port;
  port_valid := false;
  extra_left := EXTRA_PACKETS;
  next_tile_sent := 0;
  finished := false;
end;

-- the write preference is not held but chosen in every cycle, which covers any rule for it
-- preference 1 is offered only when a candidate reads it, so that no cycle is fired twice
ruleset ready: boolean; preference: bank_t do
  rule "no beat offered"
    (!ready | port_valid) & (preference = 0 | preference_read())
  ==>
  var packet: packet_t;
  begin
    undefine packet;
    cycle(false, packet, ready, preference);
  end;
end;

ruleset ready: boolean; preference: bank_t; s: slot_t; i: slice_t; what: send_t do
  rule "beat taken"
    (!ready | port_valid) & skid_count <= 1 & can_send(s, i, what)
    & (preference = 0 | preference_read())
  ==>
  var packet: packet_t;
  begin
    make_packet(s, i, what, packet);
    cycle(true, packet, ready, preference);
  end;
end;

function roots_in_flight(): credit_t;
var n: credit_t;
begin
  n := 0;
  for k: age_t do
    if ops[k].valid then
      if (k <= 7 & (ops[k].kind = ROOT2 | ops[k].kind = READY_ROOT))
         | ops[k].kind = CHAIN_BANK | ops[k].kind = CHAIN_OB then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "credits are conserved"
  credits + fifo_count + (port_valid ? 1 : 0) + roots_in_flight() = CREDITS;

-- deadlock check
function complete(): boolean;
begin
  return (forall s: slot_t do departed[s][0] endforall)
       & skid_count = 0 & ob_count = 0 & fifo_count = 0 & !port_valid
       & (forall k: age_t do !ops[k].valid endforall)
       & (forall k: ob_t do ob_sum[k].state = FREE endforall);
end;

-- a state that every input leaves unchanged counts as a deadlock, so a finished state toggles a
-- flag to tell itself apart
rule "all work done"
  complete()
==>
begin
  finished := !finished;
end;

cover "all work done" complete();
