# NETLIST SIMULATION
# poppy runs the stitched, placed netlist in four states from unknown flops,
# with the kit's cell, pad and SRAM models and no specify blocks: scan shift
# through every chain, March C- from the TAP, and unknown outputs after the
# shortest resets. Each check also runs once on a bad input and must fail.
# A level can add the capture test (netsim-capture), which netsim leaves out.

NETSIM_DIR := $(BUILD)/netsim
NETSIM_DEF ?= $(PLACED_DEF)
NETSIM_NETLIST := $(NETSIM_DIR)/$(TOP).v
NETSIM_CHAINS ?= $(LAYOUT_DIR)/chains.txt
NETSIM_STITCH_REPORT ?= $(LAYOUT_DIR)/scan_stitch.rpt
NETSIM_BAD_CHAIN ?= 3
NETSIM_BAD_INDEX ?= 400
NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_SRAM_CORE := $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The release's memories, unless NETSIM_SRAMS names a level's own.
NETSIM_SRAMS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
NETSIM_CELLS := \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(NETSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach sram,$(NETSIM_SRAMS),$(NETSIM_KIT)/sg13g2_sram/verilog/$(sram).v) \
  tb/process_monitor_model.sv
NETSIM_OPTIONS := -nospecify --timescale 1ns/1ps --threads $(THREADS)

# Revision marks. The benches expect release 1.1's IDCODE unless NETSIM_IDCODE
# names another, and the four-state bench reads REVISION only when
# NETSIM_REVISION is set. NETSIM_OTHER_* are the other release's values, which
# netsim-marks-bad must see rejected.
NETSIM_IDCODE ?=
NETSIM_REVISION ?=
NETSIM_OTHER_IDCODE ?=
NETSIM_OTHER_REVISION ?=
NETSIM_MARKS = $(if $(NETSIM_IDCODE),+idcode=$(NETSIM_IDCODE)) $(if $(NETSIM_REVISION),+revision=$(NETSIM_REVISION)) \
  $(if $(NETSIM_PERIOD),+period_ns=$(NETSIM_PERIOD))
# The core clock of the BIST and four-state benches: release 1.1's unless
# NETSIM_PERIOD names a speed grade's.
NETSIM_PERIOD ?=

# The BIST bench counts the march's operations against release 1.1's
# deepest bank (512 words) unless NETSIM_BIST_DEPTH names a level's own.
NETSIM_BIST_DEPTH ?=
NETSIM_BIST_ARGS = $(if $(NETSIM_BIST_DEPTH),+deepest_bank=$(NETSIM_BIST_DEPTH))

# The pads' bond pads, corners and fillers have no function and no model.
NETSIM_PHYSICAL := bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 \
  sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000

# A level with macros of its own names its layout settings (NETSIM_SETTINGS),
# which the release's settings source last, so that its LEFs are read.
NETSIM_SETTINGS ?=

$(NETSIM_NETLIST): $(NETSIM_DEF) $(LAYOUT_SETTINGS) $(NETSIM_SETTINGS)
	mkdir -p $(NETSIM_DIR)
	printf '%s\n' 'source flow/settings.tcl' 'read_lef $$tech_lef' \
	  'foreach lef $$lef_files { read_lef $$lef }' 'read_def $$::env(NETSIM_DEF)' \
	  'write_verilog -remove_cells {$(NETSIM_PHYSICAL)} $$::env(NETSIM_OUT)' > $(NETSIM_DIR)/netlist.tcl
	$(LAYOUT_ENV) $(if $(NETSIM_SETTINGS),LAYOUT_GRADE=$(abspath $(NETSIM_SETTINGS))) NETSIM_DEF=$(abspath $<) \
	  NETSIM_OUT=$(abspath $@) $(PIN) openroad -exit -no_init \
	  $(NETSIM_DIR)/netlist.tcl > $(NETSIM_DIR)/netlist.log 2>&1 || { tail -20 $(NETSIM_DIR)/netlist.log; exit 1; }

