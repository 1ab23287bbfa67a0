// ============================================================================
// ahb_slave.sv : AHB-Lite register slave and fabric side of the crossings
// ============================================================================

// hburst, hprot and hmastlock are ignored
/* verilator lint_off UNUSEDSIGNAL */
module ahb_slave
  import matcher_pkg::*;
(
  input  logic          fabric_clock,
  input  logic          fabric_reset_n,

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

  output logic          command_request,
  output logic [9:0]    command_address,
  output logic [2:0]    command_target,
  output logic          command_all,
  output logic [1:0]    command_table,
  output logic [255:0]  stage_data,
  input  logic          command_taken,
  input  logic          command_sent,
  input  logic          command_started,
  input  logic          core_running,

  output logic          snapshot_request,
  input  logic          snapshot_ack,
  input  logic [31:0]   snapshot_events,
  input  logic [15:0]   snapshot_malformed,
  input  logic [15:0]   snapshot_overflow
);
/* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [3:0]  INDEX_COMMAND   = 4'd8;
  localparam logic [3:0]  INDEX_STATUS    = 4'd9;
  localparam logic [3:0]  INDEX_EVENTS    = 4'd10;
  localparam logic [3:0]  INDEX_MALFORMED = 4'd11;
  localparam logic [3:0]  INDEX_OVERFLOW  = 4'd12;
  localparam logic [3:0]  INDEX_ERRORS    = 4'd13;
  localparam logic [3:0]  INDEX_ID        = 4'd14;
  localparam logic [31:0] ID_VALUE        = 32'h4D54_0100 + 32'(LANES);

  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  TRANS_SEQ       = 2'b11;

  typedef enum logic [1:0] {
    REPLY_WAIT,
    REPLY_OKAY,
    REPLY_ERROR_FIRST,
    REPLY_ERROR_LAST
  } reply_t;

  // --------------------------------------------------------------------------
  // Synchronizers from the core domain
  // --------------------------------------------------------------------------
  // Left out of the fabric reset on purpose: they must show the core's state
  // in the first cycle after a fabric reset, for STATUS and for recovery.
  logic taken_synced;
  logic sent_synced;
  logic started_synced;
  logic running_synced;
  logic snapshot_ack_synced;

  sync_cell u_taken_sync (
    .clk   (fabric_clock),
    .rst_n (1'b1),
    .d     (command_taken),
    .q     (taken_synced)
  );

  sync_cell u_sent_sync (
    .clk   (fabric_clock),
    .rst_n (1'b1),
    .d     (command_sent),
    .q     (sent_synced)
  );

  sync_cell u_started_sync (
    .clk   (fabric_clock),
    .rst_n (1'b1),
    .d     (command_started),
    .q     (started_synced)
  );

  sync_cell u_running_sync (
    .clk   (fabric_clock),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (running_synced)
  );

  sync_cell u_snapshot_ack_sync (
    .clk   (fabric_clock),
    .rst_n (1'b1),
    .d     (snapshot_ack),
    .q     (snapshot_ack_synced)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  // Not reset: a phase selected while the synchronized reset is still low
  // must be kept and carried out once it ends. An idle phase clears it.
  logic       phase_valid;
  logic       phase_write;
  logic [3:0] phase_index;
  logic       phase_listed;
  logic       phase_legal;

  always_ff @(posedge fabric_clock) begin
    if (hready) begin
      phase_valid  <= hsel & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
      phase_write  <= hwrite;
      phase_index  <= haddr[5:2];
      phase_listed <= (haddr[15:6] == 10'd0);
      phase_legal  <= (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic recovering;
  logic aborted;
  logic handshake_active;
  logic status_busy;
  logic status_core_reset;
  logic status_recovering;

  assign handshake_active  = taken_synced | sent_synced | started_synced;
  assign status_busy       = command_request | (handshake_active & ~recovering);
  assign status_core_reset = ~running_synced;
  assign status_recovering = recovering & handshake_active;

  // --------------------------------------------------------------------------
  // Data phase decode
  // --------------------------------------------------------------------------
  reply_t reply;
  logic   error_tail;
  logic   evaluate;
  logic   is_stage;
  logic   is_command;
  logic   write_refused;
  logic   command_illegal;
  logic   reply_error;
  logic   write_accepted;
  logic   stage_write;
  logic   command_write;

  assign evaluate        = fabric_reset_n & phase_valid & (reply == REPLY_WAIT) & ~error_tail;
  assign is_stage        = phase_listed & ~phase_index[3];
  assign is_command      = phase_listed & (phase_index == INDEX_COMMAND);
  assign write_refused   = phase_write & (is_stage | is_command) & (status_busy | status_core_reset | status_recovering);
  assign command_illegal = phase_write & is_command & (hwdata[15:14] == 2'd3);
  assign reply_error     = ~phase_legal | write_refused | command_illegal;
  assign write_accepted  = evaluate & phase_write & ~reply_error;
  assign stage_write     = write_accepted & is_stage;
  assign command_write   = write_accepted & is_command;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // Every transfer has one wait state, in which the response is decided, so
  // that hwdata never reaches hresp in the same cycle. An ERROR that has
  // begun always gets its second cycle, also when a fabric reset arrives:
  // error_tail follows the first cycle without a reset of its own, so that
  // reply itself is cleared by the reset alone and is known after it.
  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      reply <= REPLY_WAIT;
    end else if (reply == REPLY_ERROR_FIRST) begin
      reply <= REPLY_ERROR_LAST;
    end else if (reply == REPLY_WAIT) begin
      if (phase_valid & ~error_tail) begin
        reply <= reply_error ? REPLY_ERROR_FIRST : REPLY_OKAY;
      end
    end else begin
      reply <= REPLY_WAIT;
    end
  end

  always_ff @(posedge fabric_clock) begin
    error_tail <= (reply == REPLY_ERROR_FIRST);
  end

  assign hreadyout = ~phase_valid | (reply == REPLY_OKAY) | (reply == REPLY_ERROR_LAST) | error_tail;
  assign hresp     = (reply == REPLY_ERROR_FIRST) | (reply == REPLY_ERROR_LAST) | error_tail;

  logic [15:0] errors;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      errors <= 16'd0;
    end else if (evaluate & reply_error) begin
      errors <= errors + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Staging and command registers
  // --------------------------------------------------------------------------
  // Kept through the fabric reset: the core may be reading them for a
  // request that it has already sampled.
  logic [7:0][31:0] stage_words;

  always_ff @(posedge fabric_clock) begin
    if (stage_write) begin
      stage_words[phase_index[2:0]] <= hwdata;
    end
  end

  assign stage_data = stage_words;

  always_ff @(posedge fabric_clock) begin
    if (command_write) begin
      command_address <= hwdata[9:0];
      command_target  <= hwdata[12:10];
      command_all     <= hwdata[13];
      command_table   <= hwdata[15:14];
    end
  end

  // COMMAND reads back 0 after a fabric reset until it is written again
  logic command_shown;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      command_shown <= 1'b0;
    end else if (command_write) begin
      command_shown <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------
  // The request ends when the core reports the word written in every target.
  // A core reset aborts it only if none of the write had left the core; one
  // that had is sent again after the reset, also when a fabric reset has
  // dropped the request, and keeps the handshake active until then. The
  // started flag is read a cycle after the reset is seen, because it rose at
  // least a core cycle before the core stopped running and may pass its
  // synchronizer a cycle later.
  logic core_reset_seen;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= status_core_reset;
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      command_request <= 1'b0;
      aborted         <= 1'b0;
      recovering      <= 1'b1;
    end else begin
      if (command_write) begin
        command_request <= 1'b1;
        aborted         <= 1'b0;
      end else if (command_request & sent_synced) begin
        command_request <= 1'b0;
      end else if (command_request & status_core_reset & core_reset_seen & ~started_synced) begin
        command_request <= 1'b0;
        aborted         <= 1'b1;
      end

      if (!handshake_active) begin
        recovering <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshots
  // --------------------------------------------------------------------------
  logic        snapshot_take;
  logic [31:0] events_copy;
  logic [15:0] malformed_copy;
  logic [15:0] overflow_copy;

  assign snapshot_take = snapshot_request & snapshot_ack_synced;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request & !snapshot_ack_synced) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_take) begin
      snapshot_request <= 1'b0;
    end
  end

  // Copies follow the core's counters, not the fabric reset. They read 0
  // while the core domain is in reset, as its counters do.
  always_ff @(posedge fabric_clock) begin
    if (status_core_reset) begin
      events_copy    <= 32'd0;
      malformed_copy <= 16'd0;
      overflow_copy  <= 16'd0;
    end else if (snapshot_take) begin
      events_copy    <= snapshot_events;
      malformed_copy <= snapshot_malformed;
      overflow_copy  <= snapshot_overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (phase_listed) begin
      case (phase_index)
        INDEX_COMMAND:   read_value = command_shown ? {16'd0, command_table, command_all, command_target, command_address} : 32'd0;
        INDEX_STATUS:    read_value = {28'd0, status_recovering, aborted, status_core_reset, status_busy};
        INDEX_EVENTS:    read_value = events_copy;
        INDEX_MALFORMED: read_value = {16'd0, malformed_copy};
        INDEX_OVERFLOW:  read_value = {16'd0, overflow_copy};
        INDEX_ERRORS:    read_value = {16'd0, errors};
        INDEX_ID:        read_value = ID_VALUE;
        4'd15:           read_value = 32'd0;
        default:         read_value = stage_words[phase_index[2:0]];
      endcase
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (!fabric_reset_n) begin
      hrdata <= 32'd0;
    end else if (evaluate & ~phase_write) begin
      hrdata <= read_value;
    end
  end

endmodule
