// ============================================================================
// ccu_pkg.sv  --  shared widths, types and record layout
// ============================================================================
package ccu_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int CHIPS      = 8;
  localparam int LANES      = 2 * CHIPS;
  localparam int COL_W      = 8;
  localparam int ROW_W      = 8;
  localparam int COARSE_W   = 14;
  localparam int FINE_W     = 4;
  localparam int TOT_W      = 10;
  localparam int X_W        = 10;
  localparam int Y_W        = 9;
  localparam int TIME_W     = 32;
  localparam int MTIME_W    = 48;
  localparam int EPOCH_LSB  = 18;
  localparam int WINDOW_W   = 4;

  // ---------------------------------------------------------------- link word
  localparam logic [3:0] WORD_HIT    = 4'h9;
  localparam logic [3:0] WORD_MARKER = 4'h6;
  localparam logic [3:0] WORD_CALIB  = 4'hC;

  typedef struct packed {
    logic [3:0]          kind;
    logic [43:0]         payload;
  } link_word_t;

  // ---------------------------------------------------------------- sorted hits
  typedef struct packed {
    logic [X_W-1:0]      x;
    logic [Y_W-1:0]      y;
    logic [TIME_W-1:0]   t;
    logic [TOT_W-1:0]    tot;
  } hit_t;

  localparam logic SORT_HIT     = 1'b0;
  localparam logic SORT_ADVANCE = 1'b1;

  typedef struct packed {
    logic                kind;
    hit_t                hit;
  } sort_t;

  // ---------------------------------------------------------------- running sums
  localparam int Q_W    = 26;
  localparam int SX_W   = 37;
  localparam int SY_W   = 36;
  localparam int ST_W   = 44;
  localparam int SIZE_W = 16;
  localparam int CHIP_HITS_W = 16;

  // record flag bits
  localparam int FLAG_SEAM      = 0;
  localparam int FLAG_DEGRADED  = 1;
  localparam int FLAG_SPLIT     = 2;
  localparam int FLAG_SATURATED = 3;
  localparam int FLAG_OVERLOAD  = 4;
  localparam int FLAG_PILEUP    = 5;

  typedef struct packed {
    logic [Q_W-1:0]      q;
    logic [SX_W-1:0]     sx;
    logic [SY_W-1:0]     sy;
    logic [ST_W-1:0]     st;
    logic [SIZE_W-1:0]   size;
    logic [TIME_W-1:0]   t_first;
    logic [TIME_W-1:0]   t_last;
    logic [7:0]          flags;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
  } cluster_t;

  // ---------------------------------------------------------------- records
  // data:   x[95:80] y[79:64] t[63:32] charge[31:16] size[15:8] flags[7:0]
  // marker: module_time[95:48] dropped[47:24] reason[23:16] size 0 [15:8] flags 0 [7:0]
  localparam int RECORD_W = 96;

  localparam int MARK_SHUTTER_OPEN  = 0;
  localparam int MARK_PERIODIC      = 1;
  localparam int MARK_AFTER_DROP    = 2;
  localparam int MARK_SHUTTER_CLOSE = 3;

  typedef struct packed {
    logic [RECORD_W-1:0]          record;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
  } rec_t;

  // ---------------------------------------------------------------- helpers
  function automatic logic [X_W-1:0] module_x(input int chip, input logic [COL_W-1:0] col);
    logic [X_W-1:0] base;
    base = X_W'(256 * (chip % 4));
    return (chip < 4) ? base + X_W'(col) : base + X_W'(8'd255 - col);
  endfunction

  function automatic logic [Y_W-1:0] module_y(input int chip, input logic [ROW_W-1:0] row);
    return (chip < 4) ? Y_W'(row) : Y_W'(9'd511 - Y_W'(row));
  endfunction

endpackage