$(NETSIM_DIR)/chains.svh: scripts/chains_to_sv.py $(NETSIM_CHAINS) $(NETSIM_STITCH_REPORT)
	mkdir -p $(NETSIM_DIR)
	python3 scripts/chains_to_sv.py $(NETSIM_CHAINS) $(NETSIM_STITCH_REPORT) $@

$(NETSIM_DIR)/capture_flops.svh: scripts/chains_to_capture.py scripts/chains_to_sv.py $(NETSIM_CHAINS)
	mkdir -p $(NETSIM_DIR)
	python3 scripts/chains_to_capture.py $(NETSIM_CHAINS) $@

# Bad inputs: one flop bypassed in a copy of the netlist, and bit 0 of the
# 32-bit SRAM model's read data stuck at 1 in a copy of the kit's model.
$(NETSIM_DIR)/bad/$(TOP)_skip.v: scripts/skip_scan_flop.py $(NETSIM_NETLIST) $(NETSIM_CHAINS)
	mkdir -p $(@D)
	python3 scripts/skip_scan_flop.py $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_BAD_CHAIN) $(NETSIM_BAD_INDEX) $@

# The capture test's bad input: one flop's scan enable tied high, so that it
# takes its scan input at the capture edge. The flop must be clocked at that
# edge and its D must differ from its scan input under the bench's pattern.
NETSIM_CAPTURE_BAD_CHAIN ?= $(NETSIM_BAD_CHAIN)
NETSIM_CAPTURE_BAD_INDEX ?= $(NETSIM_BAD_INDEX)

$(NETSIM_DIR)/bad/$(TOP)_scan_enable.v: scripts/tie_scan_enable.py scripts/skip_scan_flop.py $(NETSIM_NETLIST) \
  $(NETSIM_CHAINS)
	mkdir -p $(@D)
	python3 scripts/tie_scan_enable.py $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_CAPTURE_BAD_CHAIN) \
	  $(NETSIM_CAPTURE_BAD_INDEX) $@

$(NETSIM_DIR)/bad/sram_core_stuck.v: $(NETSIM_SRAM_CORE)
	mkdir -p $(@D)
	sed 's/^assign A_DOUT=  dr_r;/assign A_DOUT = dr_r | (P_DATA_WIDTH == 32);/' $< > $@
	grep -q 'P_DATA_WIDTH == 32' $@

# Arguments of both runs: name, top, testbench, netlist, include folders, SRAM
# core model, plusargs. A good run passes only on exit 0 with its PASS line.
# The capture targets set their own verdict word and summary lines.
NETSIM_VERDICTS = SCAN|BIST|XCHECK
NETSIM_SUMMARY = chain|BIST_STATUS|IDCODE|outputs checked|ERROR
define netsim_files
printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(5)) $(addprefix -v ,$(NETSIM_CELLS)) -v $(6) $(4) $(3) \
  > $(NETSIM_DIR)/$(1).f
endef

define netsim_run
@mkdir -p $(NETSIM_DIR)
$(call netsim_files,$(1),$(2),$(3),$(4),$(5),$(6))
@start=$$(date +%s.%N); status=0; \
$(PIN) poppy sim -f $(NETSIM_DIR)/$(1).f --top $(2) $(NETSIM_OPTIONS) $(7) > $(NETSIM_DIR)/$(1).log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | awk '{ printf "%.1f", $$1 - $$3 }'); \
echo "run time $$seconds s, exit $$status" >> $(NETSIM_DIR)/$(1).log; \
grep -E '^($(NETSIM_SUMMARY))|PASS|FAIL' $(NETSIM_DIR)/$(1).log | head -40 || true; \
echo "$(1): exit $$status in $$seconds s"; \
test $$status -eq 0 && grep -qxE '($(NETSIM_VERDICTS)) PASS' $(NETSIM_DIR)/$(1).log
endef

