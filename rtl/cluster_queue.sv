// ============================================================================
// cluster_queue.sv : matching clusters waiting for expansion
// ============================================================================

module cluster_queue
  import matcher_pkg::*;
#(
  parameter int DEPTH  = 32,
  parameter int WINDOW = 5
)(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // pushes of one directory word, in descriptor order
  input  logic [DESCRIPTORS-1:0]                     push_valid,
  input  logic [DESCRIPTORS-1:0][SLOT_BITS-1:0]      push_slot,
  input  logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0] push_base,
  input  logic [DESCRIPTORS-1:0][COUNT_BITS-1:0]     push_count,
  input  logic [DESCRIPTORS-1:0]                     push_end,
  output logic [$clog2(DEPTH):0]                     occupancy,

  // oldest entries
  output logic [WINDOW-1:0]                     window_valid,
  output logic [SLOT_BITS-1:0]                  window_slot,
  output logic [WINDOW-1:0][LEAF_ADDR_BITS-1:0] window_base,
  output logic [WINDOW-1:0][COUNT_BITS-1:0]     window_count,
  output logic [WINDOW-1:0]                     window_end,
  input  logic [2:0]                            window_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][SLOT_BITS-1:0]      entry_slot;
  logic [DEPTH-1:0][LEAF_ADDR_BITS-1:0] entry_base;
  logic [DEPTH-1:0][COUNT_BITS-1:0]     entry_count;
  logic [DEPTH-1:0]                     entry_end;
  logic [POINTER_BITS-1:0]              write_pointer;
  logic [POINTER_BITS-1:0]              read_pointer;

  // ------------------------------------------------------------------------
  // Push, packed to consecutive entries
  // ------------------------------------------------------------------------
  logic [DESCRIPTORS-1:0][POINTER_BITS-1:0] position;
  logic [2:0]                               push_total;

  always_comb begin
    push_total = '0;
    for (int k = 0; k < DESCRIPTORS; k++) begin
      position[k] = write_pointer + POINTER_BITS'(push_total);
      push_total  = push_total + 3'(push_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < DESCRIPTORS; k++) begin
        if (push_valid[k] && position[k] == POINTER_BITS'(e)) begin
          entry_slot[e]  <= push_slot[k];
          entry_base[e]  <= push_base[k];
          entry_count[e] <= push_count[k];
          entry_end[e]   <= push_end[k];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_total);
      read_pointer  <= read_pointer + POINTER_BITS'(window_pop);
      occupancy     <= occupancy + (POINTER_BITS+1)'(push_total) - (POINTER_BITS+1)'(window_pop);
    end
  end

  // ------------------------------------------------------------------------
  // Head window
  // ------------------------------------------------------------------------
  // Entries expanded in one cycle never pass an event end, so they all
  // share the slot of the first.
  assign window_slot = entry_slot[read_pointer];

  logic [WINDOW-1:0][POINTER_BITS-1:0] window_index;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_index[i] = read_pointer + POINTER_BITS'(i);
      window_valid[i] = occupancy > (POINTER_BITS+1)'(i);
      window_base[i]  = entry_base[window_index[i]];
      window_count[i] = entry_count[window_index[i]];
      window_end[i]   = entry_end[window_index[i]];
    end
  end

endmodule
