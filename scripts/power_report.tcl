source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(POWER_REPORT_OUT)
file mkdir $out_dir

# TYPICAL CORNER
set typical_libs [lmap lib $slow_libs {
  string map {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
    bist_slow_1p08V_125C bist_typ_1p20V_25C monitor_slow_1p08V_125C.lib monitor.lib} $lib
}]
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}

# The SRAMs' read data has a rising_edge arc from A_CLK, so OpenSTA takes
# A_DOUT for a register output and puts an activity of its own on the read
# data nets in place of the run's. A copy of each SRAM Liberty with that one
# arc made combinational keeps the run's activity there. The report times
# nothing, so the arc's type matters to it only there.
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
foreach lib $typical_libs {
  if {[string match *RM_IHPSG13_* [file tail $lib]]} {
    set input [open $lib]
    set text [read $input]
    close $input
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$arcs != 1} {
      error "[file tail $lib] has $arcs rising_edge arcs, where the read data alone should have one"
    }
    set lib $liberty_dir/[file tail $lib]
    set output [open $lib w]
    puts -nonewline $output $text
    close $output
  }
  read_liberty $lib
}
read_def $::env(POWER_REPORT_DEF)

# CONSTRAINTS
# The functional mode's clocks, board loads and drivers.
read_sdc $::env(POWER_REPORT_SDC)

# PARASITICS
# A routed layout comes with its extracted SPEF. A placed trial has none and
# is estimated from the placement.
set spef_file $::env(POWER_REPORT_SPEF)
if {$spef_file ne ""} {
  set header [exec head -20 $spef_file]
  if {![regexp -line {^\*DIVIDER /$} $header]} {
    error "[file tail $spef_file] does not divide its names with /"
  }
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
# The sign-off's activity file keeps its figures in the namespace ::so and
# gives them to OpenSTA's setters itself. A VCD holds only the window to be
# measured and is read under the scope of the chip's instance.
set activity_file $::env(POWER_REPORT_ACTIVITY)
set vcd_file $::env(POWER_REPORT_VCD)
if {$activity_file ne ""} {
  namespace eval ::so {}
  source $activity_file
} elseif {$vcd_file ne ""} {
  read_vcd -scope $::env(POWER_REPORT_VCD_SCOPE) $vcd_file
} else {
  error "no activity: set POWER_REPORT_ACTIVITY or POWER_REPORT_VCD"
}

# OpenSTA gives every pin of a clock network the clock's own activity in
# place of the run's, which would open every clock gate. The clocks and the
# mode's constants go once the activity is read.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
}

# FIRST PASS
# Each leaf cell's power with the run's activity, and every signal pin that
# the run left without an activity of its own.
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
set left [open $out_dir/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pin_count 0
set left_count 0
foreach cell [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $cell]]
  puts $table [join [list $name [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
      puts $left [string map {\\ {}} [get_full_name $pin]]
      incr left_count
    }
  }
}
close $table
close $left

# CONNECTIONS
# Drivers and loads of every signal net, for the clock network and for the
# units of the synthesized cells, which carry no hierarchy in their names.
set block [ord::get_db_block]
set nets [open $out_dir/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    } else {
      lappend drivers $pin
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  puts $nets "[string map {\\ {}} [$net getName]]\t[join $drivers { }]\t[join $loads { }]"
}
close $nets

# SECOND PASS
# Every pin of a flop but its clock is held still at its duty, so the flop
# draws only what its clock pin costs. Macros and clock gates are left out.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
    lappend flops $cell
  }
}

# The duties are read before the first change, since every read after a
# change propagates the activity of the whole design again.
set held {}
foreach cell $flops {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $flops {
  set name [string map {\\ {}} [get_full_name $cell]]
  puts $table [join [list $name [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
}
close $table

set summary [open $out_dir/run.txt w]
puts $summary "pins $pin_count"
puts $summary "unannotated $left_count"
puts $summary "flops [llength $flops]"
puts $summary "def $::env(POWER_REPORT_DEF)"
puts $summary "spef $spef_file"
if {$activity_file ne ""} {
  puts $summary "activity $activity_file"
} else {
  puts $summary "vcd $vcd_file scope $::env(POWER_REPORT_VCD_SCOPE)"
}
close $summary
puts "POWER REPORT DONE"
