// ============================================================================
// rns_pkg.sv : shared widths and field positions
// ============================================================================

package rns_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLICES          = 8;
  localparam int PEERS           = 16;
  localparam int ENTRIES         = 16;
  localparam int BANKS           = 4;
  localparam int CHILDREN        = 8;
  localparam int REQ_FIFO_DEPTH  = 4;
  localparam int LOAD_FIFO_DEPTH = 4;
  localparam int OUT_FIFO_DEPTH  = 6;
  localparam int LOAD_WAIT_LIMIT = 16;

  // Reply slots per slice, set from the first synthesis to come nearest
  // 24,000 cells a slice (4 to 7 are accepted)
  localparam int SLICE_REPLY_DEPTH = 5;
  localparam int SLICE_CHAINS    = 8;

  // ---------------------------------------------------------------- widths
  localparam int INDEX_W   = 10;
  localparam int SLICE_W   = 3;
  localparam int CHIP_W    = 11;
  localparam int PEER_W    = 4;
  localparam int POINTER_W = INDEX_W + SLICE_W + CHIP_W;
  localparam int ROW_W     = 8;
  localparam int GROUP_W   = 7;
  localparam int ENTRY_W   = 4;
  localparam int RECORD_W  = 128;
  localparam int HEADER_W  = 128;
  localparam int BEAT_W    = 256;
  localparam int MASK_W    = 16;
  localparam int REQ_W     = 64;
  localparam int LOAD_ADDR_W  = SLICE_W + INDEX_W;
  localparam int SLICE_REQ_W  = PEER_W + INDEX_W;
  localparam int PACKET_BEATS = 5;

  // ---------------------------------------------------------------- request fields
  localparam int REQ_INDEX_LSB = 0;
  localparam int REQ_SLICE_LSB = 10;
  localparam int REQ_CHIP_LSB  = 13;
  localparam int REQ_PEER_LSB  = 24;

  // ---------------------------------------------------------------- record fields
  localparam int REC_FIRST_CHILD_LSB = 104;
  localparam logic [INDEX_W-1:0] LEAF_CHILD = 10'h3FF;

  // ---------------------------------------------------------------- header fields
  localparam int HDR_POINTER_LSB = 0;
  localparam int HDR_BEATS_LSB   = 24;
  localparam int HDR_BEATS_W     = 3;
  localparam int HDR_LEAF_BIT    = 27;

  // ---------------------------------------------------------------- ring map
  localparam int RING_LEN             = 24;
  localparam int RING_SERVE_ENABLE    = 0;
  localparam int RING_CHIP_ID_LSB     = 1;
  localparam int RING_SLICES_UP       = 16;
  localparam int RING_SERVING         = 17;
  localparam int RING_FOREIGN_SEEN    = 18;

  // ---------------------------------------------------------------- power sequence
  localparam int SLICE_RESET_HOLD = 16;
  localparam int UNCLAMP_CYCLES   = 2;
  localparam int IDLE_EDGES       = 4;

endpackage
