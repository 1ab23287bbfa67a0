// ============================================================================
// ahb_slave_tb.sv : register slave and table loader across both clocks
// ============================================================================

module ahb_slave_tb;
  import matcher_pkg::*;

  // fabric period 2.502 ns, so the phase against the core clock drifts
  localparam int CORE_HALF_PS    = 500;
  localparam int FABRIC_HALF_PS  = 1251;
  localparam int FABRIC_PS       = 2 * FABRIC_HALF_PS;
  localparam int CORE_RESET_PS   = 20000;
  localparam int FABRIC_RESET_PS = 8 * FABRIC_PS;
  localparam int READY_DELAY     = 30;

  localparam logic [15:0] ADDRESS_COMMAND   = 16'h20;
  localparam logic [15:0] ADDRESS_STATUS    = 16'h24;
  localparam logic [15:0] ADDRESS_EVENTS    = 16'h28;
  localparam logic [15:0] ADDRESS_MALFORMED = 16'h2C;
  localparam logic [15:0] ADDRESS_OVERFLOW  = 16'h30;
  localparam logic [15:0] ADDRESS_ERRORS    = 16'h34;
  localparam logic [15:0] ADDRESS_ID        = 16'h38;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_ABORTED    = 32'h4;
  localparam logic [31:0] STATUS_RECOVERING = 32'h8;

  // ------------------------------------------------------------------------
  // Clocks and reset pins
  // ------------------------------------------------------------------------
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic test_clk_0   = 1'b0;
  logic test_mode    = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(317);
    forever #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;
  end

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic          core_clock;
  logic          fabric_clock;
  logic          core_reset_n;
  logic          fabric_reset_n;
  logic          both_reset_n;
  logic [7:0]    partition_rst_n;

  logic          hsel;
  logic [15:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic          hready;
  logic [31:0]   hwdata;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic          command_request;
  logic [9:0]    command_address;
  logic [2:0]    command_target;
  logic          command_all;
  logic [1:0]    command_table;
  logic [255:0]  stage_data;
  logic          command_taken;
  logic          command_sent;
  logic          command_started;
  logic          core_running;
  logic          snapshot_request;
  logic          snapshot_ack;
  logic [31:0]   snapshot_events;
  logic [15:0]   snapshot_malformed;
  logic [15:0]   snapshot_overflow;

  logic          tw_valid;
  logic [1:0]    tw_table;
  logic          tw_all;
  logic [2:0]    tw_target;
  logic [9:0]    tw_address;
  logic [255:0]  tw_data;
  logic          tw_started;
  logic          tw_done;
  logic          core_ready;
  logic          event_accepted;
  logic          event_malformed;
  logic          event_overflow;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .test_clk_0      (test_clk_0),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .core_clock      (core_clock),
    .fabric_clock    (fabric_clock),
    .core_reset_n    (core_reset_n),
    .fabric_reset_n  (fabric_reset_n),
    .both_reset_n    (both_reset_n),
    .partition_rst_n (partition_rst_n)
  );

  ahb_slave u_ahb_slave (
    .fabric_clock       (fabric_clock),
    .fabric_reset_n     (fabric_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (3'd0),
    .hprot              (4'd3),
    .hmastlock          (1'b0),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .command_request    (command_request),
    .command_address    (command_address),
    .command_target     (command_target),
    .command_all        (command_all),
    .command_table      (command_table),
    .stage_data         (stage_data),
    .command_taken      (command_taken),
    .command_sent       (command_sent),
    .command_started    (command_started),
    .core_running       (core_running),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_events    (snapshot_events),
    .snapshot_malformed (snapshot_malformed),
    .snapshot_overflow  (snapshot_overflow)
  );

  // ------------------------------------------------------------------------
  // Core side of the handshake
  // ------------------------------------------------------------------------
  // The loader drives the slave's handshake inputs except while the stand-in
  // below has them. The stand-in holds states that the loader shows for a
  // cycle at most, such as started with taken and sent low, and the loader
  // sees no request meanwhile.
  logic loader_request;
  logic loader_taken;
  logic loader_sent;
  logic loader_started;
  logic loader_running;

  bit   core_model_on = 1'b0;
  logic model_taken   = 1'b0;
  logic model_sent    = 1'b0;
  logic model_started = 1'b0;
  logic model_running = 1'b1;

  assign loader_request  = command_request & ~core_model_on;
  assign command_taken   = core_model_on ? model_taken   : loader_taken;
  assign command_sent    = core_model_on ? model_sent    : loader_sent;
  assign command_started = core_model_on ? model_started : loader_started;
  assign core_running    = core_model_on ? model_running : loader_running;

  table_loader u_table_loader (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .both_reset_n       (both_reset_n),
    .command_request    (loader_request),
    .command_address    (command_address),
    .command_target     (command_target),
    .command_all        (command_all),
    .command_table      (command_table),
    .stage_data         (stage_data),
    .command_taken      (loader_taken),
    .command_sent       (loader_sent),
    .command_started    (loader_started),
    .core_running       (loader_running),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_events    (snapshot_events),
    .snapshot_malformed (snapshot_malformed),
    .snapshot_overflow  (snapshot_overflow),
    .tw_valid           (tw_valid),
    .tw_table           (tw_table),
    .tw_all             (tw_all),
    .tw_target          (tw_target),
    .tw_address         (tw_address),
    .tw_data            (tw_data),
    .tw_started         (tw_started),
    .tw_done            (tw_done),
    .core_ready         (core_ready),
    .event_accepted     (event_accepted),
    .event_malformed    (event_malformed),
    .event_overflow     (event_overflow)
  );

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] high = random_below(65536);
    logic [31:0] low  = random_below(65536);
    return {high[15:0], low[15:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Bus: master, interconnect and a second slave
  // ------------------------------------------------------------------------
  typedef enum int {OWNER_NONE, OWNER_MATCHER, OWNER_OTHER} owner_t;

  typedef struct {
    bit          to_other;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    int          id;
  } transfer_t;

  transfer_t   transfer_queue[$];
  transfer_t   address_transfer;
  transfer_t   data_transfer;
  bit          address_busy = 1'b0;
  bit          data_busy    = 1'b0;
  owner_t      owner        = OWNER_NONE;
  logic        other_ready  = 1'b1;
  int          next_id      = 0;
  bit          done_of [int];
  logic        response_of [int];
  logic [31:0] read_data_of [int];

  // the interconnect routes the ready of the slave that owns the data phase
  assign hready = (owner == OWNER_MATCHER) ? hreadyout : (owner == OWNER_OTHER) ? other_ready : 1'b1;

  initial begin
    hsel   = 1'b0;
    haddr  = 16'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'd0;
  end

  bit other_random = 1'b1;

  always @(posedge fabric_clock) begin
    other_ready <= !other_random || random_below(3) != 0;
    if (hready) begin
      if (data_busy) begin
        done_of[data_transfer.id]      = 1'b1;
        response_of[data_transfer.id]  = (data_transfer.to_other) ? 1'b0 : hresp;
        read_data_of[data_transfer.id] = hrdata;
      end
      data_transfer = address_transfer;
      data_busy     = address_busy;
      owner  <= !address_busy ? OWNER_NONE : address_transfer.to_other ? OWNER_OTHER : OWNER_MATCHER;
      hwdata <= address_busy ? address_transfer.write_data : 32'd0;
      if (transfer_queue.size() > 0) begin
        address_transfer = transfer_queue.pop_front();
        address_busy     = 1'b1;
        hsel   <= !address_transfer.to_other;
        haddr  <= address_transfer.address;
        htrans <= 2'b10;
        hwrite <= address_transfer.write;
        hsize  <= address_transfer.size;
      end else begin
        address_busy = 1'b0;
        hsel   <= 1'b0;
        haddr  <= 16'd0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        hsize  <= 3'd2;
      end
    end
  end

  function automatic int submit(bit to_other, bit write, logic [15:0] address, logic [2:0] size, logic [31:0] write_data);
    transfer_t transfer;
    transfer.to_other   = to_other;
    transfer.write      = write;
    transfer.address    = address;
    transfer.size       = size;
    transfer.write_data = write_data;
    transfer.id         = next_id;
    next_id++;
    transfer_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_done(int id);
    int cycles = 0;
    while (!done_of.exists(id)) begin
      @(posedge fabric_clock);
      cycles++;
      if (cycles == 20000) begin
        check(1'b0, $sformatf("transfer %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data, output logic response);
    int id = submit(1'b0, 1'b1, address, 3'd2, data);
    wait_done(id);
    response = response_of[id];
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data, output logic response);
    int id = submit(1'b0, 1'b0, address, 3'd2, 32'd0);
    wait_done(id);
    data     = read_data_of[id];
    response = response_of[id];
  endtask

  task automatic bus_write_expect(logic [15:0] address, logic [31:0] data, logic expected, string what);
    logic response;
    bus_write(address, data, response);
    check(response === expected, $sformatf("%s: write 0x%02h response %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic bus_read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic        response;
    bus_read(address, data, response);
    check(response === 1'b0 && data === expected, $sformatf("%s: read 0x%02h gave %08h resp %0d, expected %08h", what, address, data, response, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic response;
    bus_read(ADDRESS_STATUS, status, response);
  endtask

  // ------------------------------------------------------------------------
  // Response protocol monitor
  // ------------------------------------------------------------------------
  // An ERROR takes two cycles: hreadyout low with hresp high, then both high.
  // Outside its own data phase the slave must be ready.
  bit error_first_seen = 1'b0;
  bit monitor_on       = 1'b0;
  bit reset_seen       = 1'b0;
  int held_in_reset    = 0;
  int protocol_faults  = 0;

  always @(posedge fabric_clock) begin
    if (!monitor_on) begin
      error_first_seen = 1'b0;
    end else if (owner == OWNER_MATCHER) begin
      if (hresp && hreadyout && !error_first_seen) begin
        protocol_faults++;
        $display("FAIL at %0t ps: ERROR completed without its first cycle", $time);
      end
      if (error_first_seen && !(hresp && hreadyout)) begin
        protocol_faults++;
        $display("FAIL at %0t ps: ERROR first cycle not followed by its second", $time);
      end
      error_first_seen = hresp && !hreadyout;
      if (!fabric_reset_n && !hreadyout) begin
        held_in_reset++;
      end
      if (!fabric_reset_n && reset_seen && hreadyout && !hresp) begin
        protocol_faults++;
        $display("FAIL at %0t ps: data phase completed while the slave was in reset", $time);
      end
    end else begin
      error_first_seen = 1'b0;
      if (!hreadyout && !(reset_seen && !fabric_reset_n)) begin
        protocol_faults++;
        $display("FAIL at %0t ps: hreadyout low outside the slave's data phase", $time);
      end
    end
    reset_seen = !fabric_reset_n;
  end

  // ------------------------------------------------------------------------
  // Stand-in ingress and core readiness
  // ------------------------------------------------------------------------
  typedef struct {
    logic [1:0]   table_sel;
    logic         all;
    logic [2:0]   target;
    logic [9:0]   address;
    logic [255:0] data;
  } table_write_t;

  table_write_t sent_writes[$];
  table_write_t held_write;
  bit           write_open      = 1'b0;
  bit           write_started   = 1'b0;
  int           starts_seen     = 0;
  bit           reset_noted     = 1'b0;
  int           starts_at_reset = 0;
  int           sent_at_reset   = 0;
  bit           ingress_stall   = 1'b0;
  bit           done_stall      = 1'b0;
  int           ingress_delay   = 0;
  int           ingress_wait    = 0;
  int           abandoned       = 0;
  int           stability_fault = 0;
  logic         done_last       = 1'b0;
  time          last_done_time  = 0;
  int           ready_count     = 0;

  initial begin
    tw_started      = 1'b0;
    tw_done         = 1'b0;
    core_ready      = 1'b0;
  end

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      ready_count = 0;
      core_ready <= 1'b0;
    end else if (ready_count < READY_DELAY) begin
      ready_count++;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // A write starts with a one-cycle tw_started, unless stalled, and is done
  // ingress_delay cycles later. It counts as started once the loader has
  // taken the pulse out of reset. The counts are noted at the first edge of
  // each core reset rather than when the pin falls, because the pin may
  // fall at an edge where this block still sends.
  always @(posedge core_clock) begin
    tw_done    <= 1'b0;
    tw_started <= 1'b0;
    if (done_last && tw_valid) begin
      stability_fault++;
      $display("FAIL at %0t ps: tw_valid still high after tw_done", $time);
    end
    done_last = tw_done;
    if (!core_reset_n && !reset_noted) begin
      starts_at_reset = starts_seen;
      sent_at_reset   = sent_writes.size();
    end
    reset_noted = !core_reset_n;
    if (!core_reset_n) begin
      if (write_open) begin
        abandoned++;
      end
      write_open    = 1'b0;
      write_started = 1'b0;
    end else if (tw_valid && !tw_done) begin
      if (!write_open) begin
        write_open           = 1'b1;
        held_write.table_sel = tw_table;
        held_write.all       = tw_all;
        held_write.target    = tw_target;
        held_write.address   = tw_address;
        held_write.data      = tw_data;
        ingress_wait         = ingress_delay;
      end else if (held_write.table_sel !== tw_table || held_write.all !== tw_all || held_write.target !== tw_target || held_write.address !== tw_address || held_write.data !== tw_data) begin
        stability_fault++;
        $display("FAIL at %0t ps: table write changed while tw_valid was high", $time);
      end
      if (tw_started) begin
        write_started = 1'b1;
        starts_seen++;
      end
      if (!write_started) begin
        if (!ingress_stall && !tw_started) begin
          tw_started <= 1'b1;
        end
      end else if (ingress_wait > 0) begin
        ingress_wait--;
      end else if (!ingress_stall && !done_stall) begin
        tw_done <= 1'b1;
        sent_writes.push_back(held_write);
        write_open     = 1'b0;
        write_started  = 1'b0;
        last_done_time = $time;
      end
    end else if (write_open && !tw_valid) begin
      abandoned++;
      write_open    = 1'b0;
      write_started = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Event pulses and counter model
  // ------------------------------------------------------------------------
  int unsigned events_model    = 0;
  int unsigned malformed_model = 0;
  int unsigned overflow_model  = 0;

  bit pulse_on    = 1'b0;
  bit pulse_always = 1'b0;
  int pulse_percent = 0;

  always @(posedge core_clock) begin
    event_accepted  <= pulse_on && (pulse_always || random_below(100) < pulse_percent);
    event_malformed <= pulse_on && (pulse_always || random_below(100) < pulse_percent);
    event_overflow  <= pulse_on && (pulse_always || random_below(100) < pulse_percent);
  end

  task automatic pulse_events(int cycles, int percent, bit every_cycle);
    pulse_percent = percent;
    pulse_always  = every_cycle;
    pulse_on      = 1'b1;
    repeat (cycles) @(posedge core_clock);
    pulse_on = 1'b0;
    repeat (2) @(posedge core_clock);
  endtask

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      events_model    = 0;
      malformed_model = 0;
      overflow_model  = 0;
    end else begin
      events_model    = events_model + 32'(event_accepted);
      malformed_model = malformed_model + 32'(event_malformed);
      overflow_model  = overflow_model + 32'(event_overflow);
    end
  end

  // ------------------------------------------------------------------------
  // Register model and common sequences
  // ------------------------------------------------------------------------
  logic [31:0] stage_model [8];
  int          errors_model = 0;

  always @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      errors_model = 0;
    end
  end

  task automatic write_counted(logic [15:0] address, logic [31:0] data, logic expected, string what);
    bus_write_expect(address, data, expected, what);
    if (expected) begin
      errors_model++;
    end
  endtask

  task automatic load_stage(string what);
    for (int word = 0; word < 8; word++) begin
      stage_model[word] = random_word();
      bus_write_expect(16'(4 * word), stage_model[word], 1'b0, what);
    end
  endtask

  function automatic logic [31:0] random_command();
    logic [31:0] command = random_word();
    command[31:16] = 16'd0;
    command[15:14] = 2'(random_below(3));
    return command;
  endfunction

  function automatic bit write_matches(table_write_t write, logic [31:0] command);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = stage_model[word];
    end
    return write.table_sel === command[15:14] && write.all === command[13] && write.target === command[12:10] && write.address === command[9:0] && write.data === data;
  endfunction

  task automatic wait_status_clear(logic [31:0] mask, int limit, string what);
    logic [31:0] status;
    int          polls = 0;
    read_status(status);
    while ((status & mask) != 0 && polls < limit) begin
      read_status(status);
      polls++;
    end
    check((status & mask) == 0, $sformatf("%s: STATUS %08h never cleared %08h", what, status, mask));
  endtask

  task automatic wait_core_ready(string what);
    wait_status_clear(STATUS_CORE_RESET, 200, what);
  endtask

  task automatic pulse_core_reset(int length_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length_ps);
    fabric_rst_n = 1'b0;
    #(length_ps);
    fabric_rst_n = 1'b1;
  endtask

  // Time from each tw_done to the fabric side's busy going low
  time busy_release_max = 0;
  bit  busy_seen        = 1'b0;

  always @(negedge u_ahb_slave.status_busy) begin
    if (last_done_time != 0 && ($time - last_done_time) > busy_release_max && ($time - last_done_time) < 100000) begin
      busy_release_max = $time - last_done_time;
    end
  end

  // Interval between counter snapshots taken on the fabric side
  time snapshot_last        = 0;
  time snapshot_period_max  = 0;

  always @(posedge fabric_clock) begin
    if (!fabric_reset_n || !core_running) begin
      snapshot_last = 0;
    end else if (u_ahb_slave.snapshot_take) begin
      if (snapshot_last != 0 && ($time - snapshot_last) > snapshot_period_max && ($time - snapshot_last) < 200000) begin
        snapshot_period_max = $time - snapshot_last;
      end
      snapshot_last = $time;
    end
  end

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] status;
    bus_read_expect(ADDRESS_ID, 32'h4D54_0100 + 32'(LANES), "ID");
    read_status(status);
    check(status == 32'd0, $sformatf("STATUS after reset is %08h", status));
    bus_read_expect(ADDRESS_COMMAND, 32'd0, "COMMAND after reset");
    bus_read_expect(ADDRESS_ERRORS, 32'd0, "ERRORS after reset");
    bus_read_expect(16'h3C, 32'd0, "unlisted 0x3C");
    bus_read_expect(16'h0100, 32'd0, "unlisted 0x100");
    bus_read_expect(16'h4000, 32'd0, "unlisted 0x4000");
    bus_write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0, "write to STATUS");
    bus_write_expect(ADDRESS_ID, 32'h0, 1'b0, "write to ID");
    bus_write_expect(16'h3C, 32'h1, 1'b0, "write to unlisted");
    bus_read_expect(ADDRESS_ID, 32'h4D54_0100 + 32'(LANES), "ID after write");
    read_status(status);
    check(status == 32'd0, "STATUS unchanged by a write");
    load_stage("staging load");
    for (int word = 0; word < 8; word++) begin
      bus_read_expect(16'(4 * word), stage_model[word], "staging read back");
    end
  endtask

  task automatic test_commands(int count);
    logic [31:0] command;
    logic [31:0] status;
    for (int index = 0; index < count; index++) begin
      int sent_before = sent_writes.size();
      ingress_delay = int'(random_below(12));
      load_stage("command staging");
      command = random_command();
      bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND");
      read_status(status);
      check((status & STATUS_BUSY) != 0, "busy set by the COMMAND write");
      bus_read_expect(ADDRESS_COMMAND, command, "COMMAND read back");
      wait_status_clear(STATUS_BUSY, 100, "command completion");
      check(sent_writes.size() == sent_before + 1, $sformatf("command %0d sent %0d writes", index, sent_writes.size() - sent_before));
      if (sent_writes.size() == sent_before + 1) begin
        check(write_matches(sent_writes[sent_before], command), $sformatf("command %0d written whole", index));
      end
      read_status(status);
      check(status == 32'd0, $sformatf("STATUS %08h after command", status));
    end
  endtask

  task automatic test_errors();
    logic [31:0] command;
    logic [31:0] status;
    int          id;
    int          sent_before;

    // sizes and alignment
    id = submit(1'b0, 1'b0, ADDRESS_ID, 3'd0, 32'd0);
    wait_done(id);
    check(response_of[id] === 1'b1, "byte read gives ERROR");
    errors_model++;
    id = submit(1'b0, 1'b1, 16'h04, 3'd1, 32'hDEAD_BEEF);
    wait_done(id);
    check(response_of[id] === 1'b1, "halfword write gives ERROR");
    errors_model++;
    id = submit(1'b0, 1'b1, 16'h08, 3'd3, 32'hDEAD_BEEF);
    wait_done(id);
    check(response_of[id] === 1'b1, "doubleword write gives ERROR");
    errors_model++;
    id = submit(1'b0, 1'b0, 16'h26, 3'd2, 32'd0);
    wait_done(id);
    check(response_of[id] === 1'b1, "unaligned read gives ERROR");
    errors_model++;
    id = submit(1'b0, 1'b1, 16'h01, 3'd2, 32'hDEAD_BEEF);
    wait_done(id);
    check(response_of[id] === 1'b1, "unaligned write gives ERROR");
    errors_model++;
    for (int word = 0; word < 8; word++) begin
      bus_read_expect(16'(4 * word), stage_model[word], "staging unchanged by refused writes");
    end

    // table_sel 3
    sent_before = sent_writes.size();
    write_counted(ADDRESS_COMMAND, 32'h0000_C123, 1'b1, "COMMAND with table 3");
    read_status(status);
    check(status == 32'd0, $sformatf("no command started by table 3, STATUS %08h", status));
    repeat (40) @(posedge fabric_clock);
    check(sent_writes.size() == sent_before, "table 3 sends nothing");

    // writes while busy
    ingress_stall = 1'b1;
    ingress_delay = 0;
    load_stage("busy staging");
    command = random_command();
    bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND before busy");
    write_counted(16'h00, 32'h1111_1111, 1'b1, "staging write while busy");
    write_counted(16'h1C, 32'h2222_2222, 1'b1, "last staging write while busy");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while busy");
    bus_write_expect(ADDRESS_STATUS, 32'h0, 1'b0, "read-only write while busy");
    bus_read_expect(16'h00, stage_model[0], "staging read while busy");
    bus_read_expect(ADDRESS_COMMAND, command, "COMMAND read while busy");
    read_status(status);
    check(status == STATUS_BUSY, $sformatf("STATUS %08h while stalled", status));
    ingress_stall = 1'b0;
    wait_status_clear(STATUS_BUSY, 100, "stalled command");
    check(sent_writes.size() == sent_before + 1 && write_matches(sent_writes[sent_writes.size() - 1], command), "stalled command written whole");

    // writes while the core is in reset
    core_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clock);
    read_status(status);
    check(status == STATUS_CORE_RESET, $sformatf("STATUS %08h during core reset", status));
    write_counted(16'h08, 32'h3333_3333, 1'b1, "staging write during core reset");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND during core reset");
    core_rst_n = 1'b1;
    read_status(status);
    check(status == STATUS_CORE_RESET, $sformatf("STATUS %08h while core not ready", status));
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while core not ready");
    wait_core_ready("core ready after reset");
    bus_read_expect(16'h08, stage_model[2], "staging kept through refused writes");
    check(sent_writes.size() == sent_before + 1, "refused commands send nothing");
    bus_read_expect(ADDRESS_ERRORS, 32'(errors_model), "ERRORS count");
  endtask

  // A core reset alone at each point of a pending command
  task automatic test_core_reset_pending();
    logic [31:0] command;
    logic [31:0] status;
    int          sent_before;
    int          starts_before;
    int          started;
    int          sent;
    int          resets_in_write = 0;
    int          resets_after_done = 0;
    int          id;

    for (int offset = 0; offset < 60; offset++) begin
      bit stalled = offset < 12;
      ingress_stall = stalled;
      ingress_delay = stalled ? 0 : int'(random_below(8));
      load_stage("core reset staging");
      sent_before   = sent_writes.size();
      starts_before = starts_seen;
      command = random_command();
      id = submit(1'b0, 1'b1, ADDRESS_COMMAND, 3'd2, command);
      if (stalled) begin
        repeat (offset) @(posedge fabric_clock);
        #(1 + random_below(FABRIC_PS));
      end else begin
        #(1 + (offset - 12) * 700 + random_below(700));
      end
      core_reset_states[handshake_state()]++;
      pulse_core_reset(CORE_RESET_PS);
      started = starts_at_reset - starts_before;
      sent    = sent_at_reset - sent_before;
      wait_done(id);
      ingress_stall = 1'b0;
      wait_core_ready("core ready after reset");
      wait_status_clear(STATUS_BUSY, 100, "busy after core reset");
      read_status(status);
      if (response_of[id] === 1'b1) begin
        errors_model++;
        check(sent_writes.size() == sent_before && (status & STATUS_BUSY) == 0, $sformatf("refused COMMAND at offset %0d: STATUS %08h, %0d writes", offset, status, sent_writes.size() - sent_before));
      end else if (started == 0) begin
        check(status == STATUS_ABORTED, $sformatf("offset %0d: STATUS %08h, expected aborted", offset, status));
        check(sent_writes.size() == sent_before, $sformatf("offset %0d: aborted command sent %0d writes", offset, sent_writes.size() - sent_before));
      end else begin
        // A started write is sent again after the reset unless the
        // handshake had closed, so one that was done may go out twice.
        check(status == 32'd0, $sformatf("offset %0d: STATUS %08h after a started write, expected not aborted", offset, status));
        if (sent == 0) begin
          resets_in_write++;
          check(sent_writes.size() == sent_before + 1, $sformatf("offset %0d: started write sent %0d times after the reset", offset, sent_writes.size() - sent_before));
        end else begin
          resets_after_done++;
        end
        for (int write = sent_before; write < sent_writes.size(); write++) begin
          check(write_matches(sent_writes[write], command), $sformatf("offset %0d: write %0d whole", offset, write - sent_before));
        end
      end
      repeat (60) @(posedge core_clock);
      check(sent_writes.size() <= sent_before + 2 && !tw_valid, $sformatf("offset %0d: no replay after core reset", offset));
    end
    check(resets_in_write > 0, $sformatf("core reset hit %0d writes between start and done", resets_in_write));
    $display("FIGURE core_reset_in_write %0d", resets_in_write);
    $display("FIGURE core_reset_after_done %0d", resets_after_done);

    foreach (core_reset_states[state]) begin
      if (state == 4 || state == 6 || state == 7 || state == 3) begin
        check(core_reset_states[state] > 0, $sformatf("core reset hit handshake state %03b", 3'(state)));
      end
    end

    // the next command clears aborted
    ingress_delay = 2;
    load_stage("after abort staging");
    command = random_command();
    sent_before = sent_writes.size();
    bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND after abort");
    read_status(status);
    check(status == STATUS_BUSY, $sformatf("aborted cleared by the next command, STATUS %08h", status));
    wait_status_clear(STATUS_BUSY, 100, "command after abort");
    check(sent_writes.size() == sent_before + 1 && write_matches(sent_writes[sent_before], command), "command after abort written whole");
  endtask

  // Handshake state {request, taken, sent} seen when each reset was asserted
  int fabric_reset_states [8];
  int core_reset_states [8];

  function automatic int handshake_state();
    return {29'd0, command_request, command_taken, command_sent};
  endfunction

  // A fabric reset alone at each fabric cycle from the COMMAND write on, with
  // a staging write queued right behind the COMMAND
  task automatic test_fabric_reset_sweep();
    logic [31:0] command;
    logic [31:0] status;
    logic [31:0] expected [8];
    logic [31:0] value;
    int          sent_before;
    int          id;
    int          stage_id;

    for (int offset = 0; offset < 64; offset++) begin
      ingress_delay = int'(random_below(12));
      load_stage("fabric reset staging");
      expected = stage_model;
      sent_before = sent_writes.size();
      command = random_command();
      value = random_word();
      id = submit(1'b0, 1'b1, ADDRESS_COMMAND, 3'd2, command);
      stage_id = submit(1'b0, 1'b1, 16'h14, 3'd2, value);
      #(1 + offset * 700 + random_below(700));
      fabric_reset_states[handshake_state()]++;
      pulse_fabric_reset(FABRIC_RESET_PS);
      wait_done(id);
      wait_done(stage_id);
      if (response_of[stage_id] === 1'b1) begin
        errors_model++;
      end
      // first access after the reset ends
      bus_read_expect(16'h04, stage_model[1], "staging kept through fabric reset");
      wait_status_clear(STATUS_BUSY | STATUS_RECOVERING, 100, "handshake after fabric reset");
      if (response_of[id] === 1'b0) begin
        check(sent_writes.size() == sent_before + 1, $sformatf("offset %0d: accepted COMMAND sent %0d writes", offset, sent_writes.size() - sent_before));
      end else begin
        check(sent_writes.size() == sent_before, $sformatf("offset %0d: refused COMMAND sent %0d writes", offset, sent_writes.size() - sent_before));
      end
      if (sent_writes.size() == sent_before + 1) begin
        stage_model = expected;
        check(write_matches(sent_writes[sent_before], command), $sformatf("offset %0d: write whole, staging write %s", offset, response_of[stage_id] ? "refused" : "taken"));
      end
      if (response_of[stage_id] === 1'b0) begin
        stage_model[5] = value;
      end
      read_status(status);
      check(status == 32'd0, $sformatf("offset %0d: STATUS %08h after recovery", offset, status));
      for (int word = 0; word < 8; word++) begin
        bus_read_expect(16'(4 * word), stage_model[word], "staging after fabric reset");
      end
    end
    bus_read_expect(ADDRESS_COMMAND, 32'd0, "COMMAND reads 0 after fabric reset");
    foreach (fabric_reset_states[state]) begin
      if (state == 0 || state == 4 || state == 6 || state == 7 || state == 3) begin
        check(fabric_reset_states[state] > 0, $sformatf("fabric reset hit handshake state %03b", 3'(state)));
      end
    end
  endtask

  // A fabric reset while the core is still sending: recovering, then released
  task automatic test_recovering();
    logic [31:0] command;
    logic [31:0] status;
    int          sent_before;

    ingress_stall = 1'b1;
    load_stage("recovering staging");
    sent_before = sent_writes.size();
    command = random_command();
    bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND before fabric reset");
    repeat (8) @(posedge fabric_clock);
    pulse_fabric_reset(FABRIC_RESET_PS);
    read_status(status);
    check(status == STATUS_RECOVERING, $sformatf("STATUS %08h after fabric reset with the core sending", status));
    write_counted(16'h0C, 32'h4444_4444, 1'b1, "staging write while recovering");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while recovering");
    bus_read_expect(ADDRESS_ERRORS, 32'(errors_model), "ERRORS after fabric reset");
    ingress_stall = 1'b0;
    wait_status_clear(STATUS_RECOVERING | STATUS_BUSY, 100, "recovering clears");
    check(sent_writes.size() == sent_before + 1 && write_matches(sent_writes[sent_before], command), "taken write completes through fabric reset");
    bus_write_expect(16'h0C, 32'h5555_5555, 1'b0, "staging write after recovery");
    stage_model[3] = 32'h5555_5555;
  endtask

  // A started write through a fabric reset and then a core reset, the pins
  // never low together. The core side keeps only the started flag through
  // the core reset, and the fabric side must stay recovering until the
  // write has gone out again.
  task automatic test_started_resets();
    logic [31:0] command;
    logic [31:0] status;
    int          sent_before;
    int          starts_before;
    int          cycles = 0;
    time         reset_start;

    ingress_delay = 0;
    done_stall    = 1'b1;
    load_stage("started write staging");
    sent_before   = sent_writes.size();
    starts_before = starts_seen;
    command = random_command();
    bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND before the resets");
    while (starts_seen == starts_before && cycles < 200) begin
      @(posedge core_clock);
      cycles++;
    end
    check(starts_seen == starts_before + 1, "write started before the resets");

    // fabric reset: the core still holds the write
    pulse_fabric_reset(FABRIC_RESET_PS);
    read_status(status);
    check(status == STATUS_RECOVERING, $sformatf("STATUS %08h after fabric reset with the write started", status));

    // core reset: only the started flag is left
    reset_start = $time;
    core_rst_n  = 1'b0;
    repeat (4) @(posedge fabric_clock);
    check(command_started === 1'b1 && command_taken === 1'b0 && command_sent === 1'b0, "core reset leaves started alone");
    read_status(status);
    check(status == (STATUS_CORE_RESET | STATUS_RECOVERING), $sformatf("STATUS %08h during core reset with started alone, expected %08h", status, STATUS_CORE_RESET | STATUS_RECOVERING));
    write_counted(16'h08, random_word(), 1'b1, "staging write with started alone");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND with started alone");
    if ($time - reset_start < CORE_RESET_PS) begin
      #(CORE_RESET_PS - ($time - reset_start));
    end
    core_rst_n = 1'b1;

    // the core takes the write again although nothing requests it
    wait_core_ready("core ready after the second reset");
    read_status(status);
    check(status == STATUS_RECOVERING, $sformatf("STATUS %08h while the write is sent again", status));
    check(command_request === 1'b0, "request dropped by the fabric reset");
    write_counted(16'h08, random_word(), 1'b1, "staging write while the write is sent again");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while the write is sent again");
    done_stall = 1'b0;
    wait_status_clear(STATUS_RECOVERING | STATUS_BUSY, 100, "recovering after the write is sent again");
    check(starts_seen == starts_before + 2, $sformatf("write started %0d times", starts_seen - starts_before));
    check(sent_writes.size() == sent_before + 1 && write_matches(sent_writes[sent_before], command), "started write sent again whole after the core reset");
    read_status(status);
    check(status == 32'd0, $sformatf("STATUS %08h after the write is sent again", status));
    bus_read_expect(ADDRESS_ERRORS, 32'(errors_model), "ERRORS after the started write");
    for (int word = 0; word < 8; word++) begin
      bus_read_expect(16'(4 * word), stage_model[word], "staging kept through both refusals");
    end
  endtask

  // The stand-in holds started with taken and sent low, once after a fabric
  // reset and once after the request has ended
  task automatic test_started_alone();
    logic [31:0] command;
    logic [31:0] status;
    logic [31:0] value;
    int          cycles = 0;

    @(posedge core_clock);
    check(!loader_taken && !loader_sent && !loader_started && loader_running && !command_request, "handshake idle before the stand-in takes it");
    core_model_on = 1'b1;

    // recovering while started is high
    model_started <= 1'b1;
    repeat (4) @(posedge fabric_clock);
    pulse_fabric_reset(FABRIC_RESET_PS);
    read_status(status);
    check(status == STATUS_RECOVERING, $sformatf("STATUS %08h after fabric reset, started alone", status));
    write_counted(16'h18, random_word(), 1'b1, "staging write while recovering, started alone");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while recovering, started alone");
    repeat (20) @(posedge fabric_clock);
    read_status(status);
    check(status == STATUS_RECOVERING, $sformatf("STATUS %08h later, started alone", status));
    bus_read_expect(16'h18, stage_model[6], "staging unchanged while recovering");
    @(posedge core_clock);
    model_started <= 1'b0;
    wait_status_clear(STATUS_RECOVERING, 20, "recovering once started falls");
    read_status(status);
    check(status == 32'd0, $sformatf("STATUS %08h once started falls", status));
    value = random_word();
    bus_write_expect(16'h18, value, 1'b0, "staging write once recovered");
    stage_model[6] = value;

    // busy after the request has ended while started is high
    command = random_command();
    bus_write_expect(ADDRESS_COMMAND, command, 1'b0, "COMMAND to the stand-in");
    @(posedge core_clock);
    model_taken   <= 1'b1;
    model_started <= 1'b1;
    repeat (3) @(posedge core_clock);
    model_sent <= 1'b1;
    while (command_request && cycles < 40) begin
      @(posedge fabric_clock);
      cycles++;
    end
    check(!command_request, "request ends on sent");
    @(posedge core_clock);
    model_taken <= 1'b0;
    model_sent  <= 1'b0;
    repeat (4) @(posedge fabric_clock);
    read_status(status);
    check(status == STATUS_BUSY, $sformatf("STATUS %08h after the request ended, started alone", status));
    write_counted(16'h18, random_word(), 1'b1, "staging write while busy, started alone");
    write_counted(ADDRESS_COMMAND, random_command(), 1'b1, "COMMAND while busy, started alone");
    read_status(status);
    check(status == STATUS_BUSY, $sformatf("STATUS %08h still busy, started alone", status));
    @(posedge core_clock);
    model_started <= 1'b0;
    wait_status_clear(STATUS_BUSY, 20, "busy once started falls");
    read_status(status);
    check(status == 32'd0, $sformatf("STATUS %08h once started falls after the request", status));
    bus_read_expect(16'h18, stage_model[6], "staging unchanged while busy");
    bus_read_expect(ADDRESS_ERRORS, 32'(errors_model), "ERRORS after the stand-in");

    @(posedge core_clock);
    core_model_on = 1'b0;
  endtask

  // Address phases that complete while the synchronized fabric reset is low
  task automatic test_phase_in_reset();
    logic [31:0] data;
    int          other_id;
    int          id;
    int          held_before;

    other_random = 1'b0;
    for (int offset = -6; offset < 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] value = random_word();
        held_before = held_in_reset;
        #(1 + random_below(FABRIC_PS));
        fork
          pulse_fabric_reset(FABRIC_RESET_PS);
          begin
            repeat (8 + offset) @(posedge fabric_clock);
            other_id = submit(1'b1, 1'b1, 16'h0, 3'd2, 32'd0);
            if (kind == 0) begin
              id = submit(1'b0, 1'b1, 16'h10, 3'd2, value);
            end else begin
              id = submit(1'b0, 1'b0, 16'h10, 3'd2, 32'd0);
            end
          end
        join
        wait_done(other_id);
        wait_done(id);
        check(response_of[id] === 1'b0, $sformatf("offset %0d kind %0d: OKAY", offset, kind));
        if (kind == 0) begin
          stage_model[4] = value;
        end else begin
          check(read_data_of[id] === stage_model[4], $sformatf("offset %0d: read during reset sync gave %08h", offset, read_data_of[id]));
        end
        bus_read_expect(16'h10, stage_model[4], "staging after held phase");
        if (offset <= -2) begin
          check(held_in_reset > held_before, $sformatf("offset %0d kind %0d: data phase held in reset", offset, kind));
        end
      end
    end
    other_random = 1'b1;

    // traffic that runs straight through a fabric reset
    for (int round = 0; round < 4; round++) begin
      int ids [16];
      for (int index = 0; index < 16; index++) begin
        ids[index] = submit(index % 3 == 0, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
      end
      repeat (3 + round) @(posedge fabric_clock);
      #(1 + random_below(FABRIC_PS));
      pulse_fabric_reset(FABRIC_RESET_PS);
      for (int index = 0; index < 16; index++) begin
        wait_done(ids[index]);
        if (index % 3 != 0) begin
          check(response_of[ids[index]] === 1'b0 && read_data_of[ids[index]] === 32'h4D54_0100 + 32'(LANES), $sformatf("read %0d across fabric reset", index));
        end
      end
    end
    check(held_in_reset > 0, $sformatf("%0d fabric cycles held in reset", held_in_reset));
  endtask

  task automatic test_counters();
    logic [31:0] status;
    pulse_events(2000, 30, 1'b0);
    repeat (40) @(posedge fabric_clock);
    bus_read_expect(ADDRESS_EVENTS, events_model, "EVENTS");
    bus_read_expect(ADDRESS_MALFORMED, 32'(malformed_model[15:0]), "MALFORMED");
    bus_read_expect(ADDRESS_OVERFLOW, 32'(overflow_model[15:0]), "OVERFLOW");

    // fabric reset alone keeps the counters, first access right after it
    pulse_fabric_reset(FABRIC_RESET_PS);
    bus_read_expect(ADDRESS_EVENTS, events_model, "EVENTS after fabric reset");
    bus_read_expect(ADDRESS_ERRORS, 32'd0, "ERRORS cleared by fabric reset");

    // core reset alone clears them
    core_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clock);
    bus_read_expect(ADDRESS_EVENTS, 32'd0, "EVENTS during core reset");
    core_rst_n = 1'b1;
    wait_core_ready("core ready");
    bus_read_expect(ADDRESS_EVENTS, 32'd0, "EVENTS after core reset");
    bus_read_expect(ADDRESS_MALFORMED, 32'd0, "MALFORMED after core reset");
    bus_read_expect(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW after core reset");

    // 16-bit counters wrap
    pulse_events(65536 + 7, 0, 1'b1);
    repeat (40) @(posedge fabric_clock);
    bus_read_expect(ADDRESS_MALFORMED, 32'(malformed_model[15:0]), "MALFORMED wraps");
    bus_read_expect(ADDRESS_OVERFLOW, 32'(overflow_model[15:0]), "OVERFLOW wraps");
    bus_read_expect(ADDRESS_EVENTS, events_model, "EVENTS past 16 bits");
    read_status(status);
    check(status == 32'd0, "STATUS after counters");
  endtask

  // Both resets together at the minimum length, during a command
  task automatic test_both_resets();
    logic [31:0] command;
    int          sent_before;
    int          starts_before;
    for (int offset = 0; offset < 12; offset++) begin
      ingress_delay = int'(random_below(6));
      load_stage("both resets staging");
      sent_before   = sent_writes.size();
      starts_before = starts_seen;
      command = random_command();
      void'(submit(1'b0, 1'b1, ADDRESS_COMMAND, 3'd2, command));
      repeat (offset) @(posedge fabric_clock);
      #(1 + random_below(FABRIC_PS));
      fork
        pulse_core_reset(CORE_RESET_PS);
        pulse_fabric_reset(FABRIC_RESET_PS);
      join
      check(command_started === 1'b0, $sformatf("offset %0d: started cleared by both resets", offset));
      wait_core_ready("core ready after both resets");
      wait_status_clear(STATUS_BUSY | STATUS_RECOVERING, 100, "idle after both resets");
      check(sent_writes.size() == sent_at_reset, $sformatf("offset %0d: no write sent again after both resets, %0d started before", offset, starts_at_reset - starts_before));
      check(sent_writes.size() <= sent_before + 1, "at most one write after both resets");
      if (sent_writes.size() == sent_before + 1) begin
        check(write_matches(sent_writes[sent_before], command), "write whole after both resets");
      end
      bus_read_expect(ADDRESS_EVENTS, 32'd0, "EVENTS after both resets");
    end
    test_commands(2);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end

    // both resets at the minimum length from power-up
    #(CORE_RESET_PS);
    fork
      core_rst_n = 1'b1;
      begin
        #(FABRIC_RESET_PS - CORE_RESET_PS);
        fabric_rst_n = 1'b1;
      end
    join
    check(partition_rst_n == 8'h00, "partition resets low just after release");
    monitor_on = 1'b1;
    repeat (3) @(posedge fabric_clock);
    check(!$isunknown({hreadyout, hresp, hrdata, core_reset_n, fabric_reset_n, partition_rst_n}), "bus outputs and resets known after reset");
    check(!$isunknown({tw_valid, command_request, command_taken, command_sent, core_running, snapshot_request, snapshot_ack}), "handshake known after reset");
    check(both_reset_n === 1'b1 && command_started === 1'b0, "started flag clear after power-up");
    wait_core_ready("core ready after power-up");

    test_registers();
    test_commands(20);
    test_errors();
    test_core_reset_pending();
    test_fabric_reset_sweep();
    test_recovering();
    test_started_resets();
    test_started_alone();
    test_phase_in_reset();
    test_counters();
    test_both_resets();

    repeat (20) @(posedge fabric_clock);
    check(protocol_faults == 0, $sformatf("%0d bus protocol faults", protocol_faults));
    check(stability_fault == 0, $sformatf("%0d table write stability faults", stability_fault));
    for (int state = 0; state < 8; state++) begin
      $display("FIGURE reset_in_state_%03b fabric %0d core %0d", 3'(state), fabric_reset_states[state], core_reset_states[state]);
    end
    $display("FIGURE writes_sent %0d", sent_writes.size());
    $display("FIGURE writes_abandoned %0d", abandoned);
    $display("FIGURE cycles_held_in_reset %0d", held_in_reset);
    $display("FIGURE done_to_busy_clear_ps %0t", busy_release_max);
    $display("FIGURE snapshot_period_max_ps %0t", snapshot_period_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
