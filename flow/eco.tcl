source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
set fast_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# PARASITICS
# The routed layout as the sign-off extracts it, one file for each corner's
# RC. The router's own extraction put about 1.6 pF of bond pad on every port
# net, and the round then repaired violations that the sign-off did not see.
read_spef -name slow $layout_dir/final_slow_1p08V_125C.spef
read_spef -name fast $layout_dir/final_fast_1p32V_m40C.spef

# SCENES
# The functional and the shift mode, each at both corners.
set ::clock_tree_built 1
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty $slow_libs -spef slow
define_scene func_fast -mode func -liberty $fast_libs -spef fast
define_scene shift_slow -mode shift -liberty $slow_libs -spef slow
define_scene shift_fast -mode shift -liberty $fast_libs -spef fast
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Settings of the router's own come from the make include.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]

# MARGINS
# Every setup and recovery check at the slow corner must keep 0.1 ns and
# every hold check 0.05 ns at sign-off. The round repairs to these with 20 ps
# more for the new wires. Hold repair pads only the ends that miss its
# margin: padding those that meet it put 760 buffers on scan inputs for two
# SRAM address pins.
set eco_setup_margin 0.12
set eco_hold_margin 0.07

# VIOLATIONS
# The list that this round works on: setup ends in both modes at the slow
# corner, hold ends in both modes at both corners, and the electrical limits.
proc report_violations {file} {
  set out [open $file w]
  foreach {kind scene} {max func_slow max shift_slow min func_fast min func_slow min shift_fast min shift_slow} {
    set margin [expr {$kind eq "max" ? $::eco_setup_margin : $::eco_hold_margin}]
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      puts $out [format "%s %s %.3f %s" [expr {$kind eq "max" ? "setup" : "hold"}] $scene \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
proc count_violations {file} {
  set counts {setup 0 hold 0}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(setup|hold) } $line -> kind]} {
      dict incr counts $kind
    }
  }
  close $in
  return $counts
}
report_violations $layout_dir/eco_violations_before.rpt
set before [count_violations $layout_dir/eco_violations_before.rpt]
set slack_before [list [sta::worst_slack -max -scene func_slow] [sta::worst_slack -min]]

# STATE BEFORE THE EDITS
# Each cell's master and place, and each net's pins, tell afterwards which
# nets the edits touched.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# EDITS
# Named edits come from the file that the make include names, then the
# repairs take what is left. Only the plain fill is taken out first, since
# the decap cells are of the same LEF class.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# HOLD BUFFER RECOVERY
# The hold repairs after the tree and on global routes pad every hold end to
# 0.1 ns on estimated wires, against clock arrivals that the router and the
# extraction still move. On the extracted layout many padded paths then hold
# far more than that. A level's settings can ask this round to take such
# buffers out again (hold_recovery_keep_ns): a hold buffer goes when the
# worst hold path through it, less the buffer's own delay and that of its
# output wire on that path, keeps the given slack in each mode at each
# corner. The largest remainder goes first, and each buffer is measured
# again after those before it went. A buffer stays where it drives an SRAM
# or monitor pin, whose hold the 0.1 ns margin is for and whose slew limits
# are tight, or where the net that its removal joins would span more than
# hold_recovery_span_um in width plus height: such a buffer also repeats a
# long wire. On the low-power level's first layout with the recovery, a
# removal joined an inverter to two state banks' data pins over about
# 700 um, and the pins' slew read 0.69 ns against their 0.595 ns limit at
# sign-off. The nets that a removal joins are routed again below, and the
# repairs that follow see them on estimated wires.
set recovered 0
if {[info exists hold_recovery_keep_ns]} {
  proc hold_margin_without {name} {
    set least 1e9
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      set path [lindex [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes $scene \
        -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      set arrival {}
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A" || $pin eq "$name/X"} {
          dict set arrival [lindex [split $pin /] end] [get_property $point arrival]
        }
      }
      if {![dict exists $arrival A] || ![dict exists $arrival X]} {
        error "hold recovery: the hold path through $name in $scene does not pass its input"
      }
      set least [expr {min($least, [get_property $path slack] - ([dict get $arrival X] - [dict get $arrival A]))}]
    }
    return $least
  }
  # Whether a buffer drives a macro, and the span in um of the net that its
  # removal would join: its input net's pins and its loads.
  proc repeats_or_feeds_macro {inst} {
    set block [$inst getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach net [list $input $output] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        if {$net eq $output && [[[$iterm getInst] getMaster] isBlock]} {
          return 1
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        return 1
      }
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    return [expr {$span > $::hold_recovery_span_um}]
  }
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend hold_buffers [$inst getName]
    }
  }
  set candidates {}
  set kept_repeaters 0
  foreach name $hold_buffers {
    if {[repeats_or_feeds_macro [$block findInst $name]]} {
      incr kept_repeaters
      continue
    }
    set margin [hold_margin_without $name]
    if {$margin < 1e9 && $margin >= $hold_recovery_keep_ns} {
      lappend candidates [list $name $margin]
    }
  }
  set recovered_area 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {[hold_margin_without $name] < $hold_recovery_keep_ns} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ([$block getDbUnitsPerMicron] ** 2)}]
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL"} {
      puts "hold recovery: $name stays, the router did not remove it"
      continue
    }
    incr recovered
    set recovered_area [expr {$recovered_area + $area}]
  }
  puts [format "hold recovery: %d of %d hold buffers removed, %.0f um2, keeping %.3f ns; %d kept at macros or long nets; worst hold slack %.3f ns" \
    $recovered [llength $hold_buffers] $recovered_area $hold_recovery_keep_ns $kept_repeaters [sta::worst_slack -min]]
}

