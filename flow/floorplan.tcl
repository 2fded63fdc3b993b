source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]

# KEPT CELLS
# A speed grade's settings can name instances that no repair may remove or
# resize, such as a delay cell on a forwarded clock, which the repairs see
# as a buffer. The mark stays with the database through every stage.
if {[info exists keep_cells]} {
  foreach pattern $keep_cells {
    set kept 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
    if {$kept == 0} {
      error "floorplan: no instance matches the kept cell $pattern"
    }
    puts "kept cells $pattern: $kept"
  }
}
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AREA
# The scan swap comes after this stage, so the growth from plain to scan
# flops is counted now, or the placed core would exceed its utilization.
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  set scanned [dict exists $scan_twin [$master getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set scanned 0
    }
  }
  if {$scanned} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# MACRO AREA
# The macro stage stacks each column in pairs whose pin edges face a shared
# channel, with a halo between pairs, so the halos of neighbouring pairs
# overlap. The state column is flush with the core's north and east edges,
# where its halo lies outside the core. The area taken is the union of the
# halo boxes of each column laid out as that stage does, clipped to the core.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y2 > $reach} {
        set covered [expr {$covered + $y2 - max($y1, $reach)}]
        set reach $y2
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

proc column_boxes {width height count halo channel clip_high} {
  set boxes {}
  set bottom 0.0
  for {set pair 0} {$pair < $count / 2} {incr pair} {
    foreach y [list $bottom [expr {$bottom + $height + $channel}]] {
      set box [list [expr {-$halo}] [expr {$y - $halo}] [expr {$width + $halo}] [expr {$y + $height + $halo}]]
      lappend boxes $box
    }
    set bottom [expr {$bottom + 2 * $height + $channel + $halo}]
  }
  if {$clip_high} {
    set top [expr {$bottom - $halo}]
    set clipped {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend clipped [list $x1 $y1 [expr {min($x2, $width)}] [expr {min($y2, $top)}]]
    }
    set boxes $clipped
  }
  return $boxes
}

set macro_area 0.0
set macro_count 0
foreach cell [list $cube_cell $state_cell] {
  set master [$db findMaster $cell]
  set width($cell) [expr {double([$master getWidth]) / $dbu}]
  set height($cell) [expr {double([$master getHeight]) / $dbu}]
  set count($cell) 0
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[info exists count($cell)]} {
    incr count($cell)
    incr macro_count
    set macro_area [expr {$macro_area + $width($cell) * $height($cell)}]
  }
}
set taken_area 0.0
foreach cell [list $cube_cell $state_cell] clip_high {0 1} {
  set boxes [column_boxes $width($cell) $height($cell) $count($cell) $macro_halo $macro_channel $clip_high]
  set taken_area [expr {$taken_area + [union_area $boxes]}]
}
set halo_area [expr {$taken_area - $macro_area}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_cell} {
    set monitor $inst
  }
}
set monitor_master [$monitor getMaster]
set monitor_width [expr {double([$monitor_master getWidth]) / $dbu}]
set monitor_height [expr {double([$monitor_master getHeight]) / $dbu}]
set monitor_area [expr {($monitor_width + $monitor_margin) * ($monitor_height + $monitor_margin)}]

# CORE SIZE
# The core holds whole sites across and whole rows up, so its width steps by
# the site and its height by the row, and it is square to within one row.
set site [[lindex [$db getLibs] 0] findSite $core_site]
set site_width [$site getWidth]
set site_height [$site getHeight]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_growth)}]
set core_free [expr {$placed_area / $target_utilization}]
set core_needed [expr {$macro_area + $halo_area + $monitor_area + $core_free}]
set side_dbu [expr {sqrt($core_needed) * $dbu}]
set core_width [expr {ceil($side_dbu / $site_width) * $site_width / $dbu}]
set core_height [expr {ceil($side_dbu / $site_height) * $site_height / $dbu}]

