# ARGUMENTS
# gatesyn tools/synth.tcl OUT_DIR TOP SDC FILES.. from the project's root.
# SDC "-" builds a unit alone at the core period. SYNTH_UNITS=1 groups the
# cells by unit, for the area report only.
lassign $argv out_dir top sdc_file
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set by_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
# SYNTH_GOAL names gatesyn's -goal for a level whose make include asks for
# one (area: cell area counts most beside the constraints).
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $::env(SYNTH_GOAL)]
}
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units.
# SYNTH_SRAMS names the SRAM macros of a level with other memories, cube
# bank first.
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SYNTH_SRAMS)] && $::env(SYNTH_SRAMS) ne ""} {
  set srams $::env(SYNTH_SRAMS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty views/process_monitor_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Without the technology LEF the wires come from the library's wire load
# model, which more than doubles the buffering of a large block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pad cells are never used as buffers.
set_dont_use {sg13g2_IOPad*}

# SOURCES
read_rtl -top $top {*}$sources

# HIERARCHY
# The netlist for layout is flat. The area report groups every cell into the
# unit that it serves, which costs the flat build about a nanosecond on the
# core clock, so it is a run of its own.
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# REGISTERS
# Registers keep their names and are neither dropped nor joined when they are
# constant or equal from reset, so the netlist pairs register by register with
# the RTL for the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
if {$sdc_file ne "-"} {
  read_sdc -read_dir [file dirname $sdc_file] $sdc_file
}

# KEPT CELLS
# Instantiated clock gates, pads, hold delays and scan output multiplexers
# stay as written. An always-open clock gate and the scan multiplexer, whose
# scan input is tied low until the scan stitch, would otherwise be removed.
set kept {}
foreach pattern {*u_cell *u_scan_out_mux} {
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    lappend kept $cell
  }
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}
puts "kept instances: [llength $kept]"

# SYNTHESIS
file mkdir $out_dir
if {$sdc_file eq "-"} {
  synthesize -effort high -period 8.68055
} elseif {$by_unit} {
  synthesize -effort high {*}$goal
} else {
  synthesize -effort high {*}$goal -stages $out_dir/stages
}

# REPORTS
report_cell_usage -flat > $out_dir/cells.txt
report_results > $out_dir/results.txt
report_worst_slack -max -digits 3 > $out_dir/worst_slack.txt
report_tns -max -digits 3 >> $out_dir/worst_slack.txt
report_checks -path_count 40 -group_path_count 10 -digits 3 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# CELLS BY UNIT
# Every cell of the flat netlist carries the path of its unit, so cells are
# counted by the first two levels of their names. Pads stand at the top.
# Areas come from the flat cell report.
if {$by_unit} {
  set area_of {}
  set report [open $out_dir/cells.txt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]} {
      dict set area_of $cell [expr {$area / $count}]
    }
  }
  close $report

  set units {}
  set unit_area {}
  set netlist [open $out_dir/$top.v]
  foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
      continue
    }
    if {![dict exists $area_of $cell]} {
      continue
    }
    set parts [split $name .]
    if {[lindex $parts 0] ne "u_core"} {
      set unit "(pads and top)"
    } elseif {[llength $parts] < 3} {
      set unit "(core glue)"
    } else {
      set unit [lindex $parts 1]
    }
    if {![dict exists $units $unit]} {
      dict set units $unit 0
      dict set unit_area $unit 0.0
    }
    dict incr units $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area_of $cell]}]
  }
  close $netlist

  set total_cells 0
  set total_area 0.0
  set table [open $out_dir/cells_by_unit.txt w]
  puts $table [format "%-24s %8s %12s" unit cells area_um2]
  foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set area [dict get $unit_area $unit]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    puts $table [format "%-24s %8d %12.0f" $unit $cells $area]
  }
  puts $table [format "%-24s %8d %12.0f" total $total_cells $total_area]
  close $table
}
