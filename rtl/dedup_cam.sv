// ============================================================================
// dedup_cam.sv : per-event filter of repeated subscriber IDs
// ============================================================================

module dedup_cam
  import matcher_pkg::*;
#(
  parameter int LOOKUPS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // lookups, one event per cycle
  input  logic [LOOKUPS-1:0]                  lookup_valid,
  input  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] lookup_id,
  input  logic                                lookup_end,

  // IDs not seen before in their event, one cycle later
  output logic [LOOKUPS-1:0]                  pass_valid,
  output logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] pass_id,
  output logic                                pass_end,
  output logic                                pass_overflow
);

  localparam int INDEX_BITS       = $clog2(CAM_ENTRIES);
  localparam int ENTRY_COUNT_BITS = $clog2(CAM_ENTRIES + 1);

  logic [CAM_ENTRIES-1:0]                  entry_valid;
  logic [CAM_ENTRIES-1:0][SUB_ID_BITS-1:0] entry_id;
  logic [ENTRY_COUNT_BITS-1:0]             entry_count;
  logic                                    overflow_seen;

  // ------------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------------
  // The IDs in the pass register are written into the entries only at the end
  // of this cycle, so they are compared here as well. Both the entries and the
  // pass register belong to the previous event while pass_end is set.
  logic [LOOKUPS-1:0] seen_earlier;
  logic [LOOKUPS-1:0] seen_same_cycle;
  logic [LOOKUPS-1:0] seen;

  always_comb begin
    for (int i = 0; i < LOOKUPS; i++) begin
      seen_earlier[i]    = 1'b0;
      seen_same_cycle[i] = 1'b0;
      for (int e = 0; e < CAM_ENTRIES; e++) begin
        seen_earlier[i] = seen_earlier[i] | (entry_valid[e] & (entry_id[e] == lookup_id[i]));
      end
      for (int j = 0; j < LOOKUPS; j++) begin
        seen_earlier[i] = seen_earlier[i] | (pass_valid[j] & (pass_id[j] == lookup_id[i]));
      end
      for (int j = 0; j < i; j++) begin
        seen_same_cycle[i] = seen_same_cycle[i] | (lookup_valid[j] & (lookup_id[j] == lookup_id[i]));
      end
      seen[i] = (seen_earlier[i] & ~pass_end) | seen_same_cycle[i];
    end
  end

  // ------------------------------------------------------------------------
  // Pass register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= '0;
      pass_end   <= 1'b0;
    end else begin
      pass_valid <= lookup_valid & ~seen;
      pass_end   <= lookup_end;
    end
  end

  always_ff @(posedge clk) begin
    pass_id <= lookup_id;
  end

  // ------------------------------------------------------------------------
  // Entry allocation
  // ------------------------------------------------------------------------
  // Passing IDs take the next free entries in lane order. An ID that finds no
  // free entry still passes, and the event is marked as overflowed.
  logic [LOOKUPS-1:0][ENTRY_COUNT_BITS-1:0] position;
  logic [LOOKUPS-1:0]                        stored;
  logic [ENTRY_COUNT_BITS-1:0]               pass_count;
  logic [ENTRY_COUNT_BITS-1:0]               count_sum;

  always_comb begin
    pass_count = '0;
    for (int i = 0; i < LOOKUPS; i++) begin
      position[i] = entry_count + pass_count;
      stored[i]   = pass_valid[i] & (position[i] < ENTRY_COUNT_BITS'(CAM_ENTRIES));
      pass_count  = pass_count + ENTRY_COUNT_BITS'(pass_valid[i]);
    end
  end

  assign count_sum     = entry_count + pass_count;
  assign pass_overflow = overflow_seen | (|(pass_valid & ~stored));

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_count   <= '0;
      overflow_seen <= 1'b0;
    end else if (pass_end) begin
      entry_valid   <= '0;
      entry_count   <= '0;
      overflow_seen <= 1'b0;
    end else begin
      for (int i = 0; i < LOOKUPS; i++) begin
        if (stored[i]) begin
          entry_valid[position[i][INDEX_BITS-1:0]] <= 1'b1;
        end
      end
      if (count_sum > ENTRY_COUNT_BITS'(CAM_ENTRIES)) begin
        entry_count <= ENTRY_COUNT_BITS'(CAM_ENTRIES);
      end else begin
        entry_count <= count_sum;
      end
      overflow_seen <= pass_overflow;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKUPS; i++) begin
      if (stored[i]) begin
        entry_id[position[i][INDEX_BITS-1:0]] <= pass_id[i];
      end
    end
  end

endmodule
