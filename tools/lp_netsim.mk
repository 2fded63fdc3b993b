# LOW-POWER NETLIST SIMULATION (level humahuaca_lp)
# poppy runs the release's netlist checks on the level's final layout, with
# its own chains and stitch report, release 1.1's memories and 512-word
# BIST depth, revision 2's marks and the scan capture test. The other
# release's marks are release 1.1's. Two checks of the level's clock gates
# follow: a capture in which every gate is opened by its scan load, and the
# structural check that no synchronizer is clocked through a gate.
LP_DIR ?= $(BUILD)/lp
LP_SRC ?= $(LP_DIR)/src
LP_NETSIM_DIR ?= $(LP_DIR)/netsim_final
LP_NETSIM_DEF ?= $(LP_DIR)/backend/eco.def
LP_NETSIM_CHAINS ?= $(LP_DIR)/layout/chains.txt
LP_NETSIM_STITCH_REPORT ?= $(LP_DIR)/layout/scan_stitch.rpt
LP_NETSIM_NETLIST = $(LP_NETSIM_DIR)/$(TOP).v
LP_SIGNOFF_CONFIG ?= signoff/$(TOP)_lp.toml
LP_NETSIM = NETSIM_DEF=$(LP_NETSIM_DEF) NETSIM_DIR=$(LP_NETSIM_DIR) NETSIM_CHAINS=$(LP_NETSIM_CHAINS) \
  NETSIM_STITCH_REPORT=$(LP_NETSIM_STITCH_REPORT) NETSIM_IDCODE=24855001 NETSIM_REVISION=2 \
  NETSIM_OTHER_IDCODE=14855001 NETSIM_OTHER_REVISION=0

# The release's capture bad case ties the scan enable of chain 3's flop
# 400, which can sit behind a closed gate in this level and then holds its
# bit whatever its scan enable. The level's bad flop is the first from 400
# that no gate clocks and whose D and scan input differ under the bench's
# pattern.
LP_NETSIM_CAPTURE_BAD = NETSIM_CAPTURE_BAD_INDEX=$(shell python3 tests/scan/capture_bad_flop.py $(LP_NETSIM_NETLIST) \
  $(LP_NETSIM_CHAINS) $(LP_NETSIM_STITCH_REPORT) 3 400 $(addprefix --liberty ,$(LP_LIBERTY)) \
  $(addprefix --port ,$(OPEN_PORTS)))

.PHONY: netsim-lp netsim-lp-bad

# The chain lengths are read from the scan bench's include, whose script
# has checked the chain order against the stitch report.
netsim-lp: $(LP_NETSIM_DEF)
	$(MAKE) netsim netsim-capture $(LP_NETSIM)
	sed -n 's/^localparam int CHAIN_LENGTH .* = .{\(.*\)};$$/\1/p' $(LP_NETSIM_DIR)/chains.svh \
	  | tr -d ' ' | tr ',' '\n' > $(LP_NETSIM_DIR)/chain_lengths.txt
	@awk 'NR == 1 || $$1 > longest {longest = $$1} NR == 1 || $$1 < shortest {shortest = $$1} \
	  {lengths = lengths " " $$1; flops += $$1} \
	  END {if (NR != 8) {print "chain lengths: " NR " chains read, 8 expected"; exit 1} \
	  printf "chain lengths:%s, %d flops, longest minus shortest %d\n", lengths, flops, longest - shortest}' \
	  $(LP_NETSIM_DIR)/chain_lengths.txt | tee $(LP_NETSIM_DIR)/chains.rpt

# The release's rule of the tied copy does not follow the bad flop's
# position, so the copy is written again on every run.
netsim-lp-bad: $(LP_NETSIM_NETLIST)
	rm -f $(LP_NETSIM_DIR)/bad/$(TOP)_scan_enable.v
	$(MAKE) netsim-bad netsim-marks-bad netsim-capture-bad $(LP_NETSIM) $(LP_NETSIM_CAPTURE_BAD)

# CELL VIEWS OF THE CHECKS
# The Liberty of every cell in the netlist, typical corner, for its pin
# directions and functions.
LP_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  views/process_monitor.lib
GATE_SCRIPTS := scripts/gate_netlist.py scripts/chains_to_capture.py scripts/chains_to_sv.py

