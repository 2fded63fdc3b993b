set sdc_mode mbist
source [file join [file dirname [info script]] humahuaca_256.sdc]

# MEMORY BIST
# The BIST controller's enable register drives A_BIST_EN of all ten banks.
# Holding its output at 1 times the banks through their BIST ports, at the
# core clock, for the whole March C- run.
set_case_analysis 1 [get_pins {*u_mbist.req_en*/Q}]
