# POWER STIMULUS
# poppy runs the stimulus of the power report. The testbench's workload runs
# on the RTL with a value dump over its pass window, from which
# scripts/vcd_changes.py takes each register group's share of clock cycles
# in which its value changes. The same workload and the idle stimulus of
# tests/power run on a netlist with a value dump of the chip over the pass
# window and the idle window, which the power report reads with read_vcd
# (scope humahuaca_tb/dut or power_idle_tb/dut). The pass window comes from
# an RTL run, and every dump run must report the same window.
#
# Revision 2's patched copy of the RTL and testbench is the default source.
# A level names its own copy of the RTL and testbench (POWER_SRC), its
# netlists (POWER_NETLIST for the dumps, POWER_CHANGES_NETLIST for the
# register groups) and a name for its results (POWER_NAME):
#   make power-virus-vcd POWER_NAME=lp POWER_SRC=build/lp/src NETLIST=...

POWER_SIM_DIR := $(BUILD)/lp/activity
POWER_TABLE_DIR := $(BUILD)/lp/power
POWER_NAME ?= rev2
POWER_SRC ?= $(BUILD)/lp/rev2ref
POWER_NETLIST ?= $(if $(NETLIST),$(NETLIST),$(REV2_BACKEND)/eco.v)
POWER_CHANGES_NETLIST ?= $(REV2_BACKEND)/eco.v
POWER_SEED ?= 1
POWER_RUN_DIR = $(POWER_SIM_DIR)/$(POWER_NAME)
POWER_OPTIONS = --threads $(THREADS) --seed $(POWER_SEED)
POWER_NETLIST_OPTIONS := -nospecify --timescale 1ns/1ps

# The copy's RTL and bench files, from its design.json, without the
# monitor's RTL, which its behavioral model replaces.
define power_copy_files
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(f for f in d["files"] + d["bench"]["files"] if not f.endswith("/process_monitor.sv")))' \
  $(POWER_SRC)/design.json
endef

# Arguments: file list, top, log, plusargs. The run's status is kept.
define power_sim
start=$$(date +%s.%N); status=0; \
$(PIN) poppy sim -f $(1) --top $(2) $(POWER_OPTIONS) $(4) > $(3) 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | awk '{ printf "%.1f", $$1 - $$3 }'); \
echo "run time $$seconds s, exit $$status" >> $(3); \
tail -1 $(3)
endef

# Arguments: log, verdict line. A good run ends with exit 0 and its verdict.
define power_passed
tail -1 $(1) | grep -q ', exit 0$$' && grep -qx '$(2)' $(1) || { echo "$(1): the run did not pass"; exit 1; }
endef

# Argument: log. The window that a run prints must be the one dumped.
define power_window_check
read from to < $(POWER_RUN_DIR)/window.txt; \
grep -qx "FIGURE pass_start_ns $$from" $(1) && grep -qx "FIGURE pass_end_ns $$to" $(1) \
  || { echo "$(1): the run's pass window is not $$from to $$to ns"; exit 1; }
endef

# INPUTS
# The netlists' default lies in a later include, so those prerequisites are
# expanded a second time.
$(POWER_RUN_DIR)/rtl.inputs: $(POWER_SRC)/sources.sha256 FORCE
	$(call content_stamp,$< $(SIM_MODELS) tests/power/power_window.sv tests/power/power_idle_tb.sv,poppy --version)

$(POWER_RUN_DIR)/netlist.inputs: $(POWER_SRC)/sources.sha256 $$(POWER_NETLIST) FORCE
	$(call content_stamp,$< $(POWER_NETLIST) $(NETSIM_CELLS) $(NETSIM_SRAM_CORE) tests/power/power_window.sv \
	  tests/power/power_idle_tb.sv,poppy --version)

$(POWER_RUN_DIR)/rtl.f: $(POWER_RUN_DIR)/rtl.inputs
	{ printf '%s\n' +define+FUNCTIONAL +incdir+$(POWER_SRC)/tb $(addprefix -v ,$(SIM_MODELS)); \
	  $(power_copy_files); } > $@

