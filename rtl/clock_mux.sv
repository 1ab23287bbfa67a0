// ============================================================================
// clock_mux.sv : glitch-prone 2:1 clock select, static select only
// ============================================================================

// Kept as its own instance so that the layout can find it by name and so
// that synthesis does not merge it into the clock tree or its neighbours.
(* dont_touch = "true" *)
module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? clock_1 : clock_0;

endmodule
