# CORE CLOCK
# 8.68055 ns is 115.2 MHz rounded down, so that the divided clock stays at
# 34.7222 ns.
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 50.0 [get_ports clk]
} else {
  create_clock -name clk -period 8.68055 [get_ports clk]
}

# RECEIVE CLOCK
# In scan shift the receive domain runs from clk through the test clock mux,
# so rx_clk has no clock there.
if {$sdc_mode ne "shift"} {
  create_clock -name rx_clk -period 26.0417 [get_ports rx_clk]
}

# TEST CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# FORWARDED CLOCK
if {$sdc_mode ne "shift"} {
  create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 4 [get_ports tx_clk]
}

# MARGINS
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# test_mode selects the test clock, the reset bypass and the scan outputs.
# scan_en is held at 0 outside the scan test, and left free in shift so that
# capture cycles, where the receive flops run from clk, are timed too.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# BOARD
# Each output drives one receiver on the board, the output port the
# requirements' 10 pF, spi_miso and tdo the 10 pF of a short trace and one
# input (Board loads in the specification). The input budgets are given at
# the pins, so a load there would count the board's driver delay twice.
set_load 10.0 [get_ports {tx_clk tx_valid tx_data[*]}]
set_load 10.0 [get_ports spi_miso]
set_load 10.0 [get_ports tdo]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# SCAN SHIFT PORTS
# The tester shifts with the same 20 MHz budgets as JTAG, on every port.
if {$sdc_mode eq "shift"} {
  set clk_inputs [get_ports {rx_clk rx_data[*] rx_valid spi_sclk spi_cs_n spi_mosi scan_en test_mode rst_n}]
  set clk_outputs [get_ports {tx_clk tx_data[*] tx_valid spi_miso}]
  set_input_delay -clock clk -max 20.0 $clk_inputs
  set_input_delay -clock clk -min 0.0 $clk_inputs
  set_output_delay -clock clk -max 25.0 $clk_outputs
  set_output_delay -clock clk -min 0.0 $clk_outputs
  set_input_delay -clock tck -max 20.0 [get_ports trst_n]
  set_input_delay -clock tck -min 0.0 [get_ports trst_n]
  # In scan test trst_n holds the TAP in Test-Logic-Reset and tck does not
  # run. rst_n, which in test mode resets the TAP's BIST and monitor requests
  # straight from its pad, changes 20 ns after a shift edge like every scan
  # input, so its wire into the tck domain is bounded by the shift period
  # rather than by the core period of the crossings below.
  set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks tck]
}

# RECEIVE PORT
# Double data rate: the budget holds at both edges of rx_clk at its pin.
if {$sdc_mode ne "shift"} {
  set rx_inputs [get_ports {rx_data[*] rx_valid}]
  set_input_delay -clock rx_clk -max 5.5 $rx_inputs
  set_input_delay -clock rx_clk -min 1.0 $rx_inputs
  set_input_delay -clock rx_clk -clock_fall -max 5.5 -add_delay $rx_inputs
  set_input_delay -clock rx_clk -clock_fall -min 1.0 -add_delay $rx_inputs
}

# OUTPUT PORT
if {$sdc_mode ne "shift"} {
  set tx_outputs [get_ports {tx_data[*] tx_valid}]
  set tx_registers [get_cells -hierarchical {*tx_data_q* *tx_valid_q*}]
  set_output_delay -clock tx_clk -max 14.0 $tx_outputs
  set_output_delay -clock tx_clk -min 0.0 $tx_outputs

  # The output registers load only in the clk cycle in which tx_clk falls,
  # half a tx_clk period before the rising edge at which the host samples.
  # The timer does not see that enable, so the setup launch is moved back to
  # the clk edge at which tx_clk falls, and the hold check to the clk edge of
  # the next fall. The assertion output_launch_edge in the output port and
  # the testbench check that the outputs change only at that edge.
  set_multicycle_path -setup -start 2 -from $tx_registers -to $tx_outputs
  # Hold side of the pair above, with the same reason.
  set_multicycle_path -hold -start 3 -from $tx_registers -to $tx_outputs
}

# SPI
# MISO changes after the falling SCLK edge that the core detects, at most
# three clk edges after that edge reaches the pin (two synchronizer stages
# and the edge detector). The derivative's specification holds SCLK high and
# low for at least 5 clk cycles, so the host samples at the next rising edge
# no sooner than two clk periods after the MISO register loads.
if {$sdc_mode ne "shift"} {
  set_output_delay -clock clk -max 0.0 [get_ports spi_miso]
  set_output_delay -clock clk -min 0.0 [get_ports spi_miso]
  # The derivative's SPI timing (5 clk cycles high and low) leaves two clk
  # periods from the MISO register to the host's sampling edge; the assertion
  # miso_two_periods in spi_slave checks it in every testbench run.
  set_multicycle_path -setup 2 -from [get_cells -hierarchical *u_spi_slave.spi_miso*] -to [get_ports spi_miso]
  # Hold side of the pair above, with the same reason: the hold check stays
  # at the launch edge.
  set_multicycle_path -hold 1 -from [get_cells -hierarchical *u_spi_slave.spi_miso*] -to [get_ports spi_miso]
}

# JTAG
# TDO is launched at the falling edge of tck and is due by the rising edge,
# 25 ns before the falling edge that follows.
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -clock_fall -max 25.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
# Outside the scan test these pins have no clock of their own. Each input
# enters a two-flop synchronizer (rst_n and trst_n assert asynchronously and
# release through their synchronizers), so only a bound of one core period
# is kept on the wire to the first stage, and hold is not checked.
if {$sdc_mode ne "shift"} {
  set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n trst_n}]
  set_max_delay 8.68 -ignore_clock_latency -from $async_inputs
  # Hold side of the bound above, with the same reason.
  set_false_path -hold -from $async_inputs

  # The monitor's divided output is under 10 MHz and has no clock; it
  # enters a two-flop synchronizer in clk, and its enable is a static level.
  set monitor [get_cells -hierarchical *u_process_monitor*]
  set_max_delay 8.68 -ignore_clock_latency -from [get_pins -of_objects $monitor -filter "direction == output"]
  # Monitor enable, a level held for a whole window.
  set_max_delay 8.68 -ignore_clock_latency -to [get_pins -of_objects $monitor -filter "direction == input"]
}

# CLOCK DOMAIN CROSSINGS
# clk, rx_clk and tck are asynchronous. Every path between them ends at a
# two-flop synchronizer or at data held stable by a synchronized handshake.
# The wire and skew between the domains are bounded by one core period, the
# shortest of the three, so a Gray code moves one bit per capture, and hold
# is not checked.
if {$sdc_mode ne "shift"} {
  # Receive FIFO pointers, words and event counters, and the ready flag.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
  # Hold side of the receive crossing above.
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
  # FIFO read pointer, read-side ready flag and FIFO reset.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
  # Hold side of the FIFO crossing above.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
}

# TAP toggles, levels and window word into clk.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold side of the TAP crossing above.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status, monitor count and their flags into tck.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold side of the status crossing above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
