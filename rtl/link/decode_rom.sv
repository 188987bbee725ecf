// ============================================================================
// decode_rom.sv  --  8b/10b decode table in one EBR for two lanes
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
    known = 1'b0;
    case (six)
      6'b000101: begin low = 5'd23; known = 1'b1; end
      6'b000110: begin low = 5'd8; known = 1'b1; end
      6'b000111: begin low = 5'd7; known = 1'b1; end
      6'b001001: begin low = 5'd27; known = 1'b1; end
      6'b001010: begin low = 5'd4; known = 1'b1; end
      6'b001011: begin low = 5'd20; known = 1'b1; end
      6'b001100: begin low = 5'd24; known = 1'b1; end
      6'b001101: begin low = 5'd12; known = 1'b1; end
      6'b001110: begin low = 5'd28; known = 1'b1; end
      6'b010001: begin low = 5'd29; known = 1'b1; end
      6'b010010: begin low = 5'd2; known = 1'b1; end
      6'b010011: begin low = 5'd18; known = 1'b1; end
      6'b010100: begin low = 5'd31; known = 1'b1; end
      6'b010101: begin low = 5'd10; known = 1'b1; end
      6'b010110: begin low = 5'd26; known = 1'b1; end
      6'b010111: begin low = 5'd15; known = 1'b1; end
      6'b011000: begin low = 5'd0; known = 1'b1; end
      6'b011001: begin low = 5'd6; known = 1'b1; end
      6'b011010: begin low = 5'd22; known = 1'b1; end
      6'b011011: begin low = 5'd16; known = 1'b1; end
      6'b011100: begin low = 5'd14; known = 1'b1; end
      6'b011101: begin low = 5'd1; known = 1'b1; end
      6'b011110: begin low = 5'd30; known = 1'b1; end
      6'b100001: begin low = 5'd30; known = 1'b1; end
      6'b100010: begin low = 5'd1; known = 1'b1; end
      6'b100011: begin low = 5'd17; known = 1'b1; end
      6'b100100: begin low = 5'd16; known = 1'b1; end
      6'b100101: begin low = 5'd9; known = 1'b1; end
      6'b100110: begin low = 5'd25; known = 1'b1; end
      6'b100111: begin low = 5'd0; known = 1'b1; end
      6'b101000: begin low = 5'd15; known = 1'b1; end
      6'b101001: begin low = 5'd5; known = 1'b1; end
      6'b101010: begin low = 5'd21; known = 1'b1; end
      6'b101011: begin low = 5'd31; known = 1'b1; end
      6'b101100: begin low = 5'd13; known = 1'b1; end
      6'b101101: begin low = 5'd2; known = 1'b1; end
      6'b101110: begin low = 5'd29; known = 1'b1; end
      6'b110001: begin low = 5'd3; known = 1'b1; end
      6'b110010: begin low = 5'd19; known = 1'b1; end
      6'b110011: begin low = 5'd24; known = 1'b1; end
      6'b110100: begin low = 5'd11; known = 1'b1; end
      6'b110101: begin low = 5'd4; known = 1'b1; end
      6'b110110: begin low = 5'd27; known = 1'b1; end
      6'b111000: begin low = 5'd7; known = 1'b1; end
      6'b111001: begin low = 5'd8; known = 1'b1; end
      6'b111010: begin low = 5'd23; known = 1'b1; end
      default: ;
    endcase
    return {known, low};
  endfunction

  function automatic logic [3:0] four_value(input logic [3:0] four);
    logic [2:0] high;
    logic       known;
    high  = '0;
    known = 1'b0;
    case (four)
      4'b0001: begin high = 3'd7; known = 1'b1; end
      4'b0010: begin high = 3'd4; known = 1'b1; end
      4'b0011: begin high = 3'd3; known = 1'b1; end
      4'b0100: begin high = 3'd0; known = 1'b1; end
      4'b0101: begin high = 3'd2; known = 1'b1; end
      4'b0110: begin high = 3'd6; known = 1'b1; end
      4'b0111: begin high = 3'd7; known = 1'b1; end
      4'b1000: begin high = 3'd7; known = 1'b1; end
      4'b1001: begin high = 3'd1; known = 1'b1; end
      4'b1010: begin high = 3'd5; known = 1'b1; end
      4'b1011: begin high = 3'd0; known = 1'b1; end
      4'b1100: begin high = 3'd3; known = 1'b1; end
      4'b1101: begin high = 3'd4; known = 1'b1; end
      4'b1110: begin high = 3'd7; known = 1'b1; end
      default: ;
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

  // D.x.A7 follows D.17, D.18 and D.20 at negative disparity and D.11, D.13
  // and D.14 at positive, and D.x.P7 follows every other x. Each form is
  // therefore a code error after the wrong 6b sub-block, even where both
  // sub-blocks are valid on their own.
  function automatic logic misplaced_seven(input logic [9:0] symbol);
    logic after_minus_set, after_plus_set;
    after_minus_set = symbol[9:4] == 6'b100011 || symbol[9:4] == 6'b010011 || symbol[9:4] == 6'b001011;
    after_plus_set  = symbol[9:4] == 6'b110100 || symbol[9:4] == 6'b101100 || symbol[9:4] == 6'b011100;
    return ((symbol[3:0] == 4'b0111 || symbol[3:0] == 4'b1110) && after_minus_set != (symbol[3:0] == 4'b0111)) ||
           ((symbol[3:0] == 4'b1000 || symbol[3:0] == 4'b0001) && after_plus_set != (symbol[3:0] == 4'b1000));
  endfunction

  function automatic logic [15:0] entry(input logic [9:0] symbol);
    logic [5:0] low;
    logic [3:0] high;
    logic [1:0] negative, positive;
    logic       comma, unbalanced, code_error;
    low        = six_value(symbol[9:4]);
    high       = four_value(symbol[3:0]);
    negative   = after(symbol, 1'b0);
    positive   = after(symbol, 1'b1);
    comma      = symbol == 10'b0011111010 || symbol == 10'b1100000101;
    code_error = !comma && (!(low[5] && high[3]) || misplaced_seven(symbol));
    unbalanced = (3'(symbol[4]) + 3'(symbol[5]) + 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) +
                  3'(symbol[9])) != 3'd3 ||
                 (3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3])) != 3'd2;
    return {unbalanced, positive[1], negative[1], positive[0], negative[0],
             code_error, symbol == 10'b1100000101, comma, high[2:0], low[4:0]};
  endfunction

  // ---------------------------------------------------------------- table
  logic [15:0] table_rom [1024];

  initial
    for (int i = 0; i < 1024; i++)
      table_rom[i] = entry(10'(i));

  // The second register keeps the slow EBR clock-to-output off the lanes.
  logic [15:0] read_a, read_b;

  always_ff @(posedge clk) begin
    read_a  <= table_rom[symbol_a];
    read_b  <= table_rom[symbol_b];
    entry_a <= read_a;
    entry_b <= read_b;
  end

endmodule