$(POWER_RUN_DIR)/netlist.f: $(POWER_RUN_DIR)/netlist.inputs
	{ printf '%s\n' +define+FUNCTIONAL +incdir+$(POWER_SRC)/tb $(addprefix -v ,$(NETSIM_CELLS)) -v $(NETSIM_SRAM_CORE) \
	  $(POWER_NETLIST); $(power_copy_files) | grep -v '^$(POWER_SRC)/rtl/'; } > $@

# PASS WINDOW
$(POWER_RUN_DIR)/window.txt: $(POWER_RUN_DIR)/rtl.f
	@$(call power_sim,$<,humahuaca_tb,$(POWER_RUN_DIR)/workload_rtl.log,+test=workload)
	@$(call power_passed,$(POWER_RUN_DIR)/workload_rtl.log,BENCH PASS)
	sed -n 's/^FIGURE pass_start_ns //p; s/^FIGURE pass_end_ns //p' $(POWER_RUN_DIR)/workload_rtl.log | paste -sd ' ' > $@
	test $$(wc -w < $@) -eq 2
	cat $@

# REGISTER CHANGE SHARES
# The RTL dump holds the elements of unpacked arrays too (+vcd_arrays).
$(POWER_RUN_DIR)/workload_rtl.vcd: $(POWER_RUN_DIR)/window.txt
	@read from to < $<; \
	$(call power_sim,$(POWER_RUN_DIR)/rtl.f tests/power/power_window.sv,humahuaca_tb --top power_window,\
	  $(POWER_RUN_DIR)/workload_dump_rtl.log,+test=workload +vcd_arrays +power_vcd=$@ +power_from_ns=$$from \
	  +power_to_ns=$$to)
	@$(call power_passed,$(POWER_RUN_DIR)/workload_dump_rtl.log,BENCH PASS)
	@$(call power_window_check,$(POWER_RUN_DIR)/workload_dump_rtl.log)

$(POWER_SIM_DIR)/changes_$(POWER_NAME).csv: $(POWER_RUN_DIR)/workload_rtl.vcd scripts/vcd_changes.py \
  $$(POWER_CHANGES_NETLIST)
	read from to < $(POWER_RUN_DIR)/window.txt; \
	python3 scripts/vcd_changes.py --netlist $(POWER_CHANGES_NETLIST) --vcd $< --scope humahuaca_tb.dut \
	  --from-ns $$from --to-ns $$to --out $@ --report $(POWER_SIM_DIR)/changes_$(POWER_NAME).txt
	mkdir -p $(POWER_TABLE_DIR)
	cp $@ $(POWER_TABLE_DIR)/

.PHONY: power-changes power-changes-rev2 power-changes-case
power-changes: $(POWER_SIM_DIR)/changes_$(POWER_NAME).csv

power-changes-rev2:
	$(MAKE) power-changes POWER_NAME=rev2

# The script must fail on copies of the dump without the core clock and
# without one register of the CORDIC.
POWER_CASE_DIR = $(POWER_RUN_DIR)/case
define power_drop_var
awk -v drop='$(1)' '/^\$$scope/ {scope[++depth] = $$3} /^\$$upscope/ {depth--} \
  /^\$$var/ {path = ""; for (i = 1; i <= depth; i++) path = path scope[i] "."; if (path $$5 == drop) next} \
  {print}' $(2) > $(3)
endef

define power_changes_bad
read from to < $(POWER_RUN_DIR)/window.txt; \
if python3 scripts/vcd_changes.py --netlist $(POWER_CHANGES_NETLIST) --vcd $(1) --scope humahuaca_tb.dut \
  --from-ns $$from --to-ns $$to --out $(POWER_CASE_DIR)/changes.csv > $(POWER_CASE_DIR)/changes.log 2>&1; then \
  echo "vcd_changes passed $(1)"; exit 1; fi; \
cat $(POWER_CASE_DIR)/changes.log; grep -qF '$(2)' $(POWER_CASE_DIR)/changes.log
endef

