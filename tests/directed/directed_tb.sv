// ============================================================================
// directed_tb.sv : resets against table writes, latency and rate
// ============================================================================

`timescale 1ns/1ps

module directed_tb;

  // ==========================================================================
  // Run options and verdicts
  // ==========================================================================
  localparam real WATCHDOG_NS = 400000.0;

  localparam string TESTS[8] = '{"reset_idle", "reset_busy", "shift_busy", "reset_core_fabric",
                                  "reset_fabric_core", "reset_not_started", "latency", "rate"};

  int  window_tries = 120;
  int  lanes        = 4;
  int  bench_errors = 0;
  int  checks_run   = 0;
  int  seed         = 7;
  string selected   = {"reset_idle+reset_busy+shift_busy+reset_core_fabric+reset_fabric_core",
                       "+reset_not_started+latency+rate"};

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void verdict(bit pass, string name, string figures);
    string result;
    result = "FAILED";
    if (pass) result = "PASS";
    checks_run++;
    if (!pass) bench_errors++;
    $display("CHECK %s %s %s", result, name, figures);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    core_period   = 1.0;
  real    fabric_period = 2.497;
  logic   core_clk      = 0;
  logic   fabric_clk    = 0;
  longint core_cycle    = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("fabric_period_ns=%f", fabric_period)) begin end
    #0.37;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // test clocks of 5 ns, test_clk_g rising 1.25 g ns after test_clk_0, each
  // started and stopped only while low
  logic       test_mode      = 0;
  logic       scan_en        = 0;
  logic [3:0] test_clk       = '0;
  bit   [3:0] test_clock_run = '0;

  for (genvar g = 0; g < 4; g++) begin : g_test_clock
    initial begin
      #(0.21 + 1.25 * g);
      forever begin
        if (test_clock_run[g]) test_clk[g] = 1;
        #(2.5);
        test_clk[g] = 0;
        #(2.5);
      end
    end
  end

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

  // single manager: the bus is ready outside its data phases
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_clk_0   (test_clk[0]),
    .test_clk_1   (test_clk[1]),
    .test_clk_2   (test_clk[2]),
    .test_clk_3   (test_clk[3]),
    .scan_in      (37'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Table and event formats
  // ==========================================================================
  localparam int PARTITIONS = 8;
  localparam int ATTRIBUTES = 16;

  localparam int TABLE_INDEX     = 0;
  localparam int TABLE_DIRECTORY = 1;
  localparam int TABLE_LEAF      = 2;

  localparam bit [23:0] TOP_VALUE = 24'hffffff;

  typedef bit [255:0] table_word_t;
  typedef bit [383:0] event_bits_t;

  function automatic table_word_t index_entry(int first, int count);
    table_word_t word;
    word      = '0;
    word[5:0] = 6'(first);
    word[9:6] = 4'(count);
    return word;
  endfunction

  function automatic bit [63:0] descriptor(bit [23:0] low, bit [23:0] high, int base, int count);
    return {6'(count), 10'(base), high, low};
  endfunction

  function automatic table_word_t directory_word(bit [63:0] d0, bit [63:0] d1 = '0,
                                                 bit [63:0] d2 = '0, bit [63:0] d3 = '0);
    return {d3, d2, d1, d0};
  endfunction

  // a predicate with low above high never holds
  function automatic table_word_t leaf_word(int subscriber, bit holds = 1);
    table_word_t word;
    bit [23:0]   low;
    bit [23:0]   high;
    low          = holds ? 24'h000000 : TOP_VALUE;
    high         = holds ? TOP_VALUE : 24'h000000;
    word         = '0;
    word[0]      = 1'b1;
    word[12:1]   = 12'(subscriber);
    word[16:13]  = 4'd0;
    word[40:17]  = 24'h000000;
    word[64:41]  = TOP_VALUE;
    word[68:65]  = 4'd1;
    word[92:69]  = low;
    word[116:93] = high;
    return word;
  endfunction

  function automatic bit [31:0] command_word(int sel, int target, bit all, int address);
    return {16'd0, 2'(sel), all, 3'(target), 10'(address)};
  endfunction

  function automatic event_bits_t random_event();
    event_bits_t bits;
    for (int a = 0; a < ATTRIBUTES; a++) bits[24*a +: 24] = 24'($urandom);
    return bits;
  endfunction

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================
  localparam bit [15:0] REG_STAGE   = 16'h00;
  localparam bit [15:0] REG_COMMAND = 16'h20;
  localparam bit [15:0] REG_STATUS  = 16'h24;
  localparam bit [15:0] REG_ID      = 16'h38;

  localparam bit [31:0] STATUS_BUSY       = 32'h1;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h2;
  localparam bit [31:0] STATUS_ABORTED    = 32'h4;
  localparam bit [31:0] STATUS_RECOVERING = 32'h8;

  // rising edge of fabric_clk that ended the last data phase
  realtime data_phase_end = 0;

  // A core reset can be armed to start a delay after the edge that ends the
  // first STATUS read showing busy clear, which may be sooner than the
  // manager's own quarter-period step.
  bit   reset_armed = 0;
  real  reset_delay = 0.0;
  bit   armed_reset_done = 0;
  event fire_reset;

  // The bus is driven and sampled a quarter period after each fabric edge,
  // so that no change of the bench falls on an edge that the slave takes.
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
    @(posedge fabric_clk);
    data_phase_end = $realtime;
    if (reset_armed && !write && address == REG_STATUS && !read_data[0]) begin
      reset_armed = 0;
      -> fire_reset;
    end
    #(fabric_period / 4.0);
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

  // polls until every bit of mask reads 0; a STATUS that never settles
  // ends the run
  task automatic poll_status(bit [31:0] mask, string what, output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 4000) begin
        bench_fail($sformatf("%s: STATUS stays 0x%0h after %0d reads", what, status, polls));
        finish_run();
      end
    end while ((status & mask) != 0);
  endtask

  task automatic wait_ready(string what, output bit [31:0] status);
    poll_status(STATUS_BUSY | STATUS_CORE_RESET | STATUS_RECOVERING, what, status);
  endtask

  task automatic stage_word(int sel, table_word_t value);
    int words;
    words = (sel == TABLE_INDEX) ? 1 : (sel == TABLE_DIRECTORY) ? 8 : 4;
    for (int k = 0; k < words; k++) write_register(REG_STAGE + 16'(4 * k), value[32*k +: 32]);
  endtask

  task automatic load(int sel, int target, bit all, int address, table_word_t value);
    bit [31:0] status;
    stage_word(sel, value);
    write_register(REG_COMMAND, command_word(sel, target, all, address));
    poll_status(STATUS_BUSY, "table write", status);
    if (status & STATUS_ABORTED) bench_fail($sformatf("table write %0d:%0d ended as aborted", sel, address));
  endtask

  task automatic load_index(int target, bit all, int attribute, int first, int count);
    load(TABLE_INDEX, target, all, attribute, index_entry(first, count));
  endtask

  // ==========================================================================
  // Event source
  // ==========================================================================
  typedef struct {
    bit [127:0] data;
    bit         last;
  } source_beat_t;

  source_beat_t source_queue[$];
  bit           presenting = 0;
  longint       accept_cycles[$];

  always @(posedge core_clk) begin
    if (event_valid && event_ready) begin
      if (event_last) accept_cycles.push_back(core_cycle);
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

  function automatic void push_event(event_bits_t bits);
    for (int k = 0; k < 3; k++) begin
      source_beat_t beat;
      beat.data = bits[128*k +: 128];
      beat.last = (k == 2);
      source_queue.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Match sink
  // ==========================================================================
  class delivered_event;
    int     tag;
    int     ids[$];
    int     beats;
    int     faults;
    longint first_id_cycle = -1;
    longint end_cycle      = -1;
  endclass

  delivered_event results[$];
  delivered_event open_event;
  bit             sink_on = 1;

  always @(posedge core_clk) begin
    if (sink_on && core_rst_n && match_valid && match_ready) take_beat(match_data);
  end

  function automatic void take_beat(bit [63:0] beat);
    if (open_event == null) begin
      open_event     = new();
      open_event.tag = int'(beat[63:56]);
    end
    if (int'(beat[63:56]) != open_event.tag || beat[54:52] != 0) open_event.faults++;
    for (int k = 0; k < 4; k++) begin
      if (beat[48 + k]) begin
        open_event.ids.push_back(int'(beat[12*k +: 12]));
        if (open_event.first_id_cycle < 0) open_event.first_id_cycle = core_cycle;
      end else if (beat[12*k +: 12] != 0) begin
        open_event.faults++;
      end
    end
    open_event.beats++;
    if (beat[55]) begin
      open_event.end_cycle = core_cycle;
      results.push_back(open_event);
      open_event = null;
    end
  endfunction

  function automatic void clear_results();
    results.delete();
    accept_cycles.delete();
    open_event = null;
  endfunction

  task automatic wait_results(int count, int limit_cycles, string what, output bit complete);
    longint start;
    start    = core_cycle;
    complete = 1;
    while (results.size() < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        bench_fail($sformatf("%s: %0d of %0d events delivered after %0d cycles",
                             what, results.size(), count, limit_cycles));
        complete = 0;
        return;
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit_cycles, string what);
    longint start;
    start = core_cycle;
    while (accept_cycles.size() < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        bench_fail($sformatf("%s: %0d of %0d events accepted after %0d cycles",
                             what, accept_cycles.size(), count, limit_cycles));
        finish_run();
      end
    end
  endtask

  function automatic string id_text(int ids[$]);
    string text;
    int    sorted[$];
    sorted = ids;
    sorted.sort();
    if (sorted.size() == 0) return "none";
    text = $sformatf("%0d", sorted[0]);
    for (int i = 1; i < sorted.size(); i++) text = {text, $sformatf(",%0d", sorted[i])};
    return text;
  endfunction

  function automatic bit same_ids(int got[$], int wanted[$]);
    int a[$];
    int b[$];
    a = got;
    b = wanted;
    a.sort();
    b.sort();
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Resets and test modes
  // ==========================================================================
  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  always begin
    @(fire_reset);
    #(reset_delay);
    pulse_core_reset(20.0);
    armed_reset_done = 1;
  end

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic fresh_core(string what);
    bit [31:0] status;
    pulse_core_reset(20.0);
    wait_ready(what, status);
    repeat (10) @(posedge core_clk);
    clear_results();
  endtask

  // The selects change while every clock that they see is low, and the test
  // clocks start 5 ns later, so that no clock select makes a glitch.
  task automatic set_mode(bit mode_test, bit mode_scan, bit [3:0] running);
    test_clock_run = '0;
    #(5.0);
    while (core_clk || fabric_clk || test_clk != 4'b0000) #(0.05);
    test_mode = mode_test;
    scan_en   = mode_scan;
    #(5.0);
    test_clock_run = running;
  endtask

  localparam int SHIFT_CYCLES = 16;

  // out of shift through capture, with both resets taken before test_mode
  // falls, then 20 ns of reset on the functional clocks
  task automatic shift_and_leave();
    sink_on = 0;
    set_mode(1, 1, 4'b1111);
    repeat (SHIFT_CYCLES) @(posedge test_clk[0]);
    set_mode(1, 0, 4'b0000);
    core_rst_n   = 0;
    fabric_rst_n = 0;
    test_clock_run = 4'b0001;
    repeat (4) @(posedge test_clk[0]);
    set_mode(0, 0, 4'b0000);
    #(20.0);
    core_rst_n   = 1;
    fabric_rst_n = 1;
    sink_on      = 1;
  endtask

  // ==========================================================================
  // Case (a): core reset just after COMMAND, matcher idle
  // ==========================================================================
  localparam int OLD_ID = 40;
  localparam int NEW_ID = 1000;
  localparam int SHARED_LEAF = 500;
  localparam int SHARED_WORD = 30;
  localparam int PROBE_ATTRIBUTE = 4;
  localparam string WRONG_KINDS[5] = '{"old_clear", "new_aborted", "mix", "none", "other"};

  int    outcome_new;
  int    outcome_old;
  int    outcome_bad;
  int    outcome_kinds[string];
  string outcome_map;

  function automatic void reset_outcomes();
    outcome_new = 0;
    outcome_old = 0;
    outcome_bad = 0;
    outcome_map = "";
    outcome_kinds.delete();
    foreach (WRONG_KINDS[i]) outcome_kinds[WRONG_KINDS[i]] = 0;
  endfunction

  function automatic string outcome_text();
    string text;
    text = $sformatf("new_word_clear %0d old_word_aborted %0d wrong %0d", outcome_new, outcome_old, outcome_bad);
    foreach (WRONG_KINDS[i]) text = {text, $sformatf(" %s %0d", WRONG_KINDS[i], outcome_kinds[WRONG_KINDS[i]])};
    return text;
  endfunction

  function automatic string wrong_kind(int ids[$], bit aborted);
    int old_seen[$];
    int new_seen[$];
    old_seen = ids.find(x) with (x == OLD_ID);
    new_seen = ids.find(x) with (x == NEW_ID);
    if (ids.size() == 0) return "none";
    if (old_seen.size() + new_seen.size() != ids.size()) return "other";
    if (old_seen.size() > 0 && new_seen.size() > 0) return "mix";
    if (old_seen.size() > 0 && !aborted) return "old_clear";
    if (new_seen.size() > 0 && aborted) return "new_aborted";
    return "other";
  endfunction

  // The probe event after the reset must return one ID: the new one with
  // aborted clear, or the old one with aborted set.
  task automatic probe_shared_leaf(string name, string setting, bit aborted);
    bit          complete;
    int          only_new[$];
    int          only_old[$];
    string       found;
    only_new = '{NEW_ID};
    only_old = '{OLD_ID};
    clear_results();
    load_index(0, 1, PROBE_ATTRIBUTE, SHARED_WORD, 1);
    push_event(random_event());
    wait_results(1, 2000, {name, " probe"}, complete);
    if (!complete) begin
      outcome_bad++;
      outcome_kinds["none"]++;
      outcome_map = {outcome_map, "x"};
      $display("%s %s: aborted %0d, no probe result", name, setting, aborted);
      return;
    end
    found = id_text(results[0].ids);
    if (results.size() == 1 && results[0].faults == 0 && results[0].tag == 0 &&
        ((!aborted && same_ids(results[0].ids, only_new)) ||
         (aborted && same_ids(results[0].ids, only_old)))) begin
      if (aborted) outcome_old++;
      else         outcome_new++;
      outcome_map = {outcome_map, aborted ? "o" : "n"};
    end else begin
      outcome_bad++;
      outcome_kinds[wrong_kind(results[0].ids, aborted)]++;
      outcome_map = {outcome_map, "x"};
      if (outcome_bad <= 12) begin
        $display("%s %s: aborted %0d, IDs %s, %0d results, tag %0d, %0d beat faults",
                 name, setting, aborted, found, results.size(), results[0].tag, results[0].faults);
      end
    end
  endtask

  task automatic load_shared_leaf(int subscriber);
    load(TABLE_LEAF, 0, 1, SHARED_LEAF, leaf_word(subscriber));
  endtask

  task automatic test_reset_idle();
    real       offsets[$];
    bit [31:0] status;
    bit [31:0] command;
    realtime   written;

    fresh_core("reset_idle start");
    load_shared_leaf(OLD_ID);
    load(TABLE_DIRECTORY, 0, 1, SHARED_WORD, directory_word(descriptor(0, TOP_VALUE, SHARED_LEAF, 1)));

    // the window of the issue, then a few offsets either side of it
    for (int k = 0; k < window_tries; k++) begin
      offsets.push_back(4.4 + 1.1 * k / real'(window_tries > 1 ? window_tries - 1 : 1));
    end
    offsets = {offsets, 1.5, 2.5, 3.5, 4.0, 6.0, 7.0, 9.0};

    reset_outcomes();
    command = command_word(TABLE_LEAF, 0, 1, SHARED_LEAF);
    foreach (offsets[i]) begin
      if (i > 0) load_shared_leaf(OLD_ID);
      stage_word(TABLE_LEAF, leaf_word(NEW_ID));
      write_register(REG_COMMAND, command);
      written = data_phase_end;
      wait_until(written + offsets[i]);
      pulse_core_reset(20.0);
      wait_ready("reset_idle after reset", status);
      probe_shared_leaf("reset_idle", $sformatf("offset %0.3f ns", offsets[i]), status[2]);
    end

    $display("reset_idle outcomes by offset (n new word, o old word and aborted, x wrong): %s", outcome_map);
    verdict(outcome_bad == 0 && outcome_new + outcome_old == offsets.size(), "reset_idle",
            $sformatf("tries %0d %s (%0d in 4.4-5.5 ns)", offsets.size(), outcome_text(), window_tries));
  endtask

  // ==========================================================================
  // Cases (b) and (c): core reset or shift after busy clears, partition 0 busy
  // ==========================================================================
  localparam int LONG_CLUSTER = 63;
  localparam int LONG_EVENTS  = 4;

  // about a thousand leaf reads an event in partition 0 alone
  task automatic load_busy_tables();
    for (int l = 0; l < LONG_CLUSTER; l++) load(TABLE_LEAF, 0, 0, l, leaf_word(3000 + l, 0));
    for (int w = 0; w < 4; w++) begin
      load(TABLE_DIRECTORY, 0, 0, w, directory_word(descriptor(0, TOP_VALUE, 0, LONG_CLUSTER),
                                                    descriptor(0, TOP_VALUE, 0, LONG_CLUSTER),
                                                    descriptor(0, TOP_VALUE, 0, LONG_CLUSTER),
                                                    descriptor(0, TOP_VALUE, 0, LONG_CLUSTER)));
    end
    load_shared_leaf(OLD_ID);
    load(TABLE_DIRECTORY, 0, 1, SHARED_WORD, directory_word(descriptor(0, TOP_VALUE, SHARED_LEAF, 1)));
  endtask

  // Long events in partition 0, the leaf write behind them, then a core
  // reset or a shift a delay after busy is read clear.
  task automatic busy_try(string name, real delay, bit shift);
    bit [31:0] status;
    realtime   cleared;

    load_shared_leaf(OLD_ID);
    load_index(0, 0, 0, 0, 4);
    load_index(0, 1, PROBE_ATTRIBUTE, SHARED_WORD, 1);
    clear_results();
    repeat (LONG_EVENTS) push_event(random_event());
    wait_accepted(LONG_EVENTS, 2000, {name, " long events"});
    #(30.0);

    stage_word(TABLE_LEAF, leaf_word(NEW_ID));
    write_register(REG_COMMAND, command_word(TABLE_LEAF, 0, 1, SHARED_LEAF));
    reset_delay      = delay;
    reset_armed      = !shift;
    armed_reset_done = 0;
    poll_status(STATUS_BUSY, {name, " leaf write"}, status);
    cleared = data_phase_end;
    if (status & STATUS_ABORTED) bench_fail($sformatf("%s: leaf write aborted before any reset", name));

    if (shift) begin
      wait_until(cleared + delay);
      shift_and_leave();
    end else begin
      wait (armed_reset_done);
    end
    wait_ready({name, " after reset"}, status);
    probe_shared_leaf(name, $sformatf("delay %0.2f ns", delay), status[2]);
  endtask

  task automatic test_busy(string name, bit shift, real step);
    int tries;
    int steps;
    fresh_core({name, " start"});
    load_busy_tables();
    reset_outcomes();
    tries = 0;
    steps = int'($floor(9.0 / step + 1e-6));
    for (int k = 0; k <= steps; k++) begin
      busy_try(name, k * step, shift);
      tries++;
    end
    $display("%s outcomes by delay (n new word, o old word and aborted, x wrong): %s", name, outcome_map);
    verdict(outcome_bad == 0 && outcome_new + outcome_old == tries && tries > 0, name,
            $sformatf("tries %0d %s (delay 0-9 ns, step %0.1f ns)", tries, outcome_text(), step));
  endtask

  // ==========================================================================
  // Core and fabric resets in turn against a table write
  // ==========================================================================
  localparam int    STRAY_ID      = 1001;
  localparam real   TURN_LEAD_NS  = 15.0;
  localparam real   TURN_RESET_NS = 20.0;
  localparam string TURN_KINDS[9] = '{"old", "mix", "none", "other", "fault", "aborted",
                                      "stray_id", "early_event", "second_write"};

  int    turn_good;
  int    turn_bad;
  int    turn_kinds[string];
  string turn_map;
  int    stage_errors;
  int    stage_okays;
  int    seen_busy;
  int    seen_recovering;
  int    final_aborted;
  int    early_events;
  int    first_new;
  int    first_old;

  function automatic void reset_turns();
    turn_good       = 0;
    turn_bad        = 0;
    turn_map        = "";
    stage_errors    = 0;
    stage_okays     = 0;
    seen_busy       = 0;
    seen_recovering = 0;
    final_aborted   = 0;
    early_events    = 0;
    first_new       = 0;
    first_old       = 0;
    turn_kinds.delete();
    foreach (TURN_KINDS[i]) turn_kinds[TURN_KINDS[i]] = 0;
  endfunction

  function automatic string turn_text();
    string text;
    text = $sformatf("good %0d wrong %0d", turn_good, turn_bad);
    foreach (TURN_KINDS[i]) text = {text, $sformatf(" %s %0d", TURN_KINDS[i], turn_kinds[TURN_KINDS[i]])};
    text = {text, $sformatf(" stage_error %0d stage_okay %0d seen_busy %0d seen_recovering %0d",
                            stage_errors, stage_okays, seen_busy, seen_recovering)};
    text = {text, $sformatf(" final_aborted %0d early_events %0d", final_aborted, early_events)};
    return text;
  endfunction

  // four slots a partition, six in the eight-lane build
  function automatic int partition_slots();
    return (lanes == 8) ? 6 : 4;
  endfunction

  task automatic pulse_fabric_reset(real length_ns);
    fabric_rst_n = 0;
    #(length_ns);
    fabric_rst_n = 1;
  endtask

  function automatic string id_kind(int ids[$]);
    int old_seen[$];
    int new_seen[$];
    int stray_seen[$];
    old_seen   = ids.find(x) with (x == OLD_ID);
    new_seen   = ids.find(x) with (x == NEW_ID);
    stray_seen = ids.find(x) with (x == STRAY_ID);
    if (stray_seen.size() > 0) return "stray_id";
    if (ids.size() == 0) return "none";
    if (old_seen.size() + new_seen.size() != ids.size()) return "other";
    if (old_seen.size() > 0 && new_seen.size() > 0) return "mix";
    if (ids.size() > 1) return "other";
    if (old_seen.size() > 0) return "old";
    return "new";
  endfunction

  // One event on the probe attribute, whose index entry is written again
  // first because a core reset clears it.
  task automatic probe_once(string what, int tag, output string kind, output string found);
    bit complete;
    clear_results();
    load_index(0, 1, PROBE_ATTRIBUTE, SHARED_WORD, 1);
    push_event(random_event());
    wait_results(1, 2000, what, complete);
    if (!complete) begin
      kind  = "none";
      found = "no result";
      return;
    end
    found = id_text(results[0].ids);
    if (results.size() != 1 || results[0].tag != tag || results[0].faults != 0) begin
      kind  = "fault";
      found = $sformatf("%s, %0d results, tag %0d, %0d beat faults",
                        found, results.size(), results[0].tag, results[0].faults);
    end else begin
      kind = id_kind(results[0].ids);
    end
  endtask

  // as wait_ready, keeping every STATUS bit read on the way
  task automatic settle_status(string what, output bit [31:0] status, output bit [31:0] seen);
    int polls;
    polls = 0;
    seen  = '0;
    do begin
      read_register(REG_STATUS, status);
      seen |= status;
      polls++;
      if (polls > 4000) begin
        bench_fail($sformatf("%s: STATUS stays 0x%0h after %0d reads", what, status, polls));
        finish_run();
      end
    end while ((status & (STATUS_BUSY | STATUS_CORE_RESET | STATUS_RECOVERING)) != 0);
  endtask

  // The first transfer after the resets writes STAGE0 with another ID. It
  // must get ERROR while the leaf write can still be sent again, or the
  // word sent would carry STRAY_ID.
  task automatic stray_stage_write(output bit refused);
    table_word_t stray;
    bit [31:0]   ignored;
    stray = leaf_word(STRAY_ID);
    ahb_transfer(1, REG_STAGE, stray[31:0], ignored, refused);
  endtask

  // Long events delivered whole before the core reset were accepted before
  // the COMMAND write, so they must show the old word alone.
  function automatic bit early_events_wrong();
    int only_old[$];
    only_old = '{OLD_ID};
    foreach (results[i]) begin
      early_events++;
      if (results[i].faults != 0 || !same_ids(results[i].ids, only_old)) return 1;
    end
    return 0;
  endfunction

  // Partition 0 is held by long events, the leaf write of NEW_ID follows
  // 30 ns later, and then the two reset pulses come in the given order, the
  // second pin falling gap ns after the first one rises.
  task automatic turn_try(string name, bit core_first, int events, real gap, bit rewrite);
    bit [31:0] status;
    bit [31:0] seen;
    bit        refused;
    bit        early_wrong;
    realtime   moment;
    string     kind;
    string     found;
    string     kind_again;
    string     found_again;
    string     wrong;
    string     response;

    load_shared_leaf(OLD_ID);
    load_index(0, 0, 0, 0, 4);
    load_index(0, 1, PROBE_ATTRIBUTE, SHARED_WORD, 1);
    clear_results();
    repeat (events) push_event(random_event());
    wait_accepted(events, 2000, {name, " long events"});
    #(30.0);

    stage_word(TABLE_LEAF, leaf_word(NEW_ID));
    write_register(REG_COMMAND, command_word(TABLE_LEAF, 0, 1, SHARED_LEAF));

    // reset pins, never low together
    wait_until(data_phase_end + TURN_LEAD_NS);
    if (core_first) begin
      early_wrong = early_events_wrong();
      pulse_core_reset(TURN_RESET_NS);
    end else begin
      pulse_fabric_reset(TURN_RESET_NS);
    end
    moment = $realtime;
    wait_until(moment + gap);
    if (core_first) begin
      pulse_fabric_reset(TURN_RESET_NS);
    end else begin
      early_wrong = early_events_wrong();
      pulse_core_reset(TURN_RESET_NS);
    end

    // recovery and probe
    stray_stage_write(refused);
    settle_status({name, " after resets"}, status, seen);
    if (refused) stage_errors++;
    else         stage_okays++;
    if (seen & STATUS_BUSY)       seen_busy++;
    if (seen & STATUS_RECOVERING) seen_recovering++;
    if (status & STATUS_ABORTED)  final_aborted++;
    probe_once({name, " probe"}, 0, kind, found);

    wrong = "";
    if (rewrite) begin
      if (kind == "new") first_new++;
      if (kind == "old") first_old++;
      if (kind != "new" && kind != "old") wrong = kind;
    end else begin
      if (kind != "new") wrong = kind;
      else if (status & STATUS_ABORTED) wrong = "aborted";
    end
    if (wrong == "" && early_wrong) wrong = "early_event";

    // software writes again a command whose end it did not see
    found_again = "";
    if (rewrite) begin
      stage_word(TABLE_LEAF, leaf_word(NEW_ID));
      write_register(REG_COMMAND, command_word(TABLE_LEAF, 0, 1, SHARED_LEAF));
      poll_status(STATUS_BUSY, {name, " second write"}, status);
      probe_once({name, " probe after second write"}, 1, kind_again, found_again);
      if (wrong == "" && (kind_again != "new" || (status & STATUS_ABORTED) != 0)) wrong = "second_write";
      found_again = {", after second write IDs ", found_again};
    end

    if (wrong == "") begin
      turn_good++;
      turn_map = {turn_map, (kind == "old") ? "o" : "n"};
    end else begin
      turn_bad++;
      turn_kinds[wrong]++;
      turn_map = {turn_map, "x"};
      wrong    = {", wrong: ", wrong};
    end
    response = refused ? "ERROR" : "OKAY";
    $display("%s gap %0.2f ns: IDs %s%s, STATUS seen 0x%0h final 0x%0h, stage write %s%s",
             name, gap, found, found_again, seen, status, response, wrong);
  endtask

  task automatic test_turns(string name, bit core_first, int events, bit rewrite, real gaps[$]);
    string figures;
    fresh_core({name, " start"});
    load_busy_tables();
    reset_turns();
    foreach (gaps[i]) turn_try(name, core_first, events, gaps[i], rewrite);

    figures = $sformatf("tries %0d %s", gaps.size(), turn_text());
    if (rewrite) figures = {figures, $sformatf(" first_new %0d first_old %0d", first_new, first_old)};
    figures = {figures, $sformatf(" (gap %0.1f-%0.1f ns, %0d events)", gaps[0], gaps[gaps.size() - 1], events)};
    $display("%s outcomes by gap (n new word, o old word, x wrong): %s", name, turn_map);
    verdict(turn_bad == 0 && turn_good == gaps.size() && gaps.size() > 0, name, figures);
  endtask

  task automatic test_reset_core_fabric();
    real gaps[$];
    for (int k = 0; k <= 64; k++) gaps.push_back(0.25 * k);
    gaps = {gaps, 20.0, 30.0, 50.0, 100.0, 200.0};
    test_turns("reset_core_fabric", 1, 2, 0, gaps);
  endtask

  // Partition 0 holds the write for about 950 ns at four lanes and 450 ns
  // at eight, so the last gaps fall after it is written.
  task automatic test_reset_fabric_core();
    real gaps[$];
    gaps = {0.0, 0.5, 1.0, 2.5, 5.0};
    for (int k = 1; k <= 40; k++) gaps.push_back(10.0 * k);
    for (int k = 9; k <= 22; k++) gaps.push_back(50.0 * k);
    test_turns("reset_fabric_core", 0, 2, 0, gaps);
  endtask

  // Every slot of partition 0 is taken, so the write has not started when
  // the core reset comes.
  task automatic test_reset_not_started();
    real gaps[$];
    for (int k = 0; k <= 12; k++) gaps.push_back(1.0 * k);
    gaps = {gaps, 20.0, 50.0, 100.0};
    test_turns("reset_not_started", 1, partition_slots(), 1, gaps);
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================
  localparam int LATENCY_LEAF  = 800;
  localparam int LATENCY_WORD  = 9;
  localparam int LATENCY_LIMIT = 24;

  // Cycles from the edge that takes the last input beat to the edge at which
  // the first match beat with an ID is taken, match_ready high.
  task automatic latency_event(int words, int partition, int attribute);
    bit     complete;
    int     wanted[$];
    longint cycles;
    string  name;

    name = $sformatf("latency_w%0d_p%0d_a%0d", words, partition, attribute);
    load(TABLE_DIRECTORY, partition, 0, LATENCY_WORD,
         directory_word(descriptor(0, TOP_VALUE, LATENCY_LEAF, words)));
    repeat (50) @(posedge core_clk);

    clear_results();
    push_event(random_event());
    wait_results(1, 2000, name, complete);
    load(TABLE_DIRECTORY, partition, 0, LATENCY_WORD,
         directory_word(descriptor(TOP_VALUE, 0, LATENCY_LEAF, words)));

    for (int j = 0; j < words; j++) wanted.push_back(80 + j);
    if (!complete || accept_cycles.size() != 1 || results[0].first_id_cycle < 0) begin
      verdict(0, name, "no match delivered");
      return;
    end
    cycles = results[0].first_id_cycle - accept_cycles[0];
    verdict(cycles <= LATENCY_LIMIT && same_ids(results[0].ids, wanted) && results[0].faults == 0, name,
            $sformatf("cycles %0d limit %0d IDs %s", cycles, LATENCY_LIMIT, id_text(results[0].ids)));
  endtask

  task automatic test_latency();
    fresh_core("latency start");
    for (int j = 0; j < 4; j++) load(TABLE_LEAF, 0, 1, LATENCY_LEAF + j, leaf_word(80 + j));
    load(TABLE_DIRECTORY, 0, 1, LATENCY_WORD, directory_word(descriptor(TOP_VALUE, 0, LATENCY_LEAF, 3)));

    // last beat's attribute, cluster of one to four words in partition 0
    load_index(0, 1, 15, LATENCY_WORD, 1);
    for (int words = 1; words <= 4; words++) latency_event(words, 0, 15);

    // every other partition
    for (int p = 1; p < PARTITIONS; p++) latency_event(3, p, 15);

    // first and middle beats
    load_index(0, 1, 15, 0, 0);
    load_index(0, 1, 0, LATENCY_WORD, 1);
    latency_event(3, 0, 0);
    latency_event(4, 1, 0);
    load_index(0, 1, 0, 0, 0);
    load_index(0, 1, 6, LATENCY_WORD, 1);
    latency_event(3, 0, 6);
  endtask

  // ==========================================================================
  // Rated pace
  // ==========================================================================
  localparam int RATE_LEAF   = 700;
  localparam int RATE_WORD   = 56;
  localparam int RATE_EVENTS = 80;
  localparam int RATE_WARM   = 20;
  localparam int RATE_WINDOW = 50;

  // Eight 4-word clusters an event in every partition, so eight leaf words
  // in each bank; the first word of clusters 0 to 3 matches every event.
  task automatic load_rate_tables();
    for (int w = 0; w < 8; w++) begin
      for (int j = 0; j < 4; j++) begin
        if (j == 0 && w < 4) continue;
        load(TABLE_LEAF, 0, 1, RATE_LEAF + 8 * w + j, leaf_word(3100 + 8 * w + j, 0));
      end
      load(TABLE_DIRECTORY, 0, 1, RATE_WORD + w,
           directory_word(descriptor(0, TOP_VALUE, RATE_LEAF + 8 * w, 4)));
    end
  endtask

  task automatic rate_run(string name, int wanted[$]);
    bit  complete;
    int  wrong;
    real intake;
    real output_rate;
    real rated;

    fresh_core({name, " start"});
    load_index(0, 1, 0, RATE_WORD, 8);
    repeat (50) @(posedge core_clk);
    clear_results();
    for (int n = 0; n < RATE_EVENTS; n++) push_event(random_event());
    wait_results(RATE_EVENTS, 40 * RATE_EVENTS, name, complete);

    wrong = 0;
    foreach (results[i]) begin
      if (results[i].tag != i % 256 || results[i].faults != 0 || !same_ids(results[i].ids, wanted)) begin
        wrong++;
        if (wrong <= 4) $display("%s: event %0d tag %0d IDs %s", name, i, results[i].tag, id_text(results[i].ids));
      end
    end
    rated = 64.0 / real'(lanes);
    if (!complete || accept_cycles.size() < RATE_WARM + RATE_WINDOW + 1) begin
      verdict(0, name, $sformatf("%0d events accepted, %0d delivered", accept_cycles.size(), results.size()));
      return;
    end
    intake      = real'(accept_cycles[RATE_WARM + RATE_WINDOW] - accept_cycles[RATE_WARM]) / real'(RATE_WINDOW);
    output_rate = real'(results[RATE_WARM + RATE_WINDOW].end_cycle - results[RATE_WARM].end_cycle) /
                  real'(RATE_WINDOW);
    verdict(intake <= rated && wrong == 0, name,
            $sformatf("cycles_per_event %0.3f rated %0.3f output %0.3f events %0d wrong_ids %0d",
                      intake, rated, output_rate, results.size(), wrong));
  endtask

  task automatic test_rate();
    int wanted[$];
    fresh_core("rate start");
    load_rate_tables();

    // 32 subscribers, none shared
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int w = 0; w < 4; w++) begin
        load(TABLE_LEAF, p, 0, RATE_LEAF + 8 * w, leaf_word(100 * p + 8 * w));
        wanted.push_back(100 * p + 8 * w);
      end
    end
    rate_run("rate_distinct", wanted);

    // the same four subscribers in every partition
    wanted.delete();
    for (int w = 0; w < 4; w++) begin
      load(TABLE_LEAF, 0, 1, RATE_LEAF + 8 * w, leaf_word(2000 + 8 * w));
      wanted.push_back(2000 + 8 * w);
    end
    rate_run("rate_shared", wanted);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  function automatic bit wanted_test(string name);
    string padded;
    padded = {"+", selected, "+"};
    for (int i = 0; i + name.len() + 2 <= padded.len(); i++) begin
      if (padded.substr(i, i + name.len() + 1) == {"+", name, "+"}) return 1;
    end
    return 0;
  endfunction

  initial begin
    bit [31:0] status;
    bit [31:0] id_value;

    if ($value$plusargs("test=%s", selected)) begin end
    if ($value$plusargs("tries=%d", window_tries)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));

    #30.0;
    core_rst_n   = 1;
    #1.3;
    fabric_rst_n = 1;
    wait_ready("power-up", status);

    read_register(REG_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] != 24'h4d5401 || !(lanes inside {4, 8})) begin
      bench_fail($sformatf("ID reads 0x%0h", id_value));
      finish_run();
    end
    $display("run directed: %0d lanes, tests %s, fabric period %0.3f ns, seed %0d",
             lanes, selected, fabric_period, seed);

    foreach (TESTS[i]) begin
      if (!wanted_test(TESTS[i])) continue;
      $display("test %s at %0.0f ns", TESTS[i], $realtime);
      case (TESTS[i])
        "reset_idle":        test_reset_idle();
        "reset_busy":        test_busy("reset_busy", 0, 0.5);
        "shift_busy":        test_busy("shift_busy", 1, 1.5);
        "reset_core_fabric": test_reset_core_fabric();
        "reset_fabric_core": test_reset_fabric_core();
        "reset_not_started": test_reset_not_started();
        "latency":           test_latency();
        default:             test_rate();
      endcase
    end
    finish_run();
  end

  task automatic finish_run();
    $display("==================================================================");
    $display("  checks run           %0d", checks_run);
    $display("  errors               %0d", bench_errors);
    $display("  core cycles          %0d", core_cycle);
    $display("==================================================================");
    if (bench_errors == 0 && checks_run > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "directed bench failed");
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    bench_fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