# OPEN GATES
# For each clock gate of the netlist, a scan load of the chain flops in its
# enable's cone that sets the enable to 1 with every other source unknown.
# The inputs are held as the capture bench holds them at its capture edge.
# Enables that exclude each other (the register file's address decodes) go
# to different groups, and the bench captures once per group. Every flop
# behind a gate of the group must take its D at that edge and none may hold
# its bit. The bad input is a copy of the netlist with the enable of one
# gate tied low, run with the good netlist's loads on that gate's group
# alone. It must name the gate and find every flop behind it held.
OPEN_PORTS := scan_en=0 test_mode=1 rst_n=1 trst_n=0 clk=0 rx_clk=0 tck=0 tms=1 tdi=0 spi_sclk=0 spi_cs_n=1 \
  spi_mosi=0
OPEN_BAD_GATE ?= u_core.u_cordic.u_hold_gate.u_cell
OPEN_BAD_GROUP = $(shell awk -v gate='$(OPEN_BAD_GATE)' '$$1 == "gate" && $$2 == gate ":" {sub(",", "", $$4); \
  print $$4}' $(NETSIM_DIR)/open_gates.rpt)
OPEN_BAD_FLOPS = $(shell awk -v gate='$(OPEN_BAD_GATE)' '$$1 == "gate" && $$2 == gate ":" {print $$5}' \
  $(NETSIM_DIR)/open_gates.rpt)
OPEN_FINDING = ^OPEN CAPTURE FAIL: captures failed 0, held behind open gates $(OPEN_BAD_FLOPS), gates not open 1,

$(LP_NETSIM_DIR)/open_gates.svh: tests/scan/open_gates.py $(GATE_SCRIPTS) $(LP_NETSIM_NETLIST) $(LP_NETSIM_CHAINS)
	python3 tests/scan/open_gates.py $(LP_NETSIM_NETLIST) $(LP_NETSIM_CHAINS) $@ $(addprefix --liberty ,$(LP_LIBERTY)) \
	  $(addprefix --port ,$(OPEN_PORTS)) --report $(LP_NETSIM_DIR)/open_gates.rpt

$(LP_NETSIM_DIR)/bad/$(TOP)_gate_closed.v: scripts/gate_netlist.py $(LP_NETSIM_NETLIST)
	mkdir -p $(@D)
	python3 scripts/gate_netlist.py tie $(LP_NETSIM_NETLIST) $(OPEN_BAD_GATE) GATE 0 $@

.PHONY: netsim-open netsim-open-bad netsim-lp-open netsim-lp-open-bad
netsim-open netsim-open-bad: NETSIM_VERDICTS = OPEN CAPTURE
netsim-open: NETSIM_SUMMARY = memory initialization|scan flops unknown|open gates|ERROR

netsim-open: $$(NETSIM_NETLIST) $$(NETSIM_DIR)/chains.svh $$(NETSIM_DIR)/capture_flops.svh $$(NETSIM_DIR)/open_gates.svh
	$(call netsim_run,open,scan_capture_tb,tests/scan/scan_capture_tb.sv,$(NETSIM_NETLIST),\
	  $(NETSIM_CAPTURE_INCLUDES),$(NETSIM_SRAM_CORE),+define+OPEN_GATES)
	@grep -E '^(open gates|OPEN CAPTURE)' $(NETSIM_DIR)/open.log

netsim-open-bad: $$(NETSIM_DIR)/bad/$$(TOP)_gate_closed.v $$(NETSIM_DIR)/chains.svh $$(NETSIM_DIR)/capture_flops.svh \
  $$(NETSIM_DIR)/open_gates.svh
	$(if $(OPEN_BAD_GROUP),,$(error $(NETSIM_DIR)/open_gates.rpt names no group of $(OPEN_BAD_GATE)))
	$(call netsim_bad,open_bad,scan_capture_tb,tests/scan/scan_capture_tb.sv,$<,$(NETSIM_CAPTURE_INCLUDES),\
	  $(NETSIM_SRAM_CORE),+define+OPEN_GATES +open_group=$(OPEN_BAD_GROUP),$(OPEN_FINDING))
	@held=$$(grep -c "^.*held: .* behind $(OPEN_BAD_GATE), " $(NETSIM_DIR)/open_bad.log || true); \
	other=$$(grep "held: " $(NETSIM_DIR)/open_bad.log | grep -vc " behind $(OPEN_BAD_GATE), " || true); \
	if [ "$$held" != "$(OPEN_BAD_FLOPS)" ] || [ "$$other" != 0 ]; then \
	  echo "open_bad: $$held flops held behind $(OPEN_BAD_GATE) of $(OPEN_BAD_FLOPS), $$other behind other gates"; \
	  exit 1; fi; \
	echo "open_bad: the $$held flops behind $(OPEN_BAD_GATE) held, no other"

