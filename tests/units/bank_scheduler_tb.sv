// ============================================================================
// bank_scheduler_tb.sv : cluster queue and bank scheduler rate and order
// ============================================================================

module bank_scheduler_tb;
  import matcher_pkg::*;

  localparam int WINDOW        = 5;
  localparam int QUEUE_DEPTH   = 32;
  localparam int MAX_WORDS     = 16;
  localparam int MAX_ITEMS     = 512;
  localparam int STAGES        = 3;   // directory read to cluster push
  localparam int RELEASE_DELAY = 3;   // leaf_event_end to slot release
  localparam int CREDIT_LOOP   = 11;  // slot release to the next first read
  localparam int BUS_SPACING   = 6;   // six broadcast halves an event

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                                      clk;
  logic                                      rst_n;
  logic [DESCRIPTORS-1:0]                    push_valid;
  logic [DESCRIPTORS-1:0][SLOT_BITS-1:0]     push_slot;
  logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0] push_base;
  logic [DESCRIPTORS-1:0][COUNT_BITS-1:0]    push_count;
  logic [DESCRIPTORS-1:0]                    push_end;
  logic [$clog2(QUEUE_DEPTH):0]              occupancy;
  logic [WINDOW-1:0]                         window_valid;
  logic [SLOT_BITS-1:0]                      window_slot;
  logic [WINDOW-1:0][LEAF_ADDR_BITS-1:0]     window_base;
  logic [WINDOW-1:0][COUNT_BITS-1:0]         window_count;
  logic [WINDOW-1:0]                         window_end;
  logic [2:0]                                window_pop;
  logic                                      order_push;
  logic [SLOT_BITS-1:0]                      order_slot;
  logic                                      order_write;
  logic [LEAF_ADDR_BITS-1:0]                 order_address;
  logic [BANKS-1:0]                          leaf_enable;
  logic [BANKS-1:0]                          leaf_write_enable;
  logic [BANKS-1:0][LEAF_ROW_BITS-1:0]       leaf_row;
  logic                                      issue_fire;
  logic [SLOT_BITS-1:0]                      issue_slot;
  logic                                      write_done;
  logic                                      stage_ready;
  logic [BANKS-1:0]                          leaf_valid;
  logic [SLOT_BITS-1:0]                      leaf_slot;
  logic                                      leaf_event_end;

  cluster_queue #(
    .DEPTH  (QUEUE_DEPTH),
    .WINDOW (WINDOW)
  ) u_cluster_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_base    (push_base),
    .push_count   (push_count),
    .push_end     (push_end),
    .occupancy    (occupancy),
    .window_valid (window_valid),
    .window_slot  (window_slot),
    .window_base  (window_base),
    .window_count (window_count),
    .window_end   (window_end),
    .window_pop   (window_pop)
  );

  bank_scheduler #(
    .WINDOW (WINDOW)
  ) u_bank_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .order_push        (order_push),
    .order_slot        (order_slot),
    .order_write       (order_write),
    .order_address     (order_address),
    .window_valid      (window_valid),
    .window_slot       (window_slot),
    .window_base       (window_base),
    .window_count      (window_count),
    .window_end        (window_end),
    .window_pop        (window_pop),
    .leaf_enable       (leaf_enable),
    .leaf_write_enable (leaf_write_enable),
    .leaf_row          (leaf_row),
    .issue_fire        (issue_fire),
    .issue_slot        (issue_slot),
    .write_done        (write_done),
    .stage_ready       (stage_ready),
    .leaf_valid        (leaf_valid),
    .leaf_slot         (leaf_slot),
    .leaf_event_end    (leaf_event_end)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Items: events as directory words of up to four matching clusters, or
  // leaf writes
  // ------------------------------------------------------------------------
  int  item_count;
  bit  item_write    [MAX_ITEMS];
  int  item_address  [MAX_ITEMS];
  int  item_words    [MAX_ITEMS];
  bit  item_hit      [MAX_ITEMS][MAX_WORDS][DESCRIPTORS];
  int  item_base     [MAX_ITEMS][MAX_WORDS][DESCRIPTORS];
  int  item_length   [MAX_ITEMS][MAX_WORDS][DESCRIPTORS];
  int  item_slot     [MAX_ITEMS];
  int  item_end_time [MAX_ITEMS];
  int  expected      [MAX_ITEMS][$];
  int  issued        [MAX_ITEMS][$];

  function automatic void clear_items();
    item_count = 0;
  endfunction

  function automatic int new_event(int words);
    int n;
    n = item_count;
    item_count++;
    item_write[n] = 0;
    item_words[n] = words;
    for (int w = 0; w < MAX_WORDS; w++) begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        item_hit[n][w][d] = 0;
      end
    end
    expected[n].delete();
    issued[n].delete();
    return n;
  endfunction

  function automatic void add_cluster(int n, int word, int slot, int base, int length);
    item_hit[n][word][slot]    = 1;
    item_base[n][word][slot]   = base;
    item_length[n][word][slot] = length;
    for (int j = 0; j < length; j++) begin
      expected[n].push_back((base + j) % 1024);
    end
  endfunction

  function automatic void new_write(int address);
    int n;
    n = item_count;
    item_count++;
    item_write[n]   = 1;
    item_address[n] = address;
    item_words[n]   = 0;
    expected[n].delete();
    issued[n].delete();
  endfunction

  // ------------------------------------------------------------------------
  // Layouts of the design review
  // ------------------------------------------------------------------------
  // S1 (a): A1..A8 at 0, 4, ..., 28 (banks 0 and 1), then B1..B8 at 2, ..., 30
  function automatic void layout_paired(int offset);
    int n;
    n = new_event(4);
    for (int i = 0; i < 16; i++) begin
      int base;
      base = (i < 8) ? 4 * i : 4 * (i - 8) + 2;
      add_cluster(n, i / 4, i % 4, (base + offset) % 1024, 2);
    end
  endfunction

  // S1 (b): 32 one-word clusters grouped by bank
  function automatic void layout_grouped(int offset);
    int n;
    n = new_event(8);
    for (int i = 0; i < 32; i++) begin
      int base;
      base = 4 * (i % 8) + i / 8;
      add_cluster(n, i / 4, i % 4, (base + offset) % 1024, 1);
    end
  endfunction

  // second review: eight 3-word clusters (banks 0 to 2), eight 1-word
  // clusters (bank 3), and one 32-word cluster in the last word, matched
  // by every other event
  function automatic void layout_alternating(bit long_event, int offset);
    int n;
    n = new_event(8);
    if (long_event) begin
      add_cluster(n, 7, 0, (32 + offset) % 1024, 32);
    end else begin
      for (int i = 0; i < 8; i++) begin
        add_cluster(n, i / 4, i % 4, (4 * i + offset) % 1024, 3);
      end
      for (int i = 0; i < 8; i++) begin
        add_cluster(n, 2 + i / 4, i % 4, (4 * i + 3 + offset) % 1024, 1);
      end
    end
  endfunction

  // full cluster queue: every descriptor of every directory word matches
  function automatic void layout_full(int offset);
    int n;
    n = new_event(8);
    for (int i = 0; i < 32; i++) begin
      add_cluster(n, i / 4, i % 4, (2 * i + offset) % 1024, 2);
    end
  endfunction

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

  function automatic void layout_random();
    int n;
    if (random_below(8) == 0) begin
      new_write(int'(random_below(1024)));
      return;
    end
    n = new_event(int'(random_below(9)));
    for (int w = 0; w < item_words[n]; w++) begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (random_below(3) == 0) begin
          add_cluster(n, w, d, int'(random_below(1024)), 1 + int'(random_below(12)));
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Descent model: one directory word a cycle, pushes three cycles later,
  // reads issued only while the queue has room for every push still to come
  // ------------------------------------------------------------------------
  int  cycle;
  int  passed;
  int  failed;
  bit  random_ready;
  bit  hold_ready;
  int  peak_occupancy;
  int  next_item;
  int  next_word;
  int  last_start;
  bit  slot_busy     [SLOTS];
  int  slot_free_at  [SLOTS];
  int  slot_item     [SLOTS];
  bit  stage_valid   [STAGES];
  int  stage_item    [STAGES];
  int  stage_word    [STAGES];
  int  leaf_item;
  int  current_slot;
  int  release_at    [$];
  int  release_slot  [$];
  bit  pending_valid;
  int  pending_item;

  logic [DESCRIPTORS-1:0]                     model_push_valid;
  logic [DESCRIPTORS-1:0][SLOT_BITS-1:0]      model_push_slot;
  logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0] model_push_base;
  logic [DESCRIPTORS-1:0][COUNT_BITS-1:0]     model_push_count;
  logic [DESCRIPTORS-1:0]                     model_push_end;
  logic                                       model_order_push;
  logic [SLOT_BITS-1:0]                       model_order_slot;
  logic                                       model_order_write;
  logic [LEAF_ADDR_BITS-1:0]                  model_order_address;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_busy[s] && slot_free_at[s] <= cycle) return s;
    end
    return -1;
  endfunction

  task automatic reset_bench();
    rst_n         = 1'b0;
    push_valid    = '0;
    order_push    = 1'b0;
    model_push_valid = '0;
    model_order_push = 1'b0;
    stage_ready   = 1'b1;
    hold_ready    = 0;
    peak_occupancy = 0;
    next_item     = 0;
    next_word     = 0;
    last_start    = -100;
    leaf_item     = 0;
    pending_valid = 0;
    release_at.delete();
    release_slot.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s]    = 0;
      slot_free_at[s] = 0;
    end
    for (int i = 0; i < STAGES; i++) begin
      stage_valid[i] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  endtask

  // drive one cycle of the descent model
  function automatic void descent_step();
    int queued;
    int in_flight;
    bit issue;
    int slot;

    // pushes from the last stage
    model_push_valid = '0;
    model_push_end   = '0;
    if (stage_valid[STAGES-1]) begin
      int  n;
      int  w;
      int  highest;
      bit  last;
      n       = stage_item[STAGES-1];
      w       = stage_word[STAGES-1];
      last    = (w == item_words[n] - 1) || (item_words[n] == 0);
      highest = -1;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        model_push_slot[d]  = SLOT_BITS'(item_slot[n]);
        model_push_base[d]  = '0;
        model_push_count[d] = '0;
        if (item_words[n] != 0 && item_hit[n][w][d]) begin
          model_push_valid[d] = 1'b1;
          model_push_base[d]  = LEAF_ADDR_BITS'(item_base[n][w][d]);
          model_push_count[d] = COUNT_BITS'(item_length[n][w][d]);
          highest       = d;
        end
      end
      if (last) begin
        if (highest < 0) begin
          model_push_valid[0] = 1'b1;
          model_push_end[0]   = 1'b1;
        end else begin
          model_push_end[highest] = 1'b1;
        end
      end
    end

    for (int i = STAGES - 1; i > 0; i--) begin
      stage_valid[i] = stage_valid[i-1];
      stage_item[i]  = stage_item[i-1];
      stage_word[i]  = stage_word[i-1];
    end
    stage_valid[0] = 0;
    model_order_push     = 1'b0;

    // The pushes registered for this edge and those formed above are not yet
    // in the occupancy, so they are counted exactly, as the descent counts
    // its stage 3. Leaving them out lets the queue overrun its depth.
    queued = int'(occupancy) + $countones(push_valid) + $countones(model_push_valid);
    in_flight = 0;
    for (int i = 0; i < STAGES; i++) begin
      if (stage_valid[i]) in_flight++;
    end

    if (next_item >= item_count) return;
    if (queued + 4 * (in_flight + 1) > QUEUE_DEPTH) return;

    // leaf writes go to the order at once
    if (next_word == 0 && item_write[next_item]) begin
      slot = free_slot();
      if (slot < 0) return;
      slot_busy[slot]         = 1;
      slot_item[slot]         = next_item;
      item_slot[next_item]    = slot;
      model_order_push              = 1'b1;
      model_order_slot              = SLOT_BITS'(slot);
      model_order_write             = 1'b1;
      model_order_address           = LEAF_ADDR_BITS'(item_address[next_item]);
      next_item++;
      return;
    end

    issue = 1;
    if (next_word == 0) begin
      slot = free_slot();
      if (slot < 0 || cycle - last_start < BUS_SPACING) begin
        issue = 0;
      end else begin
        slot_busy[slot]      = 1;
        slot_item[slot]      = next_item;
        item_slot[next_item] = slot;
        last_start           = cycle;
        model_order_push           = 1'b1;
        model_order_slot           = SLOT_BITS'(slot);
        model_order_write          = 1'b0;
        model_order_address        = '0;
      end
    end
    if (!issue) return;

    stage_valid[0] = 1;
    stage_item[0]  = next_item;
    stage_word[0]  = next_word;
    next_word++;
    if (next_word >= item_words[next_item]) begin
      next_word = 0;
      next_item++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Monitor: reads, ends and writes in item order
  // ------------------------------------------------------------------------
  function automatic void monitor_step();
    if (int'(occupancy) > peak_occupancy) begin
      peak_occupancy = int'(occupancy);
    end

    // words handed to the match stage, from reads issued a cycle earlier
    if (leaf_event_end) begin
      int n;
      n = leaf_item;
      check(n < item_count && !item_write[n], "event end with no event due");
      check(int'(leaf_slot) == item_slot[n], "event end slot");
      issued[n].sort();
      expected[n].sort();
      check(issued[n] == expected[n], $sformatf("item %0d words: %0d issued, %0d expected",
                                                 n, issued[n].size(), expected[n].size()));
      item_end_time[n] = cycle;
      release_at.push_back(cycle + RELEASE_DELAY);
      release_slot.push_back(item_slot[n]);
      leaf_item++;
    end

    // SRAM inputs as sampled at this edge
    if (leaf_enable != '0) begin
      if (leaf_write_enable != '0) begin
        check(item_write[leaf_item], "leaf write out of order");
        check(write_done, "write without write_done");
        for (int b = 0; b < BANKS; b++) begin
          if (leaf_write_enable[b]) begin
            check(int'(leaf_row[b]) * 4 + b == item_address[leaf_item], "leaf write address");
          end
        end
        check(int'(issue_slot) == item_slot[leaf_item], "leaf write slot");
        slot_busy[item_slot[leaf_item]]    = 0;
        slot_free_at[item_slot[leaf_item]] = cycle + CREDIT_LOOP;
        leaf_item++;
      end else begin
        check(!item_write[leaf_item], "read while a leaf write is due");
        check(stage_ready, "read issued while stage_ready is low");
        check(int'(issue_slot) == item_slot[leaf_item], "read of a later item");
        for (int b = 0; b < BANKS; b++) begin
          if (leaf_enable[b]) begin
            issued[leaf_item].push_back(int'(leaf_row[b]) * 4 + b);
          end
        end
      end
    end

    while (release_at.size() != 0 && release_at[0] <= cycle) begin
      int s;
      s = release_slot.pop_front();
      void'(release_at.pop_front());
      slot_busy[s]    = 0;
      slot_free_at[s] = cycle + CREDIT_LOOP;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      monitor_step();
      descent_step();
      push_valid    <= model_push_valid;
      push_slot     <= model_push_slot;
      push_base     <= model_push_base;
      push_count    <= model_push_count;
      push_end      <= model_push_end;
      order_push    <= model_order_push;
      order_slot    <= model_order_slot;
      order_write   <= model_order_write;
      order_address <= model_order_address;
      if (hold_ready) begin
        stage_ready <= 1'b0;
      end else if (random_ready) begin
        stage_ready <= random_below(4) != 0;
      end else begin
        stage_ready <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------
  task automatic run_items(string name, int first_measured, output real per_event);
    int limit;
    int events;
    int first;
    int last;
    limit = cycle + 200 * item_count + 200;
    while (leaf_item < item_count && cycle < limit) @(posedge clk);
    repeat (4) @(posedge clk);
    check(leaf_item == item_count, $sformatf("%s: %0d of %0d items finished", name,
                                             leaf_item, item_count));
    check(peak_occupancy <= QUEUE_DEPTH, $sformatf("%s: cluster queue held %0d of %0d entries",
                                                   name, peak_occupancy, QUEUE_DEPTH));
    events = 0;
    first  = -1;
    last   = -1;
    for (int n = first_measured; n < item_count; n++) begin
      if (!item_write[n]) begin
        if (first < 0) begin
          first = item_end_time[n];
        end else begin
          events++;
        end
        last = item_end_time[n];
      end
    end
    per_event = (events > 0) ? real'(last - first) / real'(events) : 0.0;
  endtask

  real per_event;
  int  hold_limit;

  initial begin
    cycle        = 0;
    passed       = 0;
    failed       = 0;
    random_state = 32'h1234_5678;
    random_ready = 0;

    // S1 (a)
    reset_bench();
    clear_items();
    for (int e = 0; e < 40; e++) layout_paired((64 * e) % 1024);
    run_items("paired", 8, per_event);
    $display("FIGURE s1_paired_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "S1 paired layout below rate");

    // S1 (b)
    reset_bench();
    clear_items();
    for (int e = 0; e < 40; e++) layout_grouped((64 * e) % 1024);
    run_items("grouped", 8, per_event);
    $display("FIGURE s1_grouped_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "S1 grouped layout below rate");

    // second review, with six slots
    reset_bench();
    clear_items();
    for (int e = 0; e < 40; e++) layout_alternating(e % 2 == 0, (128 * (e / 2)) % 1024);
    run_items("alternating", 8, per_event);
    $display("FIGURE alternating_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "alternating layout below rate");

    // Cluster queue filled until no further directory word fits, behind a
    // stopped match stage, with leaf writes, an empty event and an event of
    // unmatched words in between
    reset_bench();
    clear_items();
    layout_full(0);
    layout_full(128);
    new_write(5);
    void'(new_event(0));
    layout_full(256);
    void'(new_event(3));
    layout_full(384);
    new_write(517);
    layout_full(512);
    layout_full(640);
    hold_ready = 1;
    hold_limit = cycle + 2000;
    while (int'(occupancy) <= QUEUE_DEPTH - 4 && cycle < hold_limit) @(posedge clk);
    repeat (20) @(posedge clk);
    hold_ready = 0;
    check(peak_occupancy > QUEUE_DEPTH - 4, $sformatf("full queue: cluster queue reached %0d of %0d",
                                                      peak_occupancy, QUEUE_DEPTH));
    $display("FIGURE full_queue_held_occupancy %0d", peak_occupancy);
    run_items("full queue", 0, per_event);

    // random clusters, leaf writes and a stalling match stage
    reset_bench();
    clear_items();
    random_ready = 1;
    for (int e = 0; e < 400; e++) layout_random();
    run_items("random", 0, per_event);
    random_ready = 0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
