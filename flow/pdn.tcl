source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/scan_swap.odb

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRAPS
# The monitor's supply pins are TopMetal1 bars across the whole macro (VDD,
# VSS, VDD, VSS, 60 um apart), and the monitor sits at the core's origin. The core straps take the pins' width, pitch and centres (a strap's
# offset is that of its centre), so each strap lines up with a pin of its
# own net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_cell} {
    set monitor $inst
  }
}
set monitor_x [$monitor getLocation]
set pin_boxes {}
foreach net {VDD VSS} {
  foreach mpin [[[$monitor getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_boxes [list [$box xMin] [$box xMax] $net]
    }
  }
}
set pin_boxes [lsort -integer -index 0 $pin_boxes]
lassign [lindex $pin_boxes 0] first_left first_right first_net
lassign [lindex $pin_boxes 2] third_left third_right third_net
if {$first_net ne "VDD" || $third_net ne "VDD" || [llength $pin_boxes] != 4} {
  error "monitor supply pins are not VDD, VSS, VDD, VSS"
}
set top_width [expr {double($first_right - $first_left) / $dbu}]
set top_pitch [expr {double($third_left - $first_left) / $dbu}]
set top_offset [expr {(double([lindex $monitor_x 0] - [$core_box xMin]) + ($first_left + $first_right) / 2.0) / $dbu}]

# TOPMETAL2 STRAPS
# The top mesh gets half the drop budget. Its worst drop is taken as that of
# a square sheet under uniform load (0.0737 I Rs) plus the spreading from the
# feed pads (I Rs ln(core / pad) / (pi n)). The sheet of the mesh is the
# geometric mean of the two directions, each the layer's sheet times pitch
# over width, which bounds the TopMetal2 pitch for the TopMetal1 straps above.
set vdd_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $supply_pad_cells VDD]} {
    incr vdd_pads
    set pad_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
set core_side [expr {double([$core_box dx]) / $dbu}]
set current [expr {$core_power_w / $supply_volts}]
set mesh_budget [expr {0.5 * $drop_limit_pct / 100.0 * $supply_volts}]
set pi [expr {acos(-1)}]
set shape_factor [expr {0.0737 + log($core_side / (2 * $pad_width)) / ($pi * $vdd_pads)}]
set mesh_sheet [expr {$mesh_budget / ($current * $shape_factor)}]
set tm1_sheet [[$tech findLayer TopMetal1] getResistance]
set tm2_sheet [[$tech findLayer TopMetal2] getResistance]
set tm1_strap_sheet [expr {$tm1_sheet * $top_pitch / $top_width}]
set tm2_pitch_limit [expr {$mesh_sheet * $mesh_sheet / $tm1_strap_sheet * $top_width / $tm2_sheet}]
# Most of the current is drawn mid-core, which the uniform sheet leaves out,
# so TopMetal2 keeps the TopMetal1 pitch and the mesh cells stay square.
set tm2_pitch [expr {min($top_pitch, floor($tm2_pitch_limit / 10.0) * 10.0)}]
set tm2_offset [expr {$tm2_pitch / 4}]
puts [format "grid: %.1f mA, mesh sheet at most %.3f ohm/sq, TopMetal1 %.1f um at %.1f um, TopMetal2 %.1f um at %.1f um (limit %.0f um)" \
  [expr {$current * 1000}] $mesh_sheet $top_width $top_pitch $top_width $tm2_pitch $tm2_pitch_limit]

# RAILS
# The Metal1 rails take the width of the cells' supply pins.
set rail_width 0.0
foreach mpin [[[$db findMaster sg13g2_fill_1] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box dx] == [[$db findMaster sg13g2_fill_1] getWidth]} {
      set rail_width [expr {double([$box dy]) / $dbu}]
    }
  }
}
set site [[lindex [$db getLibs] 0] findSite $core_site]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A rail reaches TopMetal1 through a via stack a few cuts wide, not one as
# wide as the strap: a full-width stack at every rail would close the
# vertical Metal2 and Metal4 tracks under each strap.
set stack_cuts 4

