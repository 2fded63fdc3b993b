source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(LEVELS_DEF)

set block [ord::get_db_block]
set fanout_limit 8

# CLOCK CELLS
# Buffers and inverters pass the clock on, a clock gate passes it on gated,
# and the receive clock mux starts a tree of its own. Every other pin that a
# clock net reaches is a sink.
proc kind_of {inst} {
  set cell [[$inst getMaster] getName]
  if {[string match *lgcp* $cell]} {
    return gate
  }
  if {[string match *u_rx_clock_mux.u_cell [$inst getName]]} {
    return mux
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    return buffer
  }
  return sink
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pad_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "clock levels: no pad cell on port $port"
}

# ROOTS
# The core and test clocks start at their pads' core side; the receive
# tree starts at the mux, which the core clock reaches only in test mode.
set rx_mux ""
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "mux"} {
    set rx_mux $inst
  }
}
if {$rx_mux eq ""} {
  error "clock levels: no receive clock mux"
}
set roots [list clk [pad_net clk] rx_clk [output_net $rx_mux] tck [pad_net tck]]

# WALK
# Each clock cell gets its level (cells from the root, itself counted), the
# gate above it if any, and its children. A net with more loads than the
# fanout limit has no tree under it.
set faults {}
foreach {clock root} $roots {
  set queue [list [list $root 0 ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      if {$kind eq "mux"} {
        continue
      }
      set name [$inst getName]
      if {$kind eq "sink" || [[$iterm getMTerm] getName] ni {A CLK}} {
        dict lappend sinks $clock [list $name [expr {$level + 1}] $gate]
        dict lappend children $net $name
        continue
      }
      if {[info exists level_of($name)]} {
        continue
      }
      set level_of($name) [expr {$level + 1}]
      set gate_of($name) $gate
      set clock_of($name) $clock
      set kind_of($name) $kind
      set net_of($name) [output_net $inst]
      dict lappend children $net $name
      set below $gate
      if {$kind eq "gate"} {
        set below $name
      }
      if {$net_of($name) ne "NULL"} {
        lappend queue [list $net_of($name) [expr {$level + 1}] $below]
      }
    }
    if {$loads > $fanout_limit} {
      lappend faults [format "%s net %s drives %d loads, over the limit of %d" $clock [$net getName] $loads \
        $fanout_limit]
    }
  }
}

# POWER CLASS
# A buffer behind a gate stops with it (gated). One on the free clock runs
# every cycle: it serves a free sink (free), or only gates (feed), which a
# gate higher in the tree would have stopped.
proc serves_free {name} {
  global net_of kind_of children serves
  if {[info exists serves($name)]} {
    return $serves($name)
  }
  set serves($name) 0
  if {$net_of($name) eq "NULL" || ![dict exists $children $net_of($name)]} {
    return 0
  }
  foreach child [dict get $children $net_of($name)] {
    if {![info exists kind_of($child)]} {
      set serves($name) 1
    } elseif {$kind_of($child) eq "buffer" && [serves_free $child]} {
      set serves($name) 1
    }
  }
  return $serves($name)
}
foreach name [array names level_of] {
  if {$kind_of($name) ne "buffer"} {
    continue
  }
  if {$gate_of($name) ne ""} {
    set class($name) gated
  } elseif {[serves_free $name]} {
    set class($name) free
  } else {
    set class($name) feed
  }
}

# REPORT BY LEVEL
set report [open $::env(LEVELS_REPORT) w]
puts $report "# $::env(LEVELS_DEF)"
puts $report "# level: clock cells from the root; buffers by power class; sinks behind a gate or free"
foreach {clock root} $roots {
  set depth 0
  foreach name [array names level_of] {
    if {$clock_of($name) eq $clock} {
      set depth [expr {max($depth, $level_of($name))}]
    }
  }
  if {[dict exists $sinks $clock]} {
    foreach sink [dict get $sinks $clock] {
      set depth [expr {max($depth, [lindex $sink 1])}]
    }
  }
  puts $report ""
  puts $report [format "clock %s, root net %s" $clock [$root getName]]
  puts $report [format "%5s %6s %6s %6s %6s %7s %7s  %s" level free feed gated gates "sinks" "gated" cells]
  set totals {free 0 feed 0 gated 0 gates 0 sinks 0 gated_sinks 0}
  for {set level 1} {$level <= $depth} {incr level} {
    set counts {free 0 feed 0 gated 0 gates 0 sinks 0 gated_sinks 0}
    set cells {}
    foreach name [array names level_of] {
      if {$clock_of($name) ne $clock || $level_of($name) != $level} {
        continue
      }
      if {$kind_of($name) eq "gate"} {
        dict incr counts gates
      } else {
        dict incr counts $class($name)
        dict incr cells [[[$block findInst $name] getMaster] getName]
      }
    }
    if {[dict exists $sinks $clock]} {
      foreach sink [dict get $sinks $clock] {
        lassign $sink name sink_level gate
        if {$sink_level == $level} {
          dict incr counts [expr {$gate eq "" ? "sinks" : "gated_sinks"}]
        }
      }
    }
    set mix [lmap {cell count} [lsort -stride 2 -index 0 $cells] {format "%s:%d" [string map {sg13g2_ ""} $cell] $count}]
    puts $report [format "%5d %6d %6d %6d %6d %7d %7d  %s" $level {*}[dict values $counts] [join $mix " "]]
    dict for {key value} $counts {
      dict incr totals $key $value
    }
  }
  puts $report [format "%5s %6d %6d %6d %6d %7d %7d" all {*}[dict values $totals]]
}

# GATES
# Each gate with the level that it sits at, its own subtree's buffers,
# depth and sinks, and the feed buffers that serve it alone.
puts $report ""
puts $report [format "%-64s %5s %7s %6s %6s %6s" gate level buffers depth sinks feed]
set gates 0
foreach name [lsort -dictionary [array names level_of]] {
  if {$kind_of($name) ne "gate"} {
    continue
  }
  incr gates
  set buffers 0
  set depth 0
  foreach other [array names level_of] {
    if {$gate_of($other) eq $name && $kind_of($other) eq "buffer"} {
      incr buffers
      set depth [expr {max($depth, $level_of($other) - $level_of($name))}]
    }
  }
  set gated_sinks 0
  foreach sink [dict get $sinks $clock_of($name)] {
    if {[lindex $sink 2] eq $name} {
      incr gated_sinks
    }
  }
  # Feed buffers above the gate that drive it alone.
  set feed 0
  set inst [$block findInst $name]
  while {1} {
    set net [[$inst findITerm [expr {[kind_of $inst] eq "gate" ? "CLK" : "A"}]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$driver eq "" || [kind_of $driver] ne "buffer" || $inputs != 1} {
      break
    }
    incr feed
    set inst $driver
  }
  puts $report [format "%-64s %5d %7d %6d %6d %6d" $name $level_of($name) $buffers $depth $gated_sinks $feed]
}
puts $report "gates $gates"
foreach fault $faults {
  puts $report "FAIL $fault"
}
puts $report "clock level faults [llength $faults]"
close $report
if {[llength $faults] > 0} {
  error "clock levels: [llength $faults] clock nets without a tree"
}
