// ============================================================================
// match_dedup_tb.sv : random test of the merge chain and match output
// ============================================================================

module match_dedup_tb;
  import matcher_pkg::*;

  localparam int COLUMNS  = PARTITIONS / 2;
  localparam int EVENTS   = 2500;
  localparam int WATCHDOG = 600000;

  // eight lanes: partitions send full beats and end on an ID beat, and the
  // output carries 4 IDs in every beat but an event's last
  localparam bit HOLD_PARTIAL = LANES >= 8;

  // ------------------------------------------------------------------------
  // Device under test: four merge nodes and the deduplication
  // ------------------------------------------------------------------------
  logic                                   clk;
  logic                                   rst_n;
  logic [PARTITIONS-1:0]                  result_valid;
  logic [PARTITIONS-1:0]                  result_ready;
  logic [PARTITIONS-1:0][RESULT_BITS-1:0] result_data;
  logic [COLUMNS:0][1:0]                  chain_valid;
  logic [COLUMNS:0]                       chain_ready;
  logic [COLUMNS:0][1:0][RESULT_BITS-1:0] chain_beat;
  logic                                   match_valid;
  logic                                   match_ready;
  logic [63:0]                            match_data;
  logic                                   event_overflow;

  assign chain_valid[0] = 2'b00;
  assign chain_beat[0]  = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    merge_node #(
      .WEST (c != 0)
    ) u_merge_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .west_valid  (chain_valid[c]),
      .west_ready  (chain_ready[c]),
      .west_beat   (chain_beat[c]),
      .south_valid (result_valid[2*c]),
      .south_ready (result_ready[2*c]),
      .south_beat  (result_data[2*c]),
      .north_valid (result_valid[2*c+1]),
      .north_ready (result_ready[2*c+1]),
      .north_beat  (result_data[2*c+1]),
      .east_valid  (chain_valid[c+1]),
      .east_ready  (chain_ready[c+1]),
      .east_beat   (chain_beat[c+1])
    );
  end

  match_dedup dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (chain_valid[COLUMNS]),
    .in_ready       (chain_ready[COLUMNS]),
    .in_beat        (chain_beat[COLUMNS]),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .event_overflow (event_overflow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  int unsigned random_state = 32'h5eed_0042;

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

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Stimulus: partition reports of each event
  // ------------------------------------------------------------------------
  // mode 0 few IDs from a small pool, 1 rated (32 distinct IDs in at most 16
  // beats), 2 many IDs with repeats (often over 32 distinct), 3 heavy repeats,
  // 4 empty, 5 one ID in one partition, 6 fourteen distinct IDs in six
  // partitions
  result_beat_t partition_queue [PARTITIONS][$];
  int           event_ids [$][$];
  logic         event_exact [$];
  int           expected_overflows = 0;
  int           events_added = 0;

  task automatic add_event(input int mode, input int single_partition);
    int   ids [PARTITIONS][$];
    int   all_ids [$];
    int   unique_ids [$];
    logic flagged;
    logic partition_flag [PARTITIONS];
    int   pool;

    flagged = 1'b0;
    pool    = (mode == 0) ? 64 : (mode == 3) ? 8 : 4096;

    case (mode)
      1 : begin
        int first;
        int beats_left;
        first = int'(random_below(4096 - 32));
        for (int i = 0; i < 32; i++) begin
          ids[random_below(PARTITIONS)].push_back(first + i);
        end
      end
      4 : begin
      end
      5 : begin
        ids[single_partition].push_back(int'(random_below(4096)));
      end
      6 : begin
        int first;
        int chosen [$];
        first = int'(random_below(4096 - 14));
        while (chosen.size() < 6) begin
          int p;
          p = int'(random_below(PARTITIONS));
          if (!(p inside {chosen})) begin
            chosen.push_back(p);
          end
        end
        for (int i = 0; i < 14; i++) begin
          ids[chosen[(i < 6) ? i : random_below(6)]].push_back(first + i);
        end
      end
      default : begin
        int total;
        total = (mode == 2) ? 20 + int'(random_below(50)) : int'(random_below(mode == 3 ? 30 : 12));
        for (int i = 0; i < total; i++) begin
          ids[random_below(PARTITIONS)].push_back(int'(random_below(pool)));
        end
      end
    endcase

    // pack each partition's IDs, sometimes sparsely, last beat may be empty
    for (int p = 0; p < PARTITIONS; p++) begin
      int taken;
      partition_flag[p] = (mode == 0 || mode == 2) && random_below(25) == 0;
      flagged           = flagged | partition_flag[p];
      taken             = 0;
      do begin
        result_beat_t beat;
        beat = '0;
        for (int i = 0; i < 4; i++) begin
          logic fill;
          fill = (mode == 1 || HOLD_PARTIAL) ? 1'b1 : random_below(5) != 0;
          if (fill && taken < ids[p].size()) begin
            beat.slot_valid[i]                     = 1'b1;
            beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS] = 12'(ids[p][taken]);
            all_ids.push_back(ids[p][taken]);
            taken++;
          end
        end
        beat.last     = (taken == ids[p].size()) && (mode == 1 || HOLD_PARTIAL || random_below(3) != 0);
        beat.overflow = beat.last & partition_flag[p];
        partition_queue[p].push_back(beat);
        if (beat.last) begin
          break;
        end
      end while (1);
    end

    unique_ids = all_ids.unique();
    event_ids.push_back(unique_ids);
    event_exact.push_back(unique_ids.size() <= CAM_ENTRIES);
    if (flagged || unique_ids.size() > CAM_ENTRIES) begin
      expected_overflows++;
    end
    events_added++;
  endtask

  // ------------------------------------------------------------------------
  // Partition sources and the match sink
  // ------------------------------------------------------------------------
  int source_percent = 60;
  int sink_percent   = 80;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      match_ready  <= 1'b0;
    end else begin
      match_ready <= random_below(100) < sink_percent;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!result_valid[p] || result_ready[p]) begin
          result_valid[p] <= 1'b0;
          if (partition_queue[p].size() != 0 && random_below(100) < source_percent) begin
            result_valid[p] <= 1'b1;
            result_data[p]  <= partition_queue[p].pop_front();
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------------------
  match_beat_t beat;
  int          seen_ids [$];
  int          seen_beats = 0;
  int          events_done = 0;
  int          overflow_pulses = 0;
  int          repeats_in_overflow = 0;
  logic        held;
  logic [63:0] held_data;
  longint      cycle = 0;
  longint      first_match_cycle = -1;
  longint      source_cycle = -1;
  int          watch_partition = 0;

  assign beat = match_beat_t'(match_data);

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      overflow_pulses += int'(event_overflow);
      if (held) begin
        check(match_valid && match_data == held_data, "match beat held until ready");
      end
      held      <= match_valid & ~match_ready;
      held_data <= match_data;

      if (match_valid && first_match_cycle < 0) begin
        first_match_cycle = cycle;
      end
      if (source_cycle < 0 && result_valid[watch_partition] && result_data[watch_partition][51:48] != 4'd0) begin
        source_cycle = cycle;
      end

      if (match_valid && match_ready) begin
        seen_beats++;
        check(beat.tag == 8'(events_done), $sformatf("tag of event %0d", events_done));
        if (HOLD_PARTIAL && !beat.last) begin
          check(beat.slot_valid == 4'b1111, $sformatf("event %0d beat before the last is full", events_done));
        end
        check(beat.reserved == 3'd0, "reserved bits zero");
        for (int i = 0; i < 4; i++) begin
          if (beat.slot_valid[i]) begin
            seen_ids.push_back(int'(beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS]));
          end else begin
            check(beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS] == 12'd0, "empty slot reads zero");
          end
        end
        if (beat.last) begin
          check(event_ids.size() != 0, "event expected");
          if (event_ids.size() != 0) begin
            int   expected [$];
            int   unique_seen [$];
            logic exact;
            expected    = event_ids.pop_front();
            exact       = event_exact.pop_front();
            unique_seen = seen_ids.unique();
            expected.sort();
            unique_seen.sort();
            check(unique_seen == expected, $sformatf("event %0d delivers its set of IDs", events_done));
            if (exact) begin
              check(seen_ids.size() == expected.size(), $sformatf("event %0d delivers each ID once", events_done));
            end else begin
              repeats_in_overflow += seen_ids.size() - unique_seen.size();
            end
          end
          if (HOLD_PARTIAL) begin
            check(seen_beats == ((seen_ids.size() == 0) ? 1 : (seen_ids.size() + 3) / 4),
                  $sformatf("event %0d in %0d beats for %0d IDs", events_done, seen_beats, seen_ids.size()));
          end
          seen_ids.delete();
          seen_beats = 0;
          events_done++;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  task automatic wait_events(input int target, input int limit);
    int cycles;
    cycles = 0;
    while (events_done < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(events_done == target, $sformatf("%0d events out", target));
  endtask

  initial begin
    longint start;
    int     latency;
    int     worst_latency;
    int     seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end

    rst_n = 1'b0;
    held  = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // random mix with backpressure
    for (int e = 0; e < EVENTS; e++) begin
      int roll;
      roll = int'(random_below(100));
      add_event(roll < 30 ? 0 : roll < 50 ? 1 : roll < 65 ? 2 : roll < 85 ? 3 : roll < 92 ? 4 : 5, int'(random_below(PARTITIONS)));
    end
    wait_events(events_added, WATCHDOG);
    check(overflow_pulses == expected_overflows, $sformatf("overflow pulses %0d, expected %0d", overflow_pulses, expected_overflows));
    $display("random mix: %0d events, %0d overflow events, %0d repeats delivered in them", events_done, overflow_pulses, repeats_in_overflow);

    // rated case at full rate
    source_percent = 100;
    sink_percent   = 100;
    repeat (20) @(posedge clk);
    start = cycle;
    for (int e = 0; e < 200; e++) begin
      add_event(1, 0);
    end
    wait_events(events_added, WATCHDOG);
    $display("FIGURE return_cycles_per_event %0.2f", real'(cycle - start) / 200.0);
    if (HOLD_PARTIAL) begin
      check(real'(cycle - start) / 200.0 <= 8.1, "rated events close to one output beat a cycle");
    end

    // the two cases of the eight-lane return path: 14 IDs in six partitions,
    // and 32 IDs with the partitions' beats spread over cycles
    if (HOLD_PARTIAL) begin
      start = cycle;
      for (int e = 0; e < 200; e++) begin
        add_event(6, 0);
      end
      wait_events(events_added, WATCHDOG);
      $display("six partitions, 14 IDs: %0.2f cycles an event", real'(cycle - start) / 200.0);
      check(real'(cycle - start) / 200.0 <= 8.0, "14 IDs within the eight-lane pace");

      source_percent = 30;
      start          = cycle;
      for (int e = 0; e < 200; e++) begin
        add_event(1, 0);
      end
      wait_events(events_added, WATCHDOG);
      $display("32 IDs spread over cycles: %0.2f cycles an event", real'(cycle - start) / 200.0);
      source_percent = 100;
    end

    // latency from a partition's result port, one ID in each partition in turn
    worst_latency = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      repeat (20) @(posedge clk);
      first_match_cycle = -1;
      source_cycle      = -1;
      watch_partition   = p;
      add_event(5, p);
      while (first_match_cycle < 0) begin
        @(posedge clk);
      end
      latency = int'(first_match_cycle - source_cycle);
      $display("partition %0d: match_valid %0d cycles after its result beat", p, latency);
      worst_latency = (latency > worst_latency) ? latency : worst_latency;
      wait_events(events_added, 1000);
    end
    check(worst_latency <= 7, "return path within seven cycles");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (WATCHDOG * 2) @(posedge clk);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