# METAL5 STRAPS
# Over the logic the Metal5 straps lie mid-row, between a VDD and a VSS rail,
# so that they never cover a rail's via stack, and they join only the
# TopMetal1 straps. A strap blocks its width, the wide-metal spacing on each
# side and one track's wire; a VDD and VSS pair every few rows keeps them to
# an eighth of Metal5's tracks, below the quarter that the plan allows, since
# the fixed-latency paths route over the same logic.
set m5_layer [$tech findLayer Metal5]
set m5_width 2.2
set m5_track [expr {double([$m5_layer getPitch]) / $dbu}]
set m5_spacing [expr {double([$m5_layer getSpacing [expr {round($m5_width * $dbu)}] [expr {round(10 * $dbu)}]]) / $dbu}]
set m5_wire [expr {double([$m5_layer getWidth]) / $dbu}]
set m5_blocked [expr {2 * ceil(($m5_width + 2 * $m5_spacing + $m5_wire) / $m5_track)}]
set m5_share 0.125
set m5_pitch [expr {ceil($m5_blocked * $m5_track / $m5_share / (2 * $row_height)) * 2 * $row_height}]
set m5_offset [expr {$row_height / 2}]   ;# a strap's offset is that of its centre
puts [format "grid: Metal5 %.1f um pairs at %.2f um over logic, %.0f of %.0f tracks" \
  $m5_width $m5_pitch $m5_blocked [expr {$m5_pitch / $m5_track}]]

# CORE GRID
# The ring keeps VSS inside and VDD outside, which the pad feeds below rely on.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_core_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$row_height - $m5_width}] -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_core_ring

