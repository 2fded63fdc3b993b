# Budgets of the 134.4 MHz grade (the budget notes, section Speed grade
# 134.4 MHz), from the kit's Liberty at one corner:
#
#   BUDGETS_CORNER=slow sta -no_init -exit scripts/budgets_grade.tcl
#
# and again with fast. It writes build/docs/grade_CORNER.txt (path reports)
# and build/docs/grade_CORNER_summary.txt.
#
# The netlist holds one path of each kind that the grade moves: a state
# bank's read into its scan flop and the flops that drive its inputs, the
# forwarded clock with and without a delay cell after its divider, and
# spi_miso. The clock is ideal, with the tree's insertion as a latency on
# each register's clock pin (BUDGETS_INSERTION) and the banks' clock pins
# earlier by BUDGETS_BANK_EARLY, so that each skew can be read alone; the
# derates then miss the tree itself, which the notes add by hand.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(BUDGETS_CORNER)]} {
  set corner $::env(BUDGETS_CORNER)
}
set out_dir build/docs
if {[info exists ::env(BUDGETS_DIR)]} {
  set out_dir $::env(BUDGETS_DIR)
}
file mkdir $out_dir

# Insertion and bank skew at each corner: the slow figures are the plan's
# (a tree of about 2.8 ns, banks 0.75 ns early); buffer delay shrinks by
# about 0.4 at the fast corner.
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
    set insertion 2.8
    set skews {0.0 0.4 0.75}
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
    set insertion 1.15
    set skews {0.0 0.16 0.32}
  }
  default {
    error "unknown corner $corner"
  }
}
if {[info exists ::env(BUDGETS_INSERTION)]} {
  set insertion $::env(BUDGETS_INSERTION)
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${io_corner}.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${sram_corner}.lib

# NETLIST
set netlist [file join $out_dir budgets_grade.v]
set out [open $netlist w]
puts $out {
module budgets_grade (
  input  wire clk, input wire d,
  output wire tx_clk_bare, output wire tx_data_bare,
  output wire tx_clk, output wire tx_data,
  output wire spi_miso
);
  wire clk_core;
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));

  // state bank: enable, address and data flops at the pins, read into a scan flop
  wire state_men;
  wire [8:0] state_addr;
  wire [63:0] state_din;
  wire [63:0] state_dout;
  sg13g2_dfrbpq_1 u_state_men_q (.CLK(clk_core), .D(d), .Q(state_men));
  sg13g2_dfrbpq_1 u_state_addr_q (.CLK(clk_core), .D(d), .Q(state_addr[0]));
  sg13g2_dfrbpq_1 u_state_din_q (.CLK(clk_core), .D(d), .Q(state_din[0]));
  RM_IHPSG13_1P_512x64_c2_bm_bist u_state (
    .A_CLK(clk_core), .A_MEN(state_men), .A_WEN(state_men), .A_REN(state_men),
    .A_ADDR(state_addr), .A_DIN(state_din), .A_DOUT(state_dout), .A_BIST_CLK(clk_core));
  sg13g2_sdfrbpq_1 u_state_dout_sq (.CLK(clk_core), .D(state_dout[0]), .Q());

  // forwarded clock: divider, data flop and scan-out mux, 16 mA pads,
  // once bare and once with the delay cell after the divider
  wire div_bare, data_bare_q, data_bare_mux;
  sg13g2_dfrbpq_1 u_div_bare (.CLK(clk_core), .D(d), .Q(div_bare));
  sg13g2_sdfrbpq_2 u_data_bare_q (.CLK(clk_core), .D(d), .Q(data_bare_q));
  sg13g2_mux2_2 u_scan_out_bare (.A0(data_bare_q), .X(data_bare_mux));
  sg13g2_IOPadOut16mA u_pad_tx_clk_bare (.c2p(div_bare), .pad(tx_clk_bare));
  sg13g2_IOPadOut16mA u_pad_tx_data_bare (.c2p(data_bare_mux), .pad(tx_data_bare));

  wire div_q, div_late, data_q, data_mux;
  sg13g2_dfrbpq_1 u_div (.CLK(clk_core), .D(d), .Q(div_q));
  sg13g2_dlygate4sd3_1 u_tx_clk_delay (.A(div_q), .X(div_late));
  sg13g2_sdfrbpq_2 u_data_q (.CLK(clk_core), .D(d), .Q(data_q));
  sg13g2_mux2_2 u_scan_out (.A0(data_q), .X(data_mux));
  sg13g2_IOPadOut16mA u_pad_tx_clk (.c2p(div_late), .pad(tx_clk));
  sg13g2_IOPadOut16mA u_pad_tx_data (.c2p(data_mux), .pad(tx_data));

  // spi_miso: its flop and pad
  wire miso_q;
  sg13g2_sdfrbpq_1 u_miso_q (.CLK(clk_core), .D(d), .Q(miso_q));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(miso_q), .pad(spi_miso));
endmodule
}
close $out
read_verilog $netlist
link_design budgets_grade

