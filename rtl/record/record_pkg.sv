// ============================================================================
// record_pkg.sv  --  record path sizes and chunk layout
// ============================================================================
package record_pkg;

  // ---------------------------------------------------------------- record FIFO
  localparam int FIFO_DEPTH_LOG2   = 9;
  localparam int FIFO_DEPTH        = 1 << FIFO_DEPTH_LOG2;
  localparam int INDEX_W           = FIFO_DEPTH_LOG2 + 2;

  // ---------------------------------------------------------------- markers
  localparam int REASON_W          = 4;
  localparam int DROPPED_W         = 24;
  localparam int PERIOD_LOG2       = 26;

  // ---------------------------------------------------------------- chunks
  localparam int CHUNK_WORDS_LOG2  = 9;
  localparam int CHUNK_WORDS       = 1 << CHUNK_WORDS_LOG2;
  localparam int CHUNK_RECORDS     = 170;
  localparam int GROUP_RECORDS     = 120;

endpackage
