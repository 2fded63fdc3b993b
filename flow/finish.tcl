source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
set fast_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/route.odb

# SCENES
# The functional and the shift mode, each at both corners.
set ::clock_tree_built 1
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Settings of the router's own come from the make include.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]

# FILLER CELLS
# Plain fill takes the gaps that the decap cells left.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# CHECKS
set report [open $layout_dir/final.rpt w]
drt::check_drc -output_file $layout_dir/final_drc.rpt
set markers 0
if {[file exists $layout_dir/final_drc.rpt]} {
  set drc [open $layout_dir/final_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
puts $report [format "router_violations %d" $markers]
puts $report [format "antenna_violations %d" [check_antennas -report_file $layout_dir/final_antenna.rpt]]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $report [format "unconnected_supply_pins %d" $unconnected]

# OUTPUTS
# The netlist for the scan and BIST simulations leaves out the cells that
# have no logic: fill, bond pads, corners and pad ring fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad|sg13g2_Corner|sg13g2_Filler|sg13g2_fill|sg13g2_decap|sg13g2_antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_pg.v

# PARASITICS AND TIMING
# Extraction drops the router's patches, so it comes after the database is
# written. Every scene reads the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "worst_setup_slack_ns %-10s %.3f" $scene [sta::worst_slack -max -scene $scene]]
  puts $report [format "worst_hold_slack_ns %-10s %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format full_clock_expanded \
  > $layout_dir/final_timing.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/final_timing.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/final_timing.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/final_timing.rpt
