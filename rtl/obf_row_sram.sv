// ============================================================================
// obf_row_sram.sv : 256x128 row memory wrapper
// ============================================================================

module obf_row_sram
  import obf_pkg::*;
(
  input  logic                          clk,
  input  logic                          chip_enable,
  input  logic                          write_enable,
  input  logic [$clog2(MACRO_ROWS)-1:0] address,
  input  logic [DATA_BITS-1:0]          write_data,
  output logic [DATA_BITS-1:0]          read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
