// ============================================================================
// record_ram.sv  --  simple dual-port block RAM, registered read
// ============================================================================
module record_ram #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_enable,
  input  logic [DEPTH_LOG2-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
  logic [WIDTH-1:0] read_word;

  // Words a burst carries beyond the last record are never written, so the
  // array starts from zero at configuration rather than from unknown data.
  initial
    for (int i = 0; i < (1 << DEPTH_LOG2); i++)
      memory[i] = '0;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_word <= memory[read_address];
  end

  // The EBR output register takes the slow clock-to-output of the array off
  // the logic behind it, at the cost of one more cycle.
  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge clk)
      read_data <= read_word;
  end else begin : g_direct
    assign read_data = read_word;
  end

endmodule
