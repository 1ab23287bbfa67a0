// ============================================================================
// shift_partition_tb.sv : scan shift through every chain of a partition
// ============================================================================

`timescale 1ns / 1ps

module shift_partition_tb;

  localparam int         CHAINS      = 4;
  localparam realtime    PERIOD      = 5.0;
  localparam int         STOP_CYCLES = 0;
  localparam logic [1:0] CHAIN_GROUP [CHAINS] = '{default: 2'd0};

  logic [3:0]        test_clock;
  logic              test_mode;
  logic              scan_en;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] finished;
  wire  [CHAINS-1:0] passed;
  wire  [3:0]        stop_passed [CHAINS];
  int                stopped = -1;

  match_partition dut (
    .clk          (test_clock[0]),
    .rst_n        (1'b1),
    .partition_id (3'd0),
    .bcast_valid  (1'b0),
    .bcast_ctrl   ('0),
    .bcast_data   ('0),
    .bcast_credit (),
    .result_valid (),
    .result_ready (1'b1),
    .result_data  (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "chains.svh"

  // --------------------------------------------------------------------------
  // Shift mode, then the test clock
  // --------------------------------------------------------------------------
  initial begin
    test_clock = '0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    #(2 * PERIOD);
    forever begin
      test_clock[0] = 1'b1;
      #(PERIOD / 2);
      test_clock[0] = 1'b0;
      #(PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  initial begin
    wait (&finished);
    if (&passed) begin
      $display("SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SHIFT FAIL: %0d of %0d chains", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

endmodule
