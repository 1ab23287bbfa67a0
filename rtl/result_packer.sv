// ============================================================================
// result_packer.sv : packs new IDs into result beats
// ============================================================================

module result_packer
  import matcher_pkg::*;
#(
  parameter int INPUTS  = 4,
  parameter int DEPTH   = 8,
  parameter int RESERVE = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // IDs of one event per cycle
  input  logic [INPUTS-1:0]                  id_valid,
  input  logic [INPUTS-1:0][SUB_ID_BITS-1:0] id,
  input  logic                               event_end,
  input  logic                               event_overflow,

  // space for RESERVE more beats
  output logic                               room,

  // result port
  output logic                               result_valid,
  input  logic                               result_ready,
  output logic [RESULT_BITS-1:0]             result_data
);

  localparam int BEAT_IDS     = 4;
  localparam int HELD_BITS    = 3;
  localparam int TOTAL_BITS   = HELD_BITS + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS   = $clog2(DEPTH + 3);

  // ------------------------------------------------------------------------
  // Held beat
  // ------------------------------------------------------------------------
  // IDs that wait for more of their event, or that did not fit the beat that
  // left. A closed held beat is the last beat of its event and leaves next.
  logic [BEAT_IDS-1:0][SUB_ID_BITS-1:0] held_id;
  logic [HELD_BITS-1:0]                 held_count;
  logic                                 held_closed;
  logic                                 held_overflow;

  // ------------------------------------------------------------------------
  // Merge of held and incoming IDs
  // ------------------------------------------------------------------------
  logic [HELD_BITS-1:0]                 shift;
  logic [INPUTS-1:0][HELD_BITS-1:0]     position;
  logic [HELD_BITS-1:0]                 input_count;
  logic [TOTAL_BITS-1:0]                total;
  logic [BEAT_IDS-1:0][SUB_ID_BITS-1:0] low_id;
  logic [BEAT_IDS-1:0][SUB_ID_BITS-1:0] high_id;

  assign shift = held_closed ? '0 : held_count;

  always_comb begin
    input_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      position[i] = shift + input_count;
      input_count = input_count + HELD_BITS'(id_valid[i]);
    end
  end

  assign total = {1'b0, shift} + {1'b0, input_count};

  always_comb begin
    for (int s = 0; s < BEAT_IDS; s++) begin
      low_id[s]  = '0;
      high_id[s] = '0;
      if (HELD_BITS'(s) < shift) begin
        low_id[s] = held_id[s];
      end
      for (int i = 0; i < INPUTS; i++) begin
        if (id_valid[i] && position[i] == HELD_BITS'(s)) begin
          low_id[s] = low_id[s] | id[i];
        end
        if (id_valid[i] && position[i] == HELD_BITS'(s + BEAT_IDS)) begin
          high_id[s] = high_id[s] | id[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beat decision
  // ------------------------------------------------------------------------
  // A beat leaves only once an ID beyond it arrives or its event ends, so
  // every beat but the last is full and the last flag rides on an ID beat.
  // With four lanes a cluster of three or four words is read over two
  // cycles, so the event's first beat leaves with the IDs it has, which keeps
  // the first match off the second cycle. Later beats wait as with eight.
  localparam bit FIRST_AT_ONCE = LANES < 8;

  result_beat_t                         beat;
  logic                                 beat_valid;
  logic [HELD_BITS-1:0]                 beat_count;
  logic [BEAT_IDS-1:0][SUB_ID_BITS-1:0] held_id_next;
  logic [HELD_BITS-1:0]                 held_count_next;
  logic                                 held_closed_next;
  logic                                 held_overflow_next;
  logic                                 first_pending;

  always_comb begin
    beat               = '0;
    beat_valid         = 1'b0;
    beat_count         = '0;
    held_id_next       = low_id;
    held_count_next    = '0;
    held_closed_next   = 1'b0;
    held_overflow_next = 1'b0;

    if (held_closed) begin
      beat_valid         = 1'b1;
      beat_count         = held_count;
      beat.ids           = held_id;
      beat.last          = 1'b1;
      beat.overflow      = held_overflow;
      held_count_next    = input_count;
      held_closed_next   = event_end;
      held_overflow_next = event_overflow;
    end else if (total > TOTAL_BITS'(BEAT_IDS)) begin
      beat_valid         = 1'b1;
      beat_count         = HELD_BITS'(BEAT_IDS);
      beat.ids           = low_id;
      held_id_next       = high_id;
      held_count_next    = HELD_BITS'(total - TOTAL_BITS'(BEAT_IDS));
      held_closed_next   = event_end;
      held_overflow_next = event_overflow;
    end else if (event_end) begin
      beat_valid         = 1'b1;
      beat_count         = HELD_BITS'(total);
      beat.ids           = low_id;
      beat.last          = 1'b1;
      beat.overflow      = event_overflow;
    end else if (FIRST_AT_ONCE && first_pending && total != '0) begin
      beat_valid         = 1'b1;
      beat_count         = HELD_BITS'(total);
      beat.ids           = low_id;
    end else begin
      held_count_next    = HELD_BITS'(total);
    end

    for (int s = 0; s < BEAT_IDS; s++) begin
      beat.slot_valid[s] = HELD_BITS'(s) < beat_count;
    end
  end

  // no beat of the current event has left yet
  if (FIRST_AT_ONCE) begin : g_first_at_once
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_pending <= 1'b1;
      end else if (beat_valid) begin
        first_pending <= beat.last;
      end
    end
  end else begin : g_first_held
    assign first_pending = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count    <= '0;
      held_closed   <= 1'b0;
      held_overflow <= 1'b0;
    end else begin
      held_count    <= held_count_next;
      held_closed   <= held_closed_next;
      held_overflow <= held_overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    held_id <= held_id_next;
  end

  // ------------------------------------------------------------------------
  // Beat queue
  // ------------------------------------------------------------------------
  // Beats go straight to the port stage while the queue is empty, which keeps
  // the first beat of an idle stage at one cycle.
  logic [DEPTH-1:0][RESULT_BITS-1:0] queue;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [LEVEL_BITS-1:0]             queue_count;
  logic                              queue_empty;
  logic                              source_valid;
  logic [RESULT_BITS-1:0]            source_data;
  logic                              take;
  logic                              push;
  logic                              pop;
  logic                              skid_valid;
  logic [RESULT_BITS-1:0]            skid_data;

  assign queue_empty  = queue_count == '0;
  assign source_valid = !queue_empty || beat_valid;
  assign source_data  = queue_empty ? beat : queue[read_pointer];
  assign take         = source_valid && !skid_valid;
  assign pop          = take && !queue_empty;
  assign push         = beat_valid && !(take && queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + LEVEL_BITS'(push) - LEVEL_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= beat;
    end
  end

  // ------------------------------------------------------------------------
  // Port register and skid buffer
  // ------------------------------------------------------------------------
  // result_ready only enables the port and skid registers, so the queue never
  // waits on it within a cycle.
  logic port_free;

  assign port_free = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
      skid_valid   <= 1'b0;
      skid_data    <= '0;
    end else begin
      if (port_free) begin
        result_valid <= skid_valid || take;
        if (skid_valid) begin
          result_data <= skid_data;
        end else if (take) begin
          result_data <= source_data;
        end
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
        skid_data  <= source_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Room
  // ------------------------------------------------------------------------
  // Pops are left out of the level, which costs at most one beat of the
  // margin and keeps result_ready off this path.
  logic [LEVEL_BITS-1:0] level;

  assign level = queue_count + LEVEL_BITS'(result_valid) + LEVEL_BITS'(skid_valid) + LEVEL_BITS'(beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= level <= LEVEL_BITS'(DEPTH + 2 - RESERVE);
    end
  end

endmodule
