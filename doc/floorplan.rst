.. ============================================================================
.. floorplan.rst  --  placement plan of the units on the die
.. ============================================================================

=========================
bretten-ccu Floorplan
=========================

1 Design
========

The LFE5U-85F die is 126 tile columns wide and 95 tile rows high. The link
pins sit on the left edge (banks 6 and 7, chips 0 to 3) and the right edge
(banks 2 and 3, chips 4 to 7), and the SDRAM pins on the top edge (banks 0
and 1). The units follow their pins, so the only long paths on the die are
the clk_core streams from the sorters to the engines and from the engines to
the seam merger and the divider. The placement is left to nextpnr, which
finds this arrangement from the connectivity. No region constraint is used,
because nextpnr has none for the ECP5 that also keeps its timing-driven
placement.

2 Regions
=========

The intended region of each unit is listed below. Columns and rows are tile
coordinates of nextpnr (X, Y), with Y counting down from the top edge.

======================================  =================  ==================================================
Unit                                    Region             Reason
======================================  =================  ==================================================
Link receivers, chips 0 to 3            X 1 to 15          lanes, IDDRX2F and edge clock of banks 6 and 7
Link receivers, chips 4 to 7            X 110 to 125       lanes, IDDRX2F and edge clock of banks 2 and 3
Time sorters                            beside their link  one crossing per chip into clk_core
Cluster engines                         X 20 to 105        the read-merge-write loops need the middle of the
                                                           die, where the EBR and multiplier rows are
Seam merger and centroid divider        X 50 to 75         equal distance to all eight engines
Record path and SDRAM controller        Y 1 to 20          SDRAM pins and I/O registers on the top edge
Gigabit port 0 and port 1               left and right     RGMII pins of banks 6 and 3
Registers, counters, chip control       middle             reaches every domain by handshake
======================================  =================  ==================================================

3 Status
========

The pinout and the I/O ring were placed and routed on grade 8 with every clock
met, and runs/pins-ring/placement.png shows that placement. The whole design
does not yet fit the device, so no whole-device placement exists. The
placement picture of each whole-device run is kept beside its record in runs/
and is drawn by scripts/placement_png.py, which colours each tile by the unit
that owns most of its cells.
