# POWER REPORT
# openroad takes each cell's power at the typical corner from a layout, its
# parasitics and the activity of one run (scripts/power_report.tcl), and
# scripts/power_table.py splits it by unit and class, checks it and writes
# doc/power_table.rst. laypnr's timer has no sta::set_power_pin_activity,
# which the sign-off's activity file calls, and with that setter written
# over set_power_activity it put revision 2 at 37.59 mW against the
# sign-off's 45.35 mW (the flops' internal power 12.38 against 19.24 mW).
# openroad gives the sign-off's figure, so the report runs there.

POWER_REPORT_DIR := $(BUILD)/lp/power
POWER_REPORT_THREADS := 4
POWER_REPORT_SDC := constraints/func.sdc
POWER_REPORT_INPUTS := scripts/power_report.tcl flow/settings.tcl $(POWER_REPORT_SDC) constraints/humahuaca.sdc \
  $(MONITOR_LEF) views/process_monitor.lib
POWER_REPORT_CORNER := typ_1p20V_25C

# A placed layout, whose parasitics openroad estimates, is reported on one
# thread. On four, the trial's clock buffers and flops came out between
# 5 mW and 1e28 W each, different on every run, where one thread gives
# 0.03 mW for the same buffer. Runs with a SPEF agree with the sign-off on
# four.
power_report_threads = $(if $(1),$(POWER_REPORT_THREADS),1)

# Arguments: folder, DEF, SPEF (empty for a placed layout), activity file,
# VCD, its scope.
define power_report
@mkdir -p $(1)
$(LAYOUT_ENV) POWER_REPORT_OUT=$(abspath $(1)) POWER_REPORT_DEF=$(abspath $(2)) \
  POWER_REPORT_SPEF=$(if $(3),$(abspath $(3))) POWER_REPORT_ACTIVITY=$(if $(4),$(abspath $(4))) \
  POWER_REPORT_VCD=$(if $(5),$(abspath $(5))) POWER_REPORT_VCD_SCOPE=$(6) \
  POWER_REPORT_SDC=$(abspath $(POWER_REPORT_SDC)) $(PIN) openroad -threads $(call power_report_threads,$(3)) \
  -no_splash -no_init -exit scripts/power_report.tcl > $(1)/report.log 2>&1 || { tail -20 $(1)/report.log; exit 1; }
grep -qx "POWER REPORT DONE" $(1)/report.log
endef

# RUNS
# Each run names its layout, parasitics, activity (the sign-off's file, or a
# VCD and the scope of the chip in it), a label for the tables and the
# checks of scripts/power_table.py. A reference report fails the run beyond
# 1% of its power_mw, and a compared one is only shown. Revision 2's inputs
# are those of make signoff and the level's those of make signoff-lp; point
# POWER_REPORT_REV2_DEF, POWER_REPORT_REV2_SIGNOFF, POWER_REPORT_LP_DEF and
# POWER_REPORT_LP_SIGNOFF at other builds to report other runs.
POWER_REPORT_REV2_DEF ?= $(REV2_BACKEND)/eco.def
POWER_REPORT_REV2_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_rev2
POWER_REPORT_REV2_SPEF = $(POWER_REPORT_REV2_SIGNOFF)/parasitics/$(POWER_REPORT_CORNER).spef
POWER_REPORT_REV2_NAME ?= make signoff's

POWER_REPORT_DEF_rev2_virus = $(POWER_REPORT_REV2_DEF)
POWER_REPORT_SPEF_rev2_virus = $(POWER_REPORT_REV2_SPEF)
POWER_REPORT_ACTIVITY_rev2_virus = $(POWER_REPORT_REV2_SIGNOFF)/activity/activity.tcl
POWER_REPORT_LABEL_rev2_virus = revision 2, $(POWER_REPORT_REV2_NAME) layout of {modified}, sign-off activity \
  of that run
POWER_REPORT_REFERENCE_rev2_virus = $(POWER_REPORT_REV2_SIGNOFF)/report.json

POWER_REPORT_DEF_rev2_netlist = $(POWER_REPORT_REV2_DEF)
POWER_REPORT_SPEF_rev2_netlist = $(POWER_REPORT_REV2_SPEF)
POWER_REPORT_VCD_rev2_netlist = $(POWER_SIM_DIR)/rev2/virus.vcd
POWER_REPORT_SCOPE_rev2_netlist = humahuaca_tb/dut
POWER_REPORT_LABEL_rev2_netlist = revision 2, $(POWER_REPORT_REV2_NAME) layout of {modified}, our netlist run \
  of the workload
