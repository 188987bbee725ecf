// ============================================================================
// merge_pkg.sv  --  seam merger words, tables and seam geometry
// ============================================================================
package merge_pkg;
  import ccu_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int WORD_W      = 72;
  localparam int TICK_W      = TIME_W - FINE_W;
  localparam int STAMP_W     = 16;
  localparam int ROWS        = 64;
  localparam int ROW_ID_W    = $clog2(ROWS);
  localparam int ENTRIES     = 5120;
  localparam int ENTRY_ADDR_W = 13;
  localparam int BUFFER      = 64;
  localparam int BUFFER_W    = $clog2(BUFFER);
  localparam int ITEMS       = 9;
  localparam int DELTA_W     = EPOCH_LSB;

  // ---------------------------------------------------------------- word kinds
  localparam logic [3:0] KIND_EDGE     = 4'h1;
  localparam logic [3:0] KIND_SUM_Q    = 4'h2;
  localparam logic [3:0] KIND_SUM_X    = 4'h3;
  localparam logic [3:0] KIND_SUM_Y    = 4'h4;
  localparam logic [3:0] KIND_SUM_T    = 4'h5;
  localparam logic [3:0] KIND_FRAG_END = 4'h6;
  localparam logic [3:0] KIND_POISON   = 4'h8;
  localparam logic [3:0] KIND_WMARK    = 4'h9;
  localparam logic [3:0] KIND_DOWN     = 4'hA;
  localparam logic [3:0] KIND_BLACKOUT = 4'hB;

  // ---------------------------------------------------------------- edge map
  // A poison entry names no union, so it takes the row code that is never
  // allocated. The generation bit retires every entry at a time restart.
  typedef struct packed {
    logic                valid;
    logic                generation;
    logic [ROW_ID_W-1:0] row;
    logic [STAMP_W-1:0]  stamp;
  } entry_t;

  localparam int                  ENTRY_W    = $bits(entry_t);
  localparam logic [ROW_ID_W-1:0] POISON_ROW = '1;

  // ---------------------------------------------------------------- union table
  typedef enum logic [1:0] {
    ROOT_NONE    = 2'd0,
    ROOT_OPEN    = 2'd1,
    ROOT_DROPPED = 2'd2
  } root_state_t;

  // per-row flags in distributed RAM, meaningful for roots only
  typedef struct packed {
    logic                split;
    logic                children;
    root_state_t         state;
  } row_info_t;

  // ---------------------------------------------------------------- union words
  // A union row is eight 72-bit words. A zero guard bit above each summed
  // field stops its carry, so one adder serves every word and the guard
  // bit holds the overflow.
  localparam int SUMS_WORD    = 0;
  localparam int SX_WORD      = 1;
  localparam int SY_WORD      = 2;
  localparam int ST_WORD      = 3;
  localparam int TIMES_WORD   = 4;
  localparam int HITS_LO_WORD = 5;
  localparam int HITS_HI_WORD = 6;
  localparam int BUFFER_WORD  = 7;

  localparam int Q_LSB        = 0;
  localparam int Q_GUARD      = 26;
  localparam int SIZE_LSB     = 27;
  localparam int SIZE_GUARD   = 43;
  localparam int MEMBERS_LSB  = 44;
  localparam int SX_GUARD     = 37;
  localparam int LAST_LSB     = 38;
  localparam int FACING_LSB   = 54;
  localparam int SY_GUARD     = 36;
  localparam int FIRST_LSB    = 37;
  localparam int ST_GUARD     = 44;
  localparam int FLAGS_LSB    = 45;
  localparam int LANE_W       = CHIP_HITS_W + 1;
  localparam int SPLIT_LSB    = 51;
  localparam int EPOCH_TICK_W = EPOCH_LSB - FINE_W;

  // ---------------------------------------------------------------- union RAM reads
  typedef enum logic [2:0] {
    READ_APPLY   = 3'd0,
    READ_SOURCE  = 3'd1,
    READ_TARGET  = 3'd2,
    READ_OUT     = 3'd3,
    READ_DROP    = 3'd4,
    READ_CHECK   = 3'd5,
    READ_BUFFER  = 3'd6,
    READ_SCAN    = 3'd7
  } read_kind_t;

  typedef struct packed {
    logic                valid;
    read_kind_t          kind;
    logic [2:0]          word;
  } read_tag_t;

  // one edge-map access of a lookup
  typedef struct packed {
    logic                    valid;
    logic                    own;
    logic [ENTRY_ADDR_W-1:0] address;
  } item_t;

  // ---------------------------------------------------------------- geometry
  // Addresses are {seam, side, position}. Seams 0 to 5 are the column seams,
  // three per chip row, and seams 6 to 9 the row seams, one per chip column.
  function automatic logic on_column_seam(input logic [X_W-1:0] x);
    return (x[7:0] == 8'd255 && x[9:8] != 2'd3) || (x[7:0] == 8'd0 && x[9:8] != 2'd0);
  endfunction

  function automatic logic on_row_seam(input logic [Y_W-1:0] y);
    return y == 9'd255 || y == 9'd256;
  endfunction

  // side 0 is the left or lower chip of a seam
  function automatic logic column_side(input logic [7:0] column);
    return column == 8'd0;
  endfunction

  function automatic logic [1:0] column_seam(input logic [X_W-1:0] x);
    return column_side(x[7:0]) ? x[9:8] - 2'd1 : x[9:8];
  endfunction

  function automatic logic [3:0] column_seam_index(input logic row, input logic [1:0] seam);
    return row ? 4'd3 + {2'd0, seam} : {2'd0, seam};
  endfunction

  function automatic logic [ENTRY_ADDR_W-1:0] entry_address(input logic [3:0] seam, input logic side,
                                                            input logic [7:0] position);
    return {seam, side, position};
  endfunction

  function automatic logic [CHIPS-1:0] chip_bit(input logic [2:0] chip);
    return CHIPS'(1) << chip;
  endfunction

  // chips that own a pixel touching (x, y)
  function automatic logic [CHIPS-1:0] facing_chips(input logic [X_W-1:0] x, input logic [Y_W-1:0] y);
    logic [CHIPS-1:0] mask;
    logic [1:0]       across;
    across = column_side(x[7:0]) ? x[9:8] - 2'd1 : x[9:8] + 2'd1;
    mask   = '0;
    if (on_column_seam(x))                  mask |= chip_bit({y[8], across});
    if (on_row_seam(y))                     mask |= chip_bit({~y[8], x[9:8]});
    if (on_column_seam(x) && on_row_seam(y)) mask |= chip_bit({~y[8], across});
    return mask;
  endfunction

  // Items 0 and 1 are the pixel's own entries, 2 to 4 the facing column
  // entries, 5 to 7 the facing row entries and 8 the diagonal corner.
  function automatic item_t lookup_item(input logic [X_W-1:0] x, input logic [Y_W-1:0] y,
                                        input logic [3:0] index);
    item_t      item;
    logic       column;
    logic       row;
    logic       side;
    logic [3:0] seam;
    logic [8:0] position;
    column = on_column_seam(x);
    row    = on_row_seam(y);
    side   = column_side(x[7:0]);
    seam   = column_seam_index(y[8], column_seam(x));
    item   = '0;
    case (index)
      4'd0: begin
        item.valid   = column;
        item.own     = 1'b1;
        item.address = entry_address(seam, side, y[7:0]);
      end
      4'd1: begin
        item.valid   = row;
        item.own     = 1'b1;
        item.address = entry_address(4'd6 + {2'd0, x[9:8]}, y[0] ? 1'b0 : 1'b1, x[7:0]);
      end
      4'd2, 4'd3, 4'd4: begin
        position     = {1'b0, y[7:0]} + 9'(index) - 9'd3;
        item.valid   = column && !position[8];
        item.address = entry_address(seam, ~side, position[7:0]);
      end
      4'd5, 4'd6, 4'd7: begin
        position     = {1'b0, x[7:0]} + 9'(index) - 9'd6;
        item.valid   = row && !position[8];
        item.address = entry_address(4'd6 + {2'd0, x[9:8]}, y[0] ? 1'b1 : 1'b0, position[7:0]);
      end
      4'd8: begin
        item.valid   = column && row;
        item.address = entry_address(column_seam_index(~y[8], column_seam(x)), ~side,
                                     y[0] ? 8'd0 : 8'd255);
      end
      default: item = '0;
    endcase
    return item;
  endfunction

  function automatic logic item_exists(input logic [X_W-1:0] x, input logic [Y_W-1:0] y,
                                       input logic [3:0] index);
    case (index)
      4'd0:             return on_column_seam(x);
      4'd1:             return on_row_seam(y);
      4'd2:             return on_column_seam(x) && y[7:0] != 8'd0;
      4'd3:             return on_column_seam(x);
      4'd4:             return on_column_seam(x) && y[7:0] != 8'd255;
      4'd5:             return on_row_seam(y) && x[7:0] != 8'd0;
      4'd6:             return on_row_seam(y);
      4'd7:             return on_row_seam(y) && x[7:0] != 8'd255;
      4'd8:             return on_column_seam(x) && on_row_seam(y);
      default:          return 1'b0;
    endcase
  endfunction

  // pixel that an edge-map address stands for
  function automatic logic [X_W+Y_W-1:0] entry_pixel(input logic [ENTRY_ADDR_W-1:0] address);
    logic [3:0]     seam;
    logic           side;
    logic [7:0]     position;
    logic [X_W-1:0] x;
    logic [Y_W-1:0] y;
    logic [1:0]     column;
    logic           upper;
    seam     = address[12:9];
    side     = address[8];
    position = address[7:0];
    upper    = seam >= 4'd3 && seam < 4'd6;
    column   = upper ? 2'(seam - 4'd3) : seam[1:0];
    if (seam < 4'd6) begin
      x = side ? {column + 2'd1, 8'd0} : {column, 8'd255};
      y = {upper, position};
    end else begin
      x = {2'(seam - 4'd6), position};
      y = side ? 9'd256 : 9'd255;
    end
    return {x, y};
  endfunction

endpackage
