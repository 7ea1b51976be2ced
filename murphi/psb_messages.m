const
  SLOTS: 2;
  OB_ENTRIES: 3;
  CREDITS: 2;
  ADDER_SLOTS: 3;
  EXTRA_PACKETS: 2;

type
  slot_t: 0..SLOTS-1;
  slice_t: 0..3;
  pair_t: 0..1;
  bank_t: 0..1;
  gen_t: 0..1;
  tile_t: 0..3;
  ob_t: 0..OB_ENTRIES-1;
  ob_count_t: 0..OB_ENTRIES;
  adder_t: 0..ADDER_SLOTS-1;
  adder_count_t: 0..ADDER_SLOTS;
  credit_t: 0..CREDITS;

  pair_state: enum { EMPTY, HELD, BUSY, SUM };
  value_kind: enum { PARTIAL, PAIR_SUM, ROOT };
  op_kind: enum { ADD_WB, ROOT2, READY_ROOT, CHAIN_BANK, CHAIN_OB, CHAIN_ROOT };
  sum_state: enum { FREE, RESERVED, FILLED };
  send_t: enum { SEND_BEAT, SEND_CONFIG, SEND_DUPLICATE, SEND_OUT_OF_RANGE, SEND_BUSY_CONFIG };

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
    partner: value_t;
  end;

  root_t: record
    data: value_t;
    tile: tile_t;
  end;

var
  scoreboard: array [slot_t] of entry_t;
  config: array [slot_t] of config_t;
  bank: array [bank_t] of array [slot_t] of value_t;
  skid: array [0..1] of packet_t;
  skid_count: 0..2;
  ob_beat: array [ob_t] of beat_t;
  ob_count: ob_count_t;
  ob_sum: array [ob_t] of sum_entry_t;
  adder: array [adder_t] of op_t;
  adder_count: adder_count_t;
  credits: credit_t;
  egress: array [0..CREDITS-1] of root_t;
  egress_count: 0..CREDITS;

  -- checker and sender state
  gen: array [slot_t] of gen_t;
  sent: array [slot_t] of array [slice_t] of boolean;
  config_sent: array [slot_t] of boolean;
  departed: array [slot_t] of array [gen_t] of boolean;
  stray: array [slot_t] of boolean;
  extra_left: 0..EXTRA_PACKETS;
  finished: boolean;

-- test plan: slot 0 takes two four-slice tiles, slot 1 a two-slice tile and then a four-slice one
function plan_four(s: slot_t; g: gen_t): boolean;
begin
  return s = 0 | g = 1;
end;

function plan_tile(s: slot_t; g: gen_t): tile_t;
begin
  if s = 1 then
    return g = 0 ? 3 : 2;
  endif;
  return g;
end;

function plan_needs_config(s: slot_t; g: gen_t): boolean;
begin
  return s = 1 | g = 1;
end;

function plan_has_next_tile(s: slot_t): boolean;
begin
  return true;
end;

function plan_slices(s: slot_t; g: gen_t): 2..4;
begin
  return plan_four(s, g) ? 4 : 2;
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

function idle(s: slot_t): boolean;
begin
  return !scoreboard[s].done & (forall i: slice_t do !scoreboard[s].present[i] endforall);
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

-- a chain holds its root add slot from the start
function adder_use(): adder_count_t;
var n: adder_count_t;
begin
  n := 0;
  for k: adder_t do
    if k < adder_count then
      n := n + ((adder[k].kind = CHAIN_BANK | adder[k].kind = CHAIN_OB) ? 2 : 1);
    endif;
  endfor;
  return n;
end;

function adder_room(n: 1..2): boolean;
begin
  return adder_use() + n <= ADDER_SLOTS;
end;

-- pair add in flight for pair q of entry e, or ADDER_SLOTS if none
function pair_add_in_flight(e: slot_t; q: pair_t): 0..ADDER_SLOTS;
begin
  for k: adder_t do
    if k < adder_count then
      if adder[k].kind = ADD_WB & adder[k].entry = e & adder[k].pair = q then
        return k;
      endif;
    endif;
  endfor;
  return ADDER_SLOTS;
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