POWER_REPORT_COMPARE_rev2_netlist = $(POWER_REPORT_REV2_SIGNOFF)/report.json

POWER_REPORT_DEF_rev2_idle = $(POWER_REPORT_REV2_DEF)
POWER_REPORT_SPEF_rev2_idle = $(POWER_REPORT_REV2_SPEF)
POWER_REPORT_VCD_rev2_idle = $(POWER_SIM_DIR)/rev2/idle.vcd
POWER_REPORT_SCOPE_rev2_idle = power_idle_tb/dut
POWER_REPORT_LABEL_rev2_idle = revision 2, $(POWER_REPORT_REV2_NAME) layout of {modified}, our netlist run at idle

# The level's final layout with the parasitics and activity of its own
# sign-off run, its netlist runs of the workload and of idle, and the same
# two with every new clock gate held open.
POWER_REPORT_LP_DEF ?= $(LP_BACKEND)/eco.def
POWER_REPORT_LP_SIGNOFF ?= $(LP_SIGNOFF_DIR)
POWER_REPORT_LP_SPEF = $(POWER_REPORT_LP_SIGNOFF)/parasitics/$(POWER_REPORT_CORNER).spef
POWER_REPORT_LP_NAME ?= make signoff-lp's

POWER_REPORT_DEF_lp_virus = $(POWER_REPORT_LP_DEF)
POWER_REPORT_SPEF_lp_virus = $(POWER_REPORT_LP_SPEF)
POWER_REPORT_ACTIVITY_lp_virus = $(POWER_REPORT_LP_SIGNOFF)/activity/activity.tcl
POWER_REPORT_LABEL_lp_virus = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout of {modified}, sign-off activity of run \
  $(POWER_REPORT_LP_SIGNOFF)
POWER_REPORT_REFERENCE_lp_virus = $(POWER_REPORT_LP_SIGNOFF)/report.json

POWER_REPORT_DEF_lp_netlist = $(POWER_REPORT_LP_DEF)
POWER_REPORT_SPEF_lp_netlist = $(POWER_REPORT_LP_SPEF)
POWER_REPORT_VCD_lp_netlist = $(POWER_SIM_DIR)/lp/virus.vcd
POWER_REPORT_SCOPE_lp_netlist = humahuaca_tb/dut
POWER_REPORT_LABEL_lp_netlist = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout of {modified}, our netlist run \
  of the workload
POWER_REPORT_COMPARE_lp_netlist = $(POWER_REPORT_LP_SIGNOFF)/report.json

POWER_REPORT_DEF_lp_idle = $(POWER_REPORT_LP_DEF)
POWER_REPORT_SPEF_lp_idle = $(POWER_REPORT_LP_SPEF)
POWER_REPORT_VCD_lp_idle = $(POWER_SIM_DIR)/lp/idle.vcd
POWER_REPORT_SCOPE_lp_idle = power_idle_tb/dut
POWER_REPORT_LABEL_lp_idle = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout of {modified}, our netlist run at idle

POWER_REPORT_DEF_lp_open = $(POWER_REPORT_LP_DEF)
POWER_REPORT_SPEF_lp_open = $(POWER_REPORT_LP_SPEF)
POWER_REPORT_VCD_lp_open = $(POWER_SIM_DIR)/lp_open/virus.vcd
POWER_REPORT_SCOPE_lp_open = humahuaca_tb/dut
POWER_REPORT_LABEL_lp_open = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout of {modified}, our netlist run \
  of the workload with the new gates open
POWER_REPORT_COMPARE_lp_open = $(POWER_REPORT_LP_SIGNOFF)/report.json

POWER_REPORT_DEF_lp_open_idle = $(POWER_REPORT_LP_DEF)
POWER_REPORT_SPEF_lp_open_idle = $(POWER_REPORT_LP_SPEF)
POWER_REPORT_VCD_lp_open_idle = $(POWER_SIM_DIR)/lp_open/idle.vcd
POWER_REPORT_SCOPE_lp_open_idle = power_idle_tb/dut
POWER_REPORT_LABEL_lp_open_idle = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout of {modified}, our netlist run \
  at idle with the new gates open

