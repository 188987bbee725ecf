// ============================================================================
// centroid_divider.sv  --  shared centroid divider array, clk_core
// ============================================================================
module centroid_divider
  import ccu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // engines 0..7, then the seam merger
  input  cluster_t [CHIPS:0]        in_data,
  input  logic     [CHIPS:0]        in_valid,
  output logic     [CHIPS:0]        in_ready,

  output rec_t                      out_data,
  output logic                      out_valid,
  input  logic                      out_ready
);

  // ---------------------------------------------------------------- stage map
  localparam int SOURCES          = CHIPS + 1;
  localparam int MERGER           = CHIPS;
  localparam int RECIP_LATENCY    = 8;
  localparam int POSITION_LATENCY = 6;
  localparam int TIME_LATENCY     = 8;
  localparam int QUOTIENT_STAGE   = 1 + RECIP_LATENCY;
  localparam int RESULT_STAGE     = QUOTIENT_STAGE + TIME_LATENCY;
  localparam int RECORD_STAGE     = RESULT_STAGE + 1;

  localparam logic [15:0] POSITION_CLAMP = 16'hFFFF;
  localparam logic [22:0] TIME_CLAMP     = '1;

  typedef struct packed {
    logic [Q_W-1:0]               q;
    logic [SX_W-1:0]              sx;
    logic [SY_W-1:0]              sy;
    logic [ST_W-1:0]              st;
    logic [SIZE_W-1:0]            size;
    logic [TIME_W-1:0]            t_first;
    logic [7:0]                   flags;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
  } entry_t;

  typedef struct packed {
    logic [15:0]                  charge;
    logic [7:0]                   size;
    logic                         saturated;
    logic [TIME_W-1:0]            t_first;
    logic [7:0]                   flags;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
  } side_t;

  // ---------------------------------------------------------------- flow control
  // One enable moves every stage, so a stalled output holds the whole pipe and
  // the arbiter grants nothing until it moves again.
  logic                    advance;
  logic [RECORD_STAGE:0]   valid;
  logic [SOURCES-1:0]      grant;
  logic                    transfer;

  assign advance  = out_ready || !out_valid;
  assign in_ready = grant & {SOURCES{advance && !rst}};

  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else if (advance)
      valid <= {valid[RECORD_STAGE-1:0], transfer};

  assign out_valid = valid[RECORD_STAGE] && !rst;

  // ---------------------------------------------------------------- arbiter
  divide_arbiter #(.SOURCES(SOURCES)) arbiter (
    .clk      (clk),
    .rst      (rst),
    .request  (in_valid),
    .advance  (advance),
    .grant    (grant),
    .transfer (transfer)
  );

  localparam int HITS_W = CHIPS * CHIP_HITS_W;

  logic [$bits(entry_t)-HITS_W-1:0] offered_sums;
  logic [HITS_W-1:0]                offered_hits;
  entry_t                           pick_0;

  always_comb begin
    offered_sums = '0;
    for (int i = 0; i < SOURCES; i++)
      offered_sums |= {in_data[i].q, in_data[i].sx, in_data[i].sy, in_data[i].st, in_data[i].size,
                       in_data[i].t_first, in_data[i].flags}
                      & {($bits(entry_t) - HITS_W){grant[i]}};
  end

  // An engine's cluster holds hits of its own chip only, so just that slot of
  // its chip_hits is taken. The merger's clusters bring all eight slots.
  for (genvar chip = 0; chip < CHIPS; chip++) begin : hits_slot
    localparam int LSB = chip * CHIP_HITS_W;

    assign offered_hits[LSB +: CHIP_HITS_W] =
        (in_data[chip].chip_hits[LSB +: CHIP_HITS_W] & {CHIP_HITS_W{grant[chip]}})
        | (in_data[MERGER].chip_hits[LSB +: CHIP_HITS_W] & {CHIP_HITS_W{grant[MERGER]}});
  end

  always_ff @(posedge clk)
    if (advance)
      pick_0 <= {offered_sums, offered_hits};

  // ---------------------------------------------------------------- numerators
  // x = floor(nx / q) with nx = 32 sx + floor(q / 2), and likewise for y and t
  function automatic logic [4:0] msb_index(input logic [Q_W-1:0] value);
    msb_index = '0;
    for (int i = 0; i < Q_W; i++)
      if (value[i])
        msb_index = 5'(i);
  endfunction

  logic [Q_W-1:0] q_1;
  logic [4:0]     msb_1;
  logic [2:0]     fine_shift_2;
  logic           zero_1, zero_2;
  logic [42:0]    nx_1;
  logic [41:0]    ny_1;
  logic [48:0]    nt_1;
  side_t          side_1, side_result;

  always_ff @(posedge clk)
    if (advance) begin
      q_1    <= pick_0.q;
      msb_1  <= msb_index(pick_0.q);
      zero_1 <= pick_0.q == '0;
      nx_1   <= (43'(pick_0.sx) << 5) + 43'(pick_0.q[Q_W-1:1]);
      ny_1   <= (42'(pick_0.sy) << 5) + 42'(pick_0.q[Q_W-1:1]);
      nt_1   <= (49'(pick_0.st) << 4) + 49'(pick_0.q[Q_W-1:1]);

      side_1.charge    <= (pick_0.q > Q_W'(16'hFFFF)) ? 16'hFFFF : pick_0.q[15:0];
      side_1.size      <= (pick_0.size > SIZE_W'(8'hFF)) ? 8'hFF : pick_0.size[7:0];
      side_1.saturated <= (pick_0.q > Q_W'(16'hFFFF)) || (pick_0.size > SIZE_W'(8'hFF));
      side_1.t_first   <= pick_0.t_first;
      side_1.flags     <= pick_0.flags;
      side_1.chip_hits <= pick_0.chip_hits;
    end

  divide_delay #(.WIDTH($bits(side_t)), .DEPTH(RESULT_STAGE - 1)) side_delay (
    .clk(clk), .advance(advance), .in_data(side_1), .out_data(side_result));

  // ---------------------------------------------------------------- overflow
  // A quotient at or above its clamp is detected exactly by n >= q << width.
  logic overflow_x_2, overflow_y_2, overflow_t_2;
  logic zero_result, overflow_x_result, overflow_y_result, overflow_t_result;

  always_ff @(posedge clk)
    if (advance) begin
      overflow_x_2 <= nx_1[42:16] >= 27'(q_1);
      overflow_y_2 <= ny_1[41:16] >= q_1;
      overflow_t_2 <= nt_1[48:23] >= q_1;
      zero_2       <= zero_1;
      fine_shift_2 <= msb_1[2:0];
    end

  divide_delay #(.WIDTH(4), .DEPTH(RESULT_STAGE - 2)) flag_delay (
    .clk(clk), .advance(advance),
    .in_data ({zero_2, overflow_x_2, overflow_y_2, overflow_t_2}),
    .out_data({zero_result, overflow_x_result, overflow_y_result, overflow_t_result}));

  // ---------------------------------------------------------------- normalize numerators
  // (n << (25 - msb)) keeps the bits that the estimate uses, in two shift steps
  logic [24:0] coarse_x_2, coarse_y_2;
  logic [33:0] coarse_t_2;
  logic [17:0] top_x_3, top_y_3;
  logic [26:0] top_t_3;

  always_ff @(posedge clk)
    if (advance) begin
      coarse_x_2 <= 25'({nx_1, 1'b0} >> {msb_1[4:3], 3'd0});
      coarse_y_2 <= 25'({ny_1, 1'b0} >> {msb_1[4:3], 3'd0});
      coarse_t_2 <= 34'({nt_1, 3'd0} >> {msb_1[4:3], 3'd0});
      top_x_3    <= 18'(coarse_x_2 >> fine_shift_2);
      top_y_3    <= 18'(coarse_y_2 >> fine_shift_2);
      top_t_3    <= 27'(coarse_t_2 >> fine_shift_2);
    end

  // ---------------------------------------------------------------- reciprocal
  logic [27:0] recip;

  divide_reciprocal reciprocal (
    .clk(clk), .advance(advance), .q(q_1), .msb(msb_1), .result(recip));

  // ---------------------------------------------------------------- align operands
  logic [17:0]    top_x, top_y;
  logic [26:0]    top_t;
  logic [27:0]    low_x, low_y;
  logic [26:0]    low_t;
  logic [Q_W-1:0] q_quotient;

  divide_delay #(.WIDTH(18 + 18 + 27), .DEPTH(QUOTIENT_STAGE - 3)) top_delay (
    .clk(clk), .advance(advance),
    .in_data ({top_x_3, top_y_3, top_t_3}),
    .out_data({top_x, top_y, top_t}));

  divide_delay #(.WIDTH(28 + 28 + 27 + Q_W), .DEPTH(QUOTIENT_STAGE - 1)) low_delay (
    .clk(clk), .advance(advance),
    .in_data ({nx_1[27:0], ny_1[27:0], nt_1[26:0], q_1}),
    .out_data({low_x, low_y, low_t, q_quotient}));

  // ---------------------------------------------------------------- quotients
  logic [15:0] quotient_x, quotient_y, result_x, result_y;
  logic [22:0] result_t;

  divide_position divide_x (
    .clk(clk), .advance(advance), .numerator_top(top_x), .numerator_low(low_x),
    .q(q_quotient), .recip_top(recip[27:10]), .quotient(quotient_x));

  divide_position divide_y (
    .clk(clk), .advance(advance), .numerator_top(top_y), .numerator_low(low_y),
    .q(q_quotient), .recip_top(recip[27:10]), .quotient(quotient_y));

  divide_time divide_t (
    .clk(clk), .advance(advance), .numerator_top(top_t), .numerator_low(low_t),
    .q(q_quotient), .recip(recip), .quotient(result_t));

  divide_delay #(.WIDTH(32), .DEPTH(TIME_LATENCY - POSITION_LATENCY)) position_delay (
    .clk(clk), .advance(advance),
    .in_data ({quotient_x, quotient_y}),
    .out_data({result_x, result_y}));

  // ---------------------------------------------------------------- record
  logic [15:0]       record_x, record_y;
  logic [22:0]       offset;
  logic              saturated;
  logic [7:0]        record_flags;

  assign record_x = (zero_result || overflow_x_result) ? POSITION_CLAMP : result_x;
  assign record_y = (zero_result || overflow_y_result) ? POSITION_CLAMP : result_y;
  assign offset   = zero_result ? '0 : overflow_t_result ? TIME_CLAMP : result_t;

  // A clamped time offset only comes from sums that no cluster of one epoch
  // can reach, and it is flagged like any other saturation.
  assign saturated = side_result.saturated || (overflow_t_result && !zero_result);

  // pile-up stays clear until the sums carry second moments
  assign record_flags = (side_result.flags & ~(8'd1 << FLAG_PILEUP))
                        | (8'(saturated) << FLAG_SATURATED);

  always_ff @(posedge clk)
    if (advance) begin
      out_data.record    <= {record_x, record_y,
                             (side_result.t_first << 4) + TIME_W'(offset),
                             side_result.charge, side_result.size, record_flags};
      out_data.chip_hits <= side_result.chip_hits;
    end

endmodule
