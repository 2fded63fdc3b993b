# SPEED GRADE 134.4 MHz (level humahuaca_134)
# Revision 2's patched copy with the grade's own patch, synthesized by
# gatesyn with the grade's constraints, and laid out by laypnr with the
# release's stage scripts and the grade's settings (release 1.1's die and
# pad ring). openroad extracts and draws, KLayout merges the GDS, as for the
# release. Everything lies under $(G134_DIR).
#
# 'make g134-trial' runs revision 2's RTL alone, without the grade's patch,
# through the clock tree in $(BUILD)/g134/trial.

G134_DIR ?= $(BUILD)/g134
G134_PATCHES ?= $(REV2_PATCHES) g134/rtl.patch
G134_SRC := $(G134_DIR)/src
G134_SYNTH_DIR := $(G134_DIR)/synth
G134_NETLIST := $(G134_SYNTH_DIR)/$(TOP).v
G134_LAYOUT := $(G134_DIR)/layout
G134_BACKEND := $(G134_DIR)/backend
G134_SDC_DIR := constraints/g134
G134_SDC := $(G134_SDC_DIR)/func.sdc
G134_SDCS := $(G134_SDC) $(G134_SDC_DIR)/shift.sdc $(G134_SDC_DIR)/mbist.sdc $(G134_SDC_DIR)/humahuaca_134.sdc
G134_SETTINGS := flow/grade_134.tcl
G134_RTL = $(addprefix $(G134_SRC)/,$(RTL_FILES))

# SOURCES
G134_COPY_INPUTS = eco/rev2/copy_sources.py $(G134_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*)

$(G134_DIR)/copy.inputs: FORCE
	$(call content_stamp,$(G134_COPY_INPUTS),patch --version | head -1)

$(G134_SRC)/design.json $(G134_SRC)/sources.sha256 &: $(G134_DIR)/copy.inputs
	python3 eco/rev2/copy_sources.py --out $(G134_SRC) $(addprefix --patch ,$(G134_PATCHES))

# SYNTHESIS
# The unchanged synthesis script, at the grade's clock.
$(G134_SYNTH_DIR)/inputs.sha256: $(G134_SRC)/design.json FORCE
	$(call content_stamp,$(G134_RTL) $(G134_SDCS) tools/synth.tcl $(SLOW_LIBS),gatesyn --version)

$(G134_NETLIST): $(G134_SYNTH_DIR)/inputs.sha256
	rm -rf $(G134_SYNTH_DIR)/stages
	sha256sum $(G134_RTL) > $(G134_SYNTH_DIR)/sources.sha256
	SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl $(G134_SYNTH_DIR) $(TOP) $(G134_SDC) \
	  $(G134_RTL) > $(G134_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(G134_SYNTH_DIR)/synth.log; exit 1; }
	python3 eco/rev2/source_stamp.py --stamp $(G134_SYNTH_DIR)/sources.sha256 --copy $(G134_SRC)/sources.sha256 \
	  --design $(G134_SRC)/design.json
	cat $(G134_SYNTH_DIR)/worst_slack.txt

# LAYOUT AND BACK END
# laypnr runs the release's stage scripts; the settings file of the grade
# comes last in their settings. Each stage depends on a stamp of its script,
# the settings, the grade's settings and constraints, laypnr's version and
# the tool options, and on the database of the stage before.
# laypnr's options of single commands: the release's, and for the grade's
# first ECO round (g134/eco_edits.tcl) the moves that its repair_timing may
# make on a routed layout: sizing, buffering, unbuffering, pin swaps and
# rebuilt cones.
G134_TOOL_ARGS = $(BACKEND_TOOL_ARGS) repair_timing {-sequence {size buffer unbuffer swap remap}}
G134_TRIAL ?=
G134_ENV = LAYOUT_NETLIST=$(abspath $(G134_NETLIST)) LAYOUT_SDC=$(abspath $(G134_SDC)) \
  LAYOUT_GRADE=$(abspath $(G134_SETTINGS)) LAYOUT_GRADE_TRIAL=$(G134_TRIAL) MONITOR_LEF=$(abspath $(MONITOR_LEF)) \
  MONITOR_LIB=$(abspath $(MONITOR_LIB)) FLOW_HOME=$(FLOW_HOME) \
  LAYOUT_TOOL_SETTINGS="$(BACKEND_TOOL_SETTINGS)" LAYOUT_TOOL_ARGS="$(G134_TOOL_ARGS)" \
  ECO_EDITS=$(if $(G134_ECO_EDITS),$(abspath $(G134_ECO_EDITS)))
