// ============================================================================
// netlist_cells_tb.sv  --  cell models against the RTL they came from
// ============================================================================
`timescale 1ns/1ps

module netlist_cells_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [8:0]         wide_write_address, wide_read_address;
  logic [35:0]        wide_data;
  logic               wide_write, wide_read;
  logic [10:0]        byte_address;
  logic [8:0]         byte_data;
  logic               byte_write;
  logic [11:0]        nibble_address;
  logic [3:0]         nibble_data;
  logic               nibble_write;
  logic [9:0]         rom_address;
  logic [17:0]        a, b;
  logic signed [17:0] signed_a, signed_b;
  logic [25:0]        long_a;
  logic [21:0]        long_b;

  logic [35:0] wide_rtl, wide_net;
  logic [8:0]  byte_rtl, byte_net;
  logic [3:0]  nibble_rtl, nibble_net;
  logic [17:0] rom_rtl, rom_net;
  logic [35:0] product_rtl, product_net, signed_rtl, signed_net;
  logic [47:0] long_rtl, long_net;

  top_netlist_cells rtl (
    .*, .wide_q (wide_rtl), .byte_q (byte_rtl), .nibble_q (nibble_rtl), .rom_q (rom_rtl),
    .product (product_rtl), .signed_product (signed_rtl), .long_product (long_rtl)
  );

  top_netlist_cells_net net (
    .*, .wide_q (wide_net), .byte_q (byte_net), .nibble_q (nibble_net), .rom_q (rom_net),
    .product (product_net), .signed_product (signed_net), .long_product (long_net)
  );

  // Small address ranges, so reads find earlier writes.
  int errors = 0;

  initial begin
    {wide_write_address, wide_read_address, wide_data, wide_write, wide_read} = '0;
    {byte_address, byte_data, byte_write, nibble_address, nibble_data, nibble_write, rom_address} = '0;
    for (int cycle = 0; cycle < 100000; cycle++) begin
      @(negedge clk);
      if (cycle > 2 && {wide_rtl, byte_rtl, nibble_rtl, rom_rtl, product_rtl, signed_rtl, long_rtl} !=
                       {wide_net, byte_net, nibble_net, rom_net, product_net, signed_net, long_net}) begin
        errors++;
        if (errors <= 8)
          $display("cycle %0d: RTL %h %h %h %h %h %h %h, netlist %h %h %h %h %h %h %h", cycle,
                   wide_rtl, byte_rtl, nibble_rtl, rom_rtl, product_rtl, signed_rtl, long_rtl,
                   wide_net, byte_net, nibble_net, rom_net, product_net, signed_net, long_net);
      end
      wide_write_address = 9'($urandom % 64);
      wide_read_address  = 9'($urandom % 64);
      wide_data          = {$urandom, $urandom};
      wide_write         = 1'($urandom);
      wide_read          = 1'($urandom);
      byte_address       = 11'($urandom % 128);
      byte_data          = 9'($urandom);
      byte_write         = 1'($urandom);
      nibble_address     = 12'($urandom % 256);
      nibble_data        = 4'($urandom);
      nibble_write       = 1'($urandom);
      rom_address        = 10'($urandom);
      a                  = 18'($urandom);
      b                  = 18'($urandom);
      signed_a           = 18'($urandom);
      signed_b           = 18'($urandom);
      long_a             = 26'($urandom);
      long_b             = 22'($urandom);
    end
    if (errors == 0)
      $display("PASS netlist-cells");
    else
      $display("FAIL netlist-cells: %0d cycles differ", errors);
    $finish;
  end

endmodule
