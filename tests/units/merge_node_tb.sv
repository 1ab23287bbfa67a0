// ============================================================================
// merge_node_tb.sv : random test of one column merge node
// ============================================================================

module merge_node_tb;
  import matcher_pkg::*;

  localparam int EVENTS   = 3000;
  localparam int WATCHDOG = 400000;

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

  task automatic add_event();
    logic [51:0] beats [$];
    logic        overflow;
    overflow = 1'b0;
    for (int source = 0; source < 3; source++) begin
      int count;
      logic source_overflow;
      count           = int'(random_below(max_beats + 1));
      source_overflow = random_below(8) == 0;
      overflow        = overflow | source_overflow;
      for (int b = 0; b <= count; b++) begin
        result_beat_t beat;
        beat = random_beat(b == count, source_overflow);
        beats.push_back({beat.slot_valid, beat.ids});
        case (source)
          0       : west_queue.push_back(beat);
          1       : south_queue.push_back(beat);
          default : north_queue.push_back(beat);
        endcase
      end
    end
    expected_beats.push_back(beats);
    expected_overflow.push_back(overflow);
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
            if (l == 0 && east_valid[1]) begin
              check(!beat.last, "final beat in the higher lane");
            end
            if (beat.last) begin
              check(expected_beats.size() != 0, "event expected");
              if (expected_beats.size() != 0) begin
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
    start_cycle    = beats_out;
    for (int e = 0; e < 200; e++) begin
      add_event();
    end
    while (expected_beats.size() != 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    $display("full rate: %0d beats in %0d cycles", beats_out - start_cycle, cycles);
    check(real'(beats_out - start_cycle) / real'(cycles) > 1.6, "close to two beats a cycle");

    // heavy backpressure
    source_percent = 100;
    sink_percent   = 20;
    max_beats      = 3;
    run_events(500, WATCHDOG);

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
