// Binner sizes
package bin_pkg;

  // depth slices per pass, 12 to 16
  localparam int NUM_SLICES = 16;

  localparam int NUM_PARTS = 8;
  localparam int TILES = 16;
  localparam int SLOTS = 8;
  localparam int LISTS = NUM_SLICES * TILES;

  // word widths
  localparam int GS_W = 128;
  localparam int BC_W = 51;
  localparam int ENTRY_W = 32;
  localparam int PSP_W = 40;
  localparam int SP_W = 43;
  localparam int RC_W = 56;
  localparam int RT_W = 268;

  // queue depths
  localparam int INTAKE_DEPTH = 8;
  localparam int SPILL_CREDITS = 8;

  // scan chains
  localparam int PART_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 12;
  localparam int TOP_AXI_CHAINS = 3;
  localparam int SCAN_W = NUM_PARTS * PART_CHAINS + TOP_CORE_CHAINS + TOP_AXI_CHAINS;

endpackage