procedure clear_entry(e: slot_t);
begin
  for i: slice_t do
    scoreboard[e].present[i] := false;
  endfor;
  scoreboard[e].done := true;
  scoreboard[e].pair[0] := EMPTY;
  scoreboard[e].pair[1] := EMPTY;
  undefine scoreboard[e].flip;
end;

procedure issue(op: op_t);
begin
  assert adder_count < ADDER_SLOTS "adder overflow";
  adder[adder_count] := op;
  adder_count := adder_count + 1;
end;

procedure take_credit();
begin
  assert credits > 0 "root issued without a credit";
  credits := credits - 1;
end;

function beat_can_go(b: beat_t): boolean;
var state: pair_state;
begin
  state := scoreboard[b.slot].pair[pair_of(b.slot, b.slice)];
  if state = EMPTY then
    return true;
  endif;
  if state != HELD then
    error "accepted beat for a pair that is busy or holds its sum";
  endif;
  if !config[b.slot].four then
    return credits > 0 & adder_room(1);
  endif;
  return adder_room(1);
end;

-- chaining through the bank is optional, since its bank slot may be taken
function chain_bank_possible(b: beat_t): boolean;
var p: pair_t;
begin
  p := pair_of(b.slot, b.slice);
  return config[b.slot].four & scoreboard[b.slot].pair[p] = HELD & scoreboard[b.slot].pair[1 - p] = SUM
       & credits > 0 & adder_room(2);
end;

procedure decide_beat(b: beat_t; chain_bank: boolean);
var
  e: slot_t; p: pair_t; q: pair_t; bk: bank_t;
  other: pair_state;
  op: op_t; sibling: value_t; k: 0..ADDER_SLOTS;
begin
  e := b.slot;
  p := pair_of(e, b.slice);
  q := 1 - p;
  other := scoreboard[e].pair[q];
  undefine op;
  op.entry := e;
  op.pair := p;
  op.data := partial_value(e, b.slice, b.gen);

  if scoreboard[e].pair[p] = EMPTY then
    -- with no bank slots counted, the two words of an entry that holds nothing are interchangeable,
    -- so bank 0 stands for either choice
    if other = EMPTY then
      bk := 0;
    else
      bk := bit_xor(p, scoreboard[e].flip);
    endif;
    k := pair_add_in_flight(e, q);
    if k < ADDER_SLOTS then
      cover "first partial goes to the word that the other pair's add read" adder[k].bank = bk;
    endif;
    cover "first partial of pair 1 takes bank 0" other = EMPTY & p = 1;
    bank_write(bk, e, op.data);
    scoreboard[e].pair[p] := HELD;
    scoreboard[e].flip := bit_xor(p, bk);
    return;
  endif;

  bk := bit_xor(p, scoreboard[e].flip);

  bank_read(bk, e, sibling);
  op.data := pair_add(op.data, sibling);
  op.tile := config[e].tile;

  if !config[e].four then
    op.kind := ROOT2;
    op.data.kind := ROOT;
    take_credit();
    clear_entry(e);
    issue(op);
    return;
  endif;

  k := pair_add_in_flight(e, q);
  if chain_bank then
    op.kind := CHAIN_BANK;
    bank_read(1 - bk, e, op.partner);
    take_credit();
    clear_entry(e);
    issue(op);
  elsif credits > 0 & other = BUSY & k < ADDER_SLOTS & adder[k].reserved & adder_room(2) then
    op.kind := CHAIN_OB;
    op.sum_index := adder[k].sum_index;
    adder[k].chained := true;
    take_credit();
    clear_entry(e);
    issue(op);
  else
    op.kind := ADD_WB;
    undefine op.tile;
    op.bank := bk;
    op.write_back := other = EMPTY ? 1 - bk : bk;
    scoreboard[e].flip := bit_xor(p, op.write_back);
    op.chained := false;
    op.reserved := (other = EMPTY | other = HELD) & ob_free() >= 2;
    if op.reserved then
      op.sum_index := free_sum_index();
      ob_sum[op.sum_index].state := RESERVED;
    endif;
    scoreboard[e].pair[p] := BUSY;
    issue(op);
  endif;
