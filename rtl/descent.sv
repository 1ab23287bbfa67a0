// ============================================================================
// descent.sv : attribute index, directory reads and cluster compares
// ============================================================================

module descent
  import matcher_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
)(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // events and table writes in arrival order
  input  logic                                   item_valid,
  input  logic [SLOT_BITS-1:0]                   item_slot,
  input  logic                                   item_table,
  input  logic [1:0]                             item_table_sel,
  input  logic [LEAF_ADDR_BITS-1:0]              item_address,
  output logic                                   item_take,

  // slot contents
  input  logic [SLOTS-1:0][EVENT_BITS-1:0]       slot_data,

  // table writes
  output logic                                   table_apply,
  output logic                                   table_apply_directory,
  output logic [SLOT_BITS-1:0]                   table_apply_slot,
  input  logic                                   index_write,
  input  logic [INDEX_COUNT_BITS-1:0]            index_write_address,
  input  logic [$bits(index_entry_t)-1:0]        index_write_entry,

  // directory SRAM
  output logic                                   directory_enable,
  output logic                                   directory_write_enable,
  output logic [DIR_ADDR_BITS-1:0]               directory_address,
  input  logic [DIR_WORD_BITS-1:0]               directory_read_data,

  // cluster queue
  input  logic [$clog2(QUEUE_DEPTH):0]           queue_occupancy,
  output logic [DESCRIPTORS-1:0]                 push_valid,
  output logic [DESCRIPTORS-1:0][SLOT_BITS-1:0]  push_slot,
  output logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0] push_base,
  output logic [DESCRIPTORS-1:0][COUNT_BITS-1:0] push_count,
  output logic [DESCRIPTORS-1:0]                 push_end,

  // order of the leaf stage
  output logic                                   order_push,
  output logic [SLOT_BITS-1:0]                   order_slot,
  output logic                                   order_write,
  output logic [LEAF_ADDR_BITS-1:0]              order_address
);

  localparam int ATTRIBUTE_BITS = $clog2(ATTRIBUTES);
  localparam int FILL_BITS      = $clog2(QUEUE_DEPTH) + 1;

  // ==========================================================================
  // Attribute index
  // ==========================================================================
  index_entry_t [ATTRIBUTES-1:0] index;
  logic [ATTRIBUTES-1:0]         searched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (index_write) begin
      index[index_write_address] <= index_entry_t'(index_write_entry);
    end
  end

  always_comb begin
    for (int a = 0; a < ATTRIBUTES; a++) begin
      searched[a] = index[a].count != '0;
    end
  end

  // First searched attribute, registered for every event start. It lags an
  // index write by one cycle, so no event starts in the cycle after one.
  logic                           start_any;
  logic [ATTRIBUTE_BITS-1:0]      start_attribute;
  logic [DIR_ADDR_BITS-1:0]       start_address;
  logic [INDEX_COUNT_BITS-1:0]    start_left;
  logic                           index_settling;
  logic [ATTRIBUTE_BITS-1:0]      lowest;

  always_comb begin
    lowest = '0;
    for (int a = ATTRIBUTES - 1; a >= 0; a--) begin
      if (searched[a]) begin
        lowest = ATTRIBUTE_BITS'(a);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_any      <= 1'b0;
      index_settling <= 1'b0;
    end else begin
      start_any      <= searched != '0;
      index_settling <= index_write;
    end
  end

  always_ff @(posedge clk) begin
    start_attribute <= lowest;
    start_address   <= index[lowest].first;
    start_left      <= index[lowest].count;
  end

  // ==========================================================================
  // Read generation
  // ==========================================================================
  logic                           active;
  logic [SLOT_BITS-1:0]           slot;
  logic [ATTRIBUTE_BITS-1:0]      attribute;
  logic [DIR_ADDR_BITS-1:0]       address;
  logic [INDEX_COUNT_BITS-1:0]    left;

  logic                           queue_room;
  logic [FILL_BITS:0]             reserved;
  logic                           head_event;
  logic                           starting;
  logic                           reading;
  logic                           empty_event;
  logic                           write_item;
  logic [SLOT_BITS-1:0]           read_slot;
  logic [ATTRIBUTE_BITS-1:0]      read_attribute;
  logic [DIR_ADDR_BITS-1:0]       read_address;
  logic [INDEX_COUNT_BITS-1:0]    read_left;
  logic                           later_any;
  logic [ATTRIBUTE_BITS-1:0]      later_attribute;
  logic                           read_last;

  // pipeline valid bits, needed for the queue reservation
  logic                           stage1_valid;
  logic                           stage2_valid;
  logic                           stage3_valid;

  // A read is issued only while the queue has room for every push still to
  // come: four for each read not yet compared, the known count in stage 3.
  logic [2:0] stage3_pushes;

  always_comb begin
    reserved   = (FILL_BITS+1)'(queue_occupancy) + (FILL_BITS+1)'(4);
    reserved   = reserved + (stage1_valid ? (FILL_BITS+1)'(4) : '0);
    reserved   = reserved + (stage2_valid ? (FILL_BITS+1)'(4) : '0);
    reserved   = reserved + (FILL_BITS+1)'(stage3_pushes);
    queue_room = reserved <= (FILL_BITS+1)'(QUEUE_DEPTH);
  end

  assign head_event  = item_valid & ~item_table;
  assign starting    = ~active & head_event & ~index_settling & queue_room;
  assign reading     = active ? queue_room : (starting & start_any);
  assign empty_event = starting & ~start_any;
  assign write_item  = ~active & item_valid & item_table;
  assign item_take   = starting | write_item;

  assign read_slot      = active ? slot : item_slot;
  assign read_attribute = active ? attribute : start_attribute;
  assign read_address   = active ? address : start_address;
  assign read_left      = active ? left : start_left;

  // next searched attribute above the one being read
  always_comb begin
    later_any       = 1'b0;
    later_attribute = '0;
    for (int a = ATTRIBUTES - 1; a >= 0; a--) begin
      if (searched[a] && ATTRIBUTE_BITS'(a) > read_attribute) begin
        later_any       = 1'b1;
        later_attribute = ATTRIBUTE_BITS'(a);
      end
    end
  end

  assign read_last = (read_left == INDEX_COUNT_BITS'(1)) & ~later_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (reading) begin
      active <= ~read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      slot <= read_slot;
      if (read_left != INDEX_COUNT_BITS'(1)) begin
        attribute <= read_attribute;
        address   <= read_address + 1'b1;
        left      <= read_left - 1'b1;
      end else begin
        attribute <= later_attribute;
        address   <= index[later_attribute].first;
        left      <= index[later_attribute].count;
      end
    end
  end

  // ==========================================================================
  // Table writes and the leaf stage order
  // ==========================================================================
  assign table_apply           = write_item & (item_table_sel != TABLE_LEAF);
  assign table_apply_directory = item_table_sel == TABLE_DIRECTORY;
  assign table_apply_slot      = item_slot;

  assign order_push    = starting | (write_item & (item_table_sel == TABLE_LEAF));
  assign order_slot    = item_slot;
  assign order_write   = item_table;
  assign order_address = item_address;

  // ==========================================================================
  // Directory SRAM inputs
  // ==========================================================================
  logic directory_write;

  assign directory_write = write_item & (item_table_sel == TABLE_DIRECTORY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      directory_enable       <= 1'b0;
      directory_write_enable <= 1'b0;
    end else begin
      directory_enable       <= reading | directory_write;
      directory_write_enable <= directory_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      directory_address <= read_address;
    end else if (directory_write) begin
      directory_address <= item_address[DIR_ADDR_BITS-1:0];
    end
  end

  // ==========================================================================
  // Stage 1: directory read, attribute value select
  // ==========================================================================
  logic [SLOT_BITS-1:0]           stage1_slot;
  logic [ATTRIBUTE_BITS-1:0]      stage1_attribute;
  logic                           stage1_last;
  logic                           stage1_read;
  logic [EVENT_BITS-1:0]          stage1_event;
  logic [ATTRIBUTES-1:0][ATTR_BITS-1:0] stage1_values;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= reading | empty_event;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot      <= read_slot;
    stage1_attribute <= read_attribute;
    stage1_last      <= read_last | empty_event;
    stage1_read      <= reading;
  end

  always_comb begin
    stage1_event = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage1_slot == SLOT_BITS'(s)) begin
        stage1_event = slot_data[s];
      end
    end
  end

  assign stage1_values = stage1_event;

  // ==========================================================================
  // Stage 2: range compares on the SRAM output
  // ==========================================================================
  logic [SLOT_BITS-1:0]           stage2_slot;
  logic                           stage2_last;
  logic                           stage2_read;
  logic [ATTR_BITS-1:0]           stage2_value;
  descriptor_t [DESCRIPTORS-1:0]  descriptor;
  logic [DESCRIPTORS-1:0]         match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot  <= stage1_slot;
    stage2_last  <= stage1_last;
    stage2_read  <= stage1_read;
    stage2_value <= stage1_values[stage1_attribute];
  end

  assign descriptor = directory_read_data;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      match[d] = stage2_read & (descriptor[d].count != '0) &
                 (descriptor[d].low <= stage2_value) & (stage2_value <= descriptor[d].high);
    end
  end

  // ==========================================================================
  // Stage 3: cluster pushes
  // ==========================================================================
  logic [SLOT_BITS-1:0]                         stage3_slot;
  logic                                         stage3_last;
  logic [DESCRIPTORS-1:0]                       stage3_match;
  logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0]   stage3_base;
  logic [DESCRIPTORS-1:0][COUNT_BITS-1:0]       stage3_count;
  logic [DESCRIPTORS-1:0]                       final_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_match <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_match <= stage2_valid ? match : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage3_slot <= stage2_slot;
    stage3_last <= stage2_last;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      stage3_base[d]  <= descriptor[d].base;
      stage3_count[d] <= descriptor[d].count;
    end
  end

  // the event end rides on its last cluster, or alone when there is none
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      final_match[d] = stage3_match[d];
      for (int above = d + 1; above < DESCRIPTORS; above++) begin
        final_match[d] = final_match[d] & ~stage3_match[above];
      end
    end
  end

  always_comb begin
    stage3_pushes = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      stage3_pushes = stage3_pushes + 3'(push_valid[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      push_valid[d] = stage3_match[d];
      push_slot[d]  = stage3_slot;
      push_base[d]  = stage3_base[d];
      push_count[d] = stage3_count[d];
      push_end[d]   = stage3_valid & stage3_last & final_match[d];
    end
    if (stage3_valid && stage3_last && stage3_match == '0) begin
      push_valid[0] = 1'b1;
      push_count[0] = '0;
      push_end[0]   = 1'b1;
    end
  end

endmodule
