# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef_files [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $platform_dir/lef/bondpad_70x70.lef]

set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# DESIGN
set top humahuaca
set layout_dir $::env(LAYOUT_DIR)
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)

set monitor_cell process_monitor
lappend lef_files $::env(MONITOR_LEF)
if {[info exists ::env(MONITOR_LIB)] && $::env(MONITOR_LIB) ne ""} {
  lappend slow_libs $::env(MONITOR_LIB)
}

set cube_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set state_cell RM_IHPSG13_1P_512x64_c2_bm_bist

# FLOORPLAN
set target_utilization 0.53
set core_site CoreSite
# The clock trees, repair and hold buffers added 12.4% to the scan netlist's
# cell area in the fourth whole sign-off run (658,568 to 740,056 um2), and
# utilization counts the routed cells.
set tree_repair_growth 0.124

# PADS
set bondpad_cell bondpad_70x70
set bondpad_depth 70.0
set seal_ring_offset 70.0
set pad_depth 180.0
set corner_cell sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap 5.0                 ;# filler beside each supply pad

# Sides run from south to north (west, east) and from west to east (north, south).
set pads_west {IOVSS IOVDD
  rx_data[0] rx_data[1] rx_data[2] rx_data[3]
  rx_data[4] rx_data[5] rx_data[6] rx_data[7]
  rx_clk rx_valid
  rx_data[8] rx_data[9] rx_data[10] rx_data[11]
  rx_data[12] rx_data[13] rx_data[14] rx_data[15]}
set pads_east {tx_clk tx_valid tx_data[0] tx_data[1] tx_data[2] tx_data[3]
  VDD VSS tx_data[4] tx_data[5] tx_data[6] tx_data[7]
  IOVDD IOVSS VDD VSS}
set pads_north {tck tms tdi tdo trst_n IOVDD VDD VSS
  spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS IOVSS scan_en test_mode}
set pads_south {IOVDD rst_n VDD clk VSS IOVSS}

set supply_pad_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# MACROS
set macro_halo 20.0
set rx_strip 80.0                      ;# receive port between cube banks and core edge
set macro_channel 60.0                 ;# pin channel shared by two facing banks
set monitor_margin 10.0                ;# placement keep-out around the monitor

# POWER GRID
set core_power_w 0.150                  ;# estimate until the power run
set supply_volts 1.2
set drop_limit_pct 1.6
set ring_width 10.0
set ring_spacing 5.0                   ;# wide-wire spacing of TopMetal2
set ring_core_offset 4.0
set ring_pad_clearance 4.0

# SCAN
set scan_chains 8
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
# The TAP keeps its own clock and is not scanned.
set scan_exclude {*u_tap.*}
set sync_first_stage {*.stage1$*}
set scan_column 40.0                   ;# width of the columns a chain walks

# PLACEMENT
set place_density 0.60
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_timing_driven {-timing_driven}
set density_bin 40.0

# SPARES AND BUFFER TREES
# Spare groups are placed so that every row point lies within 195 um of
# one, since the spare check samples row points 20 um apart against its
# 200 um. The scan enable and reset trees are built again after global
# placement, with a group at most 800 um in width plus height: a group made
# before global placement was spread by it, and one system reset leaf of
# release 1.1's layout of this round drove 360 fF against the 300 fF limit.
set spare_place_reach 195.0
set tree_rebuild 1
set tree_span_um 800

# SPEED GRADE
# A speed grade's own settings file, named by its make include, comes last
# and overrides the settings above; the release's layout has none.
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
  source $::env(LAYOUT_GRADE)
}
