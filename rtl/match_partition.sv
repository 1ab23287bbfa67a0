// ============================================================================
// match_partition.sv : one eighth of the subscription tables and its descent
// ============================================================================

module match_partition
  import matcher_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 partition_id,

  // broadcast in
  input  logic                       bcast_valid,
  input  logic [BCAST_CTRL_BITS-1:0] bcast_ctrl,
  input  logic [63:0]                bcast_data,
  output logic                       bcast_credit,

  // result stream out
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [RESULT_BITS-1:0]     result_data,

  // test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  localparam int QUEUE_DEPTH = 32;
  localparam int WINDOW      = 5;
  localparam int FILL_BITS   = $clog2(QUEUE_DEPTH) + 1;

  // ==========================================================================
  // Reset port register
  // ==========================================================================
  // The reset is registered at the port so that its tree to the partition's
  // flops starts inside the partition rather than at the top's register.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Event buffer
  // ==========================================================================
  logic                                   item_valid;
  logic [SLOT_BITS-1:0]                   item_slot;
  logic                                   item_table;
  logic [1:0]                             item_table_sel;
  logic [LEAF_ADDR_BITS-1:0]              item_address;
  logic                                   item_take;
  logic [SLOTS-1:0][EVENT_BITS-1:0]       slot_data;
  logic                                   release_valid;
  logic [SLOT_BITS-1:0]                   release_slot;
  logic [SLOTS-1:0]                       table_free;
  logic                                   issue_fire;
  logic [SLOT_BITS-1:0]                   issue_slot;
  logic [EVENT_BITS-1:0]                  leaf_event;

  event_buffer u_event_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .partition_id    (partition_id),
    .bcast_valid     (bcast_valid),
    .bcast_ctrl      (bcast_ctrl),
    .bcast_data      (bcast_data),
    .bcast_credit    (bcast_credit),
    .item_valid      (item_valid),
    .item_slot       (item_slot),
    .item_table      (item_table),
    .item_table_sel  (item_table_sel),
    .item_address    (item_address),
    .item_take       (item_take),
    .slot_data       (slot_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .table_free      (table_free),
    .event_read      (issue_fire),
    .event_read_slot (issue_slot),
    .leaf_event      (leaf_event)
  );

  // ==========================================================================
  // Descent and directory SRAM
  // ==========================================================================
  logic                                       table_apply;
  logic                                       table_apply_directory;
  logic [SLOT_BITS-1:0]                       table_apply_slot;
  logic                                       index_write;
  logic [INDEX_COUNT_BITS-1:0]                index_write_address;
  logic [$bits(index_entry_t)-1:0]            index_write_entry;
  logic                                       directory_enable;
  logic                                       directory_write_enable;
  logic [DIR_ADDR_BITS-1:0]                   directory_address;
  logic [DIR_WORD_BITS-1:0]                   directory_write_data;
  logic [DIR_WORD_BITS-1:0]                   directory_read_data;
  logic [FILL_BITS-1:0]                       queue_occupancy;
  logic [DESCRIPTORS-1:0]                     push_valid;
  logic [DESCRIPTORS-1:0][SLOT_BITS-1:0]      push_slot;
  logic [DESCRIPTORS-1:0][LEAF_ADDR_BITS-1:0] push_base;
  logic [DESCRIPTORS-1:0][COUNT_BITS-1:0]     push_count;
  logic [DESCRIPTORS-1:0]                     push_end;
  logic                                       order_push;
  logic [SLOT_BITS-1:0]                       order_slot;
  logic                                       order_write;
  logic [LEAF_ADDR_BITS-1:0]                  order_address;

  descent #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_descent (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .item_valid             (item_valid),
    .item_slot              (item_slot),
    .item_table             (item_table),
    .item_table_sel         (item_table_sel),
    .item_address           (item_address),
    .item_take              (item_take),
    .slot_data              (slot_data),
    .table_apply            (table_apply),
    .table_apply_directory  (table_apply_directory),
    .table_apply_slot       (table_apply_slot),
    .index_write            (index_write),
    .index_write_address    (index_write_address),
    .index_write_entry      (index_write_entry),
    .directory_enable       (directory_enable),
    .directory_write_enable (directory_write_enable),
    .directory_address      (directory_address),
    .directory_read_data    (directory_read_data),
    .queue_occupancy        (queue_occupancy),
    .push_valid             (push_valid),
    .push_slot              (push_slot),
    .push_base              (push_base),
    .push_count             (push_count),
    .push_end               (push_end),
    .order_push             (order_push),
    .order_slot             (order_slot),
    .order_write            (order_write),
    .order_address          (order_address)
  );

  directory_ram u_directory_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (directory_enable),
    .write_enable (directory_write_enable),
    .address      (directory_address),
    .write_data   (directory_write_data),
    .read_data    (directory_read_data)
  );

  // ==========================================================================
  // Cluster queue and bank scheduler
  // ==========================================================================
  logic [WINDOW-1:0]                          window_valid;
  logic [SLOT_BITS-1:0]                       window_slot;
  logic [WINDOW-1:0][LEAF_ADDR_BITS-1:0]      window_base;
  logic [WINDOW-1:0][COUNT_BITS-1:0]          window_count;
  logic [WINDOW-1:0]                          window_end;
  logic [2:0]                                 window_pop;
  logic [BANKS-1:0]                           leaf_enable;
  logic [BANKS-1:0]                           leaf_write_enable;
  logic [BANKS-1:0][LEAF_ROW_BITS-1:0]        leaf_row;
  logic [LEAF_WORD_BITS-1:0]                  leaf_write_data;
  logic [BANKS-1:0][LEAF_WORD_BITS-1:0]       leaf_read_data;
  logic                                       leaf_write_done;
  logic                                       stage_ready;
  logic [BANKS-1:0]                           leaf_valid;
  logic [SLOT_BITS-1:0]                       leaf_slot;
  logic                                       leaf_event_end;

  cluster_queue #(
    .DEPTH  (QUEUE_DEPTH),
    .WINDOW (WINDOW)
  ) u_cluster_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_base    (push_base),
    .push_count   (push_count),
    .push_end     (push_end),
    .occupancy    (queue_occupancy),
    .window_valid (window_valid),
    .window_slot  (window_slot),
    .window_base  (window_base),
    .window_count (window_count),
    .window_end   (window_end),
    .window_pop   (window_pop)
  );

  bank_scheduler #(
    .WINDOW (WINDOW)
  ) u_bank_scheduler (
    .clk               (clk),
    .rst_n             (reset_n),
    .order_push        (order_push),
    .order_slot        (order_slot),
    .order_write       (order_write),
    .order_address     (order_address),
    .window_valid      (window_valid),
    .window_slot       (window_slot),
    .window_base       (window_base),
    .window_count      (window_count),
    .window_end        (window_end),
    .window_pop        (window_pop),
    .leaf_enable       (leaf_enable),
    .leaf_write_enable (leaf_write_enable),
    .leaf_row          (leaf_row),
    .issue_fire        (issue_fire),
    .issue_slot        (issue_slot),
    .write_done        (leaf_write_done),
    .stage_ready       (stage_ready),
    .leaf_valid        (leaf_valid),
    .leaf_slot         (leaf_slot),
    .leaf_event_end    (leaf_event_end)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    leaf_ram u_leaf_ram (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (leaf_enable[b]),
      .write_enable (leaf_write_enable[b]),
      .address      (leaf_row[b]),
      .write_data   (leaf_write_data),
      .read_data    (leaf_read_data[b])
    );
  end

  // ==========================================================================
  // Table writer
  // ==========================================================================
  table_writer u_table_writer (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .slot_data             (slot_data),
    .table_apply           (table_apply),
    .table_apply_directory (table_apply_directory),
    .table_apply_slot      (table_apply_slot),
    .table_apply_address   (item_address[INDEX_COUNT_BITS-1:0]),
    .index_write           (index_write),
    .index_write_address   (index_write_address),
    .index_write_entry     (index_write_entry),
    .directory_write_data  (directory_write_data),
    .leaf_write_done       (leaf_write_done),
    .leaf_write_slot       (issue_slot),
    .leaf_write_data       (leaf_write_data),
    .table_free            (table_free)
  );

  // ==========================================================================
  // Match stage
  // ==========================================================================
  match_stage u_match_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_read_data),
    .leaf_slot      (leaf_slot),
    .leaf_event_end (leaf_event_end),
    .leaf_event     (leaf_event),
    .stage_ready    (stage_ready),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the layout.
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = scan_en ^ (^scan_in);

endmodule
