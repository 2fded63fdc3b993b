source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# LIBRARIES
# The abstract, the netlists and the constraints are written with the slow
# corner's libraries, each timing view with its own corner's alone.
set corner_names {
  slow_1p08V_125C {}
  typ_1p20V_25C {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
    bist_slow_1p08V_125C bist_typ_1p20V_25C monitor_slow_1p08V_125C.lib monitor.lib}
  fast_1p32V_m40C {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C monitor_slow_1p08V_125C monitor_fast_1p32V_m40C}
}
set libs $slow_libs
if {$corner ne ""} {
  set libs [lmap lib $slow_libs {string map [dict get $corner_names $corner] $lib}]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout_dir/eco.odb

if {$corner eq ""} {
  # CONSTRAINTS
  # Each mode is written flat, as the timer applies it after the clock tree.
  set ::clock_tree_built 1
  foreach mode {func shift mbist} {
    read_sdc -mode $mode [file join [file dirname $sdc_file] $mode.sdc]
  }
  foreach mode {func shift mbist} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views_dir/${top}_$mode.sdc
  }

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # NETLISTS
  # The plain netlist leaves out the cells that have no logic, as the routed
  # netlist does. The one with supply pins keeps every cell, for LVS.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(bondpad|sg13g2_Corner|sg13g2_Filler|sg13g2_fill|sg13g2_decap|sg13g2_antenna)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v

  # PARASITICS
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$top.spef
  exit
}

# TIMING CONSTRAINTS
# The functional mode as written above, without the board's drivers, so that
# no driving cell enters the arcs of the timing view.
set sdc [open $views_dir/${top}_func.sdc]
set lines [lsearch -all -inline -not [split [read $sdc] "\n"] "set_driving_cell *"]
close $sdc
set timing_sdc [file tempfile timing_sdc_name]
puts $timing_sdc [join $lines "\n"]
close $timing_sdc
read_sdc $timing_sdc_name
file delete $timing_sdc_name

# PARASITICS
# The extraction rules hold one nominal model, so every corner's view reads
# the one SPEF.
read_spef $views_dir/$top.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