# netsim_bad: as netsim_run, but the run must end in its FAIL line and its
# log must hold the expected finding (eighth argument).
define netsim_bad
@mkdir -p $(NETSIM_DIR)
$(call netsim_files,$(1),$(2),$(3),$(4),$(5),$(6))
@start=$$(date +%s.%N); status=0; \
$(PIN) poppy sim -f $(NETSIM_DIR)/$(1).f --top $(2) $(NETSIM_OPTIONS) $(7) > $(NETSIM_DIR)/$(1).log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | awk '{ printf "%.1f", $$1 - $$3 }'); \
echo "run time $$seconds s, exit $$status" >> $(NETSIM_DIR)/$(1).log; \
grep -E '^(BIST_STATUS|outputs checked|ERROR)|FAIL|PASS' $(NETSIM_DIR)/$(1).log | head -6 || true; \
if [ $$status -eq 0 ] || ! grep -qE '^($(NETSIM_VERDICTS)) FAIL' $(NETSIM_DIR)/$(1).log; then \
  echo "$(1): the check did not fail on its bad input"; exit 1; fi; \
if ! grep -qE '$(8)' $(NETSIM_DIR)/$(1).log; then \
  echo "$(1): failed, but without the finding '$(8)'"; exit 1; fi; \
echo "$(1): failed as it must, exit $$status in $$seconds s"
endef

.PHONY: netsim netsim-scan netsim-bist netsim-xcheck netsim-bad netsim-scan-bad netsim-bist-bad \
  netsim-xcheck-bad netsim-marks-bad netsim-capture netsim-capture-bad

netsim: netsim-scan netsim-bist netsim-xcheck

netsim-scan: $(NETSIM_NETLIST) $(NETSIM_DIR)/chains.svh
	$(call netsim_run,scan,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(NETSIM_NETLIST),$(NETSIM_DIR),\
	  $(NETSIM_SRAM_CORE))

netsim-bist: $(NETSIM_NETLIST)
	$(call netsim_run,bist,bist_netlist_tb,tests/bist/bist_netlist_tb.sv,$(NETSIM_NETLIST),tb,$(NETSIM_SRAM_CORE),\
	  $(NETSIM_MARKS) $(NETSIM_BIST_ARGS))

netsim-xcheck: $(NETSIM_NETLIST)
	$(call netsim_run,xcheck,xcheck_tb,tests/xcheck/xcheck_tb.sv,$(NETSIM_NETLIST),tb,$(NETSIM_SRAM_CORE),\
	  $(NETSIM_MARKS))

netsim-bad: netsim-scan-bad netsim-bist-bad netsim-xcheck-bad

netsim-scan-bad: $(NETSIM_DIR)/bad/$(TOP)_skip.v $(NETSIM_DIR)/chains.svh
	$(call netsim_bad,scan_bad,scan_shift_tb,tests/scan/scan_shift_tb.sv,$<,$(NETSIM_DIR),$(NETSIM_SRAM_CORE),,chain $(NETSIM_BAD_CHAIN): .*observed delay)

netsim-bist-bad: $(NETSIM_NETLIST) $(NETSIM_DIR)/bad/sram_core_stuck.v
	$(call netsim_bad,bist_bad,bist_netlist_tb,tests/bist/bist_netlist_tb.sv,$<,tb,$(NETSIM_DIR)/bad/sram_core_stuck.v,$(NETSIM_MARKS) $(NETSIM_BIST_ARGS),BIST_STATUS 0fd)

netsim-xcheck-bad: $(NETSIM_NETLIST)
	$(call netsim_bad,xcheck_no_reset,xcheck_tb,tests/xcheck/xcheck_tb.sv,$<,tb,$(NETSIM_SRAM_CORE),+inject=no_reset $(NETSIM_MARKS),reset release: tx_clk x)
	$(call netsim_bad,xcheck_x_output,xcheck_tb,tests/xcheck/xcheck_tb.sv,$<,tb,$(NETSIM_SRAM_CORE),+inject=x_tx_valid $(NETSIM_MARKS),tx_valid x)

