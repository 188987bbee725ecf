// ============================================================================
// decode_rom_default_arm.sv  --  decode table flagging codes in default arms
// ============================================================================
module decode_rom (
  input  logic        clk,
  input  logic [9:0]  symbol_a,
  input  logic [9:0]  symbol_b,
  output logic [15:0] entry_a,
  output logic [15:0] entry_b
);

  // ---------------------------------------------------------------- entry layout
  // [7:0] data, [8] comma pattern, [9] positive comma, [10] code error,
  // [11] disparity error after negative, [12] after positive,
  // [13] disparity out after negative, [14] after positive, [15] unbalanced.
  // symbol[9] is bit a, the first on the line.

  function automatic logic [5:0] six_value(input logic [5:0] six);
    logic [4:0] low;
    logic       known;
    low   = '0;
    known = 1'b1;
    case (six)
      6'b000101: low = 5'd23;
      6'b000110: low = 5'd8;
      6'b000111: low = 5'd7;
      6'b001001: low = 5'd27;
      6'b001010: low = 5'd4;
      6'b001011: low = 5'd20;
      6'b001100: low = 5'd24;
      6'b001101: low = 5'd12;
      6'b001110: low = 5'd28;
      6'b010001: low = 5'd29;
      6'b010010: low = 5'd2;
      6'b010011: low = 5'd18;
      6'b010100: low = 5'd31;
      6'b010101: low = 5'd10;
      6'b010110: low = 5'd26;
      6'b010111: low = 5'd15;
      6'b011000: low = 5'd0;
      6'b011001: low = 5'd6;
      6'b011010: low = 5'd22;
      6'b011011: low = 5'd16;
      6'b011100: low = 5'd14;
      6'b011101: low = 5'd1;
      6'b011110: low = 5'd30;
      6'b100001: low = 5'd30;
      6'b100010: low = 5'd1;
      6'b100011: low = 5'd17;
      6'b100100: low = 5'd16;
      6'b100101: low = 5'd9;
      6'b100110: low = 5'd25;
      6'b100111: low = 5'd0;
      6'b101000: low = 5'd15;
      6'b101001: low = 5'd5;
      6'b101010: low = 5'd21;
      6'b101011: low = 5'd31;
      6'b101100: low = 5'd13;
      6'b101101: low = 5'd2;
      6'b101110: low = 5'd29;
      6'b110001: low = 5'd3;
      6'b110010: low = 5'd19;
      6'b110011: low = 5'd24;
      6'b110100: low = 5'd11;
      6'b110101: low = 5'd4;
      6'b110110: low = 5'd27;
      6'b111000: low = 5'd7;
      6'b111001: low = 5'd8;
      6'b111010: low = 5'd23;
      default: known = 1'b0;
    endcase
    return {known, low};
  endfunction

  function automatic logic [3:0] four_value(input logic [3:0] four);
    logic [2:0] high;
    logic       known;
    high  = '0;
    known = 1'b1;
    case (four)
      4'b0001: high = 3'd7;
      4'b0010: high = 3'd4;
      4'b0011: high = 3'd3;
      4'b0100: high = 3'd0;
      4'b0101: high = 3'd2;
      4'b0110: high = 3'd6;
      4'b0111: high = 3'd7;
      4'b1000: high = 3'd7;
      4'b1001: high = 3'd1;
      4'b1010: high = 3'd5;
      4'b1011: high = 3'd0;
      4'b1100: high = 3'd3;
      4'b1101: high = 3'd4;
      4'b1110: high = 3'd7;
      default: known = 1'b0;
    endcase
    return {known, high};
  endfunction

  function automatic logic [1:0] after(input logic [9:0] symbol, input logic disparity);
    logic [2:0] six_ones, four_ones;
    logic       middle, wrong;
    six_ones  = 3'(symbol[4]) + 3'(symbol[5]) + 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]);
    four_ones = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]);
    // 000111 and 0011 are balanced but belong to positive disparity only
    wrong  = disparity ? (six_ones == 3'd4 || symbol[9:4] == 6'b111000)
                       : (six_ones == 3'd2 || symbol[9:4] == 6'b000111);
    middle = six_ones != 3'd3 ? six_ones[2] : disparity;
    wrong  = wrong || (middle ? (four_ones == 3'd3 || symbol[3:0] == 4'b1100)
                              : (four_ones == 3'd1 || symbol[3:0] == 4'b0011));
    return {four_ones != 3'd2 ? four_ones > 3'd2 : middle, wrong};
  endfunction

  function automatic logic [15:0] entry(input logic [9:0] symbol);
    logic [5:0] low;
    logic [3:0] high;
    logic [1:0] negative, positive;
    logic       comma, unbalanced;
    low        = six_value(symbol[9:4]);
    high       = four_value(symbol[3:0]);
    negative   = after(symbol, 1'b0);
    positive   = after(symbol, 1'b1);
    comma      = symbol == 10'b0011111010 || symbol == 10'b1100000101;
    unbalanced = (3'(symbol[4]) + 3'(symbol[5]) + 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) +
                  3'(symbol[9])) != 3'd3 ||
                 (3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3])) != 3'd2;
    return {unbalanced, positive[1], negative[1], positive[0], negative[0],
             !comma && !(low[5] && high[3]), symbol == 10'b1100000101, comma, high[2:0], low[4:0]};
  endfunction

  // ---------------------------------------------------------------- table
  logic [15:0] table_rom [1024];

  initial
    for (int i = 0; i < 1024; i++)
      table_rom[i] = entry(10'(i));

  always_ff @(posedge clk) begin
    entry_a <= table_rom[symbol_a];
    entry_b <= table_rom[symbol_b];
  end

endmodule