# CONSTRAINTS
# As the grade's: clk at 7.4405 ns, clk / 4 forwarded, the chip's margins.
create_clock -name clk -period 7.4405 [get_ports clk]
create_generated_clock -name tx_clk_bare -source [get_ports clk] -divide_by 4 [get_ports tx_clk_bare]
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 4 [get_ports tx_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [get_ports {tx_clk_bare tx_data_bare tx_clk tx_data spi_miso}]
set_input_delay -clock clk 0.0 [get_ports d]
set_output_delay -clock tx_clk_bare -max 14.0 [get_ports tx_data_bare]
set_output_delay -clock tx_clk_bare -min 0.0 [get_ports tx_data_bare]
set_output_delay -clock tx_clk -max 14.0 [get_ports tx_data]
set_output_delay -clock tx_clk -min 0.0 [get_ports tx_data]
# As in the chip: launch at the clk edge where tx_clk falls.
set_multicycle_path -setup -start 2 -from {u_data_bare_q u_data_q} -to [get_ports {tx_data_bare tx_data}]
set_multicycle_path -hold -start 3 -from {u_data_bare_q u_data_q} -to [get_ports {tx_data_bare tx_data}]
set_output_delay -clock clk -max 0.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# The tree's insertion on every register; the dividers' clocks carry it
# into the forwarded clocks.
foreach pin [concat [get_pins u_*/CLK] [get_pins u_state/A_CLK] [get_pins u_state/A_BIST_CLK]] {
  set_clock_latency $insertion $pin
}
set_propagated_clock [get_clocks {tx_clk_bare tx_clk}]

# REPORTS
set report_file $out_dir/grade_$corner.txt
file delete $report_file
set summary [open $out_dir/grade_${corner}_summary.txt w]
puts $summary "corner $corner, clk 7.4405 ns, insertion $insertion ns"
proc path_line {name args} {
  global summary report_file
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "budgets_grade: no path for $name"
  }
  set path [lindex $paths 0]
  puts $summary [format "%-34s slack %8.3f" $name [get_property $path slack]]
  report_checks {*}$args -format full_clock_expanded -digits 3 -fields {slew cap} >> $report_file
}

foreach skew $skews {
  set bank [expr {$insertion - $skew}]
  foreach pin {A_CLK A_BIST_CLK} {
    set_clock_latency $bank [get_pins u_state/$pin]
  }
  puts $summary "banks' clock pins $skew ns before the registers"
  path_line "  state read (scan flop) setup" -to u_state_dout_sq/D -path_delay max
  path_line "  A_ADDR setup" -to u_state/A_ADDR[0] -path_delay max
  path_line "  A_MEN setup" -to u_state/A_MEN -path_delay max
  path_line "  A_WEN setup" -to u_state/A_WEN -path_delay max
  path_line "  A_DIN setup" -to u_state/A_DIN[0] -path_delay max
  path_line "  A_ADDR hold" -to u_state/A_ADDR[0] -path_delay min
  path_line "  A_MEN hold" -to u_state/A_MEN -path_delay min
  path_line "  A_WEN hold" -to u_state/A_WEN -path_delay min
  path_line "  A_DIN hold" -to u_state/A_DIN[0] -path_delay min
}
# spi_miso is due at its pin against the clock's edge at the clk port, as
# in the chip's constraints, so its flop's insertion counts in full.
path_line "spi_miso setup, one period" -to [get_ports spi_miso] -path_delay max
set_multicycle_path -setup 2 -from u_miso_q -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from u_miso_q -to [get_ports spi_miso]
path_line "spi_miso setup, two periods" -to [get_ports spi_miso] -path_delay max
path_line "spi_miso hold" -to [get_ports spi_miso] -path_delay min

# The forwarded clocks follow the divider's clock through its flop, the
# delay cell and the pad, which needs a propagated master: the insertion
# becomes the master's source latency instead of a latency on each pin.
unset_clock_latency [concat [get_pins u_*/CLK] [get_pins u_state/A_CLK] [get_pins u_state/A_BIST_CLK]]
set_propagated_clock [all_clocks]
set_clock_latency -source $insertion [get_clocks clk]
path_line "tx_data setup, bare divider" -to [get_ports tx_data_bare] -path_delay max
path_line "tx_data hold, bare divider" -to [get_ports tx_data_bare] -path_delay min
path_line "tx_data setup, delay cell" -to [get_ports tx_data] -path_delay max
path_line "tx_data hold, delay cell" -to [get_ports tx_data] -path_delay min
close $summary

# CELL DELAYS
set arcs_file $out_dir/grade_${corner}_arcs.txt
file delete $arcs_file
foreach {from to} {
  u_state/A_CLK u_state/A_DOUT[0]
  u_tx_clk_delay/A u_tx_clk_delay/X
  u_pad_tx_clk/c2p u_pad_tx_clk/pad
  u_pad_tx_data/c2p u_pad_tx_data/pad
  u_pad_spi_miso/c2p u_pad_spi_miso/pad
} {
  foreach limit {-max -min} {
    report_dcalc -from $from -to $to $limit -digits 3 >> $arcs_file
  }
}
