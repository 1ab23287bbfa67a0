// ============================================================================
// merge_node.sv : column merge of result streams in event order
// ============================================================================

module merge_node
  import matcher_pkg::*;
#(
  parameter bit WEST = 1'b1
)(
  input  logic                        clk,
  input  logic                        rst_n,

  // two-beat stream from the west
  input  logic [1:0]                  west_valid,
  output logic                        west_ready,
  input  logic [1:0][RESULT_BITS-1:0] west_beat,

  // south partition (2c)
  input  logic                        south_valid,
  output logic                        south_ready,
  input  logic [RESULT_BITS-1:0]      south_beat,

  // north partition (2c + 1)
  input  logic                        north_valid,
  output logic                        north_ready,
  input  logic [RESULT_BITS-1:0]      north_beat,

  // two-beat stream to the east
  output logic [1:0]                  east_valid,
  input  logic                        east_ready,
  output logic [1:0][RESULT_BITS-1:0] east_beat
);

  // Each input has a small queue whose head is bypassed by the arriving beat,
  // so a beat can leave in the cycle it arrives and a node costs one cycle.
  // The ready outputs are registered and leave room for the beats in flight.

  // With eight lanes an empty beat is folded into its event's end, and an
  // ID beat that may be the event's final one is kept back to take the flag.
  localparam bit FOLD_EMPTY = LANES >= 8;

  logic       east_load;
  logic [1:0] west_pick;
  logic       south_pick;
  logic       north_pick;

  assign east_load = ~east_valid[0] | east_ready;

  // --------------------------------------------------------------------------
  // West queue, four beats
  // --------------------------------------------------------------------------
  logic [3:0][RESULT_BITS-1:0] west_entry;
  logic [1:0]                  west_head;
  logic [2:0]                  west_count;
  logic [1:0]                  west_take;
  logic [1:0]                  west_tail;
  logic [2:0]                  west_count_next;
  logic [1:0]                  west_pop;
  logic [1:0]                  west_candidate_valid;
  result_beat_t [1:0]          west_candidate;

  assign west_take = west_valid & {2{west_ready}} & {2{WEST}};
  assign west_tail = west_head + west_count[1:0];
  assign west_pop  = 2'(west_pick[0]) + 2'(west_pick[1]);

  always_comb begin
    west_candidate[0] = west_beat[0];
    west_candidate[1] = west_beat[1];
    if (west_count != 3'd0) begin
      west_candidate[0] = west_entry[west_head];
      west_candidate[1] = west_beat[0];
    end
    if (west_count > 3'd1) begin
      west_candidate[1] = west_entry[west_head + 2'd1];
    end
  end

  always_comb begin
    case (west_count)
      3'd0    : west_candidate_valid = west_take;
      3'd1    : west_candidate_valid = {west_take[0], 1'b1};
      default : west_candidate_valid = 2'b11;
    endcase
  end

  assign west_count_next = west_count + 3'(west_take[0]) + 3'(west_take[1]) - 3'(west_pop);

  // taken beats are written even when bypassed; the head then skips them
  always_ff @(posedge clk) begin
    if (west_take[0]) begin
      west_entry[west_tail] <= west_beat[0];
    end
    if (west_take[1]) begin
      west_entry[west_tail + 2'd1] <= west_beat[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_head  <= 2'd0;
      west_count <= 3'd0;
      west_ready <= 1'b0;
    end else begin
      west_head  <= west_head + west_pop;
      west_count <= west_count_next;
      west_ready <= WEST & (west_count_next <= 3'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Partition queues, two beats each
  // --------------------------------------------------------------------------
  logic [1:0][RESULT_BITS-1:0] south_entry;
  logic                        south_head;
  logic [1:0]                  south_count;
  logic                        south_take;
  logic [1:0]                  south_count_next;
  logic                        south_candidate_valid;
  result_beat_t                south_candidate;

  assign south_take            = south_valid & south_ready;
  assign south_candidate       = (south_count != 2'd0) ? south_entry[south_head] : south_beat;
  assign south_candidate_valid = (south_count != 2'd0) | south_take;
  assign south_count_next      = south_count + 2'(south_take) - 2'(south_pick);

  always_ff @(posedge clk) begin
    if (south_take) begin
      south_entry[south_head + south_count[0]] <= south_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_head  <= 1'b0;
      south_count <= 2'd0;
      south_ready <= 1'b0;
    end else begin
      south_head  <= south_head ^ south_pick;
      south_count <= south_count_next;
      south_ready <= (south_count_next <= 2'd1);
    end
  end

  logic [1:0][RESULT_BITS-1:0] north_entry;
  logic                        north_head;
  logic [1:0]                  north_count;
  logic                        north_take;
  logic [1:0]                  north_count_next;
  logic                        north_candidate_valid;
  result_beat_t                north_candidate;

  assign north_take            = north_valid & north_ready;
  assign north_candidate       = (north_count != 2'd0) ? north_entry[north_head] : north_beat;
  assign north_candidate_valid = (north_count != 2'd0) | north_take;
  assign north_count_next      = north_count + 2'(north_take) - 2'(north_pick);

  always_ff @(posedge clk) begin
    if (north_take) begin
      north_entry[north_head + north_count[0]] <= north_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_head  <= 1'b0;
      north_count <= 2'd0;
      north_ready <= 1'b0;
    end else begin
      north_head  <= north_head ^ north_pick;
      north_count <= north_count_next;
      north_ready <= (north_count_next <= 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Pick, west first, up to two beats of the current event
  // --------------------------------------------------------------------------
  logic west_done;
  logic south_done;
  logic north_done;
  logic overflow_seen;
  logic eligible_west0;
  logic eligible_west1;
  logic eligible_south;
  logic eligible_north;
  logic west_done_next;
  logic south_done_next;
  logic north_done_next;
  logic complete;
  logic picked_overflow;

  // a second west beat belongs to the same event only if the first is not its last
  assign eligible_west0 = WEST & ~west_done & west_candidate_valid[0];
  assign eligible_west1 = eligible_west0 & ~west_candidate[0].last & west_candidate_valid[1];
  assign eligible_south = ~south_done & south_candidate_valid;
  assign eligible_north = ~north_done & north_candidate_valid;

  assign west_done_next  = ~WEST | west_done | (west_pick[0] & west_candidate[0].last) | (west_pick[1] & west_candidate[1].last);
  assign south_done_next = south_done | (south_pick & south_candidate.last);
  assign north_done_next = north_done | (north_pick & north_candidate.last);
  assign complete        = west_done_next & south_done_next & north_done_next;

  assign picked_overflow = (west_pick[0] & west_candidate[0].overflow) | (west_pick[1] & west_candidate[1].overflow) | (south_pick & south_candidate.overflow) | (north_pick & north_candidate.overflow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_done     <= ~WEST;
      south_done    <= 1'b0;
      north_done    <= 1'b0;
      overflow_seen <= 1'b0;
    end else if (complete) begin
      west_done     <= ~WEST;
      south_done    <= 1'b0;
      north_done    <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      west_done     <= west_done_next;
      south_done    <= south_done_next;
      north_done    <= north_done_next;
      overflow_seen <= overflow_seen | picked_overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  result_beat_t [1:0] lane_beat;
  logic [1:0]         lane_valid;
  result_beat_t [1:0] out_beat;
  logic [1:0]         out_valid;

  if (FOLD_EMPTY) begin : g_fold
    // An empty beat is taken without a lane, so ends that arrive together
    // with an ID beat complete the event in the same cycle.
    logic [3:0]         candidate_empty;
    logic [3:0]         candidate_id;
    result_beat_t [3:0] candidate;
    logic               south_fits;
    logic               north_fits;

    assign candidate       = {north_candidate, south_candidate, west_candidate[1], west_candidate[0]};
    assign candidate_empty = {north_candidate.slot_valid == '0, south_candidate.slot_valid == '0,
                              west_candidate[1].slot_valid == '0, west_candidate[0].slot_valid == '0};

    assign south_fits = ~(candidate_id[0] & candidate_id[1]);
    assign north_fits = ~(candidate_id[0] & candidate_id[1]) & ~(candidate_id[0] & candidate_id[2]) & ~(candidate_id[1] & candidate_id[2]);

    assign candidate_id[0] = eligible_west0 & ~candidate_empty[0];
    assign candidate_id[1] = eligible_west1 & ~candidate_empty[1];
    assign candidate_id[2] = eligible_south & ~candidate_empty[2] & south_fits;
    assign candidate_id[3] = eligible_north & ~candidate_empty[3] & north_fits;

    assign west_pick[0] = east_load & eligible_west0;
    assign west_pick[1] = east_load & eligible_west1;
    assign south_pick   = east_load & eligible_south & (candidate_empty[2] | south_fits);
    assign north_pick   = east_load & eligible_north & (candidate_empty[3] | north_fits);

    // the ID beats taken, at most two, in lane order
    always_comb begin
      lane_beat  = '0;
      lane_valid = 2'b00;
      for (int c = 0; c < 4; c++) begin
        if (candidate_id[c]) begin
          lane_beat[lane_valid[0]] = candidate[c];
          lane_valid               = {lane_valid[0], 1'b1};
        end
      end
    end

    // Every source ends an event on an ID beat or sends one empty beat. An ID
    // beat that is not its source's last, or one waiting for a lane, shows
    // that another ID beat will come. Without one, the newest ID beat is kept
    // until the next is taken or the event completes. A final beat that finds
    // both lanes taken is kept closed and leads the next pair. A source that
    // breaks the rule costs an empty last beat, never a wrong stream.
    result_beat_t       keep_beat;
    logic               keep_valid;
    logic               keep_closed;
    result_beat_t       keep_beat_next;
    logic               keep_valid_next;
    logic               keep_closed_next;
    logic               event_overflow;
    logic [3:0]         candidate_last;
    logic               more_ids;
    result_beat_t [2:0] ordered;
    logic [1:0]         ordered_count;
    result_beat_t [2:0] event_beat;
    logic [1:0]         event_count;
    result_beat_t [2:0] sent_beat;
    logic [1:0]         sent_count;

    assign event_overflow = overflow_seen | picked_overflow;
    assign candidate_last = {north_candidate.last, south_candidate.last, west_candidate[1].last, west_candidate[0].last};
    // a second west beat taken answers for the first one
    assign more_ids       = (eligible_west1 ? candidate_id[1] & ~candidate_last[1] : candidate_id[0] & ~candidate_last[0]) |
                            |(candidate_id[3:2] & ~candidate_last[3:2]) |
                            |({eligible_north, eligible_south} & ~candidate_empty[3:2] & ~candidate_id[3:2]);

    // ID beats of the current event in hand, oldest first
    always_comb begin
      if (keep_valid & ~keep_closed) begin
        ordered       = {lane_beat, keep_beat};
        ordered_count = 2'd1 + 2'(lane_valid[0]) + 2'(lane_valid[1]);
      end else begin
        ordered       = {keep_beat, lane_beat};
        ordered_count = 2'(lane_valid[0]) + 2'(lane_valid[1]);
      end
      for (int b = 0; b < 3; b++) begin
        ordered[b].last     = 1'b0;
        ordered[b].overflow = 1'b0;
      end
    end

    // beats of the current event that leave, and the one kept back
    always_comb begin
      event_beat      = ordered;
      event_count     = '0;
      keep_beat_next  = keep_beat;
      keep_valid_next = 1'b0;

      if (complete) begin
        event_count = (ordered_count == 2'd0) ? 2'd1 : ordered_count;
        if (ordered_count == 2'd0) begin
          event_beat[0] = '0;
        end
        for (int b = 0; b < 3; b++) begin
          if (2'(b + 1) == event_count) begin
            event_beat[b].last     = 1'b1;
            event_beat[b].overflow = event_overflow;
          end
        end
      end else if (ordered_count != 2'd0) begin
        if (~more_ids | (ordered_count == 2'd3)) begin
          event_count     = ordered_count - 2'd1;
          keep_beat_next  = ordered[ordered_count - 2'd1];
          keep_valid_next = 1'b1;
        end else begin
          event_count     = ordered_count;
        end
      end
    end

    // a closed beat leads, and a third beat is kept closed
    always_comb begin
      if (keep_closed) begin
        sent_beat  = {event_beat[1:0], keep_beat};
        sent_count = event_count + 2'd1;
      end else begin
        sent_beat  = event_beat;
        sent_count = event_count;
      end

      out_beat         = sent_beat[1:0];
      out_valid        = {sent_count >= 2'd2, sent_count != 2'd0};
      keep_closed_next = sent_count == 2'd3;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep_valid  <= 1'b0;
        keep_closed <= 1'b0;
      end else if (east_load) begin
        keep_valid  <= keep_valid_next | keep_closed_next;
        keep_closed <= keep_closed_next;
      end
    end

    always_ff @(posedge clk) begin
      if (east_load) begin
        keep_beat <= keep_closed_next ? sent_beat[2] : keep_beat_next;
      end
    end
  end else begin : g_forward
    assign west_pick[0] = east_load & eligible_west0;
    assign west_pick[1] = east_load & eligible_west1;
    assign south_pick   = east_load & eligible_south & ~eligible_west1;
    assign north_pick   = east_load & eligible_north & ~(eligible_west0 & (eligible_west1 | eligible_south));

    // Only the final beat of an event keeps its last flag and carries the
    // event's overflow. Every beat picked in a completing cycle is a last
    // beat, so the final one is the higher lane.
    always_comb begin
      if (eligible_west0) begin
        lane_beat[0] = west_candidate[0];
      end else if (eligible_south) begin
        lane_beat[0] = south_candidate;
      end else begin
        lane_beat[0] = north_candidate;
      end

      if (eligible_west1) begin
        lane_beat[1] = west_candidate[1];
      end else if (eligible_west0 & eligible_south) begin
        lane_beat[1] = south_candidate;
      end else begin
        lane_beat[1] = north_candidate;
      end

      lane_valid[0] = eligible_west0 | eligible_south | eligible_north;
      lane_valid[1] = eligible_west1 | (eligible_west0 & (eligible_south | eligible_north)) | (eligible_south & eligible_north);

      lane_beat[0].last     = complete & ~lane_valid[1];
      lane_beat[1].last     = complete;
      lane_beat[0].overflow = complete & ~lane_valid[1] & (overflow_seen | picked_overflow);
      lane_beat[1].overflow = complete & (overflow_seen | picked_overflow);
    end

    assign out_beat  = lane_beat;
    assign out_valid = lane_valid;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 2'b00;
    end else if (east_load) begin
      east_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (east_load & out_valid[l]) begin
        east_beat[l] <= out_beat[l];
      end
    end
  end

endmodule
