# SPARE CELLS
# Groups of spare gates and one spare flop for metal fixes, spread over the
# standard-cell rows so that every point of them has a group within the
# reach below (Spare cells in the budgets). Every input is tied low by the
# group's own tie cells, outputs stay open, and the cells and their tie nets
# are dont_touch so that no repair resizes, buffers or removes them. They are
# inserted after the scan stitch and hang on no clock, so they join neither
# a chain nor a tree.

set spare_mix {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  nand3 sg13g2_nand3_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
  dff sg13g2_dfrbp_1 1
}
set spare_tie_fanout 7                 ;# below the kit's fanout limit of 8
if {![info exists spare_place_reach]} {
  set spare_place_reach 200.0          ;# um from any row point to a group
}
set spare_reach $spare_place_reach
set spare_pitch 280.0                  ;# first grid of groups
set spare_sample 20.0                  ;# spacing of the row points checked

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ROW POINTS
# Rows stop at the macro halos and the monitor corner, so every point lies
# where standard cells may stand. Every fifth row is enough at this spacing.
set step [expr {round($spare_sample * $dbu)}]
set points {}
set row_index 0
foreach row [$block getRows] {
  if {$row_index % 5 == 0} {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  incr row_index
}
if {[llength $points] == 0} {
  error "spares: no row points"
}

proc nearest_distance {point sites} {
  lassign $point x y
  set best Inf
  foreach site $sites {
    lassign $site site_x site_y
    set best [expr {min($best, hypot($x - $site_x, $y - $site_y))}]
  }
  return $best
}

# GROUP SITES
# A regular grid first, each node moved to the nearest row point, then the
# farthest row point gets a group until every point is within reach.
set pitch [expr {round($spare_pitch * $dbu)}]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set best ""
    set best_distance [expr {$pitch / 2.0}]
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ni $sites} {
      lappend sites $best
    }
  }
}
set reach [expr {$spare_reach * $dbu}]
while 1 {
  set farthest ""
  set farthest_distance 0.0
  foreach point $points {
    set distance [nearest_distance $point $sites]
    if {$distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $distance
    }
  }
  if {$farthest_distance <= $reach} {
    break
  }
  lappend sites $farthest
}

# GROUPS
proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

set spare_objects {}
set spare_cells 0
set group 0
foreach site $sites {
  lassign $site x y
  set name [format "spare_%02d" $group]
  set inputs {}
  foreach {kind cell count} $spare_mix {
    set master [[ord::get_db] findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend inputs {*}[input_iterms $inst]
      lappend spare_objects $inst
      incr spare_cells
    }
  }
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tielo_$tie_index]
    $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_tie_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend spare_objects $tie $net
    incr tie_index
    incr spare_cells
  }
  set high_master [[ord::get_db] findMaster sg13g2_tiehi]
  set high [odb::dbInst_create $block $high_master ${name}_tiehi_0]
  $high setLocation [expr {$x - [$high_master getWidth] / 2}] [expr {$y - [$high_master getHeight] / 2}]
  $high setPlacementStatus PLACED
  lappend spare_objects $high
  incr spare_cells
  incr group
}
global_connect
foreach object $spare_objects {
  $object setDoNotTouch 1
}
puts [format "spares groups %d cells %d reach %.0f um" $group $spare_cells $spare_reach]
