// ============================================================================
// record_pkg.sv  --  record path sizes, entry and chunk layout
// ============================================================================
package record_pkg;

  import ccu_pkg::*;

  // ---------------------------------------------------------------- record FIFO
  localparam int FIFO_DEPTH_LOG2   = 9;
  localparam int FIFO_DEPTH        = 1 << FIFO_DEPTH_LOG2;
  localparam int LOW_WATER         = FIFO_DEPTH / 2;
  localparam int ENTRY_W           = RECORD_W + 1;
  localparam int ENTRY_FILLER      = RECORD_W;

  // ---------------------------------------------------------------- hit ledger
  // One slot per FIFO entry, so a record with hits on several chips (or more
  // than SLOT_COUNT_MAX on one chip) is written as fillers plus the record.
  localparam int LEDGER_DEPTH_LOG2 = 10;
  localparam int INDEX_W           = LEDGER_DEPTH_LOG2 + 1;
  localparam int CHIP_W            = 3;
  localparam int SLOT_COUNT_W      = 15;
  localparam int SLOT_COUNT_MAX    = (1 << SLOT_COUNT_W) - 1;
  localparam int SLOT_W            = CHIP_W + SLOT_COUNT_W;

  typedef struct packed {
    logic [CHIP_W-1:0]       chip;
    logic [SLOT_COUNT_W-1:0] count;
  } slot_t;

  typedef struct packed {
    logic [INDEX_W-1:0]      retired;
    logic [INDEX_W-1:0]      block_start;
    logic [INDEX_W-1:0]      block_count;
    logic                    block_toggle;
  } retire_msg_t;

  localparam int RETIRE_MSG_W = $bits(retire_msg_t);

  // ---------------------------------------------------------------- chunks
  localparam int CHUNK_WORDS_LOG2  = 9;
  localparam int CHUNK_WORDS       = 1 << CHUNK_WORDS_LOG2;
  localparam int CHUNK_RECORDS     = 170;
  localparam int GROUP_RECORDS     = 120;

  // ---------------------------------------------------------------- markers
  localparam int REASON_W          = 4;
  localparam int DROPPED_W         = 24;

endpackage