end;

function classify_ok(pk: packet_t): boolean;
begin
  return !pk.config & pk.slice < (config[pk.slot].four ? 4 : 2)
       & !scoreboard[pk.slot].present[pk.slice] & !scoreboard[pk.slot].done;
end;

function skid_beat(): beat_t;
var b: beat_t;
begin
  b.slot := skid[0].slot;
  b.slice := skid[0].slice;
  b.gen := skid[0].gen;
  return b;
end;

procedure pop_skid();
begin
  skid[0] := skid[1];
  undefine skid[1];
  skid_count := skid_count - 1;
end;

-- an accepted stray is legal only on an idle slot, where it starts a tile of its own
procedure accepted(pk: packet_t);
begin
  if pk.intent != SEND_BEAT then
    assert idle(pk.slot) "erroneous beat accepted on a busy slot";
    stray[pk.slot] := true;
  endif;
  scoreboard[pk.slot].present[pk.slice] := true;
end;

-- sender
function all_sent(s: slot_t): boolean;
begin
  return forall i: slice_t do sent[s][i] | i >= plan_slices(s, gen[s]) endforall;
end;

function next_tile_open(s: slot_t): boolean;
begin
  return gen[s] = 0 & plan_has_next_tile(s) & all_sent(s) & idle(s) & !stray[s]
       & !(exists k: 0..1 do k < skid_count & skid[k].slot = s endexists);
end;

-- one stray packet in the skid at a time, so that a slot takes at most one stray
function stray_waiting(): boolean;
begin
  return exists k: 0..1 do k < skid_count & skid[k].intent != SEND_BEAT & skid[k].intent != SEND_CONFIG endexists;
end;

function can_send(s: slot_t; i: slice_t; what: send_t): boolean;
begin
  if stray[s] | skid_count = 2 | (what != SEND_BEAT & what != SEND_CONFIG & stray_waiting()) then
    return false;
  endif;
  switch what
  case SEND_CONFIG:
    return i = 0 & ((plan_needs_config(s, gen[s]) & !config_sent[s] & gen[s] = 0) | next_tile_open(s));
  case SEND_BEAT:
    return (config_sent[s] | !plan_needs_config(s, gen[s])) & !sent[s][i]
         & i < plan_slices(s, gen[s]) & (i % 2 = 0 | sent[s][i - 1]);
  case SEND_DUPLICATE:
    return extra_left > 0 & sent[s][i];
  case SEND_OUT_OF_RANGE:
    return extra_left > 0 & config_sent[s] & !plan_four(s, gen[s]) & i >= 2;
  case SEND_BUSY_CONFIG:
    return extra_left > 0 & i = 0 & exists j: slice_t do sent[s][j] endexists;
  endswitch;
end;

procedure send(s: slot_t; i: slice_t; what: send_t);
var pk: packet_t;
begin
  if what = SEND_CONFIG & next_tile_open(s) then
    gen[s] := 1;
    for j: slice_t do
      sent[s][j] := false;
    endfor;
  endif;
  undefine pk;
  pk.config := what = SEND_CONFIG | what = SEND_BUSY_CONFIG;
  pk.slot := s;
  pk.gen := gen[s];
  pk.intent := what;
  if pk.config then
    pk.four := plan_four(s, gen[s]);
    pk.tile := plan_tile(s, gen[s]);
  else
    pk.slice := i;
  endif;
  switch what
  case SEND_CONFIG:
    config_sent[s] := true;
  case SEND_BEAT:
    sent[s][i] := true;
  else
    extra_left := extra_left - 1;
  endswitch;
  skid[skid_count] := pk;
  skid_count := skid_count + 1;
