// ============================================================================
// merge_node_tb.sv : random test of one column merge node
// ============================================================================

module merge_node_tb;
  import matcher_pkg::*;

  localparam int EVENTS   = 3000;
  localparam int WATCHDOG = 400000;

  // eight lanes: empty beats are folded into the event's end
  localparam bit FOLD_EMPTY = LANES >= 8;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                        clk;
  logic                        rst_n;
  logic [1:0]                  west_valid;
  logic                        west_ready;
  logic [1:0][RESULT_BITS-1:0] west_beat;
  logic                        south_valid;
  logic                        south_ready;
  logic [RESULT_BITS-1:0]      south_beat;
  logic                        north_valid;
  logic                        north_ready;
  logic [RESULT_BITS-1:0]      north_beat;
  logic [1:0]                  east_valid;
  logic                        east_ready;
  logic [1:0][RESULT_BITS-1:0] east_beat;

  merge_node #(
    .WEST (1'b1)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_ready  (west_ready),
    .west_beat   (west_beat),
    .south_valid (south_valid),
    .south_ready (south_ready),
    .south_beat  (south_beat),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .north_beat  (north_beat),
    .east_valid  (east_valid),
    .east_ready  (east_ready),
    .east_beat   (east_beat)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  int unsigned random_state = 32'h0bad_cafe;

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
  // Stimulus
  // ------------------------------------------------------------------------
  // Beats are compared without last and overflow, as {slot_valid, ids}.
  result_beat_t south_queue [$];
  result_beat_t north_queue [$];
  result_beat_t west_queue [$];
  logic [51:0]  expected_beats [$][$];
  logic         expected_overflow [$];

  function automatic result_beat_t random_beat(input logic last, input logic overflow);
    result_beat_t beat;
    beat.slot_valid = 4'(random_below(16));
    for (int i = 0; i < 4; i++) begin
      beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS] = beat.slot_valid[i] ? 12'(random_below(4096)) : 12'd0;
    end
    beat.last     = last;
    beat.overflow = last & overflow;
    return beat;
  endfunction

  int max_beats = 4;
  int beats_in  = 0;

  task automatic push_source(input int source, input result_beat_t beat);
    beats_in++;
    case (source)
      0       : west_queue.push_back(beat);
      1       : south_queue.push_back(beat);
      default : north_queue.push_back(beat);
    endcase
  endtask

  // with the fold, an event leaves as its ID beats, or as one empty beat
  task automatic expect_event(input logic [51:0] beats [$], input logic overflow);
    logic [51:0] kept [$];
    if (FOLD_EMPTY) begin
      foreach (beats[i]) begin
        if (beats[i][51:48] != 4'd0) begin
          kept.push_back(beats[i]);
        end
      end
      if (kept.size() == 0) begin
        kept.push_back('0);
      end
    end else begin
      kept = beats;
    end
    expected_beats.push_back(kept);
    expected_overflow.push_back(overflow);
  endtask

  // Eight-lane sources send ID beats and put the last flag on an ID beat,
  // or send one empty beat. Free sources may send empty beats anywhere.
  bit free_sources = 1'b0;

  task automatic add_event();
    logic [51:0] beats [$];
    logic        overflow;
    overflow = 1'b0;
    for (int source = 0; source < 3; source++) begin
      int   count;
      logic source_overflow;
      logic source_empty;
      count           = int'(random_below(max_beats + 1));
      source_overflow = random_below(8) == 0;
      overflow        = overflow | source_overflow;
      source_empty    = FOLD_EMPTY && !free_sources && random_below(4) == 0;
      if (source_empty) begin
        count = 0;
      end
      for (int b = 0; b <= count; b++) begin
        result_beat_t beat;
        beat = random_beat(b == count, source_overflow);
        if (source_empty) begin
          beat.slot_valid = '0;
          beat.ids        = '0;
        end else if (FOLD_EMPTY && !free_sources && beat.slot_valid == '0) begin
          beat.slot_valid[random_below(4)] = 1'b1;
        end
        beats.push_back({beat.slot_valid, beat.ids});
        push_source(source, beat);
      end
    end
    expect_event(beats, overflow);
  endtask

  // Eight-lane sources: full beats, the last one holding an ID, or one empty
  // last beat for a source without IDs.
  task automatic add_full_event(input int west_beats, input int south_beats, input int north_beats);
    logic [51:0] beats [$];
    int          count [3];
    count = '{west_beats, south_beats, north_beats};
    for (int source = 0; source < 3; source++) begin
      for (int b = 0; b < ((count[source] == 0) ? 1 : count[source]); b++) begin
        result_beat_t beat;
        beat = random_beat(b == count[source] - 1 || count[source] == 0, 1'b0);
        if (count[source] == 0) begin
          beat.slot_valid = '0;
          beat.ids        = '0;
        end else begin
          beat.slot_valid = '1;
          for (int i = 0; i < 4; i++) begin
            beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS] = 12'(random_below(4096));
          end
        end
        beats.push_back({beat.slot_valid, beat.ids});
        push_source(source, beat);
      end
    end
    expect_event(beats, 1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Sources
  // ------------------------------------------------------------------------
  int source_percent = 70;
  int sink_percent   = 70;

  always @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
      west_valid  <= 2'b00;
      east_ready  <= 1'b0;
    end else begin
      east_ready <= random_below(100) < sink_percent;

      if (!south_valid || south_ready) begin
        south_valid <= 1'b0;
        if (south_queue.size() != 0 && random_below(100) < source_percent) begin
          south_valid <= 1'b1;
          south_beat  <= south_queue.pop_front();
        end
      end

      if (!north_valid || north_ready) begin
        north_valid <= 1'b0;
        if (north_queue.size() != 0 && random_below(100) < source_percent) begin
          north_valid <= 1'b1;
          north_beat  <= north_queue.pop_front();
        end
      end

      // a second west beat only within the first one's event
      if (west_valid == 2'b00 || west_ready) begin
        west_valid <= 2'b00;
        if (west_queue.size() != 0 && random_below(100) < source_percent) begin
          result_beat_t first;
          first        = west_queue.pop_front();
          west_valid   <= 2'b01;
          west_beat[0] <= first;
          west_beat[1] <= '0;
          if (!first.last && west_queue.size() != 0 && random_below(2) == 0) begin
            west_valid   <= 2'b11;
            west_beat[1] <= west_queue.pop_front();
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------------------
  logic [51:0]       seen_beats [$];
  logic              seen_overflow;
  int                events_done = 0;
  int                beats_out = 0;
  logic [1:0]        held_valid;
  logic [1:0][RESULT_BITS-1:0] held_beat;
  logic              held;

  function automatic logic same_beats(input logic [51:0] a [$], input logic [51:0] b [$]);
    logic [51:0] rest [$];
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    rest = b;
    foreach (a[i]) begin
      int found;
      found = -1;
      foreach (rest[j]) begin
        if (found < 0 && rest[j] == a[i]) begin
          found = j;
        end
      end
      if (found < 0) begin
        return 1'b0;
      end
      rest.delete(found);
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (held) begin
        check(east_valid == held_valid && east_beat == held_beat, "east stream held while not ready");
      end
      held       <= (east_valid != 2'b00) & ~east_ready;
      held_valid <= east_valid;
      held_beat  <= east_beat;

      if (east_valid != 2'b00 && east_ready) begin
        check(east_valid[0], "lane 0 used first");
        for (int l = 0; l < 2; l++) begin
          if (east_valid[l]) begin
            result_beat_t beat;
            beat = result_beat_t'(east_beat[l]);
            beats_out++;
            seen_beats.push_back({beat.slot_valid, beat.ids});
            check(!beat.overflow || beat.last, "overflow only on the final beat");
            if (FOLD_EMPTY && !free_sources) begin
              check(beat.slot_valid != '0 || (beat.last && seen_beats.size() == 1), "empty beat only as an event's single beat");
            end
            if (FOLD_EMPTY && free_sources) begin
              check(beat.slot_valid != '0 || beat.last, "empty beat only as an event's last beat");
            end
            if (l == 0 && east_valid[1] && !FOLD_EMPTY) begin
              check(!beat.last, "final beat in the higher lane");
            end
            if (beat.last) begin
              check(expected_beats.size() != 0, "event expected");
              if (expected_beats.size() != 0) begin
                // free sources may leave an empty last beat where no ID beat was kept
                if (FOLD_EMPTY && free_sources && seen_beats.size() > 1 && seen_beats[$] == '0) begin
                  void'(seen_beats.pop_back());
                end
                check(same_beats(seen_beats, expected_beats.pop_front()), $sformatf("event %0d beats match", events_done));
                check(beat.overflow == expected_overflow.pop_front(), "event overflow");
              end
              seen_beats.delete();
              events_done++;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  task automatic run_events(input int count, input int limit);
    int cycles;
    int target;
    target = events_done + count;
    for (int e = 0; e < count; e++) begin
      add_event();
    end
    cycles = 0;
    while (events_done < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(events_done == target, "all events out");
  endtask

  initial begin
    int start_cycle;
    int cycles;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end

    rst_n = 1'b0;
    held  = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_events(EVENTS, WATCHDOG);

    // full rate, no backpressure
    source_percent = 100;
    sink_percent   = 100;
    max_beats      = 6;
    cycles         = 0;
    start_cycle    = beats_in;
    for (int e = 0; e < 200; e++) begin
      add_event();
    end
    while (expected_beats.size() != 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    $display("full rate: %0d beats taken in %0d cycles", beats_in - start_cycle, cycles);
    check(real'(beats_in - start_cycle) / real'(cycles) > 1.6, "close to two beats a cycle");

    // eight-lane pace: fourteen full beats an event, spread over the sources
    if (FOLD_EMPTY) begin
      cycles = 0;
      for (int e = 0; e < 200; e++) begin
        case (e % 4)
          0       : add_full_event(10, 2, 2);
          1       : add_full_event(12, 1, 1);
          2       : add_full_event(7, 7, 0);
          default : add_full_event(0, 7, 7);
        endcase
      end
      while (expected_beats.size() != 0 && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      $display("eight-lane pace: %0.3f cycles an event", real'(cycles) / 200.0);
      check(real'(cycles) / 200.0 <= 8.0, "fourteen ID beats an event within eight cycles");
    end

    // first ID to the east, with the other sources' ends in the same cycle
    // and with the west end one cycle late
    for (int late = 0; late < 2; late++) begin
      result_beat_t beat;
      logic [51:0]  content [$];
      int           delay;
      repeat (20) @(posedge clk);
      @(negedge clk);
      beat            = '0;
      beat.last       = 1'b1;
      beat.slot_valid = 4'b0001;
      beat.ids        = 48'(12'd1234);
      push_source(1, beat);
      push_source(2, '{last: 1'b1, default: '0});
      if (late == 0) begin
        push_source(0, '{last: 1'b1, default: '0});
      end
      content = {};
      content.push_back({beat.slot_valid, beat.ids});
      content.push_back('0);
      content.push_back('0);
      expect_event(content, 1'b0);
      @(negedge clk);
      if (late != 0) begin
        push_source(0, '{last: 1'b1, default: '0});
      end
      @(posedge clk);
      while (!(south_valid && south_ready)) begin
        @(posedge clk);
      end
      delay = 0;
      do begin
        @(posedge clk);
        delay++;
      end while (!(east_valid[0] && east_beat[0][51:48] != 4'd0) && !(east_valid[1] && east_beat[1][51:48] != 4'd0) && delay < 100);
      $display("first ID %0d cycles after its source beat, west end %0d cycle late", delay, late);
      check(delay == ((FOLD_EMPTY && late != 0) ? 2 : 1), $sformatf("first ID after %0d cycles, west end %0d late", delay, late));
      check(!FOLD_EMPTY || east_beat[0][52], "lone ID beat carries the last flag");
      repeat (5) @(posedge clk);
    end

    // heavy backpressure
    source_percent = 100;
    sink_percent   = 20;
    max_beats      = 3;
    run_events(500, WATCHDOG);

    // sources that break the eight-lane order still get a correct stream
    if (FOLD_EMPTY) begin
      free_sources   = 1'b1;
      source_percent = 70;
      sink_percent   = 70;
      max_beats      = 4;
      run_events(1000, WATCHDOG);
    end

    repeat (10) @(posedge clk);
    check(south_queue.size() == 0 && north_queue.size() == 0 && west_queue.size() == 0, "sources drained");
    $display("%0d events", events_done);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (WATCHDOG * 3) @(posedge clk);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
