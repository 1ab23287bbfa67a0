// ============================================================================
// match_partition_tb.sv : partition tables, events, matches and rates
// ============================================================================

module match_partition_tb;
  import matcher_pkg::*;

  localparam int PARTITION     = 3;
  localparam int BUS_DELAY     = 2;   // broadcast pipeline stages
  localparam int CREDIT_DELAY  = 2;   // credit return stages
  localparam int MAX_EVENTS    = 4096;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                       clk;
  logic                       rst_n;
  logic                       bcast_valid;
  logic [BCAST_CTRL_BITS-1:0] bcast_ctrl;
  logic [63:0]                bcast_data;
  logic                       bcast_credit;
  logic                       result_valid;
  logic                       result_ready;
  logic [RESULT_BITS-1:0]     result_data;
  logic [3:0]                 scan_out;

  match_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .partition_id (3'(PARTITION)),
    .bcast_valid  (bcast_valid),
    .bcast_ctrl   (bcast_ctrl),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Reference tables of this partition
  // ------------------------------------------------------------------------
  class partition_model;
    bit [9:0]   index     [ATTRIBUTES];
    bit [255:0] directory [DIR_WORDS];
    bit [127:0] leaf      [1024];

    static function bit [63:0] descriptor(int low, int high, int base, int count);
      return {count[5:0], base[9:0], high[23:0], low[23:0]};
    endfunction

    static function bit [127:0] leaf_entry(bit valid, int subscriber,
                                           int attribute0, int low0, int high0,
                                           int attribute1, int low1, int high1);
      bit [127:0] word;
      word         = '0;
      word[0]      = valid;
      word[12:1]   = subscriber[11:0];
      word[16:13]  = attribute0[3:0];
      word[40:17]  = low0[23:0];
      word[64:41]  = high0[23:0];
      word[68:65]  = attribute1[3:0];
      word[92:69]  = low1[23:0];
      word[116:93] = high1[23:0];
      return word;
    endfunction

    static function int value_of(bit [383:0] bits, int attribute);
      return int'(bits[24*attribute +: 24]);
    endfunction

    function void clear_index();
      for (int a = 0; a < ATTRIBUTES; a++) index[a] = '0;
    endfunction

    // sorted distinct IDs that the partition must report for an event
    function void expected_ids(bit [383:0] bits, ref int ids[$]);
      bit found[int];
      for (int a = 0; a < ATTRIBUTES; a++) begin
        int first;
        int words;
        int value;
        first = int'(index[a][5:0]);
        words = int'(index[a][9:6]);
        value = value_of(bits, a);
        for (int i = 0; i < words; i++) begin
          bit [255:0] word;
          word = directory[(first + i) % DIR_WORDS];
          for (int d = 0; d < DESCRIPTORS; d++) begin
            int low;
            int high;
            int base;
            int count;
            low   = int'(word[64*d +: 24]);
            high  = int'(word[64*d + 24 +: 24]);
            base  = int'(word[64*d + 48 +: 10]);
            count = int'(word[64*d + 58 +: 6]);
            if (count == 0 || value < low || value > high) continue;
            for (int j = 0; j < count; j++) begin
              bit [127:0] entry;
              int         value0;
              int         value1;
              entry  = leaf[(base + j) % 1024];
              value0 = value_of(bits, int'(entry[16:13]));
              value1 = value_of(bits, int'(entry[68:65]));
              if (entry[0] &&
                  value0 >= int'(entry[40:17]) && value0 <= int'(entry[64:41]) &&
                  value1 >= int'(entry[92:69]) && value1 <= int'(entry[116:93])) begin
                found[int'(entry[12:1])] = 1;
              end
            end
          end
        end
      end
      ids.delete();
      foreach (found[id]) ids.push_back(id);
      ids.sort();
    endfunction
  endclass

  partition_model model;

  function automatic bit [63:0] descriptor(int low, int high, int base, int count);
    return partition_model::descriptor(low, high, base, count);
  endfunction

  function automatic bit [127:0] leaf_entry(bit valid, int subscriber,
                                            int attribute0, int low0, int high0,
                                            int attribute1, int low1, int high1);
    return partition_model::leaf_entry(valid, subscriber, attribute0, low0, high0,
                                       attribute1, low1, high1);
  endfunction

  // ------------------------------------------------------------------------
  // Broadcast side of the top: words to send, credits, delays
  // ------------------------------------------------------------------------
  typedef struct {
    bit [BCAST_CTRL_BITS-1:0] ctrl;
    bit [63:0]                data;
    bit                       needs_credit;
    int                       event_number;   // -1 unless the last half of an event
    int                       gap;            // idle cycles before this word
  } bus_word_t;

  bus_word_t  bus_queue [$];
  int         credits;
  bit         bus_valid_line  [BUS_DELAY];
  bit [BCAST_CTRL_BITS-1:0] bus_ctrl_line [BUS_DELAY];
  bit [63:0]  bus_data_line   [BUS_DELAY];
  bit         credit_line     [CREDIT_DELAY];
  int         gap_left;

  function automatic bit [BCAST_CTRL_BITS-1:0] control(bit [1:0] kind, int half, bit [1:0] table_sel,
                                                       bit all, int target, int address);
    bcast_ctrl_t c;
    c.kind      = kind[1:0];
    c.half      = half[2:0];
    c.table_sel = table_sel[1:0];
    c.all       = all;
    c.target    = target[2:0];
    c.address   = address[9:0];
    return c;
  endfunction

  function automatic void queue_word(bit [BCAST_CTRL_BITS-1:0] ctrl, bit [63:0] data,
                                     bit needs_credit, int event_number, int gap);
    bus_word_t w;
    w.ctrl         = ctrl;
    w.data         = data;
    w.needs_credit = needs_credit;
    w.event_number = event_number;
    w.gap          = gap;
    bus_queue.push_back(w);
  endfunction

  // ------------------------------------------------------------------------
  // Expected results
  // ------------------------------------------------------------------------
  int         event_total;
  bit [383:0] event_bits     [MAX_EVENTS];
  int         event_expected [MAX_EVENTS][$];
  int         event_last_in  [MAX_EVENTS];
  int         event_first_read [MAX_EVENTS];
  int         event_first_beat [MAX_EVENTS];
  int         event_done     [MAX_EVENTS];
  int         next_result;
  int         received       [$];
  int         beats_seen;
  int         next_in_event;
  int         read_event;

  // an event is checked against the tables as they are when it is queued,
  // which is its place in the order of the bus
  function automatic void queue_event(bit [383:0] bits, int gap);
    int n;
    int ids[$];
    n = event_total;
    event_total++;
    event_bits[n] = bits;
    model.expected_ids(bits, ids);
    event_expected[n] = ids;
    event_first_read[n] = -1;
    event_first_beat[n] = -1;
    for (int h = 0; h < EVENT_HALVES; h++) begin
      queue_word(control(KIND_EVENT, h, 0, 0, 0, 0), bits[64*h +: 64], h == 0,
                 (h == EVENT_HALVES - 1) ? n : -1, (h == 0) ? gap : 0);
    end
  endfunction

  function automatic void queue_aborted_event(bit [383:0] bits, int halves);
    for (int h = 0; h < halves; h++) begin
      queue_word(control(KIND_EVENT, h, 0, 0, 0, 0), bits[64*h +: 64], h == 0, -1, 0);
    end
    queue_word(control(KIND_ABORT, 0, 0, 0, 0, 0), '0, 0, -1, 0);
  endfunction

  // table writes; the model changes only when this partition is reached
  function automatic void queue_table(bit [1:0] table_sel, int address, bit [255:0] word,
                                      bit all, int target);
    int  halves;
    bit  here;
    here = all || target == PARTITION;
    case (table_sel)
      TABLE_INDEX:     halves = 1;
      TABLE_DIRECTORY: halves = 4;
      default:         halves = 2;
    endcase
    for (int h = 0; h < halves; h++) begin
      queue_word(control(KIND_TABLE, h, table_sel, all, target, address), word[64*h +: 64],
                 here && h == 0, -1, 0);
    end
    if (!here) return;
    case (table_sel)
      TABLE_INDEX:     model.index[address]     = word[9:0];
      TABLE_DIRECTORY: model.directory[address] = word;
      default:         model.leaf[address]      = word[127:0];
    endcase
  endfunction

  function automatic void write_index(int attribute, int first, int count);
    queue_table(TABLE_INDEX, attribute, 256'({count[3:0], first[5:0]}), 0, PARTITION);
  endfunction

  function automatic void write_directory(int address, bit [63:0] d0, bit [63:0] d1,
                                          bit [63:0] d2, bit [63:0] d3);
    queue_table(TABLE_DIRECTORY, address, {d3, d2, d1, d0}, 0, PARTITION);
  endfunction

  function automatic void write_leaf(int address, bit [127:0] word);
    queue_table(TABLE_LEAF, address, 256'(word), 0, PARTITION);
  endfunction

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  int  cycle;
  int  passed;
  int  failed;
  int  ready_mode;      // 0 always ready, 1 random, 2 long stalls
  int  credit_pulses;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  int unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // ------------------------------------------------------------------------
  // Cycle model: top side of the bus, result checks, probes
  // ------------------------------------------------------------------------
  bit                        send_valid;
  bit [BCAST_CTRL_BITS-1:0]  send_ctrl;
  bit [63:0]                 send_data;
  result_beat_t              beat;

  always @(posedge clk) begin
    cycle++;

    // credits as the top sees them
    if (credit_line[CREDIT_DELAY-1]) begin
      credits++;
    end
    for (int i = CREDIT_DELAY - 1; i > 0; i--) begin
      credit_line[i] = credit_line[i-1];
    end
    credit_line[0] = rst_n && bcast_credit;
    if (rst_n && bcast_credit) credit_pulses++;

    // last halves entering the partition's input register
    if (bcast_valid) begin
      bcast_ctrl_t c;
      c = bcast_ctrl_t'(bcast_ctrl);
      if (c.kind == KIND_EVENT && c.half == 3'(EVENT_HALVES - 1)) begin
        event_last_in[next_in_event] = cycle;
        next_in_event++;
      end
    end

    // first leaf read of an event, from the scheduler's issue register
    if (dut.u_bank_scheduler.issue_fire && dut.u_bank_scheduler.issue_read != '0) begin
      if (read_event < event_total && event_first_read[read_event] < 0) begin
        event_first_read[read_event] = cycle - 1;
      end
    end
    if (dut.u_bank_scheduler.issue_fire && dut.u_bank_scheduler.issue_end) begin
      read_event++;
    end

    // result beats
    if (rst_n && result_valid && result_ready) begin
      beat = result_beat_t'(result_data);
      beats_seen++;
      check(next_result < event_total, "result beat with no event due");
      if (next_result < event_total && event_first_beat[next_result] < 0 &&
          beat.slot_valid != '0) begin
        event_first_beat[next_result] = cycle - 1;
      end
      for (int k = 0; k < 4; k++) begin
        if (beat.slot_valid[k]) begin
          received.push_back(int'(beat.ids[12*k +: 12]));
        end else begin
          check(beat.ids[12*k +: 12] == '0, "invalid ID slot not zero");
        end
      end
      if (beat.last) begin
        int expect_ids[$];
        expect_ids = event_expected[next_result];
        received.sort();
        if (expect_ids.size() <= CAM_ENTRIES) begin
          check(received == expect_ids,
                $sformatf("event %0d: %0d IDs received, %0d expected", next_result,
                          received.size(), expect_ids.size()));
          check(!beat.overflow, $sformatf("event %0d: overflow flag", next_result));
        end else begin
          int unique_ids[$];
          unique_ids = received.unique();
          check(unique_ids == expect_ids,
                $sformatf("event %0d: overflowing event misses IDs", next_result));
          check(beat.overflow, $sformatf("event %0d: overflow flag missing", next_result));
        end
        event_done[next_result] = cycle;
        received.delete();
        next_result++;
      end
    end

    // result_ready
    case (ready_mode)
      0:       result_ready <= 1'b1;
      1:       result_ready <= random_below(3) != 0;
      default: result_ready <= (cycle % 200) < 40;
    endcase

    // next word on the bus
    send_valid = 0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (bus_queue.size() != 0 && rst_n) begin
      if (bus_queue[0].gap > 0) begin
        gap_left          = bus_queue[0].gap - 1;
        bus_queue[0].gap  = 0;
      end else if (!bus_queue[0].needs_credit || credits > 0) begin
        bus_word_t w;
        w = bus_queue.pop_front();
        if (w.needs_credit) credits--;
        send_valid = 1;
        send_ctrl  = w.ctrl;
        send_data  = w.data;
      end
    end
    bcast_valid <= bus_valid_line[BUS_DELAY-1];
    bcast_ctrl  <= bus_ctrl_line[BUS_DELAY-1];
    bcast_data  <= bus_data_line[BUS_DELAY-1];
    for (int i = BUS_DELAY - 1; i > 0; i--) begin
      bus_valid_line[i] = bus_valid_line[i-1];
      bus_ctrl_line[i]  = bus_ctrl_line[i-1];
      bus_data_line[i]  = bus_data_line[i-1];
    end
    bus_valid_line[0] = send_valid;
    bus_ctrl_line[0]  = send_ctrl;
    bus_data_line[0]  = send_data;
  end

  // ------------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------------
  task automatic reset_partition(int cycles);
    rst_n = 1'b0;
    bus_queue.delete();
    credits  = 0;
    gap_left = 0;
    for (int i = 0; i < BUS_DELAY; i++) bus_valid_line[i] = 0;
    for (int i = 0; i < CREDIT_DELAY; i++) credit_line[i] = 0;
    repeat (cycles) @(posedge clk);
    model.clear_index();
    next_in_event = event_total;
    read_event    = event_total;
    next_result   = event_total;
    received.delete();
    credit_pulses = 0;
    rst_n = 1'b1;
  endtask

  task automatic drain(string name);
    int limit;
    limit = cycle + 200000;
    while ((bus_queue.size() != 0 || next_result < event_total) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(next_result == event_total, $sformatf("%s: %0d of %0d events finished", name,
                                                next_result, event_total));
    check(credits == SLOTS, $sformatf("%s: %0d credits back, %0d expected", name, credits, SLOTS));
  endtask

  // every table word zero, so that random index entries reach only known words
  task automatic clear_tables();
    for (int w = 0; w < DIR_WORDS; w++) write_directory(w, '0, '0, '0, '0);
    for (int l = 0; l < 1024; l++) write_leaf(l, '0);
  endtask

  function automatic bit [383:0] random_event(int range);
    bit [383:0] bits;
    for (int a = 0; a < ATTRIBUTES; a++) begin
      bits[24*a +: 24] = 24'(random_below(range));
    end
    return bits;
  endfunction

  function automatic bit [127:0] random_leaf(int range);
    int a0;
    int a1;
    int l0;
    int l1;
    a0 = int'(random_below(16));
    a1 = int'(random_below(16));
    l0 = int'(random_below(range));
    l1 = int'(random_below(range));
    return leaf_entry(random_below(8) != 0, int'(random_below(4096)),
                      a0, l0, l0 + int'(random_below(range)),
                      a1, l1, l1 + int'(random_below(range)));
  endfunction

  function automatic bit [63:0] random_descriptor(int range);
    int low;
    low = int'(random_below(range));
    return descriptor(low, low + int'(random_below(range)), int'(random_below(1024)),
                      (random_below(6) == 0) ? 0 : 1 + int'(random_below(8)));
  endfunction

  // a leaf word that matches any event whose attributes are all small
  function automatic bit [127:0] open_leaf(int subscriber);
    return leaf_entry(1, subscriber, 0, 0, 1000, 1, 0, 1000);
  endfunction

  // ------------------------------------------------------------------------
  // Rated layouts: eight directory words read by attribute 0, every leaf word
  // matching; words 0..31 of the leaf table are rewritten for each layout
  // ------------------------------------------------------------------------
  task automatic load_layout(int layout);
    bit [63:0] d [DIR_WORDS][DESCRIPTORS];
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < DESCRIPTORS; k++) d[w][k] = '0;
    end
    case (layout)
      0: begin
        // S1 paired: A1..A8 at 0, 4, ..., 28, then B1..B8 at 2, 6, ..., 30
        for (int i = 0; i < 16; i++) begin
          int base;
          base = (i < 8) ? 4 * i : 4 * (i - 8) + 2;
          d[i / 4][i % 4] = descriptor(0, 100, base, 2);
        end
      end
      1: begin
        // S1 grouped: 32 one-word clusters in bank order
        for (int i = 0; i < 32; i++) begin
          d[i / 4][i % 4] = descriptor(0, 100, 4 * (i % 8) + i / 8, 1);
        end
      end
      default: begin
        // second review: 3-word clusters on banks 0 to 2, 1-word clusters on
        // bank 3, and a 32-word cluster matched by odd values only
        for (int i = 0; i < 8; i++) d[i / 4][i % 4] = descriptor(0, 0, 4 * i, 3);
        for (int i = 0; i < 8; i++) d[2 + i / 4][i % 4] = descriptor(0, 0, 4 * i + 3, 1);
        d[7][0] = descriptor(1, 1, 32, 32);
      end
    endcase
    for (int w = 0; w < 8; w++) write_directory(w, d[w][0], d[w][1], d[w][2], d[w][3]);
    for (int l = 0; l < 64; l++) write_leaf(l, open_leaf(l));
    for (int a = 1; a < ATTRIBUTES; a++) write_index(a, 0, 0);
    write_index(0, 0, 8);
  endtask

  task automatic measure_rate(string name, int layout, output real per_event);
    int first;
    load_layout(layout);
    drain({name, " load"});
    first = event_total;
    for (int e = 0; e < 48; e++) begin
      bit [383:0] bits;
      bits = '0;
      bits[23:0] = (layout == 2) ? 24'(e % 2) : 24'(e % 100);
      queue_event(bits, 0);
    end
    drain(name);
    // The ends of consecutive events can alternate by a cycle, so the
    // window spans an even number of events
    per_event = real'(event_done[event_total - 1] - event_done[first + 15]) /
                real'(event_total - 1 - first - 15);
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------
  real per_event;

  initial begin
    cycle        = 0;
    passed       = 0;
    failed       = 0;
    event_total  = 0;
    beats_seen   = 0;
    ready_mode   = 0;
    random_state = 32'h2468_ace1;
    model        = new();
    result_ready = 1'b1;
    bcast_valid  = 1'b0;

    // reset and the six credits
    reset_partition(20);
    repeat (20) @(posedge clk);
    check(credits == SLOTS, $sformatf("%0d credits after reset", credits));

    // smoke: an event with nothing indexed, then a small table
    queue_event(random_event(100), 0);
    clear_tables();
    drain("clear");
    write_leaf(8, leaf_entry(1, 100, 2, 10, 20, 3, 0, 50));
    write_leaf(9, leaf_entry(1, 101, 2, 15, 30, 2, 15, 30));
    write_leaf(10, leaf_entry(0, 102, 2, 0, 100, 2, 0, 100));
    write_leaf(11, leaf_entry(1, 100, 5, 0, 100, 5, 0, 100));
    write_directory(4, descriptor(10, 19, 8, 4), descriptor(20, 29, 9, 1), '0,
                    descriptor(0, 100, 11, 1));
    write_index(2, 4, 1);
    for (int v = 5; v < 35; v += 3) begin
      bit [383:0] bits;
      bits = '0;
      bits[24*2 +: 24] = 24'(v);
      bits[24*3 +: 24] = 24'(v);
      queue_event(bits, 0);
    end
    drain("smoke");

    // latency: one directory word, one cluster, words in distinct banks
    begin
      bit [383:0] bits;
      int         n;
      for (int a = 0; a < ATTRIBUTES; a++) write_index(a, 0, 0);
      write_directory(9, descriptor(0, 50, 20, 2), '0, '0, '0);
      write_leaf(20, open_leaf(7));
      write_leaf(21, open_leaf(8));
      write_index(15, 9, 1);
      drain("latency load");
      bits = '0;
      n    = event_total;
      queue_event(bits, 0);
      drain("latency");
      $display("FIGURE first_leaf_read_cycles %0d", event_first_read[n] - event_last_in[n]);
      $display("FIGURE first_result_cycles %0d", event_first_beat[n] - event_last_in[n]);
      check(event_first_read[n] - event_last_in[n] <= 7, "latency to the first leaf read");
    end

    // random tables and events, table writes between events
    for (int round = 0; round < 3; round++) begin
      ready_mode = round;
      for (int a = 0; a < ATTRIBUTES; a++) begin
        write_index(a, int'(random_below(64)), int'(random_below(4)));
      end
      for (int w = 0; w < DIR_WORDS; w++) begin
        write_directory(w, random_descriptor(60), random_descriptor(60),
                        random_descriptor(60), random_descriptor(60));
      end
      for (int l = 0; l < 1024; l++) write_leaf(l, random_leaf(60));
      for (int e = 0; e < 300; e++) begin
        case (random_below(13))
          0: write_leaf(int'(random_below(1024)), random_leaf(60));
          1: write_directory(int'(random_below(64)), random_descriptor(60), random_descriptor(60),
                             random_descriptor(60), random_descriptor(60));
          2: write_index(int'(random_below(16)), int'(random_below(64)), int'(random_below(4)));
          3: queue_table(2'(random_below(3)), int'(random_below(16)), {4{64'(random_below(1000))}},
                         0, (PARTITION + 1 + int'(random_below(7))) % 8);
          4: queue_table(TABLE_LEAF, int'(random_below(1024)), 256'(random_leaf(60)), 1,
                         int'(random_below(8)));
          5: queue_aborted_event(random_event(60), 1 + int'(random_below(5)));
          default: queue_event(random_event(60), int'(random_below(3)));
        endcase
      end
      drain($sformatf("random round %0d", round));
    end
    ready_mode = 0;

    // more than 32 distinct IDs in one event
    begin
      for (int l = 0; l < 40; l++) write_leaf(100 + l, open_leaf(200 + l));
      write_directory(30, descriptor(0, 10, 100, 40), '0, '0, '0);
      for (int a = 0; a < ATTRIBUTES; a++) write_index(a, 0, 0);
      write_index(4, 30, 1);
      queue_event('0, 0);
      queue_event('0, 0);
      drain("overflow");
    end

    // reset in mid-traffic: the indexes clear and six credits return
    begin
      for (int e = 0; e < 20; e++) queue_event('0, 0);
      repeat (60) @(posedge clk);
      event_total = next_result;
      reset_partition(20);
      repeat (20) @(posedge clk);
      check(credits == SLOTS, $sformatf("%0d credits after reset in traffic", credits));
      check(credit_pulses == SLOTS, $sformatf("%0d credit pulses after reset", credit_pulses));
      queue_event('0, 0);
      drain("after reset");
    end

    // rated layouts
    measure_rate("paired", 0, per_event);
    $display("FIGURE s1_paired_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "paired layout below rate");
    measure_rate("grouped", 1, per_event);
    $display("FIGURE s1_grouped_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "grouped layout below rate");
    measure_rate("alternating", 2, per_event);
    $display("FIGURE alternating_cycles_per_event %0.2f", per_event);
    check(per_event <= 64.0 / LANES, "alternating layout below rate");

    $display("%0d events, %0d result beats", event_total, beats_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
