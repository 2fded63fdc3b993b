source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set step $::env(VIEWS_CHECK_STEP)
set layout_def $::env(VIEWS_LAYOUT_DEF)
set chip_lef $views_dir/$top.lef
if {[info exists ::env(VIEWS_CHECK_LEF)] && $::env(VIEWS_CHECK_LEF) ne ""} {
  set chip_lef $::env(VIEWS_CHECK_LEF)
}

# The timer's figures must lie this close to the sign-off's.
set slack_tolerance 0.005

set failures 0
set results {}
proc result {name ok text} {
  global failures results
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Signal and supply pins of a master or a block, with their directions.
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
  }
  return $pins
}
proc block_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
  }
  return $pins
}
proc signal_names {pins} {
  lsort [dict keys [dict filter $pins script {name kind} {expr {[lindex $kind 0] ni {POWER GROUND}}}]]
}
proc supply_names {pins} {
  lsort [dict keys [dict filter $pins script {name kind} {expr {[lindex $kind 0] in {POWER GROUND}}}]]
}
proc missing {from in} {
  lmap name $from {
    if {$name in $in} continue
    set name
  }
}

# Masters with no logic: no signal pin, or a bond pad.
proc physical {master} {
  if {[$master getType] eq "COVER"} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc read_views_lefs {} {
  global tech_lef lef_files chip_lef
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  read_lef $chip_lef
}

proc chip_master {} {
  global top
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "the abstract has no macro $top"
  }
  return $master
}

# LIBRARIES OF A CORNER
# The kit's libraries, as the flow, the timing views and the sign-off's
# configuration take them.
proc corner_libs {corner} {
  global slow_libs
  set names {
    slow_1p08V_125C {}
    typ_1p20V_25C {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
      bist_slow_1p08V_125C bist_typ_1p20V_25C monitor_slow_1p08V_125C.lib monitor.lib}
    fast_1p32V_m40C {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
      bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C}
  }
  lmap lib $slow_libs {string map [dict get $names $corner] $lib}
}

# Worst slack of a sign-off report, the least over its path groups.
proc report_worst {file} {
  set handle [open $file]
  set slacks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
  close $handle
  set values [lmap {line value} $slacks {set value}]
  if {[llength $values] == 0} {
    error "$file holds no slack"
  }
  tcl::mathfunc::min {*}$values
}

# The sign-off's run must be of the layout that the views are written from.
# Its export writes the members of a placement group in another order, so
# the members of each group are compared as sets.
proc sorted_groups {text} {
  set start [string first "\nGROUPS " $text]
  set end [string first "\nEND GROUPS" $text]
  if {$start < 0 || $end < 0} {
    return $text
  }
  set statements [lmap statement [split [string range $text $start $end] ";"] {
    set statement [regsub -all {\s+} [string trim $statement] " "]
    if {[regexp {^- (\S+) ([^+]*) (\+ .*)$} $statement -> name members tail]} {
      set statement "- $name [lsort $members] $tail"
    }
    set statement
  }]
  return "[string range $text 0 [expr {$start - 1}]][join $statements ";"][string range $text $end end]"
}

proc signoff_layout_same {} {
  global layout_def
  set signoff_def $::env(SIGNOFF_DIR)/layout/final.def
  if {![file exists $signoff_def] || [file size $signoff_def] != [file size $layout_def]} {
    return 0
  }
  set handle [open $signoff_def]
  set signoff_text [read $handle]
  close $handle
  set handle [open $layout_def]
  set layout_text [read $handle]
  close $handle
  if {$signoff_text eq $layout_text} {
    return 1
  }
  return [expr {[sorted_groups $signoff_text] eq [sorted_groups $layout_text]}]
}

