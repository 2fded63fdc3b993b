source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
set fast_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C} $lib
}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/place.odb

# FUNCTIONAL SCENES
# Setup is repaired in the functional mode at the slow corner. The shift
# mode joins before the hold repair.
read_sdc -mode func $sdc_file
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Settings of the router's own come from the make include, and so do its own
# options of single commands, as a dictionary by command.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  eval $::env(LAYOUT_TOOL_SETTINGS)
}
proc tool_args {command} {
  if {[info exists ::env(LAYOUT_TOOL_ARGS)] && [dict exists $::env(LAYOUT_TOOL_ARGS) $command]} {
    return [dict get $::env(LAYOUT_TOOL_ARGS) $command]
  }
  return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM OUTPUTS
# Each SRAM output pin allows only 60 fF, and later repairs move cells along
# late paths, at times to the far side of the bank. Every load of a macro
# output is therefore held where the placement put it.
set macro_loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock] && [$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus FIRM
        incr macro_loads
      }
    }
  }
}
puts "loads of macro outputs held in place $macro_loads"

# SPARE FLOPS
# The tree builder stops on a dont_touch register, even one that hangs on no
# clock, so the spare flops are free while the trees are built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# RECEIVE CLOCK TREE
# The receive registers stand beside the west pads and get a short tree of
# their own behind the test clock mux. It is built first and then left out of
# the core clock's tree, which would otherwise balance it to its own latency.
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster takes
# 8 sinks at most. The skew bound, where the tree builder has one, keeps it
# from trading skew for slack.
set rx_mux [get_cells -hierarchical *u_rx_clock_mux.u_cell]
set rx_net [get_full_name [get_nets -of_objects [get_pins -of_objects $rx_mux -filter "direction == output"]]]

# GATED RECEIVE NETS
# Given a list of nets, the tree builder builds no tree on a net behind a
# clock gate unless that net is listed too. Left out, the receive FIFO's
# words of the low-power version hung on their gates unbuffered, at 1.78 ns
# of slew, until the core tree's run buffered them. The gates on the receive
# clock are found by tracing its net through buffers, inverters and gates,
# and each gate's output net joins the list, so that every gate roots its
# own subtree.
set rx_nets $rx_net
set trace [list [get_nets -of_objects [get_pins -of_objects $rx_mux -filter "direction == output"]]]
while {[llength $trace] > 0} {
  set trace [lassign $trace net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_type [get_property $cell ref_name]
    set gate [expr {[string match *lgcp* $cell_type] && [get_property $pin lib_pin_name] eq "CLK"}]
    if {!$gate && ![regexp {^sg13g2_(buf|inv)_} $cell_type]} {
      continue
    }
    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $output] == 0} {
      continue
    }
    lappend trace $output
    if {$gate} {
      lappend rx_nets [get_full_name $output]
    }
  }
}
puts "receive clock nets [llength $rx_nets], [expr {[llength $rx_nets] - 1}] behind clock gates"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $rx_nets -sink_clustering_size 8 {*}[tool_args clock_tree_synthesis]

# CORE AND TEST CLOCK TREES
# The core tree takes the clock gates, the divider of the forwarded clock and
# the SRAM clock pins as its sinks. The core clock reaches the receive tree
# through the test input of the mux. A tree builder that copies gates must
# not copy the receive tree's root buffer, or the mux drives the copies past
# its fanout limit. Only the receive root is skipped: with the gated nets
# below it skipped too, the low-power version's core tree came out 27 levels
# deep with 797 ps of skew, against 18 levels and 335 ps.
set_cts_config -skip_nets $rx_net
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_args clock_tree_synthesis]

