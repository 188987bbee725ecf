// ============================================================================
// sort_ram.sv  --  simple dual-port block RAM for the sorter
// ============================================================================
module sort_ram #(
  parameter int ADDR_W = 10,
  parameter int DATA_W = 18
) (
  input  logic              clk,

  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [DATA_W-1:0] write_data,

  input  logic [ADDR_W-1:0] read_address,
  output logic [DATA_W-1:0] read_data
);

  (* ram_style = "block", no_rw_check *)
  logic [DATA_W-1:0] memory [0:(1 << ADDR_W) - 1];

  // The read port has no enable because holding the output costs a LUT
  // level behind the slow EBR output. A read of the address written in the
  // same cycle is undefined in the EBR, so callers never rely on it.
  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
