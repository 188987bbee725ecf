// ============================================================================
// engine_fifo.sv  --  first-word-through FIFO on a synchronous RAM
// ============================================================================
module engine_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,

  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready,

  output logic             full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // The owner never pushes into a full FIFO, because every user holds
  // fewer items than the depth. Even the 32-entry row queues go into block
  // RAM, because the device is short of logic cells and not of block RAM.
  (* no_rw_check, ram_style = "block" *)
  logic [WIDTH-1:0]        ram [DEPTH];
  logic [DEPTH_LOG2:0]     write_pointer;
  logic [DEPTH_LOG2:0]     read_pointer;
  logic                    fetch;

  assign fetch = (read_pointer != write_pointer) && (!read_valid || read_ready);
  assign full  = (write_pointer - read_pointer) == (DEPTH_LOG2 + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (write_valid) ram[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    if (fetch)       read_data <= ram[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_valid) write_pointer <= write_pointer + 1'b1;
      if (fetch)       read_pointer  <= read_pointer + 1'b1;
      read_valid <= fetch || (read_valid && !read_ready);
    end
  end

endmodule
