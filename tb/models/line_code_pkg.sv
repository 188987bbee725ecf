// ============================================================================
// line_code_pkg.sv  --  8b/10b, PRBS-7 and CRC-32 for the testbench models
// ============================================================================
`timescale 1ps/1ps

package line_code_pkg;

  // ==========================================================================
  // 8b/10b
  // ==========================================================================
  // Symbols are written abcdei fghj with bit a in [9], the first on the line.
  // Disparity 0 is RD-, 1 is RD+.
  localparam logic [9:0] K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0] K28_5_PLUS  = 10'b1100000101;

  // 5b/6b codes for RD-, D31 first so that D0 sits in the low bits
  localparam logic [32*6-1:0] SIX_MINUS = {
    6'b101011, 6'b011110, 6'b101110, 6'b001110, 6'b110110, 6'b010110, 6'b100110, 6'b110011,
    6'b111010, 6'b011010, 6'b101010, 6'b001011, 6'b110010, 6'b010011, 6'b100011, 6'b011011,
    6'b010111, 6'b011100, 6'b101100, 6'b001101, 6'b110100, 6'b010101, 6'b100101, 6'b111001,
    6'b111000, 6'b011001, 6'b101001, 6'b110101, 6'b110001, 6'b101101, 6'b011101, 6'b100111
  };

  // 3b/4b codes for RD-, primary form of x.7, D.7 first
  localparam logic [8*4-1:0] FOUR_MINUS = {
    4'b1110, 4'b0110, 4'b1010, 4'b1101, 4'b1100, 4'b0101, 4'b1001, 4'b1011
  };

  function automatic int ones(input logic [5:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Encodes one byte or the comma and updates the running disparity.
  function automatic logic [9:0] encode(input logic [7:0] data, input logic comma, inout logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;

    if (comma) begin
      encode    = disparity ? K28_5_PLUS : K28_5_MINUS;
      disparity = ~disparity;
      return encode;
    end

    x   = data[4:0];
    y   = data[7:5];
    six = SIX_MINUS[6 * x +: 6];
    if (disparity && (ones(six) != 3 || x == 5'd7))
      six = ~six;
    if (ones(six) != 3)
      disparity = ~disparity;

    four = FOUR_MINUS[4 * y +: 4];
    if (y == 3'd7 && ((!disparity && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      (disparity && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
      four = 4'b0111;
    if (disparity && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7))
      four = ~four;
    if (ones({2'b00, four}) != 2)
      disparity = ~disparity;

    return {six, four};
  endfunction

  // ---------------------------------------------------------------- receiver view
  // Code tables for the link error rules: legal[d][s] holds when symbol s is
  // a character of the code at disparity d.
  typedef enum int {
    CHAR_GOOD,
    CHAR_DISPARITY,
    CHAR_CODE
  } char_class_t;

  bit table_ready = 1'b0;
  bit legal [2][1024];
  bit is_comma [1024];

  function automatic void build_tables();
    logic       disparity;
    logic [9:0] symbol;
    if (table_ready)
      return;
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 1024; s++)
        legal[d][s] = 1'b0;
    for (int s = 0; s < 1024; s++)
      is_comma[s] = (10'(s) == K28_5_MINUS) || (10'(s) == K28_5_PLUS);
    for (int d = 0; d < 2; d++)
      for (int value = 0; value < 257; value++) begin
        disparity = d[0];
        symbol    = encode(8'(value), value == 256, disparity);
        legal[d][symbol] = 1'b1;
      end
    table_ready = 1'b1;
  endfunction

  // Disparity after a symbol: the sign of its last unbalanced sub-block.
  function automatic logic disparity_after(input logic [9:0] symbol, input logic disparity);
    int six_ones, four_ones;
    logic result;
    six_ones  = ones(symbol[9:4]);
    four_ones = ones({2'b00, symbol[3:0]});
    result    = disparity;
    if (six_ones != 3)
      result = six_ones > 3;
    if (four_ones != 2)
      result = four_ones > 2;
    return result;
  endfunction

  // A clean symbol confirms the disparity when a sub-block is unbalanced or
  // has a form that exists at one disparity only.
  function automatic bit confirms(input logic [9:0] symbol);
    return ones(symbol[9:4]) != 3 || ones({2'b00, symbol[3:0]}) != 2 ||
           symbol[9:4] == 6'b000111 || symbol[9:4] == 6'b111000 ||
           symbol[3:0] == 4'b0011 || symbol[3:0] == 4'b1100;
  endfunction

  function automatic char_class_t classify(input logic [9:0] symbol, input logic disparity);
    build_tables();
    if (legal[disparity][symbol])
      return CHAR_GOOD;
    if (legal[!disparity][symbol])
      return CHAR_DISPARITY;
    return CHAR_CODE;
  endfunction

  // ==========================================================================
  // PRBS-7, x^7 + x^6 + 1
  // ==========================================================================
  // state[0] is the newest bit, and every bit is the sum of those 6 and 7 before.
  function automatic logic prbs7_step(inout logic [6:0] state);
    logic next;
    next  = state[6] ^ state[5];
    state = {state[5:0], next};
    return next;
  endfunction

  // ==========================================================================
  // CRC-32 of IEEE 802.3, reflected, one byte per call
  // ==========================================================================
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

endpackage
