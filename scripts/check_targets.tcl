# TARGETS
set target_utilization 0.53
set utilization_tolerance 0.01
# The placed design stands before the clock trees, the hold buffers and the
# ECO round, which add 5% of cell area (Floorplan in the budgets), so it is
# held to the share that leaves room for them.
set tree_growth 0.05
set placed_utilization [expr {$target_utilization / (1.0 + $tree_growth)}]
set scan_chain_count 8
set pad_count 59
set supply_pad_count 5                 ;# core VDD pads, and as many VSS pads
set monitor_side_um 250.0
set monitor_side_tolerance_um 10.0
set signal_top_layer Metal5
set grid_layers {Metal5 TopMetal1 TopMetal2}

set port_sides {
  west  {rx_clk rx_valid rx_data*}
  east  {tx_clk tx_valid tx_data*}
  north {spi_sclk spi_cs_n spi_mosi spi_miso tck tms tdi tdo trst_n scan_en test_mode}
  south {clk rst_n}
}

# FLOW SETTINGS
foreach {name value} {LAYOUT_DIR build/place LAYOUT_NETLIST "" LAYOUT_SDC ""
                      MONITOR_LEF views/process_monitor.lef} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl

set failures 0
set results {}
proc result {name ok text} {
  global failures results
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# DESIGN
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc clip {box limit} {
  lassign $box x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}
proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Area of a union of rectangles, by coordinate compression.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        if {[overlap $box [list $x1 $y1 $x2 $y2]]} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top

set cells {}
set macros {}
set pads {}
set monitor ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$name eq $monitor_cell} {
    set monitor $inst
  } elseif {$name eq $cube_cell || $name eq $state_cell} {
    lappend macros $inst
  } elseif {[string match PAD* $type] && [string match sg13g2_IOPad* $name]} {
    lappend pads $inst
  } elseif {[string match CORE* $type] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells over the core area left free by the macros, their halos and the
# monitor corner. Spare cells count as standard cells and decap cells as
# fill.
set cell_area 0.0
set spare_count 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    incr decap_count
  }
}
set taken {}
foreach inst $macros {
  lappend taken [clip [grow [box_um [$inst getBBox]] $macro_halo] $core]
}
if {$monitor ne ""} {
  lappend taken [clip [grow [box_um [$monitor getBBox]] $monitor_margin] $core]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set free_area [expr {$core_area - [union_area $taken]}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  error "CHECK_STAGE is placed or final, not $stage"
}
set stage_target [expr {$stage eq "final" ? $target_utilization : $placed_utilization}]
if {$free_area > 0 && [llength $cells] > 0} {
  set utilization [expr {$cell_area / $free_area}]
  result utilization [expr {abs($utilization - $stage_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 free (%s target %.1f%%, within %.0f point); %d cells, %.0f um2, %s" \
      [expr {100 * $utilization}] $free_area $stage [expr {100 * $stage_target}] \
      [expr {100 * $utilization_tolerance}] [llength $cells] $cell_area \
      "$spare_count spare cells counted as cells, $decap_count decap cells as fill"]
} else {
  result utilization 0 "no placed cells or no free core area"
}
result setting_utilization [expr {$target_utilization == 0.53}] "flow target $target_utilization"

# MONITOR CORNER
if {$monitor eq ""} {
  result monitor_corner 0 "no $monitor_cell instance"
} else {
  set box [box_um [$monitor getBBox]]
  lassign $box x1 y1 x2 y2
  set at_corner [expr {abs($x1 - $core_left) < 1.0 && abs($y1 - $core_bottom) < 1.0}]
  set sized [expr {abs($x2 - $x1 - $monitor_side_um) <= $monitor_side_tolerance_um
                && abs($y2 - $y1 - $monitor_side_um) <= $monitor_side_tolerance_um}]
  result monitor_corner [expr {$at_corner && $sized}] \
    [format "at (%.1f, %.1f), %.1f x %.1f um; core corner (%.1f, %.1f)" $x1 $y1 \
      [expr {$x2 - $x1}] [expr {$y2 - $y1}] $core_left $core_bottom]

  set intruders {}
  foreach inst $cells {
    if {[overlap [box_um [$inst getBBox]] $box]} {
      lappend intruders [$inst getName]
    }
  }
  result monitor_cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the monitor [lrange $intruders 0 4]"

  # Routing below TopMetal1 is kept out by the monitor's own obstructions.
  set blocked {}
  foreach obstruction [[$monitor getMaster] getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  set open_layers {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[lsearch -exact $blocked $layer] < 0} {
      lappend open_layers $layer
    }
  }
  result monitor_obstruction [expr {[llength $open_layers] == 0}] "layers not blocked: $open_layers"

  # Supply and signal wires below TopMetal1 over the monitor.
  set wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {[lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5} $layer] >= 0
            && [overlap [box_um $wire] $box]} {
          lappend wires "[$net getName]/$layer"
        }
      }
    }
  }
  result monitor_wires [expr {[llength $wires] == 0}] \
    "[llength $wires] supply wires below TopMetal1 over the monitor [lsort -unique $wires]"
}

