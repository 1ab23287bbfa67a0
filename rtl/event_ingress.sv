// ============================================================================
// event_ingress.sv : event input, credits and broadcast bus source
// ============================================================================

module event_ingress
  import matcher_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // event input
  input  logic                       event_valid,
  output logic                       event_ready,
  input  logic                       event_last,
  input  logic [BEAT_BITS-1:0]       event_data,

  // table writes
  input  logic                       tw_valid,
  input  logic [1:0]                 tw_table,
  input  logic                       tw_all,
  input  logic [2:0]                 tw_target,
  input  logic [9:0]                 tw_address,
  input  logic [DIR_WORD_BITS-1:0]   tw_data,
  output logic                       tw_started,
  output logic                       tw_done,

  // broadcast bus and returned credits
  output logic                       bcast_valid,
  output logic [BCAST_CTRL_BITS-1:0] bcast_ctrl,
  output logic [HALF_BITS-1:0]       bcast_data,
  input  logic [PARTITIONS-1:0]      credit,

  // status
  output logic                       core_ready,
  output logic                       event_accepted,
  output logic                       event_malformed
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 beat_valid;
  logic                 beat_last;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_upper;
  logic [1:0]           position;
  logic                 dropping;
  logic                 accept;
  logic                 consume;

  assign accept = event_valid & event_ready;

  // data loads whenever ready, so event_valid only reaches a few flops
  always_ff @(posedge clk) begin
    if (event_ready) begin
      beat_data <= event_data;
      beat_last <= event_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~consume);
    end
  end

  // --------------------------------------------------------------------------
  // Beat check
  // --------------------------------------------------------------------------
  logic short_beat;
  logic long_beat;
  logic good_beat;
  logic event_open;
  logic send_abort;

  assign short_beat = ~dropping & beat_last & (position != 2'd2);
  assign long_beat  = ~dropping & ~beat_last & (position == 2'd2);
  assign good_beat  = beat_valid & ~dropping & ~short_beat & ~long_beat;
  assign event_open = (position != 2'd0) | beat_upper;

  // an abort stands in for the next half of a partly sent event
  assign send_abort = beat_valid & event_open & (short_beat | long_beat);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0][2:0] credit_count;
  logic [PARTITIONS-1:0]      has_credit;
  logic [PARTITIONS-1:0]      full_credit;
  logic [PARTITIONS-1:0]      take_credit;
  logic [PARTITIONS-1:0]      table_mask;
  logic                       all_credit;
  logic                       table_credit;
  logic                       start_event;
  logic                       table_start;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      has_credit[p]  = credit_count[p] != 3'd0;
      full_credit[p] = credit_count[p] == 3'(SLOTS);
      take_credit[p] = start_event | (table_start & table_mask[p]);
    end
  end

  assign all_credit   = &has_credit;
  assign table_credit = &(has_credit | ~table_mask);

  // take selects between counts prepared from the registers, because it
  // settles late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (take_credit[p] & ~credit[p]) begin
          credit_count[p] <= credit_count[p] - 3'd1;
        end else if (credit[p] & ~take_credit[p]) begin
          credit_count[p] <= credit_count[p] + 3'd1;
        end
      end
    end
  end

  // ready once every partition has returned all of its slots after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready | (&full_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  logic       table_busy;
  logic [1:0] table_half;
  logic [1:0] table_last_half;
  logic [1:0] table_send_half;
  logic       table_send;
  logic       table_final;

  always_comb begin
    case (tw_table)
      TABLE_DIRECTORY : table_last_half = 2'd3;
      TABLE_LEAF      : table_last_half = 2'd1;
      default         : table_last_half = 2'd0;
    endcase
  end

  // The request and its targets are registered, so a write starts one cycle
  // after tw_valid. tw_done is registered too, and the loader still shows
  // tw_valid in its cycle.
  logic table_pending;
  logic table_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= tw_valid & ~tw_done & ~table_final & ~table_waiting;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      table_mask[p] <= tw_all | (tw_target == 3'(p));
    end
  end

  assign table_start     = table_pending & ~table_busy & core_ready & ~event_open & table_credit;
  assign table_send      = table_start | table_busy;
  assign table_send_half = table_busy ? table_half : 2'd0;
  assign table_final     = table_send & (table_send_half == table_last_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_half <= 2'd0;
    end else begin
      table_busy <= table_send & ~table_final;
      table_half <= table_send_half + 2'd1;
    end
  end

  assign tw_started = table_start;

  // --------------------------------------------------------------------------
  // Table write completion
  // --------------------------------------------------------------------------
  // A targeted partition has written the word once it has returned one credit
  // more than it owed when the write started. Credits of slots that an abort
  // frees later are added, since those may come back first; the slots of
  // complete later items are freed only after the write, in arrival order.
  logic [PARTITIONS-1:0][2:0] table_owed;
  logic                       table_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_owed <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (table_start & table_mask[p]) begin
          table_owed[p] <= 3'(SLOTS) - credit_count[p] + 3'd1 - 3'(credit[p]);
        end else if (table_owed[p] != 3'd0) begin
          table_owed[p] <= table_owed[p] + 3'(send_abort) - 3'(credit[p]);
        end
      end
    end
  end

  assign table_written = table_owed == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
      tw_done       <= 1'b0;
    end else begin
      table_waiting <= table_final | (table_waiting & ~table_written);
      tw_done       <= table_waiting & table_written;
    end
  end

  // --------------------------------------------------------------------------
  // Event sequencing
  // --------------------------------------------------------------------------
  logic send_half;

  // a waiting table write goes ahead of a new event, so a steady event
  // stream cannot hold it off
  assign start_event = good_beat & ~event_open & all_credit & ~table_busy & ~table_start;
  assign send_half   = good_beat & (event_open | start_event);
  assign consume     = beat_valid & (dropping | short_beat | long_beat | (send_half & beat_upper));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= 2'd0;
      beat_upper <= 1'b0;
      dropping   <= 1'b0;
    end else if (beat_valid) begin
      if (dropping) begin
        dropping <= ~beat_last;
      end else if (short_beat) begin
        position   <= 2'd0;
        beat_upper <= 1'b0;
      end else if (long_beat) begin
        position   <= 2'd0;
        beat_upper <= 1'b0;
        dropping   <= 1'b1;
      end else if (send_half) begin
        beat_upper <= ~beat_upper;
        if (beat_upper) begin
          position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
        end
      end
    end
  end

  // the upper half never waits, so ready can rise while it is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ready <= 1'b0;
    end else begin
      event_ready <= core_ready & ~accept & (~beat_valid | consume | (send_half & ~beat_upper));
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted  <= 1'b0;
      event_malformed <= 1'b0;
    end else begin
      event_accepted  <= send_half & beat_upper & (position == 2'd2);
      event_malformed <= beat_valid & (short_beat | long_beat);
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast word
  // --------------------------------------------------------------------------
  bcast_ctrl_t control;

  always_comb begin
    control    = '0;
    bcast_data = '0;
    if (send_abort) begin
      control.kind = KIND_ABORT;
    end else if (table_send) begin
      control.kind      = KIND_TABLE;
      control.half      = {1'b0, table_send_half};
      control.table_sel = tw_table;
      control.all       = tw_all;
      control.target    = tw_target;
      control.address   = tw_address;
      bcast_data        = tw_data[table_send_half*HALF_BITS +: HALF_BITS];
    end else begin
      control.kind = KIND_EVENT;
      control.half = {position, beat_upper};
      bcast_data   = beat_upper ? beat_data[BEAT_BITS-1:HALF_BITS] : beat_data[HALF_BITS-1:0];
    end
  end

  assign bcast_valid = send_abort | table_send | send_half;
  assign bcast_ctrl  = control;

endmodule
