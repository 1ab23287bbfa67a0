// ============================================================================
// result_packer_tb.sv : directed and random test of the result packer
// ============================================================================

module result_packer_tb;
  import matcher_pkg::*;

  localparam int INPUTS   = 4;
  localparam int DEPTH    = 8;
  localparam int LEAD     = 4;
  localparam int RESERVE  = LEAD + 2;
  localparam int ID_LIMIT = 1 << SUB_ID_BITS;

  // eight lanes: every beat but the last is full, and the last holds an ID
  localparam bit HOLD_PARTIAL = LANES >= 8;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                               clk;
  logic                               rst_n;
  logic [INPUTS-1:0]                  id_valid;
  logic [INPUTS-1:0][SUB_ID_BITS-1:0] id;
  logic                               event_end;
  logic                               event_overflow;
  logic                               room;
  logic                               result_valid;
  logic                               result_ready;
  logic [RESULT_BITS-1:0]             result_data;

  result_packer #(
    .INPUTS  (INPUTS),
    .DEPTH   (DEPTH),
    .RESERVE (RESERVE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .id_valid       (id_valid),
    .id             (id),
    .event_end      (event_end),
    .event_overflow (event_overflow),
    .room           (room),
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
  // Stimulus plan
  // ------------------------------------------------------------------------
  // Each entry is one input cycle. Entries with IDs or an end are issued only
  // when room was high LEAD cycles before, as the front end does.
  typedef struct packed {
    logic [INPUTS-1:0]                  valid;
    logic [INPUTS-1:0][SUB_ID_BITS-1:0] id;
    logic                               last;
    logic                               overflow;
    logic                               directed;
  } cycle_t;

  cycle_t plan [$];

  int event_ids [int][$];
  int event_overflow_flag [int];
  int event_beats_expected [int];
  int event_first_content [int];
  int event_latency_expected [int];
  int planned_events = 0;

  // ready pattern per cycle: 0 random, 1 high, 2 low
  int ready_mode [$];

  task automatic plan_event(int id_count, int spread, bit end_alone, int beats_expected, int latency_expected);
    cycle_t cycle;
    int     remaining;
    int     lanes;

    event_ids[planned_events]              = {};
    event_beats_expected[planned_events]   = beats_expected;
    event_latency_expected[planned_events] = latency_expected;
    remaining = id_count;
    while (remaining > 0) begin
      cycle       = '0;
      cycle.directed = beats_expected >= 0;
      for (int i = 0; i < INPUTS; i++) begin
        cycle.id[i] = SUB_ID_BITS'(random_below(ID_LIMIT));
      end
      lanes = (spread > 0) ? 1 + random_below(spread) : INPUTS;
      if (lanes > remaining) begin
        lanes = remaining;
      end
      for (int i = 0; i < INPUTS && lanes > 0; i++) begin
        if (random_below(INPUTS - i) < lanes) begin
          cycle.valid[i] = 1'b1;
          event_ids[planned_events].push_back(int'(cycle.id[i]));
          lanes--;
          remaining--;
        end
      end
      plan.push_back(cycle);
      if (spread > 0 && remaining > 0 && random_below(4) == 0) begin
        cycle       = '0;
        cycle.directed = beats_expected >= 0;
        plan.push_back(cycle);
      end
    end
    if (end_alone || id_count == 0) begin
      cycle          = '0;
      cycle.directed = beats_expected >= 0;
      cycle.last     = 1'b1;
      plan.push_back(cycle);
    end else begin
      plan[plan.size() - 1].last = 1'b1;
    end
    event_overflow_flag[planned_events] = int'(random_below(4) == 0);
    plan[plan.size() - 1].overflow      = 1'(event_overflow_flag[planned_events]);
    planned_events++;
  endtask

  task automatic plan_bubbles(int count, bit directed);
    cycle_t cycle;
    for (int n = 0; n < count; n++) begin
      cycle          = '0;
      cycle.directed = directed;
      cycle.id = {INPUTS{SUB_ID_BITS'(random_below(ID_LIMIT))}};
      plan.push_back(cycle);
    end
  endtask

  // ------------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------------
  result_beat_t held_beat;
  bit           held_pending;
  int           output_event = 0;
  int           output_beats = 0;
  int           delivered [$];
  bit           event_format_ok = 1'b1;
  int           cycle_count = 0;
  int           stall_cycles_directed = 0;
  int           first_beat_cycle = -1;
  int           hold_errors = 0;
  int           queue_errors = 0;

  function automatic bit same_ids(int expected_list [$], int actual_list [$]);
    int expected_sorted [$];
    int actual_sorted [$];
    expected_sorted = expected_list;
    actual_sorted   = actual_list;
    expected_sorted.sort();
    actual_sorted.sort();
    return expected_sorted == actual_sorted;
  endfunction

  function automatic void observe_port();
    result_beat_t beat;
    beat = result_data;

    if (held_pending) begin
      if (!(result_valid && result_data == held_beat)) begin
        hold_errors++;
        $display("cycle %0d: beat changed before it was taken", cycle_count);
      end
    end
    held_pending = result_valid && !result_ready;
    held_beat    = beat;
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
        event_format_ok = 1'b0;
      end
    end
    if (!beat.last && (beat.overflow || beat.slot_valid == '0)) begin
      event_format_ok = 1'b0;
    end
    // only the last beat may be partial, and with four lanes the first too
    if (!beat.last && beat.slot_valid != '1 && (HOLD_PARTIAL || output_beats != 1)) begin
      event_format_ok = 1'b0;
    end

    if (beat.last) begin
      int e;
      e = output_event;
      check(output_event < planned_events, "last beat belongs to a planned event");
      check(same_ids(event_ids[e], delivered), $sformatf("event %0d IDs, %0d expected, %0d delivered", e, event_ids[e].size(), delivered.size()));
      check(beat.overflow == 1'(event_overflow_flag[e]), $sformatf("event %0d overflow flag", e));
      check(event_format_ok, $sformatf("event %0d beat format", e));
      if (event_beats_expected[e] >= 0) begin
        check(output_beats == event_beats_expected[e], $sformatf("event %0d beats %0d, expected %0d", e, output_beats, event_beats_expected[e]));
      end
      if (HOLD_PARTIAL) begin
        int ids;
        ids = event_ids[e].size();
        check(output_beats == ((ids == 0) ? 1 : (ids + 3) / 4), $sformatf("event %0d beats %0d for %0d IDs", e, output_beats, ids));
        check(ids == 0 || beat.slot_valid != '0, $sformatf("event %0d ends on an ID beat", e));
      end else begin
        int ids;
        ids = event_ids[e].size();
        check(output_beats <= ((ids == 0) ? 1 : 1 + (((ids + 2) / 4 > 1) ? (ids + 2) / 4 : 1)),
              $sformatf("event %0d beats %0d for %0d IDs", e, output_beats, ids));
      end
      if (event_latency_expected[e] >= 0) begin
        check(first_beat_cycle - event_first_content[e] == event_latency_expected[e],
              $sformatf("event %0d first beat after %0d cycles, expected %0d", e, first_beat_cycle - event_first_content[e], event_latency_expected[e]));
      end
      output_event++;
      output_beats     = 0;
      first_beat_cycle = -1;
      event_format_ok  = 1'b1;
      delivered.delete();
    end
  endfunction

  function automatic bit lead_directed(cycle_t entries [$]);
    foreach (entries[n]) begin
      if (entries[n].directed) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int     seed;
    int     events;
    cycle_t lead [$];
    cycle_t current;
    cycle_t next_entry;
    int     input_event;
    bit     input_started;
    int     mode;
    int     stretch;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("events=%d", events)) begin
      events = 3000;
    end
    random_state = 32'h2545F491 ^ seed;

    // latency and packing, port idle and result_ready high
    plan_bubbles(8, 1'b1);
    plan_event(1, 1, 1'b0, 1, 1);
    plan_bubbles(8, 1'b1);
    if (HOLD_PARTIAL) begin
      plan_event(1, 1, 1'b1, 1, 2);
    end else begin
      plan_event(1, 1, 1'b1, 2, 1);
    end
    plan_bubbles(8, 1'b1);
    begin
      cycle_t cycle;
      event_ids[planned_events]              = {};
      // one, two and one IDs: eight lanes send them with the end, four
      // lanes the first at once and the other three with the end
      event_beats_expected[planned_events]   = HOLD_PARTIAL ? 1 : 2;
      event_latency_expected[planned_events] = HOLD_PARTIAL ? 3 : 1;
      for (int n = 1; n <= 3; n++) begin
        cycle          = '0;
        cycle.directed = 1'b1;
        for (int i = 0; i < n; i++) begin
          cycle.valid[i] = 1'b1;
          cycle.id[i]    = SUB_ID_BITS'(100 * n + i);
          event_ids[planned_events].push_back(100 * n + i);
        end
        plan.push_back(cycle);
      end
      plan[plan.size() - 1].valid = 4'b0001;
      void'(event_ids[planned_events].pop_back());
      void'(event_ids[planned_events].pop_back());
      plan[plan.size() - 1].last = 1'b1;
      event_overflow_flag[planned_events] = 0;
      planned_events++;
    end
    plan_bubbles(8, 1'b1);

    // rated rate, four IDs a cycle, end with the last IDs
    for (int n = 0; n < 8; n++) begin
      plan_event(32, 0, 1'b0, 8, -1);
    end
    plan_bubbles(8, 1'b1);

    // IDs spread over cycles with gaps, end alone or with the last IDs
    if (HOLD_PARTIAL) begin
      plan_event(14, 2, 1'b1, 4, -1);
      plan_event(32, 3, 1'b1, 8, -1);
      plan_event(4, 1, 1'b0, 1, -1);
      plan_event(5, 2, 1'b1, 2, -1);
      plan_event(32, 4, 1'b0, 8, -1);
      plan_bubbles(8, 1'b1);
    end

    // random events
    for (int n = 0; n < events; n++) begin
      if (random_below(2) == 0) begin
        plan_bubbles(random_below(4), 1'b0);
      end
      case (random_below(6))
        0:       plan_event(0, 0, 1'b1, -1, -1);
        1:       plan_event(32 + random_below(20), 4, random_below(2) == 0, -1, -1);
        2:       plan_event(4 * (1 + random_below(8)), 0, random_below(2) == 0, -1, -1);
        default: plan_event(random_below(12), 1 + random_below(4), random_below(2) == 0, -1, -1);
      endcase
    end

    rst_n          = 1'b0;
    id_valid       = '0;
    id             = '0;
    event_end      = 1'b0;
    event_overflow = 1'b0;
    result_ready   = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < LEAD; n++) begin
      lead.push_back('0);
    end
    input_event   = 0;
    input_started = 1'b0;
    mode          = 1;
    stretch       = 0;

    while (output_event < planned_events) begin
      @(negedge clk);
      cycle_count++;
      if (32'(dut.queue_count) > DEPTH) begin
        queue_errors++;
      end

      // result_ready: high while directed entries run, else random stretches
      if (stretch == 0) begin
        case (random_below(8))
          0:       mode = 2;
          1:       mode = 0;
          default: mode = 1;
        endcase
        stretch = (mode == 2) ? 20 + random_below(400) : 1 + random_below(100);
      end
      stretch--;
      if ((plan.size() > 0 && plan[0].directed) || lead_directed(lead)) begin
        result_ready = 1'b1;
      end else begin
        result_ready = (mode == 1) || (mode == 0 && random_below(2) == 0);
      end
      observe_port();

      // input of this cycle, with a look at the next one
      current = lead.pop_front();
      id_valid       = current.valid;
      id             = current.id;
      event_end      = current.last;
      event_overflow = current.last ? current.overflow : 1'(random_below(2));
      if ((current.valid != '0 || current.last) && !input_started) begin
        event_first_content[input_event] = cycle_count;
        input_started = 1'b1;
      end
      if (current.last) begin
        input_event++;
        input_started = 1'b0;
      end

      // next issue decision
      if (plan.size() == 0) begin
        next_entry = '0;
      end else if (plan[0].valid == '0 && !plan[0].last) begin
        next_entry = plan.pop_front();
      end else if (room) begin
        next_entry = plan.pop_front();
      end else begin
        next_entry = '0;
        if (plan[0].directed) begin
          stall_cycles_directed++;
        end
      end
      lead.push_back(next_entry);

      if (cycle_count > 2000000) begin
        check(1'b0, "run finished in time");
        break;
      end
    end

    check(hold_errors == 0, $sformatf("beats stable until taken (%0d changed)", hold_errors));
    check(queue_errors == 0, $sformatf("queue within its depth (%0d cycles over)", queue_errors));
    check(stall_cycles_directed == 0, $sformatf("directed events never wait for room (%0d stalls)", stall_cycles_directed));
    $display("events %0d, cycles %0d", output_event, cycle_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
