// ============================================================================
// decode_code_tb.sv  --  decode table against the 8b/10b code
// ============================================================================
`timescale 1ns/1ps

module decode_code_tb;

  // ==========================================================================
  // Code tables, first bit on the left
  // ==========================================================================
  // 5b/6b and 3b/4b sub-blocks at negative and positive running disparity
  logic [5:0] six_minus [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  logic [5:0] six_plus [32] = '{
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};
  logic [3:0] four_minus [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  logic [3:0] four_plus [8] = '{
    4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
  localparam logic [3:0] ALTERNATE_MINUS = 4'b0111;
  localparam logic [3:0] ALTERNATE_PLUS  = 4'b1000;
  localparam logic [9:0] COMMA_MINUS     = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS      = 10'b1100000101;

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  // ==========================================================================
  // Reference table
  // ==========================================================================
  // Index [disparity][symbol], disparity 1 for positive. The +primary_only
  // reference uses D.x.P7 for every x, so the check must fail against it.
  bit         valid     [2][1024];
  logic [7:0] value     [2][1024];
  logic       after     [2][1024];
  bit         primary_only;

  task automatic build_reference();
    for (int d = 0; d < 2; d++) begin
      for (int byte_value = 0; byte_value < 256; byte_value++) begin
        int         x, y;
        logic       middle;
        logic [5:0] six;
        logic [3:0] four;
        logic [9:0] symbol;
        x      = byte_value & 31;
        y      = byte_value >> 5;
        six    = d ? six_plus[x] : six_minus[x];
        middle = ones({4'b0, six}) == 3 ? 1'(d) : ones({4'b0, six}) > 3;
        four   = middle ? four_plus[y] : four_minus[y];
        if (y == 7 && !primary_only &&
            ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14))))
          four = middle ? ALTERNATE_PLUS : ALTERNATE_MINUS;
        symbol = {six, four};
        if (valid[d][symbol]) $display("error: symbol %b coded twice at disparity %0d", symbol, d);
        valid[d][symbol] = 1'b1;
        value[d][symbol] = 8'(byte_value);
        after[d][symbol] = ones({6'b0, four}) == 2 ? middle : ones({6'b0, four}) > 2;
      end
    end
    valid[0][COMMA_MINUS] = 1'b1;
    after[0][COMMA_MINUS] = 1'b1;
    valid[1][COMMA_PLUS]  = 1'b1;
    after[1][COMMA_PLUS]  = 1'b0;
  endtask

  // ==========================================================================
  // Table under test
  // ==========================================================================
  logic        clk = 1'b0;
  logic [9:0]  symbol = '0;
  logic [15:0] entry, entry_other;

  decode_rom table_under_test (
    .clk      (clk),
    .symbol_a (symbol),
    .symbol_b (~symbol),
    .entry_a  (entry),
    .entry_b  (entry_other)
  );

  int mismatches = 0;

  task automatic report(input string what);
    mismatches++;
    if (mismatches <= 12) $display("error: symbol %b: %s", symbol, what);
  endtask

  // The entry appears two clocks after its address.
  initial begin
    int accepted [2];
    primary_only = $test$plusargs("primary_only");
    build_reference();
    accepted = '{0, 0};

    for (int i = 0; i < 1024; i++) begin
      logic [5:0] six;
      logic [3:0] four;
      symbol = 10'(i);
      repeat (2) begin
        #5 clk = 1'b1;
        #5 clk = 1'b0;
      end
      six  = symbol[9:4];
      four = symbol[3:0];

      if (entry[8] !== (symbol == COMMA_MINUS || symbol == COMMA_PLUS)) report("comma flag");
      if (entry[9] !== (symbol == COMMA_PLUS)) report("positive comma flag");
      if (entry[15] !== (ones({4'b0, six}) != 3 || ones({6'b0, four}) != 2)) report("unbalanced flag");

      for (int d = 0; d < 2; d++) begin
        logic flagged;
        flagged = entry[10] || entry[11 + d];
        if (valid[d][i]) accepted[d]++;
        if (flagged === valid[d][i]) begin
          report($sformatf("%s at %s disparity", valid[d][i] ? "flagged although in the code" : "not in the code but accepted",
                           d ? "positive" : "negative"));
        end else if (valid[d][i]) begin
          if (entry[13 + d] !== after[d][i])
            report($sformatf("disparity after it %b, the code gives %b", entry[13 + d], after[d][i]));
          if (!entry[8] && entry[7:0] !== value[d][i])
            report($sformatf("decoded %h, the code gives %h", entry[7:0], value[d][i]));
        end
      end
    end

    $display("characters in the code: %0d at negative, %0d at positive disparity", accepted[0], accepted[1]);
    if (mismatches == 0) $display("PASS decode-code");
    else                 $display("FAIL decode-code: %0d difference(s) from the code", mismatches);
    $finish;
  end

endmodule