# SCAN CAPTURE
# One pattern through every chain, one capture edge and the unload, with the
# banks set to 0 by March C- from the TAP beforehand. The bench takes the TAP
# tasks from tb/. The bad run must name the flop whose scan enable is tied,
# and find no other mismatch.
NETSIM_CAPTURE_INCLUDES = $(NETSIM_DIR) tb
netsim-capture netsim-capture-bad: NETSIM_VERDICTS = CAPTURE
netsim-capture: NETSIM_SUMMARY = chain|memory initialization|scan flops unknown|flops compared|ERROR
NETSIM_CAPTURE_FINDING := ^CAPTURE FAIL: mismatches 1, unknown 0, load errors 0, other errors 0
NETSIM_CAPTURE_FLOP = $(shell awk -v chain=$(NETSIM_CAPTURE_BAD_CHAIN) -v wanted=$(NETSIM_CAPTURE_BAD_INDEX) \
  '$$1 == "chain" {current = $$2; position = -1; next} current == chain && NF {position++; \
  if (position == wanted) print $$1}' $(NETSIM_CHAINS))

netsim-capture: $(NETSIM_NETLIST) $(NETSIM_DIR)/chains.svh $(NETSIM_DIR)/capture_flops.svh
	$(call netsim_run,capture,scan_capture_tb,tests/scan/scan_capture_tb.sv,$(NETSIM_NETLIST),\
	  $(NETSIM_CAPTURE_INCLUDES),$(NETSIM_SRAM_CORE))

netsim-capture-bad: $(NETSIM_DIR)/bad/$(TOP)_scan_enable.v $(NETSIM_DIR)/chains.svh $(NETSIM_DIR)/capture_flops.svh
	$(call netsim_bad,capture_bad,scan_capture_tb,tests/scan/scan_capture_tb.sv,$<,$(NETSIM_CAPTURE_INCLUDES),\
	  $(NETSIM_SRAM_CORE),,$(NETSIM_CAPTURE_FINDING))
	@flop='$(NETSIM_CAPTURE_FLOP)'; \
	if [ -z "$$flop" ] || ! grep -qF "mismatch: chain $(NETSIM_CAPTURE_BAD_CHAIN) position $(NETSIM_CAPTURE_BAD_INDEX) $$flop " \
	  $(NETSIM_DIR)/capture_bad.log; then \
	  echo "capture_bad: the mismatch does not name $${flop:-the flop at chain $(NETSIM_CAPTURE_BAD_CHAIN) position $(NETSIM_CAPTURE_BAD_INDEX)}"; \
	  exit 1; fi; \
	echo "capture_bad: names $$flop"

# The marks checked against the other release's values must fail: IDCODE in
# the BIST bench and REVISION in the four-state bench.
NETSIM_IDCODE_FINDING = IDCODE $(NETSIM_IDCODE), expected $(NETSIM_OTHER_IDCODE)
NETSIM_REVISION_FINDING = REVISION reads $(NETSIM_REVISION), expected $(NETSIM_OTHER_REVISION)

