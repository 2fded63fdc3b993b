# Placed timing of the 256-bin derivative by path group, unit and pipeline stage.
#
# Times TRIAL_DB in the mode TRIAL_MODE at the slow corner (the mode's SDC
# beside LAYOUT_SDC, ideal clocks, placement parasitics) and writes
# TRIAL_REPORT. Path groups below TRIAL_LIST_BOUND ns (default -0.2) are
# listed with their figures. A missing bank kind, read flop or stage path
# fails the script.
source [file join [file dirname [info script]] .. flow settings.tcl]

# LIBRARIES
# The SRAM views follow the settings' bank cells.
set libs {}
foreach lib $slow_libs {
  if {![string match */sg13g2_sram/* $lib]} {
    lappend libs $lib
  }
}
foreach cell [list $cube_cell $state_cell] {
  lappend libs $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(TRIAL_DB)
source $platform_dir/setRC.tcl
set mode $::env(TRIAL_MODE)
read_sdc [file join [file dirname $sdc_file] $mode.sdc]
estimate_parasitics -placement

set list_bound -0.2
if {[info exists ::env(TRIAL_LIST_BOUND)]} {
  set list_bound $::env(TRIAL_LIST_BOUND)
}
set period [get_property [get_clocks clk] period]
set trial_bound [expr {-0.05 * $period}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATH FIGURES
# Times are in ns from the launching edge, which is 0 for every path that
# starts at a rising clk edge with ideal clocks. A net arc runs from a driver
# (an output pin or an input port) to a load; a cell arc inside one instance.
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
}

proc is_driver {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "input"}]
  }
  return [expr {$direction eq "output"}]
}

proc path_figures {path} {
  global dbu
  set points [get_property $path points]
  set delay [expr {([$path data_arrival_time] - [$path source_clk_latency]) * 1e9}]
  set wire 0.0
  set buffers 0.0
  set macro 0.0
  set depth 0
  set fanout 0
  set length 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set arc [expr {$arrival - $previous_arrival}]
    if {[is_driver $pin]} {
      if {![get_property $pin is_port]} {
        incr depth
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_* $master]} {
          set macro [expr {$macro + $arc}]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set buffers [expr {$buffers + $arc}]
        }
      }
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      set fanout [expr {max($fanout, $loads)}]
    } elseif {$previous ne "" && [is_driver $previous]} {
      set wire [expr {$wire + $arc}]
      lassign [pin_xy $previous] x1 y1
      lassign [pin_xy $pin] x2 y2
      set length [expr {$length + double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  lassign [pin_xy $start] x1 y1
  lassign [pin_xy $end] x2 y2
  set span [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
  set port [expr {[get_property $start is_port] || [get_property $end is_port]}]
  return [dict create slack [get_property $path slack] delay $delay wire $wire \
    buffers $buffers macro $macro depth $depth fanout $fanout length $length span $span port $port \
    setup [expr {[$path margin] * 1e9}] start [get_full_name $start] end [get_full_name $end]]
}

# Slow ends by their own cause: the port budget, the macro's own arc, the
# wire, buffer trees of a wide fan-out, or else the depth of the logic.
proc cause_of {figures} {
  global period
  dict with figures {
    if {$port} {
      return "port"
    }
    if {$macro > 0.5 * $period} {
      return "macro pin"
    }
    if {$delay > 0 && $wire / $delay >= 0.3} {
      return "wire"
    }
    if {$fanout > 32 || ($delay > 0 && $buffers / $delay >= 0.25)} {
      return "fan-out"
    }
  }
  return "logic depth"
}

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Units by the first level below the core; pads and ports are the top's.
proc unit_of {name} {
  regsub {^u_core\.} $name {} inner
  if {$inner eq $name} {
    return "(top)"
  }
  switch -glob -- $inner {
    u_ingest.* {return ingest}
    u_cube.* {return cube}
    u_sequencer.* {return sequencer}
    u_corrector.* {return corrector}
    g_lane* {return lanes}
    u_cordic.* {return cordic}
    u_unwrap.* {return unwrap}
    u_tracker.* {return tracker}
    u_select.* {return select}
    u_tx_port.* {return "tx port"}
    u_regs.* - u_spi_slave.* {return "regs/spi"}
    u_tap.* {return tap}
    u_mbist.* {return mbist}
    u_rx_port.* - u_rx_clock* {return "rx side"}
    u_resets.* {return resets}
    u_mon_count.* - u_process_monitor* {return monitor}
  }
  return other
}

proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} stage
  regsub {/[A-Z_0-9]+(\[\*\])?$} $stage {} stage
  regsub {\$_[A-Z0-9_]+$} $stage {} stage
  return $stage
}

# The report is written under a temporary name and renamed once complete.
set report [open $::env(TRIAL_REPORT).partial w]
puts $report [format "# %s, slow corner, ideal clocks, placement parasitics, period %.5f ns, trial bound %.3f ns" \
  $mode $period $trial_bound]

# ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000]
if {[llength $paths] == 0} {
  error "d256_trial_timing: mode $mode has no timed path"
}

# GROUPS, UNITS AND STAGES
set groups {}
set units {}
set stages {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set group [$path path_group_name]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 1e9 "" 0.0]
  }
  lassign [dict get $groups $group] count failing worst worst_end total
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $end
  }
  dict set groups $group [list $count $failing $worst $worst_end $total]

  # Recovery checks of the reset pins go to a column of their own.
  set unit [unit_of $end]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0 1e9 "" 1e9]
  }
  lassign [dict get $units $unit] count failing late worst worst_path recovery
  if {$group eq "asynchronous"} {
    set recovery [expr {min($recovery, $slack)}]
  } else {
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $list_bound} {
      incr late
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  dict set units $unit [list $count $failing $late $worst $worst_path $recovery]

  set stage [group_of $end]
  if {$slack < $list_bound && (![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 1])} {
    set count [expr {[dict exists $stages $stage] ? [lindex [dict get $stages $stage] 0] : 0}]
    dict set stages $stage [list $count $slack $path]
  }
  if {[dict exists $stages $stage]} {
    dict set stages $stage [lreplace [dict get $stages $stage] 0 0 [expr {[lindex [dict get $stages $stage] 0] + 1}]]
  }
}

puts $report "\n# PATH GROUPS"
puts $report [format "%-14s %7s %7s %9s %9s  %s" group ends failing worst_ns tns_ns worst_endpoint]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count failing worst worst_end total
  puts $report [format "%-14s %7d %7d %9.3f %9.3f  %s" $group $count $failing $worst $total $worst_end]
}

# UNITS
puts $report "\n# UNITS"
puts $report [format "%-10s %6s %6s %6s %9s %5s %6s %6s %7s %9s  %s" unit ends below0 late setup_ns depth wire% buf% span_um \
  recovery "worst path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count failing late worst path recovery
  set recovery [expr {$recovery < 1e9 ? [format %9.3f $recovery] : "-"}]
  if {$path eq ""} {
    puts $report [format "%-10s %6d %6s %6s %9s %5s %6s %6s %7s %9s" $unit 0 - - - - - - - $recovery]
    continue
  }
  set figures [path_figures $path]
  puts $report [format "%-10s %6d %6d %6d %9.3f %5d %6.1f %6.1f %7.0f %9s  %s -> %s" $unit $count $failing $late $worst \
    [dict get $figures depth] [share [dict get $figures wire] [dict get $figures delay]] \
    [share [dict get $figures buffers] [dict get $figures delay]] [dict get $figures span] $recovery \
    [dict get $figures start] [dict get $figures end]]
}

# BANK READS
# The read path runs from the bank's clock pin through A_DOUT to the flop at
# the pin. With ideal clocks the two share an edge, so a read below zero
# needs the bank's clock pin that much earlier than the flop's. That skew is
# taken from the paths into the bank's inputs, whose slack bounds it.
proc bank_cells {master} {
  set cells [get_cells -quiet -hierarchical * -filter "ref_name == $master"]
  if {[llength $cells] == 0} {
    error "d256_trial_timing: no instance of $master"
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cells]
}

puts $report "\n# BANK READS"
puts $report [format "%-42s %8s %8s %7s %7s %7s %7s %8s %8s %8s  %s" bank read_ns a_dout wire buffer setup span_um skew_ns \
  input_ns balanced input_pin]
foreach master [list $cube_cell $state_cell] {
  foreach macro [bank_cells $master] {
    set name [get_full_name $macro]
    set escaped [string map {[ \\[ ] \\]} $name]
    regsub {\.u_macro$} $escaped {} wrapper
    set flops [get_cells -quiet "$wrapper.dout*"]
    if {[llength $flops] == 0} {
      error "d256_trial_timing: no read flops of $name"
    }
    set read [find_timing_paths -path_delay max -from $macro -to $flops -group_path_count 1 -endpoint_path_count 1]
    if {[llength $read] == 0} {
      error "d256_trial_timing: no read path of $name"
    }
    set figures [path_figures [lindex $read 0]]
    set inputs [find_timing_paths -path_delay max -to [get_pins -of_objects $macro -filter "direction == input"] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $inputs] == 0} {
      error "d256_trial_timing: no path into $name"
    }
    set input_slack [get_property [lindex $inputs 0] slack]
    regsub {.*/} [get_full_name [get_property [lindex $inputs 0] endpoint]] {} input_pin
    set slack [dict get $figures slack]
    puts $report [format "%-42s %8.3f %8.3f %7.3f %7.3f %7.3f %7.0f %8.3f %8.3f %8.3f  %s" $name $slack \
      [dict get $figures macro] [dict get $figures wire] [dict get $figures buffers] [dict get $figures setup] \
      [dict get $figures span] \
      [expr {max(0.0, -$slack)}] $input_slack [expr {($input_slack - $slack) / 2}] $input_pin]
  }
}
puts $report "# read_ns: worst read slack; skew_ns: the bank's clock pin this much earlier than its flop gives the\
  read zero; input_ns: worst slack into the bank's inputs, which the same skew takes; balanced: the skew\
  that leaves both sides equal"