# The level's trial: its layout after the clock stage, with parasitics
# estimated from the placement, and the netlist run of that layout.
POWER_REPORT_LP_TRIAL_DEF ?= $(LP_BACKEND)/cts.def
POWER_REPORT_DEF_lp_trial = $(POWER_REPORT_LP_TRIAL_DEF)
POWER_REPORT_VCD_lp_trial = $(POWER_SIM_DIR)/lp_trial/virus.vcd
POWER_REPORT_SCOPE_lp_trial = humahuaca_tb/dut
POWER_REPORT_LABEL_lp_trial = humahuaca_lp, $(POWER_REPORT_LP_NAME) layout after the clock stage of \
  {modified}, placement parasitics, our netlist run of the workload
POWER_REPORT_COMPARE_lp_trial = $(POWER_REPORT_LP_SIGNOFF)/report.json

power_report_files = $(POWER_REPORT_DEF_$(1)) $(POWER_REPORT_SPEF_$(1)) $(POWER_REPORT_ACTIVITY_$(1)) \
  $(POWER_REPORT_VCD_$(1)) $(POWER_REPORT_REFERENCE_$(1)) $(POWER_REPORT_COMPARE_$(1))

# The report is redone when its inputs change, and the analysis also when
# scripts/power_table.py does.
$(POWER_REPORT_DIR)/%/inputs.sha256: $$(call power_report_files,$$*) FORCE
	$(call content_stamp,$(POWER_REPORT_INPUTS) $(call power_report_files,$*),\
	  { openroad -version; echo '$(POWER_REPORT_SCOPE_$*)'; $(if $(POWER_REPORT_SPEF_$*),,echo 'one thread';) })

$(POWER_REPORT_DIR)/%/label.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "$(POWER_REPORT_LABEL_$*)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PRECIOUS: $(POWER_REPORT_DIR)/%/inputs.sha256 $(POWER_REPORT_DIR)/%/label.txt $(POWER_REPORT_DIR)/%/run.txt
$(POWER_REPORT_DIR)/%/run.txt: $(POWER_REPORT_DIR)/%/inputs.sha256
	$(call power_report,$(@D),$(POWER_REPORT_DEF_$*),$(POWER_REPORT_SPEF_$*),$(POWER_REPORT_ACTIVITY_$*),\
	  $(POWER_REPORT_VCD_$*),$(POWER_REPORT_SCOPE_$*))

$(POWER_REPORT_DIR)/%/summary.json: $(POWER_REPORT_DIR)/%/run.txt $(POWER_REPORT_DIR)/%/label.txt \
  scripts/power_table.py
	python3 scripts/power_table.py analyse $(@D) --label "$(POWER_REPORT_LABEL_$*)" \
	  $(addprefix --reference-report ,$(POWER_REPORT_REFERENCE_$*)) \
	  $(addprefix --compare-report ,$(POWER_REPORT_COMPARE_$*))

.PHONY: power-report power-report-rev2 power-report-lp power-table power-report-case power-signoff-lp
POWER_REPORT_RUN ?= rev2_virus
power-report: $(POWER_REPORT_DIR)/$(POWER_REPORT_RUN)/summary.json

power-report-rev2: $(POWER_REPORT_DIR)/rev2_virus/summary.json

power-report-lp: $(POWER_REPORT_DIR)/lp_virus/summary.json

# The sign-off's power check alone on the level's final layout, for its
# parasitics and activity ahead of the whole sign-off run:
#   make power-signoff-lp, then POWER_REPORT_LP_SIGNOFF=$(POWER_REPORT_DIR)/signoff_lp
power-signoff-lp: $(LP_BACKEND)/eco.def $(LP_BACKEND)/final.gds $(LP_SRC)/design.json
	signoff run $(LP_SIGNOFF_CONFIG) --only power --out $(POWER_REPORT_DIR)/signoff_lp

# TABLE
# Revision 2 is the reference of every difference, and its sign-off run is
# the one that the candidates are ranked on, with the register change
# shares of its RTL workload run.
POWER_TABLE_CHANGES = $(POWER_SIM_DIR)/changes_rev2.csv
POWER_TABLE_ROLES := before=rev2_virus after=lp_virus before-netlist=rev2_netlist after-netlist=lp_netlist \
  before-idle=rev2_idle after-idle=lp_idle trial=lp_trial open=lp_open open-idle=lp_open_idle
POWER_TABLE_RUNS = $(foreach role,$(POWER_TABLE_ROLES),$(lastword $(subst =, ,$(role))))

POWER_TABLE_LIMITS := signoff/$(TOP)_lp.limits.toml

