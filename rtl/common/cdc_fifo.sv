// ============================================================================
// cdc_fifo.sv  --  Gray-pointer FIFO between two clocks, joint reset
// ============================================================================
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_valid,
  output logic                  write_ready,

  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_valid,
  input  logic                  read_ready,

  output logic                  discard_valid,
  output logic [DEPTH_LOG2:0]   discard_count
);

  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int POINTER_W   = DEPTH_LOG2 + 1;
  localparam int BLOCK_LOG2  = 6;

  if (DEPTH_LOG2 < 2) begin : g_depth_check
    $error("cdc_fifo: DEPTH_LOG2 must be at least 2");
  end

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Pointers are stepped in gates. nextpnr adds two feed cells to every
  // carry chain, which costs more than a chain this short saves.
  function automatic logic [POINTER_W-1:0] step_pointer(input logic [POINTER_W-1:0] value, input logic enable);
    logic carry;
    carry = enable;
    for (int i = 0; i < POINTER_W; i++) begin
      step_pointer[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  // ---------------------------------------------------------------- joint reset
  logic write_hold, write_clear;
  logic read_hold,  read_clear;

  reset_bridge bridge (
    .write_clk   (write_clk),
    .write_rst   (write_rst),
    .write_hold  (write_hold),
    .write_clear (write_clear),
    .read_clk    (read_clk),
    .read_rst    (read_rst),
    .read_hold   (read_hold),
    .read_clear  (read_clear)
  );

  // ---------------------------------------------------------------- pointers
  // Pointers are cleared by the bridge, never by a local reset, so each side
  // keeps a consistent view of the other until the clear cycle reaches it.
  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_at_write;
  logic [POINTER_W-1:0] write_gray_at_read;
  initial write_bin  = '0;
  initial write_gray = '0;
  initial read_bin   = '0;
  initial read_gray  = '0;

  sync_bits #(.WIDTH(POINTER_W)) read_pointer_sync (
    .clk (write_clk),
    .rst (1'b0),
    .in  (read_gray),
    .out (read_gray_at_write)
  );

  sync_bits #(.WIDTH(POINTER_W)) write_pointer_sync (
    .clk (read_clk),
    .rst (1'b0),
    .in  (write_gray),
    .out (write_gray_at_read)
  );

  // ---------------------------------------------------------------- write side
  logic full;
  logic write_fire;
  logic [POINTER_W-1:0] write_bin_next;

  assign full           = (write_gray ^ read_gray_at_write) == {2'b11, {(POINTER_W-2){1'b0}}};
  assign write_ready    = ~write_hold & ~full;
  assign write_fire     = write_valid & write_ready;
  assign write_bin_next = step_pointer(write_bin, 1'b1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // ---------------------------------------------------------------- read side
  logic                 read_fire;
  logic                 filled;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray_next;
  initial filled = 1'b0;

  assign read_valid     = filled & ~read_hold;
  assign read_fire      = read_valid & read_ready;
  assign read_bin_next  = read_clear ? '0 : step_pointer(read_bin, read_fire);
  assign read_gray_next = to_gray(read_bin_next);

  always_ff @(posedge read_clk) begin
    read_bin  <= read_bin_next;
    read_gray <= read_gray_next;
    filled    <= ~read_hold & (write_gray_at_read != read_gray_next);
  end

  // ---------------------------------------------------------------- discard report
  // Counted at the read clear, when the write side is frozen and its pointer
  // has settled in this domain.
  initial discard_valid = 1'b0;
  initial discard_count = '0;

  always_ff @(posedge read_clk) begin
    discard_valid <= read_clear;
    if (read_clear)
      discard_count <= from_gray(write_gray_at_read) - read_bin;
  end

  // ---------------------------------------------------------------- storage
  // Reads run one cycle ahead at read_bin_next, so the registered output
  // holds the head entry whenever filled is set.
  if (DEPTH_LOG2 < BLOCK_LOG2) begin : g_distributed
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk)
      if (write_fire)
        memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      read_data <= memory[read_bin_next[DEPTH_LOG2-1:0]];
  end else begin : g_block
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk)
      if (write_fire)
        memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      read_data <= memory[read_bin_next[DEPTH_LOG2-1:0]];
  end

endmodule
