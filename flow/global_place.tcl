source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# READ REGISTERS
# Where a level's settings give read_register_rows, the flops whose D pin
# takes a bank's A_DOUT are held in that many rows of the pin channel next
# to the bank's pins, in boxes of read_register_bits adjacent pins each.
# Without them the placer has no reason to keep the flops there: anywhere
# between its pin and the loads of its Q a flop gives the same wire length,
# and the far ones got buffers on the read.
if {[info exists read_register_rows]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $cube_cell $state_cell]} {
      lappend banks $inst
    }
  }
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
  set region_count 0
  foreach bank $banks {
    set box [$bank getBBox]
    set reads {}
    set pin_y 0
    foreach iterm [$bank getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set flop ""
      if {[$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
            set flop [$load getInst]
          }
        }
      }
      if {$flop eq ""} {
        error "read registers: no flop takes [$bank getName]/[[$iterm getMTerm] getName]"
      }
      lassign [$iterm getAvgXY] found x y
      lappend reads [list $x $flop]
      incr pin_y $y
    }
    if {[llength $reads] == 0} {
      error "read registers: [$bank getName] has no A_DOUT pin"
    }
    set reads [lsort -integer -index 0 $reads]

    # The rows beside the pin edge, within the channel, nearest first.
    set pins_below [expr {$pin_y / [llength $reads] < ([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round(($macro_halo + $macro_channel) * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      if {$pins_below} {
        set gap [expr {[$box yMin] - [$row_box yMax]}]
      } else {
        set gap [expr {[$row_box yMin] - [$box yMax]}]
      }
      if {$gap >= 0 && $gap < $reach} {
        lappend rows [list $gap [$row_box yMin] [$row_box yMax]]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$read_register_rows - 1}]]
    if {[llength $rows] < $read_register_rows} {
      error "read registers: [llength $rows] rows beside the pins of [$bank getName]"
    }
    set y1 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set y2 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]

    # Boxes of adjacent pins, split halfway between the pins.
    set bits [llength $reads]
    if {[info exists read_register_bits]} {
      set bits $read_register_bits
    }
    for {set first 0} {$first < [llength $reads]} {incr first $bits} {
      set last [expr {min($first + $bits, [llength $reads]) - 1}]
      set x1 [$box xMin]
      if {$first > 0} {
        set x1 [expr {([lindex $reads $first-1 0] + [lindex $reads $first 0]) / 2}]
      }
      set x2 [$box xMax]
      if {$last < [llength $reads] - 1} {
        set x2 [expr {([lindex $reads $last 0] + [lindex $reads $last+1 0]) / 2}]
      }
      set name read_registers_$region_count
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      set group [odb::dbGroup_create $region $name]
      foreach read [lrange $reads $first $last] {
        $group addInst [lindex $read 1]
      }
      incr region_count
    }
    puts [format "read registers %s: %d flops in %.2f to %.2f um" [$bank getName] [llength $reads] \
      [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  puts "read registers: $region_count regions"
}

# GLOBAL PLACEMENT
# The first placement only orders the flops for the scan stitch, so it
# spreads for wire length alone.
global_placement -density $place_density

write_db $layout_dir/global_place.odb
