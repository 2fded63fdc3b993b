source [file join [file dirname [info script]] .. .. flow settings.tcl]

# LIBRARIES
set fast_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(REV2_START_DB)

# Settings of the router's own come from the make include.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS BEFORE
# No cell may be added, removed, moved, flipped or resized by the change.
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_list]

# EDITS
# The edit list is written by the patch mapping: new nets for the spares'
# outputs, the spares' inputs taken off their tie nets, the register inputs
# moved, and the nets that are left with no load removed.
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }

  # Spares are dont_touch, so that no repair sizes or removes them: the mark
  # is lifted for the edit and set again afterwards.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}
proc eco_remove_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}

global_route -start_incremental
source $::env(REV2_EDITS)

# The changed nets lose their wires and are routed again.
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# HELD WIRES
# The detailed router moves sound wires of other nets to make way, so every
# other net is held as a special net, with its wires as special shapes, for
# this session only. The DEF of this session gives the changed nets' wires,
# which are spliced into release 1.1's DEF.
set changed_names [dict create]
foreach name [concat $eco_changed_nets $eco_removed_nets] {
  dict set changed_names $name 1
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_list {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_list $net
  incr held_nets
}
puts "eco: $held_nets nets held as special nets"

# DETAILED ROUTE
# No cell may be added, so the router's own options (from the make include)
# keep it from curing antennas with cells: only layer changes and metal
# bridges are left to it.
proc tool_args {command} {
  if {[info exists ::env(LAYOUT_TOOL_ARGS)] && [dict exists $::env(LAYOUT_TOOL_ARGS) $command]} {
    return [dict get $::env(LAYOUT_TOOL_ARGS) $command]
  }
  return {}
}
detailed_route -output_drc $layout_dir/eco_route_drc.rpt -or_seed 1 -verbose 1 {*}[tool_args detailed_route]

# CHECKS
# Cells must be as before. Wires are checked on the spliced layout.
set cells_after [cell_list]
set changed_cells 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    puts "eco: cell $name changed from $state"
    incr changed_cells
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "eco: cell $name added as $state"
    incr changed_cells
  }
}
if {$changed_cells > 0} {
  error "eco: $changed_cells cells changed"
}

set markers 0
if {[file exists $layout_dir/eco_route_drc.rpt]} {
  set drc [open $layout_dir/eco_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
# The held nets go back to plain nets without wires, and the splice gives
# them release 1.1's wires again.
foreach net $held_list {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $layout_dir/eco_route.def

set report [open $layout_dir/eco_route.rpt w]
puts $report [format "spares_used %d" [llength $eco_spares]]
puts $report [format "nets_changed %d" [llength $eco_changed_nets]]
puts $report [format "nets_removed %d" [llength $eco_removed_nets]]
puts $report [format "nets_held %d" $held_nets]
puts $report [format "cells_changed %d" $changed_cells]
puts $report [format "router_violations %d" $markers]
close $report
