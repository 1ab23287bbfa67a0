// ============================================================================
// clock_reset.sv : root clock selects, reset synchronizers, partition resets
// ============================================================================

module clock_reset (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk_0,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  output logic       core_clock,
  output logic       fabric_clock,
  output logic       core_reset_n,
  output logic       fabric_reset_n,
  output logic       both_reset_n,
  output logic [7:0] partition_rst_n
);

  // --------------------------------------------------------------------------
  // Root clocks
  // --------------------------------------------------------------------------
  clock_mux u_core_clock_mux (
    .clock_0   (core_clk),
    .clock_1   (test_clk_0),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  clock_mux u_fabric_clock_mux (
    .clock_0   (fabric_clk),
    .clock_1   (test_clk_0),
    .select    (test_mode),
    .clock_out (fabric_clock)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clock       (fabric_clock),
    .reset_pin_n (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_reset_n)
  );

  // Both pins low together, in the core domain. The pins are combined before
  // the synchronizer so that any overlap is caught, and none is seen when
  // one pin falls after the other has risen.
  logic both_pins_n;

  assign both_pins_n = core_rst_n | fabric_rst_n;

  reset_sync u_both_reset_sync (
    .clock       (core_clock),
    .reset_pin_n (both_pins_n),
    .test_mode   (test_mode),
    .reset_n     (both_reset_n)
  );

  // --------------------------------------------------------------------------
  // Partition reset pipeline
  // --------------------------------------------------------------------------
  // Two registers per partition. The layout places the second of each pair
  // at its column's tap, so the spine wire gets a full cycle on each side.
  (* keep = "true" *) logic [7:0] spine_reset_n;
  (* keep = "true" *) logic [7:0] tap_reset_n;

  always_ff @(posedge core_clock) begin
    spine_reset_n <= {8{core_reset_n}};
    tap_reset_n   <= spine_reset_n;
  end

  assign partition_rst_n = tap_reset_n;

endmodule
