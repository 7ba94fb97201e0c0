// ============================================================================
// obf_pkg.sv : shared sizes of the output buffet
// ============================================================================

package obf_pkg;

  // Tile and lanes
  localparam int LANES          = 4;
  localparam int BANKS          = 4;
  localparam int ROW_BITS       = 12;
  localparam int DATA_BITS      = 128;
  localparam int ELEMENTS       = 4;

  // Bank partition
  localparam int ROWS_PER_BANK  = 1024;
  localparam int TILE_ROWS      = BANKS * ROWS_PER_BANK;
  localparam int LOCAL_ROW_BITS = 10;
  localparam int MACRO_ROWS     = 256;
  localparam int MACROS         = ROWS_PER_BANK / MACRO_ROWS;
  localparam int INGRESS_DEPTH  = 8;
  localparam int DRAIN_CREDITS  = 4;

  // Scan chains
  localparam int BANK_CHAINS    = 10;
  localparam int TOP_CHAINS     = 16;
  localparam int APB_CHAINS     = 1;
  localparam int SCAN_CHAINS    = BANKS * BANK_CHAINS + TOP_CHAINS + APB_CHAINS;

  // AXI4 write master
  localparam int AXI_ADDR_BITS  = 40;
  localparam int AXI_DATA_BITS  = 256;
  localparam int AXI_ID_BITS    = 4;
  localparam int BURST_BEATS    = 16;

  // APB
  localparam int APB_ADDR_BITS  = 12;
  localparam int APB_DATA_BITS  = 32;

endpackage