end;

function complete(): boolean;
begin
  return skid_count = 0 & ob_count = 0 & adder_count = 0 & egress_count = 0 & sums_held() = 0
       & (forall s: slot_t do
            stray[s] | (departed[s][0] & (!plan_has_next_tile(s) | departed[s][1]))
          endforall);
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
    gen[s] := 0;
    config_sent[s] := false;
    departed[s][0] := false;
    departed[s][1] := false;
    stray[s] := false;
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
  undefine adder;
  adder_count := 0;
  credits := CREDITS;
  undefine egress;
  egress_count := 0;
  extra_left := EXTRA_PACKETS;
  finished := false;
end;

-- crossbar
ruleset s: slot_t; i: slice_t; what: send_t do
  rule "packet arrives"
    can_send(s, i, what)
  ==>
  begin
    send(s, i, what);
  end;
end;

-- classify step
rule "configuration packet"
  skid_count > 0 & skid[0].config
==>
begin
  if idle(skid[0].slot) then
    if skid[0].intent != SEND_CONFIG then
      stray[skid[0].slot] := true;
    endif;
    config[skid[0].slot].four := skid[0].four;
    config[skid[0].slot].tile := skid[0].tile;
  else
    assert skid[0].intent = SEND_BUSY_CONFIG "configuration for the next tile refused";
    cover "configuration refused" true;
  endif;
  pop_skid();
end;

rule "beat dropped"
  skid_count > 0 & !skid[0].config & !classify_ok(skid[0])
==>
begin
  assert skid[0].intent != SEND_BEAT "beat of a tile dropped";
  if skid[0].slice >= (config[skid[0].slot].four ? 4 : 2) then
    assert skid[0].intent = SEND_OUT_OF_RANGE | skid[0].intent = SEND_DUPLICATE "beat dropped as out of range";
    cover "slice out of range refused" true;
  else
    cover "duplicate refused" true;
  endif;
  pop_skid();
end;

rule "skid beat waits in the ordering buffer"
  skid_count > 0 & classify_ok(skid[0]) & ob_free() >= 1
==>
begin
  accepted(skid[0]);
  ob_beat[ob_count] := skid_beat();
  ob_count := ob_count + 1;
  pop_skid();
end;

-- decisions
ruleset chain: boolean do
  rule "skid beat decided"
    skid_count > 0 & classify_ok(skid[0]) & beat_can_go(skid_beat())
    & (!chain | chain_bank_possible(skid_beat()))
  ==>
  var b: beat_t;
  begin
    b := skid_beat();
    accepted(skid[0]);
    pop_skid();
    decide_beat(b, chain);
  end;
end;

-- the two oldest beats in the ordering buffer are offered
ruleset chain: boolean; place: 0..1 do
  rule "buffered beat decided"
    ob_count > place & beat_can_go(ob_beat[place]) & (!chain | chain_bank_possible(ob_beat[place]))
  ==>
  var b: beat_t;
  begin
    b := ob_beat[place];
    for k: ob_t do
      if k >= place & k < OB_ENTRIES - 1 then
        ob_beat[k] := ob_beat[k + 1];
      endif;
    endfor;
    undefine ob_beat[OB_ENTRIES - 1];
    ob_count := ob_count - 1;
    cover "second buffered beat decided" place = 1;
    decide_beat(b, chain);
  end;
end;

ruleset e: slot_t do
  rule "root-ready entry decided"
    config[e].four & scoreboard[e].pair[0] = SUM & scoreboard[e].pair[1] = SUM
    & credits > 0 & adder_room(1)
  ==>
  var op: op_t; other: value_t;
  begin
    undefine op;
    op.kind := READY_ROOT;
    op.entry := e;
    op.tile := config[e].tile;
    bank_read(0, e, op.data);
    bank_read(1, e, other);
    op.data := root_add(op.data, other);
    take_credit();
    clear_entry(e);
    issue(op);
  end;
end;

-- adder completions, oldest first
rule "adder result"
  adder_count > 0
