// ----------------------------------------------------------------------------
// cfc_pkg.sv
// Shared sizes and constants of the page cache
// ----------------------------------------------------------------------------

package cfc_pkg;

  // Decompressor lanes (8 or 4)
  localparam int LANES       = 8;
  localparam int FILL_W      = LANES * 64;
  localparam int FILL_PARTS  = 16 / LANES;
  localparam int PART_W      = (FILL_PARTS > 1) ? $clog2(FILL_PARTS) : 1;

  // Host address fields
  localparam int ADDR_W      = 35;
  localparam int TAG_W       = 21;
  localparam int SET_W       = 5;
  localparam int FRAME_W     = 28;
  localparam int BFRAME_W    = TAG_W + SET_W;
  localparam int BADDR_W     = BFRAME_W + 2;

  // Data widths
  localparam int DATA_W      = 256;
  localparam int BE_W        = 32;
  localparam int ID_W        = 8;

  // Response slots per host port, tag sent to a bank
  localparam int ROB_DEPTH   = 8;
  localparam int SLOT_W      = 3;
  localparam int BTAG_W      = SLOT_W + 1;

  // Bank request queue, credits held by the crossbar
  localparam int BANK_QUEUE  = 8;

  // Board DRAM
  localparam int BEAT_ADDR_W = 29;
  localparam int SLOT_NUM_W  = 18;
  localparam int CLASS_W     = 3;

  // Index cache entry {valid, F[27:11], class, slot}
  localparam int INDEX_ROWS  = 2048;
  localparam int INDEX_TAG_W = 17;
  localparam int INDEX_W     = 39;

  // Staging buffers in the codec
  localparam int FILL_BUFS   = 2;
  localparam int WB_BUFS     = 2;

endpackage
