package psb_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] CANONICAL_NAN = 32'hFFC0_0000;
  localparam logic [31:0] POSITIVE_INF = 32'h7F80_0000;

  localparam int SLOTS = 8;
  localparam int BEATS = 32;
  localparam int CREDITS = 6;
  localparam int CHAIN_LATENCY = 13;
  localparam int ROOT2_LATENCY = 9;

  // A slot whose last partial is taken into a quiet block issues its last root in the next cycle,
  // so a packet taken this many cycles after that partial, or later, is classified after the drain.
  localparam int DRAIN_IDLE_AFTER = 11;
  localparam int MACROS = 8;

  localparam int ERR_BUSY = 1;
  localparam int ERR_SLICE = 2;
  localparam int ERR_DUPLICATE = 3;

  localparam int SLOT_IDLE = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_DRAINING = 2;

  // failure count

  int unsigned failures;
  int unsigned failure_limit = 6;

  function automatic void report_failure(string message);
    failures++;
    if (failures <= failure_limit)
      $display("error: %s", message);
  endfunction

  // ieee 754 binary32 addition

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] swap;
    logic [23:0] mantissa_a;
    logic [23:0] mantissa_b;
    logic [63:0] wide_a;
    logic [63:0] wide_b;
    logic [63:0] sum;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    logic [31:0] bits;
    logic lost;
    int exponent_a;
    int exponent_b;
    int distance;
    int leading_one;
    int biased;
    int shift;

    if (a[30:23] == 8'hFF && a[22:0] != 0)
      return CANONICAL_NAN;
    if (b[30:23] == 8'hFF && b[22:0] != 0)
      return CANONICAL_NAN;
    if (a[30:23] == 8'hFF) begin
      if (b[30:23] == 8'hFF && a[31] != b[31])
        return CANONICAL_NAN;
      return a;
    end
    if (b[30:23] == 8'hFF)
      return b;

    // larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    exponent_a = (a[30:23] == 0) ? 1 : int'(a[30:23]);
    exponent_b = (b[30:23] == 0) ? 1 : int'(b[30:23]);
    mantissa_a = {a[30:23] != 0, a[22:0]};
    mantissa_b = {b[30:23] != 0, b[22:0]};

    // align with 26 guard bits, the rest folded into a sticky bit
    wide_a = 64'(mantissa_a) << 26;
    wide_b = 64'(mantissa_b) << 26;
    distance = exponent_a - exponent_b;
    if (distance >= 50) begin
      wide_b = (mantissa_b != 0) ? 64'd1 : 64'd0;
    end else begin
      lost = (wide_b & ((64'd1 << distance) - 64'd1)) != 0;
      wide_b = (wide_b >> distance) | 64'(lost);
    end

    if (a[31] == b[31])
      sum = wide_a + wide_b;
    else
      sum = wide_a - wide_b;

    // exact zero
    if (sum == 0)
      return {a[31] & b[31], 31'b0};

    leading_one = 63;
    while (!sum[leading_one])
      leading_one--;
    biased = leading_one + exponent_a - 49;
    if (biased >= 1)
      shift = leading_one - 23;
    else
      shift = 27 - exponent_a;

    // round to nearest even
    if (shift <= 0) begin
      kept = sum << (-shift);
    end else begin
      kept = sum >> shift;
      rest = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 64'd1;
    end

    // a carry out of the significand lands in the exponent field
    if (biased >= 1)
      bits = 32'((biased - 1) << 23) + kept[31:0];
    else
      bits = kept[31:0];
    if (bits >= POSITIVE_INF)
      bits = POSITIVE_INF;
    return {a[31], bits[30:0]};
  endfunction

  function automatic logic [255:0] lanes_add(logic [255:0] a, logic [255:0] b);
    logic [255:0] sum;
    for (int lane = 0; lane < 8; lane++)
      sum[32*lane +: 32] = fp32_add(a[32*lane +: 32], b[32*lane +: 32]);
    return sum;
  endfunction

  function automatic string lanes_text(logic [255:0] value);
    string text = "";
    for (int lane = 7; lane >= 0; lane--)
      text = {text, $sformatf(" %08h", value[32*lane +: 32])};
    return text;
  endfunction

  // repeatable random numbers, independent of the simulator's generator

  class psb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32*word +: 32] = next();
      return value;
    endfunction

    // mostly moderate normals, with every special class mixed in
    function logic [31:0] value();
      int unsigned kind = below(100);
      logic [31:0] raw = next();
      logic [7:0] exponent;
      logic [22:0] fraction = raw[22:0];
      if (kind < 64)
        exponent = 8'(112 + below(32));
      else if (kind < 76)
        exponent = 8'(1 + below(254));
      else if (kind < 83) begin
        exponent = 0;
        if (fraction == 0)
          fraction = 1;
      end else if (kind < 87) begin
        exponent = 0;
        fraction = 0;
      end else if (kind < 90) begin
        exponent = 8'hFF;
        fraction = 0;
      end else if (kind < 92) begin
        exponent = 8'hFF;
        if (fraction == 0)
          fraction = 23'h40_0001;
      end else if (kind < 96)
        exponent = 8'(1 + below(3));
      else
        exponent = 8'(250 + below(5));
      return {raw[31], exponent, fraction};
    endfunction

    function logic [255:0] lanes();
      logic [255:0] data;
      for (int lane = 0; lane < 8; lane++)
        data[32*lane +: 32] = value();
      return data;
    endfunction

    // entry slices, some lanes cancelling
    function void entry(output logic [255:0] slices [4]);
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] s [4];
        for (int i = 0; i < 4; i++)
          s[i] = value();
        case (below(10))
          0: s[1] = s[0] ^ 32'h8000_0000;
          1: s[1] = (s[0] ^ 32'h8000_0000) + 32'(below(5)) - 32'd2;
          2: s[3] = fp32_add(s[0], s[1]) ^ 32'h8000_0000;
          3: s[2] = s[0];
          default: ;
        endcase
        for (int i = 0; i < 4; i++)
          slices[i][32*lane +: 32] = s[i];
      end
    endfunction
  endclass

  // opposite infinities meeting in either pass, from operands and from overflow
  function automatic void infinity_entry(output logic [255:0] slices [4]);
    localparam logic [31:0] NEGATIVE_INF = 32'hFF80_0000;
    localparam logic [31:0] POSITIVE_MAX = 32'h7F7F_FFFF;
    localparam logic [31:0] NEGATIVE_MAX = 32'hFF7F_FFFF;
    localparam logic [31:0] ONE = 32'h3F80_0000;
    localparam logic [31:0] TWO = 32'h4000_0000;
    logic [31:0] lanes [8][4] = '{
      '{POSITIVE_INF, NEGATIVE_INF, ONE, TWO},
      '{NEGATIVE_INF, POSITIVE_INF, ONE, TWO},
      '{ONE, TWO, POSITIVE_INF, NEGATIVE_INF},
      '{ONE, TWO, NEGATIVE_INF, POSITIVE_INF},
      '{POSITIVE_MAX, POSITIVE_MAX, NEGATIVE_MAX, NEGATIVE_MAX},
      '{NEGATIVE_MAX, NEGATIVE_MAX, POSITIVE_INF, ONE},
      '{POSITIVE_INF, ONE, NEGATIVE_MAX, NEGATIVE_MAX},
      '{NEGATIVE_INF, TWO, POSITIVE_INF, ONE}
    };
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < 4; i++)
        slices[i][32*lane +: 32] = lanes[lane][i];
  endfunction

  // NaNs with one payload bit set, of either sign, against infinities of either sign
  localparam int NAN_CASES = 92;

  function automatic logic [31:0] nan_with_bit(int combination);
    return {1'(combination / 23 % 2), 8'hFF, 23'(1) << (combination % 23)};
  endfunction

  function automatic logic [31:0] infinity_for(int combination);
    return {1'(combination / 46), 8'hFF, 23'd0};
  endfunction

  typedef struct {
    logic [10:0] tag;
    logic [255:0] data;
    longint not_before;
    bit exact_error;
    int probe_slot;
  } packet_t;

  typedef struct {
    logic [12:0] tag;
    logic [255:0] data;
    int slot;
    int tile_count;
    bit counted;
    longint complete_cycle;
    longint first_valid;
    int transfers_before;
    bit limited;
    int ready_from;
  } expected_root_t;

  typedef struct {
    int code;
    logic [10:0] tag;
    longint accept_cycle;
    bit exact;
  } expected_error_t;

  function automatic string tag_text(logic [10:0] tag);
    if (tag[10])
      return $sformatf("config slot %0d", tag[9:7]);
    return $sformatf("slot %0d slice %0d beat %0d", tag[9:7], tag[6:5], tag[4:0]);
  endfunction

  function automatic logic [10:0] beat_tag(int slot, int slice, int beat);
    return {1'b0, 3'(slot), 2'(slice), 5'(beat)};
  endfunction

  function automatic logic [10:0] config_tag(int slot, logic [6:0] ignored);
    return {1'b1, 3'(slot), ignored};
  endfunction

  function automatic logic [255:0] config_data(bit four, logic [7:0] tile, logic [255:0] ignored);
    logic [255:0] data = ignored;
    data[0] = four;
    data[15:8] = tile;
    return data;
  endfunction

  // reference state, in ingress order

  class psb_scoreboard;
    int idle_margin;
    longint now;

    bit four [SLOTS];
    logic [7:0] tile [SLOTS];
    int status [SLOTS];
    logic [3:0] present [SLOTS][BEATS];
    bit complete [SLOTS][BEATS];
    logic [255:0] partial [SLOTS][BEATS][4];
    int complete_count [SLOTS];
    int departed [SLOTS];
    int tile_count [SLOTS];
    longint last_departure [SLOTS];

    expected_root_t roots [$];
    expected_error_t errors [$];
    longint tile_finish [$];

    int accepted_beats;
    int accepted_configs;
    int roots_out;
    int errors_out;

    bit measure_latency;
    int latency_worst;
    int latency_best;
    int latency_cases;
    int root_latency [SLOTS][BEATS];

    int transfer_limit;
    int transfer_worst;
    bit limited_slot [SLOTS];

    int waiting [SLOTS][BEATS];
    longint last_transfer;
    bit drain_timed [SLOTS];
    longint idle_from [SLOTS];
    bit search_only;
    int search_first;
    int search_previous;
    int search_checked;

    function new();
      now = 0;
      idle_margin = 2;
      accepted_beats = 0;
      accepted_configs = 0;
      roots_out = 0;
      errors_out = 0;
      measure_latency = 0;
      latency_worst = -1;
      latency_best = 1 << 30;
      latency_cases = 0;
      transfer_limit = 0;
      transfer_worst = 0;
      search_only = 0;
      search_first = 0;
      search_previous = -1;
      search_checked = 0;
      last_transfer = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        drain_timed[slot] = 0;
        idle_from[slot] = -1;
        last_departure[slot] = 0;
        limited_slot[slot] = 0;
        tile_count[slot] = 0;
        status[slot] = SLOT_IDLE;
      end
      reset();
    endfunction

    function void clear_slot(int slot);
      if (status[slot] != SLOT_IDLE)
        tile_count[slot]++;
      status[slot] = SLOT_IDLE;
      idle_from[slot] = -1;
      complete_count[slot] = 0;
      departed[slot] = 0;
      for (int beat = 0; beat < BEATS; beat++) begin
        present[slot][beat] = 0;
        complete[slot][beat] = 0;
      end
    endfunction

    function void reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        four[slot] = 1;
        tile[slot] = 8'(slot);
        clear_slot(slot);
        for (int beat = 0; beat < BEATS; beat++)
          waiting[slot][beat] = 0;
      end
      roots.delete();
      errors.delete();
    endfunction

    function int slices(int slot);
      return four[slot] ? 4 : 2;
    endfunction

    // idle for certain from the second edge after the tile's last root left
    function bit surely_idle(int slot);
      if (status[slot] == SLOT_IDLE)
        return 1;
      if (status[slot] == SLOT_DRAINING && departed[slot] == BEATS && now >= last_departure[slot] + longint'(idle_margin)) begin
        clear_slot(slot);
        return 1;
      end
      if (status[slot] == SLOT_DRAINING && idle_from[slot] >= 0 && now >= idle_from[slot]) begin
        declare_idle(slot);
        return 1;
      end
      return 0;
    endfunction

    // busy for certain: a tile under way, or fewer than 32 roots issued, since only CREDITS roots wait on egress
    function bit surely_busy(int slot);
      if (status[slot] == SLOT_ACTIVE)
        return 1;
      if (status[slot] == SLOT_DRAINING && idle_from[slot] >= 0 && now < idle_from[slot])
        return 1;
      return status[slot] == SLOT_DRAINING && departed[slot] + CREDITS < BEATS;
    endfunction

    // still busy for certain after one more root leaves
    function bit probe_ok(int slot);
      return status[slot] == SLOT_DRAINING && departed[slot] + CREDITS + 1 < BEATS;
    endfunction

    // a slot whose last roots are known to have issued and drained while they wait on egress
    function void declare_idle(int slot);
      foreach (roots[i])
        if (roots[i].slot == slot)
          roots[i].counted = 0;
      clear_slot(slot);
    endfunction

    function void expect_error(int code, logic [10:0] tag, bit exact);
      expected_error_t error;
      error.code = code;
      error.tag = tag;
      error.accept_cycle = now;
      error.exact = exact;
      errors.push_back(error);
    endfunction

    function void accept(logic [10:0] tag, logic [255:0] data, bit exact);
      int slot = tag[9:7];
      int slice = tag[6:5];
      int beat = tag[4:0];

      if (tag[10]) begin
        accepted_configs++;
        if (surely_idle(slot)) begin
          four[slot] = data[0];
          tile[slot] = data[15:8];
        end else if (surely_busy(slot))
          expect_error(ERR_BUSY, tag, exact);
        else
          report_failure($sformatf("bench: config for slot %0d in the last cycles of its drain", slot));
        return;
      end

      accepted_beats++;
      if (slice >= slices(slot)) begin
        expect_error(ERR_SLICE, tag, exact);
        return;
      end
      if (!surely_idle(slot) && !surely_busy(slot)) begin
        report_failure($sformatf("bench: beat for slot %0d in the last cycles of its drain", slot));
        return;
      end
      if (present[slot][beat][slice] || complete[slot][beat]) begin
        expect_error(ERR_DUPLICATE, tag, exact);
        return;
      end

      status[slot] = SLOT_ACTIVE;
      present[slot][beat][slice] = 1;
      partial[slot][beat][slice] = data;
      if (present[slot][beat] == (four[slot] ? 4'hF : 4'h3)) begin
        expected_root_t root;
        root.tag = {tile[slot], 5'(beat)};
        root.slot = slot;
        root.tile_count = tile_count[slot];
        root.counted = 1;
        root.complete_cycle = now;
        root.first_valid = -1;
        root.transfers_before = roots_out;
        root.limited = transfer_limit > 0 && limited_slot[slot];
        root.ready_from = roots_out + CREDITS + 1;
        root_latency[slot][beat] = -1;
        if (four[slot])
          root.data = lanes_add(lanes_add(partial[slot][beat][0], partial[slot][beat][1]),
                                lanes_add(partial[slot][beat][2], partial[slot][beat][3]));
        else
          root.data = lanes_add(partial[slot][beat][0], partial[slot][beat][1]);
        roots.push_back(root);
        waiting[slot][beat]++;
        complete[slot][beat] = 1;
        complete_count[slot]++;
        if (complete_count[slot] == BEATS) begin
          status[slot] = SLOT_DRAINING;
          if (drain_timed[slot])
            idle_from[slot] = now + DRAIN_IDLE_AFTER;
        end
      end
    endfunction

    // egress port, once per cycle
    function void observe_root(bit valid, bit taken, logic [12:0] tag, logic [255:0] data);
      int match = -1;
      bit tag_seen = 0;
      if (!valid)
        return;
      foreach (roots[i]) begin
        if (roots[i].tag == tag) begin
          tag_seen = 1;
          if (roots[i].data == data) begin
            match = i;
            break;
          end
        end
      end
      if (match < 0) begin
        if (!tag_seen) begin
          report_failure($sformatf("root tile %02h beat %0d is not expected", tag[12:5], tag[4:0]));
        end else begin
          foreach (roots[i])
            if (roots[i].tag == tag) begin
              report_failure($sformatf("root tile %02h beat %0d data\n  got     %s\n  expected%s",
                                       tag[12:5], tag[4:0], lanes_text(data), lanes_text(roots[i].data)));
              break;
            end
        end
        return;
      end

      if (roots[match].first_valid < 0) begin
        int latency = int'(now - roots[match].complete_cycle);
        roots[match].first_valid = now;
        root_latency[roots[match].slot][tag[4:0]] = latency;
        if (measure_latency) begin
          latency_cases++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency < latency_best)
            latency_best = latency;
        end
      end

      if (taken) begin
        int slot = roots[match].slot;
        bit counted = roots[match].counted;
        foreach (roots[i])
          if (roots[i].slot == slot && roots[i].tile_count < roots[match].tile_count) begin
            report_failure($sformatf("root tile %02h beat %0d left before every root of the slot's earlier tile",
                                     tag[12:5], tag[4:0]));
            break;
          end
        if (roots[match].limited && roots_out + 1 - roots[match].transfers_before > transfer_worst)
          transfer_worst = roots_out + 1 - roots[match].transfers_before;
        if (search_only && roots_out + 1 >= search_first)
          check_search_order(match);
        waiting[slot][tag[4:0]]--;
        roots.delete(match);
        roots_out++;
        last_transfer = now;

        // roots under a bound on the transfers they may wait
        foreach (roots[i])
          if (roots[i].limited && roots_out - roots[i].transfers_before >= transfer_limit) begin
            report_failure($sformatf("root tile %02h beat %0d still waiting after %0d roots left since its last partial",
                                     roots[i].tag[12:5], roots[i].tag[4:0], transfer_limit));
            roots[i].limited = 0;
          end
        if (counted) begin
          departed[slot]++;
          if (departed[slot] == BEATS) begin
            last_departure[slot] = now;
            tile_finish.push_back(now);
          end
        end
      end
    endfunction

    // error port, once per cycle
    function void observe_error(bit valid, logic [2:0] code);
      if (valid) begin
        if (errors.size() == 0) begin
          report_failure($sformatf("error code %0d reported with none expected", code));
          return;
        end
        if (code != errors[0].code)
          report_failure($sformatf("error code %0d in cycle %0d, expected %0d for %s taken in cycle %0d",
                                   code, now, errors[0].code, tag_text(errors[0].tag), errors[0].accept_cycle));
        else if (errors[0].exact && now != errors[0].accept_cycle + 2)
          report_failure($sformatf("error code %0d in cycle %0d, expected in cycle %0d for %s",
                                   code, now, errors[0].accept_cycle + 2, tag_text(errors[0].tag)));
        errors_out++;
        void'(errors.pop_front());
      end else if (errors.size() != 0) begin
        if (errors[0].exact && now >= errors[0].accept_cycle + 2) begin
          report_failure($sformatf("error code %0d missing in cycle %0d for %s", errors[0].code, now, tag_text(errors[0].tag)));
          void'(errors.pop_front());
        end
      end
    endfunction

    // Where every root comes from the root-ready search, each one after the first must be the
    // first root-ready entry after the previous one, counted round from entry 0 after entry 255.
    // A root completed while every credit was held is ready only for the transfers behind the
    // CREDITS roots issued before it.
    function void check_search_order(int match);
      int entry = roots[match].slot * BEATS + int'(roots[match].tag[4:0]);
      int expected = -1;
      int nearest = 1 << 30;
      if (search_previous >= 0) begin
        foreach (roots[i])
          if (roots[i].ready_from <= roots_out + 1) begin
            int candidate = roots[i].slot * BEATS + int'(roots[i].tag[4:0]);
            int distance = (candidate - search_previous - 1 + SLOTS * BEATS) % (SLOTS * BEATS);
            if (distance < nearest) begin
              nearest = distance;
              expected = candidate;
            end
          end
        if (expected != entry)
          report_failure($sformatf("root of slot %0d beat %0d left from the root-ready search after slot %0d beat %0d, where the rotating order gives slot %0d beat %0d",
                                   entry / BEATS, entry % BEATS, search_previous / BEATS, search_previous % BEATS,
                                   expected / BEATS, expected % BEATS));
        search_checked++;
      end
      search_previous = entry;
    endfunction

    // a partial taken and the entry's root not yet transferred
    function bit entry_live(int slot, int beat);
      return (present[slot][beat] != 0 && !complete[slot][beat]) || waiting[slot][beat] != 0;
    endfunction

    function bit root_pending(int slot, int beat);
      foreach (roots[i])
        if (roots[i].slot == slot && roots[i].tag[4:0] == 5'(beat))
          return 1;
      return 0;
    endfunction

    function bit quiet();
      return roots.size() == 0 && errors.size() == 0;
    endfunction
  endclass

  // macro pins against the traffic

  // A bank holds its words at address {slot, beat}, and its macro k holds lanes 2k and 2k + 1.
  // Which bank holds a partial or pair sum of an entry is the design's choice, so a written word
  // may belong to either pair of that entry. The pins do not name their macro, so a macro's lane
  // pair is placed by the first word it writes that only one lane pair can hold, and its bank is
  // the four macros it is enabled with.
  class psb_macro_monitor;
    psb_scoreboard model;

    int instances;
    bit started;
    longint edges_seen [MACROS];
    bit [MACROS-1:0] bank [MACROS];
    int position [MACROS];
    int placed;

    // a word is read once before it is written again
    bit unread [MACROS][SLOTS * BEATS];

    // each partial and pair sum of an entry is written at most once per tile, in either bank
    int written_tile [4][SLOTS * BEATS];
    bit [5:0] written [4][SLOTS * BEATS];

    // macro accesses, four to a bank access
    int writes;
    int reads;
    int edges_checked;

    function new(psb_scoreboard scoreboard);
      model = scoreboard;
      instances = 0;
      started = 0;
      placed = 0;
      writes = 0;
      reads = 0;
      edges_checked = 0;
      for (int m = 0; m < MACROS; m++) begin
        edges_seen[m] = 0;
        bank[m] = '0;
        position[m] = -1;
      end
      forget();
    endfunction

    // words of a reset are abandoned
    function void forget();
      for (int address = 0; address < SLOTS * BEATS; address++) begin
        for (int m = 0; m < MACROS; m++)
          unread[m][address] = 0;
        for (int k = 0; k < 4; k++) begin
          written_tile[k][address] = -1;
          written[k][address] = '0;
        end
      end
    endfunction

    function bit start();
      instances = fakeram_256x64_pins::instances;
      if (instances != MACROS) begin
        report_failure($sformatf("%0d macro models enrolled, the block has %0d", instances, MACROS));
        return 0;
      end
      for (int m = 0; m < MACROS; m++)
        edges_seen[m] = fakeram_256x64_pins::edges[m];
      started = 1;
      return 1;
    endfunction

    // two macros of one bank never hold the same lanes, and two banks share the macros
    function bit bank_consistent(int m, longint cycle);
      int alike = 0;
      if (position[m] < 0)
        return 1;
      for (int n = 0; n < MACROS; n++) begin
        if (n == m || position[n] != position[m])
          continue;
        alike++;
        if (bank[m] != '0 && bank[m][n]) begin
          report_failure($sformatf("macros %0d and %0d of one bank both hold lanes %0d and %0d (cycle %0d)",
                                   n, m, 2 * position[m], 2 * position[m] + 1, cycle));
          return 0;
        end
      end
      if (alike > 1) begin
        report_failure($sformatf("%0d macros hold lanes %0d and %0d (cycle %0d), and the block has two banks",
                                 alike + 1, 2 * position[m], 2 * position[m] + 1, cycle));
        return 0;
      end
      return 1;
    endfunction

    // pins of the last rising edge; settled is low while that edge or the one before had rst_n low
    function void observe(longint cycle, bit settled);
      logic chip_enable [MACROS];
      logic write_enable [MACROS];
      logic [7:0] address [MACROS];
      logic [63:0] data [MACROS];
      int enabled = 0;

      edges_checked++;

      for (int m = 0; m < MACROS; m++) begin
        if (fakeram_256x64_pins::edges[m] != edges_seen[m] + 1)
          report_failure($sformatf("macro model %0d saw %0d rising edges in cycle %0d, expected one",
                                   m, fakeram_256x64_pins::edges[m] - edges_seen[m], cycle));
        edges_seen[m] = fakeram_256x64_pins::edges[m];
        chip_enable[m] = fakeram_256x64_pins::chip_enable[m];
        write_enable[m] = fakeram_256x64_pins::write_enable[m];
        address[m] = fakeram_256x64_pins::address[m];
        data[m] = fakeram_256x64_pins::write_data[m];
        if (chip_enable[m] === 1'b1) begin
          enabled++;
          if (write_enable[m] !== 1'b0 && write_enable[m] !== 1'b1 || $isunknown(address[m])) begin
            report_failure($sformatf("macro %0d enabled with an unknown address or write enable in cycle %0d", m, cycle));
            return;
          end
        end else if (chip_enable[m] !== 1'b0) begin
          report_failure($sformatf("macro %0d has an unknown ce_in in cycle %0d", m, cycle));
          return;
        end
      end

      // the four macros of a bank make one access together, and a bank is always the same four
      for (int m = 0; m < MACROS; m++) begin
        int alike = 0;
        bit [MACROS-1:0] together = '0;
        if (chip_enable[m] !== 1'b1)
          continue;
        for (int n = 0; n < MACROS; n++)
          if (chip_enable[n] === 1'b1 && write_enable[n] === write_enable[m] && address[n] === address[m]) begin
            alike++;
            together[n] = 1'b1;
          end
        if (alike != 4 && alike != 8) begin
          report_failure($sformatf("%0d macros enabled in cycle %0d, and %0d of them with the address and write enable of macro %0d; a bank enables its four together",
                                   enabled, cycle, alike, m));
          return;
        end
        if (alike == 4) begin
          if (bank[m] == '0) begin
            bank[m] = together;
            if (!bank_consistent(m, cycle))
              return;
          end else if (bank[m] != together) begin
            report_failure($sformatf("macro %0d enabled in cycle %0d with macros %b, and before with %b; a bank is always the same four macros",
                                     m, cycle, together, bank[m]));
            return;
          end
        end
      end

      if (!settled) begin
        forget();
        return;
      end

      for (int m = 0; m < MACROS; m++) begin
        int slot;
        int beat;
        if (chip_enable[m] !== 1'b1)
          continue;
        slot = address[m][7:5];
        beat = address[m][4:0];
        if (!model.entry_live(slot, beat)) begin
          report_failure($sformatf("macro %0d enabled in cycle %0d at slot %0d beat %0d, which holds no partial and no waiting root",
                                   m, cycle, slot, beat));
          return;
        end
        if (write_enable[m]) begin
          if (unread[m][address[m]]) begin
            report_failure($sformatf("macro %0d writes slot %0d beat %0d in cycle %0d, and the word written before was never read",
                                     m, slot, beat, cycle));
            return;
          end
          unread[m][address[m]] = 1;
          check_word(m, slot, beat, data[m], cycle);
        end else begin
          if (!unread[m][address[m]]) begin
            report_failure($sformatf("macro %0d reads slot %0d beat %0d in cycle %0d, with no word written since its last read",
                                     m, slot, beat, cycle));
            return;
          end
          unread[m][address[m]] = 0;
        end
      end
      for (int m = 0; m < MACROS; m++)
        if (chip_enable[m] === 1'b1) begin
          if (write_enable[m])
            writes++;
          else
            reads++;
        end
    endfunction

    // a written word is lanes 2k and 2k + 1 of a partial or pair sum of either pair of the entry
    function void check_word(int m, int slot, int beat, logic [63:0] word, longint cycle);
      int address = slot * BEATS + beat;
      bit four = model.four[slot];
      int match_position = -1;
      int hits = 0;
      int kinds = 0;
      int kind_written = -1;
      int k;

      for (int kind = 0; kind < 6; kind++) begin
        bit here;
        logic [255:0] value;
        if (kind < 4) begin
          if (kind >= model.slices(slot) || !model.present[slot][beat][kind])
            continue;
          value = model.partial[slot][beat][kind];
        end else begin
          int pair = kind - 4;
          if (!four || model.present[slot][beat][2 * pair +: 2] != 2'b11)
            continue;
          value = lanes_add(model.partial[slot][beat][2 * pair], model.partial[slot][beat][2 * pair + 1]);
        end
        here = 0;
        for (int lane_pair = 0; lane_pair < 4; lane_pair++) begin
          if (value[64 * lane_pair +: 64] != word)
            continue;
          if (position[m] >= 0 && lane_pair != position[m])
            continue;
          if (hits != 0 && lane_pair != match_position)
            match_position = -2;
          else
            match_position = lane_pair;
          hits++;
          here = 1;
        end
        if (here) begin
          kinds++;
          kind_written = kind;
        end
      end

      if (hits == 0) begin
        string place = "in any lanes";
        if (position[m] >= 0)
          place = $sformatf("in lanes %0d and %0d, where the macro was placed", 2 * position[m], 2 * position[m] + 1);
        report_failure($sformatf("macro %0d wrote %016h at slot %0d beat %0d in cycle %0d, which is no partial or pair sum of that entry %s",
                                 m, word, slot, beat, cycle, place));
        return;
      end

      // place the macro once one lane pair alone can hold the word
      if (position[m] < 0 && match_position >= 0) begin
        position[m] = match_position;
        placed++;
        if (!bank_consistent(m, cycle))
          return;
      end

      // one write of each partial and pair sum per entry and tile
      if (kinds != 1 || position[m] < 0)
        return;
      k = position[m];
      if (written_tile[k][address] != model.tile_count[slot]) begin
        written_tile[k][address] = model.tile_count[slot];
        written[k][address] = '0;
      end
      if (written[k][address][kind_written]) begin
        string what = $sformatf("partial of slice %0d", kind_written);
        if (kind_written >= 4)
          what = $sformatf("pair sum of pair %0d", kind_written - 4);
        report_failure($sformatf("macro %0d wrote the %s at slot %0d beat %0d in cycle %0d, which was written before in this tile",
                                 m, what, slot, beat, cycle));
      end
      written[k][address][kind_written] = 1'b1;
    endfunction

    // at the end of a run no word is left unread but those of an entry still being filled
    function void finish();
      if (!started) begin
        report_failure("the macro pins were never checked");
        return;
      end
      for (int m = 0; m < MACROS; m++)
        for (int address = 0; address < SLOTS * BEATS; address++)
          if (unread[m][address] && !(model.present[address / BEATS][address % BEATS] != 0
                                      && !model.complete[address / BEATS][address % BEATS])) begin
            report_failure($sformatf("macro %0d holds an unread word at slot %0d beat %0d at the end of the run",
                                     m, address / BEATS, address % BEATS));
            return;
          end
    endfunction
  endclass

  // one tile of traffic in its own random order

  class psb_tile;
    int slot;
    bit four;
    bit send_config;
    logic [7:0] tile;
    logic [255:0] data [BEATS][4];
    logic [6:0] order [$];
    logic [6:0] sent [$];
  endclass

  class psb_tile_source;
    psb_scoreboard model;
    psb_random random;

    int tiles_total;
    int tiles_started;
    int max_active;
    int two_slice_percent;
    int config_percent;
    int error_percent;
    bit bank_waves;
    bit slot_allowed [SLOTS];
    int next_slot;
    psb_tile active [$];

    function new(psb_scoreboard scoreboard, psb_random generator);
      model = scoreboard;
      random = generator;
      tiles_total = 0;
      tiles_started = 0;
      max_active = 1;
      two_slice_percent = 0;
      config_percent = 0;
      error_percent = 0;
      bank_waves = 0;
      next_slot = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        slot_allowed[slot] = 1;
    endfunction

    function void reset();
      active.delete();
    endfunction

    function bit done();
      return tiles_started >= tiles_total && active.size() == 0;
    endfunction

    function bit slot_in_use(int slot);
      foreach (active[i])
        if (active[i].slot == slot)
          return 1;
      return 0;
    endfunction

    function logic [7:0] fresh_tile_number();
      logic [7:0] number;
      bit clash;
      do begin
        number = 8'(random.next());
        clash = 0;
        for (int slot = 0; slot < SLOTS; slot++)
          if (model.tile[slot] == number)
            clash = 1;
      end while (clash);
      return number;
    endfunction

    function void start_tile();
      psb_tile tile;
      int slot = -1;
      for (int step = 0; step < SLOTS; step++) begin
        int candidate = (next_slot + step) % SLOTS;
        if (slot_allowed[candidate] && !slot_in_use(candidate) && model.surely_idle(candidate)) begin
          slot = candidate;
          break;
        end
      end
      if (slot < 0)
        return;
      next_slot = (slot + 1) % SLOTS;

      tile = new();
      tile.slot = slot;
      tile.four = random.chance(two_slice_percent) ? 0 : 1;
      tile.send_config = (tile.four != model.four[slot]) || random.chance(config_percent);
      tile.tile = tile.send_config ? fresh_tile_number() : model.tile[slot];
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [255:0] slices [4];
        random.entry(slices);
        for (int i = 0; i < 4; i++)
          tile.data[beat][i] = slices[i];
      end
      if (bank_waves && tile.four) begin
        // first partials of the pairs in bank 0, then their second partials, then bank 1 the same way
        for (int bank = 0; bank < 2; bank++)
          for (int second = 0; second < 2; second++) begin
            logic [6:0] wave [$];
            for (int beat = 0; beat < BEATS; beat++)
              for (int pair = 0; pair < 2; pair++)
                if ((pair ^ (beat % 2)) == bank)
                  wave.insert(random.below(wave.size() + 1), {2'(2 * pair + second), 5'(beat)});
            foreach (wave[k])
              tile.order.push_back(wave[k]);
          end
      end else begin
        for (int i = 0; i < (tile.four ? 4 : 2); i++)
          for (int beat = 0; beat < BEATS; beat++)
            tile.order.insert(random.below(tile.order.size() + 1), {2'(i), 5'(beat)});
      end
      active.push_back(tile);
      tiles_started++;
    endfunction

    // certain error packet
    function bit make_error(output packet_t packet);
      int pick;
      int kind = random.below(3);
      psb_tile tile;
      if (random.chance(30)) begin
        int slot = random.below(SLOTS);
        if (!model.probe_ok(slot))
          return 0;
        packet.not_before = 0;
        packet.exact_error = 0;
        packet.probe_slot = slot;
        packet.data = random.bits256();
        if (kind == 0)
          packet.tag = config_tag(slot, 7'(random.next()));
        else
          packet.tag = beat_tag(slot, random.below(4), random.below(BEATS));
        return 1;
      end
      if (active.size() == 0)
        return 0;
      tile = active[random.below(active.size())];
      if (tile.send_config || tile.sent.size() == 0 || tile.order.size() == 0)
        return 0;
      packet.not_before = 0;
      packet.exact_error = 0;
      packet.probe_slot = -1;
      packet.data = random.bits256();
      if (kind == 0) begin
        // half of the repeats follow their original closely, while it may still wait in the block
        if (random.chance(50))
          pick = tile.sent.size() - 1 - random.below(tile.sent.size() < 3 ? tile.sent.size() : 3);
        else
          pick = random.below(tile.sent.size());
        packet.tag = beat_tag(tile.slot, tile.sent[pick][6:5], tile.sent[pick][4:0]);
      end else if (kind == 1 && !tile.four) begin
        packet.tag = beat_tag(tile.slot, 2 + random.below(2), random.below(BEATS));
      end else begin
        packet.tag = config_tag(tile.slot, 7'(random.next()));
      end
      return 1;
    endfunction

    function bit next(output packet_t packet);
      psb_tile tile;
      int pick;
      while (active.size() < max_active && tiles_started < tiles_total) begin
        int started = active.size();
        start_tile();
        if (active.size() == started)
          break;
      end
      if (active.size() == 0)
        return 0;
      if (error_percent != 0 && random.chance(error_percent) && make_error(packet))
        return 1;

      pick = random.below(active.size());
      tile = active[pick];
      packet.not_before = 0;
      packet.exact_error = 0;
      packet.probe_slot = -1;
      if (tile.send_config) begin
        packet.tag = config_tag(tile.slot, 7'(random.next()));
        packet.data = config_data(tile.four, tile.tile, random.bits256());
        tile.send_config = 0;
        return 1;
      end
      packet.tag = beat_tag(tile.slot, tile.order[0][6:5], tile.order[0][4:0]);
      packet.data = tile.data[tile.order[0][4:0]][tile.order[0][6:5]];
      tile.sent.push_back(tile.order.pop_front());
      if (tile.order.size() == 0)
        active.delete(pick);
      return 1;
    endfunction
  endclass

endpackage
