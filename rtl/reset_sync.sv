// ============================================================================
// reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  // asynchronous assertion, release after two clock edges
  always_ff @(posedge clock or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the pin drives the reset directly in test modes, so the tester controls it
  assign reset_n = test_mode ? reset_pin_n : second_stage;

endmodule