# RECEIVE MUX FANOUT
# The core tree can still copy the receive root buffer: on revision 2's first
# layout of release 1.7 it made eight copies, and the mux drove nine loads.
# Where the mux drives more than 8, its loads are split by place into the
# fewest groups of at most 8, each behind a buffer of its own.
set rx_loads [get_pins -of_objects [get_nets $rx_net] -filter "direction == input"]
if {[llength $rx_loads] > 8} {
  set groups [expr {([llength $rx_loads] + 7) / 8}]
  set size [expr {([llength $rx_loads] + $groups - 1) / $groups}]
  set placed [lsort -integer -index 1 [lmap pin $rx_loads {
    list $pin [lindex [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 1]
  }]]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set pins [lmap item [lrange $placed $first [expr {$first + $size - 1}]] {lindex $item 0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name rx_root_buffer -net_name rx_root_clock
  }
  puts "receive clock mux: [llength $rx_loads] loads split behind $groups buffers"
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# STATE BANK READS
# The release takes the read's time from the registers that take the bank's
# output. A speed grade whose settings name bank_clock_early_ns takes it from
# the bank's own inputs instead: the banks' clock pins move to an earlier
# branch of the tree (STATE BANK CLOCKS below).
if {![info exists bank_clock_early_ns]} {
  # STATE BANK READS
  # A state bank's read takes 6.8 ns of the 8.68 ns cycle at the slow corner,
  # and the tree clocked the registers that take its output up to 0.5 ns
  # before the bank itself, while the paths that leave those registers kept
  # 0.4 ns or more. Each leaf net's share of these registers is moved behind
  # a buffer of its own, so the read gains the buffer's delay from the paths
  # that follow it. A leaf can also take a register on the far side of a bank,
  # and one small buffer driving both sides broke the clock slew limit, so the
  # registers of a leaf are split into groups within 100 um of the group's
  # first register, each behind its own buffer.
  set read_reach [expr {round(100.0 * $dbu)}]
  proc read_loads {net depth} {
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend loads $inst
      } elseif {$depth > 0 && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend loads {*}[read_loads [[$inst findITerm X] getNet] [expr {$depth - 1}]]
      }
    }
    return $loads
  }
  set read_registers 0
  set read_nets {}
  set read_first {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $state_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach register [read_loads [$iterm getNet] 2] {
        set clock_net [[$register findITerm CLK] getNet]
        set name [string map {[ \\[ ] \\]} [$register getName]]
        lassign [$register getLocation] x y
        set group 0
        while {[dict exists $read_first [$clock_net getName] $group]} {
          lassign [dict get $read_first [$clock_net getName] $group] first_x first_y
          if {abs($x - $first_x) + abs($y - $first_y) <= $read_reach} {
            break
          }
          incr group
        }
        if {![dict exists $read_first [$clock_net getName] $group]} {
          dict set read_first [$clock_net getName] $group [list $x $y]
        }
        dict lappend read_nets "[$clock_net getName] $group" [get_pins $name/CLK]
        incr read_registers
      }
    }
  }
  dict for {group pins} $read_nets {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name state_read_skew \
      -net_name state_read_clock
  }
  puts "state bank read registers $read_registers behind [dict size $read_nets] buffers"

  # COMPARE REGISTERS
  # A level's settings can name registers whose data come from the read
  # registers above through long compare logic. They are moved behind
  # buffers of the same kind, compare_skew_stages deep, so that the compare
  # starts and ends on clocks that are late by about the same amount.
  if {[info exists compare_skew_registers]} {
    set compare_nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst findITerm CLK] eq "NULL"} {
        continue
      }
      foreach pattern $compare_skew_registers {
        if {[string match $pattern $name]} {
          set clock_net [[$inst findITerm CLK] getNet]
          dict lappend compare_nets [$clock_net getName] [string map {[ \\[ ] \\]} $name]/CLK
        }
      }
    }
    if {[dict size $compare_nets] == 0} {
      error "compare registers: no register matches $compare_skew_registers"
    }
    dict for {net pins} $compare_nets {
      for {set stage 0} {$stage < $compare_skew_stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name compare_skew \
          -net_name compare_clock
      }
    }
    puts "compare registers [llength [concat {*}[dict values $compare_nets]]] behind $compare_skew_stages buffers on [dict size $compare_nets] nets"
  }
} else {
  # STATE BANK CLOCKS
  # Each group of state banks on one leaf net gets a buffer of its own. Its
  # input goes to the deepest net of the branch above the leaf at which the
  # banks' clock pins arrive at least bank_clock_early_ns before the mean
  # arrival at the flops that take the banks' read data, at the slow corner,
  # measured with the buffer in place; the branch is thus split as close to
  # the leaves as that skew allows. The banks' inputs give the time to the
  # read. The BIST reads the same pins on the same net.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc pin_of {inst name} {
    get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$name"
  }
  proc late_arrival {pin} {
    get_property $pin arrival_max_rise
  }
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }
  # The flops on a bank's read data, directly or behind up to two buffers.
  proc read_flops {bank} {
    set flops {}
    foreach iterm [$bank getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set inst [$load getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
              lappend flops $inst
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
              lappend next [[$inst findITerm X] getNet]
            }
          }
        }
        set nets $next
      }
    }
    return [lsort -unique $flops]
  }
  proc read_arrival {banks} {
    set sum 0.0
    set count 0
    foreach bank $banks {
      foreach flop [read_flops $bank] {
        set sum [expr {$sum + [late_arrival [pin_of $flop CLK]]}]
        incr count
      }
    }
    if {$count == 0} {
      error "state bank clocks: no flop takes the read data of [[lindex $banks 0] getName]"
    }
    return [expr {$sum / $count}]
  }
  set bank_groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $state_cell} {
      dict lappend bank_groups [[[$inst findITerm A_CLK] getNet] getName] $inst
    }
  }
  set report_lines {}
  dict for {leaf_name banks} $bank_groups {
    set leaf [$block findNet $leaf_name]
    set leaf_arrival [read_arrival $banks]
    # The nets above the leaf, deepest first, up to the tree's root net.
    set above {}
    set net $leaf
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend above $net
    }
    if {[llength $above] == 0} {
      error "state bank clocks: the leaf $leaf_name has no buffered branch above it"
    }
    set pins [lmap bank $banks {pin_of $bank A_CLK}]
    insert_buffer -buffer_cell $bank_buffer_cell -load_pins $pins -buffer_name state_bank_clock \
      -net_name state_bank_clock
    set buffer [[driver_of [[[lindex $banks 0] findITerm A_CLK] getNet]] getInst]
    if {[[$buffer getMaster] getName] ne $bank_buffer_cell} {
      error "state bank clocks: the buffer of $leaf_name was not inserted"
    }
    set early 0.0
    foreach net $above {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set early [expr {$leaf_arrival - [late_arrival [pin_of [lindex $banks 0] A_CLK]]}]
      if {$early >= $bank_clock_early_ns} {
        break
      }
    }
    if {$early < $bank_clock_early_ns} {
      error "state bank clocks: the root of the branch of $leaf_name gives only $early ns"
    }
    # A net one level up can give far more than the aim, since each level
    # of the tree takes 0.15 to 0.3 ns. Small buffers ahead of the banks'
    # buffer then take back what lies above bank_clock_late_ns, one at a
    # time, as long as the aim still holds.
    set added 0
    while {$early > $bank_clock_late_ns && $added < 4} {
      set front "[$buffer getName]/A"
      insert_buffer -buffer_cell $bank_trim_cell -load_pins [get_pins $front] -buffer_name state_bank_trim \
        -net_name state_bank_trim
      set trim [[driver_of [[$buffer findITerm A] getNet]] getInst]
      estimate_parasitics -placement
      set trimmed [expr {$leaf_arrival - [late_arrival [pin_of [lindex $banks 0] A_CLK]]}]
      if {$trimmed < $bank_clock_early_ns} {
        set trim_net [[$trim findITerm X] getNet]
        set feed [[$trim findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $trim_net
        estimate_parasitics -placement
        break
      }
      set early $trimmed
      incr added
    }
    lappend report_lines [format "state bank clocks: %d banks of leaf %s fed from %s with %d trim buffers, %.3f ns before their read flops (slow, placement)" \
      [llength $banks] $leaf_name [$net getName] $added $early]
  }
  foreach line $report_lines {
    puts $line
  }

  # SECOND MEASURE
  # Each group's lead is measured while the later groups' branches are not
  # yet tapped, and a later tap can load the branch that clocks an earlier
  # group's read flops. On the derivative the tap of bank 1 made bank 0's
  # read flops 0.21 ns later, so bank 0 stood 0.91 ns ahead against its
  # measured 0.71. A level's settings can ask for every lead to be measured
  # again with all branches in place (bank_clock_second_measure), and trim
  # buffers are then added where a lead lies above bank_clock_late_ns.
  if {[info exists bank_clock_second_measure] && $bank_clock_second_measure} {
    estimate_parasitics -placement
    dict for {leaf_name banks} $bank_groups {
      set buffer [[driver_of [[[lindex $banks 0] findITerm A_CLK] getNet]] getInst]
      set early [expr {[read_arrival $banks] - [late_arrival [pin_of [lindex $banks 0] A_CLK]]}]
      set added 0
      while {$early > $bank_clock_late_ns && $added < 4} {
        insert_buffer -buffer_cell $bank_trim_cell -load_pins [get_pins "[$buffer getName]/A"] \
          -buffer_name state_bank_trim -net_name state_bank_trim
        set trim [[driver_of [[$buffer findITerm A] getNet]] getInst]
        estimate_parasitics -placement
        set trimmed [expr {[read_arrival $banks] - [late_arrival [pin_of [lindex $banks 0] A_CLK]]}]
        if {$trimmed < $bank_clock_early_ns} {
          set trim_net [[$trim findITerm X] getNet]
          set feed [[$trim findITerm A] getNet]
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $feed
          odb::dbInst_destroy $trim
          odb::dbNet_destroy $trim_net
          estimate_parasitics -placement
          break
        }
        set early $trimmed
        incr added
      }
      puts [format "state bank clocks: %d banks of leaf %s measured again, %d more trim buffers, %.3f ns before their read flops (slow, placement)" \
        [llength $banks] $leaf_name $added $early]
    }
  }
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]

