// ============================================================================
// matcher.sv : subscription matcher top level
// ============================================================================

module matcher
  import matcher_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,

  // event input
  input  logic          event_valid,
  output logic          event_ready,
  input  logic          event_last,
  input  logic [127:0]  event_data,

  // match output
  output logic          match_valid,
  input  logic          match_ready,
  output logic [63:0]   match_data,

  // AHB-Lite slave
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic          hmastlock,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          test_clk_0,
  input  logic          test_clk_1,
  input  logic          test_clk_2,
  input  logic          test_clk_3,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  localparam int COLUMNS = PARTITIONS / 2;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic                  core_clock;
  logic                  fabric_clock;
  logic                  core_reset_n;
  logic                  fabric_reset_n;
  logic                  both_reset_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .test_clk_0      (test_clk_0),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .core_clock      (core_clock),
    .fabric_clock    (fabric_clock),
    .core_reset_n    (core_reset_n),
    .fabric_reset_n  (fabric_reset_n),
    .both_reset_n    (both_reset_n),
    .partition_rst_n (partition_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register access and table commands
  // --------------------------------------------------------------------------
  logic                     command_request;
  logic [9:0]               command_address;
  logic [2:0]               command_target;
  logic                     command_all;
  logic [1:0]               command_table;
  logic [DIR_WORD_BITS-1:0] stage_data;
  logic                     command_taken;
  logic                     command_sent;
  logic                     command_started;
  logic                     core_running;
  logic                     snapshot_request;
  logic                     snapshot_ack;
  logic [31:0]              snapshot_events;
  logic [15:0]              snapshot_malformed;
  logic [15:0]              snapshot_overflow;

  ahb_slave u_ahb_slave (
    .fabric_clock       (fabric_clock),
    .fabric_reset_n     (fabric_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .command_request    (command_request),
    .command_address    (command_address),
    .command_target     (command_target),
    .command_all        (command_all),
    .command_table      (command_table),
    .stage_data         (stage_data),
    .command_taken      (command_taken),
    .command_sent       (command_sent),
    .command_started    (command_started),
    .core_running       (core_running),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_events    (snapshot_events),
    .snapshot_malformed (snapshot_malformed),
    .snapshot_overflow  (snapshot_overflow)
  );

  logic                     tw_valid;
  logic [1:0]               tw_table;
  logic                     tw_all;
  logic [2:0]               tw_target;
  logic [9:0]               tw_address;
  logic [DIR_WORD_BITS-1:0] tw_data;
  logic                     tw_started;
  logic                     tw_done;
  logic                     core_ready;
  logic                     event_accepted;
  logic                     event_malformed;
  logic                     event_overflow;

  table_loader u_table_loader (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .both_reset_n       (both_reset_n),
    .command_request    (command_request),
    .command_address    (command_address),
    .command_target     (command_target),
    .command_all        (command_all),
    .command_table      (command_table),
    .stage_data         (stage_data),
    .command_taken      (command_taken),
    .command_sent       (command_sent),
    .command_started    (command_started),
    .core_running       (core_running),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_events    (snapshot_events),
    .snapshot_malformed (snapshot_malformed),
    .snapshot_overflow  (snapshot_overflow),
    .tw_valid           (tw_valid),
    .tw_table           (tw_table),
    .tw_all             (tw_all),
    .tw_target          (tw_target),
    .tw_address         (tw_address),
    .tw_data            (tw_data),
    .tw_started         (tw_started),
    .tw_done            (tw_done),
    .core_ready         (core_ready),
    .event_accepted     (event_accepted),
    .event_malformed    (event_malformed),
    .event_overflow     (event_overflow)
  );

  // --------------------------------------------------------------------------
  // Event ingress and broadcast
  // --------------------------------------------------------------------------
  logic                                    bcast_valid;
  logic [BCAST_CTRL_BITS-1:0]              bcast_ctrl;
  logic [HALF_BITS-1:0]                    bcast_data;
  logic [PARTITIONS-1:0]                   credit;
  logic [COLUMNS-1:0]                      tap_valid;
  logic [COLUMNS-1:0][BCAST_CTRL_BITS-1:0] tap_ctrl;
  logic [COLUMNS-1:0][HALF_BITS-1:0]       tap_data;
  logic [PARTITIONS-1:0]                   partition_credit;

  event_ingress u_event_ingress (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_last      (event_last),
    .event_data      (event_data),
    .tw_valid        (tw_valid),
    .tw_table        (tw_table),
    .tw_all          (tw_all),
    .tw_target       (tw_target),
    .tw_address      (tw_address),
    .tw_data         (tw_data),
    .tw_started      (tw_started),
    .tw_done         (tw_done),
    .bcast_valid     (bcast_valid),
    .bcast_ctrl      (bcast_ctrl),
    .bcast_data      (bcast_data),
    .credit          (credit),
    .core_ready      (core_ready),
    .event_accepted  (event_accepted),
    .event_malformed (event_malformed)
  );

  broadcast_pipe u_broadcast_pipe (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .in_valid         (bcast_valid),
    .in_ctrl          (bcast_ctrl),
    .in_data          (bcast_data),
    .tap_valid        (tap_valid),
    .tap_ctrl         (tap_ctrl),
    .tap_data         (tap_data),
    .partition_credit (partition_credit),
    .credit           (credit)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [3:0]                              test_clock;
  logic [PARTITIONS-1:0]                   result_valid;
  logic [PARTITIONS-1:0]                   result_ready;
  logic [PARTITIONS-1:0][RESULT_BITS-1:0]  result_data;
  logic [PARTITIONS-1:0][3:0]              partition_scan_out;

  assign test_clock = {test_clk_3, test_clk_2, test_clk_1, test_clk_0};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic partition_clock;

    clock_mux u_clock_mux (
      .clock_0   (core_clock),
      .clock_1   (test_clock[SHIFT_GROUP[p]]),
      .select    (test_mode & scan_en),
      .clock_out (partition_clock)
    );

    match_partition u_partition (
      .clk          (partition_clock),
      .rst_n        (partition_rst_n[p]),
      .partition_id (3'(p)),
      .bcast_valid  (tap_valid[p / 2]),
      .bcast_ctrl   (tap_ctrl[p / 2]),
      .bcast_data   (tap_data[p / 2]),
      .bcast_credit (partition_credit[p]),
      .result_valid (result_valid[p]),
      .result_ready (result_ready[p]),
      .result_data  (result_data[p]),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (4'b0000),
      .scan_out     (partition_scan_out[p])
    );
  end

  // --------------------------------------------------------------------------
  // Merge chain, west to east
  // --------------------------------------------------------------------------
  logic [COLUMNS:0][1:0]                  chain_valid;
  logic [COLUMNS:0]                       chain_ready;
  logic [COLUMNS:0][1:0][RESULT_BITS-1:0] chain_beat;

  assign chain_valid[0] = 2'b00;
  assign chain_beat[0]  = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    merge_node #(
      .WEST (c != 0)
    ) u_merge_node (
      .clk         (core_clock),
      .rst_n       (core_reset_n),
      .west_valid  (chain_valid[c]),
      .west_ready  (chain_ready[c]),
      .west_beat   (chain_beat[c]),
      .south_valid (result_valid[2*c]),
      .south_ready (result_ready[2*c]),
      .south_beat  (result_data[2*c]),
      .north_valid (result_valid[2*c+1]),
      .north_ready (result_ready[2*c+1]),
      .north_beat  (result_data[2*c+1]),
      .east_valid  (chain_valid[c+1]),
      .east_ready  (chain_ready[c+1]),
      .east_beat   (chain_beat[c+1])
    );
  end

  // --------------------------------------------------------------------------
  // Deduplication and match output
  // --------------------------------------------------------------------------
  match_dedup u_match_dedup (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .in_valid       (chain_valid[COLUMNS]),
    .in_ready       (chain_ready[COLUMNS]),
    .in_beat        (chain_beat[COLUMNS]),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .event_overflow (event_overflow)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
