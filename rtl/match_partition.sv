// ============================================================================
// match_partition.sv : one eighth of the subscription tables and its descent
// ============================================================================

module match_partition
  import matcher_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 partition_id,

  // broadcast in
  input  logic                       bcast_valid,
  input  logic [BCAST_CTRL_BITS-1:0] bcast_ctrl,
  input  logic [63:0]                bcast_data,
  output logic                       bcast_credit,

  // result stream out
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [RESULT_BITS-1:0]     result_data,

  // test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

endmodule
