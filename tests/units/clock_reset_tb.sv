// ============================================================================
// clock_reset_tb.sv : clock selects, reset synchronizers, partition resets
// ============================================================================

module clock_reset_tb;

  localparam int CORE_HALF_PS   = 500;
  localparam int FABRIC_HALF_PS = 1251;
  localparam int TEST_HALF_PS   = 2500;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic       core_clk     = 1'b0;
  logic       fabric_clk   = 1'b0;
  logic       test_clk_0   = 1'b0;
  logic       test_mode    = 1'b0;
  logic       core_rst_n   = 1'b0;
  logic       fabric_rst_n = 1'b0;
  logic       core_clock;
  logic       fabric_clock;
  logic       core_reset_n;
  logic       fabric_reset_n;
  logic       both_reset_n;
  logic [7:0] partition_rst_n;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(211);
    forever #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(97);
    forever #(TEST_HALF_PS) test_clk_0 = ~test_clk_0;
  end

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

  logic mux_clock_0;
  logic mux_clock_1;
  logic mux_select;
  logic mux_out;

  clock_mux u_clock_mux (
    .clock_0   (mux_clock_0),
    .clock_1   (mux_clock_1),
    .select    (mux_select),
    .clock_out (mux_out)
  );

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
  // Edge counters and reset history
  // ------------------------------------------------------------------------
  int  core_edges   = 0;
  int  fabric_edges = 0;
  int  partition_low_cycles [8];
  int  partition_low_min    [8];
  bit  clock_fault  = 1'b0;

  always @(posedge core_clock) begin
    core_edges++;
  end

  always @(posedge fabric_clock) begin
    fabric_edges++;
  end

  always @(posedge core_clock) begin
    for (int partition = 0; partition < 8; partition++) begin
      if (!partition_rst_n[partition]) begin
        partition_low_cycles[partition]++;
      end else if (partition_low_cycles[partition] != 0) begin
        if (partition_low_min[partition] == 0 || partition_low_cycles[partition] < partition_low_min[partition]) begin
          partition_low_min[partition] = partition_low_cycles[partition];
        end
        partition_low_cycles[partition] = 0;
      end
    end
  end

  // both_reset_n against the pins, in every mode
  int both_falls = 0;
  bit both_fault = 1'b0;

  // a fall with both pins low is expected, at power-up too
  always @(negedge both_reset_n) begin
    if (core_rst_n || fabric_rst_n) begin
      both_falls++;
    end
  end

  always @(core_rst_n or fabric_rst_n or posedge core_clock) begin
    #(1);
    if (!core_rst_n && !fabric_rst_n && both_reset_n !== 1'b0 && !both_fault) begin
      both_fault = 1'b1;
      $display("first fault at %0t ps: both pins low but both_reset_n is %b", $time, both_reset_n);
    end
  end

  // the root selects follow their sources just after every change
  always @(core_clk or fabric_clk or test_clk_0 or test_mode) begin
    #(1);
    if (core_clock !== (test_mode ? test_clk_0 : core_clk)) begin
      clock_fault = 1'b1;
    end
    if (fabric_clock !== (test_mode ? test_clk_0 : fabric_clk)) begin
      clock_fault = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------
  task automatic test_mux_table();
    for (int code = 0; code < 8; code++) begin
      mux_clock_0 = code[0];
      mux_clock_1 = code[1];
      mux_select  = code[2];
      #(1);
      check(mux_out === (code[2] ? code[1] : code[0]), $sformatf("clock_mux select %0d inputs %0d %0d", code[2], code[1], code[0]));
    end
  endtask

  task automatic test_core_release();
    int edges;
    // asynchronous assertion, between edges
    @(posedge core_clk);
    #(CORE_HALF_PS / 3);
    core_rst_n = 1'b0;
    #(1);
    check(core_reset_n === 1'b0, "core reset asserts without a clock edge");
    #(20000);

    // release after exactly two edges
    #(CORE_HALF_PS / 2);
    core_rst_n = 1'b1;
    edges = core_edges;
    wait (core_edges == edges + 1);
    #(1);
    check(core_reset_n === 1'b0, "core reset still low after one edge");
    wait (core_edges == edges + 2);
    #(1);
    check(core_reset_n === 1'b1, "core reset released after two edges");
    check(partition_rst_n === 8'h00, "partition resets still low at release");
    wait (core_edges == edges + 3);
    #(1);
    check(partition_rst_n === 8'h00, "partition resets low one edge after release");
    wait (core_edges == edges + 4);
    #(1);
    check(partition_rst_n === 8'hFF, "partition resets released two edges after the core reset");
    for (int partition = 0; partition < 8; partition++) begin
      check(partition_low_min[partition] >= 20, $sformatf("partition %0d reset held %0d cycles", partition, partition_low_min[partition]));
    end
  endtask

  task automatic test_fabric_release();
    int edges;
    @(posedge fabric_clk);
    #(FABRIC_HALF_PS / 2);
    fabric_rst_n = 1'b0;
    #(1);
    check(fabric_reset_n === 1'b0, "fabric reset asserts without a clock edge");
    #(8 * 2 * FABRIC_HALF_PS);
    fabric_rst_n = 1'b1;
    edges = fabric_edges;
    wait (fabric_edges == edges + 1);
    #(1);
    check(fabric_reset_n === 1'b0, "fabric reset still low after one edge");
    wait (fabric_edges == edges + 2);
    #(1);
    check(fabric_reset_n === 1'b1, "fabric reset released after two edges");
    check(core_reset_n === 1'b1, "core reset unaffected by the fabric reset");
  endtask

  task automatic test_short_pulse();
    // a pulse between two edges still resets the whole pipeline
    @(posedge core_clk);
    #(100);
    core_rst_n = 1'b0;
    #(200);
    core_rst_n = 1'b1;
    #(1);
    check(core_reset_n === 1'b0, "short pulse caught asynchronously");
    repeat (2) @(posedge core_clock);
    #(1);
    check(core_reset_n === 1'b1, "short pulse released after two edges");
    check(partition_rst_n === 8'h00, "short pulse reaches the partition pipeline");
    repeat (2) @(posedge core_clock);
    #(1);
    check(partition_rst_n === 8'hFF, "partition pipeline released");
  endtask

  // Pins low together, in either order, released by either pin
  task automatic test_both_overlap();
    int edges;
    for (int order = 0; order < 4; order++) begin
      bit core_first   = order[0];
      bit core_release = order[1];
      @(posedge core_clk);
      #(CORE_HALF_PS / 3);
      if (core_first) begin
        core_rst_n = 1'b0;
      end else begin
        fabric_rst_n = 1'b0;
      end
      #(1);
      check(both_reset_n === 1'b1, $sformatf("order %0d: both reset high with one pin low", order));
      #(3000 + 97 * order);
      if (core_first) begin
        fabric_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      #(1);
      check(both_reset_n === 1'b0, $sformatf("order %0d: both reset asserts without a clock edge", order));
      #(20000);

      @(posedge core_clk);
      #(CORE_HALF_PS / 2);
      if (core_release) begin
        core_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
      end
      edges = core_edges;
      wait (core_edges == edges + 1);
      #(1);
      check(both_reset_n === 1'b0, $sformatf("order %0d: both reset still low after one core edge", order));
      wait (core_edges == edges + 2);
      #(1);
      check(both_reset_n === 1'b1, $sformatf("order %0d: both reset released two core edges after the first pin rises", order));
      #(5000);
      core_rst_n   = 1'b1;
      fabric_rst_n = 1'b1;
      repeat (4) @(posedge core_clock);
      #(1);
      check(both_reset_n === 1'b1, $sformatf("order %0d: both reset stays high after the second pin rises", order));
    end

    // an overlap shorter than a core cycle, between two edges
    @(posedge core_clk);
    #(100);
    core_rst_n = 1'b0;
    #(50);
    fabric_rst_n = 1'b0;
    #(150);
    fabric_rst_n = 1'b1;
    #(1);
    check(both_reset_n === 1'b0, "short overlap caught asynchronously");
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clock);
    #(1);
    check(both_reset_n === 1'b1, "short overlap released after two edges");
    repeat (4) @(posedge core_clock);
  endtask

  // One pin falls after the other has risen, so the pins are never low
  // together and both_reset_n must not fall
  task automatic test_both_sequential();
    int falls_before = both_falls;
    for (int gap = 0; gap < 8; gap++) begin
      int gap_ps = (gap == 0) ? 1 : (gap == 1) ? 2 * CORE_HALF_PS : 137 * gap;
      @(posedge core_clk);
      #(37 * gap);
      if (gap[0]) begin
        core_rst_n = 1'b0;
        #(20000);
        core_rst_n = 1'b1;
        #(gap_ps);
        fabric_rst_n = 1'b0;
        #(20000);
        fabric_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b0;
        #(20000);
        fabric_rst_n = 1'b1;
        #(gap_ps);
        core_rst_n = 1'b0;
        #(20000);
        core_rst_n = 1'b1;
      end
      repeat (4) @(posedge core_clock);
      check(both_reset_n === 1'b1 && both_falls == falls_before, $sformatf("gap %0d ps: both reset stayed high, %0d falls", gap_ps, both_falls - falls_before));
    end
    repeat (4) @(posedge core_clock);
  endtask

  task automatic test_bypass();
    test_mode = 1'b1;
    #(3 * TEST_HALF_PS);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b1;
    #(1);
    check(core_reset_n === 1'b0 && fabric_reset_n === 1'b1, "test mode: core reset follows its pin");
    check(both_reset_n === 1'b1, "test mode: both reset high with the fabric pin high");
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b0;
    #(1);
    check(core_reset_n === 1'b1 && fabric_reset_n === 1'b0, "test mode: fabric reset follows its pin");
    check(both_reset_n === 1'b1, "test mode: both reset high with the core pin high");
    fabric_rst_n = 1'b1;
    #(1);
    check(fabric_reset_n === 1'b1, "test mode: fabric reset released with its pin");
    check(both_reset_n === 1'b1, "test mode: both reset high with both pins high");

    // both reset is the OR of the pins, with no clock edge
    for (int code = 0; code < 8; code++) begin
      @(posedge test_clk_0);
      #(TEST_HALF_PS / 2);
      core_rst_n   = code[0];
      fabric_rst_n = code[1];
      #(1);
      check(both_reset_n === (code[0] | code[1]), $sformatf("test mode: both reset %b with pins core %b fabric %b", both_reset_n, code[0], code[1]));
      #(10);
      if (code[2]) begin
        core_rst_n   = ~code[0];
        fabric_rst_n = ~code[1];
        #(1);
        check(both_reset_n === (~code[0] | ~code[1]), $sformatf("test mode: both reset %b after both pins turn", both_reset_n));
      end
    end
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // the partition pipeline runs on test_clk_0 in test modes
    core_rst_n = 1'b0;
    #(1);
    repeat (2) @(posedge test_clk_0);
    #(1);
    check(partition_rst_n === 8'h00, "test mode: partition resets follow on test_clk_0");
    core_rst_n = 1'b1;
    repeat (2) @(posedge test_clk_0);
    #(1);
    check(partition_rst_n === 8'hFF, "test mode: partition resets released on test_clk_0");
    #(10 * TEST_HALF_PS);
    test_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    test_mux_table();
    #(20000);
    check(both_reset_n === 1'b0, "both reset low at power-up");
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (6) @(posedge core_clock);
    check(core_reset_n === 1'b1 && fabric_reset_n === 1'b1 && partition_rst_n === 8'hFF, "both resets released after power-up");
    check(both_reset_n === 1'b1, "both reset released after power-up");

    test_core_release();
    test_fabric_release();
    test_short_pulse();
    check(both_reset_n === 1'b1 && both_falls == 0, $sformatf("both reset never fell for one pin at a time, %0d falls", both_falls));
    test_both_overlap();
    test_both_sequential();
    test_bypass();
    repeat (10) @(posedge core_clock);
    check(!clock_fault, "root clock selects follow their sources");
    check(!both_fault, "both reset low whenever both pins are low");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