# CORE MARGIN
# Bond pad and seal ring, the pad cells, then the core ring between the pads
# and the core. The core's lower left corner lies on the site grid.
set io_offset [expr {$bondpad_depth + $seal_ring_offset}]
set ring_span [expr {2 * $ring_width + $ring_spacing + $ring_core_offset + $ring_pad_clearance}]
set margin_needed [expr {$io_offset + $pad_depth + $ring_span}]
set margin_x [expr {ceil($margin_needed * $dbu / $site_width) * $site_width / $dbu}]
set margin_y [expr {ceil($margin_needed * $dbu / $site_height) * $site_height / $dbu}]

# PAD RING LENGTH
# Signal pads abut, and every supply pad gets a filler on each side.
proc side_length {names} {
  global block db supply_pad_cells supply_pad_gap
  set length 0.0
  set previous_supply 1
  foreach name $names {
    if {[dict exists $supply_pad_cells $name]} {
      set master [$db findMaster [dict get $supply_pad_cells $name]]
      set supply 1
    } else {
      set net [[$block findBTerm $name] getNet]
      set master ""
      foreach iterm [$net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
          set master [[$iterm getInst] getMaster]
        }
      }
      set supply 0
    }
    set length [expr {$length + double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
    if {$supply || $previous_supply} {
      set length [expr {$length + $supply_pad_gap}]
    }
    set previous_supply $supply
  }
  if {$previous_supply} {
    set length [expr {$length + $supply_pad_gap}]
  }
  return $length
}

set corner_size [expr {double([[$db findMaster $corner_cell] getWidth]) / $dbu}]
set ring_length 0.0
foreach side {west east north south} {
  set length [side_length [set pads_$side]]
  puts [format "pads %-5s %2d pads %8.1f um" $side [llength [set pads_$side]] $length]
  set ring_length [expr {max($ring_length, $length)}]
}
set die_for_pads [expr {$ring_length + 2 * ($corner_size + $io_offset)}]
set die_side [expr {max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y)}]
if {$die_side < $die_for_pads} {
  set core_width [expr {ceil(($die_for_pads - 2 * $margin_x) * $dbu / $site_width) * $site_width / $dbu}]
  set core_height [expr {ceil(($die_for_pads - 2 * $margin_y) * $dbu / $site_height) * $site_height / $dbu}]
  set die_side [expr {max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y)}]
}

# FIXED CORE
# A speed grade keeps the release's die and pad ring, so its settings give
# the core's size, and the sizes above stand only in the report.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
  set die_side [expr {max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y)}]
}

puts [format "cells %d, area %.0f um2, scan growth %.0f um2, routed area %.0f um2" \
  $cell_count $cell_area $scan_growth $placed_area]
puts [format "macros %d, area %.0f um2, halos %.0f um2, monitor corner %.0f um2" \
  $macro_count $macro_area $halo_area $monitor_area]
puts [format "core needed %.0f um2, core %.2f x %.2f um, die %.2f um (pads need %.2f)" \
  $core_needed $core_width $core_height $die_side $die_for_pads]

# FLOORPLAN
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin_x $margin_y $core_right $core_top] -site $core_site

# TRACKS
# Metal1 to Metal5 all take the cells' pin grid, the Metal2 pitch across and
# the Metal1 pitch up, in both directions. The top metals keep their own.
set tech [$db getTech]
set track_x [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set track_y [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
  set offset [expr {double([[$tech findLayer $layer] getOffset]) / $dbu}]
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# REPORT
set report [open $layout_dir/floorplan.rpt w]
puts $report [format "cell_count %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "routed_area_um2 %.1f" $placed_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "halo_area_um2 %.1f" $halo_area]
puts $report [format "monitor_corner_um2 %.1f" $monitor_area]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "die_side_um %.2f" $die_side]
puts $report [format "die_for_pads_um %.2f" $die_for_pads]
puts $report [format "core_origin_um %.2f %.2f" $margin_x $margin_y]
close $report

write_db $layout_dir/floorplan.odb
