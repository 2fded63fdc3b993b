source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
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
if {$step eq "timing"} {
  set libs [lmap lib $slow_libs {string map [dict get $corner_names $corner] $lib}]

  # Read the pad library first, so that the timing view takes the pads' slew
  # thresholds (10 to 90%) at its pins, which are all pad pins. Under the
  # standard cells' thresholds (20 to 80%) the model writer puts the pads'
  # slew points on its axis unconverted, and between them the view's input
  # checks read up to 9 ps pessimistic at the slow corner.
  set pad_libs [lsearch -all -inline -glob $libs *sg13g2_io_*]
  set libs [concat $pad_libs [lsearch -all -inline -not -glob $libs *sg13g2_io_*]]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEWS_LAYOUT_ODB)

if {$step eq "abstract"} {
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
  # The netlist for simulation and timing leaves out the cells without a
  # signal pin (corners, pad fillers, fill) and the bond pads. The antenna
  # diodes stay in it, since their pins load the nets that they guard. The
  # netlist with supply pins keeps every cell, for LVS.
  set no_logic {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[$master getType] eq "COVER" || [llength $signals] == 0} {
        lappend no_logic [$master getName]
      }
    }
  }
  write_verilog -remove_cells $no_logic $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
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

# PARASITICS OF THE CORNER
read_spef $views_dir/${top}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