# MACRO HALOS
set crowded {}
foreach macro $macros {
  set halo [grow [box_um [$macro getBBox]] $macro_halo]
  foreach inst $cells {
    if {[overlap [box_um [$inst getBBox]] $halo]} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
result macro_halos [expr {[llength $crowded] == 0}] \
  "[llength $crowded] cells within $macro_halo um of a bank [lrange $crowded 0 2]"

# MACRO ORIENTATION AND COLUMNS
# Power pins run upright on Metal4, so banks stand upright or mirrored about
# the x axis. The cube column is west of the core's middle, the state column
# east of it.
set core_middle [expr {($core_left + $core_right) / 2}]
set wrong {}
set cube_count 0
set state_count 0
foreach macro $macros {
  set orient [$macro getOrient]
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2}]
  set inside [expr {$x1 >= $core_left && $y1 >= $core_bottom && $x2 <= $core_right && $y2 <= $core_top}]
  set cube [expr {[[$macro getMaster] getName] eq $cube_cell}]
  if {$cube} {
    incr cube_count
  } else {
    incr state_count
  }
  set column_ok [expr {$cube ? $middle < $core_middle : $middle > $core_middle}]
  if {[lsearch -exact {R0 MX} $orient] < 0 || !$inside || !$column_ok
      || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$macro getName] $orient [$macro getPlacementStatus]"
  }
}
result macros [expr {[llength $wrong] == 0 && $cube_count == 6 && $state_count == 4}] \
  "$cube_count cube and $state_count state banks; misplaced: $wrong"

# PADS AND PIN SIDES
proc side_of {box} {
  global die
  lassign $die dx1 dy1 dx2 dy2
  lassign $box x1 y1 x2 y2
  set distances [list west [expr {$x1 - $dx1}] east [expr {$dx2 - $x2}] \
    south [expr {$y1 - $dy1}] north [expr {$dy2 - $y2}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

proc pad_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set required ""
  foreach {side patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set required $side
      }
    }
  }
  if {$required eq ""} {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend misplaced "$name has no side in the targets"
    }
    continue
  }
  incr checked
  set pad [pad_of $bterm]
  if {$pad eq "" || [$pad getPlacementStatus] eq "NONE" || [$pad getPlacementStatus] eq "UNPLACED"} {
    lappend misplaced "$name has no placed pad"
    continue
  }
  set side [side_of [box_um [$pad getBBox]]]
  if {$side ne $required} {
    lappend misplaced "$name on the $side edge, not $required"
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] \
  "$checked signal ports; [llength $misplaced] misplaced [lrange $misplaced 0 5]"

set supply_sides {}
foreach pad $pads {
  set master [[$pad getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd" || $master eq "sg13g2_IOPadVss"} {
    dict lappend supply_sides $master [side_of [box_um [$pad getBBox]]]
  }
}
set supply_ok 1
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set sides [expr {[dict exists $supply_sides $master] ? [dict get $supply_sides $master] : {}}]
  if {[llength $sides] != $supply_pad_count || "west" in $sides} {
    set supply_ok 0
  }
  foreach side {north south east} {
    if {$side ni $sides} {
      set supply_ok 0
    }
  }
}
result supply_pads $supply_ok "core supply pads by side: $supply_sides"
result pad_count [expr {[llength $pads] == $pad_count}] "[llength $pads] pads, target $pad_count"

# SCAN CHAINS
# Each chain is traced back from the scan input of its output multiplexer,
# through buffers, from flop to flop over the scan data pins, to the core
# side of an rx_data pad.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc trace_chain {start_iterm} {
  set flops {}
  set head ""
  set iterm $start_iterm
  set steps 0
  while {[incr steps] < 100000} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $flops "open at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $flops "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set iterm [$inst findITerm SCD]
    } elseif {$master eq "sg13g2_IOPadIn"} {
      return [list $flops [[$inst findITerm pad] getNet]]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return [list $flops "stops at $master [$inst getName]"]
      }
      set iterm [lindex $inputs 0]
    }
  }
  return [list $flops "loop"]
}

set muxes {}
foreach inst [$block getInsts] {
  if {[string match *u_scan_out_mux* [$inst getName]]} {
    lappend muxes $inst
  }
}
set lengths {}
set chained {}
set chain_faults {}
foreach mux $muxes {
  lassign [trace_chain [$mux findITerm A1]] flops source
  if {[string match "open*" $source] || [string match "undriven*" $source]
      || [string match "stops*" $source] || $source eq "loop"} {
    lappend chain_faults "[$mux getName]: $source after [llength $flops] flops"
    continue
  }
  set source_port ""
  foreach bterm [$source getBTerms] {
    set source_port [$bterm getName]
  }
  if {![string match {rx_data*} $source_port]} {
    lappend chain_faults "[$mux getName] starts at $source_port, not rx_data"
  }
  set tail [lindex $flops 0]
  if {$tail ne "" && [string match $sync_first_stage [$tail getName]]} {
    lappend chain_faults "[$mux getName] ends on a synchronizer's first stage [$tail getName]"
  }
  lappend lengths [llength $flops]
  foreach flop $flops {
    dict incr chained [$flop getName]
  }
}

