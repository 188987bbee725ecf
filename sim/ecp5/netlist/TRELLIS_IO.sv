// ============================================================================
// TRELLIS_IO.sv  --  behavioural I/O buffer of the synthesized netlist
// ============================================================================
// Read ahead of the yosys cell library, so this definition takes the name.
// The library one compares T with z, which Verilator takes for a tristate
// port and refuses at the top level.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
