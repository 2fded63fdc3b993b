# Clock skew at the SRAM banks of a routed layout, one corner a session.
#
# Reads the database after the ECO round (LAYOUT_DIR/eco.odb) with its
# extracted parasitics for SKEW_CORNER, the func mode's constraints behind
# the tree, and writes to SKEW_REPORT, for every bank, the late arrival at
# its clock pin and the earliest, mean and latest late arrival at the flops
# that take its read data, and the difference of the mean and the pin. A
# bank whose read flops are not found fails the script.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(SKEW_CORNER)
set names {
  slow_1p08V_125C {}
  typ_1p20V_25C {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
    bist_slow_1p08V_125C bist_typ_1p20V_25C monitor_slow_1p08V_125C.lib monitor.lib}
  fast_1p32V_m40C {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C}
}
foreach lib [lmap lib $slow_libs {string map [dict get $names $corner] $lib}] {
  read_liberty $lib
}
read_db $layout_dir/eco.odb
read_spef $layout_dir/eco_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report [open $::env(SKEW_REPORT) w]
puts $report [format "# %s: late arrivals in ns; skew is the read flops' mean less the bank's clock pin" $corner]
puts $report [format "%-44s %8s %8s %8s %8s %8s" bank clock_pin flop_min flop_mean flop_max skew]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_1P_* $master]} {
    continue
  }
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set pin [get_property [get_pins $name/A_CLK] arrival_max_rise]
  regsub {\.u_macro$} [$inst getName] {} wrapper
  set flops [get_pins -quiet "[string map {[ \\[ ] \\]} $wrapper].dout*/CLK"]
  if {[llength $flops] == 0} {
    error "bank_skew: no read flops of [$inst getName]"
  }
  set arrivals [lmap flop $flops {get_property $flop arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f" [$inst getName] $pin \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $pin}]]
}
close $report
