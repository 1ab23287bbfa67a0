// ============================================================================
// directory_ram.sv : directory SRAM wrapper, 64 words of 256 bits
// ============================================================================

module directory_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // chip enable held off in test modes
  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram7_64x256 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