# EDGE STRAPS
# Between the cube and state columns the rows end at both columns' halos
# and reach no ring, so a rail there is fed only where a TopMetal1 strap of
# its net crosses it, and the bank outputs' registers crowd those ends. Each
# end gets a strap of each net whose regular strap lies farther off, in the
# first free place inward from the rows' end.
# PDN_EDGE_STRAPS=0 builds the first grid without them, for its drop map.
set edge_straps_wanted [expr {![info exists ::env(PDN_EDGE_STRAPS)] || $::env(PDN_EDGE_STRAPS)}]
set edge_reach 15.0                     ;# a regular strap this far inward serves the end
set edge_spacing 5.0
set cube_right -1e9
set state_left 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $cube_cell} {
    set cube_right [expr {max($cube_right, double([$box xMax]) / $dbu)}]
  } elseif {[[$inst getMaster] getName] eq $state_cell} {
    set state_left [expr {min($state_left, double([$box xMin]) / $dbu)}]
  }
}
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set taken {}
set centres {VDD {} VSS {}}
for {set x [expr {$core_left + $top_offset}]} {$x < $core_right} {set x [expr {$x + $top_pitch}]} {
  dict lappend centres VDD $x
  dict lappend centres VSS [expr {$x + $top_pitch / 2}]
  lappend taken $x [expr {$x + $top_pitch / 2}]
}
set edge_straps {}
set edge_ends {}
if {$edge_straps_wanted} {
  set edge_ends [list [expr {$cube_right + $macro_halo}] 1 [expr {$state_left - $macro_halo}] -1]
}
foreach {end inward} $edge_ends {
  foreach net {VSS VDD} {
    set near 0
    # A strap over the halo beyond the end crosses no rail of these rows.
    foreach centre [dict get $centres $net] {
      set inside [expr {($centre - $end) * $inward}]
      if {$inside >= 0 && $inside < $edge_reach} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    set centre [expr {$end + $inward * $top_width / 2}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other $taken {
        if {abs($other - $centre) < $top_width + $edge_spacing} {
          set centre [expr {$other + $inward * ($top_width + $edge_spacing)}]
          set moved 1
        }
      }
    }
    lappend taken $centre
    lappend edge_straps $net $centre
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -number_of_straps 1 \
      -offset [expr {$centre - $core_left}] -nets $net -extend_to_core_ring
  }
}
puts "grid: edge straps $edge_straps"

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_cuts
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The banks' supply pins run upright on Metal4. Metal5 straps cross them and
# meet the TopMetal1 straps above.
set m5_pitch_sram 20.0

# The grid's halo stays inside the placement halo, or the first rail beside a
# bank loses its vias up.
define_pdn_grid -name sram -macro -cells [list $cube_cell $state_cell] -orient {R0 MX} \
  -halo [list [expr {$macro_halo / 2}] [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch_sram \
  -offset [expr {$m5_pitch_sram / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# MONITOR GRID
# The monitor's supply pins lie under the core's TopMetal1 straps and meet
# the TopMetal2 straps that cross it. No Metal5 strap enters the corner.
define_pdn_grid -name monitor -macro -cells [list $monitor_cell] \
  -halo [list $monitor_margin $monitor_margin]
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

pdngen

# PAD FEEDS
# A supply pad carries the core's vdd and vss buses on its core side, vss in
# front on Metal4 to TopMetal1 and vdd behind it, except on TopMetal2, where
# only the VDD pad has a bus and it is vdd. So a VDD pad is fed on
# TopMetal2 and a VSS pad on TopMetal1. Each pad gets a stub as wide as its
# bus pin, from the pin to its own net's ring wire. A stub on the ring's
# layer of that side ends in the wire, which must then be the outer one; a
# stub on the other top metal crosses both wires and is joined to its own.
# Where the net's wire is the inner one on the pin's layer (VSS on the east
# and west sides), the stub moves to the other top metal and is joined to the
# pin through a patch on the pin.
set feed_layers {VDD TopMetal2 VSS TopMetal1}
set other_metal {TopMetal1 TopMetal2 TopMetal2 TopMetal1}
set feed_clearance 5.0                 ;# wide-metal spacing of TopMetal2

# Returns the widest part of the span from low to high that no blocked span
# touches.
proc free_span {low high blocked} {
  set spans [list [list $low $high]]
  foreach block $blocked {
    lassign $block block_low block_high
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$block_high <= $a || $block_low >= $b} {
        lappend cut $span
        continue
      }
      if {$block_low > $a} {
        lappend cut [list $a $block_low]
      }
      if {$block_high < $b} {
        lappend cut [list $block_high $b]
      }
    }
    set spans $cut
  }
  set best {}
  foreach span $spans {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

# Cuts the span from low to high into as few strips as keep each at most
# feed_strip_width wide, feed_strip_gap apart, on the manufacturing grid.
set feed_strip_width 28.0              ;# below the 30 um of Slt.c
set feed_strip_gap 5.0                 ;# TM2.bR: lines over 5 um wide, runs over 50 um
set grid_step [expr {round([$tech getManufacturingGrid])}]
set feed_gap [expr {round($feed_strip_gap * $dbu)}]
proc feed_strips {low high} {
  global feed_strip_width feed_gap grid_step dbu
  set limit [expr {round($feed_strip_width * $dbu)}]
  set span [expr {$high - $low}]
  set count [expr {int(ceil(double($span + $feed_gap) / ($limit + $feed_gap)))}]
  set width [expr {(($span - ($count - 1) * $feed_gap) / $count) / $grid_step * $grid_step}]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set strip_low [expr {$low + $i * ($width + $feed_gap)}]
    set strip_high [expr {$i == $count - 1 ? $high : $strip_low + $width}]
    lappend strips [list $strip_low $strip_high]
  }
  return $strips
}

set clearance [expr {round($feed_clearance * $dbu)}]
set feed_report {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set net_name ""
  dict for {net cell} [dict filter $supply_pad_cells key VDD VSS] {
    if {[[$inst getMaster] getName] eq $cell} {
      set net_name $net
    }
  }
  if {$net_name eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set pad [$inst getBBox]

  # Side, ring layer, and the axis the stub runs along (run) and across.
  if {[$pad yMax] <= [$core_box yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core_box yMax]} {
    set side north
  } elseif {[$pad xMin] >= [$core_box xMax]} {
    set side east
  } else {
    set side west
  }
  set vertical [expr {$side in {south north}}]
  set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]

  # Bus pin on the feed layer nearest the core.
  set pin_layer [dict get $feed_layers $net_name]
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne $pin_layer} {
        continue
      }
      set distance [expr {$vertical ? min(abs([$rect yMin] - [$core_box yMin]), abs([$rect yMax] - [$core_box yMax])) \
        : min(abs([$rect xMin] - [$core_box xMin]), abs([$rect xMax] - [$core_box xMax]))}]
      if {$pin eq "" || $distance < $pin_distance} {
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set pin_distance $distance
      }
    }
  }
  if {$pin eq ""} {
    error "pad [$inst getName] has no $net_name pin on $pin_layer"
  }
  lassign $pin pin_x1 pin_y1 pin_x2 pin_y2

  # The ring wires of both nets on this side.
  set wires {}
  foreach ring_net [list $net $other] {
    foreach swire [$ring_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $ring_layer} {
          continue
        }
        if {$vertical && [$box dx] > [$box dy] && ([$box yMax] <= [$core_box yMin]) == ($side eq "south") \
            && ([$box yMin] >= [$core_box yMax]) == ($side eq "north")} {
          dict set wires [$ring_net getName] [list [$box yMin] [$box yMax]]
        }
        if {!$vertical && [$box dy] > [$box dx] && ([$box xMin] >= [$core_box xMax]) == ($side eq "east") \
            && ([$box xMax] <= [$core_box xMin]) == ($side eq "west")} {
          dict set wires [$ring_net getName] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  lassign [dict get $wires $net_name] wire_low wire_high
  lassign [dict get $wires [$other getName]] other_low other_high
  set outer [expr {$side in {south west} ? $wire_low < $other_low : $wire_high > $other_high}]

  # Stub layer, and the run from the pin to the far side of the net's wire.
  set stub_layer $pin_layer
  if {$pin_layer eq $ring_layer && !$outer} {
    set stub_layer [dict get $other_metal $pin_layer]
  }
  switch $side {
    south { set run [list $pin_y1 $wire_high] }
    north { set run [list $wire_low $pin_y2] }
    east { set run [list $wire_low $pin_x2] }
    west { set run [list $pin_x1 $wire_high] }
  }
  lassign $run run_low run_high

  # Across the run the stub keeps clear of the other net's shapes on its
  # layer, and of the ends of its own net's straps, whose vias onto the ring
  # would overlap those of the stub.
  set blocked {}
  foreach swire [concat [$other getSWires] [$net getSWires]] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        continue
      }
      if {[$box isVia]} {
        set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$stub_layer ni [lmap layer $layers {$layer getName}]} {
        continue
      }
      if {$vertical} {
        if {[$box yMax] + $clearance > $run_low && [$box yMin] - $clearance < $run_high} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      } elseif {[$box xMax] + $clearance > $run_low && [$box xMin] - $clearance < $run_high} {
        lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
  if {$vertical} {
    set across [free_span $pin_x1 $pin_x2 $blocked]
  } else {
    set across [free_span $pin_y1 $pin_y2 $blocked]
  }
  if {$across eq ""} {
    error "no room for the feed of pad [$inst getName]"
  }
  lassign $across across_low across_high

  # A stub wider than the kit's limit for metal without slits (Slt.c, 30 um)
  # is drawn as strips at most feed_strip_width wide, feed_strip_gap apart,
  # and its patch on the pin as well.
  set strips [feed_strips $across_low $across_high]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strip $strips {
    lassign $strip strip_low strip_high
    if {$vertical} {
      set stub [list $strip_low $run_low $strip_high $run_high]
    } else {
      set stub [list $run_low $strip_low $run_high $strip_high]
    }
    odb::dbSBox_create $swire [$tech findLayer $stub_layer] {*}$stub STRIPE
    if {$stub_layer ne $pin_layer} {
      if {$vertical} {
        set patch [list $strip_low $pin_y1 $strip_high $pin_y2]
      } else {
        set patch [list $pin_x1 $strip_low $pin_x2 $strip_high]
      }
      odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}$patch STRIPE
    }
  }

  # The feed point for the drop analysis is the middle of the end on the
  # pin of the strip nearest the stub's middle (the middle strip, or the
  # first of the two middle ones).
  lassign [lindex $strips [expr {([llength $strips] - 1) / 2}]] strip_low strip_high
  set middle [expr {($strip_low + $strip_high) / 2.0 / $dbu}]
  switch $side {
    south { set point [list $middle [expr {double($pin_y1 + $pin_y2) / 2 / $dbu}]] }
    north { set point [list $middle [expr {double($pin_y1 + $pin_y2) / 2 / $dbu}]] }
    default { set point [list [expr {double($pin_x1 + $pin_x2) / 2 / $dbu}] $middle] }
  }
  lappend feed_report [format "%-4s %-18s %-6s %-10s %8.2f %8.2f %7.2f %6d" $net_name [$inst getName] $side \
    $pin_layer {*}$point [expr {double($across_high - $across_low - ([llength $strips] - 1) * $feed_gap) / $dbu}] \
    [llength $strips]]
}

# The stubs' vias come from a second pass that takes the wires as they
# stand. Until then pdngen reports the pad ring cut off from the grid. It
# would also put vias from a VDD stub down onto the pad's own TopMetal1 bus,
# and a TopVia2 array over each supply pad's bond pad, where the kit's cells
# have TopVia2 cuts of their own (two arrays out of step break TV2.a and
# TV2.b), so the VDD pads and the bond pads leave the net while it runs.
set parked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [dict get $supply_pad_cells VDD] $bondpad_cell]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in {VDD VSS}} {
        lappend parked [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_feeds -existing
add_pdn_connect -grid pad_feeds -layers {TopMetal1 TopMetal2}
pdngen
foreach entry $parked {
  lassign $entry iterm net_name
  $iterm connect [$block findNet $net_name]
}

set report [open $layout_dir/pdn_feeds.rpt w]
puts $report [format "%-4s %-18s %-6s %-10s %8s %8s %7s %6s" net pad side layer x_um y_um width strips]
foreach line $feed_report {
  puts $report $line
}
close $report

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