G134_ECO_EDITS ?= g134/eco_edits.tcl
G134_COMMON = flow/settings.tcl $(G134_SETTINGS) $(G134_SDCS) $(MONITOR_LEF) $(MONITOR_LIB)

# g134_stage,FOLDER,STAGE,BEFORE[,DATABASE]: the stage's script writes
# DATABASE.odb, by default the stage's own name.
define g134_stage
$(1)/$(2).inputs: FORCE
	$$(call content_stamp,flow/$(2).tcl $(G134_COMMON) $(G134_EXTRA_$(2)),{ laypnr --version; \
	  echo '$(BACKEND_TOOL_SETTINGS) $(G134_TOOL_ARGS) $(G134_TRIAL)'; })

$(1)/$(or $(4),$(2)).odb: $(1)/$(2).inputs $(3)
	@mkdir -p $(1)
	$(G134_ENV) LAYOUT_DIR=$(abspath $(1)) $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(1)/$(2).log; then echo "$(2): constraints match nothing"; exit 1; fi
endef

G134_EXTRA_place := flow/trees.tcl flow/spares.tcl
G134_EXTRA_eco := $(G134_ECO_EDITS)

$(eval $(call g134_stage,$(G134_LAYOUT),floorplan,$(G134_NETLIST)))
$(eval $(call g134_stage,$(G134_LAYOUT),pads,$(G134_LAYOUT)/floorplan.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),macros,$(G134_LAYOUT)/pads.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),scan_swap,$(G134_LAYOUT)/macros.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),pdn,$(G134_LAYOUT)/scan_swap.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),global_place,$(G134_LAYOUT)/pdn.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),scan_stitch,$(G134_LAYOUT)/global_place.odb))
$(eval $(call g134_stage,$(G134_LAYOUT),place,$(G134_LAYOUT)/scan_stitch.odb))

$(G134_BACKEND)/place.odb: $(G134_LAYOUT)/place.odb
	mkdir -p $(G134_BACKEND)
	cp $< $@

$(eval $(call g134_stage,$(G134_BACKEND),cts,$(G134_BACKEND)/place.odb))
$(eval $(call g134_stage,$(G134_BACKEND),route,$(G134_BACKEND)/cts.odb))
$(eval $(call g134_stage,$(G134_BACKEND),finish,$(G134_BACKEND)/route.odb,final))

# PARASITICS AND TIMING
# openroad extracts each corner from the DEF, and laypnr times one corner a
# session, as for the release.
$(foreach corner,$(EXTRACT_CORNERS),$(G134_BACKEND)/final_$(corner).spef) &: $(BACKEND_DIR)/extract.inputs \
  $(G134_BACKEND)/final.odb
	$(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND)) EXTRACT_DEF=$(abspath $(G134_BACKEND)/final.def) \
	  EXTRACT_PREFIX=$(abspath $(G134_BACKEND)/final) $(PIN) openroad -no_splash -no_init -exit \
	  scripts/extract_corners.tcl > $(G134_BACKEND)/extract_final.log 2>&1 \
	  || { tail -20 $(G134_BACKEND)/extract_final.log; exit 1; }

$(eval $(call g134_stage,$(G134_BACKEND),eco,$(G134_BACKEND)/final.odb \
  $(foreach corner,$(EXTRACT_CORNERS),$(G134_BACKEND)/final_$(corner).spef)))

$(G134_BACKEND)/eco.def $(G134_BACKEND)/eco.v: $(G134_BACKEND)/eco.odb
	test -f $@

