// ============================================================================
// decode_8b10b.sv  --  8b/10b character decoder with disparity check
// ============================================================================
module decode_8b10b (
  input  logic [9:0] symbol,
  input  logic       disparity,
  output logic [7:0] data,
  output logic       comma,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_next,
  output logic       unbalanced
);

  // symbol[9] is bit a, the first on the line; disparity 1 is positive
  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS  = 10'b1100000101;

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] low;
  logic [2:0] high;
  logic       low_known, high_known;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_unbalanced, four_unbalanced;
  logic       disparity_mid;
  logic       six_wrong, four_wrong;
  logic       comma_pattern;

  assign six  = symbol[9:4];
  assign four = symbol[3:0];

  // ---------------------------------------------------------------- 5b/6b
  always_comb begin
    low       = '0;
    low_known = 1'b0;
    case (six)
      6'b000101: begin low = 5'd23; low_known = 1'b1; end
      6'b000110: begin low = 5'd8 ; low_known = 1'b1; end
      6'b000111: begin low = 5'd7 ; low_known = 1'b1; end
      6'b001001: begin low = 5'd27; low_known = 1'b1; end
      6'b001010: begin low = 5'd4 ; low_known = 1'b1; end
      6'b001011: begin low = 5'd20; low_known = 1'b1; end
      6'b001100: begin low = 5'd24; low_known = 1'b1; end
      6'b001101: begin low = 5'd12; low_known = 1'b1; end
      6'b001110: begin low = 5'd28; low_known = 1'b1; end
      6'b010001: begin low = 5'd29; low_known = 1'b1; end
      6'b010010: begin low = 5'd2 ; low_known = 1'b1; end
      6'b010011: begin low = 5'd18; low_known = 1'b1; end
      6'b010100: begin low = 5'd31; low_known = 1'b1; end
      6'b010101: begin low = 5'd10; low_known = 1'b1; end
      6'b010110: begin low = 5'd26; low_known = 1'b1; end
      6'b010111: begin low = 5'd15; low_known = 1'b1; end
      6'b011000: begin low = 5'd0 ; low_known = 1'b1; end
      6'b011001: begin low = 5'd6 ; low_known = 1'b1; end
      6'b011010: begin low = 5'd22; low_known = 1'b1; end
      6'b011011: begin low = 5'd16; low_known = 1'b1; end
      6'b011100: begin low = 5'd14; low_known = 1'b1; end
      6'b011101: begin low = 5'd1 ; low_known = 1'b1; end
      6'b011110: begin low = 5'd30; low_known = 1'b1; end
      6'b100001: begin low = 5'd30; low_known = 1'b1; end
      6'b100010: begin low = 5'd1 ; low_known = 1'b1; end
      6'b100011: begin low = 5'd17; low_known = 1'b1; end
      6'b100100: begin low = 5'd16; low_known = 1'b1; end
      6'b100101: begin low = 5'd9 ; low_known = 1'b1; end
      6'b100110: begin low = 5'd25; low_known = 1'b1; end
      6'b100111: begin low = 5'd0 ; low_known = 1'b1; end
      6'b101000: begin low = 5'd15; low_known = 1'b1; end
      6'b101001: begin low = 5'd5 ; low_known = 1'b1; end
      6'b101010: begin low = 5'd21; low_known = 1'b1; end
      6'b101011: begin low = 5'd31; low_known = 1'b1; end
      6'b101100: begin low = 5'd13; low_known = 1'b1; end
      6'b101101: begin low = 5'd2 ; low_known = 1'b1; end
      6'b101110: begin low = 5'd29; low_known = 1'b1; end
      6'b110001: begin low = 5'd3 ; low_known = 1'b1; end
      6'b110010: begin low = 5'd19; low_known = 1'b1; end
      6'b110011: begin low = 5'd24; low_known = 1'b1; end
      6'b110100: begin low = 5'd11; low_known = 1'b1; end
      6'b110101: begin low = 5'd4 ; low_known = 1'b1; end
      6'b110110: begin low = 5'd27; low_known = 1'b1; end
      6'b111000: begin low = 5'd7 ; low_known = 1'b1; end
      6'b111001: begin low = 5'd8 ; low_known = 1'b1; end
      6'b111010: begin low = 5'd23; low_known = 1'b1; end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- 3b/4b
  always_comb begin
    high       = '0;
    high_known = 1'b0;
    case (four)
      4'b0001: begin high = 3'd7; high_known = 1'b1; end
      4'b0010: begin high = 3'd4; high_known = 1'b1; end
      4'b0011: begin high = 3'd3; high_known = 1'b1; end
      4'b0100: begin high = 3'd0; high_known = 1'b1; end
      4'b0101: begin high = 3'd2; high_known = 1'b1; end
      4'b0110: begin high = 3'd6; high_known = 1'b1; end
      4'b0111: begin high = 3'd7; high_known = 1'b1; end
      4'b1000: begin high = 3'd7; high_known = 1'b1; end
      4'b1001: begin high = 3'd1; high_known = 1'b1; end
      4'b1010: begin high = 3'd5; high_known = 1'b1; end
      4'b1011: begin high = 3'd0; high_known = 1'b1; end
      4'b1100: begin high = 3'd3; high_known = 1'b1; end
      4'b1101: begin high = 3'd4; high_known = 1'b1; end
      4'b1110: begin high = 3'd7; high_known = 1'b1; end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- running disparity
  always_comb begin
    six_ones  = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  end

  assign six_unbalanced  = six_ones != 3'd3;
  assign four_unbalanced = four_ones != 3'd2;
  assign disparity_mid   = six_unbalanced ? six_ones[2] : disparity;
  assign disparity_next  = four_unbalanced ? (four_ones > 3'd2) : disparity_mid;

  // 000111 and 0011 are balanced but belong to positive disparity only, and
  // their complements to negative only.
  assign six_wrong  = disparity ? (six_ones == 3'd4 || six == 6'b111000)
                                : (six_ones == 3'd2 || six == 6'b000111);
  assign four_wrong = disparity_mid ? (four_ones == 3'd3 || four == 4'b1100)
                                    : (four_ones == 3'd1 || four == 4'b0011);

  // ---------------------------------------------------------------- outputs
  assign comma_pattern   = (symbol == COMMA_MINUS) || (symbol == COMMA_PLUS);
  assign comma           = comma_pattern && !six_wrong;
  assign code_error      = !comma_pattern && !(low_known && high_known);
  assign disparity_error = six_wrong || four_wrong;
  assign unbalanced      = six_unbalanced || four_unbalanced;
  assign data            = {high, low};

endmodule
