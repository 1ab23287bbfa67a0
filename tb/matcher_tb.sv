// ============================================================================
// matcher_tb.sv : self-checking top-level testbench of the matcher
// ============================================================================

`timescale 1ns/1ps

module matcher_tb;

  import matcher_model::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string   test_name;
  int      seed;
  real     core_period;
  real     fabric_period;
  longint  watchdog_cycles;

  matcher_reference reference;
  match_scoreboard  board;
  ingress_model     ingress;

  int      bench_errors   = 0;
  int      model_failures = 0;
  int      lanes          = 8;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("CHECK FAILED at %0t: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk   = 0;
  logic fabric_clk = 0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;

  initial begin
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // asynchronous to the core clock: a phase that never lines up with its edges
  initial begin
    fabric_period = 2.5;
    #0.37;
    forever begin
      #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // test clocks: 5 ns, test_clk_g rising 1.25 g ns after test_clk_0, each
  // started and stopped only while low
  logic       test_mode  = 0;
  logic       scan_en    = 0;
  logic [3:0] test_clk   = '0;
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

  logic          hsel      = 0;
  logic [15:0]   haddr     = '0;
  logic [1:0]    htrans    = '0;
  logic          hwrite    = 0;
  logic [2:0]    hsize     = 3'd2;
  logic [2:0]    hburst    = '0;
  logic [3:0]    hprot     = 4'b0011;
  logic          hmastlock = 0;
  logic          hready;
  logic [31:0]   hwdata    = '0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic [36:0]   scan_out;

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
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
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
  // Resets
  // ==========================================================================
  // Outputs are judged in reset only after eight cycles, to give the reset
  // synchronizers time to pass the asserted pin.
  localparam int RESET_GRACE_CYCLES = 8;

  realtime core_reset_fall   = 0;
  realtime fabric_reset_fall = 0;
  int      core_resets       = 0;
  int      fabric_resets     = 0;
  int      overflow_base     = 0;

  // nothing is judged before the power-up reset has acted
  function automatic bit core_held_in_reset();
    return !core_rst_n && core_resets > 0 &&
           ($realtime - core_reset_fall) > RESET_GRACE_CYCLES * core_period;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    core_rst_n      = 0;
    core_reset_fall = $realtime;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    fabric_rst_n      = 0;
    fabric_reset_fall = $realtime;
    #(length_ns);
    fabric_rst_n = 1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    core_rst_n        = 0;
    fabric_rst_n      = 0;
    core_reset_fall   = $realtime;
    fabric_reset_fall = $realtime;
    #(length_ns);
    core_rst_n   = 1;
    fabric_rst_n = 1;
  endtask

  // core reset ends: the model forgets every event in flight
  always @(posedge core_rst_n) begin
    core_resets++;
    ingress.reset();
    reference.core_reset();
    board.core_reset();
    overflow_base = board.overflow_events;
  end

  // ==========================================================================
  // Event source
  // ==========================================================================
  typedef struct {
    bit [127:0] data;
    bit         last;
    int         gap;
    bit         measure;
  } source_beat_t;

  source_beat_t source_queue[$];
  bit           presenting      = 0;
  bit           source_measure  = 0;
  int           beats_accepted  = 0;
  longint       accept_cycles[$];
  int           random_gap_percent = 0;

  always @(posedge core_clk) begin
    if (event_valid && event_ready) begin
      if (core_held_in_reset()) bench_fail("event beat accepted during core reset");
      accept_beat(event_data, event_last);
      presenting = 0;
      void'(source_queue.pop_front());
    end
    if (!presenting) begin
      if (source_queue.size() > 0 && source_queue[0].gap > 0) begin
        source_queue[0].gap--;
        event_valid <= 0;
      end else if (source_queue.size() > 0) begin
        event_valid    <= 1;
        event_data     <= source_queue[0].data;
        event_last     <= source_queue[0].last;
        source_measure  = source_queue[0].measure;
        presenting      = 1;
      end else begin
        event_valid <= 0;
      end
    end
  end

  function automatic void accept_beat(bit [127:0] data, bit last);
    expected_event expected;
    beats_accepted++;
    if (ingress.accept(last, data, $realtime)) begin
      expected = board.add((ingress.events - 1) % 256, ingress.bits, ingress.first_time,
                           $realtime, core_cycle);
      expected.measure_latency = source_measure;
      accept_cycles.push_back(core_cycle);
    end
  endfunction

  function automatic int gap_draw();
    if (random_gap_percent == 0) return 0;
    return ($urandom_range(99) < random_gap_percent) ? $urandom_range(1, 4) : 0;
  endfunction

  function automatic void push_event(event_t bits, bit measure = 0, int gap = 0);
    for (int k = 0; k < 3; k++) begin
      source_beat_t beat;
      beat.data    = bits[128*k +: 128];
      beat.last    = (k == 2);
      beat.gap     = (k == 0) ? gap + gap_draw() : gap_draw();
      beat.measure = measure;
      source_queue.push_back(beat);
    end
  endfunction

  // a beat list of any length, for malformed events
  function automatic void push_beats(int count, int last_at, int gap = 0);
    for (int k = 0; k < count; k++) begin
      source_beat_t beat;
      beat.data    = {$urandom, $urandom, $urandom, $urandom};
      beat.last    = (k == last_at);
      beat.gap     = (k == 0) ? gap : gap_draw();
      beat.measure = 0;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic event_t random_event();
    event_t bits;
    bits = '0;
    for (int a = 0; a < ATTRIBUTES; a++) set_attribute(bits, a, $urandom_range(24'hffffff));
    return bits;
  endfunction

  // puts the head beat on the port between clock edges
  function automatic void present_now();
    if (presenting || source_queue.size() == 0) return;
    source_queue[0].gap = 0;
    event_valid    <= 1;
    event_data     <= source_queue[0].data;
    event_last     <= source_queue[0].last;
    source_measure  = source_queue[0].measure;
    presenting      = 1;
  endfunction

  // the feed handler keeps the beat it is presenting and completes that
  // beat's event, since the matcher has no time-out for a partial event
  function automatic void source_flush();
    int keep;
    keep = 0;
    if (presenting) begin
      keep = 1;
      while (keep < source_queue.size() && !source_queue[keep - 1].last) keep++;
    end
    while (source_queue.size() > keep) void'(source_queue.pop_back());
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !presenting;
  endfunction

  // ==========================================================================
  // Match sink and scoreboard feed
  // ==========================================================================
  int          ready_mode = 0;       // 0 high, 1 random, 2 low
  int          ready_percent = 70;
  bit          stalled = 0;
  logic [63:0] stalled_data;

  // low from the start of shift until the reset that leaves it has acted,
  // because the shifted flops drive the outputs in that time
  bit          outputs_defined = 1;

  always @(posedge core_clk) begin
    case (ready_mode)
      0:       match_ready <= 1;
      1:       match_ready <= ($urandom_range(99) < ready_percent);
      default: match_ready <= 0;
    endcase
  end

  always @(posedge core_clk) begin
    if (!outputs_defined) begin
      stalled = 0;
    end else if (core_held_in_reset()) begin
      if (match_valid) bench_fail("match_valid high during core reset");
      if (event_ready) bench_fail("event_ready high during core reset");
      stalled = 0;
    end else if (core_rst_n && core_resets > 0) begin
      if (stalled && !match_valid) bench_fail("match_valid dropped before match_ready");
      if (stalled && match_valid && match_data != stalled_data) begin
        bench_fail($sformatf("match_data changed while stalled: %h to %h", stalled_data, match_data));
      end
      if (match_valid) board.note_valid(match_data, core_cycle);
      if (match_valid && match_ready) board.take_beat(match_data, core_cycle);
      stalled      = match_valid && !match_ready;
      stalled_data = match_data;
    end else if (!core_rst_n && core_resets > 0) begin
      // beats still leaving before the reset has acted
      if (match_valid && match_ready) board.take_beat(match_data, core_cycle);
      stalled = 0;
    end
  end

  // ==========================================================================
  // AHB-Lite manager and bus
  // ==========================================================================
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [31:0] data;
    bit        other;
    int        waits;
    int        id;
    bit [1:0]  trans;
  } ahb_request_t;

  localparam bit [15:0] REG_STAGE     = 16'h00;
  localparam bit [15:0] REG_COMMAND   = 16'h20;
  localparam bit [15:0] REG_STATUS    = 16'h24;
  localparam bit [15:0] REG_EVENTS    = 16'h28;
  localparam bit [15:0] REG_MALFORMED = 16'h2C;
  localparam bit [15:0] REG_OVERFLOW  = 16'h30;
  localparam bit [15:0] REG_ERRORS    = 16'h34;
  localparam bit [15:0] REG_ID        = 16'h38;

  localparam bit [1:0] TRANS_IDLE   = 2'b00;
  localparam bit [1:0] TRANS_BUSY   = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ    = 2'b11;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  logic         address_active = 0;
  logic         data_active    = 0;
  int           other_waits    = 0;
  int           ahb_next_id    = 0;
  bit           error_first_cycle = 0;
  int           wait_states       = 0;

  bit           ahb_done      [int];
  bit           ahb_lost      [int];
  bit           ahb_error     [int];
  bit [31:0]    ahb_rdata     [int];
  realtime      ahb_addr_time [int];

  // bus state seen by software and the model
  bit [31:0]    stage_model [8];
  bit           stage_known [8];
  bit [15:0]    command_model = '0;
  int           ahb_errors_seen = 0;
  int           ahb_transfers   = 0;
  bit           allow_errors    = 0;
  int           other_percent   = 0;
  bit           present_at_release = 0;
  table_write   last_write;
  realtime      last_command_time = -1;
  bit           busy_checked = 1;

  // the bus's hready follows whichever slave owns the data phase
  assign hready = !data_active ? 1'b1 : (data_request.other ? (other_waits == 0) : hreadyout);

  // in test modes the bus runs on test_clk_0, as the slave does
  wire ahb_clock = test_mode ? test_clk[0] : fabric_clk;

  always @(posedge ahb_clock) begin
    if (!fabric_rst_n) begin
      if (data_active && !data_request.other) ahb_lost[data_request.id] = 1;
      if (address_active && !address_request.other) ahb_lost[address_request.id] = 1;
      if (!present_at_release) begin
        foreach (ahb_queue[i]) ahb_lost[ahb_queue[i].id] = 1;
        ahb_queue.delete();
      end
      data_active    <= 0;
      address_active <= 0;
      htrans         <= 2'b00;
      hsel           <= 0;
      error_first_cycle = 0;
    end else if (hready) begin
      if (data_active && !data_request.other) begin
        if (hresp && !error_first_cycle) bench_fail("ERROR response without its first cycle");
        finish_transfer(data_request, hresp, hrdata);
      end
      error_first_cycle = 0;
      data_active  <= address_active;
      data_request <= address_request;
      if (address_active) begin
        ahb_addr_time[address_request.id] = $realtime;
        hwdata      <= address_request.write ? address_request.data : 32'h0;
        other_waits <= address_request.waits;
      end
      if (ahb_queue.size() > 0) begin
        ahb_request_t next;
        next = ahb_queue.pop_front();
        address_request <= next;
        address_active  <= 1;
        htrans          <= next.trans;
        hsel            <= !next.other;
        haddr           <= next.other ? 16'hF000 : next.address;
        hwrite          <= next.write;
        hsize           <= next.size;
      end else begin
        address_active <= 0;
        htrans         <= 2'b00;
        hsel           <= 0;
      end
    end else begin
      if (data_active && data_request.other && other_waits > 0) other_waits <= other_waits - 1;
      if (data_active && !data_request.other && !data_request.trans[1]) begin
        bench_fail($sformatf("wait state in the data phase of an %s transfer to 0x%0h",
                             data_request.trans[0] ? "BUSY" : "IDLE", data_request.address));
      end
      if (data_active && !data_request.other) begin
        wait_states++;
        if (hresp) error_first_cycle = 1;
        else if (error_first_cycle) bench_fail("ERROR response withdrawn");
      end
    end
  end

  // an address phase already on the bus as the fabric reset pin rises
  always @(posedge fabric_rst_n) begin
    if (present_at_release && ahb_queue.size() > 0) begin
      ahb_request_t next;
      next = ahb_queue.pop_front();
      address_request <= next;
      address_active  <= 1;
      htrans          <= next.trans;
      hsel            <= 1;
      haddr           <= next.address;
      hwrite          <= next.write;
      hsize           <= next.size;
      present_at_release = 0;
    end
    ahb_errors_seen = 0;
    command_model   = '0;
    fabric_resets++;
  end

  function automatic void finish_transfer(ahb_request_t request, bit error, bit [31:0] rdata);
    // IDLE and BUSY are no transfers: zero wait states, OKAY, and no effect
    if (!request.trans[1]) begin
      ahb_done[request.id] = 1;
      ahb_error[request.id] = error;
      if (error) bench_fail($sformatf("ERROR response to an IDLE or BUSY transfer to 0x%0h", request.address));
      return;
    end
    ahb_done[request.id]  = 1;
    ahb_error[request.id] = error;
    ahb_rdata[request.id] = rdata;
    ahb_transfers++;
    if (error) begin
      ahb_errors_seen++;
      if (!allow_errors) bench_fail($sformatf("unexpected ERROR response, %s 0x%0h size %0d",
                                              request.write ? "write" : "read",
                                              request.address, request.size));
      return;
    end
    if (request.size != 3'd2) begin
      bench_fail($sformatf("transfer of size %0d to 0x%0h answered OKAY", request.size, request.address));
      return;
    end
    if (request.write && request.address < REG_COMMAND) begin
      stage_model[request.address[4:2]] = request.data;
      stage_known[request.address[4:2]] = 1;
    end
    if (request.write && request.address == REG_COMMAND) begin
      table_word_t data;
      command_model = request.data[15:0];
      if (request.data[15:14] == 2'd3) begin
        bench_fail("COMMAND with table_sel 3 answered OKAY");
        return;
      end
      for (int k = 0; k < 8; k++) data[32*k +: 32] = stage_model[k];
      last_write = reference.issue(int'(request.data[15:14]), int'(request.data[12:10]),
                                   request.data[13], int'(request.data[9:0]), data,
                                   ahb_addr_time[request.id]);
      last_command_time = $realtime;
      busy_checked      = 0;
    end
    if (!request.write && request.address == REG_STATUS && last_write != null &&
        ahb_addr_time[request.id] >= last_command_time) begin
      // busy is set by the COMMAND write itself, so the read that follows sees it
      if (!busy_checked) begin
        busy_checked = 1;
        if (!rdata[0] && !rdata[2] && core_rst_n && fabric_rst_n &&
            ahb_addr_time[request.id] - last_command_time < 2.1 * fabric_period) begin
          bench_fail($sformatf("STATUS read right after COMMAND shows busy clear (0x%0h)", rdata));
        end
      end
      if (!rdata[0] && !last_write.cleared) reference.mark_cleared(last_write, $realtime);
    end
  endfunction

  function automatic int ahb_post(bit write, bit [15:0] address, bit [31:0] data = 0,
                                  bit [2:0] size = 3'd2);
    ahb_request_t request;
    if (other_percent > 0 && $urandom_range(99) < other_percent) begin
      request.write   = $urandom_range(1);
      request.address = 16'hF000;
      request.size    = 3'd2;
      request.data    = $urandom;
      request.other   = 1;
      request.waits   = $urandom_range(3);
      request.id      = ahb_next_id++;
      request.trans   = TRANS_NONSEQ;
      ahb_queue.push_back(request);
    end
    request.write   = write;
    request.address = address;
    request.size    = size;
    request.data    = data;
    request.other   = 0;
    request.waits   = 0;
    request.id      = ahb_next_id++;
    request.trans   = TRANS_NONSEQ;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  // one address phase of a given transfer type, with no other slave between
  function automatic int ahb_post_trans(bit [1:0] trans, bit write, bit [15:0] address, bit [31:0] data = 0);
    ahb_request_t request;
    request.write   = write;
    request.address = address;
    request.size    = 3'd2;
    request.data    = data;
    request.other   = 0;
    request.waits   = 0;
    request.id      = ahb_next_id++;
    request.trans   = trans;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id) && !ahb_lost.exists(id)) @(posedge fabric_clk);
  endtask

  task automatic ahb_write(bit [15:0] address, bit [31:0] data, output bit error);
    int id;
    id = ahb_post(1, address, data);
    ahb_wait(id);
    error = ahb_lost.exists(id) ? 1'b1 : ahb_error[id];
  endtask

  task automatic ahb_read(bit [15:0] address, output bit [31:0] data, output bit error);
    int id;
    id = ahb_post(0, address);
    ahb_wait(id);
    error = ahb_lost.exists(id) ? 1'b1 : ahb_error[id];
    data  = ahb_done.exists(id) ? ahb_rdata[id] : 32'h0;
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) bench_fail($sformatf("read of 0x%0h failed", address));
  endtask

  // ==========================================================================
  // Software: table loading, status and counters
  // ==========================================================================
  task automatic wait_status_idle(output bit [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[0] == 0 && status[1] == 0 && status[3] == 0) return;
      polls++;
      if (polls > 4000) begin
        bench_fail($sformatf("STATUS stays 0x%0h", status));
        finish_run();
      end
    end
  endtask

  // writes the staging registers that differ and COMMAND, with a STATUS
  // read straight behind it
  task automatic issue_word(int sel, int target, bit all, int address, table_word_t value,
                            output bit [31:0] status);
    int        words;
    int        ids[$];
    int        status_id;
    bit [31:0] command;
    words   = (sel == TABLE_INDEX) ? 1 : (sel == TABLE_DIRECTORY) ? 8 : 4;
    command = {16'd0, sel[1:0], all, target[2:0], address[9:0]};
    for (int k = 0; k < words; k++) begin
      if (!stage_known[k] || stage_model[k] != value[32*k +: 32]) begin
        ids.push_back(ahb_post(1, REG_STAGE + 16'(4 * k), value[32*k +: 32]));
      end
    end
    ids.push_back(ahb_post(1, REG_COMMAND, command));
    status_id = ahb_post(0, REG_STATUS);
    foreach (ids[i]) ahb_wait(ids[i]);
    ahb_wait(status_id);
    status = ahb_done.exists(status_id) ? ahb_rdata[status_id] : 32'h0;
  endtask

  task automatic load_word(int sel, int target, bit all, int address, table_word_t value,
                           output bit [31:0] status);
    int polls;
    issue_word(sel, target, all, address, value, status);
    polls = 0;
    while (status[0]) begin
      bit error;
      ahb_read(REG_STATUS, status, error);
      if (error) break;
      polls++;
      // a command that never completes ends the run rather than the watchdog
      if (polls > 2000) begin
        bench_fail($sformatf("table write to %0d:%0d still busy after %0d polls (STATUS 0x%0h)",
                             sel, address, polls, status));
        finish_run();
      end
    end
  endtask

  task automatic load(int sel, int target, bit all, int address, table_word_t value);
    bit [31:0] status;
    load_word(sel, target, all, address, value, status);
    if (status[2]) bench_fail($sformatf("table write to %0d:%0d ended as aborted", sel, address));
  endtask

  task automatic load_index(int partition, bit all, int attribute, int first, int count);
    load(TABLE_INDEX, partition, all, attribute, table_word_t'(index_entry(first, count)));
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value != expected) bench_fail($sformatf("%s reads 0x%0h, expected 0x%0h", name, value, expected));
  endtask

  // every counter against the model, with no traffic in flight
  task automatic check_counters(string where);
    bit [31:0] value;
    $display("counters %s: events %0d, malformed %0d, overflow %0d, errors %0d", where,
             ingress.events, ingress.malformed, board.overflow_events - overflow_base,
             ahb_errors_seen);
    check_register(REG_EVENTS, 32'(ingress.events), {"EVENTS ", where});
    check_register(REG_MALFORMED, 32'(ingress.malformed & 16'hffff), {"MALFORMED ", where});
    check_register(REG_OVERFLOW, 32'((board.overflow_events - overflow_base) & 16'hffff),
                   {"OVERFLOW ", where});
    check_register(REG_ERRORS, 32'(ahb_errors_seen & 16'hffff), {"ERRORS ", where});
    read_register(REG_STATUS, value);
    if (value[3:0] != 4'b0000 && !(value[3:0] == 4'b0100)) begin
      bench_fail($sformatf("STATUS 0x%0h when idle %s", value, where));
    end
  endtask

  // no event in flight and no command pending
  task automatic drain(int settle_cycles = 40);
    longint start;
    start = core_cycle;
    while (!source_idle() || !board.idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        bench_fail($sformatf("drain stuck: %0d beats queued, %0d events outstanding",
                             source_queue.size(), board.pending.size()));
        return;
      end
    end
    repeat (settle_cycles) @(posedge core_clk);
    reference.mark_quiet();
  endtask

  // core domain ready: STATUS shows no reset
  task automatic wait_core_ready();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 400);
    if (status[1]) bench_fail("STATUS core_reset stays set");
  endtask

  function automatic real cycles_per_event(int first, int last);
    if (last <= first || last >= accept_cycles.size()) return -1.0;
    return real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Table sets
  // ==========================================================================
  // leaf words 0-15 in four clusters, directory word 0 splits the key
  // attribute into quarters, partition p keys on attribute p mod 4
  task automatic load_basic_tables();
    for (int l = 0; l < 16; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 500 + l, 4 + l % 4, 0, 24'h7fffff,
                                                         8 + l / 4, 24'h200000, 24'hffffff)));
    end
    load(TABLE_DIRECTORY, 0, 1, 0, directory_word(descriptor(24'h000000, 24'h3fffff, 0, 4),
                                                  descriptor(24'h400000, 24'h7fffff, 4, 4),
                                                  descriptor(24'h800000, 24'hbfffff, 8, 4),
                                                  descriptor(24'hc00000, 24'hffffff, 12, 4)));
    for (int p = 0; p < PARTITIONS; p++) load_index(p, 0, p % 4, 0, 1);
  endtask

  // words whose write a core reset may have cut off are written again
  task automatic restore_lost_words();
    while (reference.lost_writes.size() > 0) begin
      table_write lost;
      lost = reference.lost_writes.pop_front();
      load(lost.table_sel, lost.target, lost.all, lost.address, lost.data);
    end
  endtask

  task automatic reload_basic_index();
    restore_lost_words();
    for (int p = 0; p < PARTITIONS; p++) load_index(p, 0, p % 4, 0, 1);
  endtask

  // 64 shared leaf words with random predicates, eight directory words with
  // one matching descriptor each, partition p keys on attributes p and p + 8
  task automatic load_workload_tables();
    for (int l = 0; l < 64; l++) begin
      int low0;
      int low1;
      low0 = $urandom_range(24'hcfffff);
      low1 = $urandom_range(24'hcfffff);
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 100 + l, $urandom_range(15), low0, low0 + 24'h2fffff,
                                                         $urandom_range(15), low1, low1 + 24'h2fffff)));
    end
    for (int w = 0; w < 8; w++) begin
      bit [63:0] quarter[4];
      for (int d = 0; d < 4; d++) begin
        quarter[d] = descriptor(d << 22, (d << 22) + 24'h3fffff, 4 * ((w * 4 + d) * 5 % 16), 4);
      end
      load(TABLE_DIRECTORY, 0, 1, w, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      load_index(p, 0, p, 0, 4);
      load_index(p, 0, p + 8, 4, 4);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    int        filtered;
    int        first;
    int        count;
    real       rate;
    event_t    bits;
    load_workload_tables();
    drain();
    filtered = 0;
    first    = accept_cycles.size();
    count    = 300;
    for (int n = 0; n < count; n++) begin
      event_result expected;
      do begin
        bits     = random_event();
        expected = reference.expect_event(bits, reference.version());
        if (!expected.rated(1)) filtered++;
      end while (!expected.rated(1));
      push_event(bits);
    end
    drain();
    rate = cycles_per_event(first + 30, first + count - 1);
    $display("workload: %0d events, %0d drawn events outside the rated case skipped", count, filtered);
    $display("FIGURE cycles_per_event %0.3f", rate);
    $display("FIGURE lanes %0d", lanes);
    check_counters("after workload");
  endtask

  task automatic test_latency();
    event_t bits;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < 4; j++) begin
        load(TABLE_LEAF, 0, 1, 4 * p + j,
             table_word_t'(leaf_entry(j == 0, 200 + p, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
      end
      load(TABLE_DIRECTORY, 0, 1, p, directory_word(descriptor(16 * p, 16 * p + 15, 4 * p, 4), 0, 0, 0));
    end
    for (int p = 0; p < PARTITIONS; p++) load_index(p, 0, 0, p, 1);
    drain();

    // matching cluster in each partition, so in each column and both rows
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bits = random_event();
        set_attribute(bits, 0, 16 * p + $urandom_range(15));
        push_event(bits, 1);
        drain(10);
      end
    end

    // matching attribute in the last beat
    for (int p = 0; p < PARTITIONS; p++) begin
      load_index(p, 0, 0, 0, 0);
      load_index(p, 0, 15, p, 1);
    end
    drain();
    for (int p = 0; p < PARTITIONS; p++) begin
      bits = random_event();
      set_attribute(bits, 15, 16 * p + $urandom_range(15));
      set_attribute(bits, 0, 24'h800000);
      push_event(bits, 1);
      drain(10);
    end

    foreach (board.history[i]) begin
      if (board.history[i].measure_latency) begin
        if (board.history[i].latency < 0) bench_fail($sformatf("latency event %0d delivered no ID", i));
      end
    end
    $display("FIGURE first_match_cycles %0d", board.worst_latency);
    if (board.worst_latency > 24) bench_fail($sformatf("first match after %0d cycles, limit 24", board.worst_latency));
    check_counters("after latency");
  endtask

  // leaf words 0-63: word l matches when attribute 1 lies in its 1/64 slice.
  // A layout is rated at the larger of its words over the lanes (two
  // predicates a word) and the words of its busiest single-port bank, one
  // read a cycle each. Each of the four layouts below holds eight words in
  // its busiest bank.
  task automatic bank_layout_rates(string name, int events, bit alternate, int words = 32,
                                   int busiest = 8);
    int     first;
    real    rate;
    real    rated;
    event_t bits;
    first = accept_cycles.size();
    for (int n = 0; n < events; n++) begin
      bits = random_event();
      if (alternate) set_attribute(bits, 0, (n % 2) ? 24'h800000 + $urandom_range(24'h7fffff) : $urandom_range(24'h7fffff));
      push_event(bits);
    end
    drain();
    rate  = cycles_per_event(first + 8, first + events - 1);
    rated = 2.0 * words / lanes;
    if (busiest > rated) rated = busiest;
    $display("FIGURE %s_cycles_per_event %0.3f", name, rate);
    $display("bound %s_cycles_per_event %0.3f", name, rated);
    // tolerance 0.25 cycle per event (about 3% at eight lanes)
    if (rate < 0 || rate > rated + 0.25) begin
      bench_fail($sformatf("layout %s: %0.3f cycles per event, rated %0.3f", name, rate, rated));
    end
  endtask

  task automatic test_bank_layouts();
    bit [63:0] clusters[$];
    for (int l = 0; l < 64; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 300 + l, 1, l * 24'h040000, l * 24'h040000 + 24'h03ffff,
                                                         2, 0, 24'hffffff)));
    end

    // (a) A1-A8 at 0, 4, ... 28 then B1-B8 at 2, 6, ... 30, two words each
    for (int i = 0; i < 8; i++) clusters.push_back(descriptor(0, 24'hffffff, 4 * i, 2));
    for (int i = 0; i < 8; i++) clusters.push_back(descriptor(0, 24'hffffff, 4 * i + 2, 2));
    for (int w = 0; w < 4; w++) begin
      load(TABLE_DIRECTORY, 0, 1, w, directory_word(clusters[4*w], clusters[4*w+1], clusters[4*w+2], clusters[4*w+3]));
    end
    load_index(0, 1, 0, 0, 4);
    drain();
    bank_layout_rates("layout_a", 48, 0);

    // (b) 32 one-word clusters grouped by bank
    clusters.delete();
    for (int i = 0; i < 32; i++) clusters.push_back(descriptor(0, 24'hffffff, (i / 8) + 4 * (i % 8), 1));
    load_index(0, 1, 0, 0, 0);
    for (int w = 0; w < 8; w++) begin
      load(TABLE_DIRECTORY, 0, 1, w, directory_word(clusters[4*w], clusters[4*w+1], clusters[4*w+2], clusters[4*w+3]));
    end
    load_index(0, 1, 0, 0, 8);
    drain();
    bank_layout_rates("layout_b", 48, 0);

    // (c) 3-word and 1-word clusters against one 32-word cluster in word 7
    clusters.delete();
    for (int i = 0; i < 8; i++) clusters.push_back(descriptor(0, 24'h7fffff, 4 * i, 3));
    for (int i = 0; i < 8; i++) clusters.push_back(descriptor(0, 24'h7fffff, 4 * i + 3, 1));
    for (int i = 0; i < 12; i++) clusters.push_back(64'h0);
    clusters.push_back(descriptor(24'h800000, 24'hffffff, 32, 32));
    for (int i = 0; i < 3; i++) clusters.push_back(64'h0);
    load_index(0, 1, 0, 0, 0);
    for (int w = 0; w < 8; w++) begin
      load(TABLE_DIRECTORY, 0, 1, w, directory_word(clusters[4*w], clusters[4*w+1], clusters[4*w+2], clusters[4*w+3]));
    end
    load_index(0, 1, 0, 0, 8);
    drain();
    bank_layout_rates("layout_c", 48, 1);

    // (d) 24 one-word clusters in banks 0 to 2 and none in bank 3. The leaf
    // banks take them at LANES/2 words a cycle only if the pick starts after
    // the last bank served; a fixed order leaves bank 2 to drain alone.
    clusters.delete();
    for (int i = 0; i < 24; i++) clusters.push_back(descriptor(0, 24'hffffff, 4 * (i / 3) + i % 3, 1));
    load_index(0, 1, 0, 0, 0);
    for (int w = 0; w < 6; w++) begin
      load(TABLE_DIRECTORY, 0, 1, w, directory_word(clusters[4*w], clusters[4*w+1], clusters[4*w+2], clusters[4*w+3]));
    end
    load_index(0, 1, 0, 0, 6);
    drain();
    bank_layout_rates("layout_d", 48, 0, 24);
    check_counters("after bank layouts");
  endtask

  // leaf words 0-15 shared, partition p keys on attribute p, so partitions
  // report overlapping subsets of the same sixteen subscribers
  task automatic test_repeats();
    int     first;
    int     count;
    int     repeated;
    real    rate;
    event_t bits;
    for (int l = 0; l < 16; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 400 + l, 8 + l % 8, 0, 24'h9fffff,
                                                         15, 24'h100000, 24'hffffff)));
    end
    load(TABLE_DIRECTORY, 0, 1, 0, directory_word(descriptor(0, 24'h7fffff, 0, 4),
                                                  descriptor(24'h400000, 24'hbfffff, 4, 4),
                                                  descriptor(24'h800000, 24'hffffff, 8, 4),
                                                  descriptor(24'hc00000, 24'hffffff, 12, 4)));
    for (int p = 0; p < PARTITIONS; p++) load_index(p, 0, p, 0, 1);
    drain();

    // mixed repeats, the reports kept within the rated 16 beats
    first    = accept_cycles.size();
    count    = 120;
    repeated = 0;
    for (int n = 0; n < count; n++) begin
      event_result expected;
      do begin
        bits     = random_event();
        expected = reference.expect_event(bits, reference.version());
      end while (!expected.rated(4));
      if (expected.reported > expected.ids.size()) repeated++;
      push_event(bits);
    end
    drain();
    rate = cycles_per_event(first + 10, first + count - 1);
    $display("repeats: %0d of %0d events carry IDs reported by several partitions", repeated, count);
    $display("FIGURE repeats_cycles_per_event %0.3f", rate);
    $display("FIGURE rated_cycles_per_event %0.3f", 64.0 / lanes);

    // every partition reports the same 8 to 16 IDs: past the rated case
    first = accept_cycles.size();
    for (int n = 0; n < 40; n++) begin
      bits = random_event();
      for (int a = 0; a < 8; a++) set_attribute(bits, a, 24'h500000 + $urandom_range(24'h1fffff));
      for (int a = 8; a < 16; a++) set_attribute(bits, a, 24'h100000 + $urandom_range(24'h8fffff));
      push_event(bits);
    end
    drain();
    rate = cycles_per_event(first + 5, first + 39);
    $display("FIGURE heavy_repeats_cycles_per_event %0.3f", rate);
    check_counters("after repeats");
  endtask

  task automatic test_backpressure();
    bit [31:0] status;
    bit [31:0] stage_earlier;
    bit [31:0] value;
    bit        error;
    int        refused;
    longint    stall_start;
    load_basic_tables();
    drain();

    for (int n = 0; n < 400; n++) push_event(random_event());
    repeat (100) @(posedge core_clk);
    ready_mode  = 2;
    stall_start = core_cycle;
    repeat (200) @(posedge core_clk);

    // a command that cannot be sent while every slot is full
    issue_word(TABLE_LEAF, 0, 1, 3, table_word_t'(leaf_entry(1, 603, 4, 0, 24'hffffff, 8, 0, 24'hffffff)), status);
    if (status[0] == 0) bench_fail("STATUS busy clear right after a COMMAND that cannot be sent");
    refused = 0;
    allow_errors = 1;
    stage_earlier = stage_model[0];
    for (int n = 0; n < 6; n++) begin
      ahb_write(REG_STAGE, 32'hdead0000 + n, error);
      if (!error) bench_fail("staging write accepted while busy");
      else refused++;
      ahb_write(REG_COMMAND, {16'd0, 2'd2, 1'b1, 3'd0, 10'd5}, error);
      if (!error) bench_fail("COMMAND accepted while busy");
      else refused++;
      read_register(REG_STATUS, status);
      if (!status[0]) bench_fail($sformatf("STATUS busy clear while the command waits (0x%0h)", status));
      repeat (100) @(posedge fabric_clk);
    end
    allow_errors = 0;
    read_register(REG_STAGE, value);
    if (value != stage_earlier) bench_fail("a refused staging write changed STAGE0");
    while (core_cycle < stall_start + 2000) @(posedge core_clk);
    read_register(REG_STATUS, status);
    if (!status[0]) bench_fail("STATUS busy clear before match_ready returned");
    ready_mode = 0;
    wait_status_idle(status);
    $display("backpressure: %0d refused transfers", refused);

    // further writes among events after the stall
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e < 10; e++) push_event(random_event());
      load(TABLE_LEAF, 0, 1, 4 * n + 1, table_word_t'(leaf_entry(1, 610 + n, 5, 0, 24'hffffff, 9, 0, 24'hffffff)));
    end
    drain();
    check_counters("after backpressure");
  endtask

  task automatic test_table_order();
    int     first;
    real    rate;
    event_t bits;
    load_basic_tables();
    for (int l = 16; l < 32; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 620 + l, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end
    drain();

    // directory word 1: four descriptors, then events that match each
    load(TABLE_DIRECTORY, 0, 1, 1, directory_word(descriptor(24'h000000, 24'h0fffff, 16, 4),
                                                  descriptor(24'h100000, 24'h1fffff, 20, 4),
                                                  descriptor(24'h200000, 24'h2fffff, 24, 4),
                                                  descriptor(24'h300000, 24'h3fffff, 28, 4)));
    load_index(0, 1, 12, 1, 1);
    for (int d = 0; d < 4; d++) begin
      bits = random_event();
      set_attribute(bits, 12, 24'h100000 * d + $urandom_range(24'h0fffff));
      push_event(bits);
    end
    drain();

    // writes of every kind while events stream
    random_gap_percent = 20;
    first = accept_cycles.size();
    for (int n = 0; n < 30; n++) begin
      int choice;
      for (int e = 0; e < 8; e++) push_event(random_event());
      choice = $urandom_range(5);
      case (choice)
        0: load_index($urandom_range(7), 0, $urandom_range(3), 0, 1);
        1: load_index(0, 1, 12, 1, $urandom_range(1));
        2: load(TABLE_LEAF, $urandom_range(7), 0, $urandom_range(15),
                table_word_t'(leaf_entry(1, 640 + n, 4 + $urandom_range(3), 0, 24'h7fffff, 0, 0, 24'hffffff)));
        3: load(TABLE_LEAF, 0, 1, 16 + $urandom_range(15),
                table_word_t'(leaf_entry(1, 670 + n, 12, 0, 24'h3fffff, 0, 0, 24'hffffff)));
        4: load(TABLE_DIRECTORY, 0, 1, 1, directory_word(descriptor(24'h000000, 24'h3fffff, 16 + 4 * $urandom_range(3), 4),
                                                         descriptor(24'h400000, 24'h7fffff, 16 + 4 * $urandom_range(3), 4),
                                                         descriptor(24'h800000, 24'hbfffff, 16 + 4 * $urandom_range(3), 4),
                                                         descriptor(24'hc00000, 24'hffffff, 16 + 4 * $urandom_range(3), 4)));
        default: load(TABLE_DIRECTORY, $urandom_range(7), 0, 0,
                      directory_word(descriptor(24'h000000, 24'h3fffff, 4 * $urandom_range(3), 4),
                                     descriptor(24'h400000, 24'h7fffff, 4 * $urandom_range(3), 4),
                                     descriptor(24'h800000, 24'hbfffff, 4 * $urandom_range(3), 4),
                                     descriptor(24'hc00000, 24'hffffff, 4 * $urandom_range(3), 4)));
      endcase
    end
    drain();
    random_gap_percent = 0;
    rate = cycles_per_event(first + 5, accept_cycles.size() - 1);
    $display("table order: %0d events saw a choice of table versions", board.ambiguous_events);
    $display("FIGURE table_order_cycles_per_event %0.3f", rate);
    check_counters("after table order");
  endtask

  // a core reset once `beats` beats of an event have been accepted
  task automatic core_reset_at_beat(int beats);
    int start;
    for (int n = 0; n < 20; n++) push_event(random_event());
    start = beats_accepted;
    do begin
      @(posedge core_clk);
      #(0.3 * core_period);
    end while (beats_accepted < start + 30 + beats);
    pulse_core_reset(25.0);
    wait_core_ready();
    drain();
    check_counters($sformatf("after core reset at beat %0d", beats));
    reload_basic_index();
    for (int n = 0; n < 10; n++) push_event(random_event());
    drain();
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    bit [31:0] value;
    bit        error;
    event_t    bits;
    load_basic_tables();
    drain();

    // mid-traffic, with the event in each beat position
    for (int beats = 0; beats < 3; beats++) core_reset_at_beat(beats);

    // a beat offered in the first cycle after the reset ends
    @(posedge core_clk);
    #(0.4 * core_period);
    fork
      pulse_core_reset(22.0);
      begin
        @(posedge core_rst_n);
        push_event(random_event());
        present_now();
      end
    join
    wait_core_ready();
    drain();
    reload_basic_index();
    for (int n = 0; n < 10; n++) push_event(random_event());
    drain();

    // a pending command ended by a core reset
    for (int n = 0; n < 100; n++) push_event(random_event());
    repeat (50) @(posedge core_clk);
    ready_mode = 2;
    repeat (200) @(posedge core_clk);
    issue_word(TABLE_LEAF, 0, 1, 2, table_word_t'(leaf_entry(1, 650, 4, 0, 24'hffffff, 8, 0, 24'hffffff)), status);
    repeat (20) @(posedge fabric_clk);
    read_register(REG_STATUS, status);
    if (!status[0]) bench_fail("command not pending before the core reset");
    source_flush();
    fork
      pulse_core_reset(40.0);
      begin
        repeat (6) @(posedge fabric_clk);
        read_register(REG_STATUS, status);
        if (!status[1]) bench_fail($sformatf("STATUS core_reset clear during core reset (0x%0h)", status));
        read_register(REG_ID, value);
        if (value[31:8] != 24'h4d5401) bench_fail("ID unreadable during core reset");
        allow_errors = 1;
        ahb_write(REG_STAGE + 4, 32'h12345678, error);
        allow_errors = 0;
        if (!error) bench_fail("staging write accepted during core reset");
      end
    join
    ready_mode = 0;
    wait_core_ready();
    read_register(REG_STATUS, status);
    if (status[0] || !status[2]) bench_fail($sformatf("after the core reset STATUS is 0x%0h, expected aborted", status));
    drain();
    check_counters("after aborted command");

    // the next command clears aborted, and AHB loading works again
    load(TABLE_LEAF, 0, 1, 2, table_word_t'(leaf_entry(1, 651, 4, 0, 24'hffffff, 8, 0, 24'hffffff)));
    read_register(REG_STATUS, status);
    if (status[2]) bench_fail("aborted not cleared by the next command");
    reload_basic_index();
    for (int n = 0; n < 40; n++) push_event(random_event());
    drain();
    check_counters("after core reset");
  endtask

  // a fabric reset `offset` ns after a directory write's COMMAND phase; the
  // probe that follows must see all of the old or all of the new word
  task automatic fabric_reset_in_crossing(real offset, bit [63:0] old_word[4], bit [63:0] new_word[4],
                                          output bit now_new);
    bit [31:0]     status;
    table_word_t   new_value;
    table_word_t   old_value;
    expected_event probe;
    event_result   outcome;
    event_t        bits;
    new_value = directory_word(new_word[0], new_word[1], new_word[2], new_word[3]);
    old_value = directory_word(old_word[0], old_word[1], old_word[2], old_word[3]);
    for (int k = 0; k < 8; k++) begin
      if (!stage_known[k] || stage_model[k] != new_value[32*k +: 32]) begin
        void'(ahb_post(1, REG_STAGE + 16'(4 * k), new_value[32*k +: 32]));
      end
    end
    void'(ahb_post(1, REG_COMMAND, {16'd0, 2'd1, 1'b1, 3'd0, 10'd2}));
    while (ahb_queue.size() > 0 || !address_active || address_request.address != REG_COMMAND) @(posedge fabric_clk);
    @(posedge fabric_clk);
    #(offset);
    pulse_fabric_reset(20.0);
    repeat (3) @(posedge fabric_clk);
    wait_status_idle(status);
    drain();

    bits = random_event();
    push_event(bits);
    while (board.pending.size() == 0) @(posedge core_clk);
    probe        = board.pending[$];
    probe.custom = 1;
    for (int choice = 0; choice < 2; choice++) begin
      for (int p = 0; p < PARTITIONS; p++) reference.settle(p, TABLE_DIRECTORY, 2, choice ? new_value : old_value);
      outcome = reference.expect_event(bits, reference.version());
      probe.alternatives.push_back(outcome);
    end
    drain();
    now_new = probe.chosen == 1;
    for (int p = 0; p < PARTITIONS; p++) reference.settle(p, TABLE_DIRECTORY, 2, now_new ? new_value : old_value);
    reference.mark_quiet();
  endtask

  // The slave leaves its reset at the second fabric_clk edge after the pin
  // rises, or the third when the pin meets an edge. A phase taken at the
  // first edge therefore waits one cycle for the synchronizer and then has
  // its own wait state.
  function automatic void check_first_cycle_waits(string kind);
    if (wait_states < 2 || wait_states > 3) begin
      bench_fail($sformatf("%s in the first cycle after a fabric reset held for %0d wait states, expected 2 or 3",
                           kind, wait_states));
    end
  endfunction

  task automatic test_fabric_reset();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] stage_before[8];
    bit [63:0] word_a[4];
    bit [63:0] word_b[4];
    bit        now_new;
    bit        error;
    int        id;
    int        taken;
    load_basic_tables();
    drain();

    // fabric reset alone in mid-traffic: events keep matching
    for (int n = 0; n < 120; n++) push_event(random_event());
    repeat (150) @(posedge core_clk);
    stage_before = stage_model;
    #(0.61);
    pulse_fabric_reset(25.0);
    @(posedge fabric_clk);
    wait_status_idle(status);
    for (int k = 0; k < 4; k++) begin
      read_register(REG_STAGE + 16'(4 * k), value);
      if (value != stage_before[k]) bench_fail($sformatf("STAGE%0d lost in fabric reset", k));
    end
    check_register(REG_COMMAND, 32'h0, "COMMAND after fabric reset");
    drain();
    check_counters("after fabric reset in traffic");

    // fabric reset in each core cycle of a command's crossing
    for (int l = 16; l < 24; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 700 + l, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end
    for (int d = 0; d < 4; d++) begin
      word_a[d] = descriptor(0, 24'hffffff, 16 + d, 1);
      word_b[d] = descriptor(0, 24'hffffff, 20 + d, 1);
    end
    load(TABLE_DIRECTORY, 0, 1, 2, directory_word(word_a[0], word_a[1], word_a[2], word_a[3]));
    load_index(0, 1, 9, 2, 1);
    drain();
    taken = 0;
    for (int k = 0; k < 18; k++) begin
      fabric_reset_in_crossing(0.3 + 1.0 * k, word_a, word_b, now_new);
      if (now_new) begin
        taken++;
        for (int d = 0; d < 4; d++) begin
          bit [63:0] swap;
          swap      = word_a[d];
          word_a[d] = word_b[d];
          word_b[d] = swap;
        end
      end
    end
    $display("fabric reset in crossing: %0d of 18 writes landed", taken);

    // an address phase while the slave is still in reset after the pin rises
    @(posedge fabric_clk);
    #(0.3);
    present_at_release = 1;
    id = ahb_post(1, REG_STAGE + 20, 32'h5a5a0f0f);
    pulse_fabric_reset(21.0);
    wait_states = 0;
    ahb_wait(id);
    if (ahb_lost.exists(id) || ahb_error[id]) bench_fail("write issued as the fabric reset ended was lost");
    $display("fabric reset: write in its first cycle held for %0d wait states", wait_states);
    check_first_cycle_waits("write");
    check_register(REG_STAGE + 20, 32'h5a5a0f0f, "STAGE5 written in the first cycle after reset");

    // the same with a read
    @(posedge fabric_clk);
    #(0.9);
    present_at_release = 1;
    id = ahb_post(0, REG_ID);
    pulse_fabric_reset(21.0);
    wait_states = 0;
    ahb_wait(id);
    $display("fabric reset: read in its first cycle held for %0d wait states", wait_states);
    check_first_cycle_waits("read");
    if (ahb_lost.exists(id) || ahb_error[id] || ahb_rdata[id][31:8] != 24'h4d5401) begin
      bench_fail("ID read issued as the fabric reset ended failed");
    end
    wait_status_idle(status);

    for (int n = 0; n < 40; n++) push_event(random_event());
    drain();
    check_counters("after fabric reset");
  endtask

  task automatic test_reset_min();
    bit [31:0] status;
    load_basic_tables();
    drain();

    // core reset alone, 20 ns, in mid-traffic
    for (int n = 0; n < 60; n++) push_event(random_event());
    repeat (120) @(posedge core_clk);
    #(0.45 * core_period);
    pulse_core_reset(20.0);
    wait_core_ready();
    drain();
    check_counters("after minimum core reset");
    reload_basic_index();

    // fabric reset alone, 20 ns, with a command in flight
    for (int n = 0; n < 60; n++) push_event(random_event());
    fork
      load(TABLE_LEAF, 0, 1, 5, table_word_t'(leaf_entry(1, 555, 5, 0, 24'hffffff, 9, 0, 24'hffffff)));
      begin
        repeat (4) @(posedge fabric_clk);
        #(0.8);
        pulse_fabric_reset(20.0);
      end
    join
    wait_status_idle(status);
    drain();
    // settle the word whichever way it went: rewrite it
    load(TABLE_LEAF, 0, 1, 5, table_word_t'(leaf_entry(1, 556, 5, 0, 24'hffffff, 9, 0, 24'hffffff)));
    check_counters("after minimum fabric reset");

    // both together, 20 ns, in mid-traffic
    for (int n = 0; n < 60; n++) push_event(random_event());
    repeat (100) @(posedge core_clk);
    #(0.2 * core_period);
    pulse_both_resets(20.0);
    wait_status_idle(status);
    drain();
    check_counters("after both resets");
    reload_basic_index();
    for (int n = 0; n < 100; n++) push_event(random_event());
    drain();
    check_counters("after traffic");
  endtask

  task automatic test_overflow();
    event_t bits;
    for (int l = 0; l < 40; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 800 + l, 0, 0, 24'hffffff, 0, 0, 24'hffffff)));
    end
    // word p: 40 IDs at the top, 32 at the top, 40 in partition 3, 33 at the top
    for (int p = 0; p < PARTITIONS; p++) begin
      load(TABLE_DIRECTORY, 0, 1, p,
           directory_word(descriptor(24'h00, 24'h0f, 5 * p, 5),
                          descriptor(24'h10, 24'h1f, 4 * p, 4),
                          (p == 3) ? descriptor(24'h20, 24'h2f, 0, 40) : 64'h0,
                          (p == 7) ? descriptor(24'h30, 24'h3f, 28, 5) : descriptor(24'h30, 24'h3f, 4 * p, 4)));
    end
    for (int p = 0; p < PARTITIONS; p++) load_index(p, 0, 0, p, 1);
    drain();
    for (int n = 0; n < 48; n++) begin
      bits = random_event();
      set_attribute(bits, 0, 16 * (n % 4) + $urandom_range(15));
      push_event(bits);
    end
    drain();
    if (board.overflow_events - overflow_base != 36) begin
      bench_fail($sformatf("%0d overflow events, expected 36", board.overflow_events - overflow_base));
    end
    check_counters("after overflow");
    cam_neighbours();
  endtask

  localparam int ID_BITS = 12;

  // For each ID bit k, directory word 20 + k names in turn 28 IDs with bit k
  // clear (A), four with it set (B), the IDs of A with bit k set (C) and A
  // again. A and B fill the 32 CAM entries of the partition, so C arrives
  // after the overflow and must still be delivered whole. An entry disturbed
  // in bit k by a later write would take an ID of C for a repeat.
  task automatic cam_neighbours();
    int     ids[$];
    bit     taken[int];
    int     value;
    int     base;
    event_t bits;
    for (int k = 0; k < ID_BITS; k++) begin
      ids.delete();
      taken.delete();
      while (ids.size() < DEDUP_LIMIT) begin
        value = $urandom_range(4095) & ~(1 << k);
        if (taken.exists(value)) continue;
        taken[value] = 1;
        ids.push_back(value);
      end
      base = 64 * k;
      for (int i = 0; i < 60; i++) begin
        value = (i < 28) ? ids[i] : (i < 32) ? ids[i] | (1 << k) : ids[i - 32] | (1 << k);
        load(TABLE_LEAF, 0, 1, base + i, table_word_t'(leaf_entry(1, value, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
      end
      load(TABLE_DIRECTORY, 0, 1, 20 + k,
           directory_word(descriptor(k << 20, (k << 20) + 24'h0fffff, base, 28),
                          descriptor(k << 20, (k << 20) + 24'h0fffff, base + 28, 4),
                          descriptor(k << 20, (k << 20) + 24'h0fffff, base + 32, 28),
                          descriptor(k << 20, (k << 20) + 24'h0fffff, base, 28)));
    end

    // one partition at a time, so that no other partition reports an ID of C
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p > 0) load_index(p - 1, 0, 2, 0, 0);
      load_index(p, 0, 2, 20, ID_BITS);
      for (int k = 0; k < ID_BITS; k++) begin
        bits = random_event();
        set_attribute(bits, 0, 24'h800000);
        set_attribute(bits, 2, (k << 20) + $urandom_range(24'h0fffff));
        push_event(bits);
      end
      drain();
    end
    load_index(PARTITIONS - 1, 0, 2, 0, 0);
    check_counters("after CAM neighbours");
  endtask

  task automatic test_malformed();
    int first;
    real rate;
    load_basic_tables();
    drain();

    // each kind alone between good events, with and without gaps
    for (int round = 0; round < 2; round++) begin
      random_gap_percent = round ? 30 : 0;
      push_event(random_event());
      push_beats(1, 0);
      push_event(random_event());
      push_beats(2, 1);
      push_event(random_event());
      push_beats(4, 3);
      push_event(random_event());
      push_beats(6, 5);
      push_event(random_event());
      push_beats(3, -1);
      push_beats(1, 0);
      push_event(random_event());
    end
    drain();
    check_counters("after single malformed events");

    // long runs of bad events, each kind in every place of the run
    for (int run = 0; run < 4; run++) begin
      for (int n = 0; n < 10; n++) begin
        case ((n + run) % 4)
          0: push_beats(1, 0);
          1: push_beats(2, 1);
          2: push_beats(4 + run, 3 + run);
          default: push_beats(5, 4);
        endcase
      end
      push_event(random_event());
      push_event(random_event());
    end
    random_gap_percent = 0;
    drain();
    check_counters("after runs of malformed events");

    // no credit lost: good events still run at the rated pace
    first = accept_cycles.size();
    for (int n = 0; n < 60; n++) push_event(random_event());
    drain();
    rate = cycles_per_event(first + 10, first + 59);
    $display("FIGURE malformed_after_cycles_per_event %0.3f", rate);
    check_counters("after malformed");
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    bit [31:0] status;
    bit        error;
    int        ids[$];
    bit [31:0] pattern[8];

    // reset values
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_register(REG_EVENTS, 32'h0, "EVENTS after reset");
    check_register(REG_MALFORMED, 32'h0, "MALFORMED after reset");
    check_register(REG_OVERFLOW, 32'h0, "OVERFLOW after reset");
    check_register(REG_ERRORS, 32'h0, "ERRORS after reset");

    // back-to-back writes then reads of every staging register
    for (int k = 0; k < 8; k++) pattern[k] = $urandom;
    for (int k = 0; k < 8; k++) ids.push_back(ahb_post(1, REG_STAGE + 16'(4 * k), pattern[k]));
    for (int k = 0; k < 8; k++) ids.push_back(ahb_post(0, REG_STAGE + 16'(4 * k)));
    foreach (ids[i]) ahb_wait(ids[i]);
    for (int k = 0; k < 8; k++) begin
      if (ahb_rdata[ids[8 + k]] != pattern[k]) bench_fail($sformatf("STAGE%0d back-to-back read 0x%0h, wrote 0x%0h",
                                                                    k, ahb_rdata[ids[8 + k]], pattern[k]));
    end

    // the same with another slave's wait states on the bus
    other_percent = 60;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int k = 0; k < 8; k++) pattern[k] = $urandom;
      for (int k = 0; k < 8; k++) ids.push_back(ahb_post(1, REG_STAGE + 16'(4 * k), pattern[k]));
      for (int k = 0; k < 8; k++) ids.push_back(ahb_post(0, REG_STAGE + 16'(4 * k)));
      foreach (ids[i]) ahb_wait(ids[i]);
      for (int k = 0; k < 8; k++) begin
        if (ahb_rdata[ids[8 + k]] != pattern[k]) bench_fail($sformatf("STAGE%0d read 0x%0h with wait states, wrote 0x%0h",
                                                                      k, ahb_rdata[ids[8 + k]], pattern[k]));
      end
    end

    // unlisted addresses read 0, writes to read-only registers are ignored
    check_register(16'h3C, 32'h0, "unlisted 0x3C");
    check_register(16'h40, 32'h0, "unlisted 0x40");
    check_register(16'h100, 32'h0, "unlisted 0x100");
    check_register(16'hFFFC, 32'h0, "unlisted 0xFFFC");
    ahb_write(REG_ID, 32'h0, error);
    ahb_write(REG_EVENTS, 32'h55, error);
    ahb_write(REG_ERRORS, 32'h55, error);
    ahb_write(16'h40, 32'hffffffff, error);
    check_register(REG_ID, 32'h4d540100 + lanes, "ID after a write");
    check_register(REG_EVENTS, 32'h0, "EVENTS after a write");
    check_register(REG_ERRORS, 32'h0, "ERRORS after a write");

    // table loading and traffic on a bus with wait states
    load_basic_tables();
    check_register(REG_COMMAND, {16'h0, command_model}, "COMMAND read back");
    for (int n = 0; n < 30; n++) push_event(random_event());
    drain();

    // every ERROR case: sizes, table_sel 3, busy
    allow_errors = 1;
    for (int size = 0; size < 2; size++) begin
      int id;
      id = ahb_post(1, REG_STAGE, 32'hffffffff, 3'(size));
      ahb_wait(id);
      if (!ahb_error[id]) bench_fail($sformatf("write of size %0d not refused", size));
      id = ahb_post(0, REG_ID, 0, 3'(size));
      ahb_wait(id);
      if (!ahb_error[id]) bench_fail($sformatf("read of size %0d not refused", size));
    end
    check_register(REG_STAGE, stage_model[0], "STAGE0 after refused writes");
    ahb_write(REG_COMMAND, {16'd0, 2'd3, 1'b1, 3'd0, 10'd0}, error);
    if (!error) bench_fail("table_sel 3 not refused");
    read_register(REG_STATUS, status);
    if (status[0]) bench_fail("table_sel 3 left busy set");
    ids.delete();
    ids.push_back(ahb_post(1, REG_STAGE, stage_model[0]));
    ids.push_back(ahb_post(1, REG_COMMAND, {16'd0, 2'd0, 1'b0, 3'd3, 10'd3}));
    ids.push_back(ahb_post(1, REG_STAGE, 32'hcafe0000));
    foreach (ids[i]) ahb_wait(ids[i]);
    if (ahb_error[ids[1]]) bench_fail("first COMMAND refused");
    if (!ahb_error[ids[2]]) bench_fail("staging write right after COMMAND not refused (busy)");
    allow_errors = 0;
    wait_status_idle(status);
    check_register(REG_STAGE, stage_model[0], "STAGE0 after a busy refusal");

    // recovering: a fabric reset while a command waits behind a full output
    for (int n = 0; n < 100; n++) push_event(random_event());
    repeat (30) @(posedge core_clk);
    ready_mode = 2;
    repeat (200) @(posedge core_clk);
    // a write to every partition, since one partition alone may have a free slot
    issue_word(TABLE_INDEX, 0, 1, 2, table_word_t'(index_entry(0, 1)), status);
    repeat (4) @(posedge fabric_clk);
    read_register(REG_STATUS, status);
    if (!status[0]) bench_fail("index write not pending before the fabric reset");
    allow_errors = 1;
    ahb_write(REG_COMMAND, {16'd0, 2'd0, 1'b0, 3'd3, 10'd4}, error);
    if (!error) bench_fail("COMMAND accepted while the previous one is pending");
    allow_errors = 0;
    #(1.1);
    pulse_fabric_reset(20.0);
    repeat (4) @(posedge fabric_clk);
    read_register(REG_STATUS, status);
    if (!status[3]) bench_fail($sformatf("STATUS 0x%0h after fabric reset with a command waiting, expected recovering", status));
    allow_errors = 1;
    ahb_write(REG_STAGE, 32'h0badf00d, error);
    if (!error) bench_fail("staging write accepted while recovering");
    ahb_write(REG_COMMAND, {16'd0, 2'd0, 1'b0, 3'd2, 10'd2}, error);
    if (!error) bench_fail("COMMAND accepted while recovering");
    allow_errors = 0;
    check_register(REG_ERRORS, 32'd2, "ERRORS after two refusals while recovering");
    check_register(REG_STAGE, stage_model[0], "STAGE0 after a refusal while recovering");
    ready_mode = 0;
    wait_status_idle(status);
    drain();
    check_counters("after ahb");
  endtask

  // ==========================================================================
  // Range edges
  // ==========================================================================
  // a value on a bound or one step beside it, kept inside the 24-bit range
  function automatic int edge_value(int bound, int offset);
    int value;
    value = bound + offset;
    if (value < 0 || value > 24'hffffff) return bound;
    return value;
  endfunction

  // Bounds come in complementary pairs (a value and its inverse), so that
  // every bit of each bound field is set in one word of the pair and clear
  // in the other. The far bound lies a random width away.
  function automatic void paired_range(int pattern, bit partner, bit pair_on_high,
                                       output int low, output int high);
    int width;
    int fixed;
    width = $urandom_range(1, 24'h03ffff);
    fixed = partner ? (~pattern & 24'hffffff) : (pattern & 24'hffffff);
    if (pair_on_high) begin
      high = fixed;
      low  = (high > width) ? high - width : 0;
    end else begin
      low  = fixed;
      high = (low + width < 24'hffffff) ? low + width : 24'hffffff;
    end
  endfunction

  function automatic void random_range(output int low, output int high);
    paired_range($urandom_range(24'hffffff), 0, 0, low, high);
  endfunction

  // Partition p keys its descent on attribute p and its predicates on
  // attributes p and 8 + p, and reports IDs of its own, so that a bound
  // misread in one partition cannot be hidden by another's report.
  task automatic test_range_edges();
    int        dir_low[PARTITIONS][16];
    int        dir_high[PARTITIONS][16];
    int        leaf_low[PARTITIONS][32][2];
    int        leaf_high[PARTITIONS][32][2];
    bit [63:0] quarter[4];
    int        pattern;
    int        bound;
    int        other;
    event_t    bits;

    // descriptors: words 0 and 1 pair their high bounds, words 2 and 3 their
    // low bounds; descriptor i names leaf word i alone, which always matches
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < 16; i++) begin
        load(TABLE_LEAF, p, 0, i, table_word_t'(leaf_entry(1, 2048 + 256 * p + i, 0, 0, 24'hffffff,
                                                           1, 0, 24'hffffff)));
      end
      for (int d = 0; d < 4; d++) begin
        for (int pair = 0; pair < 2; pair++) begin
          pattern = $urandom_range(24'hffffff);
          for (int partner = 0; partner < 2; partner++) begin
            int i;
            i = 4 * (2 * pair + partner) + d;
            paired_range(pattern, partner, pair == 0, dir_low[p][i], dir_high[p][i]);
          end
        end
      end
      for (int w = 0; w < 4; w++) begin
        for (int d = 0; d < 4; d++) quarter[d] = descriptor(dir_low[p][4*w+d], dir_high[p][4*w+d], 4 * w + d, 1);
        load(TABLE_DIRECTORY, p, 0, w, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
      end
      load_index(p, 0, p, 0, 4);
    end
    drain();

    // each bound of each descriptor, in every partition at once
    for (int i = 0; i < 16; i++) begin
      for (int e = 0; e < 4; e++) begin
        bits = random_event();
        for (int p = 0; p < PARTITIONS; p++) begin
          bound = (e < 2) ? dir_low[p][i] : dir_high[p][i];
          set_attribute(bits, p, edge_value(bound, (e == 0 || e == 2) ? -1 : (e == 1) ? 0 : 1));
        end
        push_event(bits);
        if (e == 1) begin
          // the value on the bound, in the last beat's attributes as well
          bits = random_event();
          for (int p = 0; p < PARTITIONS; p++) set_attribute(bits, p, dir_high[p][i]);
          push_event(bits);
        end
      end
    end
    drain();
    check_counters("after descriptor edges");

    // leaf words 16-47, eight per bank: within each bank the words pair the
    // high and low bounds of both predicates in turn
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int pair = 0; pair < 4; pair++) begin
          pattern = $urandom_range(24'hffffff);
          for (int partner = 0; partner < 2; partner++) begin
            int j;
            int k;
            j = 4 * (2 * pair + partner) + bank;
            k = pair / 2;
            paired_range(pattern, partner, pair % 2 == 0, leaf_low[p][j][k], leaf_high[p][j][k]);
            random_range(leaf_low[p][j][1 - k], leaf_high[p][j][1 - k]);
          end
        end
      end
      for (int j = 0; j < 32; j++) begin
        load(TABLE_LEAF, p, 0, 16 + j,
             table_word_t'(leaf_entry(1, 2048 + 256 * p + 64 + j,
                                      8 + p, leaf_low[p][j][0], leaf_high[p][j][0],
                                      p, leaf_low[p][j][1], leaf_high[p][j][1])));
      end
      load(TABLE_DIRECTORY, p, 0, 4, directory_word(descriptor(0, 24'hffffff, 16, 32), 0, 0, 0));
      load_index(p, 0, p, 4, 1);
    end
    drain();

    // each bound of each predicate, the other predicate's value inside its range
    for (int j = 0; j < 32; j++) begin
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < 6; e++) begin
          bits = random_event();
          for (int p = 0; p < PARTITIONS; p++) begin
            bound = (e < 3) ? leaf_low[p][j][k] : leaf_high[p][j][k];
            other = (leaf_low[p][j][1 - k] + leaf_high[p][j][1 - k]) / 2;
            set_attribute(bits, k ? p : 8 + p, edge_value(bound, (e % 3) - 1));
            set_attribute(bits, k ? 8 + p : p, other);
          end
          push_event(bits);
        end
      end
    end
    drain();
    check_counters("after predicate edges");
  endtask

  // ==========================================================================
  // Tables of single partitions
  // ==========================================================================
  // region of partition p in leaf block k: the index is complemented between
  // blocks 0 and 1 and between 2 and 3, so every address bit takes both values
  function automatic int leaf_region(int p, int k);
    int start[4];
    int index;
    start = '{0, 320, 640, 960};
    case (k)
      0:       index = p;
      1:       index = 7 - p;
      2:       index = (p + 2) % 8;
      default: index = 7 - (p + 2) % 8;
    endcase
    return start[k] + 8 * index;
  endfunction

  // a cluster within one of the partition's eight-word regions, mostly short
  function automatic bit [63:0] region_cluster(int p);
    int lengths[8];
    int offset;
    int count;
    lengths = '{1, 1, 1, 2, 2, 3, 4, 6};
    offset  = $urandom_range(7);
    count   = lengths[$urandom_range(7)];
    if (offset + count > 8) count = 8 - offset;
    return descriptor(0, 24'hffffff, leaf_region(p, $urandom_range(3)) + offset, count);
  endfunction

  task automatic test_partition_tables();
    bit [63:0] quarter[4];
    int        chosen[$];
    int        top;

    // (a) descents over every attribute as the last one searched, after
    // lower ones: directory word 16 + a names leaf word 64 + a, whose ID
    // belongs to the partition
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < 17; a++) begin
        load(TABLE_LEAF, p, 0, 64 + a, table_word_t'(leaf_entry(1, 256 * p + 128 + a, 0, 0, 24'hffffff,
                                                                1, 0, 24'hffffff)));
      end
    end
    for (int a = 0; a < 17; a++) begin
      load(TABLE_DIRECTORY, 0, 1, 16 + a, directory_word(descriptor(0, 24'hffffff, 64 + a, 1), 0, 0, 0));
    end
    for (int round = 0; round < 16; round++) begin
      if (round > 0) begin
        drain();
        pulse_core_reset(25.0);
        wait_core_ready();
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        top = (round + 5 * p) % 16;
        chosen.delete();
        chosen.push_back(top);
        for (int a = 0; a < top; a++) begin
          if ($urandom_range(3) == 0) chosen.push_back(a);
        end
        if (top > 0 && chosen.size() == 1) chosen.push_back($urandom_range(top - 1));
        foreach (chosen[i]) load_index(p, 0, chosen[i], 16 + chosen[i], $urandom_range(1, 2));
      end
      for (int n = 0; n < 3; n++) push_event(random_event());
    end
    drain();
    check_counters("after attribute sweeps");
    pulse_core_reset(25.0);
    wait_core_ready();

    // (b) clusters of random length and place, sixteen per event in each
    // partition, with IDs of the leaf address
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int l = 0; l < 8; l++) begin
          load(TABLE_LEAF, 0, 1, leaf_region(p, k) + l,
               table_word_t'(leaf_entry(1, 1024 + leaf_region(p, k) + l, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
        end
      end
    end
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < 4; w++) begin
          for (int d = 0; d < 4; d++) quarter[d] = region_cluster(p);
          load(TABLE_DIRECTORY, p, 0, 40 + w, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
        end
        if (round == 0) load_index(p, 0, p, 40, 4);
      end
      for (int n = 0; n < 8; n++) push_event(random_event());
      drain();
    end
    check_counters("after cluster layouts");

    // (c) writes to one partition each take one of its slots and its credit,
    // which a stall with a full event stream then relies on
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int n = 0; n < 2; n++) push_event(random_event());
        load(TABLE_LEAF, p, 0, leaf_region(p, round) + 7,
             table_word_t'(leaf_entry(1, 3000 + 8 * round + p, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
      end
    end
    for (int n = 0; n < 120; n++) push_event(random_event());
    repeat (100) @(posedge core_clk);
    ready_mode = 2;
    repeat (400) @(posedge core_clk);
    ready_mode = 0;
    drain();
    check_counters("after single-partition writes");
  endtask

  // ==========================================================================
  // AHB bursts
  // ==========================================================================
  // SEQ transfers are carried out like NONSEQ ones. IDLE and BUSY with the
  // slave selected are no transfers: the AHB-Lite protocol answers them
  // OKAY with no wait state, and they change nothing.
  task automatic test_ahb_bursts();
    int        ids[$];
    int        id;
    bit [31:0]   pattern[8];
    bit [31:0]   status;
    table_word_t word;
    event_t      bits;

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) pattern[k] = $urandom;
      hburst = 3'b101;
      ids.delete();
      for (int k = 0; k < 8; k++) begin
        ids.push_back(ahb_post_trans(k == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1, REG_STAGE + 16'(4 * k), pattern[k]));
        if (k == 2 + round) begin
          // a BUSY beat carries the next address and data that must not land
          void'(ahb_post_trans(TRANS_BUSY, 1, REG_STAGE + 16'(4 * (k + 1)), ~pattern[k + 1]));
          if (round % 2) void'(ahb_post_trans(TRANS_BUSY, 1, REG_STAGE + 16'(4 * (k + 1)), 32'h0));
        end
      end
      foreach (ids[i]) ahb_wait(ids[i]);

      // an IDLE phase with the slave selected, then a read burst with BUSY
      id = ahb_post_trans(TRANS_IDLE, 1, REG_STAGE + 16'(4 * round), ~pattern[round]);
      ahb_wait(id);
      ids.delete();
      for (int k = 0; k < 8; k++) begin
        ids.push_back(ahb_post_trans(k == 0 ? TRANS_NONSEQ : TRANS_SEQ, 0, REG_STAGE + 16'(4 * k)));
        if (k == 5 - round) void'(ahb_post_trans(TRANS_BUSY, 0, REG_STAGE + 16'(4 * (k + 1))));
      end
      foreach (ids[i]) ahb_wait(ids[i]);
      hburst = 3'b000;
      for (int k = 0; k < 8; k++) begin
        if (ahb_rdata[ids[k]] != pattern[k]) begin
          bench_fail($sformatf("burst round %0d: STAGE%0d reads 0x%0h, burst wrote 0x%0h",
                               round, k, ahb_rdata[ids[k]], pattern[k]));
        end
      end
    end

    // a table word staged by a burst and a COMMAND sent as SEQ
    hburst = 3'b001;
    ids.delete();
    word = table_word_t'(leaf_entry(1, 3100, 3, 24'h100000, 24'h1fffff, 4, 0, 24'hffffff));
    for (int k = 0; k < 4; k++) begin
      ids.push_back(ahb_post_trans(k == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1, REG_STAGE + 16'(4 * k), word[32*k +: 32]));
    end
    ids.push_back(ahb_post_trans(TRANS_SEQ, 1, REG_COMMAND, {16'd0, 2'd2, 1'b1, 3'd0, 10'd200}));
    foreach (ids[i]) ahb_wait(ids[i]);
    hburst = 3'b000;
    wait_status_idle(status);
    load(TABLE_DIRECTORY, 0, 1, 50, directory_word(descriptor(0, 24'hffffff, 200, 1), 0, 0, 0));
    load_index(0, 1, 2, 50, 1);
    drain();
    for (int n = 0; n < 8; n++) begin
      bits = random_event();
      set_attribute(bits, 3, (n % 2) ? 24'h180000 : 24'h280000);
      push_event(bits);
    end
    drain();
    check_counters("after bursts");
  endtask

  // ==========================================================================
  // Deduplication at the top
  // ==========================================================================
  // Every partition draws its clusters from the same sixteen subscribers, so
  // the top sees two beats of up to four IDs a cycle with repeats in any slot.
  task automatic test_dedup();
    bit [63:0] quarter[4];
    event_t    bits;
    for (int l = 0; l < 16; l++) begin
      load(TABLE_LEAF, 0, 1, 240 + l, table_word_t'(leaf_entry(1, 3200 + l, 9, 0, 24'hffffff,
                                                               10, 0, 24'hffffff)));
    end
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int d = 0; d < 4; d++) begin
          int offset;
          int count;
          offset     = $urandom_range(15);
          count      = $urandom_range(1, 16 - offset);
          quarter[d] = descriptor(d << 22, (d << 22) + 24'h3fffff, 240 + offset, count);
        end
        load(TABLE_DIRECTORY, p, 0, 60, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
        if (round == 0) load_index(p, 0, p, 60, 1);
      end
      for (int n = 0; n < 12; n++) push_event(random_event());
      drain();
    end
    check_counters("after dedup");
  endtask

  // ==========================================================================
  // Test modes
  // ==========================================================================
  // The mode changes while every clock that the selects see is low, and the
  // test clocks start at least 5 ns later, so no select makes a glitch.
  task automatic set_mode(bit mode_test, bit mode_scan, bit [3:0] running);
    test_clock_run = '0;
    #(5.0);
    while (core_clk || fabric_clk || test_clk != 4'b0000) #(0.05);
    test_mode = mode_test;
    scan_en   = mode_scan;
    #(5.0);
    test_clock_run = running;
  endtask

  // Table commands carried out in a test mode leave every SRAM word as it
  // was, because the chip enables are held off.
  task automatic keep_sram_words(int first);
    for (int s = reference.writes.size() - 1; s >= first; s--) begin
      table_write written;
      written = reference.writes[s];
      if (written.table_sel == TABLE_INDEX) continue;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (written.all || written.target == p) begin
          reference.settle(p, written.table_sel, written.address, written.old_value[p]);
        end
      end
    end
    reference.mark_quiet();
  endtask

  task automatic probe_halves(int count);
    event_t bits;
    for (int n = 0; n < count; n++) begin
      bits = random_event();
      set_attribute(bits, 5, (n % 2) ? 24'h800000 + $urandom_range(24'h7fffff) : $urandom_range(24'h7fffff));
      push_event(bits);
    end
    drain();
  endtask

  // staging words and COMMAND alone, with no STATUS read behind them, so
  // that the write is still on its way to the partitions as shift begins
  task automatic post_table_write(int sel, int address, table_word_t value);
    int ids[$];
    int words;
    words = (sel == TABLE_DIRECTORY) ? 8 : 4;
    for (int k = 0; k < words; k++) ids.push_back(ahb_post(1, REG_STAGE + 16'(4 * k), value[32*k +: 32]));
    ids.push_back(ahb_post(1, REG_COMMAND, {16'd0, sel[1:0], 1'b1, 3'd0, address[9:0]}));
    foreach (ids[i]) ahb_wait(ids[i]);
  endtask

  // Both resets are asserted in capture, so that they reach every flop
  // before test_mode falls and the SRAM enables come out of reset.
  localparam int EXIT_CAPTURE_CYCLES = 4;

  task automatic leave_test_modes();
    set_mode(1, 0, 4'b0000);
    core_rst_n        = 0;
    fabric_rst_n      = 0;
    core_reset_fall   = $realtime;
    fabric_reset_fall = $realtime;
    test_clock_run    = 4'b0001;
    repeat (EXIT_CAPTURE_CYCLES) @(posedge test_clk[0]);
    outputs_defined = 1;
    set_mode(0, 0, 4'b0000);

    // 20 ns on the functional clocks, the first 5 ns in set_mode
    #(15.0);
    core_rst_n   = 1;
    fabric_rst_n = 1;
  endtask

  localparam int SHIFT_CYCLES = 64;

  task automatic test_test_modes();
    bit [31:0]   status;
    int          first;
    table_word_t word;

    // leaf words 100-103, one in each bank, reached by the lower half of
    // attribute 5 in every partition
    for (int b = 0; b < 4; b++) begin
      load(TABLE_LEAF, 0, 1, 100 + b, table_word_t'(leaf_entry(1, 3300 + b, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end
    load(TABLE_DIRECTORY, 0, 1, 30, directory_word(descriptor(0, 24'h7fffff, 100, 4), 0, 0, 0));
    load_index(0, 1, 5, 30, 1);
    drain();
    probe_halves(4);

    // capture: commands run on test_clk_0, and no SRAM word changes
    first = reference.version();
    set_mode(1, 0, 4'b0001);
    for (int b = 0; b < 4; b++) begin
      load(TABLE_LEAF, 0, 1, 100 + b, table_word_t'(leaf_entry(1, 3310 + b, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end
    load(TABLE_DIRECTORY, 0, 1, 30, directory_word(descriptor(24'h800000, 24'hffffff, 100, 4), 0, 0, 0));
    keep_sram_words(first);

    // shift with a table write in flight, once for each SRAM of every
    // partition, then out through both resets
    for (int round = 0; round < 5; round++) begin
      if (round < 4) begin
        word = table_word_t'(leaf_entry(1, 3320 + round, 0, 0, 24'hffffff, 1, 0, 24'hffffff));
        post_table_write(TABLE_LEAF, 100 + round, word);
      end else begin
        word = directory_word(descriptor(24'h800000, 24'hffffff, 100, 4), 0, 0, 0);
        post_table_write(TABLE_DIRECTORY, 30, word);
      end

      outputs_defined = 0;
      set_mode(1, 1, 4'b1111);
      repeat (SHIFT_CYCLES) @(posedge test_clk[0]);
      leave_test_modes();

      wait_core_ready();
      wait_status_idle(status);
      if (status != 32'h0) bench_fail($sformatf("STATUS 0x%0h after shift", status));
      keep_sram_words(first);

      // reset values, and staging registers undefined
      for (int k = 0; k < 8; k++) stage_known[k] = 0;
      check_counters($sformatf("after shift %0d", round));
      check_register(REG_COMMAND, 32'h0, "COMMAND after shift");

      // index cleared: one empty last beat per event
      probe_halves(2);
      if (round < 4) set_mode(1, 0, 4'b0001);
    end

    // functional again: the SRAMs hold the words written before capture
    load_index(0, 1, 5, 30, 1);
    drain();
    probe_halves(8);
    check_counters("after test modes");
  endtask

  // ==========================================================================
  // Rated pace
  // ==========================================================================
  // Rated events back to back must be taken at one per 64/LANES cycles. One
  // cycle of slack is allowed over the whole window, so a cycle lost on any
  // one slot of a partition shows.
  task automatic check_pace(string name, int first, int last);
    real rate;
    real bound;
    rate  = cycles_per_event(first, last);
    bound = 64.0 / lanes + 1.0 / real'(last - first);
    $display("FIGURE %s_cycles_per_event %0.3f", name, rate);
    if (rate < 0 || rate > bound) begin
      bench_fail($sformatf("%s: %0.3f cycles per event, rated %0.3f", name, rate, 64.0 / lanes));
    end
  endtask

  task automatic test_rated_pace();
    bit [63:0]   quarter[4];
    int          first;
    event_t      bits;
    event_result expected;

    // (a) the workload's tables: eight 4-word clusters in every partition
    load_workload_tables();
    drain();
    first = accept_cycles.size();
    for (int n = 0; n < 120; n++) begin
      do begin
        bits     = random_event();
        expected = reference.expect_event(bits, reference.version());
      end while (!expected.rated(1));
      push_event(bits);
    end
    drain();
    check_pace("pace_clusters", first + 20, first + 119);

    // (b) partition 0 alone reads 32 one-word clusters in address order, so
    // the expansion takes four queue entries a cycle; a core reset clears
    // the other partitions' index entries
    pulse_core_reset(25.0);
    wait_core_ready();
    for (int w = 0; w < 8; w++) begin
      for (int d = 0; d < 4; d++) quarter[d] = descriptor(0, 24'hffffff, 4 * w + d, 1);
      load(TABLE_DIRECTORY, 0, 0, 8 + w, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
    end
    load_index(0, 0, 0, 8, 8);
    drain();
    first = accept_cycles.size();
    for (int n = 0; n < 80; n++) begin
      do begin
        bits     = random_event();
        expected = reference.expect_event(bits, reference.version());
      end while (!expected.rated(4));
      push_event(bits);
    end
    drain();
    check_pace("pace_single_words", first + 16, first + 79);
    check_counters("after rated pace");
  endtask

  // ==========================================================================
  // Slots of directory writes
  // ==========================================================================
  // A directory write is sent behind none to three long events, so that it
  // takes a slot at each occupancy of the partitions. Every slot must come
  // back afterwards. With the match output stalled, the matcher then takes
  // exactly as many beats of a fixed event list as it did before the writes.
  task automatic stalled_intake(event_t batch[$], output int taken);
    int start;
    ready_mode = 2;
    repeat (4) @(posedge core_clk);
    start = beats_accepted;
    foreach (batch[i]) push_event(batch[i]);
    repeat (1500) @(posedge core_clk);
    taken = beats_accepted - start;
    source_flush();
    ready_mode = 0;
    drain();
  endtask

  task automatic test_slot_return();
    table_word_t word;
    event_t      bits;
    event_t      batch[$];
    int          start;
    int          first_intake;
    int          second_intake;

    // Leaf words 0-62 match the lower half of attribute 7 and name eight
    // subscribers. Directory words 56 and 57 hold four 63-word clusters
    // each, so an event in that half reads 504 leaf words. Leaf words 64-67
    // are named by the probe word 58, which each round rewrites.
    for (int l = 0; l < 63; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 3500 + l % 8, 7, 0, 24'h7fffff, 0, 0, 24'hffffff)));
    end
    for (int l = 64; l < 68; l++) begin
      load(TABLE_LEAF, 0, 1, l, table_word_t'(leaf_entry(1, 3446 + l, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end
    for (int w = 56; w < 58; w++) begin
      word = directory_word(descriptor(0, 24'h7fffff, 0, 63), descriptor(0, 24'h7fffff, 0, 63),
                            descriptor(0, 24'h7fffff, 0, 63), descriptor(0, 24'h7fffff, 0, 63));
      load(TABLE_DIRECTORY, 0, 1, w, word);
    end
    load(TABLE_DIRECTORY, 0, 1, 58, directory_word(0, 0, 0, 0));
    load_index(0, 1, 7, 56, 2);
    load_index(0, 1, 6, 58, 1);
    drain();

    // events that match nothing before or after the writes
    for (int n = 0; n < 60; n++) begin
      bits = random_event();
      set_attribute(bits, 7, 24'h800000 + $urandom_range(24'h7fffff));
      set_attribute(bits, 6, $urandom_range(24'hbfffff));
      batch.push_back(bits);
    end
    stalled_intake(batch, first_intake);

    for (int held = 0; held < 4; held++) begin
      word = directory_word(descriptor(held << 22, (held << 22) + 24'h3fffff, 64 + held, 1), 0, 0, 0);

      // staging first, so that only COMMAND is left once the events are in,
      // and the write goes out while they still hold their slots
      for (int k = 0; k < 8; k++) begin
        if (!stage_known[k] || stage_model[k] != word[32*k +: 32]) begin
          ahb_wait(ahb_post(1, REG_STAGE + 16'(4 * k), word[32*k +: 32]));
        end
      end
      start = beats_accepted;
      for (int n = 0; n < held; n++) begin
        bits = random_event();
        set_attribute(bits, 7, $urandom_range(24'h7fffff));
        push_event(bits);
      end
      while (beats_accepted < start + 3 * held) @(posedge core_clk);
      load(TABLE_DIRECTORY, 0, 1, 58, word);

      // probes in each quarter of attribute 6
      for (int n = 0; n < 4; n++) begin
        bits = random_event();
        set_attribute(bits, 7, 24'h800000 + $urandom_range(24'h7fffff));
        set_attribute(bits, 6, (n << 22) + $urandom_range(24'h3fffff));
        push_event(bits);
      end
      drain();
    end

    stalled_intake(batch, second_intake);
    $display("slot return: %0d beats taken in a stall before the writes, %0d after", first_intake, second_intake);
    if (second_intake != first_intake) begin
      bench_fail($sformatf("a stall takes %0d beats after directory writes, %0d before", second_intake, first_intake));
    end
    check_counters("after directory writes in each slot");
  endtask

  // ==========================================================================
  // Cluster mixes
  // ==========================================================================
  // Partition 0 alone is searched. Its clusters take random lengths and
  // places over leaf words 0-127, whose IDs name their address, and ranges
  // of an eighth or a quarter of the value space, so that a directory word
  // read may match none of its clusters, some or all. Long clusters and
  // stalls of the match output let the clusters of several events wait in
  // the queue together.
  function automatic bit [63:0] mixed_cluster();
    int roll;
    int count;
    int low;
    int high;
    roll = $urandom_range(99);
    if (roll < 8) return 64'h0;
    if (roll < 40)      count = 1;
    else if (roll < 55) count = 2;
    else if (roll < 63) count = 3;
    else if (roll < 70) count = 4;
    else if (roll < 84) count = $urandom_range(5, 8);
    else if (roll < 95) count = $urandom_range(9, 16);
    else                count = $urandom_range(24, 40);
    low  = $urandom_range(7) << 21;
    high = low + ($urandom_range(1) ? 24'h1fffff : 24'h3fffff);
    if (high > 24'hffffff) high = 24'hffffff;
    return descriptor(low, high, $urandom_range(128 - count), count);
  endfunction

  task automatic test_cluster_mix();
    bit [63:0]   quarter[4];
    int          searched[$];
    int          attribute;
    int          first;
    int          words;
    int          skipped;
    event_t      bits;
    event_result expected;

    for (int l = 0; l < 128; l++) begin
      load(TABLE_LEAF, 0, 0, l, table_word_t'(leaf_entry(1, 1024 + l, 0, 0, 24'hffffff, 1, 0, 24'hffffff)));
    end

    skipped = 0;
    for (int round = 0; round < 8; round++) begin
      foreach (searched[i]) load_index(0, 0, searched[i], 0, 0);
      searched.delete();
      for (int w = 0; w < 16; w++) begin
        for (int d = 0; d < 4; d++) quarter[d] = mixed_cluster();
        load(TABLE_DIRECTORY, 0, 0, w, directory_word(quarter[0], quarter[1], quarter[2], quarter[3]));
      end
      for (int k = 0; k < 2 + round % 3; k++) begin
        do attribute = $urandom_range(15); while (attribute inside {searched});
        searched.push_back(attribute);
        words = $urandom_range(1, 3);
        first = $urandom_range(16 - words);
        load_index(0, 0, attribute, first, words);
      end
      drain();

      // back to back, then with the match output stalled at random
      for (int n = 0; n < 40; n++) begin
        do begin
          bits     = random_event();
          expected = reference.expect_event(bits, reference.version());
          if (expected.ids.size() > 32) skipped++;
        end while (expected.ids.size() > 32);
        push_event(bits);
        if (n == 19) begin
          while (!source_idle()) @(posedge core_clk);
          ready_percent = 30;
          ready_mode    = 1;
        end
      end
      drain();
      ready_mode    = 0;
      ready_percent = 70;
    end
    $display("cluster mix: %0d drawn events past 32 IDs skipped", skipped);
    check_counters("after cluster mixes");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  function automatic int name_seed(string name);
    int value;
    value = 17;
    for (int i = 0; i < name.len(); i++) value = value * 31 + int'(name[i]);
    return value & 32'h7fffffff;
  endfunction

  // a run may name several tests joined by '+', run in turn
  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    $display("test %s", name);
    case (name)
      "workload":         test_workload();
      "latency":          test_latency();
      "bank_layouts":     test_bank_layouts();
      "repeats":          test_repeats();
      "backpressure":     test_backpressure();
      "table_order":      test_table_order();
      "core_reset":       test_core_reset();
      "fabric_reset":     test_fabric_reset();
      "reset_min":        test_reset_min();
      "overflow":         test_overflow();
      "malformed":        test_malformed();
      "ahb":              test_ahb();
      "range_edges":      test_range_edges();
      "partition_tables": test_partition_tables();
      "ahb_bursts":       test_ahb_bursts();
      "dedup":            test_dedup();
      "test_modes":       test_test_modes();
      "rated_pace":       test_rated_pace();
      "slot_return":      test_slot_return();
      "cluster_mix":      test_cluster_mix();
      default:            bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // the next test starts from a core reset, which clears every index entry
  task automatic between_tests();
    drain();
    ready_mode         = 0;
    random_gap_percent = 0;
    other_percent      = 0;
    allow_errors       = 0;
    @(posedge core_clk);
    #(0.3 * core_period);
    pulse_core_reset(25.0);
    wait_core_ready();
  endtask

  initial begin
    bit [31:0] id_value;
    bit [31:0] status;
    real       reset_length;
    string     test_names[$];

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_names(test_name, test_names);
    seed = name_seed(test_names[0]);
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    watchdog_cycles = 200000 * test_names.size();
    $display("run %s, seed %0d", test_name, seed);

    reference = new();
    board     = new(reference);
    ingress   = new();
    for (int k = 0; k < 8; k++) stage_known[k] = 0;

    model_failures = self_check();
    $display("model unit checks: %0d failed", model_failures);

    // both resets from power-up, at their minimum length in reset_min
    reset_length = (test_names[0] == "reset_min") ? 20.0 : 30.0;
    #(reset_length);
    core_rst_n   = 1;
    #(1.3);
    fabric_rst_n = 1;
    wait_core_ready();

    read_register(REG_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] != 24'h4d5401 || !(lanes inside {4, 6, 8})) begin
      bench_fail($sformatf("ID reads 0x%0h", id_value));
      lanes = 8;
    end
    if (lanes != matcher_pkg::LANES) bench_fail($sformatf("ID gives %0d lanes, package %0d", lanes, matcher_pkg::LANES));

    foreach (test_names[i]) begin
      if (i > 0) between_tests();
      run_test(test_names[i]);
    end

    finish_run();
  end

  task automatic finish_run();
    int failures;
    failures = bench_errors + board.errors + model_failures;
    if (board.pending.size() > 0) failures++;
    $display("==================================================================");
    $display("scoreboard %s", test_name);
    $display("  events checked      %0d", board.events_checked);
    $display("  match beats         %0d", board.beats_checked);
    $display("  IDs delivered       %0d", board.ids_checked);
    $display("  events without IDs  %0d", board.empty_events);
    $display("  overflow events     %0d", board.overflow_events);
    $display("  table order open    %0d", board.ambiguous_events);
    $display("  events outstanding  %0d", board.pending.size());
    $display("  AHB transfers       %0d", ahb_transfers);
    $display("  core cycles         %0d", core_cycle);
    $display("  scoreboard errors   %0d", board.errors);
    $display("  bench errors        %0d", bench_errors + model_failures);
    $display("==================================================================");
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        bench_fail($sformatf("watchdog: %0d core cycles", core_cycle));
        finish_run();
      end
    end
  end

endmodule
