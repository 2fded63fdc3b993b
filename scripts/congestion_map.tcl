source flow/settings.tcl

# INPUTS
# CONGESTION_DESIGN is the database to route, by default the clock stage's,
# and CONGESTION_TABLE the gcell table to write.
set design $layout_dir/cts.odb
if {[info exists ::env(CONGESTION_DESIGN)]} {
  set design $::env(CONGESTION_DESIGN)
}
set table_file $layout_dir/congestion.csv
if {[info exists ::env(CONGESTION_TABLE)]} {
  set table_file $::env(CONGESTION_TABLE)
}

read_db $design
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# GLOBAL ROUTE
# The clock stage's routability route: signals on Metal2 to Metal5, every
# track counted.
set layers {Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -allow_congestion -congestion_iterations 200

# USAGE BY GCELL
# Each gcell of the core shows its fullest layer, usage over capacity. The
# router books a macro's obstructions as usage, so the gcells that touch a
# macro, the monitor included, stay empty in the map and out of the counts.
# A layer without capacity in a gcell is left out.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion map: the global route left no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
set layer_objects [lmap name $layers {$tech findLayer $name}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc shown {x y size} {
  global core macro_boxes
  set x_centre [expr {$x + $size / 2}]
  set y_centre [expr {$y + $size / 2}]
  if {$x_centre < [$core xMin] || $x_centre > [$core xMax] || $y_centre < [$core yMin] || $y_centre > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $size > $x1 && $y < $y2 && $y + $size > $y1} {
      return 0
    }
  }
  return 1
}

set table [open $table_file w]
puts $table "x_um,y_um,bin_um,density"
set cells 0
set full 0
set overflow 0
set worst 0.0
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    if {![shown [lindex $xs $i] [lindex $ys $j] $pitch]} {
      continue
    }
    set ratio -1.0
    foreach layer $layer_objects {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$capacity <= 0} {
        continue
      }
      set ratio [expr {max($ratio, double($usage) / $capacity)}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
    }
    if {$ratio < 0} {
      continue
    }
    incr cells
    if {$ratio >= 1.0} {
      incr full
    }
    set worst [expr {max($worst, $ratio)}]
    puts $table [format "%.2f,%.2f,%.2f,%.3f" [expr {double([lindex $xs $i]) / $dbu}] \
      [expr {double([lindex $ys $j]) / $dbu}] [expr {double($pitch) / $dbu}] $ratio]
  }
}
close $table
if {$cells == 0} {
  error "congestion map: no gcell has routing capacity"
}
puts [format "congestion gcells %d, at or over capacity %d, overflow %.0f tracks, fullest %.2f, gcell %.2f um" \
  $cells $full $overflow $worst [expr {double($pitch) / $dbu}]]