power-changes-case: $(POWER_RUN_DIR)/workload_rtl.vcd
	mkdir -p $(POWER_CASE_DIR)
	$(call power_drop_var,humahuaca_tb.dut.clk,$<,$(POWER_CASE_DIR)/no_clock.vcd)
	$(call power_changes_bad,$(POWER_CASE_DIR)/no_clock.vcd,FAIL the VCD has no clock clk at humahuaca_tb.dut.clk)
	$(call power_drop_var,humahuaca_tb.dut.u_core.u_cordic.stage_vector[3],$<,$(POWER_CASE_DIR)/no_register.vcd)
	$(call power_changes_bad,$(POWER_CASE_DIR)/no_register.vcd,FAIL the VCD has no register u_core.u_cordic.stage_vector[3])
	rm -f $(POWER_CASE_DIR)/no_clock.vcd $(POWER_CASE_DIR)/no_register.vcd
	@echo "power-changes-case: failed as it must on both copies"

# NETLIST VIRUS
# The dump ends at the window's end, where scripts/vcd_window.py cuts it.
$(POWER_RUN_DIR)/virus.vcd: $(POWER_RUN_DIR)/netlist.f $(POWER_RUN_DIR)/window.txt scripts/vcd_window.py
	@read from to < $(POWER_RUN_DIR)/window.txt; \
	$(call power_sim,$< tests/power/power_window.sv,humahuaca_tb --top power_window,\
	  $(POWER_RUN_DIR)/workload_netlist.log,$(POWER_NETLIST_OPTIONS) +test=workload +power_vcd=$@ +power_from_ns=$$from \
	  +power_to_ns=$$to)
	@$(call power_passed,$(POWER_RUN_DIR)/workload_netlist.log,BENCH PASS)
	@$(call power_window_check,$(POWER_RUN_DIR)/workload_netlist.log)
	read from to < $(POWER_RUN_DIR)/window.txt; python3 scripts/vcd_window.py $@ --from-ns $$from --to-ns $$to \
	  --running humahuaca_tb.dut.clk

.PHONY: power-virus-vcd power-virus-vcd-rev2
power-virus-vcd: $(POWER_RUN_DIR)/virus.vcd

power-virus-vcd-rev2:
	$(MAKE) power-virus-vcd POWER_NAME=rev2

# IDLE
# The run passes on IDLE PASS, and its dump must keep rx_valid, tck and the
# SPI pins flat while clk and rx_clk toggle.
POWER_IDLE_PINS = --flat $(1).rx_valid --flat $(1).tck --flat $(1).spi_cs_n --flat $(1).spi_sclk \
  --running $(1).clk --running $(1).rx_clk

# Arguments: file list, log, dump, extra plusargs.
define power_idle_run
$(call power_sim,$(1),power_idle_tb,$(2),$(4) +power_vcd=$(strip $(3)))
endef

define power_idle_window
from=$$(sed -n 's/^FIGURE idle_start_ns //p' $(2)); to=$$(sed -n 's/^FIGURE idle_end_ns //p' $(2)); \
python3 scripts/vcd_window.py $(1) --from-ns $$from --to-ns $$to $(call POWER_IDLE_PINS,power_idle_tb.dut)
endef

$(POWER_RUN_DIR)/idle.vcd: $(POWER_RUN_DIR)/netlist.f scripts/vcd_window.py
	@$(call power_idle_run,$(POWER_RUN_DIR)/netlist.f tests/power/power_idle_tb.sv,$(POWER_RUN_DIR)/idle_netlist.log,$@,\
	  $(POWER_NETLIST_OPTIONS))
	@$(call power_passed,$(POWER_RUN_DIR)/idle_netlist.log,IDLE PASS)
	grep -E "^(FIGURE|window|  )" $(POWER_RUN_DIR)/idle_netlist.log
	$(call power_idle_window,$@,$(POWER_RUN_DIR)/idle_netlist.log)

