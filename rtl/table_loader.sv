// ============================================================================
// table_loader.sv : core side of table commands and event counters
// ============================================================================

module table_loader (
  input  logic          core_clock,
  input  logic          core_reset_n,
  input  logic          both_reset_n,

  input  logic          command_request,
  input  logic [9:0]    command_address,
  input  logic [2:0]    command_target,
  input  logic          command_all,
  input  logic [1:0]    command_table,
  input  logic [255:0]  stage_data,
  output logic          command_taken,
  output logic          command_sent,
  output logic          command_started,
  output logic          core_running,

  input  logic          snapshot_request,
  output logic          snapshot_ack,
  output logic [31:0]   snapshot_events,
  output logic [15:0]   snapshot_malformed,
  output logic [15:0]   snapshot_overflow,

  output logic          tw_valid,
  output logic [1:0]    tw_table,
  output logic          tw_all,
  output logic [2:0]    tw_target,
  output logic [9:0]    tw_address,
  output logic [255:0]  tw_data,
  input  logic          tw_started,
  input  logic          tw_done,

  input  logic          core_ready,
  input  logic          event_accepted,
  input  logic          event_malformed,
  input  logic          event_overflow
);

  // --------------------------------------------------------------------------
  // Synchronizers from the fabric domain
  // --------------------------------------------------------------------------
  logic request_synced;
  logic snapshot_request_synced;

  sync_cell u_request_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (command_request),
    .q     (request_synced)
  );

  sync_cell u_snapshot_request_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (snapshot_request),
    .q     (snapshot_request_synced)
  );

  // --------------------------------------------------------------------------
  // Core status
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------
  // taken marks the staging registers as in use until the core is idle
  // again; sent tells the fabric side that every target has the word. A
  // write that has started is taken again after a core reset whether or not
  // the fabric side still requests it, since a fabric reset may have dropped
  // the request while a target still held the write.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      command_taken <= 1'b0;
      command_sent  <= 1'b0;
    end else if (!command_taken) begin
      if ((request_synced | command_started) & core_running) begin
        command_taken <= 1'b1;
      end
    end else if (!command_sent) begin
      if (tw_done) begin
        command_sent <= 1'b1;
      end
    end else if (!request_synced) begin
      command_taken <= 1'b0;
      command_sent  <= 1'b0;
    end
  end

  // The started flag keeps its value through a core reset and a fabric
  // reset, each alone, and clears as the handshake ends. Only both reset
  // pins low together clear it otherwise, which also sets it at power-up.
  always_ff @(posedge core_clock) begin
    if (!both_reset_n) begin
      command_started <= 1'b0;
    end else if (core_reset_n & command_sent & ~request_synced) begin
      command_started <= 1'b0;
    end else if (core_reset_n & tw_started) begin
      command_started <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Table write to the ingress
  // --------------------------------------------------------------------------
  // The fields are read straight from the fabric side's registers, which
  // stay unchanged from the request until taken returns to 0.
  assign tw_valid   = command_taken & ~command_sent;
  assign tw_table   = command_table;
  assign tw_all     = command_all;
  assign tw_target  = command_target;
  assign tw_address = command_address;
  assign tw_data    = stage_data;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [31:0] events_count;
  logic [15:0] malformed_count;
  logic [15:0] overflow_count;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      events_count    <= 32'd0;
      malformed_count <= 16'd0;
      overflow_count  <= 16'd0;
    end else begin
      if (event_accepted) begin
        events_count <= events_count + 32'd1;
      end
      if (event_malformed) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (event_overflow) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshots
  // --------------------------------------------------------------------------
  // The snapshot is not reset, so a core reset never changes it while the
  // fabric side may be sampling it.
  logic snapshot_capture;

  assign snapshot_capture = core_reset_n & snapshot_request_synced & ~snapshot_ack;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_synced) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (snapshot_capture) begin
      snapshot_events    <= events_count;
      snapshot_malformed <= malformed_count;
      snapshot_overflow  <= overflow_count;
    end
  end

endmodule
