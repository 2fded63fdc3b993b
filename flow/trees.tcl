# SCAN ENABLE AND RESET TREES
# scan_en and the four core resets each reach hundreds to thousands of pins.
# Left to the repairs, they were buffered as chains up to 40 cells deep, and
# the shift mode's half-cycle paths to the receive port's falling-edge flops
# ran through all of them. Each net gets a buffer tree here instead, built
# bottom up from clusters of the kit's fanout limit, with every buffer at the
# centre of what it drives. The tree's buffers and nets are marked dont_touch,
# so no later repair resizes, removes or chains them. The net ahead of each
# root stays free, which is where hold repair puts the delay that the shift
# mode's rising-edge flops need.

# Cells by level, the leaves first. Small cells keep the trees to about
# 11,000 um2: with four and eight times the drive they took 24,000 and put
# the routed cells a point over their area.
set tree_fanout 8
set tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set tree_root_cell sg13g2_buf_8

# A level's settings can bound the width plus height of a group
# (tree_span_um). Without the bound a group of the fanout can mix sinks
# across the die, which on the derivative's larger die loaded two leaf
# buffers over their 300 fF limit.
if {![info exists tree_span_um]} {
  set tree_span_um 0
}
set tree_span [expr {round($tree_span_um * [[ord::get_db_block] getDbUnitsPerMicron])}]

# Groups of at most size items, split at the median across the wider side.
proc tree_groups {items size} {
  set groups [expr {([llength $items] + $size - 1) / $size}]
  if {$groups <= 1 && $::tree_span == 0} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {[llength $items] == 1 || $width + $height <= $::tree_span} {
      return [list $items]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {round(double([llength $items]) * ($groups / 2) / $groups)}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [tree_groups [lrange $sorted $cut end] $size]]
}

# A net named exactly as an instance makes SPEF node names ambiguous, and
# the timer then reads the net's parasitics as the buffer's pins, so each
# net takes a suffix.
proc tree_buffer {name cell group} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach item $group {
    set sink [lindex $item 2]
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
    $sink connect $net
  }
  lappend ::tree_objects $buffer $net
  return [list $x $y [$buffer findITerm A]]
}

# Builds the tree that takes the sinks, pins of the form {x y iterm}, and
# hangs its root on the net. Returns the number of buffers.
proc build_tree {net name sinks} {
  global tree_fanout tree_cells tree_root_cell
  set level 0
  set count 0
  while {[llength $sinks] > $tree_fanout} {
    set cell [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]
    set next {}
    set index 0
    foreach group [tree_groups $sinks $tree_fanout] {
      lappend next [tree_buffer ${name}_${level}_$index $cell $group]
      incr index
      incr count
    }
    set sinks $next
    incr level
  }
  set root [tree_buffer ${name}_root $tree_root_cell $sinks]
  [lindex $root 2] connect $net
  return [incr count]
}

proc pin_item {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

set block [ord::get_db_block]
set tree_objects {}
set tree_report {}

# SCAN ENABLE
# The receive port's falling-edge flops capture half a shift cycle after the
# tester drives scan_en, and hold is no concern for them, so they get a tree
# of their own. Every rising-edge flop and clock gate needs the enable to
# arrive after its clock, and hold repair delays that tree's root alone.
set falling {}
set inverter [$block findInst u_core.u_rx_clock_inverter.u_cell]
foreach iterm [[output_net $inverter] getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    dict set falling [[$iterm getInst] getName] 1
  }
}
set scan_enable [output_net [$block findInst u_pad_north_scan_en.u_cell]]
set rising_sinks {}
set falling_sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[dict exists $falling [[$iterm getInst] getName]]} {
    lappend falling_sinks [pin_item $iterm]
  } else {
    lappend rising_sinks [pin_item $iterm]
  }
}
if {[llength $falling_sinks] == 0 || [llength $rising_sinks] == 0} {
  error "scan enable tree: [llength $rising_sinks] rising and [llength $falling_sinks] falling-edge sinks"
}
set buffers [build_tree $scan_enable scan_en_rise_tree $rising_sinks]
lappend tree_report "scan_en rising-edge sinks [llength $rising_sinks] buffers $buffers"
set buffers [build_tree $scan_enable scan_en_fall_tree $falling_sinks]
lappend tree_report "scan_en falling-edge sinks [llength $falling_sinks] buffers $buffers"

# RESETS
# The four reset wrappers' outputs, which in test mode carry the rst_n pad.
foreach wrapper {sys dp fifo_rd fifo_wr} {
  set net [output_net [$block findInst u_core.u_resets.u_${wrapper}_sync.u_cell]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [pin_item $iterm]
    }
  }
  set buffers [build_tree $net ${wrapper}_reset_tree $sinks]
  lappend tree_report "${wrapper}_reset sinks [llength $sinks] buffers $buffers"
}

global_connect
foreach object $tree_objects {
  $object setDoNotTouch 1
}
foreach line $tree_report {
  puts "tree $line"
}

# REBUILD AFTER PLACEMENT
# Global placement moves the sinks after the trees are built: on the
# derivative it pulled the transmit port's output flops from the block's
# centre to their east pads, and leaf buffers grouped with them drove 950 um
# of wire. A level's settings can ask for the trees to be built again from
# the placed sinks (tree_rebuild), which the placement stage does ahead of
# its repairs.
proc rebuild_trees {} {
  set block [ord::get_db_block]
  set ::tree_objects {}
  set ::tree_report {}
  foreach name {scan_en_rise_tree scan_en_fall_tree sys_reset_tree dp_reset_tree fifo_rd_reset_tree
      fifo_wr_reset_tree} {
    set root [$block findInst ${name}_root]
    if {$root eq "NULL"} {
      error "tree rebuild: no ${name}_root"
    }
    set net [[$root findITerm A] getNet]
    set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_*]
    set sinks {}
    foreach buffer_name $buffers {
      set buffer [$block findInst $buffer_name]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![string match ${name}_* [[$iterm getInst] getName]]} {
          lappend sinks $iterm
        }
      }
    }
    foreach buffer_name $buffers {
      set buffer [$block findInst $buffer_name]
      $buffer setDoNotTouch 0
      [[$buffer findITerm X] getNet] setDoNotTouch 0
    }
    foreach buffer_name $buffers {
      set buffer [$block findInst $buffer_name]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
      $iterm connect $net
    }
    set count [build_tree $net $name [lmap iterm $sinks {pin_item $iterm}]]
    lappend ::tree_report "$name rebuilt, sinks [llength $sinks] buffers $count"
  }
  global_connect
  foreach object $::tree_objects {
    $object setDoNotTouch 1
  }
  foreach line $::tree_report {
    puts "tree $line"
  }
}