$(POWER_RUN_DIR)/idle_rtl.vcd: $(POWER_RUN_DIR)/rtl.f scripts/vcd_window.py
	@$(call power_idle_run,$(POWER_RUN_DIR)/rtl.f tests/power/power_idle_tb.sv,$(POWER_RUN_DIR)/idle_rtl.log,$@,\
	  +vcd_arrays)
	@$(call power_passed,$(POWER_RUN_DIR)/idle_rtl.log,IDLE PASS)
	grep -E "^(FIGURE|window|  )" $(POWER_RUN_DIR)/idle_rtl.log
	$(call power_idle_window,$@,$(POWER_RUN_DIR)/idle_rtl.log)

# The registers that still change at idle, from the RTL dump. tck has no
# edge there, so its registers must hold.
$(POWER_SIM_DIR)/idle_changes_$(POWER_NAME).csv: $(POWER_RUN_DIR)/idle_rtl.vcd scripts/vcd_changes.py \
  $$(POWER_CHANGES_NETLIST)
	from=$$(sed -n 's/^FIGURE idle_start_ns //p' $(POWER_RUN_DIR)/idle_rtl.log); \
	to=$$(sed -n 's/^FIGURE idle_end_ns //p' $(POWER_RUN_DIR)/idle_rtl.log); \
	python3 scripts/vcd_changes.py --netlist $(POWER_CHANGES_NETLIST) --vcd $< --scope power_idle_tb.dut \
	  --from-ns $$from --to-ns $$to --stopped tck --out $@ --report $(POWER_SIM_DIR)/idle_changes_$(POWER_NAME).txt
	awk -F, 'NR > 1 && $$4 > 0 {print "changes at idle: " $$0}' $@

.PHONY: power-idle-vcd power-idle-vcd-rev2 power-idle-rtl power-idle-case
power-idle-vcd: $(POWER_RUN_DIR)/idle.vcd

power-idle-vcd-rev2:
	$(MAKE) power-idle-vcd POWER_NAME=rev2

power-idle-rtl: $(POWER_SIM_DIR)/idle_changes_$(POWER_NAME).csv

# A frame sent inside the window must fail the run, and its dump must fail
# the check of the flat pins.
power-idle-case: $(POWER_RUN_DIR)/rtl.f scripts/vcd_window.py
	mkdir -p $(POWER_CASE_DIR)
	@$(call power_idle_run,$< tests/power/power_idle_tb.sv,$(POWER_CASE_DIR)/idle_frame.log,\
	  $(POWER_CASE_DIR)/idle_frame.vcd,+inject=frame)
	@if tail -1 $(POWER_CASE_DIR)/idle_frame.log | grep -q ', exit 0$$' || grep -qx "IDLE PASS" $(POWER_CASE_DIR)/idle_frame.log \
	  || ! grep -qx "IDLE FAIL" $(POWER_CASE_DIR)/idle_frame.log \
	  || ! grep -q "rx_valid or rx_data moved in the window" $(POWER_CASE_DIR)/idle_frame.log; then \
	  echo "power-idle-case: the idle check did not refuse a frame in the window"; exit 1; fi
	grep -E "BENCH ERROR|IDLE FAIL" $(POWER_CASE_DIR)/idle_frame.log
	@if $(call power_idle_window,$(POWER_CASE_DIR)/idle_frame.vcd,$(POWER_CASE_DIR)/idle_frame.log) \
	  > $(POWER_CASE_DIR)/idle_window.log 2>&1; then \
	  echo "power-idle-case: the dump check passed a window with a frame"; exit 1; fi
	cat $(POWER_CASE_DIR)/idle_window.log
	grep -q "FAIL power_idle_tb.dut.rx_valid changes" $(POWER_CASE_DIR)/idle_window.log
	rm -f $(POWER_CASE_DIR)/idle_frame.vcd
	@echo "power-idle-case: failed as it must"

