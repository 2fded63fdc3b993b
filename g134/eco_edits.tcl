# ECO EDITS OF THE 134.4 MHZ GRADE
# Sourced by the ECO round (flow/eco.tcl) on the routed and extracted layout,
# ahead of its own repairs. There, a plain setup repair only sized cells and
# left ends of the corrector and the BIST compare 0.14 ns short, where a
# buffer on a long net or a rebuilt cone was needed. This first round may
# also buffer, unbuffer, swap pins and rebuild cones; the moves that the
# router names for it come from the make include, as its options of
# repair_timing. The round's own repairs then take what is left.

# SLIP DECISION CLOCK
# The unwrapper's slip decision flops take their data from the state banks'
# read flops, whose clock runs late by the banks' lead, through the slip
# test of both neighbours. Where those ends are short, a delay cell on the
# decision flops' clock pin moves their capture later; the paths that leave
# them keep over 1 ns at 7.44 ns.
set decision_flops [lmap inst [$block getInsts] {
  if {![regexp {^u_core\.u_unwrap\.decide_slip_(up|down)\$} [$inst getName]]} continue
  set inst
}]
if {[llength $decision_flops] != 2} {
  error "eco edits: [llength $decision_flops] slip decision flops found, 2 expected"
}
set decision_short 0
foreach inst $decision_flops {
  set data_pin [get_pins [$inst getName]/D]
  set path [lindex [find_timing_paths -to $data_pin -path_delay max -scenes func_slow] 0]
  if {[get_property $path slack] < $grade_eco_setup_margin} {
    set decision_short 1
  }
}
if {$decision_short} {
  set groups {}
  foreach inst $decision_flops {
    set pin [$inst findITerm CLK]
    dict lappend groups [[$pin getNet] getName] $pin
  }
  set index 0
  dict for {leaf_name pins} $groups {
    set leaf [$block findNet $leaf_name]
    set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] \
      u_core.u_unwrap.decide_clock_delay_$index]
    set delayed [odb::dbNet_create $block u_core.u_unwrap.decide_clock_$index]
    $delayed setSigType CLOCK
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    $delay_cell setLocation $x $y
    $delay_cell setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $delayed
    }
    [$delay_cell findITerm A] connect $leaf
    [$delay_cell findITerm X] connect $delayed
    $delay_cell setDoNotTouch 1
    puts "eco edits: slip decision clock on $leaf_name delayed through [$delay_cell getName]"
    incr index
  }
}

# FIRST REPAIR
set grade_moves {}
if {[info exists ::env(LAYOUT_TOOL_ARGS)] && [dict exists $::env(LAYOUT_TOOL_ARGS) repair_timing]} {
  set grade_moves [dict get $::env(LAYOUT_TOOL_ARGS) repair_timing]
}
repair_timing -setup -setup_margin $grade_eco_setup_margin {*}$grade_moves
