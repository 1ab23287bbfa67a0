// ============================================================================
// chain_checker.sv : shifts a pattern through one scan chain
// ============================================================================

module chain_checker #(
  parameter int         CHAIN     = 0,
  parameter int         STITCHED  = 0,
  parameter bit         INVERTING = 1'b0,
  parameter int         SHIFTS    = 4096,
  parameter logic [1:0] GROUP     = 2'd0,
  parameter bit         STOPS     = 1'b0
) (
  input  logic       clock,
  input  int         stopped,
  output logic       scan_in,
  input  logic       scan_out,
  output logic       finished,
  output logic       passed,
  output logic [3:0] stop_passed
);

  // A lag is accepted only if it leaves this many outputs to compare
  localparam int COMPARED = 64;

  // Outputs must move within this time of the chain's own clock edge, well
  // inside the 1.25 ns between groups, so a chain on another group's clock
  // is caught even where its length comes out right.
  localparam realtime WINDOW = 1.0;

  logic    applied  [$];
  logic    observed [$];
  realtime last_edge    = -1.0;
  bit      measuring    = 1'b1;
  int      strays       = 0;
  int      stop_changes = 0;

  // ------------------------------------------------------------------------
  // Output timing
  // ------------------------------------------------------------------------
  // While the chain's own group is stopped, or being unloaded after the
  // stop, any output change off its clock edge means that it moved.
  always @(posedge clock) begin
    last_edge = $realtime;
  end

  always @(scan_out) begin
    if (last_edge >= 0.0 && $realtime - last_edge > WINDOW) begin
      if (measuring) begin
        strays++;
      end else if (stopped == int'(GROUP)) begin
        stop_changes++;
      end
    end
  end

  initial begin
    logic [31:0] pattern;
    int          length;
    logic        flip;
    int          first_known;
    int          mismatch;
    int          compared [4];
    int          misses   [4];
    int          first_miss [4];
    bit          started;
    string       detail;

    finished    = 1'b0;
    passed      = 1'b0;
    stop_passed = '0;
    pattern     = 32'h1d87_2b41 ^ (32'(CHAIN) * 32'h9e37_79b9);

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // applied[e] is captured by the chain's first flop at rising edge e+1,
    // and observed[e] is the output after e rising edges.
    observed.push_back(scan_out);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      applied.push_back(pattern[0]);
      scan_in = pattern[0];
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      @(posedge clock);
      @(negedge clock);
      observed.push_back(scan_out);
    end
    measuring = 1'b0;

    // ------------------------------------------------------------------------
    // Lag search
    // ------------------------------------------------------------------------
    // The length is the smallest lag at which the output repeats the input,
    // or its complement, on every shift from then on.
    length = 0;
    flip   = 1'b0;
    for (int lag = 1; lag <= SHIFTS - COMPARED && length == 0; lag++) begin
      logic repeats;
      if ($isunknown(observed[lag])) begin
        continue;
      end
      repeats = 1'b1;
      for (int shift = lag; shift <= SHIFTS && repeats; shift++) begin
        if (observed[shift] !== (applied[shift-lag] ^ observed[lag] ^ applied[0])) begin
          repeats = 1'b0;
        end
      end
      if (repeats) begin
        length = lag;
        flip   = observed[lag] ^ applied[0];
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    first_known = -1;
    for (int shift = SHIFTS; shift >= 0; shift--) begin
      if ($isunknown(observed[shift])) begin
        break;
      end
      first_known = shift;
    end

    passed = length != 0 && length == STITCHED && flip == INVERTING && strays == 0;

    if (length != 0) begin
      $display("SHIFT chain %0d: length %0d, %s, stitched %0d, %s, %0d output changes off its clock edge: %s",
               CHAIN, length, flip ? "inverting" : "not inverting", STITCHED,
               INVERTING ? "inverting" : "not inverting", strays, passed ? "PASS" : "FAIL");
    end else begin
      mismatch = -1;
      for (int shift = STITCHED; STITCHED > 0 && shift <= SHIFTS && mismatch < 0; shift++) begin
        if (observed[shift] !== (applied[shift-STITCHED] ^ INVERTING)) begin
          mismatch = shift;
        end
      end
      $display("SHIFT chain %0d: no length up to %0d repeats the pattern, stitched %0d, %s, %s: FAIL",
               CHAIN, SHIFTS - COMPARED, STITCHED,
               first_known < 0 ? "output unknown to the end" : $sformatf("output known from shift %0d", first_known),
               mismatch < 0 ? "no stitched length to compare" : $sformatf("first miss at shift %0d", mismatch));
    end

    // ------------------------------------------------------------------------
    // Stopped clocks
    // ------------------------------------------------------------------------
    // The pattern goes on while the testbench stops one group's clock at a
    // time, and every output is compared with the input STITCHED edges of
    // this chain's own clock before. A chain that holds through its stop
    // and shifts through the others' repeats the input exactly, and the
    // unload after each stop brings out every bit that it held.
    if (STOPS) begin
      compared   = '{default: 0};
      misses     = '{default: 0};
      first_miss = '{default: -1};
      started    = 1'b0;
      while (!(started && stopped < 0)) begin
        applied.push_back(pattern[0]);
        scan_in = pattern[0];
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        @(posedge clock);
        @(negedge clock);
        observed.push_back(scan_out);
        if (stopped >= 0 && stopped < 4 && STITCHED > 0) begin
          started = 1'b1;
          compared[stopped]++;
          if (scan_out !== (applied[observed.size() - 1 - STITCHED] ^ INVERTING)) begin
            if (misses[stopped] == 0) begin
              first_miss[stopped] = observed.size() - 1;
            end
            misses[stopped]++;
          end
        end
      end

      detail = "";
      for (int group = 0; group < 4; group++) begin
        stop_passed[group] = STITCHED > 0 && compared[group] >= STITCHED && misses[group] == 0 &&
                             (group != GROUP || stop_changes == 0);
        detail = {detail, $sformatf(", test_clk_%0d %s %0d of %0d missed", group,
                                    group == GROUP ? "held" : "shifted", misses[group], compared[group])};
        if (misses[group] > 0) begin
          detail = {detail, $sformatf(" from shift %0d", first_miss[group])};
        end
      end
      $display("SHIFT chain %0d stops: group %0d%s, %0d output changes off its clock edge in the stop of test_clk_%0d: %s",
               CHAIN, GROUP, detail, stop_changes, GROUP, &stop_passed ? "PASS" : "FAIL");
    end

    finished = 1'b1;
  end

endmodule