netsim-lp-open: $(LP_NETSIM_DEF)
	$(MAKE) netsim-open $(LP_NETSIM)

netsim-lp-open-bad: $(LP_NETSIM_DEF)
	$(MAKE) netsim-open-bad $(LP_NETSIM)

# SYNCHRONIZERS AND CLOCK GATES
# No flop of a synchronizer (sync_2ff, reset_sync and gray_counter_sync
# instances of the RTL, the BIST controller's start_last, abort_last and
# status_tgl, and the crossings' launch flops that the
# sign-off configuration names) and no flop in the cone of a first stage
# may be clocked through a clock gate. The clock of each is traced through
# buffers, inverters, pads and multiplexers to a port. The bad inputs are
# copies of the netlist with one first stage, and then one flop that only
# feeds a first stage, clocked from a gate of the CORDIC.
SYNC_CHECK = python3 scripts/sync_gate_check.py $(addprefix --liberty ,$(LP_LIBERTY)) --design $(LP_SRC)/design.json \
  $(addprefix --model ,$(SIM_MODELS)) --config $(LP_SIGNOFF_CONFIG)
SYNC_BAD_GATE ?= u_core.u_cordic.u_hold_gate.u_cell
SYNC_BAD_FLOP ?= u_core.u_mbist.u_start_sync.stage1$$_DFF_PN0_
SYNC_BAD_FEEDER ?= u_core.u_resets.dp_flag$$_DFF_PN0_

$(LP_NETSIM_DIR)/bad/$(TOP)_sync_gated.v: scripts/gate_netlist.py $(LP_NETSIM_NETLIST)
	mkdir -p $(@D)
	python3 scripts/gate_netlist.py move-clock $(LP_NETSIM_NETLIST) '$(SYNC_BAD_FLOP)' $(SYNC_BAD_GATE) $@

$(LP_NETSIM_DIR)/bad/$(TOP)_feeder_gated.v: scripts/gate_netlist.py $(LP_NETSIM_NETLIST)
	mkdir -p $(@D)
	python3 scripts/gate_netlist.py move-clock $(LP_NETSIM_NETLIST) '$(SYNC_BAD_FEEDER)' $(SYNC_BAD_GATE) $@

# The netlist is written by the release's rule, in a make of the level's
# netlist variables, which defines that rule for the same file itself.
ifneq ($(NETSIM_DIR),$(LP_NETSIM_DIR))
$(LP_NETSIM_NETLIST): $(LP_NETSIM_DEF)
	$(MAKE) $@ $(LP_NETSIM)
endif

.PHONY: sync-gates-lp sync-gates-lp-bad
sync-gates-lp: scripts/sync_gate_check.py scripts/gate_netlist.py $(LP_NETSIM_NETLIST) $(LP_SRC)/design.json
	$(SYNC_CHECK) $(LP_NETSIM_NETLIST) --report $(LP_NETSIM_DIR)/sync_gates.rpt

# Each bad run must fail, on its own flop alone.
define sync_bad
@status=0; $(SYNC_CHECK) $(1) --report $(LP_NETSIM_DIR)/$(2).rpt > $(LP_NETSIM_DIR)/$(2).log 2>&1 || status=$$?; \
tail -3 $(LP_NETSIM_DIR)/$(2).log; \
if [ $$status -eq 0 ]; then echo '$(2): the check passed a netlist with $(3) behind a clock gate'; exit 1; fi; \
if ! grep -qF 'ERROR $(3) (' $(LP_NETSIM_DIR)/$(2).rpt || [ "$$(grep -c '^ERROR' $(LP_NETSIM_DIR)/$(2).rpt)" != 1 ]; then \
  echo '$(2): failed, but not on $(3) alone'; exit 1; fi; \
echo '$(2): failed as it must, on $(3)'
endef

sync-gates-lp-bad: scripts/sync_gate_check.py $(LP_NETSIM_DIR)/bad/$(TOP)_sync_gated.v \
  $(LP_NETSIM_DIR)/bad/$(TOP)_feeder_gated.v $(LP_SRC)/design.json
	$(call sync_bad,$(LP_NETSIM_DIR)/bad/$(TOP)_sync_gated.v,sync_bad,$(SYNC_BAD_FLOP))
	$(call sync_bad,$(LP_NETSIM_DIR)/bad/$(TOP)_feeder_gated.v,sync_feeder_bad,$(SYNC_BAD_FEEDER))