doc/power_table.rst: $(foreach run,$(POWER_TABLE_RUNS),$(POWER_REPORT_DIR)/$(run)/summary.json) \
  $$(POWER_TABLE_CHANGES) $$(POWER_LP_OPEN_NETLIST) $(POWER_TABLE_LIMITS) scripts/power_table.py
	python3 scripts/power_table.py document \
	  $(foreach role,$(POWER_TABLE_ROLES),--$(firstword $(subst =, ,$(role))) \
	  $(POWER_REPORT_DIR)/$(lastword $(subst =, ,$(role)))) --changes $(POWER_TABLE_CHANGES) \
	  --open-gates $(dir $(POWER_LP_OPEN_NETLIST))gates_open.txt --limits $(POWER_TABLE_LIMITS) --out $@

power-table: doc/power_table.rst

# BAD CASES
# The sign-off run's activity without the clock pins of the flops and clock
# gates must fail on the pins of the clock network left without activity, the
# same report must fail against a reference 5% above the sign-off's, and a
# copy of it with one flop at 5 mW, as the trial gave on four threads, must
# fail on that flop.
POWER_REPORT_CASE := $(POWER_REPORT_DIR)/case
power-report-case: $(POWER_REPORT_DIR)/rev2_virus/summary.json
	mkdir -p $(POWER_REPORT_CASE)
	grep -v '\.CLK)" ' $(POWER_REPORT_ACTIVITY_rev2_virus) > $(POWER_REPORT_CASE)/no_clock_pins.tcl
	@echo "activity lines left out: $$(( $$(wc -l < $(POWER_REPORT_ACTIVITY_rev2_virus)) \
	  - $$(wc -l < $(POWER_REPORT_CASE)/no_clock_pins.tcl) ))"
	$(call power_report,$(POWER_REPORT_CASE)/no_clock_pins,$(POWER_REPORT_DEF_rev2_virus),\
	  $(POWER_REPORT_SPEF_rev2_virus),$(POWER_REPORT_CASE)/no_clock_pins.tcl,,)
	@if python3 scripts/power_table.py analyse $(POWER_REPORT_CASE)/no_clock_pins --label "no clock pins" \
	  --reference-report $(POWER_REPORT_REFERENCE_rev2_virus) > $(POWER_REPORT_CASE)/no_clock_pins.log 2>&1; then \
	  echo "power-report-case: an activity without clock pins passed"; exit 1; fi
	cat $(POWER_REPORT_CASE)/no_clock_pins.log
	grep -q "pins of the clock network have no activity of the run" $(POWER_REPORT_CASE)/no_clock_pins.log
	rm -rf $(POWER_REPORT_CASE)/reference
	mkdir -p $(POWER_REPORT_CASE)/reference
	cp $(addprefix $(POWER_REPORT_DIR)/rev2_virus/,instances.tsv clock_pins.tsv nets.tsv run.txt unannotated.txt) \
	  $(POWER_REPORT_CASE)/reference/
	@reference=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] * 1.05)' \
	  $(POWER_REPORT_REFERENCE_rev2_virus)); \
	if python3 scripts/power_table.py analyse $(POWER_REPORT_CASE)/reference --label "reference 5% high" \
	  --reference-mw $$reference > $(POWER_REPORT_CASE)/reference.log 2>&1; then \
	  echo "power-report-case: a reference 5% off passed"; exit 1; fi
	cat $(POWER_REPORT_CASE)/reference.log
	grep -q "from the reference" $(POWER_REPORT_CASE)/reference.log
	rm -rf $(POWER_REPORT_CASE)/cell
	cp -r $(POWER_REPORT_CASE)/reference $(POWER_REPORT_CASE)/cell
	awk -F'\t' -v OFS='\t' '!done && $$2 == "sg13g2_sdfrbpq_1" {$$3 = 0.005; $$6 = 0.005; done = 1} {print}' \
	  $(POWER_REPORT_CASE)/reference/instances.tsv > $(POWER_REPORT_CASE)/cell/instances.tsv
	@if python3 scripts/power_table.py analyse $(POWER_REPORT_CASE)/cell --label "one flop at 5 mW" \
	  > $(POWER_REPORT_CASE)/cell.log 2>&1; then \
	  echo "power-report-case: a flop at 5 mW passed"; exit 1; fi
	cat $(POWER_REPORT_CASE)/cell.log
	grep -q "above the ceiling of 0.001 W for a standard cell" $(POWER_REPORT_CASE)/cell.log
	rm $(POWER_REPORT_CASE)/no_clock_pins.tcl
	@echo "power-report-case: failed as it must on all three inputs"