# A spare flop stays out of the chains, with its clock on a tie cell.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set plain_flops {}
set spare_flops 0
set unchained {}
foreach inst $cells {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name] && [$master findMTerm CLK] ne "NULL" && ![is_scan_flop $inst]
      && ![dict exists $chained $name] && [tied_clock $inst]} {
    incr spare_flops
  } elseif {[is_scan_flop $inst]} {
    incr scan_flops
    if {[string match $scan_exclude $name]} {
      lappend chain_faults "$name is in the TAP, which is not scanned"
    } elseif {![dict exists $chained $name]} {
      lappend unchained $name
    } elseif {[dict get $chained $name] > 1} {
      lappend chain_faults "$name is in [dict get $chained $name] chains"
    }
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
            && ![string match $scan_exclude $name]} {
    lappend plain_flops $name
  }
}

if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread -1
}
result scan_chains [expr {[llength $lengths] == $scan_chain_count && $spread >= 0 && $spread <= 1
                          && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains of $lengths flops (target $scan_chain_count, within one); [lrange $chain_faults 0 3]"
result scan_coverage [expr {$scan_flops > 0 && [llength $unchained] == 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops; [llength $unchained] not in a chain [lrange $unchained 0 2]; [llength $plain_flops] plain flops outside the TAP [lrange $plain_flops 0 2]; $spare_flops spare flops on tied clocks"
result setting_chains [expr {$scan_chains == $scan_chain_count}] "flow setting $scan_chains chains"

# ROUTING LAYERS
# Signal wiring stays on Metal1 to Metal5. The core grid has straps on
# Metal5, TopMetal1 and TopMetal2.
set high_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [string match TopMetal* [$layer getName]]} {
      lappend high_signals [$net getName]
      break
    }
  }
}
result signal_layers [expr {[llength $high_signals] == 0}] \
  "[llength $high_signals] signal nets above $signal_top_layer [lrange $high_signals 0 2]"

set grid_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_found [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set missing {}
foreach layer $grid_layers {
  if {![dict exists $grid_found $layer]} {
    lappend missing $layer
  }
}
result grid_layers [expr {[llength $missing] == 0}] \
  "supply wires on [lsort [dict keys $grid_found]]; missing [join $missing {, }]"

set layer_settings {}
foreach script [glob -nocomplain flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> range]} {
      lappend layer_settings $range
    }
  }
  close $file
}
set layer_ok [expr {[llength $layer_settings] > 0}]
foreach range $layer_settings {
  if {![regexp "^\\S+-$signal_top_layer\$" $range]} {
    set layer_ok 0
  }
}
result setting_layers $layer_ok "set_routing_layers -signal in the flow: $layer_settings"

# FEED POINTS
# The sign-off's power sources must be the grid stage's feed points, which
# move with the die.
set feed_rows {}
if {[info exists ::env(CHECK_FEEDS)] && [file readable $::env(CHECK_FEEDS)]} {
  set file [open $::env(CHECK_FEEDS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(VDD|VSS)\s+\S+\s+\S+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)} $line -> net layer x y]} {
      lappend feed_rows [list $net $layer $x $y]
    }
  }
  close $file
}
# CHECK_CONFIG names the configuration of a level on a die of its own.
set config_file signoff/humahuaca.toml
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
set config_rows {}
set file [open $config_file]
set source_net ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^sources\.(\S+)\s*=} $line -> source_net]} {
    continue
  }
  if {$source_net ne "" && [regexp {^\s*\["(\S+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
    lappend config_rows [list $source_net $layer $x $y]
  } elseif {[regexp {^\]} $line]} {
    set source_net ""
  }
}
close $file
set unmatched {}
foreach row $feed_rows {
  set found 0
  foreach entry $config_rows {
    if {[lindex $row 0] eq [lindex $entry 0] && [lindex $row 1] eq [lindex $entry 1]
        && abs([lindex $row 2] - [lindex $entry 2]) < 0.01 && abs([lindex $row 3] - [lindex $entry 3]) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    lappend unmatched $row
  }
}
result power_sources [expr {[llength $feed_rows] == 2 * $supply_pad_count && [llength $config_rows] == [llength $feed_rows]
                            && [llength $unmatched] == 0}] \
  "[llength $feed_rows] feed points, [llength $config_rows] sources in the sign-off configuration; not there: [lrange $unmatched 0 1]"

# REPORT
# One line per target; a target that is missed or cannot be judged fails.
set report [join $results "\n"]
puts $report
if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file $report
  close $file
}
if {$failures > 0} {
  puts "check_targets: $failures targets missed"
  exit 1
}
puts "check_targets: all targets met"
