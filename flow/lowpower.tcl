# LOW-POWER VERSION
# Settings of humahuaca_lp that differ from the release's. The level's make
# include names this file, and the release's settings source it last.

# FLOORPLAN
# Release 1.1's die, pad ring and core, so that a board and its package
# take this version in place of revision 2 (release 1.1's floorplan report:
# core 1610.40 x 1614.06 um at 353.28, 355.32, die 2324.70 um). The rule
# that sizes the core from the netlist stands only in the report.
set fixed_core {1610.40 1614.06}

# SPARES
# Groups are placed so that every row point lies within 195 um of one. With
# the release's 200 um a receive flop of the level stood 200.6 um from the
# nearest group once the layout was finished, against the spare check's
# 200 um; 195 um gives 36 groups (648 cells), 185 um would give 47, above
# 2% of the cells.
set spare_place_reach 195.0

# POWER GRID
# The level's virus power from the first routed layout's sign-off, 36.33 mW.
# The grid stage derives the TopMetal2 pitch from it, and at this power the
# pitch stays at the TopMetal1 pitch of 120 um, as in release 1.1.
set core_power_w 0.0363

# DECOUPLING
# Derived again for the level's virus power in the power grid notes
# (Low-power version, section Decoupling). The routing stage reads the
# target under the speed grade's name.
set grade_decap_target_pf 415.0

# BIST COMPARE
# The BIST compare of each state bank runs from the bank's read registers,
# which the clock stage clocks one buffer late for the bank's read, to the
# four mismatch registers at the tree's mean latency. On the first routed
# layouts its cells stood in the pin channels on both sides of a bank, and
# it read -1.3 to -1.6 ns once extracted, against -0.2 ns at the clock
# stage. The mismatch registers are clocked two such buffers late, which
# gives the compare about 0.4 ns and leaves their own paths to the fail
# flags, a single OR, short.
set compare_skew_registers {u_core.u_mbist.mismatch_state*}
set compare_skew_stages 2

# REPAIR MARGINS
# On the first routed layout the BIST compare of state bank 0 read -0.19 ns
# at the clock stage's global route and -1.29 ns once extracted: its cells
# stood 250 um apart in weak sizes, and the estimate missed most of their
# wire load. The clock and routing stages therefore repair setup to 0.3 ns.
set grade_setup_margin_cts 0.3
set grade_setup_margin_route 0.3

# BUFFER TREES
# The scan enable and reset trees are built again after global placement,
# and a group spans at most 800 um in width plus height, as on the
# derivative. The first routed layout of this level had one leaf of the
# system reset at 322 fF against the 300 fF limit of sg13g2_buf_1: its group
# was made before global placement, which then took the transmit port's
# output flops along the east pads over 1,250 um.
set tree_rebuild 1
set tree_span_um 800

# HOLD BUFFER RECOVERY
# The ECO round takes out the hold buffers whose paths keep 0.1 ns of hold
# slack without them on the extracted layout (flow/eco.tcl), the margin to
# which the hold repairs pad on estimated wires. A buffer whose removal
# would join a net of more than 200 um in width plus height stays.
set hold_recovery_keep_ns 0.1
set hold_recovery_span_um 200.0
