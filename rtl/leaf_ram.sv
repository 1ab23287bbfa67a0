// ============================================================================
// leaf_ram.sv : leaf bank SRAM wrapper, 256 words of 128 bits
// ============================================================================

module leaf_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // chip enable held off in test modes
  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram_256x128 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
