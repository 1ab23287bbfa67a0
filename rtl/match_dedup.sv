// ============================================================================
// match_dedup.sv : top-level duplicate filter, packer and match port
// ============================================================================

module match_dedup
  import matcher_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // two-beat stream from the merge chain
  input  logic [1:0]                  in_valid,
  output logic                        in_ready,
  input  logic [1:0][RESULT_BITS-1:0] in_beat,

  // match output
  output logic                        match_valid,
  input  logic                        match_ready,
  output logic [63:0]                 match_data,

  // one pulse per event with more than 32 distinct IDs
  output logic                        event_overflow
);

  // With eight lanes the output has no cycle for a beat that is not full,
  // so only an event's final beat may be partial. The packer then holds four
  // more IDs, which lets the lookup stage run ahead of sparse groups.
  localparam bit HOLD_PARTIAL = LANES >= 8;

  localparam int LOOKUPS    = 8;
  localparam int PACK       = HOLD_PARTIAL ? 16 : 12;
  localparam int PACK_BITS  = $clog2(PACK + 1);

  logic hold;

  // --------------------------------------------------------------------------
  // Input queue, four beats
  // --------------------------------------------------------------------------
  logic [3:0][RESULT_BITS-1:0] queue_entry;
  logic [1:0]                  queue_head;
  logic [2:0]                  queue_count;
  logic [1:0]                  queue_take;
  logic [1:0]                  queue_tail;
  logic [1:0]                  queue_pop;
  logic [2:0]                  queue_count_next;
  result_beat_t                queue_first;
  result_beat_t                queue_second;
  logic                        second_valid;
  logic                        lookup_take;

  assign queue_take   = in_valid & {2{in_ready}};
  assign queue_tail   = queue_head + queue_count[1:0];
  assign queue_first  = queue_entry[queue_head];
  assign queue_second = queue_entry[queue_head + 2'd1];

  // two beats go together only within one event
  assign second_valid     = (queue_count > 3'd1) & ~queue_first.last;
  assign lookup_take      = ~hold & (queue_count != 3'd0);
  assign queue_pop        = lookup_take ? 2'd1 + 2'(second_valid) : 2'd0;
  assign queue_count_next = queue_count + 3'(queue_take[0]) + 3'(queue_take[1]) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (queue_take[0]) begin
      queue_entry[queue_tail] <= in_beat[0];
    end
    if (queue_take[1]) begin
      queue_entry[queue_tail + 2'd1] <= in_beat[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
      in_ready    <= 1'b0;
    end else begin
      queue_head  <= queue_head + queue_pop;
      queue_count <= queue_count_next;
      in_ready    <= (queue_count_next <= 3'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------
  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] lookup_id;
  logic [LOOKUPS-1:0]                  lookup_valid;
  logic [LOOKUPS-1:0]                  lookup_keep;
  logic [LOOKUPS-1:0][2:0]             lookup_prefix;
  logic [3:0]                          lookup_total;
  logic                                lookup_last;
  logic                                lookup_overflow;
  logic                                lookup_first;

  logic [CAM_ENTRIES-1:0][SUB_ID_BITS-1:0] cam_id;
  logic [CAM_ENTRIES-1:0]                  cam_used;
  logic [5:0]                              cam_count;

  logic                                stage_valid;
  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] stage_id;
  logic [LOOKUPS-1:0]                  stage_keep;
  logic [LOOKUPS-1:0][2:0]             stage_prefix;
  logic [3:0]                          stage_total;
  logic                                stage_last;
  logic                                stage_overflow;

  assign lookup_id       = {queue_second.ids, queue_first.ids};
  assign lookup_valid    = {queue_second.slot_valid & {4{second_valid}}, queue_first.slot_valid};
  assign lookup_last     = second_valid ? queue_second.last : queue_first.last;
  assign lookup_overflow = queue_first.overflow | (second_valid & queue_second.overflow);

  // The stage register holds the IDs kept one cycle earlier, which are written
  // into the CAM only at the end of this cycle, so they are compared as well.
  // On an event's first group the CAM and the stage still hold the last event.
  logic [LOOKUPS-1:0] cam_hit;
  logic [LOOKUPS-1:0] stage_hit;
  logic [LOOKUPS-1:0] repeat_hit;

  always_comb begin
    cam_hit    = '0;
    stage_hit  = '0;
    repeat_hit = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int e = 0; e < CAM_ENTRIES; e++) begin
        cam_hit[k] = cam_hit[k] | (cam_used[e] & (cam_id[e] == lookup_id[k]));
      end
      for (int m = 0; m < LOOKUPS; m++) begin
        stage_hit[k] = stage_hit[k] | (stage_valid & stage_keep[m] & (stage_id[m] == lookup_id[k]));
      end
      for (int i = 0; i < k; i++) begin
        repeat_hit[k] = repeat_hit[k] | (lookup_valid[i] & (lookup_id[i] == lookup_id[k]));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      lookup_keep[k] = lookup_valid[k] & ~repeat_hit[k] & (lookup_first | ~cam_hit[k] & ~stage_hit[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      lookup_prefix[k] = 3'd0;
      for (int i = 0; i < k; i++) begin
        lookup_prefix[k] = lookup_prefix[k] + 3'(lookup_keep[i]);
      end
    end
  end

  assign lookup_total = 4'(lookup_prefix[LOOKUPS-1]) + 4'(lookup_keep[LOOKUPS-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_first <= 1'b1;
      stage_valid  <= 1'b0;
    end else if (!hold) begin
      stage_valid <= lookup_take;
      if (lookup_take) begin
        lookup_first <= lookup_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      stage_id       <= lookup_id;
      stage_keep     <= lookup_keep;
      stage_prefix   <= lookup_prefix;
      stage_total    <= lookup_total;
      stage_last     <= lookup_last;
      stage_overflow <= lookup_overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Compaction and CAM write
  // --------------------------------------------------------------------------
  logic                                consume;
  logic [LOOKUPS-1:0][SUB_ID_BITS-1:0] dense;
  logic [6:0]                          cam_sum;
  logic                                cam_overflow;
  logic                                overflow_seen;
  logic                                overflow_event;

  assign consume = stage_valid & ~hold;

  always_comb begin
    for (int m = 0; m < LOOKUPS; m++) begin
      dense[m] = '0;
      for (int k = 0; k < LOOKUPS; k++) begin
        if (stage_keep[k] & (stage_prefix[k] == 3'(m))) begin
          dense[m] = dense[m] | stage_id[k];
        end
      end
    end
  end

  assign cam_sum        = 7'(cam_count) + 7'(stage_total);
  assign cam_overflow   = cam_sum > 7'(CAM_ENTRIES);
  assign overflow_event = overflow_seen | cam_overflow | stage_overflow;

  // IDs beyond the 32nd are not stored and pass unfiltered
  logic [CAM_ENTRIES-1:0][5:0] cam_offset;
  logic [CAM_ENTRIES-1:0]      cam_write;

  always_comb begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      cam_offset[e] = 6'(e) - cam_count;
      cam_write[e]  = consume & (6'(e) >= cam_count) & (cam_offset[e] < 6'(stage_total));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      if (cam_write[e]) begin
        cam_id[e] <= dense[cam_offset[e][2:0]];
      end
    end
  end

  // the used flags repeat the count as a mask, to keep it off the lookup path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_count      <= 6'd0;
      cam_used       <= '0;
      overflow_seen  <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_overflow <= consume & stage_last & overflow_event;
      if (consume) begin
        if (stage_last) begin
          cam_count     <= 6'd0;
          cam_used      <= '0;
          overflow_seen <= 1'b0;
        end else begin
          cam_count     <= cam_overflow ? 6'(CAM_ENTRIES) : cam_sum[5:0];
          cam_used      <= cam_used | cam_write;
          overflow_seen <= overflow_event;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic [PACK-1:0][SUB_ID_BITS-1:0] pack_id;
  logic [PACK_BITS-1:0]             pack_count;
  logic                             pack_closing;
  logic [PACK-1:0][SUB_ID_BITS-1:0] combined;
  logic [PACK_BITS-1:0]             combined_count;
  logic                             event_end;
  logic                             no_join;
  logic                             full_beat;
  logic                             emit;
  logic                             emit_last;
  logic                             skid_valid;
  logic [TAG_BITS-1:0]              tag;
  match_beat_t                      emit_beat;

  // the packer keeps at most PACK - 8 IDs between groups, so a group of eight fits
  assign hold = (pack_count > PACK_BITS'(PACK - LOOKUPS)) | pack_closing;

  logic [PACK-1:0][PACK_BITS-1:0] pack_offset;

  always_comb begin
    for (int j = 0; j < PACK; j++) begin
      pack_offset[j] = PACK_BITS'(j) - pack_count;
      combined[j]    = '0;
      if (PACK_BITS'(j) < pack_count) begin
        combined[j] = pack_id[j];
      end else if (consume & (pack_offset[j] < PACK_BITS'(LOOKUPS))) begin
        combined[j] = dense[pack_offset[j][2:0]];
      end
    end
  end

  // both counts are prepared from the registers, and consume picks one
  logic [PACK_BITS-1:0] joined_count;

  assign joined_count   = pack_count + PACK_BITS'(stage_total);
  assign combined_count = consume ? joined_count : pack_count;
  assign event_end      = pack_closing | (consume & stage_last);
  assign emit_last      = event_end & (combined_count <= PACK_BITS'(4));

  if (HOLD_PARTIAL) begin : g_hold_partial
    // A full beat leaves before its event ends only while the lookup stage
    // keeps another ID of the event, which reaches the packer next cycle, so
    // the final beat is never empty.
    logic ids_follow;

    assign ids_follow = lookup_take & (|lookup_keep);
    assign full_beat  = consume ? (joined_count > PACK_BITS'(4)) | ((joined_count == PACK_BITS'(4)) & ids_follow)
                                : (pack_count > PACK_BITS'(4)) | ((pack_count == PACK_BITS'(4)) & ids_follow);
    assign no_join    = 1'b0;
    assign emit       = ~skid_valid & (full_beat | event_end);
  end else begin : g_send_partial
    // An event's first beat leaves with the IDs it has. A later partial beat
    // waits only while the lookup stage takes IDs of its event, which reach
    // the packer next cycle. Repeats among them are not yet known.
    logic first_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_pending <= 1'b1;
      end else if (emit) begin
        first_pending <= emit_last;
      end
    end

    assign full_beat = consume ? (joined_count >= PACK_BITS'(4)) : (pack_count >= PACK_BITS'(4));
    assign no_join   = ~(lookup_take & (|lookup_valid)) | first_pending;
    assign emit      = ~skid_valid & (full_beat | event_end | ((combined_count != '0) & no_join));
  end

  always_comb begin
    emit_beat      = '0;
    emit_beat.tag  = tag;
    emit_beat.last = emit_last;
    for (int i = 0; i < 4; i++) begin
      if (PACK_BITS'(i) < combined_count) begin
        emit_beat.slot_valid[i]                     = 1'b1;
        emit_beat.ids[i*SUB_ID_BITS +: SUB_ID_BITS] = combined[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PACK; j++) begin
      if (full_beat & ~skid_valid) begin
        pack_id[j] <= (j < PACK - 4) ? combined[(j + 4) % PACK] : '0;
      end else begin
        pack_id[j] <= combined[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count   <= '0;
      pack_closing <= 1'b0;
      tag          <= '0;
    end else begin
      if (emit) begin
        pack_count <= full_beat ? combined_count - PACK_BITS'(4) : '0;
      end else begin
        pack_count <= combined_count;
      end
      pack_closing <= event_end & ~(emit & emit_last);
      tag          <= tag + TAG_BITS'(emit & emit_last);
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------
  // match_ready only steers the output register; the packer sees the skid
  logic [63:0] skid_data;
  logic        output_free;

  assign output_free = ~match_valid | match_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (output_free) begin
      match_valid <= skid_valid | emit;
      skid_valid  <= 1'b0;
    end else begin
      skid_valid <= skid_valid | emit;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        match_data <= skid_data;
      end else if (emit) begin
        match_data <= emit_beat;
      end
    end else if (emit) begin
      skid_data <= emit_beat;
    end
  end

endmodule