netsim-marks-bad: $(NETSIM_NETLIST)
	$(if $(and $(NETSIM_IDCODE),$(NETSIM_REVISION),$(NETSIM_OTHER_IDCODE),$(NETSIM_OTHER_REVISION)),,\
	  $(error netsim-marks-bad needs NETSIM_IDCODE and NETSIM_REVISION with the other release's NETSIM_OTHER_*))
	$(call netsim_bad,bist_idcode,bist_netlist_tb,tests/bist/bist_netlist_tb.sv,$<,tb,$(NETSIM_SRAM_CORE),+idcode=$(NETSIM_OTHER_IDCODE),$(NETSIM_IDCODE_FINDING))
	$(call netsim_bad,xcheck_revision,xcheck_tb,tests/xcheck/xcheck_tb.sv,$<,tb,$(NETSIM_SRAM_CORE),+idcode=$(NETSIM_IDCODE) +revision=$(NETSIM_OTHER_REVISION),$(NETSIM_REVISION_FINDING))

# REVISION 2 NETLIST
# The same checks on the revision's layout, with its own chain list and
# stitch report, and its IDCODE and REVISION.
REV2_NETSIM_DEF := $(REV2_BACKEND)/eco.def
REV2_NETSIM_DIR := $(REV2_DIR)/netsim_final
REV2_NETSIM_CHAINS := $(REV2_LAYOUT)/chains.txt
REV2_NETSIM = NETSIM_DEF=$(REV2_NETSIM_DEF) NETSIM_DIR=$(REV2_NETSIM_DIR) NETSIM_CHAINS=$(REV2_NETSIM_CHAINS) \
  NETSIM_STITCH_REPORT=$(REV2_LAYOUT)/scan_stitch.rpt NETSIM_IDCODE=24855001 NETSIM_REVISION=2 \
  NETSIM_OTHER_IDCODE=14855001 NETSIM_OTHER_REVISION=0

.PHONY: netsim-rev2 netsim-rev2-bad
netsim-rev2: $(REV2_NETSIM_DEF)
	$(MAKE) netsim $(REV2_NETSIM)

netsim-rev2-bad: $(REV2_NETSIM_DEF)
	$(MAKE) netsim-bad netsim-marks-bad $(REV2_NETSIM)

# RANDOM START
# The reset runs of the testbench from random start values, over several
# seeds in each simulator: Verilator's random values for every variable and
# poppy's two-state random start of the chip. A run passes only on exit 0
# with its BENCH PASS line and no error or failed assertion. The bad input is
# a copy of the register file whose last selection register keeps its value
# in reset. The reset runs never write that register, so a start from zeros
# hides the fault. Every bad run in both simulators must fail on that
# register's read, so a run that fails for another reason fails the target.
RANDOM_DIR := $(BUILD)/bench_random
RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_TESTS := resets reset_min
RANDOM_RTL := $(filter-out rtl/process_monitor.sv,$(RTL_FILES))
RANDOM_ERRORS := BENCH (FAIL|ERROR)|%Error|[Aa]ssertion|[Ee]rror:
RANDOM_FINDING := register 3f reads
# Plusargs of every run, such as a speed grade's clock.
RANDOM_PLUSARGS ?=

define random_bad_regs
mkdir -p $(@D)
sed "0,/value <= '0;/s//value <= (entry == SELECTED - 1) ? value : '0;/" $(1) > $@
grep -q "value <= (entry == SELECTED - 1) ? value : '0;" $@
endef

$(RANDOM_DIR)/bad/regs.sv: rtl/regs.sv
	$(call random_bad_regs,$<)

# Arguments: name, RTL files, bench files, bench folder, output folder. Both
# builds go to FOLDER/NAME, the Verilator binary and poppy's file list. The
# kit's models come first, with the bench folder's monitor model.
define random_runs_build
@mkdir -p $(5)/$(1)
@rm -f $(5)/$(1)/*.log $(5)/$(1)/failed.txt
$(PIN) verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique -I$(4) --top-module $(BENCH_TOP) \
  --Mdir $(5)/$(1)/obj -o bench $(addprefix -v ,$(patsubst tb/%,$(4)/%,$(SIM_MODELS))) $(2) $(3) \
  > $(5)/$(1)/verilator.log 2>&1 || { tail -20 $(5)/$(1)/verilator.log; exit 1; }
printf '%s\n' +define+FUNCTIONAL +incdir+$(4) $(addprefix -v ,$(patsubst tb/%,$(4)/%,$(SIM_MODELS))) $(2) $(3) \
  > $(5)/$(1)/files.f
endef

# The same arguments. The runs go to FOLDER/NAME too, and NAME/failed.txt
# holds the failed runs of each simulator.
define random_runs
$(call random_runs_build,$(1),$(2),$(3),$(4),$(5))
@failed_verilator=0; failed_poppy=0; \
for seed in $(RANDOM_SEEDS); do for test in $(RANDOM_TESTS); do for simulator in verilator poppy; do \
  log=$(5)/$(1)/$$simulator.$$test.$$seed.log; status=0; \
  if [ $$simulator = verilator ]; then \
    $(PIN) $(5)/$(1)/obj/bench +verilator+seed+$$seed +verilator+rand+reset+2 +test=$$test \
      $(RANDOM_PLUSARGS) > $$log 2>&1 || status=$$?; \
  else \
    $(PIN) poppy sim -f $(5)/$(1)/files.f --top $(BENCH_TOP) --threads $(THREADS) --seed $$seed \
      --two-state=random:$$seed --two-state-module $(TOP) +test=$$test $(RANDOM_PLUSARGS) > $$log 2>&1 || status=$$?; \
  fi; \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '$(RANDOM_ERRORS)' $$log; then \
    result=pass; \
  else \
    result="FAIL (exit $$status) $$(grep -m1 -E '$(RANDOM_ERRORS)' $$log || true)"; \
    if [ $$simulator = verilator ]; then failed_verilator=$$((failed_verilator + 1)); \
    else failed_poppy=$$((failed_poppy + 1)); fi; \
  fi; \
  echo "$(1) $$simulator test=$$test seed=$$seed: $$result"; \
done; done; done; \
echo "$$failed_verilator $$failed_poppy" > $(5)/$(1)/failed.txt; \
echo "$(1): failed runs, verilator $$failed_verilator, poppy $$failed_poppy"
endef

# Argument: the runs' folder. Every run must pass.
define random_passed
read verilator poppy < $(1)/failed.txt; test $$verilator -eq 0 -a $$poppy -eq 0
endef

# Argument: the bad runs' folder. Every run in both simulators must fail, on
# the kept register's read.
define random_failed
read verilator poppy < $(1)/failed.txt; \
  if [ $$verilator -eq 0 ] || [ $$poppy -eq 0 ]; then \
    echo "$@: a simulator passed the register file with a selection register kept in reset"; \
    exit 1; fi
@runs=$$(( $(words $(RANDOM_SEEDS)) * $(words $(RANDOM_TESTS)) )); \
for simulator in verilator poppy; do \
  found=$$({ grep -l '$(RANDOM_FINDING)' $(1)/$$simulator.*.*.log || true; } | wc -l); \
  if [ $$found -ne $$runs ]; then \
    echo "$@: $$found of $$runs $$simulator runs fail with '$(RANDOM_FINDING)'"; exit 1; fi; \
done
@echo "$@: failed as it must"
endef

.PHONY: bench-random bench-random-bad bench-random-rev2 bench-random-rev2-bad

bench-random:
	$(call random_runs,good,$(RANDOM_RTL),$(BENCH_FILES),tb,$(RANDOM_DIR))
	$(call random_passed,$(RANDOM_DIR)/good)

bench-random-bad: $(RANDOM_DIR)/bad/regs.sv
	$(call random_runs,bad,$(subst rtl/regs.sv,$(RANDOM_DIR)/bad/regs.sv,$(RANDOM_RTL)),$(BENCH_FILES),tb,$(RANDOM_DIR))
	$(call random_failed,$(RANDOM_DIR)/bad)

# REVISION 2 RANDOM START
# The same runs on the revision's copy of the RTL and testbench, whose file
# lists are read from the copy's design.json once make has written it.
REV2_RANDOM_DIR := $(REV2_DIR)/bench_random
rev2_design_list = $(shell python3 -c 'import json; d = json.load(open("$(REV2_SRC)/design.json")); print(" ".join($(1)))')
REV2_RANDOM_RTL = $(filter-out $(REV2_SRC)/rtl/process_monitor.sv,$(call rev2_design_list,d["files"]))
REV2_BENCH_FILES = $(call rev2_design_list,d["bench"]["files"])

$(REV2_RANDOM_DIR)/bad/regs.sv: $(REV2_SRC)/design.json
	$(call random_bad_regs,$(REV2_SRC)/rtl/regs.sv)

bench-random-rev2: $(REV2_SRC)/design.json
	$(call random_runs,good,$(REV2_RANDOM_RTL),$(REV2_BENCH_FILES),$(REV2_SRC)/tb,$(REV2_RANDOM_DIR))
	$(call random_passed,$(REV2_RANDOM_DIR)/good)

bench-random-rev2-bad: $(REV2_SRC)/design.json $(REV2_RANDOM_DIR)/bad/regs.sv
	$(call random_runs,bad,$(subst $(REV2_SRC)/rtl/regs.sv,$(REV2_RANDOM_DIR)/bad/regs.sv,$(REV2_RANDOM_RTL)),\
	  $(REV2_BENCH_FILES),$(REV2_SRC)/tb,$(REV2_RANDOM_DIR))
	$(call random_failed,$(REV2_RANDOM_DIR)/bad)

# SPI MISO MUTANT
# A copy of the SPI slave whose transmit window opens one bit early
# (data_phase from bit count 7) must fail the spi run in both simulators on
# spi_miso at bit 16, the last address bit, of the read that follows a read
# cut short. spi-mutant-bad runs the same check on an unchanged copy, which
# the check must reject.
SPI_MUTANT_DIR := $(BUILD)/spi_mutant
SPI_MUTANT_FINDING := spi_miso 1 at bit 16 of a *read
SPI_MUTANT_SED := s/assign data_phase = !write \&\& (bit_count >= 5'd8)/assign data_phase = !write \&\& (bit_count >= 5'd7)/

$(SPI_MUTANT_DIR)/early/spi_slave.sv: rtl/spi_slave.sv
	@mkdir -p $(@D)
	sed "$(SPI_MUTANT_SED)" $< > $@
	grep -q "bit_count >= 5'd7" $@

$(SPI_MUTANT_DIR)/unchanged/spi_slave.sv: rtl/spi_slave.sv
	@mkdir -p $(@D)
	cp $< $@

# spi_mutant_runs,NAME: the spi run on the copy in NAME/ in both simulators;
# NAME/caught.txt holds the runs that failed on spi_miso at bit 16 and all runs.
define spi_mutant_runs
$(call random_runs_build,$(1),$(subst rtl/spi_slave.sv,$(SPI_MUTANT_DIR)/$(1)/spi_slave.sv,$(RANDOM_RTL)),\
  $(BENCH_FILES),tb,$(SPI_MUTANT_DIR))
@caught=0; runs=0; \
for simulator in verilator poppy; do \
  log=$(SPI_MUTANT_DIR)/$(1)/$$simulator.spi.log; status=0; runs=$$((runs + 1)); \
  if [ $$simulator = verilator ]; then \
    $(PIN) $(SPI_MUTANT_DIR)/$(1)/obj/bench +verilator+seed+1 +test=spi > $$log 2>&1 || status=$$?; \
  else \
    $(PIN) poppy sim -f $(SPI_MUTANT_DIR)/$(1)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
      +test=spi > $$log 2>&1 || status=$$?; \
  fi; \
  if grep -q '$(SPI_MUTANT_FINDING)' $$log; then \
    result="caught: $$(grep -m1 '$(SPI_MUTANT_FINDING)' $$log)"; caught=$$((caught + 1)); \
  elif [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '$(RANDOM_ERRORS)' $$log; then \
    result=passed; \
  else \
    result="failed otherwise: $$(grep -m1 -E '$(RANDOM_ERRORS)' $$log || echo exit $$status)"; \
  fi; \
  echo "$(1) $$simulator spi: $$result"; \
done; \
echo "$$caught $$runs" > $(SPI_MUTANT_DIR)/$(1)/caught.txt
endef

define spi_mutant_verdict
read caught runs < $(SPI_MUTANT_DIR)/$(1)/caught.txt; \
  echo "spi mutant $(1): $$caught of $$runs runs caught on spi_miso at bit 16"; test $$caught -eq $$runs
endef

.PHONY: spi-mutant spi-mutant-bad
spi-mutant: $(SPI_MUTANT_DIR)/early/spi_slave.sv
	$(call spi_mutant_runs,early)
	@$(call spi_mutant_verdict,early)

spi-mutant-bad: $(SPI_MUTANT_DIR)/unchanged/spi_slave.sv
	$(call spi_mutant_runs,unchanged)
	@if ( $(call spi_mutant_verdict,unchanged) ); then echo "$@: the check passed the unchanged SPI slave"; exit 1; fi
	@echo "$@: failed as it must"
