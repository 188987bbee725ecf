// ============================================================================
// engine_stream.sv  --  merger word queue with commit and cancel
// ============================================================================
module engine_stream #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  input  logic             write_held,
  input  logic             commit,
  input  logic             cancel,
  output logic             room,

  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready,

  output logic             unfetched,
  output logic             held
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* no_rw_check, ram_style = "block" *)
  logic [WIDTH-1:0]        ram [DEPTH];
  logic [DEPTH_LOG2:0]     write_pointer;
  logic [DEPTH_LOG2:0]     commit_pointer;
  logic [DEPTH_LOG2:0]     read_pointer;
  logic [DEPTH_LOG2:0]     commit_next;
  logic [DEPTH_LOG2:0]     held_end;
  logic                    held_pending;
  logic                    held_ram;
  logic                    fetch;

  // Words after the commit pointer are not yet visible to the reader, so a
  // cancel takes them back whole.
  assign commit_next = write_pointer + (DEPTH_LOG2 + 1)'(write_valid);
  assign room        = (write_pointer - read_pointer) != (DEPTH_LOG2 + 1)'(DEPTH);
  assign unfetched   = read_pointer != commit_pointer;
  assign fetch       = unfetched && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (write_valid) ram[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    if (fetch)       read_data <= ram[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      read_valid     <= 1'b0;
    end else begin
      if (cancel)           write_pointer  <= commit_pointer;
      else if (write_valid) write_pointer  <= write_pointer + 1'b1;
      if (commit)           commit_pointer <= commit_next;
      if (fetch)            read_pointer   <= read_pointer + 1'b1;
      read_valid <= fetch || (read_valid && !read_ready);
    end
  end

  // ---------------------------------------------------------------- held words
  // held is set while a committed word written with write_held waits in the
  // RAM. The owner tells such a word at the output by its contents.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_pending <= 1'b0;
      held_ram     <= 1'b0;
    end else begin
      if (commit || cancel)               held_pending <= 1'b0;
      else if (write_valid && write_held) held_pending <= 1'b1;
      if (commit && (held_pending || (write_valid && write_held))) begin
        held_ram <= 1'b1;
        held_end <= commit_next;
      end else if (fetch && read_pointer + 1'b1 == held_end) begin
        held_ram <= 1'b0;
      end
    end
  end

  assign held = held_ram;

endmodule
