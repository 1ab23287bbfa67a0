// ============================================================================
// table_writer.sv : table write data and slot release
// ============================================================================

module table_writer
  import matcher_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // joined halves of every slot
  input  logic [SLOTS-1:0][EVENT_BITS-1:0] slot_data,

  // index and directory writes, from the descent
  input  logic                             table_apply,
  input  logic                             table_apply_directory,
  input  logic [SLOT_BITS-1:0]             table_apply_slot,
  input  logic [INDEX_COUNT_BITS-1:0]      table_apply_address,

  // attribute index
  output logic                             index_write,
  output logic [INDEX_COUNT_BITS-1:0]      index_write_address,
  output logic [$bits(index_entry_t)-1:0]  index_write_entry,

  // directory SRAM, one cycle after the apply
  output logic [DIR_WORD_BITS-1:0]         directory_write_data,

  // leaf SRAM, in the cycle of the write
  input  logic                             leaf_write_done,
  input  logic [SLOT_BITS-1:0]             leaf_write_slot,
  output logic [LEAF_WORD_BITS-1:0]        leaf_write_data,

  // slots of applied writes
  output logic [SLOTS-1:0]                 table_free
);

  // ------------------------------------------------------------------------
  // Attribute index, written at once
  // ------------------------------------------------------------------------
  always_comb begin
    index_write_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (table_apply_slot == SLOT_BITS'(s)) begin
        index_write_entry = slot_data[s][$bits(index_entry_t)-1:0];
      end
    end
  end

  assign index_write         = table_apply & ~table_apply_directory;
  assign index_write_address = table_apply_address;

  // ------------------------------------------------------------------------
  // Directory word, from the slot while the SRAM writes it
  // ------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] directory_slot;
  logic                 directory_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      directory_pending <= 1'b0;
    end else begin
      directory_pending <= table_apply & table_apply_directory;
    end
  end

  always_ff @(posedge clk) begin
    if (table_apply) begin
      directory_slot <= table_apply_slot;
    end
  end

  always_comb begin
    directory_write_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (directory_slot == SLOT_BITS'(s)) begin
        directory_write_data = slot_data[s][DIR_WORD_BITS-1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Leaf word
  // ------------------------------------------------------------------------
  always_comb begin
    leaf_write_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (leaf_write_slot == SLOT_BITS'(s)) begin
        leaf_write_data = slot_data[s][LEAF_WORD_BITS-1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot release
  // ------------------------------------------------------------------------
  // A directory slot is released after the SRAM has taken its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_free <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        table_free[s] <= (index_write & (table_apply_slot == SLOT_BITS'(s))) |
                         (directory_pending & (directory_slot == SLOT_BITS'(s))) |
                         (leaf_write_done & (leaf_write_slot == SLOT_BITS'(s)));
      end
    end
  end

endmodule
