// ============================================================================
// event_ingress_tb.sv : random test of event input, aborts and credits
// ============================================================================

module event_ingress_tb;
  import matcher_pkg::*;

  localparam int SEQUENCES   = 600;
  localparam int WATCHDOG    = 200000;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                       clk;
  logic                       rst_n;
  logic                       event_valid;
  logic                       event_ready;
  logic                       event_last;
  logic [BEAT_BITS-1:0]       event_data;
  logic                       tw_valid;
  logic [1:0]                 tw_table;
  logic                       tw_all;
  logic [2:0]                 tw_target;
  logic [9:0]                 tw_address;
  logic [DIR_WORD_BITS-1:0]   tw_data;
  logic                       tw_done;
  logic                       bcast_valid;
  logic [BCAST_CTRL_BITS-1:0] bcast_ctrl;
  logic [HALF_BITS-1:0]       bcast_data;
  logic [PARTITIONS-1:0]      credit;
  logic                       core_ready;
  logic                       event_accepted;
  logic                       event_malformed;

  event_ingress dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_last      (event_last),
    .event_data      (event_data),
    .tw_valid        (tw_valid),
    .tw_table        (tw_table),
    .tw_all          (tw_all),
    .tw_target       (tw_target),
    .tw_address      (tw_address),
    .tw_data         (tw_data),
    .tw_done         (tw_done),
    .bcast_valid     (bcast_valid),
    .bcast_ctrl      (bcast_ctrl),
    .bcast_data      (bcast_data),
    .credit          (credit),
    .core_ready      (core_ready),
    .event_accepted  (event_accepted),
    .event_malformed (event_malformed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  int unsigned random_state = 32'h1234_5677;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_below(32'hffff_ffff), random_below(32'hffff_ffff)};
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
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // ------------------------------------------------------------------------
  // Stimulus: beat sequences
  // ------------------------------------------------------------------------
  // kind 0 well formed, 1 short (one or two beats), 2 long (four to seven)
  logic [BEAT_BITS-1:0] beat_queue_data [$];
  logic                 beat_queue_last [$];
  logic                 beat_queue_good [$];
  logic [EVENT_BITS-1:0] expected_events [$];
  int                   expected_malformed = 0;
  int                   expected_good = 0;

  task automatic add_sequence(input int kind);
    int length;
    logic [EVENT_BITS-1:0] event_bits;
    length = (kind == 0) ? 3 : (kind == 1) ? 1 + int'(random_below(2)) : 4 + int'(random_below(4));
    for (int b = 0; b < length; b++) begin
      logic [BEAT_BITS-1:0] data;
      data = {random_word(), random_word()};
      beat_queue_data.push_back(data);
      beat_queue_last.push_back(b == length - 1);
      beat_queue_good.push_back(kind == 0);
      if (b < 3) begin
        event_bits[b*BEAT_BITS +: BEAT_BITS] = data;
      end
    end
    if (kind == 0) begin
      expected_events.push_back(event_bits);
      expected_good++;
    end else begin
      expected_malformed++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Event driver
  // ------------------------------------------------------------------------
  int  valid_percent = 80;
  int  accepted_last_good = 0;
  logic driving_good;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      if (event_valid & event_ready & event_last & driving_good) begin
        accepted_last_good++;
      end
      if (!event_valid || event_ready) begin
        if (beat_queue_data.size() != 0 && random_below(100) < valid_percent) begin
          event_valid  <= 1'b1;
          event_data   <= beat_queue_data.pop_front();
          event_last   <= beat_queue_last.pop_front();
          driving_good <= beat_queue_good.pop_front();
        end else begin
          event_valid <= 1'b0;
          event_data  <= {random_word(), random_word()};
          event_last  <= random_below(2) == 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Table loader model
  // ------------------------------------------------------------------------
  int table_percent = 2;
  int tables_requested = 0;
  int tables_seen = 0;
  int table_order_mark = 0;
  logic tables_enabled;

  always @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
    end else if (tw_valid) begin
      if (tw_done) begin
        tw_valid <= 1'b0;
      end
    end else if (tables_enabled && random_below(1000) < 10 * table_percent) begin
      tw_valid         <= 1'b1;
      tw_table         <= 2'(random_below(3));
      tw_all           <= random_below(2) == 0;
      tw_target        <= 3'(random_below(8));
      tw_address       <= 10'(random_below(1024));
      tw_data          <= {random_word(), random_word(), random_word(), random_word()};
      table_order_mark <= accepted_last_good;
      tables_requested++;
    end
  end

  // ------------------------------------------------------------------------
  // Partition model
  // ------------------------------------------------------------------------
  // Complete items free their slots in arrival order, as in the partition,
  // while aborted slots and those returned after reset come back at any time
  int   slots_used [PARTITIONS];
  int   pending_free [PARTITIONS];
  int   order_items [PARTITIONS][$];
  logic [PARTITIONS-1:0] write_back;
  int   credits_returned = 0;
  logic freeze_credits;
  int   credit_percent = 50;

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credit[p] <= 1'b0;
      if (rst_n && !freeze_credits && (pending_free[p] != 0 || order_items[p].size() != 0) &&
          random_below(100) < credit_percent) begin
        credit[p] <= 1'b1;
        if (pending_free[p] != 0 && (order_items[p].size() == 0 || random_below(2) == 0)) begin
          pending_free[p]--;
        end else if (order_items[p].pop_front() == 1) begin
          write_back[p] = 1'b1;
        end
        slots_used[p]--;
        credits_returned++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bus checker
  // ------------------------------------------------------------------------
  bcast_ctrl_t           control;
  int                    open_kind = 0;
  int                    next_half = 0;
  logic [EVENT_BITS-1:0] open_event;
  logic [DIR_WORD_BITS-1:0] open_table;
  int                    events_seen = 0;
  int                    event_starts = 0;
  int                    aborts_seen = 0;
  int                    accepted_pulses = 0;
  int                    malformed_pulses = 0;
  int                    done_pulses = 0;
  int                    table_last_half;
  logic                  done_expected;
  logic [PARTITIONS-1:0] write_targets;
  int                    cycles_written;

  assign control = bcast_ctrl_t'(bcast_ctrl);

  // ingress counts slots, not which ones, so it also waits for the aborted
  // slots of its targets, which the model returns at random
  function automatic bit anonymous_back();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (write_targets[p] && pending_free[p] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      accepted_pulses  += int'(event_accepted);
      malformed_pulses += int'(event_malformed);
      done_pulses      += int'(tw_done);
      check(!tw_done || done_expected, "tw_done only for a sent table write");
      if (done_expected) begin
        if (tw_done) begin
          check((write_back & write_targets) == write_targets,
                "tw_done only once every target has returned the write's slot");
          done_expected <= 1'b0;
        end else if ((write_back & write_targets) == write_targets && anonymous_back()) begin
          cycles_written++;
          check(cycles_written <= 8, "tw_done within eight cycles of the last slot it counts");
        end else begin
          cycles_written = 0;
        end
      end
      if (bcast_valid) begin
        case (control.kind)
          KIND_EVENT : begin
            check(open_kind != 2, "event half inside a table write");
            check(32'(control.half) == next_half, "event halves in order");
            if (control.half == 3'd0) begin
              event_starts++;
              for (int p = 0; p < PARTITIONS; p++) begin
                slots_used[p]++;
                check(slots_used[p] <= SLOTS, "event sent without a free slot");
              end
            end
            open_kind = 1;
            open_event[32'(control.half)*HALF_BITS +: HALF_BITS] = bcast_data;
            next_half = 32'(control.half) + 1;
            if (control.half == 3'd5) begin
              check(expected_events.size() != 0, "event expected");
              if (expected_events.size() != 0) begin
                check(open_event == expected_events.pop_front(), "event data matches");
              end
              events_seen++;
              open_kind = 0;
              next_half = 0;
              for (int p = 0; p < PARTITIONS; p++) begin
                order_items[p].push_back(0);
              end
            end
          end
          KIND_ABORT : begin
            check(open_kind == 1, "abort only inside an event");
            aborts_seen++;
            open_kind = 0;
            next_half = 0;
            for (int p = 0; p < PARTITIONS; p++) begin
              pending_free[p]++;
            end
          end
          KIND_TABLE : begin
            check(open_kind != 1, "table write only between events");
            check(tw_valid, "table write while requested");
            check(control.table_sel == tw_table && control.all == tw_all && control.target == tw_target && control.address == tw_address, "table fields");
            check(32'(control.half) == ((open_kind == 2) ? next_half : 0), "table halves in order");
            check(bcast_data == tw_data[32'(control.half)*HALF_BITS +: HALF_BITS], "table data");
            table_last_half = (tw_table == TABLE_DIRECTORY) ? 3 : (tw_table == TABLE_LEAF) ? 1 : 0;
            if (control.half == 3'd0) begin
              check(events_seen >= table_order_mark, "earlier events go before the table write");
              for (int p = 0; p < PARTITIONS; p++) begin
                if (tw_all || tw_target == 3'(p)) begin
                  slots_used[p]++;
                  check(slots_used[p] <= SLOTS, "table write sent without a free slot");
                end
              end
            end
            open_kind = 2;
            next_half = 32'(control.half) + 1;
            if (32'(control.half) == table_last_half) begin
              tables_seen++;
              open_kind = 0;
              next_half = 0;
              done_expected <= 1'b1;
              cycles_written = 0;
              for (int p = 0; p < PARTITIONS; p++) begin
                write_targets[p] = tw_all || tw_target == 3'(p);
                write_back[p]    = 1'b0;
                if (write_targets[p]) begin
                  order_items[p].push_back(1);
                end
              end
            end
          end
          default : begin
            check(1'b0, "known broadcast kind");
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((beat_queue_data.size() != 0 || event_valid || tw_valid || open_kind != 0 || dut.beat_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_credits(input int limit);
    int cycles;
    int pending;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      pending = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        pending += pending_free[p] + order_items[p].size();
      end
    end while (pending != 0 && cycles < limit);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_balance(input string when);
    for (int p = 0; p < PARTITIONS; p++) begin
      check(slots_used[p] == 0, $sformatf("partition %0d slots free %s", p, when));
      check(dut.credit_count[p] == 3'(SLOTS), $sformatf("partition %0d credits back to six %s", p, when));
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    int start_cycle;
    int first_ready_cycle;
    int starts_before;

    rst_n          = 1'b0;
    freeze_credits = 1'b1;
    tables_enabled = 1'b0;
    done_expected  = 1'b0;
    credit         = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      slots_used[p]   = SLOTS;
      pending_free[p] = 0;
    end
    repeat (20) @(posedge clk);
    check(!event_ready && !bcast_valid && !core_ready, "quiet in reset");
    rst_n <= 1'b1;

    // partitions leave reset one after another and return all slots
    for (int p = 0; p < PARTITIONS; p++) begin
      repeat (3) @(posedge clk);
      check(!core_ready && !event_ready, "not ready before every partition is back");
      pending_free[p] = SLOTS;
      freeze_credits  = 1'b0;
    end
    first_ready_cycle = 0;
    while (!event_ready && first_ready_cycle < 200) begin
      @(posedge clk);
      check(core_ready || !event_ready, "event_ready only after core_ready");
      first_ready_cycle++;
    end
    check(credits_returned == PARTITIONS * SLOTS, "ready after all 48 credits");
    check_balance("after reset");

    // well-formed events alone, full rate
    valid_percent  = 100;
    credit_percent = 100;
    start_cycle    = cycle;
    for (int s = 0; s < 40; s++) begin
      add_sequence(0);
    end
    while (events_seen < 40 && cycle - start_cycle < 5000) begin
      @(posedge clk);
    end
    check(events_seen == 40, "40 events at full rate");
    $display("full rate: %0d cycles for 40 events", cycle - start_cycle);
    check(cycle - start_cycle <= 40 * 6 + 10, "six cycles per event");
    wait_idle(5000);

    // random mix with table writes and slow credits
    valid_percent  = 70;
    credit_percent = 30;
    tables_enabled = 1'b1;
    for (int s = 0; s < SEQUENCES; s++) begin
      int roll;
      roll = int'(random_below(100));
      add_sequence(roll < 60 ? 0 : roll < 80 ? 1 : 2);
    end
    wait_idle(WATCHDOG);
    tables_enabled = 1'b0;
    wait_idle(2000);
    wait_credits(2000);
    check(expected_events.size() == 0, "every well-formed event sent");
    check(events_seen == expected_good, "event count");
    check(accepted_pulses == expected_good, "accepted pulses");
    check(malformed_pulses == expected_malformed, "malformed pulses");
    check(aborts_seen > 50, "aborts exercised");
    check(tables_seen == tables_requested && tables_seen > 10, "every table write sent");
    check(done_pulses == tables_seen, "one tw_done per table write");
    check_balance("after random traffic");
    $display("sent %0d events, %0d aborts, %0d malformed, %0d table writes", events_seen, aborts_seen, malformed_pulses, tables_seen);

    // many malformed events in a row
    for (int s = 0; s < 200; s++) begin
      add_sequence(1 + int'(random_below(2)));
    end
    wait_idle(20000);
    wait_credits(2000);
    check(malformed_pulses == expected_malformed, "malformed pulses after bad run");
    check_balance("after malformed run");

    // with no credits returned exactly six events start
    freeze_credits = 1'b1;
    starts_before  = event_starts;
    valid_percent  = 100;
    for (int s = 0; s < 7; s++) begin
      add_sequence(0);
    end
    repeat (300) @(posedge clk);
    check(event_starts - starts_before == SLOTS, "six events start without credits");
    check(!event_ready, "input held while no slot is free");
    freeze_credits = 1'b0;
    wait_idle(2000);
    wait_credits(2000);
    check(event_starts - starts_before == 7, "seventh event after credits return");
    check_balance("at end");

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
