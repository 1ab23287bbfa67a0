// ============================================================================
// predicate_lane.sv : one range predicate tested against an event
// ============================================================================

module predicate_lane
  import matcher_pkg::*;
(
  input  logic                  clk,
  input  logic [EVENT_BITS-1:0] event_bits,
  input  predicate_t            predicate,
  output logic                  holds
);

  logic [ATTRIBUTES-1:0][ATTR_BITS-1:0] attribute_value;
  logic [ATTR_BITS-1:0]                 value;
  logic [ATTR_BITS-1:0]                 low;
  logic [ATTR_BITS-1:0]                 high;

  assign attribute_value = event_bits;

  // ------------------------------------------------------------------------
  // Attribute select
  // ------------------------------------------------------------------------
  // The predicate comes straight from the SRAM output, late in the cycle, so
  // only the attribute select is done ahead of this register.
  always_ff @(posedge clk) begin
    value <= attribute_value[predicate.attribute];
    low   <= predicate.low;
    high  <= predicate.high;
  end

  // ------------------------------------------------------------------------
  // Range compare
  // ------------------------------------------------------------------------
  assign holds = (low <= value) && (value <= high);

endmodule