# PIPELINE STAGES
# Each stage is timed from the registers or banks that hold the data at its
# start to those that take it at its end. The wire share counts the nets, and
# with +buf the buffers and inverters on the path as well, which repair puts
# on long nets; max50 is the largest of the latter over the stage's 50 worst
# ends. span_um is the distance from the worst path's start to its end,
# length_um the sum of its nets' distances.
proc stage_row {name from to} {
  global report
  set arguments {}
  if {$from ne ""} {
    lappend arguments -from $from
  }
  set paths [find_timing_paths -path_delay max {*}$arguments -to $to -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 1000]
  # Recovery checks and the scan inputs, which only shift uses, are left out.
  set paths [lmap path $paths {
    if {[$path path_group_name] eq "asynchronous" || [regexp {/SC[DE]$} [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set path
  }]
  if {[llength $paths] == 0} {
    error "d256_trial_timing: no path in stage $name"
  }
  set figures [path_figures [lindex $paths 0]]
  set most 0.0
  foreach path [lrange $paths 0 49] {
    set other [path_figures $path]
    set most [expr {max($most, [share [expr {[dict get $other wire] + [dict get $other buffers]}] [dict get $other delay]])}]
  }
  dict with figures {
    puts $report [format "%-26s %8.3f %7.3f %6.3f %6.3f %6.1f %6.1f %6.1f %5d %6d %7.0f %9.0f  %s -> %s" $name $slack $delay \
      $wire $buffers [share $wire $delay] [share [expr {$wire + $buffers}] $delay] $most $depth $fanout $span $length \
      $start $end]
  }
}

proc stage_header {title} {
  global report
  puts $report "\n# $title"
  puts $report [format "%-26s %8s %7s %6s %6s %6s %6s %6s %5s %6s %7s %9s  %s" stage slack_ns delay wire buffer wire% \
    +buf% max50 depth fanout span_um length_um "worst path"]
}

proc cells_matching {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {[llength $matched] == 0} {
      error "d256_trial_timing: no cell matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

set cube_banks [bank_cells $cube_cell]
set state_banks [bank_cells $state_cell]

# The bank reads at the edge that ends cycle 0 and the lanes take the sample
# at the end of cycle 5.
stage_header "SAMPLE PATH (bank read to lane inputs, 5 cycles)"
stage_row "0 cube address" [cells_matching u_core.u_sequencer.*] $cube_banks
stage_row "1 cube read" $cube_banks [cells_matching u_core.u_cube.g_bank*.u_sram.dout*]
stage_row "2 bank multiplexer" [cells_matching u_core.u_cube.g_bank*.u_sram.dout* u_core.u_cube.read_bank2*] \
  [cells_matching u_core.u_cube.smp_data*]
stage_row "3 rotation, first stage" [cells_matching u_core.u_cube.smp_data*] \
  [cells_matching u_core.u_corrector.product_k* u_core.u_corrector.carry_*]
stage_row "4 rotation, second stage" [cells_matching u_core.u_corrector.product_k* u_core.u_corrector.carry_*] \
  [cells_matching u_core.u_corrector.x_re* u_core.u_corrector.x_im*]
stage_row "5 lane multiply" [cells_matching u_core.u_corrector.x_re* u_core.u_corrector.x_im*] \
  [cells_matching u_core.g_lane*.u_lane.product_a* u_core.g_lane*.u_lane.product_b*]

# A cell's own word is read in cycle 0, reaches its flop in cycle 2 with
# the upper neighbor a cycle behind, and the new word is written in cycle 5.
stage_header "STATE PATH (read, unwrap and write-back, 6 cycles)"
stage_row "0 state request" "" [cells_matching u_core.u_unwrap.request_addr* u_core.u_unwrap.request_men* \
  u_core.u_unwrap.request_ren* u_core.u_unwrap.request_wen*]
stage_row "0 state address" [cells_matching u_core.u_unwrap.request_addr* u_core.u_unwrap.request_men* \
  u_core.u_unwrap.request_ren* u_core.u_unwrap.request_wen*] $state_banks
stage_row "1 state read" $state_banks [cells_matching u_core.u_unwrap.g_bank*.u_bank.dout*]
stage_row "2 prediction" [cells_matching u_core.u_unwrap.g_bank*.u_bank.dout*] [cells_matching u_core.u_unwrap.predict_*]
stage_row "3 neighbor and slip" [cells_matching u_core.u_unwrap.g_bank*.u_bank.dout* u_core.u_unwrap.predict_* \
  u_core.u_unwrap.lower_*] [cells_matching u_core.u_unwrap.decide_*]
stage_row "4 new word" [cells_matching u_core.u_unwrap.decide_*] [cells_matching u_core.u_unwrap.request_din* \
  u_core.u_unwrap.lower_* u_core.u_unwrap.res_*]
stage_row "5 write-back" [cells_matching u_core.u_unwrap.request_din*] $state_banks

# LATE PATHS
puts $report [format "\n# PATH GROUPS BELOW %.3f ns" $list_bound]
puts $report [format "%-58s %5s %8s %7s %6s %6s %6s %5s %6s %7s  %-11s %s" stage ends slack_ns delay wire% buf% macro depth \
  fanout span_um cause startpoint]
foreach row [lsort -real -index 1 [lmap key [dict keys $stages] {concat [list $key] [lrange [dict get $stages $key] 1 2] \
    [lindex [dict get $stages $key] 0]}]] {
  lassign $row stage slack path count
  set figures [path_figures $path]
  dict with figures {
    puts $report [format "%-58s %5d %8.3f %7.3f %6.1f %6.1f %6.3f %5d %6d %7.0f  %-11s %s" $stage $count $slack $delay \
      [share $wire $delay] [share $buffers $delay] $macro $depth $fanout $span [cause_of $figures] $start]
  }
}

set ideal_worst [sta::worst_slack -max]

# FORWARDED CLOCK ESTIMATE
# As at the placement stage: before the tree, a clock generated on an output
# port is ideal there, so its register and pad delay is missing. The
# estimate takes the arrival at the pad's input pin as its source latency.
puts $report ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      foreach pin [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == output"] {
        set latency [get_property $pin arrival_max]
        set_clock_latency -source $latency $clock
        puts $report [format "forwarded_clock_latency_ns %-8s %.3f  %s" [get_name $clock] $latency [get_full_name $pin]]
      }
      set path [lindex [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1] 0]
      puts $report [format "worst_setup_estimated_ns %-8s %.3f  %s" [get_name $clock] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $report [format "worst_setup_ns %.3f, with the forwarded clock estimate %.3f (trial bound %.3f)" $ideal_worst \
  [sta::worst_slack -max] $trial_bound]
close $report
file rename -force $::env(TRIAL_REPORT).partial $::env(TRIAL_REPORT)
