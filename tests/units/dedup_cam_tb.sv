// ============================================================================
// dedup_cam_tb.sv : random test of the duplicate filter
// ============================================================================

module dedup_cam_tb;
  import matcher_pkg::*;

  localparam int LOOKUPS   = 4;
  localparam int ID_LIMIT  = 1 << SUB_ID_BITS;
  localparam int MAX_IDS   = 256;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                                clk;
  logic                                rst_n;
  logic [LOOKUPS-1:0]                  lookup_valid;
  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] lookup_id;
  logic                                lookup_end;
  logic [LOOKUPS-1:0]                  pass_valid;
  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] pass_id;
  logic                                pass_end;
  logic                                pass_overflow;

  dedup_cam #(
    .LOOKUPS (LOOKUPS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_id     (lookup_id),
    .lookup_end    (lookup_end),
    .pass_valid    (pass_valid),
    .pass_id       (pass_id),
    .pass_end      (pass_end),
    .pass_overflow (pass_overflow)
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
  // Stimulus plan: one entry per cycle
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [LOOKUPS-1:0]                  valid;
    logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] id;
    logic                                last;
  } cycle_t;

  cycle_t plan [$];

  int count_exact_32       = 0;
  int count_exact_33       = 0;
  int count_no_lookup      = 0;
  int count_back_to_back   = 0;
  int count_same_cycle     = 0;
  int count_across_cycles  = 0;

  // Builds one event with the given number of distinct IDs and repeats, cut
  // into cycles of zero to four lookups on random lanes.
  task automatic plan_event(int distinct, int repeats, bit end_alone);
    int     sequence_ids [$];
    int     pool [$];
    bit     used [ID_LIMIT];
    cycle_t cycle;
    int     index;
    int     lanes;

    for (int n = 0; n < distinct; n++) begin
      int candidate;
      candidate = random_below(ID_LIMIT);
      while (used[candidate]) begin
        candidate = random_below(ID_LIMIT);
      end
      used[candidate] = 1'b1;
      pool.push_back(candidate);
    end
    sequence_ids = pool;
    for (int n = 0; n < repeats && distinct > 0; n++) begin
      sequence_ids.insert(random_below(sequence_ids.size() + 1), pool[random_below(distinct)]);
    end

    index = 0;
    while (index < sequence_ids.size()) begin
      cycle.valid = '0;
      cycle.last  = 1'b0;
      for (int i = 0; i < LOOKUPS; i++) begin
        cycle.id[i] = SUB_ID_BITS'(random_below(ID_LIMIT));
      end
      lanes = random_below(5);
      for (int i = 0; i < LOOKUPS && lanes > 0; i++) begin
        if (random_below(LOOKUPS - i) < lanes && index < sequence_ids.size()) begin
          cycle.valid[i] = 1'b1;
          cycle.id[i]    = SUB_ID_BITS'(sequence_ids[index]);
          index++;
          lanes--;
        end
      end
      plan.push_back(cycle);
    end

    if (end_alone || sequence_ids.size() == 0) begin
      cycle       = '0;
      cycle.last  = 1'b1;
      plan.push_back(cycle);
    end else begin
      plan[plan.size() - 1].last = 1'b1;
    end
  endtask

  task automatic plan_gap();
    cycle_t cycle;
    int     gap;

    gap = (random_below(2) == 0) ? 0 : 1 + random_below(3);
    if (gap == 0) begin
      count_back_to_back++;
    end
    for (int n = 0; n < gap; n++) begin
      cycle = '0;
      for (int i = 0; i < LOOKUPS; i++) begin
        cycle.id[i] = SUB_ID_BITS'(random_below(ID_LIMIT));
      end
      plan.push_back(cycle);
    end
  endtask

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------
  // An ID passes unless it is among the stored IDs of its event, passed in the
  // cycle before, or appears in a lower lane of the same cycle. The first 32
  // passing IDs of an event are stored.
  int          stored [$];
  bit          previous_pass [ID_LIMIT];
  int          previous_list [$];
  bit          model_overflow;
  int          pass_total [ID_LIMIT];
  int          hit_total [ID_LIMIT];
  int          event_ids [$];
  bit          event_exact;
  int          event_number;

  cycle_t             expected_input;
  logic [LOOKUPS-1:0] expected_pass;
  bit                 expected_overflow;
  bit                 expected_present;

  function automatic bit is_stored(int value);
    foreach (stored[n]) begin
      if (stored[n] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_step(cycle_t cycle);
    logic [LOOKUPS-1:0] pass;
    bit                 repeat_in_cycle;

    pass            = '0;
    repeat_in_cycle = 1'b0;
    for (int i = 0; i < LOOKUPS; i++) begin
      bit earlier;
      earlier = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (cycle.valid[j] && cycle.id[j] == cycle.id[i]) begin
          earlier = 1'b1;
        end
      end
      if (cycle.valid[i]) begin
        if (hit_total[cycle.id[i]] == 0) begin
          event_ids.push_back(int'(cycle.id[i]));
        end else if (!earlier) begin
          count_across_cycles++;
        end
        hit_total[cycle.id[i]]++;
        repeat_in_cycle = repeat_in_cycle | earlier;
        pass[i] = !earlier && !is_stored(int'(cycle.id[i])) && !previous_pass[cycle.id[i]];
      end
    end
    if (repeat_in_cycle) begin
      count_same_cycle++;
    end

    foreach (previous_list[n]) begin
      previous_pass[previous_list[n]] = 1'b0;
    end
    previous_list.delete();
    for (int i = 0; i < LOOKUPS; i++) begin
      if (pass[i]) begin
        previous_pass[cycle.id[i]] = 1'b1;
        previous_list.push_back(int'(cycle.id[i]));
        if (stored.size() < CAM_ENTRIES) begin
          stored.push_back(int'(cycle.id[i]));
        end else begin
          model_overflow = 1'b1;
        end
      end
    end

    expected_input    = cycle;
    expected_pass     = pass;
    expected_overflow = model_overflow;
    expected_present  = 1'b1;
  endfunction

  // Checks one output cycle against the model and, at an event end, the
  // delivered IDs against the hits.
  function automatic void compare_output();
    bit cycle_ok;

    cycle_ok = (pass_valid == expected_pass) && (pass_end == expected_input.last);
    cycle_ok = cycle_ok && ((pass_valid & ~expected_input.valid) == '0);
    for (int i = 0; i < LOOKUPS; i++) begin
      if (expected_pass[i] && pass_id[i] != expected_input.id[i]) begin
        cycle_ok = 1'b0;
      end
    end
    if (expected_input.last && pass_overflow != expected_overflow) begin
      cycle_ok = 1'b0;
    end
    if (!cycle_ok && event_exact) begin
      $display("event %0d: pass %b expected %b, end %b, overflow %b expected %b",
               event_number, pass_valid, expected_pass, pass_end, pass_overflow, expected_overflow);
    end
    event_exact = event_exact && cycle_ok;

    for (int i = 0; i < LOOKUPS; i++) begin
      if (pass_valid[i]) begin
        pass_total[pass_id[i]]++;
      end
    end

    if (expected_input.last) begin
      bit delivery_ok;
      delivery_ok = 1'b1;
      if (event_ids.size() == CAM_ENTRIES) begin
        count_exact_32++;
      end
      if (event_ids.size() == CAM_ENTRIES + 1) begin
        count_exact_33++;
      end
      if (event_ids.size() == 0) begin
        count_no_lookup++;
      end
      foreach (event_ids[n]) begin
        if (pass_total[event_ids[n]] == 0) begin
          delivery_ok = 1'b0;
        end
        if (event_ids.size() <= CAM_ENTRIES && pass_total[event_ids[n]] != 1) begin
          delivery_ok = 1'b0;
        end
      end
      if (pass_overflow != (event_ids.size() > CAM_ENTRIES)) begin
        delivery_ok = 1'b0;
      end
      check(event_exact, $sformatf("event %0d cycle model", event_number));
      check(delivery_ok, $sformatf("event %0d delivery, %0d distinct IDs", event_number, event_ids.size()));
      foreach (event_ids[n]) begin
        pass_total[event_ids[n]] = 0;
        hit_total[event_ids[n]]  = 0;
      end
      event_ids.delete();
      event_exact  = 1'b1;
      event_number++;
    end
  endfunction

  function automatic void model_event_end();
    stored.delete();
    foreach (previous_list[n]) begin
      previous_pass[previous_list[n]] = 1'b0;
    end
    previous_list.delete();
    model_overflow = 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int seed;
    int events;
    int kind;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("events=%d", events)) begin
      events = 4000;
    end
    random_state = 32'h9E3779B9 ^ seed;
    event_exact  = 1'b1;

    // directed events first, then random ones
    plan_event(CAM_ENTRIES, 20, 1'b0);
    plan_event(CAM_ENTRIES + 1, 20, 1'b0);
    plan_event(0, 0, 1'b1);
    plan_event(3, 6, 1'b0);
    plan_event(CAM_ENTRIES, 0, 1'b1);
    plan_event(CAM_ENTRIES + 1, 0, 1'b1);
    for (int n = 0; n < events; n++) begin
      plan_gap();
      kind = random_below(10);
      case (kind)
        0:       plan_event(CAM_ENTRIES, random_below(40), random_below(2) == 0);
        1:       plan_event(CAM_ENTRIES + 1, random_below(40), random_below(2) == 0);
        2:       plan_event(0, 0, 1'b1);
        3:       plan_event(CAM_ENTRIES + 2 + random_below(40), random_below(40), random_below(2) == 0);
        4:       plan_event(1, random_below(8), random_below(2) == 0);
        default: plan_event(1 + random_below(12), random_below(16), random_below(2) == 0);
      endcase
    end

    rst_n        = 1'b0;
    lookup_valid = '0;
    lookup_id    = '0;
    lookup_end   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (plan.size() > 0 || expected_present) begin
      cycle_t cycle;
      @(negedge clk);
      if (expected_present) begin
        compare_output();
        expected_present = 1'b0;
        if (expected_input.last) begin
          model_event_end();
        end
      end
      if (plan.size() > 0) begin
        cycle        = plan.pop_front();
        lookup_valid = cycle.valid;
        lookup_id    = cycle.id;
        lookup_end   = cycle.last;
        model_step(cycle);
      end else begin
        lookup_valid = '0;
        lookup_end   = 1'b0;
      end
    end

    $display("events %0d, with 32 distinct IDs %0d, with 33 %0d, with no lookup %0d, back to back %0d",
             event_number, count_exact_32, count_exact_33, count_no_lookup, count_back_to_back);
    $display("cycles with a repeat in the cycle %0d, repeats across cycles %0d",
             count_same_cycle, count_across_cycles);
    check(count_exact_32 > 0 && count_exact_33 > 0 && count_no_lookup > 0, "coverage of 32, 33 and 0 IDs");
    check(count_back_to_back > 0 && count_same_cycle > 0 && count_across_cycles > 0, "coverage of repeats and gaps");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
