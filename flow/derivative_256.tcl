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
# No fixed core: the floorplan sizes a square core from this netlist by the
# release's rule, the routed cells (scan flops, then 12.4%) at 53% of the
# free area (budget notes, Derivative with 256 range bins).

# MACROS
# The release's halos, receive strip and 60 um pin channels. The cube banks
# stand in one column of R0/MX pairs above the monitor corner and the state
# banks in one column flush with the east and north edges, as the macro stage
# builds them for any bank size.

# POWER GRID
# The derivative's virus power estimate: release 1.1's sign-off power, its
# logic share scaled by the netlist's cell area and its SRAM share by the
# deeper banks' access energy (power grid notes, Derivative with 256 range
# bins). The grid stage derives the TopMetal2 pitch from it.
set core_power_w 0.0471

# STATE BANK CLOCKS
# The 1024x64 read needs up to 8.41 ns of the 8.68 ns cycle at the slow
# corner, so the banks' clock pins take an earlier branch of the tree, as
# at 134.4 MHz, aimed at 0.6 to 0.8 ns at slow. The placed design is timed
# with ideal clocks, so only the clock stage shows it.
set bank_clock_early_ns 0.6
set bank_clock_late_ns 0.8
set bank_buffer_cell sg13g2_buf_8
set bank_trim_cell sg13g2_buf_2