# RESET AND SCAN ENABLE TREES
# Their buffers are dont_touch (flow/trees.tcl), so no repair sizes them.
# A buffer whose routed load lies over its capacitance limit is sized up one
# step here, and stays dont_touch.
set tree_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
foreach line [split $cap_report "\n"] {
  if {![regexp {^\s*(\S+_tree_\S+)/X\s} $line -> name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $tree_steps [[$inst getMaster] getName]]} {
    error "eco round: the tree buffer $name has no larger size"
  }
  set larger [dict get $tree_steps [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $larger]
  $inst setDoNotTouch 1
  puts "eco round: tree buffer $name sized up to $larger"
}

# SLEW AND CAPACITANCE
# The edits change nets that the router then lays anew, and on the grade's
# first layouts two bank data pins ended 1% over their slew limit and a read
# flop 6% over its capacitance limit at sign-off. Design rules are repaired
# here with a margin of 10% on both.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new and resized
# cells move. Decap cells stay free: on the derivative's dense rows a hold
# buffer found no gap between locked cells, and a decap moves aside for it.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net whose pins changed, or whose cells were resized or moved, loses its
# wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco touched nets [dict size $touched]"
global_route -end_incremental

# ROUTE
# The antenna repair and the detailed route run again on the touched nets.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -or_seed 1 -verbose 1

# FILL AND CHECKS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set markers 0
if {[file exists $layout_dir/eco_drc.rpt]} {
  set drc [open $layout_dir/eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]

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

# REPORT
# Slack after the round is timed on the extracted layout by the stage that
# follows, one corner at a time.
set report [open $layout_dir/eco.rpt w]
puts $report [format "worst_setup_slack_ns func_slow before %.3f" [lindex $slack_before 0]]
puts $report [format "worst_hold_slack_ns before %.3f" [lindex $slack_before 1]]
puts $report [format "setup_ends func_slow before %d" [dict get $before setup]]
puts $report [format "hold_ends before %d" [dict get $before hold]]
puts $report [format "touched_nets %d" [dict size $touched]]
puts $report [format "hold_buffers_removed %d" $recovered]
puts $report [format "router_violations %d" $markers]
puts $report [format "antenna_violations %d" $antennas]
close $report
