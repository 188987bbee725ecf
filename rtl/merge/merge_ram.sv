// ============================================================================
// merge_ram.sv  --  block RAM, one write and one registered read
// ============================================================================
module merge_ram #(
  parameter int WIDTH   = 24,
  parameter int DEPTH   = 5120,
  parameter int ADDR_W  = $clog2(DEPTH)
) (
  input  logic              clk,

  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,

  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
