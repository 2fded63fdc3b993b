# REVISION 2
# Settings of humahuaca_rev2 that differ from the release's. The level's make
# include names this file, and the release's settings source it last.

# FLOORPLAN
# Release 1.1's die, pad ring and core, so that a board and its package
# take revision 2 in place of release 1.1 (release 1.1's floorplan report:
# core 1610.40 x 1614.06 um at 353.28, 355.32, die 2324.70 um). The rule
# that sizes the core from the netlist stands only in the report.
set fixed_core {1610.40 1614.06}

# SPARES
# Groups are placed so that every row point lies within 195 um of one. The
# placement samples row points 20 um apart, and with the release's 200 um a
# receive flop of the first layout stood just over 200 um from the nearest
# group, against the spare check's 200 um.
set spare_place_reach 195.0

# BUFFER TREES
# The scan enable and reset trees are built again after global placement,
# and a group spans at most 800 um in width plus height. On the first layout
# a system reset leaf drove 326 fF against the 300 fF limit of
# sg13g2_buf_1: its group was made before global placement, which then
# spread the transmit port's flops from mid-core to the east pads.
set tree_rebuild 1
set tree_span_um 800
