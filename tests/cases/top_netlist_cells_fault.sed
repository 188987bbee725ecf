# Fault for test-netlist-cells: the 36-bit RAM read at width 18.
s/\.DATA_WIDTH_B(32'd36)/.DATA_WIDTH_B(32'd18)/
