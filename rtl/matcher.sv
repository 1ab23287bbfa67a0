// ============================================================================
// matcher.sv : subscription matcher top level
// ============================================================================

module matcher
  import matcher_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,

  // event input
  input  logic          event_valid,
  output logic          event_ready,
  input  logic          event_last,
  input  logic [127:0]  event_data,

  // match output
  output logic          match_valid,
  input  logic          match_ready,
  output logic [63:0]   match_data,

  // AHB-Lite slave
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic          hmastlock,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          test_clk_0,
  input  logic          test_clk_1,
  input  logic          test_clk_2,
  input  logic          test_clk_3,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

endmodule