==>
var op: op_t; root: op_t; e: slot_t;
begin
  op := adder[0];
  for k := 0 to ADDER_SLOTS - 2 do
    adder[k] := adder[k + 1];
  endfor;
  undefine adder[ADDER_SLOTS - 1];
  adder_count := adder_count - 1;
  e := op.entry;

  switch op.kind
  case ADD_WB:
    if op.chained then
      assert ob_sum[op.sum_index].state = RESERVED "chained sum has no reserved entry";
      ob_sum[op.sum_index].state := FILLED;
      ob_sum[op.sum_index].data := op.data;
    else
      assert scoreboard[e].pair[op.pair] = BUSY "pair sum returns to a pair that is not busy";
      scoreboard[e].pair[op.pair] := SUM;
      cover "pair sum written into the entry's other word" op.write_back != op.bank;
      bank_write(op.write_back, e, op.data);
      if op.reserved then
        ob_sum[op.sum_index].state := FREE;
        undefine ob_sum[op.sum_index].data;
      endif;
    endif;

  case CHAIN_BANK, CHAIN_OB:
    undefine root;
    root.kind := CHAIN_ROOT;
    root.entry := e;
    root.tile := op.tile;
    if op.kind = CHAIN_BANK then
      root.data := root_add(op.data, op.partner);
    else
      assert ob_sum[op.sum_index].state = FILLED "partner sum not in the ordering buffer at the root add";
      root.data := root_add(op.data, ob_sum[op.sum_index].data);
      ob_sum[op.sum_index].state := FREE;
      undefine ob_sum[op.sum_index].data;
    endif;
    issue(root);

  else
    assert egress_count < CREDITS "egress holds more roots than credits";
    egress[egress_count].data := op.data;
    egress[egress_count].tile := op.tile;
    egress_count := egress_count + 1;
  endswitch;
end;

-- epilogue
rule "root leaves"
  egress_count > 0
==>
var head: root_t;
begin
  head := egress[0];
  assert head.data.kind = ROOT "egress carries something other than a root";
  assert head.data.mask = (plan_four(head.data.entry, head.data.gen) ? 15 : 3) "root is missing partials";
  assert head.tile = plan_tile(head.data.entry, head.data.gen) "root carries the wrong tile number";
  assert !departed[head.data.entry][head.data.gen] "root leaves twice";
  departed[head.data.entry][head.data.gen] := true;
  for k := 0 to CREDITS - 2 do
    egress[k] := egress[k + 1];
  endfor;
  undefine egress[CREDITS - 1];
  egress_count := egress_count - 1;
  credits := credits + 1;
end;

-- the drain timer outlasts every op of the slot
ruleset s: slot_t do
  rule "drain timer expires"
    scoreboard[s].done & !(exists k: adder_t do k < adder_count & adder[k].entry = s endexists)
  ==>
  begin
    scoreboard[s].done := false;
  end;
end;

-- a state with no move left is a deadlock unless the work is done
rule "all work done"
  complete()
==>
begin
  finished := !finished;
end;

function roots_in_adder(): credit_t;
var n: credit_t;
begin
  n := 0;
  for k: adder_t do
    if k < adder_count then
      if adder[k].kind != ADD_WB then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "credits are conserved"
  credits + egress_count + roots_in_adder() = CREDITS;

invariant "ordering buffer within its size"
  ob_count + sums_held() <= OB_ENTRIES;

cover "chain through the bank" exists k: adder_t do k < adder_count & adder[k].kind = CHAIN_BANK endexists;
cover "chain through the ordering buffer" exists k: adder_t do k < adder_count & adder[k].kind = CHAIN_OB endexists;
cover "root-ready entry" exists k: adder_t do k < adder_count & adder[k].kind = READY_ROOT endexists;
cover "second tile leaves" departed[0][1];
cover "stray beat starts a tile" exists s: slot_t do stray[s] endexists;
cover "egress full" egress_count = CREDITS;
cover "all work done" complete();
