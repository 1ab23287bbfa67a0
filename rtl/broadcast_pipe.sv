// ============================================================================
// broadcast_pipe.sv : spine registers to the column taps and back
// ============================================================================

module broadcast_pipe
  import matcher_pkg::*;
#(
  parameter int COLUMNS = PARTITIONS / 2
)(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // from ingress
  input  logic                                    in_valid,
  input  logic [BCAST_CTRL_BITS-1:0]              in_ctrl,
  input  logic [HALF_BITS-1:0]                    in_data,

  // column taps
  output logic [COLUMNS-1:0]                      tap_valid,
  output logic [COLUMNS-1:0][BCAST_CTRL_BITS-1:0] tap_ctrl,
  output logic [COLUMNS-1:0][HALF_BITS-1:0]       tap_data,

  // credits from the partitions, and to ingress
  input  logic [PARTITIONS-1:0]                   partition_credit,
  output logic [PARTITIONS-1:0]                   credit
);

  // --------------------------------------------------------------------------
  // Spine stage
  // --------------------------------------------------------------------------
  logic                       spine_valid;
  logic [BCAST_CTRL_BITS-1:0] spine_ctrl;
  logic [HALF_BITS-1:0]       spine_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      spine_ctrl <= in_ctrl;
      spine_data <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tap stage, one copy per column
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {COLUMNS{spine_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (spine_valid) begin
        tap_ctrl[c] <= spine_ctrl;
        tap_data[c] <= spine_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] tap_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_credit <= '0;
      credit     <= '0;
    end else begin
      tap_credit <= partition_credit;
      credit     <= tap_credit;
    end
  end

endmodule