# Worst path through each port, by delay, as {slack pin}, the pin being the
# path's other end. Only paths that start or end at the port itself count,
# as in the sign-off's table.
proc port_worst {} {
  set worst {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set output [expr {[get_property $port direction] eq "output"}]
    foreach delay {max min} {
      if {$output} {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      }
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {($output ? $end : $start) ne $name} {
          continue
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $delay $name] || $slack < [lindex [dict get $worst $delay $name] 0]} {
          dict set worst $delay $name [list $slack [expr {$output ? $start : $end}]]
        }
      }
    }
  }
  return $worst
}

# Cells of a flat netlist as the router writes it: instance to master and
# sorted connections, without the masters that have no logic and without
# antenna diodes, which the layout's netlist leaves out.
proc netlist_cells {file} {
  set cells {}
  set handle [open $file]
  set statement ""
  while {[gets $handle line] >= 0} {
    if {$statement eq "" && ![regexp {^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line]} {
      continue
    }
    append statement $line
    if {![regexp {\);\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$} $statement -> master name body]} {
      error "$file: unparsed statement: [string range $statement 0 80]"
    }
    set statement ""
    set found [[ord::get_db] findMaster $master]
    if {$found ne "NULL" && ([physical $found] || [$found getType] eq "CORE_ANTENNACELL")} {
      continue
    }
    set pins [lmap {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      list $pin [string trim $net]
    }]
    dict set cells $name [list $master [lsort -index 0 $pins]]
  }
  close $handle
  if {$statement ne ""} {
    error "$file: unfinished statement: [string range $statement 0 80]"
  }
  return $cells
}

if {$step eq "layout"} {
  # ABSTRACT AGAINST THE LAYOUT
  # The layout that the views are written from, with the chip's abstract
  # beside it as a macro of its own.
  read_views_lefs
  read_def $layout_def
  set block [ord::get_db_block]
  set chip [chip_master]

  set die [$block getDieArea]
  result outline [expr {[$chip getWidth] == [$die dx] && [$chip getHeight] == [$die dy]}] \
    "abstract [um [$chip getWidth]] x [um [$chip getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"

  set lef_pins [master_pins $chip]
  set ports [block_pins $block]
  set lef_signals [signal_names $lef_pins]
  set port_signals [signal_names $ports]
  result signal_pins [expr {$lef_signals eq $port_signals}] \
    "[llength $lef_signals] in the abstract, [llength $port_signals] ports;\
     not in the abstract: [missing $port_signals $lef_signals]; not a port: [missing $lef_signals $port_signals]"
  set lef_supplies [supply_names $lef_pins]
  set port_supplies [supply_names $ports]
  result supply_pins [expr {$lef_supplies eq $port_supplies && $lef_supplies eq [lsort [dict keys $supply_pad_cells]]}] \
    "abstract $lef_supplies, layout $port_supplies"

  # Directions of the signal pins
  set turned {}
  foreach name $lef_signals {
    if {[dict exists $ports $name] && [lindex [dict get $ports $name] 1] ne [lindex [dict get $lef_pins $name] 1]} {
      lappend turned "$name [lindex [dict get $lef_pins $name] 1]/[lindex [dict get $ports $name] 1]"
    }
  }
  result directions [expr {[llength $turned] == 0}] "abstract/layout differ: $turned"

  # Bond pad shapes on the top metal, by the net of their pad pin.
  set pad_shapes {}
  set pad_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $bondpad_cell} {
      continue
    }
    incr pad_count
    set iterm [$inst findITerm pad]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # The pad pin's one TopMetal2 shape covers the pin's whole extent, so
    # in the layout it is the box of the instance's pin.
    set mterm [$iterm getMTerm]
    set extent [$mterm getBBox]
    set top_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend top_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$top_shapes ne [list [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]]} {
      error "$bondpad_cell has no single TopMetal2 shape over its pad pin"
    }
    set box [$iterm getBBox]
    dict lappend pad_shapes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Each pin of the abstract must lie exactly on the bond pads of its port's
  # net, with one port a pad and on TopMetal2 alone.
  set misplaced {}
  set placed 0
  foreach mterm [$chip getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$die xMin]}] \
          [expr {[$box yMin] + [$die yMin]}] [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
      }
    }
    set bterm [$block findBTerm $name]
    set expected {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [dict exists $pad_shapes [[$bterm getNet] getName]]} {
      set expected [lmap rect [dict get $pad_shapes [[$bterm getNet] getName]] {linsert $rect 0 TopMetal2}]
    }
    if {[llength $expected] == 0 || [lsort $shapes] ne [lsort $expected]} {
      lappend misplaced "$name ([llength $shapes] shapes, [llength $expected] bond pads)"
    } else {
      incr placed [llength $shapes]
    }
  }
  result pins_on_bond_pads [expr {[llength $misplaced] == 0 && $placed == $pad_count}] \
    "$placed of $pad_count bond pads carry their pin; off their bond pads: $misplaced"

  # Cells of the layout, for the netlist steps.
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set handle [open $check_dir/layout_cells.txt w]
  dict for {name count} $counts {
    puts $handle "$name $count [physical [[ord::get_db] findMaster $name]]"
  }
  close $handle
}

