// ============================================================================
// top_netlist_cells.sv  --  block RAM and multiplier uses of the device
// ============================================================================
// Synthesized alone, this design gives the DP16KD and MULT18X18D
// configurations of the whole netlist: a 36-bit pseudo dual-port RAM,
// 9-bit and 4-bit RAMs read before write, an 18-bit ROM, and signed,
// unsigned and split products.
module top_netlist_cells (
  input  logic               clk,

  input  logic [8:0]         wide_write_address,
  input  logic [8:0]         wide_read_address,
  input  logic [35:0]        wide_data,
  input  logic               wide_write,
  input  logic               wide_read,
  output logic [35:0]        wide_q,

  input  logic [10:0]        byte_address,
  input  logic [8:0]         byte_data,
  input  logic               byte_write,
  output logic [8:0]         byte_q,

  input  logic [11:0]        nibble_address,
  input  logic [3:0]         nibble_data,
  input  logic               nibble_write,
  output logic [3:0]         nibble_q,

  input  logic [9:0]         rom_address,
  output logic [17:0]        rom_q,

  input  logic [17:0]        a,
  input  logic [17:0]        b,
  input  logic signed [17:0] signed_a,
  input  logic signed [17:0] signed_b,
  input  logic [25:0]        long_a,
  input  logic [21:0]        long_b,
  output logic [35:0]        product,
  output logic signed [35:0] signed_product,
  output logic [47:0]        long_product
);

  // ---------------------------------------------------------------- RAMs
  logic [35:0] wide [512];
  logic [8:0]  bytes [2048];
  logic [3:0]  nibbles [4096];
  logic [17:0] rom [1024];

  initial begin
    for (int i = 0; i < 1024; i++)
      rom[i] = 18'(i * 2654435761);
  end

  always_ff @(posedge clk) begin
    if (wide_write)
      wide[wide_write_address] <= wide_data;
    if (wide_read)
      wide_q <= wide[wide_read_address];
  end

  always_ff @(posedge clk) begin
    if (byte_write)
      bytes[byte_address] <= byte_data;
    byte_q <= bytes[byte_address];
  end

  always_ff @(posedge clk) begin
    if (nibble_write)
      nibbles[nibble_address] <= nibble_data;
    nibble_q <= nibbles[nibble_address];
  end

  always_ff @(posedge clk)
    rom_q <= rom[rom_address];

  // ---------------------------------------------------------------- products
  assign product        = a * b;
  assign signed_product = signed_a * signed_b;
  assign long_product   = long_a * long_b;

endmodule
