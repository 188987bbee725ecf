// ============================================================================
// engine_pkg.sv  --  cluster engine row, access and word types
// ============================================================================
package engine_pkg;
  import ccu_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int STORE      = 32;
  localparam int BANKS      = 4;
  localparam int GROUPS     = STORE / BANKS;
  localparam int ROWS       = 32;
  localparam int NODES      = 256;
  localparam int ENTRY_W    = $clog2(STORE);
  localparam int BANK_W     = $clog2(BANKS);
  localparam int GROUP_W    = $clog2(GROUPS);
  localparam int ROW_ID_W   = $clog2(ROWS);
  localparam int NODE_W     = $clog2(NODES);
  localparam int TICK_W     = TIME_W - FINE_W;
  localparam int OFFSET_W   = EPOCH_LSB;
  localparam int EPOCH_W    = TIME_W - EPOCH_LSB;
  localparam int AGE_W      = 6;
  localparam int CODE_W     = 10;
  localparam int DROP_W     = SIZE_W + 1;

  // ---------------------------------------------------------------- table row
  // st is held against the start of the row's epoch and moved to t_first
  // once, at the close, so no multiply sits in the merge loop.
  typedef struct packed {
    logic [Q_W-1:0]      q;
    logic [SX_W-1:0]     sx;
    logic [SY_W-1:0]     sy;
    logic [ST_W-1:0]     st;
    logic [SIZE_W-1:0]   size;
    logic [TIME_W-1:0]   t_first;
    logic [OFFSET_W-1:0] t_last;
    logic                saturated;
  } row_t;

  localparam int ROW_BITS = $bits(row_t);

  // merges with any row into that row
  localparam row_t EMPTY_ROW = row_t'({{(ROW_BITS-TIME_W-OFFSET_W-1){1'b0}},
                                       {(TIME_W-OFFSET_W){1'b0}}, {OFFSET_W{1'b1}},
                                       {(OFFSET_W+1){1'b0}}});

  // ---------------------------------------------------------------- accesses
  typedef enum logic [2:0] {
    ROLE_OPEN  = 3'd0,
    ROLE_FIRST = 3'd1,
    ROLE_MORE  = 3'd2,
    ROLE_CLOSE = 3'd3,
    ROLE_DROP  = 3'd4
  } role_t;

  typedef struct packed {
    logic [X_W-1:0]      x;
    logic [Y_W-1:0]      y;
    logic [TIME_W-1:0]   t;
  } edge_hit_t;

  typedef struct packed {
    logic                valid;
    role_t               role;
    logic [ROW_ID_W-1:0] row;
    logic [ROW_ID_W-1:0] target;
    logic                split;
    logic                overload;
    logic                edges;
    hit_t                hit;
  } access_t;

  // ---------------------------------------------------------------- edge lists
  typedef struct packed {
    logic [CODE_W-1:0]   code;
    logic [OFFSET_W-1:0] offset;
  } node_data_t;

  typedef struct packed {
    logic [NODE_W-1:0]   head;
    logic [NODE_W-1:0]   tail;
    logic                tail_bit;
    logic [TICK_W-1:0]   first;
  } list_t;

  // ---------------------------------------------------------------- merger words
  localparam logic [3:0] WORD_EDGE     = 4'h1;
  localparam logic [3:0] WORD_SUM_Q    = 4'h2;
  localparam logic [3:0] WORD_SUM_X    = 4'h3;
  localparam logic [3:0] WORD_SUM_Y    = 4'h4;
  localparam logic [3:0] WORD_SUM_T    = 4'h5;
  localparam logic [3:0] WORD_FRAG_END = 4'h6;
  localparam logic [3:0] WORD_POISON   = 4'h8;
  localparam logic [3:0] WORD_WMARK    = 4'h9;
  localparam logic [3:0] WORD_DOWN     = 4'hA;
  localparam logic [3:0] WORD_BLACKOUT = 4'hB;

  localparam int MERGE_WORD_W = 72;
  localparam int STREAM_LOG2  = 9;

  function automatic logic [67:0] edge_payload(input logic [X_W-1:0] x, input logic [Y_W-1:0] y,
                                               input logic [TIME_W-1:0] t);
    return {17'd0, x, y, t};
  endfunction

  // ---------------------------------------------------------------- seam edges
  function automatic logic seam_x(input logic [X_W-1:0] x);
    return (x == 10'd255) || (x == 10'd256) || (x == 10'd511) || (x == 10'd512) ||
           (x == 10'd767) || (x == 10'd768);
  endfunction

  function automatic logic seam_y(input logic [Y_W-1:0] y);
    return (y == 9'd255) || (y == 9'd256);
  endfunction

  // A column edge keeps the row position, a row edge the column position.
  function automatic logic [CODE_W-1:0] edge_code(input logic [X_W-1:0] x, input logic [7:0] y_low);
    if (seam_x(x)) return {1'b0, x[7], y_low};
    return {2'b10, x[7:0]};
  endfunction

  function automatic logic [X_W-1:0] code_x(input logic [1:0] column, input logic [CODE_W-1:0] code);
    if (code[9]) return {column, code[7:0]};
    return {column, {8{code[8]}}};
  endfunction

  function automatic logic [Y_W-1:0] code_y(input logic row, input logic side, input logic [7:0] position);
    if (side) return row ? 9'd256 : 9'd255;
    return {row, position};
  endfunction

endpackage