if {$step in {netlist netlist_pg}} {
  # NETLIST AGAINST THE ABSTRACT AND THE LAYOUT
  set netlist [expr {$step eq "netlist" ? "$views_dir/$top.v" : "$views_dir/${top}_pg.v"}]
  read_views_lefs
  set chip [chip_master]
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]

  set lef_pins [master_pins $chip]
  set ports [block_pins $block]
  set lef_signals [signal_names $lef_pins]
  set port_names [lsort [dict keys $ports]]
  set expected_ports $lef_signals
  if {$step eq "netlist_pg"} {
    set expected_ports [lsort [concat $lef_signals [supply_names $lef_pins]]]
  }
  result ports [expr {$port_names eq $expected_ports}] \
    "[llength $port_names] ports, [llength $expected_ports] pins in the abstract;\
     not in the netlist: [missing $expected_ports $port_names]; not in the abstract: [missing $port_names $expected_ports]"

  # Cells by master against the layout's count
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set handle [open $check_dir/layout_cells.txt]
  set layout_rows [split [string trim [read $handle]] "\n"]
  close $handle
  set differ {}
  set left_out 0
  foreach row $layout_rows {
    lassign $row name count no_logic
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set wanted [expr {$step eq "netlist" && $no_logic ? 0 : $count}]
    if {$found != $wanted} {
      lappend differ "$name $found/$wanted"
    }
    if {$no_logic} {
      incr left_out $count
    }
    dict unset counts $name
  }
  foreach name [dict keys $counts] {
    lappend differ "$name [dict get $counts $name]/0"
  }
  set total [llength [$block getInsts]]
  set text [expr {$step eq "netlist" ? "$total cells, $left_out cells without logic left out" : "$total cells"}]
  result cells [expr {[llength $differ] == 0}] "$text; netlist/layout differ: [lrange $differ 0 9]"

  if {$step eq "netlist"} {
    # Cells and connections against the layout's own netlist
    set layout_netlist $::env(VIEWS_LAYOUT_NETLIST)
    set view_cells [netlist_cells $netlist]
    set layout_cells [netlist_cells $layout_netlist]
    set differ {}
    dict for {name cell} $view_cells {
      if {![dict exists $layout_cells $name] || [dict get $layout_cells $name] ne $cell} {
        lappend differ $name
      }
    }
    dict for {name cell} $layout_cells {
      if {![dict exists $view_cells $name]} {
        lappend differ $name
      }
    }
    result layout_netlist [expr {[dict size $view_cells] > 0 && [llength $differ] == 0}] \
      "[dict size $view_cells] cells with logic, [dict size $layout_cells] in [file tail $layout_netlist],\
       antenna diodes aside; master or connections differ: [llength $differ] [lrange $differ 0 4]"
  }

  if {$step eq "netlist_pg"} {
    # Supply pins left open
    set open_pins {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    result supply_connections [expr {[llength $open_pins] == 0}] \
      "[llength $open_pins] supply pins open: [lrange $open_pins 0 9]"
  }
}

