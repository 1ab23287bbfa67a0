// ============================================================================
// return_beats_tb.sv : match beats per event at the rated pace
// ============================================================================

`timescale 1ns/1ps

module return_beats_tb;

  import matcher_model::*;

  // ==========================================================================
  // Run options and results
  // ==========================================================================
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int     WARM_EVENTS     = 16;
  localparam int     PHASE_EVENTS    = 120;
  localparam int     CLUSTER_WORDS   = 32;
  localparam int     LAYOUTS         = 2;
  localparam int     LAYOUT_WORDS    = CLUSTER_WORDS * 8;

  int  seed;
  int  lanes        = 8;
  bit  exact_rules  = 1;
  real rated_cycles = 8.0;
  int  bench_errors = 0;
  int  event_errors = 0;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("CHECK FAILED at %0t: %s", $realtime, text);
  endfunction

  // the first few of each phase, so that every phase shows
  function automatic void event_fail(string text);
    event_errors++;
    if (event_errors <= 8) bench_fail(text);
    else                   bench_errors++;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    core_period   = 1.0;
  real    fabric_period = 2.5;
  logic   core_clk      = 0;
  logic   fabric_clk    = 0;
  longint core_cycle    = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // fabric edges never line up with core edges
  initial begin
    #0.37;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          core_rst_n   = 0;
  logic          fabric_rst_n = 0;

  logic          event_valid = 0;
  logic          event_ready;
  logic          event_last  = 0;
  logic [127:0]  event_data  = '0;

  logic          match_valid;
  logic          match_ready = 1;
  logic [63:0]   match_data;

  logic          hsel   = 0;
  logic [15:0]   haddr  = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 0;
  logic          hready;
  logic [31:0]   hwdata = '0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic [36:0]   scan_out;

  // the matcher is the only slave, and the bus is ready outside its data phases
  logic          data_phase = 0;
  assign hready = data_phase ? hreadyout : 1'b1;

  matcher dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_last   (event_last),
    .event_data   (event_data),
    .match_valid  (match_valid),
    .match_ready  (match_ready),
    .match_data   (match_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .test_clk_0   (1'b0),
    .test_clk_1   (1'b0),
    .test_clk_2   (1'b0),
    .test_clk_3   (1'b0),
    .scan_in      (37'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================
  localparam bit [15:0] REG_STAGE   = 16'h00;
  localparam bit [15:0] REG_COMMAND = 16'h20;
  localparam bit [15:0] REG_STATUS  = 16'h24;
  localparam bit [15:0] REG_EVENTS  = 16'h28;
  localparam bit [15:0] REG_ID      = 16'h38;

  // One NONSEQ transfer at a time. The bus is sampled and driven a quarter
  // period after each fabric edge, so that no change of the bench falls on
  // an edge that the slave's flops also take.
  task automatic fabric_step();
    @(posedge fabric_clk);
    #(fabric_period / 4.0);
  endtask

  task automatic ahb_transfer(bit write, bit [15:0] address, bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    fabric_step();
    hsel   = 1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;

    fabric_step();
    data_phase = 1;
    hsel       = 0;
    htrans     = 2'b00;
    hwdata     = write ? data : 32'h0;
    while (!hreadyout) fabric_step();
    read_data = hrdata;
    error     = hresp;
    fabric_step();
    data_phase = 0;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    ahb_transfer(1, address, data, ignored, error);
    if (error) bench_fail($sformatf("write of 0x%0h to 0x%0h answered ERROR", data, address));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error) bench_fail($sformatf("read of 0x%0h answered ERROR", address));
  endtask

  // ==========================================================================
  // Table loading
  // ==========================================================================
  matcher_reference reference;
  bit [31:0]        staged       [8];
  bit               staged_known [8];

  task automatic wait_not_busy(string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 2000) begin
        bench_fail($sformatf("%s: STATUS stays 0x%0h", what, status));
        finish_run();
      end
    end while (status[0] || status[1] || status[3]);
  endtask

  // staging registers that already hold the right bits are not written again
  task automatic load_word(int sel, int target, bit all, int address, table_word_t value);
    int words;
    words = (sel == TABLE_INDEX) ? 1 : (sel == TABLE_DIRECTORY) ? 8 : 4;
    for (int k = 0; k < words; k++) begin
      if (!staged_known[k] || staged[k] != value[32*k +: 32]) begin
        write_register(REG_STAGE + 16'(4 * k), value[32*k +: 32]);
        staged[k]       = value[32*k +: 32];
        staged_known[k] = 1;
      end
    end
    write_register(REG_COMMAND, {16'd0, 2'(sel), all, 3'(target), 10'(address)});
    void'(reference.issue(sel, target, all, address, value, $realtime));
    wait_not_busy($sformatf("table write %0d:%0d", sel, address));
  endtask

  // At eight lanes the four banks each give one word a cycle, so leaf word j
  // of a cluster is read about j/4 cycles into it. In the dense layout the
  // ranks run down each bank a cycle apart. In the spaced layout they take
  // every other cycle first, so that no two of up to four neighbouring
  // ranks are read in adjacent cycles.
  function automatic int rank_of(int layout, int word);
    int bank;
    int cycle;
    bank  = word % 4;
    cycle = word / 4;
    if (layout == 0) return bank * 8 + cycle;
    return bank * 8 + (cycle % 2) * 4 + cycle / 2;
  endfunction

  function automatic string layout_name(int layout);
    if (layout == 0) return "dense";
    return "spaced";
  endfunction

  function automatic int subscriber_of(int layout, int partition, int rank);
    return (13 * (LAYOUT_WORDS * layout + CLUSTER_WORDS * partition + rank) + 7) % 4096;
  endfunction

  // Partition p reads one 32-word cluster for every event, of the layout
  // that bit 16 of attribute 0 selects. Every attribute carries the same
  // layout bit, and the word of rank r matches when the low bits of
  // attribute 8+p are at most r and those of attribute p above r, so the
  // event picks a window of ranks in each partition.
  task automatic load_tables();
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      int base;
      base = layout << 16;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int j = 0; j < CLUSTER_WORDS; j++) begin
          int rank;
          rank = rank_of(layout, j);
          load_word(TABLE_LEAF, 0, 1, LAYOUT_WORDS * layout + CLUSTER_WORDS * p + j,
                    table_word_t'(leaf_entry(1, subscriber_of(layout, p, rank),
                                             p, base + rank + 1, base + 16'hffff,
                                             8 + p, base, base + rank)));
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      load_word(TABLE_DIRECTORY, 0, 1, p,
                directory_word(descriptor(24'h000000, 24'h00ffff, CLUSTER_WORDS * p, CLUSTER_WORDS),
                               descriptor(24'h010000, 24'h01ffff, LAYOUT_WORDS + CLUSTER_WORDS * p,
                                          CLUSTER_WORDS), 0, 0));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      load_word(TABLE_INDEX, p, 0, 0, table_word_t'(index_entry(p, 1)));
    end
  endtask

  // ==========================================================================
  // Expected events
  // ==========================================================================
  class return_event;
    int     serial;
    int     tag;
    string  phase;
    int     layout;
    int     counts[PARTITIONS];
    int     ids[$];
    int     delivered[$];
    int     beats;
    int     empty_beats;
    longint intake_cycle;
    longint output_cycle;
  endclass

  return_event pending[$];
  return_event accepted[$];
  return_event events[$];

  typedef struct {
    bit [127:0] data;
    bit         last;
  } source_beat_t;

  source_beat_t source_queue[$];
  bit           presenting = 0;

  function automatic int rule_beats(int ids);
    return (ids == 0) ? 1 : (ids + 3) / 4;
  endfunction

  // an event with counts[p] IDs in partition p, each window at a random place
  function automatic event_t shaped_event(int layout, int counts[PARTITIONS]);
    event_t bits;
    int     base;
    bits = '0;
    base = layout << 16;
    for (int p = 0; p < PARTITIONS; p++) begin
      int start;
      start = $urandom_range(CLUSTER_WORDS - counts[p]);
      set_attribute(bits, p, base + start + counts[p]);
      set_attribute(bits, 8 + p, base + start);
    end
    return bits;
  endfunction

  // layout -1 draws one
  function automatic void push_event(string phase, int counts[PARTITIONS], int layout = -1);
    return_event expected;
    event_result result;
    event_t      bits;
    int          total;

    if (layout < 0) layout = $urandom_range(LAYOUTS - 1);
    bits   = shaped_event(layout, counts);
    result = reference.expect_event(bits, reference.version());
    total  = 0;
    foreach (counts[p]) total += counts[p];

    // the construction itself is checked against the model
    if (result.ids.size() != total || result.overflow || result.unknown || !result.rated(4)) begin
      event_fail($sformatf("%s: event built for %0d IDs, model gives %0d (rated %0d)",
                           phase, total, result.ids.size(), result.rated(4)));
    end
    foreach (counts[p]) begin
      if (result.partition_ids[p] != counts[p]) begin
        event_fail($sformatf("%s: partition %0d built for %0d IDs, model gives %0d",
                             phase, p, counts[p], result.partition_ids[p]));
      end
    end

    expected        = new();
    expected.serial = events.size();
    expected.tag    = expected.serial % 256;
    expected.phase  = phase;
    expected.layout = layout;
    expected.counts = counts;
    expected.ids    = result.ids;
    expected.beats  = 0;
    expected.empty_beats = 0;
    events.push_back(expected);
    pending.push_back(expected);
    accepted.push_back(expected);

    for (int k = 0; k < 3; k++) begin
      source_beat_t beat;
      beat.data = bits[128*k +: 128];
      beat.last = (k == 2);
      source_queue.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Event source, back to back
  // ==========================================================================
  always @(posedge core_clk) begin
    if (event_valid && event_ready) begin
      if (event_last) begin
        return_event head;
        head = accepted.pop_front();
        head.intake_cycle = core_cycle;
      end
      void'(source_queue.pop_front());
      presenting = 0;
    end
    if (!presenting && source_queue.size() > 0) begin
      event_valid <= 1;
      event_data  <= source_queue[0].data;
      event_last  <= source_queue[0].last;
      presenting   = 1;
    end else if (!presenting) begin
      event_valid <= 0;
    end
  end

  // ==========================================================================
  // Match sink
  // ==========================================================================
  always @(posedge core_clk) begin
    if (core_rst_n && match_valid && match_ready) take_beat(match_data);
  end

  function automatic void take_beat(bit [63:0] beat);
    return_event head;
    bit [3:0]    slot_valid;
    if (pending.size() == 0) begin
      event_fail($sformatf("match beat %h with no event outstanding", beat));
      return;
    end
    head = pending[0];
    if (int'(beat[63:56]) != head.tag) begin
      event_fail($sformatf("event %0d: tag %0d, expected %0d", head.serial, beat[63:56], head.tag));
    end
    if (beat[54:52] != 0) event_fail($sformatf("event %0d: reserved bits %b", head.serial, beat[54:52]));
    slot_valid = beat[51:48];
    for (int k = 0; k < 4; k++) begin
      if (slot_valid[k]) begin
        head.delivered.push_back(int'(beat[12*k +: 12]));
      end else if (beat[12*k +: 12] != 0) begin
        event_fail($sformatf("event %0d: empty slot %0d carries %0d", head.serial, k, beat[12*k +: 12]));
      end
    end
    head.beats++;
    if (slot_valid == 0) head.empty_beats++;
    if (beat[55]) begin
      head.output_cycle = core_cycle;
      void'(pending.pop_front());
      finish_event(head);
    end
  endfunction

  function automatic string split_text(int counts[PARTITIONS]);
    string text;
    text = $sformatf("%0d", counts[0]);
    for (int p = 1; p < PARTITIONS; p++) text = {text, $sformatf(" %0d", counts[p])};
    return text;
  endfunction

  function automatic bit same_ids(int got[$], int wanted[$]);
    if (got.size() != wanted.size()) return 0;
    foreach (got[i]) if (got[i] != wanted[i]) return 0;
    return 1;
  endfunction

  function automatic void finish_event(return_event e);
    int  got[$];
    int  rule;
    string where;
    got = e.delivered;
    got.sort();
    rule  = rule_beats(e.ids.size());
    where = $sformatf("event %0d (tag %0d, %s, %s)", e.serial, e.tag, e.phase, layout_name(e.layout));

    if (!same_ids(got, e.ids)) begin
      event_fail($sformatf("%s: delivered %s, expected %s", where, id_list(got), id_list(e.ids)));
    end

    // no ID: one empty last beat at either build
    if (e.ids.size() == 0) begin
      if (e.beats != 1 || e.empty_beats != 1) begin
        event_fail($sformatf("%s: no ID, but %0d beats", where, e.beats));
      end
      return;
    end

    if (exact_rules && (e.beats != rule || e.empty_beats != 0)) begin
      event_fail($sformatf("%s: %0d IDs (%s) in %0d beats (%0d empty), rule %0d",
                           where, e.ids.size(), split_text(e.counts), e.beats, e.empty_beats, rule));
    end
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic drain(string what);
    longint start;
    start = core_cycle;
    while (source_queue.size() > 0 || presenting || pending.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 40000) begin
        bench_fail($sformatf("%s: %0d beats queued and %0d events outstanding after %0d cycles",
                             what, source_queue.size(), pending.size(), core_cycle - start));
        finish_run();
      end
    end
    repeat (20) @(posedge core_clk);
  endtask

  // random split of `total` IDs over the partitions flagged in `used`
  function automatic void split_ids(int total, bit used[PARTITIONS], bit at_least_one,
                                    output int counts[PARTITIONS]);
    int chosen[$];
    foreach (counts[p]) counts[p] = 0;
    foreach (used[p]) if (used[p]) chosen.push_back(p);
    if (at_least_one) foreach (chosen[i]) counts[chosen[i]] = 1;
    for (int n = at_least_one ? chosen.size() : 0; n < total; n++) begin
      int p;
      do p = chosen[$urandom_range(chosen.size() - 1)]; while (counts[p] >= CLUSTER_WORDS);
      counts[p]++;
    end
  endfunction

  function automatic void random_partitions(int count, output bit used[PARTITIONS]);
    int order[$];
    for (int p = 0; p < PARTITIONS; p++) order.push_back(p);
    order.shuffle();
    foreach (used[p]) used[p] = 0;
    for (int i = 0; i < count; i++) used[order[i]] = 1;
  endfunction

  // 32 IDs: four in each partition, a random split, all in one partition,
  // eight in each of four partitions
  function automatic void full_event(string phase, int n);
    int counts[PARTITIONS];
    bit used[PARTITIONS];
    case (n % 4)
      0: foreach (counts[p]) counts[p] = 4;
      1: begin
        foreach (used[p]) used[p] = 1;
        split_ids(32, used, 0, counts);
      end
      2: begin
        foreach (counts[p]) counts[p] = 0;
        counts[(n / 4) % PARTITIONS] = 32;
      end
      default: begin
        random_partitions(4, used);
        foreach (counts[p]) counts[p] = used[p] ? 8 : 0;
      end
    endcase
    push_event(phase, counts);
  endfunction

  function automatic void six_partition_event(string phase, int layout = -1);
    int counts[PARTITIONS];
    bit used[PARTITIONS];
    random_partitions(6, used);
    split_ids(14, used, 1, counts);
    push_event(phase, counts, layout);
  endfunction

  function automatic void empty_event(string phase);
    int counts[PARTITIONS];
    foreach (counts[p]) counts[p] = 0;
    push_event(phase, counts);
  endfunction

  function automatic real per_event(longint first_cycle, longint last_cycle, int spacing);
    return real'(last_cycle - first_cycle) / real'(spacing);
  endfunction

  // The intake rate over the phase after its first events is held to the
  // rated pace with one cycle of slack over the window. The output is held
  // to the intake by the lag of the last beat behind the last input beat,
  // which may grow by two event times at most over the window, because that
  // lag differs from one kind of event to another.
  task automatic check_phase(string name, int first, int last);
    int  from;
    int  window;
    int  ids;
    int  beats;
    int  extra;
    int  empty;
    real intake_rate;
    real output_rate;
    real bound;
    longint lag_start;
    longint lag_end;

    ids   = 0;
    beats = 0;
    extra = 0;
    empty = 0;
    for (int i = first; i <= last; i++) begin
      ids   += events[i].ids.size();
      beats += events[i].beats;
      extra += events[i].beats - rule_beats(events[i].ids.size());
      if (events[i].ids.size() > 0) empty += events[i].empty_beats;
    end

    from        = first + WARM_EVENTS;
    window      = last - from;
    intake_rate = per_event(events[from].intake_cycle, events[last].intake_cycle, window);
    output_rate = per_event(events[from].output_cycle, events[last].output_cycle, window);
    lag_start   = events[from].output_cycle - events[from].intake_cycle;
    lag_end     = events[last].output_cycle - events[last].intake_cycle;
    bound       = rated_cycles + 1.0 / real'(window);

    $display("%s: %0d events, %0d IDs, %0d beats, %0d over the rule, %0d empty beats in events with IDs",
             name, last - first + 1, ids, beats, extra, empty);
    $display("FIGURE %s_intake_cycles_per_event %0.3f", name, intake_rate);
    $display("FIGURE %s_output_cycles_per_event %0.3f", name, output_rate);
    $display("FIGURE %s_lag_cycles %0d %0d", name, lag_start, lag_end);
    // At four lanes the release's partial beats take these events past the
    // 16 partition beats of its rated case, so the rate is only reported.
    if (!exact_rules) return;
    if (intake_rate > bound) begin
      bench_fail($sformatf("%s: intake %0.3f cycles per event, rated %0.3f", name, intake_rate, rated_cycles));
    end
    if (lag_end > lag_start + 2 * rated_cycles) begin
      bench_fail($sformatf("%s: output lag grows from %0d to %0d cycles (output %0.3f cycles per event)",
                           name, lag_start, lag_end, output_rate));
    end
  endtask

  // The 14-ID events of their own phase take the spaced layout, in which no
  // two IDs of a partition are read in adjacent cycles.
  task automatic run_phase(string name);
    int first;
    first        = events.size();
    event_errors = 0;
    for (int n = 0; n < PHASE_EVENTS; n++) begin
      case (name)
        "spread32":   full_event(name, n);
        "six14":      six_partition_event(name, 1);
        default: begin
          case ($urandom_range(3))
            0:       empty_event(name);
            1:       six_partition_event(name);
            default: full_event(name, $urandom_range(31));
          endcase
        end
      endcase
    end
    drain(name);
    if (event_errors > 8) $display("%s: %0d more failed event checks not shown", name, event_errors - 8);
    check_phase(name, first, events.size() - 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bit [31:0] id_value;
    bit [31:0] count;

    seed = 11;
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    reference = new();
    foreach (staged_known[k]) staged_known[k] = 0;

    #30.0;
    core_rst_n   = 1;
    #1.3;
    fabric_rst_n = 1;
    wait_not_busy("reset");

    read_register(REG_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] != 24'h4d5401 || !(lanes inside {4, 6, 8})) begin
      bench_fail($sformatf("ID reads 0x%0h", id_value));
      finish_run();
    end
    rated_cycles = 64.0 / lanes;
    exact_rules  = lanes >= 8;
    $display("run return_beats, seed %0d, %0d lanes, %0.1f cycles per event", seed, lanes, rated_cycles);
    if (exact_rules) $display("judged: IDs, beats by the rule, rate");
    else             $display("judged: IDs, the single beat of an event without IDs; beats and rate reported only");

    load_tables();
    repeat (20) @(posedge core_clk);

    run_phase("spread32");
    run_phase("six14");
    run_phase("mixed");

    read_register(REG_EVENTS, count);
    if (count != events.size()) bench_fail($sformatf("EVENTS reads %0d, expected %0d", count, events.size()));
    finish_run();
  end

  task automatic finish_run();
    int beats;
    int ids;
    beats = 0;
    ids   = 0;
    foreach (events[i]) begin
      beats += events[i].beats;
      ids   += events[i].delivered.size();
    end
    $display("==================================================================");
    $display("  events sent          %0d", events.size());
    $display("  events outstanding   %0d", pending.size());
    $display("  match beats          %0d", beats);
    $display("  IDs delivered        %0d", ids);
    $display("  core cycles          %0d", core_cycle);
    $display("  bench errors         %0d", bench_errors);
    $display("==================================================================");
    if (bench_errors == 0 && pending.size() == 0 && events.size() > 0) $display("BENCH PASS");
    else                                                                 $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle > WATCHDOG_CYCLES) begin
        bench_fail($sformatf("watchdog: %0d core cycles", core_cycle));
        finish_run();
      end
    end
  end

endmodule
