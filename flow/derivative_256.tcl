# DERIVATIVE WITH 256 RANGE BINS
# Settings of humahuaca_256 that differ from the release's. The derivative's
# make include names this file, and the release's settings source it last.

# MEMORIES
# The SRAM wrappers keep their names and take the deeper macros: six 512x32
# cube banks (416.64 x 191.34 um) and four 1024x64 state banks (784.48 x
# 336.46 um).
set cube_cell RM_IHPSG13_1P_512x32_c2_bm_bist
set state_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_names {RM_IHPSG13_1P_256x32_ RM_IHPSG13_1P_512x32_ RM_IHPSG13_1P_512x64_ RM_IHPSG13_1P_1024x64_}
set lef_files [string map $macro_names $lef_files]
set slow_libs [string map $macro_names $slow_libs]

# FLOORPLAN
# The core that the release's rule gave for the trial netlist, the routed
# cells (scan flops, then 12.4%) at 53% of the free area, frozen so that
# later netlists keep the die (budget notes, Derivative with 256 range bins,
# section Outline): die 2,521.26 um.
set fixed_core {1809.60 1810.62}

# MACROS
# The release's halos and receive strip. The cube banks stand in one column
# of R0/MX pairs above the monitor corner and the state banks in one column
# flush with the east and north edges, as the macro stage builds them for
# any bank size. The pin channels are 72 um instead of 60: with each bank's
# read registers at its pins the 60 um state channels had four rows, which
# the registers filled, and the banks' tie cells then stood at the channels'
# mouths with their wires along the whole bank (budget notes, Derivative
# with 256 range bins, section Pin channels).
set macro_channel 72.0

# READ REGISTERS
# The flops on each bank's A_DOUT pins stay in the two rows of the channel
# next to the pins, in boxes of two pins each.
set read_register_rows 2
set read_register_bits 2

# BUFFER TREES
# The scan enable and reset trees are built again after global placement,
# and a group spans at most 800 um in width plus height. The first routed
# layout had two leaf buffers of the system reset at 337 fF against the
# 300 fF limit of sg13g2_buf_1: their groups were made while the transmit
# port's output flops stood beside block flops at the centre, and placement
# then took those flops 950 um east to their pads. Their wire came to about
# 0.18 fF for each um of span, so the bound keeps a leaf near 150 fF.
set tree_rebuild 1
set tree_span_um 800

# POWER GRID
# The derivative's virus power estimate: release 1.1's sign-off power, its
# logic share scaled by the netlist's cell area and its SRAM share by the
# deeper banks' access energy (power grid notes, Derivative with 256 range
# bins). The grid stage derives the TopMetal2 pitch from it.
set core_power_w 0.0471

# DECOUPLING
# Derived for the derivative's sign-off virus power, 46.50 mW, in the power
# grid notes (Derivative with 256 range bins, section Decoupling); the
# estimate of 47.1 mW before the first layout gave 1,099 pF. The routing
# stage reads the target under the speed grade's name.
set grade_decap_target_pf 1168.0

# STATE BANK CLOCKS
# The 1024x64 read needs up to 8.41 ns of the 8.68 ns cycle at the slow
# corner, so the banks' clock pins take an earlier branch of the tree, as
# at 134.4 MHz, aimed at 0.6 to 0.8 ns at slow. The placed design is timed
# with ideal clocks, so only the clock stage shows it.
set bank_clock_early_ns 0.6
set bank_clock_late_ns 0.8
set bank_buffer_cell sg13g2_buf_8
set bank_trim_cell sg13g2_buf_2

# The leads are measured again once every bank's branch is tapped, since
# the tap of one bank loads the branch of another bank's read flops.
set bank_clock_second_measure 1
