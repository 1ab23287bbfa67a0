// ============================================================================
// match_stage.sv : leaf word compare, duplicate filter and result packing
// ============================================================================

module match_stage
  import matcher_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // leaf words, one cycle after their reads
  input  logic [BANKS-1:0]              leaf_valid,
  input  logic [BANKS-1:0][127:0]       leaf_data,
  input  logic [SLOT_BITS-1:0]          leaf_slot,
  input  logic                          leaf_event_end,
  input  logic [EVENT_BITS-1:0]         leaf_event,

  // flow control to the front end
  output logic                          stage_ready,
  output logic                          release_valid,
  output logic [SLOT_BITS-1:0]          release_slot,

  // result stream
  output logic                          result_valid,
  input  logic                          result_ready,
  output logic [RESULT_BITS-1:0]        result_data
);

  localparam int WORDS       = LANES / 2;

  // At eight lanes the beat queue is four beats deeper, so that a partition
  // can hold the eight beats of an event while the output still sends the
  // event before it. An event whose IDs wait in the partitions for its end
  // leaves the top some cycles later than one that streams out of a single
  // partition during its reads, and at eight cycles per event the output
  // never makes up that difference.
  localparam int QUEUE_DEPTH = LANES >= 8 ? 12 : 8;

  // Beats that can still reach the packer once stage_ready has been seen high:
  // the reads of that cycle, the words at the input, the lane, hit and pass
  // registers, and the packer's held beat. Each gives at most one beat. A
  // cycle with leaf_event_end and no word counts as a read, because it can
  // give an empty last beat.
  localparam int IN_FLIGHT   = 6;

  // ------------------------------------------------------------------------
  // Word positions
  // ------------------------------------------------------------------------
  // With fewer lanes than banks, the valid words are moved onto the low word
  // positions in bank order. At most WORDS banks are valid in a cycle.
  leaf_word_t [WORDS-1:0] word;
  logic [WORDS-1:0]       word_valid;

  if (WORDS == BANKS) begin : g_direct
    assign word       = leaf_data;
    assign word_valid = leaf_valid;
  end else begin : g_compact
    logic [BANKS-1:0][1:0] rank;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        rank[b] = '0;
        for (int c = 0; c < b; c++) begin
          rank[b] = rank[b] + 2'(leaf_valid[c]);
        end
      end
    end

    always_comb begin
      for (int p = 0; p < WORDS; p++) begin
        word[p]       = '0;
        word_valid[p] = 1'b0;
        for (int b = p; b < BANKS; b++) begin
          if (leaf_valid[b] && rank[b] == 2'(p)) begin
            word[p]       = word[p] | leaf_data[b];
            word_valid[p] = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Predicate lanes
  // ------------------------------------------------------------------------
  predicate_t [LANES-1:0] lane_predicate;
  logic [LANES-1:0]       lane_holds;

  for (genvar p = 0; p < WORDS; p++) begin : g_word
    assign lane_predicate[2*p]     = word[p].first;
    assign lane_predicate[2*p + 1] = word[p].second;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    predicate_lane u_predicate_lane (
      .clk        (clk),
      .event_bits (leaf_event),
      .predicate  (lane_predicate[lane]),
      .holds      (lane_holds[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Word register, beside the lane registers
  // ------------------------------------------------------------------------
  logic [WORDS-1:0]                  compare_valid;
  logic [WORDS-1:0][SUB_ID_BITS-1:0] compare_id;
  logic                              compare_end;
  logic [SLOT_BITS-1:0]              compare_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_end   <= 1'b0;
      compare_slot  <= '0;
    end else begin
      for (int p = 0; p < WORDS; p++) begin
        compare_valid[p] <= word_valid[p] & word[p].valid;
      end
      compare_end  <= leaf_event_end;
      compare_slot <= leaf_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < WORDS; p++) begin
      compare_id[p] <= word[p].subscriber;
    end
  end

  // the event bits were last used by the attribute select
  assign release_valid = compare_end;
  assign release_slot  = compare_slot;

  // ------------------------------------------------------------------------
  // Hit register
  // ------------------------------------------------------------------------
  logic [WORDS-1:0]                  hit_valid;
  logic [WORDS-1:0][SUB_ID_BITS-1:0] hit_id;
  logic                              hit_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_end   <= 1'b0;
    end else begin
      for (int p = 0; p < WORDS; p++) begin
        hit_valid[p] <= compare_valid[p] & lane_holds[2*p] & lane_holds[2*p + 1];
      end
      hit_end <= compare_end;
    end
  end

  always_ff @(posedge clk) begin
    hit_id <= compare_id;
  end

  // ------------------------------------------------------------------------
  // Duplicate filter
  // ------------------------------------------------------------------------
  logic [WORDS-1:0]                  pass_valid;
  logic [WORDS-1:0][SUB_ID_BITS-1:0] pass_id;
  logic                              pass_end;
  logic                              pass_overflow;

  dedup_cam #(
    .LOOKUPS (WORDS)
  ) u_dedup_cam (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (hit_valid),
    .lookup_id     (hit_id),
    .lookup_end    (hit_end),
    .pass_valid    (pass_valid),
    .pass_id       (pass_id),
    .pass_end      (pass_end),
    .pass_overflow (pass_overflow)
  );

  // ------------------------------------------------------------------------
  // Packer and result port
  // ------------------------------------------------------------------------
  result_packer #(
    .INPUTS  (WORDS),
    .DEPTH   (QUEUE_DEPTH),
    .RESERVE (IN_FLIGHT)
  ) u_result_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .id_valid       (pass_valid),
    .id             (pass_id),
    .event_end      (pass_end),
    .event_overflow (pass_overflow),
    .room           (stage_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data)
  );

endmodule
