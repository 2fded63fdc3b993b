# REVISION 2
# Settings of humahuaca_rev2 that differ from the release's. The level's make
# include names this file, and the release's settings source it last.

# FLOORPLAN
# Release 1.1's die, pad ring and core, so that a board and its package
# take revision 2 in place of release 1.1 (release 1.1's floorplan report:
# core 1610.40 x 1614.06 um at 353.28, 355.32, die 2324.70 um). The rule
# that sizes the core from the netlist stands only in the report.
set fixed_core {1610.40 1614.06}