$(foreach corner,$(EXTRACT_CORNERS),$(G134_BACKEND)/eco_$(corner).spef) &: $(BACKEND_DIR)/extract.inputs \
  $(G134_BACKEND)/eco.odb
	$(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND)) EXTRACT_DEF=$(abspath $(G134_BACKEND)/eco.def) \
	  EXTRACT_PREFIX=$(abspath $(G134_BACKEND)/eco) $(PIN) openroad -no_splash -no_init -exit \
	  scripts/extract_corners.tcl > $(G134_BACKEND)/extract_eco.log 2>&1 \
	  || { tail -20 $(G134_BACKEND)/extract_eco.log; exit 1; }

$(G134_BACKEND)/eco_timing_%.rpt: $(BACKEND_DIR)/timing.inputs $(G134_BACKEND)/eco_%.spef $(G134_BACKEND)/eco.odb
	$(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND)) TIMING_STAGE=eco TIMING_CORNER=$* $(PIN) \
	  laypnr -threads $(BACKEND_THREADS) -no_splash -exit flow/timing.tcl > $(G134_BACKEND)/eco_timing_$*.log 2>&1 \
	  || { tail -30 $(G134_BACKEND)/eco_timing_$*.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(G134_BACKEND)/eco_timing_$*.log; then echo "timing: constraints match nothing"; exit 1; fi

$(G134_BACKEND)/eco_timing.rpt: $(foreach corner,$(EXTRACT_CORNERS),$(G134_BACKEND)/eco_timing_$(corner).rpt)
	cat $^ > $@

# GDS
$(G134_BACKEND)/merged.gds: $(BACKEND_DIR)/gds.inputs $(G134_BACKEND)/eco.odb
	$(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/gds.py $(G134_BACKEND)/eco.def $@ \
	  > $(G134_BACKEND)/gds.log 2>&1 || { tail -20 $(G134_BACKEND)/gds.log; exit 1; }

$(G134_BACKEND)/final.gds: $(BACKEND_DIR)/fill.inputs $(G134_BACKEND)/merged.gds
	$(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/sealring_fill.py \
	  $(G134_BACKEND)/eco.def $(G134_BACKEND)/merged.gds $@ > $(G134_BACKEND)/sealring_fill.log 2>&1 \
	  || { tail -20 $(G134_BACKEND)/sealring_fill.log; exit 1; }
	grep "^density" $(G134_BACKEND)/sealring_fill.log

# PICTURES
$(G134_LAYOUT)/place.png: flow/picture.tcl $(G134_LAYOUT)/place.odb
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen $(G134_ENV) LAYOUT_DIR=$(abspath $(G134_LAYOUT)) $(PIN) \
	  openroad -no_splash -exit flow/picture.tcl > $(G134_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(G134_LAYOUT)/picture.log; exit 1; }

doc/figures/layout_g134.png: flow/picture.tcl $(G134_BACKEND)/eco.odb
	PICTURE_STAGE=eco PICTURE_WIDTH=400 PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(G134_ENV) \
	  LAYOUT_DIR=$(abspath $(G134_BACKEND)) $(PIN) openroad -no_splash -exit flow/picture.tcl \
	  > $(G134_BACKEND)/picture_readme.log 2>&1 || { tail -20 $(G134_BACKEND)/picture_readme.log; exit 1; }

# TARGETS
.PHONY: g134-sources g134-synth g134-place g134-cts g134-route g134-backend g134-trial
g134-sources: $(G134_SRC)/design.json
g134-synth: $(G134_NETLIST)

g134-place: $(G134_LAYOUT)/place.odb
	cat $(G134_LAYOUT)/place_density.rpt

g134-cts: $(G134_BACKEND)/cts.odb
	cat $(G134_BACKEND)/cts.rpt

g134-route: $(G134_BACKEND)/route.odb
	cat $(G134_BACKEND)/route.rpt

g134-backend: $(G134_BACKEND)/eco.odb $(G134_BACKEND)/eco_timing.rpt $(G134_BACKEND)/final.gds
	cat $(G134_BACKEND)/eco.rpt $(G134_BACKEND)/eco_timing.rpt

g134-trial:
	$(MAKE) g134-cts G134_DIR=$(BUILD)/g134/trial G134_PATCHES="$(REV2_PATCHES)" G134_TRIAL=1

# NETLIST SIMULATION AND RANDOM START
# poppy runs the netlist checks on the grade's layout, with its own chains and stitch
# report, the marks of revision 2 and the grade's core clock; the other
# release's marks are release 1.1's. Then the random-start reset runs on the
# grade's copy at its clock.
G134_NETSIM = NETSIM_DEF=$(G134_BACKEND)/eco.def NETSIM_DIR=$(G134_DIR)/netsim_final \
  NETSIM_CHAINS=$(G134_LAYOUT)/chains.txt NETSIM_STITCH_REPORT=$(G134_LAYOUT)/scan_stitch.rpt \
  NETSIM_IDCODE=24855001 NETSIM_REVISION=2 NETSIM_OTHER_IDCODE=14855001 NETSIM_OTHER_REVISION=0 \
  NETSIM_PERIOD=7.4405
G134_RANDOM_DIR := $(G134_DIR)/bench_random
g134_design_list = $(shell python3 -c 'import json; d = json.load(open("$(G134_SRC)/design.json")); print(" ".join($(1)))')
G134_RANDOM_RTL = $(filter-out $(G134_SRC)/rtl/process_monitor.sv,$(call g134_design_list,d["files"]))
G134_BENCH_FILES = $(call g134_design_list,d["bench"]["files"])

.PHONY: netsim-g134 netsim-g134-bad bench-random-g134 bench-random-g134-bad
netsim-g134: $(G134_BACKEND)/eco.def
	$(MAKE) netsim $(G134_NETSIM)

netsim-g134-bad: $(G134_BACKEND)/eco.def
	$(MAKE) netsim-bad netsim-marks-bad $(G134_NETSIM)

$(G134_RANDOM_DIR)/bad/regs.sv: $(G134_SRC)/design.json
	$(call random_bad_regs,$(G134_SRC)/rtl/regs.sv)

bench-random-g134: $(G134_SRC)/design.json
	$(MAKE) bench-random-g134-runs RANDOM_PLUSARGS=+period_ns=7.4405

bench-random-g134-bad: $(G134_SRC)/design.json $(G134_RANDOM_DIR)/bad/regs.sv
	$(MAKE) bench-random-g134-bad-runs RANDOM_PLUSARGS=+period_ns=7.4405

.PHONY: bench-random-g134-runs bench-random-g134-bad-runs
bench-random-g134-runs:
	$(call random_runs,good,$(G134_RANDOM_RTL),$(G134_BENCH_FILES),$(G134_SRC)/tb,$(G134_RANDOM_DIR))
	$(call random_passed,$(G134_RANDOM_DIR)/good)

bench-random-g134-bad-runs:
	$(call random_runs,bad,$(subst $(G134_SRC)/rtl/regs.sv,$(G134_RANDOM_DIR)/bad/regs.sv,$(G134_RANDOM_RTL)),\
	  $(G134_BENCH_FILES),$(G134_SRC)/tb,$(G134_RANDOM_DIR))
	$(call random_failed,$(G134_RANDOM_DIR)/bad)

# RECEIVE FIFO MUTANTS
# Two faults that only the words at a data-path reset show, each a copy of
# the grade's rx_fifo.sv with one line changed: the write side takes words
# before the read side's ready flag has crossed, and a dropped word is not
# counted. The bist run must fail on each, in Verilator and in poppy, at the
# clocks of both grades. The bad case is the unchanged file, on which the
# check must find the runs passing and fail.
FIFO_MUTANT_DIR := $(G134_DIR)/fifo_mutants
FIFO_MUTANT_PERIODS := 8.6806 7.4405
FIFO_MUTANT_RTL = $(G134_SRC)/rtl/rx_fifo.sv

$(FIFO_MUTANT_DIR)/open/rx_fifo.sv: $(G134_SRC)/design.json
	mkdir -p $(@D)
	sed 's/assign write = push && write_open && !full;/assign write = push \&\& !full;/' $(FIFO_MUTANT_RTL) > $@
	grep -q 'assign write = push && !full;' $@

$(FIFO_MUTANT_DIR)/count/rx_fifo.sv: $(G134_SRC)/design.json
	mkdir -p $(@D)
	sed "s/assign drop = push && !write;/assign drop = 1'b0;/" $(FIFO_MUTANT_RTL) > $@
	grep -q "assign drop = 1'b0;" $@

$(FIFO_MUTANT_DIR)/unchanged/rx_fifo.sv: $(G134_SRC)/design.json
	mkdir -p $(@D)
	cp $(FIFO_MUTANT_RTL) $@

# fifo_mutant_runs,NAME: builds and bist runs on the copy in NAME/, with
# NAME/caught.txt holding the caught runs and all runs.
define fifo_mutant_runs
$(call random_runs_build,$(1),$(subst $(FIFO_MUTANT_RTL),$(FIFO_MUTANT_DIR)/$(1)/rx_fifo.sv,$(G134_RANDOM_RTL)),\
  $(G134_BENCH_FILES),$(G134_SRC)/tb,$(FIFO_MUTANT_DIR))
@caught=0; runs=0; \
for period in $(FIFO_MUTANT_PERIODS); do for simulator in verilator poppy; do \
  log=$(FIFO_MUTANT_DIR)/$(1)/$$simulator.bist.$$period.log; status=0; runs=$$((runs + 1)); \
  if [ $$simulator = verilator ]; then \
    $(PIN) $(FIFO_MUTANT_DIR)/$(1)/obj/bench +verilator+seed+1 +test=bist +period_ns=$$period > $$log 2>&1 || status=$$?; \
  else \
    $(PIN) poppy sim -f $(FIFO_MUTANT_DIR)/$(1)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
      +test=bist +period_ns=$$period > $$log 2>&1 || status=$$?; \
  fi; \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '$(RANDOM_ERRORS)' $$log; then \
    result=passed; \
  else \
    result="caught: $$(grep -m1 -E '$(RANDOM_ERRORS)' $$log || echo exit $$status)"; caught=$$((caught + 1)); \
  fi; \
  echo "$(1) $$simulator bist at $$period ns: $$result"; \
done; done; \
echo "$$caught $$runs" > $(FIFO_MUTANT_DIR)/$(1)/caught.txt
endef

# fifo_mutant_verdict,NAMES: every run of every named copy is caught.
define fifo_mutant_verdict
for name in $(1); do read caught runs < $(FIFO_MUTANT_DIR)/$$name/caught.txt; \
  if [ $$caught -ne $$runs ]; then echo "fifo mutant $$name: $$caught of $$runs runs caught"; exit 1; fi; \
  echo "fifo mutant $$name: $$caught of $$runs runs caught"; done
endef

.PHONY: fifo-mutants fifo-mutants-bad
fifo-mutants: $(FIFO_MUTANT_DIR)/open/rx_fifo.sv $(FIFO_MUTANT_DIR)/count/rx_fifo.sv
	$(call fifo_mutant_runs,open)
	$(call fifo_mutant_runs,count)
	@$(call fifo_mutant_verdict,open count)

fifo-mutants-bad: $(FIFO_MUTANT_DIR)/unchanged/rx_fifo.sv
	$(call fifo_mutant_runs,unchanged)
	@if ( $(call fifo_mutant_verdict,unchanged) ); then echo "$@: the check passed the unchanged FIFO"; exit 1; fi
	@echo "$@: failed as it must"

# TARGET CHECKS
# The release's target check on the grade's final DEF, with the grade's
# settings and grid feed report; the bad case is the release's own
# (check-targets-case), since the check does not change.
.PHONY: check-targets-g134
check-targets-g134: $(G134_BACKEND)/eco.def
	mkdir -p $(G134_DIR)/sta
	CHECK_DEF=$(G134_BACKEND)/eco.def CHECK_STAGE=final CHECK_FEEDS=$(G134_LAYOUT)/pdn_feeds.rpt \
	  CHECK_REPORT=$(G134_DIR)/sta/targets.txt $(G134_ENV) LAYOUT_DIR=$(abspath $(G134_LAYOUT)) \
	  $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/check_targets.tcl > $(G134_DIR)/sta/targets.log 2>&1 \
	  || { cat $(G134_DIR)/sta/targets.txt 2>/dev/null || tail -20 $(G134_DIR)/sta/targets.log; exit 1; }
	cat $(G134_DIR)/sta/targets.txt

# STATIC DROP MAPS
# The grade's sign-off drop maps, drawn from its voltage files by the same
# script as release 1.1's. The colour scale ends at the 1.6% limit.
G134_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_134
G134_IR_AREA := 353.28 355.32 1963.68 1969.38
doc/figures/signoff_ir_g134_vdd.png: scripts/ir_map.py $(G134_SIGNOFF_DIR)/ir/VDD.voltage.csv
	python3 scripts/ir_map.py $(G134_SIGNOFF_DIR)/ir/VDD.voltage.csv $@ --net VDD --source 1.2 --limit-mv 19.2 \
	  --area $(G134_IR_AREA) --title "humahuaca_134 sign-off, virus power"

doc/figures/signoff_ir_g134_vss.png: scripts/ir_map.py $(G134_SIGNOFF_DIR)/ir/VSS.voltage.csv
	python3 scripts/ir_map.py $(G134_SIGNOFF_DIR)/ir/VSS.voltage.csv $@ --net VSS --source 0 --limit-mv 19.2 \
	  --area $(G134_IR_AREA) --title "humahuaca_134 sign-off, virus power"

.PHONY: ir-maps-g134
ir-maps-g134: doc/figures/signoff_ir_g134_vdd.png doc/figures/signoff_ir_g134_vss.png

# HAND-OFF VIEWS
# The release's views and read-back on the grade's layout, with the grade's
# constraints and settings, its sign-off run and its drop maps.
ifdef VIEWS_GRADE
VIEWS_ENV = $(G134_ENV) LAYOUT_DIR=$(abspath $(G134_BACKEND))
VIEWS_SDC = $(G134_SDCS)
VIEWS_IR_MAPS = $(foreach net,vdd vss,$(VIEWS_DIR)/$(TOP)_ir_drop_$(net)_grade.png)
endif
$(G134_DIR)/views/$(TOP)_ir_drop_%_grade.png: doc/figures/signoff_ir_g134_%.png
	mkdir -p $(@D)
	cp $< $@

G134_VIEWS = VIEWS_GRADE=1 VIEWS_DIR=$(G134_DIR)/views VIEWS_LAYOUT_ODB=$(G134_BACKEND)/eco.odb \
  VIEWS_LAYOUT_DEF=$(G134_BACKEND)/eco.def VIEWS_LAYOUT_NETLIST=$(G134_BACKEND)/eco.v \
  VIEWS_LAYOUT_SPEF=$(G134_BACKEND)/eco_%.spef VIEWS_LAYOUT_GDS=$(G134_BACKEND)/final.gds \
  SIGNOFF_DIR=$(G134_SIGNOFF_DIR)
.PHONY: views-g134
views-g134:
	$(MAKE) views views-check $(G134_VIEWS)

# SPARES AND DECAP
# The release's spare table and decap report on the grade's final DEF. The
# decap target is the grade's own, derived for its virus power. Each bad
# case is the release's input altered the same way.
G134_DECAP_TARGET_PF = $(shell awk '$$2 == "grade_decap_target_pf" {print $$3}' $(G134_SETTINGS))
G134_DECAP_ARGS = $(subst --target-pf $(DECAP_TARGET_PF),--target-pf $(G134_DECAP_TARGET_PF),$(subst \
  $(DECAP_SPEF),$(G134_BACKEND)/eco_typ_1p20V_25C.spef,$(DECAP_ARGS)))
G134_STA := $(G134_DIR)/sta

.PHONY: spares-g134 spares-g134-case decap-g134 decap-g134-case
spares-g134: $(G134_BACKEND)/eco.def
	mkdir -p $(G134_STA)
	$(SPARE_TABLE) --def $(G134_BACKEND)/eco.def --out $(G134_STA)/spares.rst

spares-g134-case: $(G134_BACKEND)/eco.def
	mkdir -p $(G134_STA)/spares_case
	bank=$$(awk '$$3 == "RM_IHPSG13_1P_256x32_c2_bm_bist" {print $$7 - 10000, $$8; exit}' $<); \
	sed -E -e "/^ *- spare_00_/ s/\( -?[0-9]+ -?[0-9]+ \)/( $$bank )/" \
	  -e "s/^( *- spare_01_tie_0 )/\1( u_core.u_process_monitor enable ) /" $< > $(G134_STA)/spares_case/bad.def
	if $(SPARE_TABLE) --def $(G134_STA)/spares_case/bad.def --out $(G134_STA)/spares_case/spares.rst \
	  > $(G134_STA)/spares_case/spares.log; then echo "the spare check passed a bad DEF"; exit 1; fi
	grep "FAIL keepout" $(G134_STA)/spares_case/spares.log
	grep "FAIL isolated" $(G134_STA)/spares_case/spares.log

decap-g134: $(G134_BACKEND)/eco.def $(G134_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(G134_DIR)/decap
	test -n "$(G134_DECAP_TARGET_PF)"
	python3 scripts/decap_report.py --def $(G134_BACKEND)/eco.def $(G134_DECAP_ARGS) \
	  --report $(G134_DIR)/decap/decap.txt --png $(G134_DIR)/decap/decap.png --cells $(G134_DIR)/decap/cells.csv \
	  --work $(G134_DIR)/decap/spice
	cp $(G134_DIR)/decap/decap.png doc/figures/decap_map_g134.png

decap-g134-case: $(G134_LAYOUT)/place.odb $(G134_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(G134_DIR)/decap/case
	if python3 scripts/decap_report.py --def $(G134_LAYOUT)/place.def $(G134_DECAP_ARGS) \
	  --report $(G134_DIR)/decap/case/decap.txt --png $(G134_DIR)/decap/case/decap.png \
	  --cells $(G134_DIR)/decap/case/cells.csv --work $(G134_DIR)/decap/case/spice; \
	  then echo "the decap report passed a layout without decap cells"; exit 1; fi
	grep "^result FAIL decap 0.00 pF" $(G134_DIR)/decap/case/decap.txt

# MISO ASSERTION
# miso_two_periods, which stands behind the grade's spi_miso multicycle,
# must fire when the SCLK low time is under 5 clk cycles: poppy runs the
# grade's SPI test with the testbench's 50 ns half period against a 12 ns
# clk (4.2 cycles), and the run must fail on that assertion. The same test
# at the grade's clock passes in the bench.
G134_ASSERT_DIR := $(G134_DIR)/miso_case
.PHONY: g134-miso-case
g134-miso-case: $(G134_SRC)/design.json
	mkdir -p $(G134_ASSERT_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(G134_SRC)/tb $(addprefix -v ,$(patsubst tb/%,$(G134_SRC)/tb/%,$(SIM_MODELS))) \
	  $(G134_RANDOM_RTL) $(G134_BENCH_FILES) > $(G134_ASSERT_DIR)/files.f
	if $(PIN) poppy sim -f $(G134_ASSERT_DIR)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
	  +test=spi +period_ns=12.0 > $(G134_ASSERT_DIR)/spi_12ns.log 2>&1; then \
	  echo "g134-miso-case: the SPI run passed with SCLK low for 4.2 clk cycles"; exit 1; fi
	grep -m1 "miso_two_periods" $(G134_ASSERT_DIR)/spi_12ns.log
