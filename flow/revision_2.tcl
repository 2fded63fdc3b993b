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
# Groups are placed for 190 um, nearer than the release's 195 um: on the
# revision's layout of release 1.7 a receive FIFO flop stood 200.3 um from
# the nearest group at 195 um, against the spare check's 200 um, since the
# placement samples row points only 20 um apart on every fifth row.
set spare_place_reach 190.0
