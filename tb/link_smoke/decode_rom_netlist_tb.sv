// ============================================================================
// decode_rom_netlist_tb.sv  --  synthesized decode table against the RTL
// ============================================================================
`timescale 1ns/1ps

module decode_rom_netlist_tb;

  logic        clk = 1'b0;
  logic [9:0]  symbol = '0;
  logic [15:0] rtl_entry, rtl_unused, net_entry, net_unused;
  int          mismatches = 0;

  decode_rom reference (
    .clk      (clk),
    .symbol_a (symbol),
    .symbol_b (~symbol),
    .entry_a  (rtl_entry),
    .entry_b  (rtl_unused)
  );

  decode_rom_netlist synthesized (
    .clk      (clk),
    .symbol_a (symbol),
    .symbol_b (~symbol),
    .entry_a  (net_entry),
    .entry_b  (net_unused)
  );

  initial begin
    for (int i = 0; i < 1024; i++) begin
      symbol = 10'(i);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (rtl_entry !== net_entry || rtl_unused !== net_unused) begin
        mismatches++;
        if (mismatches < 5)
          $display("symbol %b: rtl %h %h netlist %h %h", symbol, rtl_entry, rtl_unused, net_entry, net_unused);
      end
    end
    if (mismatches == 0) $display("PASS decode-rom-netlist");
    else                 $display("FAIL decode-rom-netlist: %0d entries differ", mismatches);
    $finish;
  end

endmodule
