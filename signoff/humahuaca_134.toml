include = "signoff/humahuaca_134.limits.toml"
name = "humahuaca_134"
# The 134.4 MHz grade: revision 2's patched copy with the grade's own patch,
# laid out anew on release 1.1's die and pad ring.
design = "build/g134/src/design.json"
# A flat chip with a pad ring: every tool gets twice its usual time.
patience = 2

[files]
synth = "build/g134/synth/humahuaca.v"
def = "build/g134/backend/eco.def"
gds = "build/g134/backend/final.gds"

# CORNERS
# The kit's corners, each with the pad cells' Liberty of the same supply.
# The standard cells are timed with the kit's own Liberty (revision 0.1.4),
# as the flow repairs with it. The sign-off's default is an older copy
# (revision 0.1.3) whose fixed pin capacitances read the slowest functional
# path 0.18 ns faster.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PLATFORM
# The layout is built with the kit's own LEF views, whose via rules the
# flow's copies name otherwise.

[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "process_monitor"
lef = "views/process_monitor.lef"
lib = { slow = "views/process_monitor_slow_1p08V_125C.lib", typical = "views/process_monitor.lib", fast = "views/process_monitor_fast_1p32V_m40C.lib" }
model = ["tb/process_monitor_model.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/g134/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g134/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/g134/mbist.sdc"]

# BOARD DRIVERS

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# SPI
# MISO is due at its pin at the clk edge two periods after its register
# loads: the output delay is 0, and the grade's constraints carry the
# multicycle of 2 with its reason (the grade's SPI timing in the
# specification).

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

# BOARD LOADS
# spi_miso and tdo drive one receiver over a short trace, the specification's
# 10 pF (Board loads).

[[timing.port]]
name = ["spi_miso", "tdo"]
modes = ["func", "shift", "mbist"]
load_ff = 10000.0

# OUTPUT PADS
# The board loads of 10 pF (the requirements' on the output port, the
# specification's on spi_miso and tdo) lie above the output pads' Liberty
# limit of about 2.1 pF, though their delay tables reach them.

[[timing.macro_pin]]
name = ["g_pad_east_tx_data*/pad", "u_pad_east_tx_valid*/pad", "u_pad_east_tx_clk*/pad", "u_pad_north_spi_miso*/pad", "u_pad_north_tdo*/pad"]
reason = "board loads of 10 pF on the output pads, held to their tables' range"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_gray*", "*u_fifo.read_gray*"]
reason = "receive FIFO pointers in Gray code, one synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.read_ready*", "*u_fifo.u_open_sync.stage2*"]
reason = "receive FIFO ready flags: the read side out of reset, and the write side open"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.memory*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["*u_drops.count_gray*", "*u_errors.count_gray*"]
reason = "receive event counters in Gray code, one synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI inputs, oversampled in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_process_monitor/clk_out"]
reason = "process monitor output, under 10 MHz and asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tap.bist_start_tgl*", "*u_tap.bist_abort_tgl*", "*u_tap.mon_window_tgl*", "*u_tap.tap_reset*"]
reason = "TAP toggles and the TAP reset level into the core clock"

[[crossing]]
scheme = "qualified"
from = ["*u_tap.mon_window*"]
reason = "monitor window word, stable from its toggle on, taken when the synchronized toggle moves"

[[crossing]]
scheme = "synchroniser"
from = ["*u_mbist.status_tgl*", "*u_mon_count.count_tgl*"]
reason = "BIST status and monitor count toggles into the TAP clock, each returning the level of the request it answers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.aborted", "u_core.u_mbist.done", "u_core.u_mbist.fail_cube", "u_core.u_mbist.fail_state", "*u_mon_count.count*", "*u_mon_count.valid*"]
reason = "BIST status and monitor count words, stable while their synchronized toggle matches the TAP's request; the TAP captures them only then"

[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.fifo_flag"]
modes = ["func"]
reason = "the FIFO hold request of an SPI or BIST reset, made in clk, enters the rx_clk domain through that domain's reset synchronizer"

# The TAP takes trst_n as IEEE 1149.1 has it: an asynchronous reset of
# the TAP's state, instruction, shift and output flops, with no synchronizer
# in tck. Its release is safe because the TAP leaves Test-Logic-Reset only on
# a rising tck with TMS low, which the tester gives after the release. The
# request toggles and the window word are reset by rst_n, and the TAP reset
# level reaches clk through the synchronizers listed above.
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["*u_tap.*"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by definition; the TAP holds Test-Logic-Reset until TMS falls after its release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

# The mbist mode holds the BIST request register at 1 by case analysis, and
# the structural trace then takes the reset synchronizers as cut. The
# netlist is the same as in func, where the reset structure is checked.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_resets.fifo_flag"]
modes = ["mbist"]
reason = "reset structure checked in func; the case analysis on the BIST request register hides it here"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset wrapper takes rst_n straight from its pad, which the tester holds high through shift"

# RETIMED REGISTERS
# Synthesis moves the CORDIC's valid and last flags one stage along their
# shift register, so stage 0 of the RTL and stage 7 of the netlist have no
# partner. The equivalence proof of the placed netlist against the RTL
# covers them.

[[retimed]]
registers = ["u_core.u_cordic.stage_valid*", "u_core.u_cordic.stage_last*"]
reason = "synthesis shifts the CORDIC's valid and last flags by one stage"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the functional mode has scan_en and test_mode at 0"

# POWER

# The virus power is taken over the pass window that the workload run marks.
# The rails are fed where each supply pad meets the core ring; the points are
# those of the grid script's feed report (pdn_feeds.rpt) and move with the die.

[power]
workload = "test=workload,period_ns=7.4405"
from_ns = "pass_start_ns"
to_ns = "pass_end_ns"
sources.VDD = [
  ["TopMetal2", 2035.00, 1001.00],
  ["TopMetal2", 2035.00, 1824.99],
  ["TopMetal2", 943.45, 2035.00],
  ["TopMetal2", 1534.44, 2035.00],
  ["TopMetal2", 1035.99, 289.00],
]
sources.VSS = [
  ["TopMetal1", 2015.00, 1070.58],
  ["TopMetal1", 2015.00, 1904.07],
  ["TopMetal1", 1067.03, 2015.00],
  ["TopMetal1", 1665.46, 2015.00],
  ["TopMetal1", 1547.03, 309.00],
]

# COVERAGE

[[coverage.exclude]]
module = "ingest"
text = ["default: begin"]
reason = "the state register never takes the unused code 2'd3, so no input leads to the default item"

[[coverage.exclude]]
module = "cordic"
text = ["assign amplitude = (|final_result.x[22:21])"]
reason = "a beam is at most 12 x 46,341 in magnitude, so x stays below 2^20 after the CORDIC gain of 1.65 and the amplitude never saturates"

# DECKS
# The kit's extra rules run too: among them the slit rule for metal wider
# than 30 um and the spacing between fill shapes (Slt.c, MFil.b), which the
# main deck lacks. They add about 20 minutes of six processes on this die.

[decks]
extra_rules = true