# LEVEL NETLISTS
# The level's dumps run its own copy on netlists that the release's netlist
# rule writes from its layouts: the final layout, the layout after the
# clock stage for the trial, and a copy of the final netlist in which every
# clock gate that revision 2's final netlist lacks has its enable tied high.
# The dumps of that copy give the power of the level with its new gates
# stuck open, which changes no function, so its workload must still pass.
POWER_LP_NETLISTS := $(POWER_SIM_DIR)/netlists
POWER_LP_FINAL_DEF ?= $(LP_BACKEND)/eco.def
POWER_LP_TRIAL_DEF ?= $(LP_BACKEND)/cts.def
POWER_OPEN_REFERENCE ?= $(REV2_BACKEND)/eco.v
POWER_LP_FINAL_NETLIST = $(POWER_LP_NETLISTS)/final/$(TOP).v
POWER_LP_TRIAL_NETLIST = $(POWER_LP_NETLISTS)/trial/$(TOP).v
POWER_LP_OPEN_NETLIST = $(POWER_LP_NETLISTS)/open/$(TOP).v

ifneq ($(NETSIM_DIR),$(POWER_LP_NETLISTS)/final)
$(POWER_LP_FINAL_NETLIST): $(POWER_LP_FINAL_DEF)
	$(MAKE) $@ NETSIM_DEF=$< NETSIM_DIR=$(@D)
endif

ifneq ($(NETSIM_DIR),$(POWER_LP_NETLISTS)/trial)
$(POWER_LP_TRIAL_NETLIST): $(POWER_LP_TRIAL_DEF)
	$(MAKE) $@ NETSIM_DEF=$< NETSIM_DIR=$(@D)
endif

# A gate can be left out of the open copy by a pattern of its instance.
POWER_OPEN_KEEP ?=

# The copy is written again on every run and kept only where it changed.
$(POWER_LP_OPEN_NETLIST): tests/power/gates_open.py $(POWER_LP_FINAL_NETLIST) $$(POWER_OPEN_REFERENCE) FORCE
	mkdir -p $(@D)
	python3 tests/power/gates_open.py $(POWER_LP_FINAL_NETLIST) $(POWER_OPEN_REFERENCE) $@.new \
	  $(foreach pattern,$(POWER_OPEN_KEEP),--keep '$(pattern)') --report $(@D)/gates_open.txt
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The copy must refuse a reference that has every gate of the netlist.
.PHONY: power-open-case
power-open-case: $(POWER_LP_FINAL_NETLIST)
	mkdir -p $(POWER_LP_NETLISTS)/case
	@if python3 tests/power/gates_open.py $< $< $(POWER_LP_NETLISTS)/case/open.v \
	  --report $(POWER_LP_NETLISTS)/case/gates_open.txt > $(POWER_LP_NETLISTS)/case/open.log 2>&1; then \
	  echo "power-open-case: a reference with every gate passed"; exit 1; fi
	cat $(POWER_LP_NETLISTS)/case/open.log
	grep -q "FAIL the netlist has no clock gate that the reference lacks" $(POWER_LP_NETLISTS)/case/open.log

# LEVEL DUMPS
# Each takes the pass window from the level's own RTL run of the workload,
# in a make of its own name, which defines the dump rules for its folder.
POWER_LP_SRC ?= $(LP_SRC)

# power_level_dumps,NAME,NETLIST
define power_level_dumps
ifneq ($(POWER_NAME),$(1))
$(POWER_SIM_DIR)/$(1)/virus.vcd $(POWER_SIM_DIR)/$(1)/idle.vcd: $(2) FORCE
	$$(MAKE) $$@ POWER_NAME=$(1) POWER_SRC=$$(POWER_LP_SRC) POWER_NETLIST=$(2)
endif
endef

$(eval $(call power_level_dumps,lp,$(POWER_LP_FINAL_NETLIST)))
$(eval $(call power_level_dumps,lp_open,$(POWER_LP_OPEN_NETLIST)))
$(eval $(call power_level_dumps,lp_trial,$(POWER_LP_TRIAL_NETLIST)))

.PHONY: power-vcd-lp
power-vcd-lp: $(foreach name,lp lp_open,$(POWER_SIM_DIR)/$(name)/virus.vcd $(POWER_SIM_DIR)/$(name)/idle.vcd) \
  $(POWER_SIM_DIR)/lp_trial/virus.vcd
