source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# LIBRARIES OF THE CORNER
# One corner a session, so that the forwarded clock's latency is that
# corner's alone.
set corner_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} elseif {$corner eq "typ"} {
  set corner_libs [lmap lib $slow_libs {
    string map {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
      bist_slow_1p08V_125C bist_typ_1p20V_25C monitor_slow_1p08V_125C.lib monitor.lib} $lib
  }]
}
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $layout_dir/$stage.def

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# Routed stages are extracted, the others estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Latency of a clock pin at its active rising edge, midway between early and
# late. A pin behind an inverter rises at the clock's falling edge.
proc pin_latency {pin clock} {
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  set late_rise [get_property $pin arrival_max_rise]
  set late_fall [get_property $pin arrival_max_fall]
  set early_rise [get_property $pin arrival_min_rise]
  set edge $rise
  if {$late_rise > $late_fall} {
    set edge $fall
  }
  return [list [expr {($late_rise + $early_rise) / 2 - $edge}] [expr {$late_rise - $edge}] \
    [expr {$edge == $rise ? "rise" : "fall"}]]
}

# Plain registers: no macros and no clock gates.
proc plain_register {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[plain_register $cell]} {
    dict set registers [get_full_name $cell] 1
  }
}

# Clock pins of the plain registers that this clock alone reaches, once the
# case analysis of the mode has chosen among the clock muxes.
proc clock_pins {clock} {
  global registers
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clocks eq [list [get_name $clock]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# PORT REGISTERS
# Registers that take an input port's data or drive an output port.
set port_registers {}
# Resets and the mode inputs are left out: their pins are no data inputs of
# the port interfaces.
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {D SCD}} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict lappend port_registers $cell [get_full_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict lappend port_registers $cell [get_full_name $port]
    }
  }
}

# CLOCKS
set report [open $layout_dir/clock_${stage}_$corner.rpt w]
puts $report "# $stage, $corner corner, [expr {$routed ? {extracted} : {estimated}}] wires, times in ns"
set faults 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies {}
  set inserts {}
  foreach pin [clock_pins $clock] {
    lassign [pin_latency $pin $clock] mean late edge
    dict set latencies [get_full_name $pin] [list $mean $late $edge]
    lappend inserts $mean
  }
  if {[llength $inserts] == 0} {
    puts $report [format "clock %-8s no registers" $name]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$inserts] / [llength $inserts]}]
  set least [tcl::mathfunc::min {*}$inserts]
  set most [tcl::mathfunc::max {*}$inserts]
  set bound [expr {max(0.02 * $period, 0.3)}]
  puts $report [format "clock %-8s registers %5d  insertion mean %.3f  min %.3f  max %.3f  skew %.3f  port bound %.3f" \
    $name [llength $inserts] $mean $least $most [expr {$most - $least}] $bound]

  # Port registers against the mean of their clock, the worst for each port.
  set by_port {}
  set count 0
  dict for {pin values} $latencies {
    lassign $values latency late edge
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_registers $instance]} {
      continue
    }
    incr count
    set offset [expr {$latency - $mean}]
    foreach port [lsort -unique [dict get $port_registers $instance]] {
      if {![dict exists $by_port $port] || abs($offset) > abs([lindex [dict get $by_port $port] 0])} {
        dict set by_port $port [list $offset $latency $edge $instance]
      }
    }
  }
  foreach port [lsort -dictionary [dict keys $by_port]] {
    lassign [dict get $by_port $port] offset latency edge instance
    set flag [expr {abs($offset) > $bound ? "FAIL" : "ok"}]
    if {$flag eq "FAIL"} {
      incr faults
    }
    puts $report [format "  port %-14s %-4s worst register %-52s %s %.3f  offset %+.3f" $port $flag \
      $instance $edge $latency $offset]
  }
  puts $report [format "clock %-8s port registers %d" $name $count]
}

# SRAM CLOCK PINS
# The banks hang on the register tree: their clock pins against the mean of
# the core clock's registers.
set clock [get_clocks clk]
set inserts {}
foreach pin [clock_pins $clock] {
  lappend inserts [lindex [pin_latency $pin $clock] 0]
}
set mean [expr {[tcl::mathop::+ {*}$inserts] / [llength $inserts]}]
foreach pin [get_pins -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}] {
  lassign [pin_latency $pin $clock] latency late edge
  puts $report [format "  sram clock pin %-56s %.3f  offset %+.3f" [get_full_name $pin] $latency \
    [expr {$latency - $mean}]]
}
puts $report "port register faults $faults"
close $report
