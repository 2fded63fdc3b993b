# SPEED GRADE 134.4 MHz
# Settings of the grade that differ from the release's. The make include of
# the grade names this file, and the release's settings source it last.

# FLOORPLAN
# The die, pad ring and core of release 1.1, so that a board and its package
# take either grade (release 1.1's floorplan report: core 1610.40 x 1614.06
# um at 353.28, 355.32, die 2324.70 um).
set fixed_core {1610.40 1614.06}

# STATE BANK CLOCKS
# The banks' clock pins run this much before their read flops at the slow corner,
# which the read of a 512x64 bank needs at 7.44 ns (the budget notes,
# section Speed grade 134.4 MHz), measured with the buffer that feeds them
# in place.
set bank_clock_early_ns 0.75
set bank_clock_late_ns 0.85
set bank_buffer_cell sg13g2_buf_8
set bank_trim_cell sg13g2_buf_2

# SETUP MARGINS
# The setup repairs after the tree and on global routes aim 0.05 ns past
# zero. Without them the routed layout came to +0.04 ns at sign-off; with
# 0.15 ns at both the cells took 54.3% of the free area, over the bound of
# 54%; 0.05 ns at both gave +0.14 ns at 53.6% (release 1.3 record).
set grade_setup_margin_cts 0.05
set grade_setup_margin_route 0.05

# The ECO round's own repair keeps 0.12 ns on estimated wires, and on the
# grade's layouts the wires that it lays anew cost up to 0.10 ns more once
# routed and extracted (+0.12 ns estimated, +0.017 ns after its route, at
# the unwrapper's step prediction). Its first repair, in the grade's ECO
# edits, therefore aims past zero: at 0.25 ns the round with the hold buffer
# recovery, which routes some 780 nets anew, left the worst end at 0.252 ns
# on the extracted layout (0.254 ns without it); at 0.27 ns it leaves
# 0.276 ns.
set grade_eco_setup_margin 0.27

# DECOUPLING
# Derived for the grade's virus power in the power grid notes (Decoupling at
# 134.4 MHz): 976 pF from release 1.1's figures scaled to 134.4 MHz before
# the first layout, 994 pF from the grade's own first sign-off.
set grade_decap_target_pf 994.0

# KEPT CELLS
# The delay cell between the forwarded clock's divider and its pad (the
# budget notes, Output port at 134.4 MHz); the repairs would remove it as a
# buffer. The trial runs revision 2's RTL, which has no such cell.
if {!([info exists ::env(LAYOUT_GRADE_TRIAL)] && $::env(LAYOUT_GRADE_TRIAL) ne "")} {
  set keep_cells {u_core.u_tx_clk_delay.u_cell}
}

# HOLD BUFFER RECOVERY
# The ECO round takes out the hold buffers whose paths keep 0.1 ns of hold
# slack without them on the extracted layout (flow/eco.tcl), the margin to
# which the hold repairs pad on estimated wires. A buffer whose removal
# would join a net of more than 200 um in width plus height stays.
set hold_recovery_keep_ns 0.1
set hold_recovery_span_um 200.0
