// ============================================================================
// shift_top_tb.sv : scan shift through every chain of the matcher
// ============================================================================

`timescale 1ns / 1ps

module shift_top_tb;
  import matcher_pkg::*;

  localparam int      CHAINS      = 37;
  localparam realtime PERIOD      = 5.0;
  localparam realtime STAGGER     = 1.25;
  localparam int      STOP_CYCLES = 32;

  typedef logic [1:0] group_list_t [CHAINS];

  // Partition p owns chains 4p to 4p+3, the top's flops the rest
  function automatic group_list_t chain_groups();
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_groups[chain] = chain < 4 * PARTITIONS ? SHIFT_GROUP[chain / 4] : 2'd0;
    end
  endfunction

  localparam group_list_t CHAIN_GROUP = chain_groups();

  logic [3:0]        test_clock;
  logic              test_mode;
  logic              scan_en;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] probe_in;
  wire  [CHAINS-1:0] finished;
  wire  [CHAINS-1:0] passed;
  wire  [3:0]        stop_passed [CHAINS];
  logic [3:0]        running;
  int                stopped;

  matcher dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .fabric_clk   (1'b0),
    .fabric_rst_n (1'b1),
    .event_valid  (1'b0),
    .event_ready  (),
    .event_last   (1'b0),
    .event_data   ('0),
    .match_valid  (),
    .match_ready  (1'b1),
    .match_data   (),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       ('0),
    .hprot        ('0),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       ('0),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_clk_0   (test_clock[0]),
    .test_clk_1   (test_clock[1]),
    .test_clk_2   (test_clock[2]),
    .test_clk_3   (test_clock[3]),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "chains.svh"

  // --------------------------------------------------------------------------
  // Shift mode, then the staggered test clocks
  // --------------------------------------------------------------------------
  // scan_en is set while every test clock is stopped low, and each group's
  // clock starts 1.25 ns after the one before it. A group whose running bit
  // is low skips its rising edges and stays low.
  initial begin
    test_clock = '0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    running    = '1;
    stopped    = -1;
  end

  for (genvar group = 0; group < 4; group++) begin : g_clock
    initial begin
      #(2 * PERIOD + group * STAGGER);
      forever begin
        test_clock[group] = running[group];
        #(PERIOD / 2);
        test_clock[group] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stopped clocks
  // --------------------------------------------------------------------------
  // After the length part each group's clock in turn is stopped for
  // STOP_CYCLES periods while the other three run, then all four run until
  // the longest chain has unloaded. The running bits change 0.5 ns after a
  // rising edge of test_clk_0, clear of every group's edges.
  initial begin
    repeat (SHIFTS + 2) @(posedge test_clock[0]);
    #(PERIOD / 10);
    for (int group = 0; group < 4; group++) begin
      stopped        = group;
      running[group] = 1'b0;
      #(STOP_CYCLES * PERIOD);
      running[group] = 1'b1;
      #((LONGEST + 16) * PERIOD);
    end
    stopped = -1;
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  // Chains without a checker, as when the partitions are driven at their own
  // pins, count as finished and are reported as not checked.
  function automatic string chain_owner(int chain);
    if (chain < 4 * PARTITIONS) begin
      return $sformatf("partition %0d", chain / 4);
    end
    return chain < 4 * PARTITIONS + 4 ? "top core" : "top fabric";
  endfunction

  // Owners of the chains set in a mask, each with its chains
  function automatic string owner_list(logic [CHAINS-1:0] chains);
    string text;
    string owner;
    text = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chains[chain]) begin
        continue;
      end
      if (chain_owner(chain) != owner || text == "") begin
        owner = chain_owner(chain);
        text  = {text, text == "" ? "" : "), ", owner, " (chains "};
      end else begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", chain)};
    end
    return text == "" ? "none" : {text, ")"};
  endfunction

  initial begin
    logic [CHAINS-1:0] checked;
    logic [CHAINS-1:0] held;
    logic [CHAINS-1:0] not_held;
    logic [CHAINS-1:0] not_shifted;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = finished[chain] !== 1'bz;
    end
    wait (&(finished | ~checked));

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!checked[chain]) begin
        $display("SHIFT chain %0d: not checked", chain);
      end
    end
    if ((passed & checked) == checked) begin
      $display("SHIFT PASS: %0d of %0d chains checked", $countones(checked), CHAINS);
    end else begin
      $error("SHIFT FAIL: %0d of %0d checked chains", $countones(checked & ~passed), $countones(checked));
    end

    // A stop passes when the chains of the stopped group held every bit and
    // every other checked chain shifted exactly STOP_CYCLES bits further.
    for (int group = 0; group < 4; group++) begin
      held        = '0;
      not_held    = '0;
      not_shifted = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!checked[chain]) begin
          continue;
        end
        if (CHAIN_GROUP[chain] == group) begin
          held[chain]     = 1'b1;
          not_held[chain] = stop_passed[chain][group] !== 1'b1;
        end else begin
          not_shifted[chain] = stop_passed[chain][group] !== 1'b1;
        end
      end
      if (!(|not_held) && !(|not_shifted) && |held) begin
        $display("SHIFT stop test_clk_%0d for %0d cycles: held %s, %0d other chains shifted: PASS",
                 group, STOP_CYCLES, owner_list(held), $countones(checked & ~held));
      end else begin
        $error("SHIFT stop test_clk_%0d for %0d cycles: not held %s, not shifted %s: FAIL",
               group, STOP_CYCLES, owner_list(not_held), owner_list(not_shifted));
      end
    end
    $finish;
  end

endmodule
