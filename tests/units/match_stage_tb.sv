// ============================================================================
// match_stage_tb.sv : random and directed test of the match stage
// ============================================================================

module match_stage_tb;
  import matcher_pkg::*;

  localparam int WORDS        = LANES / 2;
  localparam int ID_LIMIT     = 1 << SUB_ID_BITS;
  localparam int VALUE_LIMIT  = 1 << ATTR_BITS;
  localparam int RATED_CYCLES = (32 + WORDS - 1) / WORDS;
  localparam int LATENCY      = 4;
  localparam int RESET_CYCLES = 20;
  localparam int QUEUE_DEPTH  = LANES >= 8 ? 12 : 8;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                         clk;
  logic                         rst_n;
  logic [BANKS-1:0]             leaf_valid;
  logic [BANKS-1:0][127:0]      leaf_data;
  logic [SLOT_BITS-1:0]         leaf_slot;
  logic                         leaf_event_end;
  logic [EVENT_BITS-1:0]        leaf_event;
  logic                         stage_ready;
  logic                         release_valid;
  logic [SLOT_BITS-1:0]         release_slot;
  logic                         result_valid;
  logic                         result_ready;
  logic [RESULT_BITS-1:0]       result_data;

  match_stage dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_slot      (leaf_slot),
    .leaf_event_end (leaf_event_end),
    .leaf_event     (leaf_event),
    .stage_ready    (stage_ready),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  int unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int n = 0; n < 4; n++) begin
      word[32*n +: 32] = random_state;
      void'(random_below(2));
    end
    return word;
  endfunction

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [BANKS-1:0]        valid;
    logic [BANKS-1:0][127:0] data;
    logic                    last;
    logic [31:0]             event_index;
    logic                    directed;
  } cycle_t;

  cycle_t                plan [$];
  logic [EVENT_BITS-1:0] event_bits [int];
  int                    event_order [int][$];
  int                    event_slot [int];
  int                    event_first_cycle [int];
  int                    event_latency_expected [int];
  int                    event_beats_expected [int];
  bit                    event_beats_bound [int];
  int                    planned_events = 0;

  int count_exact_32      = 0;
  int count_exact_33      = 0;
  int count_over_33       = 0;
  int count_no_word       = 0;
  int count_back_to_back  = 0;
  int count_repeat_across = 0;

  function automatic logic [EVENT_BITS-1:0] make_event_bits();
    logic [EVENT_BITS-1:0] bits;
    for (int a = 0; a < ATTRIBUTES; a++) begin
      case (random_below(8))
        0:       bits[ATTR_BITS*a +: ATTR_BITS] = '0;
        1:       bits[ATTR_BITS*a +: ATTR_BITS] = '1;
        default: bits[ATTR_BITS*a +: ATTR_BITS] = ATTR_BITS'(random_below(VALUE_LIMIT));
      endcase
    end
    return bits;
  endfunction

  function automatic int random_span();
    return int'(random_below(1 << random_below(ATTR_BITS + 1)));
  endfunction

  // A predicate that holds for the event, or one that does not, with the
  // range ends often exactly on the value.
  function automatic predicate_t make_predicate(logic [EVENT_BITS-1:0] bits, bit want_hold);
    predicate_t predicate;
    int         value;
    int         span;

    predicate.attribute = 4'(random_below(ATTRIBUTES));
    value = int'(bits[ATTR_BITS*predicate.attribute +: ATTR_BITS]);
    if (want_hold) begin
      span           = (random_below(4) == 0) ? 0 : random_span();
      predicate.low  = ATTR_BITS'((value >= span) ? value - span : 0);
      span           = (random_below(4) == 0) ? 0 : random_span();
      predicate.high = ATTR_BITS'((value + span < VALUE_LIMIT) ? value + span : VALUE_LIMIT - 1);
    end else if (value > 0 && (value == VALUE_LIMIT - 1 || random_below(2) == 0)) begin
      span           = (random_below(4) == 0) ? 0 : random_span() % value;
      predicate.high = ATTR_BITS'(value - 1 - span);
      predicate.low  = ATTR_BITS'(random_below(int'(predicate.high) + 1));
    end else begin
      span           = (random_below(4) == 0) ? 0 : random_span() % (VALUE_LIMIT - 1 - value);
      predicate.low  = ATTR_BITS'(value + 1 + span);
      predicate.high = ATTR_BITS'(int'(predicate.low) + int'(random_below(VALUE_LIMIT - int'(predicate.low))));
    end
    return predicate;
  endfunction

  function automatic bit predicate_holds(logic [EVENT_BITS-1:0] bits, predicate_t predicate);
    logic [ATTR_BITS-1:0] value;
    value = bits[ATTR_BITS*predicate.attribute +: ATTR_BITS];
    return predicate.low <= value && value <= predicate.high;
  endfunction

  function automatic leaf_word_t make_word(logic [EVENT_BITS-1:0] bits, logic [SUB_ID_BITS-1:0] subscriber, bit want_match);
    leaf_word_t word;
    int         miss;

    word            = '0;
    word.subscriber = subscriber;
    miss            = want_match ? 3 : int'(random_below(3));
    case (miss)
      0: begin
        word.first  = make_predicate(bits, 1'b1);
        word.second = make_predicate(bits, 1'b1);
      end
      1: begin
        word.valid  = 1'b1;
        word.first  = make_predicate(bits, 1'b0);
        word.second = make_predicate(bits, random_below(2) == 0);
      end
      2: begin
        word.valid  = 1'b1;
        word.first  = make_predicate(bits, 1'b1);
        word.second = make_predicate(bits, 1'b0);
      end
      default: begin
        word.valid  = 1'b1;
        word.first  = make_predicate(bits, 1'b1);
        word.second = make_predicate(bits, 1'b1);
      end
    endcase
    return word;
  endfunction

  // Words are cut into cycles of up to WORDS words on random banks. Within a
  // cycle the words take the banks in rising order, so list order is the
  // order in which the filter sees them.
  task automatic plan_cycles(int e, leaf_word_t words [$], bit full_cycles, bit end_alone, bit directed);
    cycle_t cycle;
    int     index;
    int     count;
    int     banks [$];

    index = 0;
    while (index < words.size()) begin
      cycle             = '0;
      cycle.event_index = e;
      cycle.directed    = directed;
      for (int b = 0; b < BANKS; b++) begin
        cycle.data[b] = random_word();
      end
      count = full_cycles ? WORDS : int'(random_below(WORDS + 1));
      if (count > words.size() - index) begin
        count = words.size() - index;
      end
      banks.delete();
      for (int b = 0; b < BANKS; b++) begin
        banks.push_back(b);
      end
      banks.shuffle();
      while (banks.size() > count) begin
        void'(banks.pop_back());
      end
      banks.sort();
      foreach (banks[n]) begin
        cycle.valid[banks[n]] = 1'b1;
        cycle.data[banks[n]]  = words[index];
        index++;
      end
      plan.push_back(cycle);
    end

    if (end_alone || words.size() == 0) begin
      cycle             = '0;
      cycle.event_index = e;
      cycle.directed    = directed;
      cycle.last        = 1'b1;
      plan.push_back(cycle);
    end else begin
      plan[plan.size() - 1].last = 1'b1;
    end
  endtask

  // Four words in cycles of one, two and one word, the end with the last.
  task automatic plan_split(int e, leaf_word_t words [$], bit directed);
    cycle_t cycle;
    int     index;

    index = 0;
    for (int n = 0; n < 3; n++) begin
      cycle             = '0;
      cycle.event_index = e;
      cycle.directed    = directed;
      for (int b = 0; b < ((n == 1) ? 2 : 1); b++) begin
        cycle.valid[b] = 1'b1;
        cycle.data[b]  = words[index];
        index++;
      end
      cycle.last = n == 2;
      plan.push_back(cycle);
    end
  endtask

  // kind 0: random words, 1: exact distinct count, 2: rated, 3: no word,
  // 4: one cycle of matching words, 5: one, two and one matching words
  task automatic plan_event(int kind, int distinct, bit end_alone, bit directed, int latency_expected, int beats_expected,
                            bit beats_bound = 1'b0);
    leaf_word_t words [$];
    int         pool [$];
    bit         used [ID_LIMIT];
    int         e;
    int         candidate;
    int         total;

    e                         = planned_events;
    planned_events++;
    event_bits[e]             = make_event_bits();
    event_order[e]            = {};
    event_slot[e]             = e % SLOTS;
    event_latency_expected[e] = latency_expected;
    event_beats_expected[e]   = beats_expected;
    event_beats_bound[e]      = beats_bound;

    for (int n = 0; n < distinct; n++) begin
      candidate = random_below(ID_LIMIT);
      while (used[candidate]) begin
        candidate = random_below(ID_LIMIT);
      end
      used[candidate] = 1'b1;
      pool.push_back(candidate);
    end

    case (kind)
      0: begin
        total = random_below(48);
        for (int n = 0; n < total; n++) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[random_below(distinct)]), random_below(3) != 0));
        end
      end
      1: begin
        foreach (pool[n]) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[n]), 1'b1));
        end
        total = random_below(24);
        for (int n = 0; n < total; n++) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[random_below(distinct)]), random_below(2) == 0));
        end
        words.shuffle();
      end
      2: begin
        foreach (pool[n]) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[n]), 1'b1));
        end
        while (words.size() < 32) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[random_below(distinct)]), random_below(2) == 0));
        end
        words.shuffle();
      end
      4, 5: begin
        foreach (pool[n]) begin
          words.push_back(make_word(event_bits[e], SUB_ID_BITS'(pool[n]), 1'b1));
        end
      end
      default: begin
      end
    endcase

    foreach (words[n]) begin
      if (words[n].valid && predicate_holds(event_bits[e], words[n].first) && predicate_holds(event_bits[e], words[n].second)) begin
        event_order[e].push_back(int'(words[n].subscriber));
      end
    end
    if (kind == 5) begin
      plan_split(e, words, directed);
    end else begin
      plan_cycles(e, words, kind == 2 || kind == 4, end_alone, directed);
    end
  endtask

  task automatic plan_bubbles(int count, bit directed);
    cycle_t cycle;
    for (int n = 0; n < count; n++) begin
      cycle          = '0;
      cycle.directed = directed;
      for (int b = 0; b < BANKS; b++) begin
        cycle.data[b] = random_word();
      end
      plan.push_back(cycle);
    end
  endtask

  // ------------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------------
  int           output_event = 0;
  int           output_beats = 0;
  int           first_beat_cycle = -1;
  int           delivered [$];
  bit           format_ok = 1'b1;
  result_beat_t held_beat;
  bit           held_pending = 1'b0;
  int           hold_errors = 0;
  int           release_expected_slot [$];
  int           release_expected_cycle [$];
  int           release_errors = 0;
  int           cycle_count = 0;
  int           queue_errors = 0;
  int           latency_seen [$];

  function automatic void check_event(int e);
    int  expected_count [int];
    int  delivered_count [int];
    int  distinct_order [$];
    bit  ids_ok;
    bit  exact_ok;
    int  order [$];

    order = event_order[e];
    foreach (order[n]) begin
      if (!expected_count.exists(order[n])) begin
        expected_count[order[n]] = 0;
        distinct_order.push_back(order[n]);
      end
      expected_count[order[n]]++;
    end
    foreach (delivered[n]) begin
      if (!delivered_count.exists(delivered[n])) begin
        delivered_count[delivered[n]] = 0;
      end
      delivered_count[delivered[n]]++;
    end

    ids_ok = expected_count.size() == delivered_count.size();
    foreach (distinct_order[n]) begin
      if (!delivered_count.exists(distinct_order[n])) begin
        ids_ok = 1'b0;
      end
    end

    // the first 32 distinct IDs are filtered exactly, any later ones at least once
    exact_ok = 1'b1;
    foreach (distinct_order[n]) begin
      if (n < CAM_ENTRIES && delivered_count.exists(distinct_order[n]) && delivered_count[distinct_order[n]] != 1) begin
        exact_ok = 1'b0;
      end
    end

    case (distinct_order.size())
      CAM_ENTRIES:     count_exact_32++;
      CAM_ENTRIES + 1: count_exact_33++;
      0:               count_no_word++;
      default: begin
        if (distinct_order.size() > CAM_ENTRIES + 1) begin
          count_over_33++;
        end
      end
    endcase
    if (expected_count.size() < order.size()) begin
      count_repeat_across++;
    end

    if (!ids_ok || !exact_ok) begin
      $display("event %0d expected %p delivered %p", e, order, delivered);
      if (event_order.exists(e + 1)) begin
        $display("  next event %p", event_order[e + 1]);
      end
      if (e > 0) begin
        $display("  previous event %p", event_order[e - 1]);
      end
    end
    check(ids_ok, $sformatf("event %0d delivers its %0d distinct IDs (%0d delivered)", e, distinct_order.size(), delivered.size()));
    check(exact_ok, $sformatf("event %0d repeats removed", e));
    check(result_data[RESULT_BITS-1] == (distinct_order.size() > CAM_ENTRIES), $sformatf("event %0d overflow flag", e));
    check(format_ok, $sformatf("event %0d beat format", e));
    if (event_latency_expected[e] >= 0) begin
      latency_seen.push_back(first_beat_cycle - event_first_cycle[e]);
      check(first_beat_cycle - event_first_cycle[e] == event_latency_expected[e],
            $sformatf("event %0d first beat after %0d cycles, expected %0d", e, first_beat_cycle - event_first_cycle[e], event_latency_expected[e]));
    end
    if (event_beats_expected[e] >= 0) begin
      if (event_beats_bound[e]) begin
        check(output_beats <= event_beats_expected[e], $sformatf("event %0d beats %0d, at most %0d", e, output_beats, event_beats_expected[e]));
      end else begin
        check(output_beats == event_beats_expected[e], $sformatf("event %0d beats %0d, expected %0d", e, output_beats, event_beats_expected[e]));
      end
    end
  endfunction

  function automatic void observe_outputs();
    result_beat_t beat;
    beat = result_data;

    if (held_pending && !(result_valid && result_data == held_beat)) begin
      hold_errors++;
      $display("cycle %0d: beat changed before it was taken", cycle_count);
    end
    held_pending = result_valid && !result_ready;
    held_beat    = beat;

    if (release_valid) begin
      if (release_expected_slot.size() == 0) begin
        release_errors++;
        $display("cycle %0d: release with no event ended", cycle_count);
      end else begin
        if (int'(release_slot) != release_expected_slot[0] || cycle_count != release_expected_cycle[0]) begin
          release_errors++;
          $display("cycle %0d: release of slot %0d, expected slot %0d in cycle %0d",
                   cycle_count, release_slot, release_expected_slot[0], release_expected_cycle[0]);
        end
        void'(release_expected_slot.pop_front());
        void'(release_expected_cycle.pop_front());
      end
    end else if (release_expected_cycle.size() > 0 && release_expected_cycle[0] <= cycle_count) begin
      release_errors++;
      $display("cycle %0d: release missing", cycle_count);
      void'(release_expected_slot.pop_front());
      void'(release_expected_cycle.pop_front());
    end

    if (!(result_valid && result_ready)) begin
      return;
    end
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle_count;
    end
    output_beats++;
    for (int s = 0; s < 4; s++) begin
      if (beat.slot_valid[s]) begin
        delivered.push_back(int'(beat.ids[s*SUB_ID_BITS +: SUB_ID_BITS]));
      end else if (beat.ids[s*SUB_ID_BITS +: SUB_ID_BITS] != '0) begin
        format_ok = 1'b0;
      end
    end
    if (!beat.last && (beat.overflow || beat.slot_valid == '0)) begin
      format_ok = 1'b0;
    end
    if (beat.last) begin
      if (output_event >= planned_events) begin
        check(1'b0, $sformatf("cycle %0d: last beat with no event", cycle_count));
      end else begin
        check_event(output_event);
      end
      output_event++;
      output_beats     = 0;
      first_beat_cycle = -1;
      format_ok        = 1'b1;
      delivered.delete();
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int     seed;
    int     events;
    cycle_t pending;
    cycle_t current;
    int     mode;
    int     stretch;
    int     reset_left;
    int     reset_points [$];
    int     stalls_directed;
    int     stalls_total;
    int     rated_first;
    int     rated_last;
    int     rated_start_cycle;
    int     rated_end_cycle;
    int     previous_event;
    int     last_end_cycle;
    int     started_event;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("events=%d", events)) begin
      events = 3000;
    end
    random_state = 32'h6A09E667 ^ seed;

    // latency, idle stage and result_ready high
    plan_bubbles(12, 1'b1);
    plan_event(4, WORDS, 1'b0, 1'b1, LATENCY, 1);
    plan_bubbles(12, 1'b1);
    // an ID whose event ends in a later cycle: four lanes send it at once
    // and then an empty last beat; eight lanes hold it for the end
    if (LANES >= 8) plan_event(4, 1, 1'b1, 1'b1, LATENCY + 1, 1);
    else            plan_event(4, 1, 1'b1, 1'b1, LATENCY, 2);
    plan_bubbles(12, 1'b1);
    // one, two and one IDs over three cycles: four lanes send the first at
    // once and the other three with the end, eight lanes all four with the end
    if (LANES >= 8) plan_event(5, 4, 1'b0, 1'b1, LATENCY + 2, 1);
    else            plan_event(5, 4, 1'b0, 1'b1, LATENCY, 2);
    plan_bubbles(12, 1'b1);

    // rated rate: 32 words in 32 / WORDS cycles, up to 32 IDs; with four
    // lanes the first beat leaves with the IDs it has, so 32 IDs take at most
    // 1 + ceil(31 / 4) = 9 beats, and with eight exactly 8
    rated_first = planned_events;
    for (int n = 0; n < 16; n++) begin
      plan_event(2, (n % 2 == 0) ? 32 : 1 + random_below(32), 1'b0, 1'b1, -1,
                 (n % 2 == 1) ? -1 : (LANES >= 8) ? 8 : 9, LANES < 8);
    end
    rated_last = planned_events - 1;
    plan_bubbles(12, 1'b1);

    // exact filter sizes
    plan_event(1, CAM_ENTRIES, 1'b0, 1'b0, -1, -1);
    plan_event(1, CAM_ENTRIES + 1, 1'b0, 1'b0, -1, -1);
    plan_event(3, 0, 1'b1, 1'b0, -1, 1);

    // back-to-back events that give a beat in nearly every cycle, against long
    // stretches of result_ready low; with fewer lanes the stalls can split beats
    for (int n = 0; n < 200; n++) begin
      if (random_below(2) == 0) begin
        plan_event(3, 0, 1'b1, 1'b0, -1, -1);
      end else begin
        plan_event(2, 32, 1'b0, 1'b0, -1, (WORDS == 4) ? 8 : -1);
      end
    end

    // random events, sometimes back to back
    for (int n = 0; n < events; n++) begin
      if (random_below(2) == 0) begin
        plan_bubbles(1 + random_below(4), 1'b0);
      end
      case (random_below(12))
        0:       plan_event(1, CAM_ENTRIES, random_below(2) == 0, 1'b0, -1, -1);
        1:       plan_event(1, CAM_ENTRIES + 1, random_below(2) == 0, 1'b0, -1, -1);
        2:       plan_event(1, CAM_ENTRIES + 2 + random_below(24), random_below(2) == 0, 1'b0, -1, -1);
        3:       plan_event(3, 0, 1'b1, 1'b0, -1, -1);
        4:       plan_event(2, 1 + random_below(32), 1'b0, 1'b0, -1, -1);
        default: plan_event(0, 1 + random_below(40), random_below(2) == 0, 1'b0, -1, -1);
      endcase
    end

    rst_n          = 1'b0;
    leaf_valid     = '0;
    leaf_data      = '0;
    leaf_slot      = '0;
    leaf_event_end = 1'b0;
    leaf_event     = '0;
    result_ready   = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    pending           = '0;
    mode              = 1;
    stretch           = 0;
    reset_left        = 0;
    stalls_directed   = 0;
    stalls_total      = 0;
    rated_start_cycle = -1;
    rated_end_cycle   = -1;
    previous_event    = -1;
    last_end_cycle    = -2;
    started_event     = -1;
    reset_points.push_back(20000);
    reset_points.push_back(40000);

    while (output_event < planned_events) begin
      @(negedge clk);
      cycle_count++;

      // core reset in mid-traffic: every event not yet delivered whole is lost
      if (reset_points.size() > 0 && cycle_count == reset_points[0]) begin
        void'(reset_points.pop_front());
        reset_left = RESET_CYCLES;
        rst_n      = 1'b0;
        while (plan.size() > 0 && (int'(plan[0].event_index) <= started_event || (plan[0].valid == '0 && !plan[0].last))) begin
          void'(plan.pop_front());
        end
        pending = '0;
        release_expected_slot.delete();
        release_expected_cycle.delete();
        delivered.delete();
        output_beats     = 0;
        first_beat_cycle = -1;
        format_ok        = 1'b1;
        held_pending     = 1'b0;
        output_event     = (plan.size() > 0) ? int'(plan[0].event_index) : planned_events;
        previous_event   = -1;
        last_end_cycle   = -2;
      end
      if (reset_left > 0) begin
        if (reset_left < RESET_CYCLES) begin
          check(!stage_ready && !result_valid && !release_valid, $sformatf("cycle %0d: outputs idle in reset", cycle_count));
        end
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
        end
        leaf_valid     = '0;
        leaf_event_end = 1'b0;
        continue;
      end

      // result_ready: high around directed events, else random stretches
      if (stretch == 0) begin
        case (random_below(8))
          0:       mode = 2;
          1:       mode = 0;
          default: mode = 1;
        endcase
        stretch = (mode == 2) ? 20 + random_below(400) : 1 + random_below(100);
      end
      stretch--;
      if ((plan.size() > 0 && plan[0].directed) || pending.directed || current.directed) begin
        result_ready = 1'b1;
      end else begin
        result_ready = (mode == 1) || (mode == 0 && random_below(2) == 0);
      end

      observe_outputs();
      if (32'(dut.u_result_packer.queue_count) > QUEUE_DEPTH) begin
        queue_errors++;
      end

      // words whose reads were issued in the previous cycle
      current        = pending;
      leaf_valid     = current.valid;
      leaf_data      = current.data;
      leaf_event_end = current.last;
      if (current.valid != '0 || current.last) begin
        leaf_slot  = SLOT_BITS'(event_slot[int'(current.event_index)]);
        leaf_event = event_bits[int'(current.event_index)];
        if (int'(current.event_index) != previous_event) begin
          event_first_cycle[int'(current.event_index)] = cycle_count;
          if (cycle_count == last_end_cycle + 1) begin
            count_back_to_back++;
          end
          previous_event = int'(current.event_index);
        end
        if (int'(current.event_index) == rated_first && rated_start_cycle < 0) begin
          rated_start_cycle = cycle_count;
        end
        if (int'(current.event_index) == rated_last && current.last) begin
          rated_end_cycle = cycle_count;
        end
      end else begin
        leaf_slot  = SLOT_BITS'(random_below(SLOTS));
        leaf_event = make_event_bits();
      end
      if (current.last) begin
        release_expected_slot.push_back(event_slot[int'(current.event_index)]);
        release_expected_cycle.push_back(cycle_count + 1);
        last_end_cycle = cycle_count;
      end

      // reads of this cycle, only while stage_ready is high
      if (plan.size() == 0) begin
        pending = '0;
      end else if (plan[0].valid == '0 && !plan[0].last) begin
        pending = plan.pop_front();
      end else if (stage_ready) begin
        pending       = plan.pop_front();
        started_event = int'(pending.event_index);
      end else begin
        pending = '0;
        stalls_total++;
        if (plan[0].directed) begin
          stalls_directed++;
        end
      end

      if (cycle_count > 1000000) begin
        check(1'b0, "run finished in time");
        break;
      end
    end

    // summary
    check(hold_errors == 0, $sformatf("beats stable until taken (%0d changed)", hold_errors));
    check(release_errors == 0, $sformatf("one release per event in the cycle after its end (%0d errors)", release_errors));
    check(queue_errors == 0, $sformatf("result queue within its depth (%0d cycles over)", queue_errors));
    check(stalls_directed == 0, $sformatf("rated and latency events never wait for stage_ready (%0d stalls)", stalls_directed));
    check(rated_end_cycle - rated_start_cycle + 1 == (rated_last - rated_first + 1) * RATED_CYCLES,
          $sformatf("rated events take %0d cycles, expected %0d", rated_end_cycle - rated_start_cycle + 1, (rated_last - rated_first + 1) * RATED_CYCLES));
    check(count_exact_32 > 0 && count_exact_33 > 0 && count_over_33 > 0 && count_no_word > 0, "coverage of 0, 32, 33 and more distinct IDs");
    $display("LANES %0d, events %0d, cycles %0d, stage_ready stalls %0d", LANES, output_event, cycle_count, stalls_total);
    $display("rated events: %0d cycles for %0d events", rated_end_cycle - rated_start_cycle + 1, rated_last - rated_first + 1);
    $display("latency of the latency events: %p", latency_seen);
    $display("events with 32 distinct IDs %0d, 33 %0d, more %0d, none %0d, with repeats %0d, back to back %0d",
             count_exact_32, count_exact_33, count_over_33, count_no_word, count_repeat_across, count_back_to_back);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