if {$step eq "timing"} {
  # TIMING OF THE FUNCTIONAL MODE
  # A consumer's session: the libraries of the corner, the netlist without
  # supplies, the corner's parasitics and the flat constraints.
  set corner $::env(VIEWS_CORNER)
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $views_dir/$top.v
  link_design $top
  read_spef $views_dir/${top}_$corner.spef
  read_sdc $views_dir/${top}_func.sdc

  # Analysis as in the sign-off: on-chip variation, with recovery, removal
  # and clock gating checks.
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Drivers without parasitics: those of the ports' own nets, which the SPEF
  # leaves out as the sign-off's does, outputs on no net (the spare cells')
  # and outputs on a net with no load, which has no wire to extract. The
  # last are named, since such a cell is dead logic in the layout.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count in report_parasitic_annotation"
  }
  set port_count [llength [get_ports -quiet *]]
  set open_outputs 0
  set loadless {}
  set others {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name] || [llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
    } elseif {[llength $pin] == 1 && [llength [get_ports -quiet -of_objects [$pin net]]] > 0} {
      continue
    } elseif {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [$pin net]]] == 1} {
      lappend loadless $name
    } else {
      lappend others $name
    }
  }
  result parasitics [expr {$unannotated == $port_count + $open_outputs + [llength $loadless] && [llength $others] == 0 \
    && $partial == 0}] "$unannotated drivers without parasitics, $partial partly, $port_count ports, $open_outputs outputs\
    on no net, [llength $loadless] on a net with no load ([lrange $loadless 0 4]); others: [lrange $others 0 4]"

  set setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -group_path_count 1 -digits 4 > $check_dir/setup_$corner.rpt
  report_checks -path_delay min -group_path_count 1 -digits 4 > $check_dir/hold_$corner.rpt

  set reference_dir $::env(SIGNOFF_DIR)
  result signoff_layout [signoff_layout_same] "the sign-off's layout is the DEF of the views"
  set signoff_setup [report_worst $reference_dir/timing/func/$corner/setup.rpt]
  set signoff_hold [report_worst $reference_dir/timing/func/$corner/hold.rpt]
  result setup_slack [expr {abs($setup - $signoff_setup) <= $slack_tolerance}] \
    "worst $setup ns, sign-off $signoff_setup ns"
  result hold_slack [expr {abs($hold - $signoff_hold) <= $slack_tolerance}] \
    "worst $hold ns, sign-off $signoff_hold ns"

  # PATHS AT THE PORTS
  # The sign-off's table holds the worst path to each endpoint in each path
  # group. Where a register's own path to an endpoint is worse than a port's,
  # the port's path is missing there (tdi to dr_shift[31] at the fast
  # corner), so the worst path through a port is taken from this session,
  # and every row of the table at a port must equal this session's worst
  # path between the row's two ends.
  set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set flat_ports [port_worst]
  set handle [open $check_dir/flat_ports_$corner.tsv w]
  puts $handle "port\tcheck\tslack\tother_end"
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach name $port_names {
      if {[dict exists $flat_ports $delay $name]} {
        lassign [dict get $flat_ports $delay $name] slack other
        puts $handle [format "%s\t%s\t%.4f\t%s" $name $check $slack $other]
      }
    }
  }
  close $handle

  # Cells without logic, which the netlist leaves out, from the layout's DEF
  set no_logic {}
  set handle [open $layout_def]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set found [[ord::get_db] findMaster $master]
      if {$found ne "NULL" && [physical $found]} {
        dict set no_logic [string map {\\ {}} $name] 1
      }
    }
  }
  close $handle

  set rows 0
  set left_out 0
  set off {}
  set largest {0 {}}
  set signoff_port {}
  set handle [open $reference_dir/timing/func/$corner/sta.tsv]
  while {[gets $handle line] >= 0} {
    if {![string match "slack\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "sta.tsv: slack row of [llength $fields] fields: $line"
    }
    lassign $fields -> delay -> -> signoff_value endpoint startpoint
    set port [expr {$startpoint in $port_names ? $startpoint : ($endpoint in $port_names ? $endpoint : "")}]
    if {$port eq ""} {
      continue
    }
    if {![dict exists $signoff_port $delay $port] || $signoff_value < [dict get $signoff_port $delay $port]} {
      dict set signoff_port $delay $port $signoff_value
    }
    set ends {}
    foreach name [list $startpoint $endpoint] {
      set object [get_ports -quiet $name]
      if {[llength $object] == 0} {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      lappend ends $object
    }
    lassign $ends start end
    if {[llength $end] == 0 && [dict exists $no_logic [string range $endpoint 0 [string last / $endpoint]-1]]} {
      incr left_out
      continue
    }
    if {[llength $start] != 1 || [llength $end] != 1} {
      error "sta.tsv: no single pin at $startpoint or $endpoint"
    }
    set from [expr {$startpoint eq $port ? "-from" : "-through"}]
    set value {}
    foreach path [find_timing_paths $from $start -to $end -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$value eq "" || $slack < $value} {
        set value $slack
      }
    }
    incr rows
    set difference [expr {$value eq "" ? 1e3 : abs($value - $signoff_value)}]
    if {$difference > $slack_tolerance} {
      lappend off "$endpoint $delay"
    }
    if {$difference > [lindex $largest 0]} {
      set largest [list $difference $endpoint]
    }
  }
  close $handle
  set hidden {}
  foreach delay {max min} {
    dict for {name pair} [dict get $flat_ports $delay] {
      lassign $pair value other
      if {[dict exists $signoff_port $delay $name] && $value < [dict get $signoff_port $delay $name] - $slack_tolerance} {
        lappend hidden [format "%s %s %.4f ns at %s (table %.4f ns)" $name \
          [expr {$delay eq "max" ? "setup" : "hold"}] $value $other [dict get $signoff_port $delay $name]]
      }
    }
  }
  result signoff_port_paths [expr {$rows > 0 && [llength $off] == 0}] \
    [format "%d rows of the sign-off's table at a port, each within %.0f ps of the worst path between its ends here,\
       largest %.1f ps (%s), %d more end at a cell without logic; off: %s; worse through the port than in the table: %s" \
       $rows [expr {$slack_tolerance * 1000}] [expr {[lindex $largest 0] * 1000}] [lindex $largest 1] $left_out \
       [join [lrange $off 0 4] {, }] [join $hidden {; }]]

  # CHIP TIMING VIEW
  read_liberty $views_dir/${top}_$corner.lib
  set view [get_lib_cells -quiet ${top}_$corner/$top]
  set lib_pins {}
  if {[llength $view] == 1} {
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $view] {get_name $pin}]]
  }
  # A bus stands beside its bits.
  set lib_pins [lmap name $lib_pins {
    if {[lsearch -glob $lib_pins "$name\\\[*"] >= 0} continue
    set name
  }]
  set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
  result timing_view [expr {[llength $view] == 1 && $lib_pins eq $port_names}] \
    "[llength $lib_pins] pins in ${top}_$corner, [llength $port_names] ports;\
     not in the view: [missing $port_names $lib_pins]; not a port: [missing $lib_pins $port_names]"
}