# SCAN ENABLE AND TEST MODE
# Case analysis hides these nets from the repairs, so a repair that would
# leave them alone is told to buffer their loads too.
estimate_parasitics -placement
repair_design {*}[tool_args repair_design]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
# A speed grade's settings can ask this repair for a setup margin.
repair_timing -setup {*}[expr {[info exists grade_setup_margin_cts] ? [list -setup_margin $grade_setup_margin_cts] : {}}]
detailed_placement

# HOLD REPAIR
# Hold is repaired in the functional and the shift mode at both corners. The
# margin of 0.1 ns covers the SRAM inputs, whose hold the extraction moves
# most.
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1

# DIODES AT THE MACROS
# The SRAM and monitor abstracts carry no antenna values, so a long wire into
# a macro input, or from a macro output to a gate, passes the router's check
# and can still break the kit's antenna rule. Each such pin whose driver or
# load stands farther than the reach below gets a diode just outside the
# macro's halo on the side of the pin, or beside the gate. Short wires and
# tie cells need none, and a diode at every pin crowds the macro edges into
# overflow.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach [expr {round(100.0 * $dbu)}]
proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [center_of [$iterm getBBox]] x y
    if {[$iterm isInputSignal]} {
      set far 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lassign [center_of [$driver getBBox]] driver_x driver_y
          set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > $diode_reach}]
        }
      }
      if {!$far} {
        continue
      }
      set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      lappend targets [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [center_of [$sink getBBox]] sink_x sink_y
          if {abs($sink_x - $x) + abs($sink_y - $y) > $diode_reach} {
            set cell [[$sink getInst] getBBox]
            lappend targets [list $net [$cell xMax] [$cell yMin]]
          }
        }
      }
    }
  }
}
set diode_count 0
foreach target $targets {
  lassign $target net x y
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}
puts "macro diodes $diode_count"
global_connect

detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $layout_dir/cts.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "worst_setup_slack_ns %-10s %.3f" $scene [sta::worst_slack -max -scene $scene]]
  puts $report [format "worst_hold_slack_ns %-10s %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
puts $report [format "total_negative_slack_ns func_slow %.3f" [sta::total_negative_slack -max -scene func_slow]]
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format full_clock_expanded \
  > $layout_dir/cts_timing.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/cts_timing.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -format full_clock_expanded \
  >> $layout_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/cts_timing.rpt

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def

# Gcell edges over capacity and the tracks that they lack, from a congestion
# report. An edge with no capacity at all lies inside a macro, where a wire
# reaches a pin on the macro's edge: the detailed router enters the pin
# there, so these edges are counted apart.
proc overflow_of {file} {
  set edges 0
  set tracks 0
  set pin_edges 0
  if {[file exists $file]} {
    set congestion [open $file]
    foreach line [split [read $congestion] "\n"] {
      if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        continue
      }
      if {$capacity == 0} {
        incr pin_edges
      } else {
        incr edges
        incr tracks [expr {$usage - $capacity}]
      }
    }
    close $congestion
  }
  return [list $edges $tracks $pin_edges]
}

# ROUTABILITY
# A trial global route with every track counted, after the database is
# written, decides whether the design can be routed at all. The routing stage
# never starts on overflow there.
file delete -force $layout_dir/cts_congestion.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -allow_congestion -congestion_iterations 200 -congestion_report_file $layout_dir/cts_congestion.rpt
lassign [overflow_of $layout_dir/cts_congestion.rpt] full_edges full_tracks pin_edges
set report [open $layout_dir/cts.rpt a]
puts $report [format "macro_diodes %d" $diode_count]
puts $report [format "overflow_full_capacity edges %d tracks %d (macro pin edges %d)" $full_edges $full_tracks \
  $pin_edges]
close $report
if {$full_edges > 0} {
  error "global route overflows at full capacity: $full_edges gcell edges, $full_tracks tracks"
}
