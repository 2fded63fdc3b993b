source [file join [file dirname [info script]] .. .. flow settings.tcl]

# LAYOUT
# The spliced DEF: release 1.1's cells and wires, with the changed nets'
# new wires from the route session.
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(REV2_SPLICED_DEF)

# Settings of the router's own come from the make include.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

# CHECKS
# The router's rule check on the whole layout, antennas on every net, and
# opens by metal alone, which the make include names.
drt::check_drc -output_file $layout_dir/eco_drc.rpt
set markers 0
set drc [open $layout_dir/eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]
if {![info exists ::env(LAYOUT_TOOL_OPENS)]} {
  error "eco: no check of opens given"
}
set opens [eval $::env(LAYOUT_TOOL_OPENS)]

# OUTPUTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad|sg13g2_Corner|sg13g2_Filler|sg13g2_fill|sg13g2_decap|sg13g2_antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
write_verilog -remove_cells $physical $layout_dir/eco.v

set report [open $layout_dir/eco.rpt w]
puts $report [format "router_violations %d" $markers]
puts $report [format "antenna_violations %d" $antennas]
puts $report [format "wiring_faults %d" $opens]
close $report
if {$markers > 0 || $antennas > 0 || $opens > 0} {
  error "eco: $markers rule markers, $antennas antenna violations, $opens wiring faults"
}
