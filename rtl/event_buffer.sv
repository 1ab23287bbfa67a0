// ============================================================================
// event_buffer.sv : broadcast input, event slots and credits
// ============================================================================

module event_buffer
  import matcher_pkg::*;
#(
  parameter int ORDER_DEPTH = 8
)(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       partition_id,

  // broadcast bus
  input  logic                             bcast_valid,
  input  logic [BCAST_CTRL_BITS-1:0]       bcast_ctrl,
  input  logic [HALF_BITS-1:0]             bcast_data,
  output logic                             bcast_credit,

  // events and table writes in arrival order
  output logic                             item_valid,
  output logic [SLOT_BITS-1:0]             item_slot,
  output logic                             item_table,
  output logic [1:0]                       item_table_sel,
  output logic [LEAF_ADDR_BITS-1:0]        item_address,
  input  logic                             item_take,

  // slot contents
  output logic [SLOTS-1:0][EVENT_BITS-1:0] slot_data,

  // slot release
  input  logic                             release_valid,
  input  logic [SLOT_BITS-1:0]             release_slot,
  input  logic [SLOTS-1:0]                 table_free,

  // event bits for the match stage
  input  logic                             event_read,
  input  logic [SLOT_BITS-1:0]             event_read_slot,
  output logic [EVENT_BITS-1:0]            leaf_event
);

  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int CREDIT_BITS = $clog2(SLOTS + 1);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                  input_valid;
  bcast_ctrl_t           input_ctrl;
  logic [HALF_BITS-1:0]  input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_ctrl <= bcast_ctrl_t'(bcast_ctrl);
    input_data <= bcast_data;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic                  is_event;
  logic                  is_table;
  logic                  is_abort;
  logic                  first_half;
  logic                  last_half;

  always_comb begin
    is_event = input_valid & (input_ctrl.kind == KIND_EVENT);
    is_table = input_valid & (input_ctrl.kind == KIND_TABLE) &
               (input_ctrl.table_sel != 2'd3) &
               (input_ctrl.all | (input_ctrl.target == partition_id));
    is_abort = input_valid & (input_ctrl.kind == KIND_ABORT);
    first_half = input_ctrl.half == 3'd0;
    case (input_ctrl.table_sel)
      TABLE_INDEX:     last_half = input_ctrl.half == 3'd0;
      TABLE_DIRECTORY: last_half = input_ctrl.half == 3'd3;
      default:         last_half = input_ctrl.half == 3'd1;
    endcase
    if (input_ctrl.kind == KIND_EVENT) begin
      last_half = input_ctrl.half == 3'(EVENT_HALVES - 1);
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  // The lowest free slot is taken, because slots of table writes are freed
  // ahead of the events before them.
  logic [SLOTS-1:0]      busy;
  logic                  filling;
  logic [SLOT_BITS-1:0]  filling_slot;
  logic                  any_free;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  opening;
  logic                  storing;
  logic [SLOT_BITS-1:0]  store_slot;
  logic                  complete;
  logic                  aborting;
  logic [SLOTS-1:0]      freed;

  always_comb begin
    any_free  = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        any_free  = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  // A first half while a slot is still open reuses that slot. The top sends
  // an abort first, and this keeps a broken sequence from leaking a slot.
  assign opening    = (is_event | is_table) & first_half & (filling | any_free);
  assign storing    = opening | ((is_event | is_table) & ~first_half & filling);
  assign store_slot = (opening & ~filling) ? free_slot : filling_slot;
  assign complete   = storing & last_half;
  assign aborting   = is_abort & filling;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      freed[s] = table_free[s] |
                 (release_valid & (release_slot == SLOT_BITS'(s))) |
                 (aborting & (filling_slot == SLOT_BITS'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= '0;
      filling <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (opening && store_slot == SLOT_BITS'(s)) begin
          busy[s] <= 1'b1;
        end else if (freed[s]) begin
          busy[s] <= 1'b0;
        end
      end
      if (complete || aborting) begin
        filling <= 1'b0;
      end else if (opening) begin
        filling <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      filling_slot <= store_slot;
    end
  end

  // ==========================================================================
  // Slot storage
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < EVENT_HALVES; h++) begin
        if (storing && store_slot == SLOT_BITS'(s) && input_ctrl.half == 3'(h)) begin
          slot_data[s][HALF_BITS*h +: HALF_BITS] <= input_data;
        end
      end
    end
  end

  // ==========================================================================
  // Arrival order
  // ==========================================================================
  // An event completing while the order is empty goes straight to the
  // descent, which saves a cycle of latency. Table writes always wait one
  // cycle, so their last half is in the slot when they are applied.
  logic [ORDER_DEPTH-1:0][SLOT_BITS-1:0]      order_slot;
  logic [ORDER_DEPTH-1:0]                     order_table;
  logic [ORDER_DEPTH-1:0][1:0]                order_table_sel;
  logic [ORDER_DEPTH-1:0][LEAF_ADDR_BITS-1:0] order_address;
  logic [ORDER_BITS-1:0]                      order_write_pointer;
  logic [ORDER_BITS-1:0]                      order_read_pointer;
  logic [ORDER_BITS:0]                        order_count;
  logic [SLOT_BITS-1:0]                       complete_slot;
  logic                                       order_empty;
  logic                                       bypass;
  logic                                       order_push;
  logic                                       order_pop;

  assign complete_slot = store_slot;
  assign order_empty   = order_count == '0;
  assign bypass        = order_empty & complete & is_event;
  assign order_push    = complete & ~(bypass & item_take);
  assign order_pop     = ~order_empty & item_take;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_write_pointer]      <= complete_slot;
      order_table[order_write_pointer]     <= is_table;
      order_table_sel[order_write_pointer] <= input_ctrl.table_sel;
      order_address[order_write_pointer]   <= input_ctrl.address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_count         <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + (ORDER_BITS+1)'(order_push) - (ORDER_BITS+1)'(order_pop);
    end
  end

  always_comb begin
    if (order_empty) begin
      item_valid     = bypass;
      item_slot      = complete_slot;
      item_table     = 1'b0;
      item_table_sel = input_ctrl.table_sel;
      item_address   = input_ctrl.address;
    end else begin
      item_valid     = 1'b1;
      item_slot      = order_slot[order_read_pointer];
      item_table     = order_table[order_read_pointer];
      item_table_sel = order_table_sel[order_read_pointer];
      item_address   = order_address[order_read_pointer];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  // Reset leaves six credits owed, returned one per cycle like any other.
  logic [CREDIT_BITS-1:0] owed;
  logic [CREDIT_BITS-1:0] freed_count;

  always_comb begin
    freed_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      freed_count = freed_count + CREDIT_BITS'(freed[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed         <= CREDIT_BITS'(SLOTS);
      bcast_credit <= 1'b0;
    end else begin
      owed         <= owed - CREDIT_BITS'(owed != '0) + freed_count;
      bcast_credit <= owed != '0;
    end
  end

  // ==========================================================================
  // Event bits for the match stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (event_read) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (event_read_slot == SLOT_BITS'(s)) begin
          leaf_event <= slot_data[s];
        end
      end
    end
  end

endmodule
