source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] trees.tcl]

# GLOBAL PLACEMENT
# The stitch added the shift paths, so the cells are spread again from
# where they stand, this time for timing.
global_placement -skip_initial_place -density $place_density {*}$place_timing_driven
if {[info exists tree_rebuild] && $tree_rebuild} {
  rebuild_trees
}

source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

proc area_in {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# CHECKS
# Endpoints that the mode's case analysis holds constant (the scan enables
# in the functional mode) are timed in the other modes and pass here, and so
# do those that only a set_max_delay bounds, which check_setup lists too.
# A port that is itself a clock's source (the forwarded clock) passes too.
set faults {}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -unconstrained_endpoints -verbose > $layout_dir/place_unconstrained.rpt
set unconstrained [open $layout_dir/place_unconstrained.rpt]
foreach line [split [read $unconstrained] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name] || $name in $clock_sources} {
    continue
  }
  if {[string first / $name] < 0} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    set pin [get_pins $name]
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[llength [find_timing_paths -to $pin -unconstrained]] == 0 || \
      [get_property [lindex [find_timing_paths -to $pin -unconstrained] 0] slack] eq "INF"} {
    lappend faults "unconstrained endpoint $name"
  }
}
close $unconstrained

set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro [$inst getName] in orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] off the manufacturing grid"
  }
  foreach other $macro_boxes {
    if {[area_in $box {*}$other] > 0} {
      lappend faults "macro [$inst getName] overlaps another"
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

set checks [open $layout_dir/place_checks.rpt w]
puts $checks "faults [llength $faults]"
foreach fault $faults {
  puts $checks "  $fault"
}
close $checks

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $layout_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $layout_dir/place_timing.rpt

# UTILIZATION
# Free area is that of the rows, which stop at the halos and the monitor
# corner. The requirements' figure counts the cells over the core less the
# macros, their halos and the monitor corner.
proc cells_and_rows {x1 y1 x2 y2} {
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      set cells [expr {$cells + [area_in [$inst getBBox] $x1 $y1 $x2 $y2]}]
    }
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rows [expr {$rows + [area_in [$row getBBox] $x1 $y1 $x2 $y2]}]
  }
  return [list $cells $rows]
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign [cells_and_rows {*}$core_box] cell_area row_area

set blocked 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $cube_cell || $name eq $state_cell} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blocked [expr {$blocked + double([$box dx] + 2 * $halo) * ([$box dy] + 2 * $halo)}]
  } elseif {$name eq $monitor_cell} {
    set box [$inst getBBox]
    set margin [expr {round($monitor_margin * $dbu)}]
    set blocked [expr {$blocked + double([$box dx] + $margin) * ([$box dy] + $margin)}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / ($core_area - $blocked)}]

# DENSITY BY REGION
# The regions follow the macro columns: the receive strip, the cube column
# with its channels, the middle strip, the state column with its channels,
# the block south of it and the monitor's corner.
set cube_box ""
set state_box ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {kind cell} [list cube_box $cube_cell state_box $state_cell] {
    if {$name eq $cell} {
      set box [$inst getBBox]
      if {[set $kind] eq ""} {
        set $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign [set $kind] x1 y1 x2 y2
        set $kind [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
}
lassign $core_box core_x1 core_y1 core_x2 core_y2
lassign $cube_box cube_x1 cube_y1 cube_x2 cube_y2
lassign $state_box state_x1 state_y1 state_x2 state_y2
set regions [list \
  "receive strip" [list $core_x1 $cube_y1 $cube_x1 $core_y2] \
  "cube column" [list $cube_x1 $cube_y1 $cube_x2 $cube_y2] \
  "north of cubes" [list $core_x1 $cube_y2 $cube_x2 $core_y2] \
  "monitor corner" [list $core_x1 $core_y1 $cube_x2 $cube_y1] \
  "middle strip" [list $cube_x2 $core_y1 $state_x1 $core_y2] \
  "state column" [list $state_x1 $state_y1 $core_x2 $core_y2] \
  "south of state" [list $state_x1 $core_y1 $core_x2 $state_y1]]

set report [open $layout_dir/place_density.rpt w]
puts $report [format "%-16s %12s %12s %8s" region cells_um2 rows_um2 density]
foreach {name box} $regions {
  lassign [cells_and_rows {*}$box] cells rows
  puts $report [format "%-16s %12.0f %12.0f %7.1f%%" $name [expr {$cells / $dbu / $dbu}] \
    [expr {$rows / $dbu / $dbu}] [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
puts $report [format "%-16s %12.0f %12.0f %7.1f%%" core [expr {$cell_area / $dbu / $dbu}] \
  [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
puts $report [format "utilization %.1f%% (cells over the core less macros, halos and monitor corner)" \
  [expr {100 * $utilization}]]
puts $report [format "worst_setup_slack_ns %.3f" [sta::worst_slack -max]]
puts $report [format "total_negative_slack_ns %.3f" [sta::total_negative_slack -max]]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
  if {[catch {find_timing_paths -path_group $group -group_path_count 1} path] == 0 && [llength $path] == 1} {
    puts $report [format "worst_setup_slack_ns %-12s %.3f  %s" $group [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# FORWARDED CLOCK ESTIMATE
# Before the clock tree a clock generated on an output port is ideal there,
# so its own register and pad delay is missing and the paths to its outputs
# read about that much short. The estimate takes the arrival at the driving
# pad pin as the clock's source latency.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      foreach pin [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == output"] {
        set latency [get_property $pin arrival_max]
        set_clock_latency -source $latency $clock
        puts $report [format "forwarded_clock_latency_ns %-12s %.3f  %s" [get_name $clock] $latency \
          [get_full_name $pin]]
      }
    }
  }
}
puts $report [format "worst_setup_slack_estimated_ns %.3f" [sta::worst_slack -max]]
close $report

# DENSITY MAP
# Cell area over row area in square bins, for the density picture.
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set cell_bins [dict create]
set row_bins [dict create]
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}] \
      [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]]
    dict incr cell_bins $key [expr {[$box dx] * [$box dy]}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] - [$core yMin]) / $bin}]
  for {set x [expr {([$box xMin] - [$core xMin]) / $bin}]} {$x * $bin + [$core xMin] < [$box xMax]} {incr x} {
    set x1 [expr {[$core xMin] + $x * $bin}]
    set overlap [expr {min([$box xMax], $x1 + $bin) - max([$box xMin], $x1)}]
    dict incr row_bins [list $x $y] [expr {$overlap * [$box dy]}]
  }
}
set map [open $layout_dir/place_density.csv w]
puts $map "x_um,y_um,bin_um,density"
dict for {key rows} $row_bins {
  set cells [expr {[dict exists $cell_bins $key] ? [dict get $cell_bins $key] : 0}]
  lassign $key x y
  puts $map [format "%.2f,%.2f,%.2f,%.3f" [expr {double([$core xMin] + $x * $bin) / $dbu}] \
    [expr {double([$core yMin] + $y * $bin) / $dbu}] $density_bin [expr {double($cells) / $rows}]]
}
close $map

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

if {[llength $faults] > 0} {
  error "[llength $faults] placement checks failed, see place_checks.rpt"
}
