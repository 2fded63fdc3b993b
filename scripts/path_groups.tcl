# Late paths of a layout stage by unit and pipeline stage, at the slow corner.
#
# Reads the database in GROUPS_DB, times it in the modes named in
# GROUPS_MODES (each one session of its own, with the mode's SDC from the
# folder of LAYOUT_SDC) with placement parasitics, and
# writes to GROUPS_REPORT every endpoint group whose worst setup slack lies
# below GROUPS_BOUND ns: unit (the first two levels of the register's name),
# stage (the register's name without bit indices), endpoints, worst slack,
# and the logic depth of the worst path (the cells of its data path, the
# launching register or macro included, the clock tree and pads excluded).
# Ports are grouped by name without bit indices. A mode without a single timed path fails.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GROUPS_DB)
source $platform_dir/setRC.tcl
set bound $::env(GROUPS_BOUND)
# Before the clock tree the clocks are ideal; GROUPS_CLOCKS=propagated once
# the tree is built.
set propagated [expr {$::env(GROUPS_CLOCKS) eq "propagated"}]
set sdc_dir [file dirname $sdc_file]
set report [open $::env(GROUPS_REPORT) w]
puts $report [format "# setup slack below %.3f ns at the slow corner, placement parasitics, %s clocks" $bound \
  [expr {$propagated ? "propagated" : "ideal"}]]
puts $report [format "%-6s %-14s %-58s %6s %8s %6s" mode unit stage ends slack_ns depth]

proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} stage
  regsub {/[A-Z_0-9]+$} $stage {} stage
  regsub {\$_[A-Z0-9_]+$} $stage {} stage
  set parts [split $stage .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    set unit "(top)"
  } else {
    set unit [lindex $parts 1]
  }
  return [list $unit $stage]
}

foreach mode $::env(GROUPS_MODES) {
  read_sdc $sdc_dir/$mode.sdc
  if {$propagated} {
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set timed [llength [find_timing_paths -path_delay max -group_path_count 1]]
  if {$timed == 0} {
    error "path_groups: mode $mode has no timed path"
  }
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $bound] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    lassign [group_of $end] unit stage
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        incr depth
      }
    }
    set key [list $unit $stage]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
      set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
      dict set groups $key [list $count $slack $depth]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  set rows [lsort -real -index 2 [lmap key [dict keys $groups] {
    concat $key [lrange [dict get $groups $key] 1 2] [lindex [dict get $groups $key] 0]
  }]]
  foreach row $rows {
    lassign $row unit stage slack depth count
    puts $report [format "%-6s %-14s %-58s %6d %8.3f %6d" $mode $unit $stage $count $slack $depth]
  }
  puts $report [format "%-6s worst %.3f ns, %d groups below %.3f ns" $mode [sta::worst_slack -max] [llength $rows] $bound]
}
close $report