if {$step eq "liberty"} {
  # CHIP TIMING VIEW AT A BOARD
  # A consumer's session: the corner's timing view of the chip as the one
  # cell of a top whose ports carry the chip's pin names, and the func
  # constraints at those ports. The kit's standard-cell library is read for
  # the board's driving cell alone.
  set corner $::env(VIEWS_CORNER)
  set view_lib $views_dir/${top}_$corner.lib
  if {[info exists ::env(VIEWS_CHECK_LIB)] && $::env(VIEWS_CHECK_LIB) ne ""} {
    set view_lib $::env(VIEWS_CHECK_LIB)
  }
  read_lef $tech_lef
  read_lef [lindex $lef_files 0]
  read_lef $views_dir/$top.lef
  read_liberty [lsearch -inline -glob [corner_libs $corner] *sg13g2_stdcell_*]
  read_liberty $view_lib
  set view [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $view] != 1} {
    error "$view_lib has no cell $top"
  }

  # Board top
  set directions {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $view] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set board ${top}_board
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $check_dir/${board}_$corner.v w]
  puts $handle "module $board ([join [dict keys $directions] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $top u_chip (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $check_dir/${board}_$corner.v
  link_design $board
  set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $view] {
    if {[dict exists $bits [get_name $pin]]} continue
    get_name $pin
  }]]
  result liberty_view [expr {$port_names eq $lib_pins}] \
    "$board: [llength $port_names] ports on the [llength $lib_pins] pins of $top in [file tail $view_lib]"

  # Board constraints
  # The flat func constraints of the views, without the statements that
  # name the chip's cells or pins, since a consumer of the timing view has
  # none of them. The ports of such a statement are reported below as not
  # held by the view.
  set handle [open $views_dir/${top}_func.sdc]
  set statements {}
  set statement ""
  foreach line [split [read $handle] "\n"] {
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    lappend statements $statement
    set statement ""
  }
  close $handle
  set kept {}
  set left_out {}
  set unheld_ports {}
  foreach statement $statements {
    regexp {^\s*(\S*)} $statement -> command
    if {$command eq "current_design"} {
      continue
    }
    if {[regexp {get_(cells|pins)} $statement]} {
      lappend left_out $command
      foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
        dict set unheld_ports $name $command
      }
      continue
    }
    lappend kept $statement
  }
  set handle [open $check_dir/${board}_$corner.sdc w]
  puts $handle [join $kept "\n"]
  close $handle
  read_sdc $check_dir/${board}_$corner.sdc

  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  report_checks -path_delay max -group_path_count 1 -digits 4 > $check_dir/liberty_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 1 -digits 4 > $check_dir/liberty_hold_$corner.rpt

  # Worst path through each port, from the view and from the timing step's
  # flat session of the corner, which holds every exception.
  set view_slack {}
  dict for {delay ports} [port_worst] {
    dict for {name pair} $ports {
      dict set view_slack $delay $name [lindex $pair 0]
    }
  }
  result signoff_layout [signoff_layout_same] "the sign-off's layout is the DEF of the views"
  set flat_slack {}
  set handle [open $check_dir/flat_ports_$corner.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name check slack
    dict set flat_slack [expr {$check eq "setup" ? "max" : "min"}] $name $slack
  }
  close $handle
  if {[dict size $flat_slack] == 0} {
    error "flat_ports_$corner.tsv holds no port"
  }

  # Compared ports
  # Single ports are held to 10 ps rather than 5, because the view's output
  # arcs keep only the slew points 0, 2.4 and 3.5 ns and read up to 5 ps off
  # the flat timing at the slow corner.
  set port_tolerance 0.010
  set handle [open $check_dir/liberty_ports_$corner.tsv w]
  puts $handle "port\tcheck\tview\tflat\tdifference"
  set compared {}
  set no_flat {}
  set lost {}
  set off {}
  set largest {0 {}}
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach name $port_names {
      set in_view [dict exists $view_slack $delay $name]
      set in_flat [dict exists $flat_slack $delay $name]
      if {[dict exists $unheld_ports $name] || (!$in_view && !$in_flat)} {
        continue
      }
      if {!$in_flat} {
        lappend no_flat "$name $check"
        continue
      }
      if {!$in_view} {
        lappend lost "$name $check"
        continue
      }
      set view_value [dict get $view_slack $delay $name]
      set flat_value [dict get $flat_slack $delay $name]
      set difference [expr {$view_value - $flat_value}]
      puts $handle [format "%s\t%s\t%.4f\t%.4f\t%+.4f" $name $check $view_value $flat_value $difference]
      dict set compared $delay $name [list $view_value $flat_value]
      if {abs($difference) > $port_tolerance} {
        lappend off "$name $check"
      }
      if {abs($difference) > [lindex $largest 0]} {
        set largest [list [expr {abs($difference)}] "$name $check"]
      }
    }
  }
  close $handle

  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![dict exists $compared $delay]} {
      result ${check}_ports 0 "no port path compared"
      continue
    }
    set view_worst {}
    set flat_worst {}
    dict for {name pair} [dict get $compared $delay] {
      lassign $pair view_value flat_value
      if {$view_worst eq "" || $view_value < [lindex $view_worst 1]} {
        set view_worst [list $name $view_value]
      }
      if {$flat_worst eq "" || $flat_value < [lindex $flat_worst 1]} {
        set flat_worst [list $name $flat_value]
      }
    }
    lassign $view_worst view_port view_value
    lassign $flat_worst flat_port flat_value
    set flat_there [lindex [dict get $compared $delay $view_port] 1]
    set text [format "worst %s over the port paths of %d ports: view %.4f ns at %s, flat %.4f ns there" \
      $check [dict size [dict get $compared $delay]] $view_value $view_port $flat_there]
    if {$flat_port ne $view_port} {
      append text [format ", flat timing's worst of these %.4f ns at %s" $flat_value $flat_port]
    }
    result ${check}_ports [expr {$view_port eq $flat_port && abs($view_value - $flat_there) <= $slack_tolerance}] $text
  }
  set count [expr {[llength [dict keys [dict get $compared max]]] + [llength [dict keys [dict get $compared min]]]}]
  result port_slacks [expr {[llength $off] == 0 && [llength $lost] == 0}] \
    [format "%d setup and hold figures at the ports within %.0f ps of the flat timing's, largest %.1f ps (%s);\
       off: %s; no path in the view: %s; no flat path through the port: %s" \
       $count [expr {$port_tolerance * 1000}] [expr {[lindex $largest 0] * 1000}] [lindex $largest 1] \
       [join $off {, }] [join $lost {, }] [join $no_flat {, }]]

  # Relations that the view can't hold
  set groups {}
  dict for {name command} $unheld_ports {
    dict lappend groups $command $name
  }
  dict for {command names} $groups {
    set figures {}
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set view_worst {}
      set flat_worst {}
      foreach name $names {
        if {[dict exists $view_slack $delay $name]
            && ($view_worst eq "" || [dict get $view_slack $delay $name] < [lindex $view_worst 1])} {
          set view_worst [list $name [dict get $view_slack $delay $name]]
        }
        if {[dict exists $flat_slack $delay $name]
            && ($flat_worst eq "" || [dict get $flat_slack $delay $name] < [lindex $flat_worst 1])} {
          set flat_worst [list $name [dict get $flat_slack $delay $name]]
        }
      }
      if {$view_worst eq "" && $flat_worst eq ""} {
        continue
      }
      if {$view_worst eq ""} {
        lappend figures [format "%s: no path in the view, flat %.4f ns at %s" $check {*}[lreverse $flat_worst]]
        continue
      }
      lassign $view_worst name view_value
      if {![dict exists $flat_slack $delay $name]} {
        lappend figures [format "%s: view %.4f ns at %s, no flat path" $check $view_value $name]
        continue
      }
      set flat_value [dict get $flat_slack $delay $name]
      lappend figures [format "%s: view %.4f ns at %s, flat %.4f ns, %+.4f ns" \
        $check $view_value $name $flat_value [expr {$view_value - $flat_value}]]
    }
    lappend results [format "%-4s %-20s %s" SKIP not_held \
      "[join [lsort -dictionary $names] { }]: left out with the $command that names the chip's inside; [join $figures {; }]"]
  }
}

# REPORT
set report [join $results "\n"]
puts $report
set name $step
if {$step in {timing liberty}} {
  set name ${step}_$corner
}
set handle [open $check_dir/$name.txt w]
puts $handle $report
close $handle
if {$failures > 0 || [llength $results] == 0} {
  puts "views_check $step: $failures failed"
  exit 1
}
puts "views_check $step: all passed"
