source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
set fast_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/cts.odb

# FUNCTIONAL SCENES
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Settings of the router's own come from the make include.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, with pin access on Metal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Gcell edges over capacity and the tracks that they lack, from a congestion
# report. An edge with no capacity at all lies inside a macro, where a wire
# reaches a pin on the macro's edge: the detailed router enters the pin
# there, so these edges are counted apart.
proc overflow_of {file} {
  set edges 0
  set tracks 0
  set pin_edges 0
  if {[file exists $file]} {
    set congestion [open $file]
    foreach line [split [read $congestion] "\n"] {
      if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        continue
      }
      if {$capacity == 0} {
        incr pin_edges
      } else {
        incr edges
        incr tracks [expr {$usage - $capacity}]
      }
    }
    close $congestion
  }
  return [list $edges $tracks $pin_edges]
}

# GLOBAL ROUTE
# The guides are made with a share of each layer held back for the detailed
# router, most on Metal2 and Metal3, where pin access and the rows crowd it.
# The clock tree stage has already refused a design that overflows with every
# track counted, so overflow against these reduced capacities is reported,
# not refused.
file delete -force $layout_dir/route_congestion.rpt
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $layout_dir/route_congestion.rpt
lassign [overflow_of $layout_dir/route_congestion.rpt] adjusted_edges adjusted_tracks pin_edges

# REPAIR ON GLOBAL ROUTES
# Setup in the functional mode, then hold in the functional and the shift
# mode, as after the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# A speed grade's settings can ask this repair for a setup margin.
repair_timing -setup {*}[expr {[info exists grade_setup_margin_route] ? [list -setup_margin $grade_setup_margin_route] : {}}]
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
set report [open $layout_dir/route.rpt w]
puts $report [format "overflow_adjusted_capacity edges %d tracks %d (macro pin edges %d)" $adjusted_edges \
  $adjusted_tracks $pin_edges]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "global_route worst_setup_slack_ns %-10s %.3f" $scene [sta::worst_slack -max -scene $scene]]
  puts $report [format "global_route worst_hold_slack_ns %-10s %.3f" $scene [sta::worst_slack -min -scene $scene]]
}

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_route -end_incremental

# DECOUPLING CELLS
# The kit's decap cells go in before detailed routing, so that the router
# keeps its Metal1 clear of theirs (placed after routing, at the fill stage,
# they broke rule M1.b). Every gap takes them first, and they are then taken
# out again from the bins that draw the least virus power until the target
# is left, so they stay where the lanes and the corrector draw, mid-core.
# Their capacitance is the kit's model at the typical corner, and the target
# is derived in the power grid notes (Decoupling). The gaps that they leave
# get plain fill in the next stage. A speed grade's settings give their own
# target, derived for the grade's virus power.
if {![info exists grade_decap_target_pf]} {
  set decap_target_pf 1025.0
} else {
  set decap_target_pf $grade_decap_target_pf
}
set decap_cells {sg13g2_decap_8 0.03546 sg13g2_decap_4 0.01792}
set decap_bin 40.0

# Virus activity: the data path switches in half the cycles, while the
# configuration, test and monitor registers hold still during the passes.
set data_units {g_lane u_corrector u_cordic u_unwrap u_select u_tracker u_sequencer
  u_cube u_ingest u_rx_port u_tx_port}
set data_pins {}
set quiet_pins {}
foreach register [all_registers -cells] {
  set unit ""
  regexp {^u_core\.(g_lane|u_[a-z_]+)} [get_full_name $register] -> unit
  set pins [get_pins -of_objects $register -filter "direction == output"]
  if {$unit in $data_units} {
    lappend data_pins {*}$pins
  } else {
    lappend quiet_pins {*}$pins
  }
}
set_power_activity -input -activity 0.02
set_power_activity -pins $quiet_pins -activity 0.02
set_power_activity -pins $data_pins -activity 0.5

filler_placement [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

proc bin_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::decap_step}] [expr {([$box yMin] + [$box yMax]) / 2 / $::decap_step}]
}
set decap_step [expr {round($decap_bin * $dbu)}]
set inst_of {}
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}
set bin_power {}
foreach cell [get_cells *] {
  set inst [dict get $inst_of [string map {\\ {}} [get_full_name $cell]]]
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {$watts == $watts && $watts < 1.0} {
    dict set bin_power [bin_of $inst] [expr {[dict exists $bin_power [bin_of $inst]] ? \
      [dict get $bin_power [bin_of $inst]] + $watts : $watts}]
  }
}
set bin_decaps {}
set decap_pf 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    dict lappend bin_decaps [bin_of $inst] $inst
    set decap_pf [expr {$decap_pf + [dict get $decap_cells $master]}]
  }
}
set decap_full_pf $decap_pf
set order [lsort -real -index 1 [lmap key [dict keys $bin_decaps] {
  list $key [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0}]
}]]
foreach item $order {
  foreach inst [dict get $bin_decaps [lindex $item 0]] {
    if {$decap_pf - [dict get $decap_cells [[$inst getMaster] getName]] < $decap_target_pf} {
      break
    }
    set decap_pf [expr {$decap_pf - [dict get $decap_cells [[$inst getMaster] getName]]}]
    odb::dbInst_destroy $inst
  }
  if {$decap_pf - 0.03546 < $decap_target_pf} {
    break
  }
}
global_connect
check_placement

set decap_count 0
foreach inst [$block getInsts] {
  if {[dict exists $decap_cells [[$inst getMaster] getName]]} {
    incr decap_count
  }
}
puts $report [format "decap_cells %d capacitance_pf %.1f target_pf %.1f every_gap_pf %.1f" $decap_count \
  $decap_pf $decap_target_pf $decap_full_pf]

# DETAILED ROUTE
# The seed is fixed, so that a run repeats.
detailed_route -output_drc $layout_dir/route_drc.rpt -or_seed 1 -verbose 1

set violations 0
if {[file exists $layout_dir/route_drc.rpt]} {
  set drc [open $layout_dir/route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts $report [format "router_violations %d" $violations]
puts $report [format "antenna_violations %d" [check_antennas -report_file $layout_dir/route_antenna.rpt]]
close $report

write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it comes after the database is
# written. Both corners read the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
set report [open $layout_dir/route.rpt a]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "worst_setup_slack_ns %-10s %.3f" $scene [sta::worst_slack -max -scene $scene]]
  puts $report [format "worst_hold_slack_ns %-10s %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format full_clock_expanded \
  > $layout_dir/route_timing.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/route_timing.rpt
