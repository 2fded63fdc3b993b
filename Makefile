SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# DESIGN
TOP := humahuaca
BUILD := build
THREADS ?= 4
SYNTH_THREADS ?= 8
SIGNOFF_CONFIG := signoff/$(TOP).toml
REV2_DIR := $(BUILD)/rev2
REV2_SRC := $(REV2_DIR)/src
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds the sha256 of every input and the tool's version, and is
# rewritten only when that changes, so make sees a new date on it only then.
# The new stamp is written to a file of the shell's own, so that makes that
# run side by side on one build folder (the lanes of `make signoff`) never
# read each other's half-written stamp.
define content_stamp
@mkdir -p $(@D)
@t=$@.new.$$$$; { sha256sum $(1) && $(2); } > $$t || { rm -f $$t; exit 1; }; \
  if cmp -s $$t $@; then rm -f $$t; else mv $$t $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis comes first, since the layout rules name its netlist. Rules that
# name a file of a later include expand it a second time.
.SECONDEXPANSION:
include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))
include lp/equiv/rules.mk
include scripts/atpg/rules.mk

# MAIN TARGETS
.PHONY: help synth sim ci signoff bench early check-targets check-targets-case pinout spares spares-case decap decap-case

help:
	@echo "make synth          synthesis to $(SYNTH_NETLIST)"
	@echo "make sim            one testbench run in the simulator (TEST=workload)"
	@echo "make place          layout through global placement"
	@echo "make backend        clock trees, routing, ECO round, GDS with seal ring and fill"
	@echo "make views          the hand-off views in $(BUILD)/views"
	@echo "make pinout         the bond pad table doc/pinout.rst from the final DEF"
	@echo "make spares         the spare cell table doc/spares.rst and its checks on the final DEF"
	@echo "make decap          the decap report and map of the final DEF"
	@echo "make ci             the whole CI sequence"
	@echo "make signoff        the netlist and target checks on the final layout, then the full sign-off"
	@echo "                    of release 1.1, revision 2, the 134.4 MHz grade, the derivative and the"
	@echo "                    low-power version"
	@echo "make rev2-place     revision 2 through placement in build/rev2"
	@echo "make rev2-backend   revision 2 to GDS, with its timing per corner"
	@echo "make g134-backend   the 134.4 MHz grade's layout to GDS in build/g134"
	@echo "make d256-backend   the derivative with 256 range bins to GDS in build/d256"
	@echo "make lp-place       the low-power version through placement in build/lp"
	@echo "make lp-groute      the low-power version through the clock stage and its global route"
	@echo "make lp-backend     the low-power version to GDS, with its timing per corner"
	@echo "make lp-clocks      its clock reports and its trees by level with every clock gate's subtree"

synth: $(SYNTH_NETLIST)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/sta/signoff_bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/sta/signoff_early

CHECK_DEF ?= $(PLACED_DEF)
CHECK_STAGE ?= placed
check-targets: $(CHECK_DEF)
	mkdir -p $(BUILD)/sta
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) CHECK_FEEDS=$(LAYOUT_DIR)/pdn_feeds.rpt CHECK_REPORT=$(BUILD)/sta/targets.txt $(LAYOUT_ENV) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_targets.tcl > $(BUILD)/sta/targets.log 2>&1 \
	  || { cat $(BUILD)/sta/targets.txt 2>/dev/null || tail -20 $(BUILD)/sta/targets.log; exit 1; }
	cat $(BUILD)/sta/targets.txt

# The target check must miss its targets on a small bad placement, among
# them utilization, and the power sources on a feed report whose first point
# has moved.
check-targets-case:
	mkdir -p $(BUILD)/sta/targets_case
	if CHECK_DEF=tests/cases/check_targets_bad.def CHECK_FEEDS=tests/cases/check_targets_bad_feeds.rpt \
	  CHECK_REPORT=$(BUILD)/sta/targets_case/targets.txt \
	  $(LAYOUT_ENV) openroad -exit -no_init scripts/check_targets.tcl > $(BUILD)/sta/targets_case/targets.log 2>&1; \
	  then echo "check_targets passed a bad placement"; exit 1; fi
	grep -c FAIL $(BUILD)/sta/targets_case/targets.txt
	grep "FAIL power_sources" $(BUILD)/sta/targets_case/targets.txt
	grep "FAIL utilization" $(BUILD)/sta/targets_case/targets.txt

# The bond pad table of the integration notes is read off the final DEF.
BONDPAD_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
pinout: $(BACKEND_DIR)/eco.odb
	python3 scripts/pinout.py --def $(FINAL_DEF) --lef $(BONDPAD_LEF) --settings flow/settings.tcl --out doc/pinout.rst

# The derivative's bond pads, in the same order on its larger die.
.PHONY: pinout-d256
pinout-d256: $(D256_BACKEND)/eco.def
	python3 scripts/pinout.py --def $(D256_BACKEND)/eco.def --lef $(BONDPAD_LEF) --settings flow/settings.tcl \
	  --target pinout-d256 --out doc/pinout_d256.rst

# SPARE CELLS
# The spare table is read off the final DEF, and the same script checks the
# groups' mix, keep-outs, ties and reach.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SPARE_REACH = $(shell awk '$$1 == "set" && $$2 == "spare_place_reach" {print $$3}' flow/spares.tcl)
SPARE_TABLE = python3 scripts/spare_table.py $(addprefix --lef ,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SRAM_LEFS) $(MONITOR_LEF)) --settings flow/settings.tcl --distance $(SPARE_REACH)

spares: $(FINAL_DEF)
	mkdir -p $(BUILD)/sta
	$(SPARE_TABLE) --def $(FINAL_DEF) --out $(BUILD)/sta/spares_1_1.rst

# The check must fail on a copy of the final DEF in which group 00 stands in
# the halo of a cube bank and a tie net of group 01 also reaches the
# monitor's enable pin.
SPARES_CASE = $(BUILD)/sta/spares_case
spares-case: $(FINAL_DEF)
	mkdir -p $(SPARES_CASE)
	bank=$$(awk '$$3 == "RM_IHPSG13_1P_256x32_c2_bm_bist" {print $$7 - 10000, $$8; exit}' $(FINAL_DEF)); \
	sed -E -e "/^ *- spare_00_/ s/\( -?[0-9]+ -?[0-9]+ \)/( $$bank )/" \
	  -e "s/^( *- spare_01_tie_0 )/\1( u_core.u_process_monitor enable ) /" $(FINAL_DEF) > $(SPARES_CASE)/bad.def
	if $(SPARE_TABLE) --def $(SPARES_CASE)/bad.def --out $(SPARES_CASE)/spares.rst > $(SPARES_CASE)/spares.log; \
	  then echo "the spare check passed a bad DEF"; exit 1; fi
	grep "FAIL keepout" $(SPARES_CASE)/spares.log
	grep "FAIL isolated" $(SPARES_CASE)/spares.log

# DECOUPLING
# The decap of the final DEF against the routing stage's target, by region,
# with its map. The placed layout holds no decap, so the case must fail.
DECAP_DIR := $(BUILD)/decap
DECAP_TARGET_PF = $(shell awk '$$2 == "decap_target_pf" && $$3 ~ /^[0-9.]+$$/ {print $$3}' flow/route.tcl)
DECAP_SPEF := $(BACKEND_DIR)/eco_typ_1p20V_25C.spef
DECAP_ARGS = --spef $(DECAP_SPEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef $(SRAM_LEFS) \
  $(BONDPAD_LEF) $(MONITOR_LEF) --target-pf $(DECAP_TARGET_PF) --tolerance 0.05

decap: $(FINAL_DEF) $(DECAP_SPEF)
	mkdir -p $(DECAP_DIR)
	python3 scripts/decap_report.py --def $(FINAL_DEF) $(DECAP_ARGS) --report $(DECAP_DIR)/decap.txt \
	  --png $(DECAP_DIR)/decap.png --cells $(DECAP_DIR)/cells.csv --work $(DECAP_DIR)/spice
	cp $(DECAP_DIR)/decap.png doc/figures/decap_map.png

decap-case: $(PLACED_DEF) $(DECAP_SPEF)
	mkdir -p $(DECAP_DIR)/case
	if python3 scripts/decap_report.py --def $(PLACED_DEF) $(DECAP_ARGS) --report $(DECAP_DIR)/case/decap.txt \
	  --png $(DECAP_DIR)/case/decap.png --cells $(DECAP_DIR)/case/cells.csv --work $(DECAP_DIR)/case/spice; \
	  then echo "the decap report passed a layout without decap cells"; exit 1; fi
	grep "^result FAIL decap 0.00 pF" $(DECAP_DIR)/case/decap.txt

# REVISION 2
# The revision's RTL, model and testbench are patches on release 1.1, applied
# to a copy under $(BUILD)/rev2/src, so that make still rebuilds release 1.1.
REV2_PATCHES := eco/rev2/rtl.patch $(wildcard eco/rev2/bench.patch)
REV2_INPUTS := eco/rev2/copy_sources.py $(REV2_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*)

$(REV2_DIR)/copy.inputs: FORCE
	$(call content_stamp,$(REV2_INPUTS),patch --version | head -1)

$(REV2_SRC)/design.json $(REV2_SRC)/sources.sha256 &: $(REV2_DIR)/copy.inputs
	python3 eco/rev2/copy_sources.py --out $(REV2_SRC) $(addprefix --patch ,$(REV2_PATCHES))

.PHONY: rev2-sources bench-rev2 signoff-rev2
rev2-sources: $(REV2_SRC)/design.json

REV2_SIGNOFF_CONFIG := signoff/$(TOP)_rev2.toml
bench-rev2: $(REV2_SRC)/design.json
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/sta/signoff_bench_rev2

# The revision's own checks with their bad cases before its sign-off: the
# source stamp, the outline, the target check, the spare table, the decap
# report and the netlist checks on its layout.
signoff-rev2: $(REV2_NETLIST) $(REV2_BACKEND)/eco.def $(REV2_BACKEND)/final.gds
	$(MAKE) rev2-stamp-case
	$(MAKE) rev2-outline rev2-outline-case
	$(MAKE) check-targets-rev2 check-targets-case
	$(MAKE) spares-rev2 spares-rev2-case decap-rev2 decap-rev2-case
	$(MAKE) netsim-rev2 netsim-rev2-bad
	$(if $(SIGNOFF_DRC_KIT),$(MAKE) drc-kit-rev2)
	$(if $(SIGNOFF_RUN),$(MAKE) signoff-run-rev2)

# DERIVATIVE WITH 256 RANGE BINS
# The derivative's RTL, model and testbench are its own patches on revision
# 2's copy, applied under $(BUILD)/d256/src, so that the released levels keep
# their sources.
D256_DIR := $(BUILD)/d256
D256_SRC := $(D256_DIR)/src
D256_PATCHES := $(REV2_PATCHES) $(wildcard d256/rtl.patch) $(wildcard d256/bench.patch)
D256_INPUTS := eco/rev2/copy_sources.py $(D256_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*)

$(D256_DIR)/copy.inputs: FORCE
	$(call content_stamp,$(D256_INPUTS),patch --version | head -1)

$(D256_SRC)/design.json $(D256_SRC)/sources.sha256 &: $(D256_DIR)/copy.inputs
	python3 eco/rev2/copy_sources.py --out $(D256_SRC) $(addprefix --patch ,$(D256_PATCHES))

.PHONY: d256-sources
d256-sources: $(D256_SRC)/design.json

# The derivative's lock, design and bench, which CI runs beside the released
# levels' benches.
.PHONY: bench-d256
bench-d256: $(D256_SRC)/design.json
	signoff run signoff/$(TOP)_256.toml --only lock,design,bench --out $(BUILD)/sta/signoff_bench_d256

# The derivative's own checks with their bad cases before its sign-off: the
# netlist checks on its layout, the target check, the spare table, the
# decap report, the MISO assertion, its five named mutants, and its clock
# and bank skew reports.
.PHONY: signoff-d256
signoff-d256: $(D256_NETLIST) $(D256_BACKEND)/eco.def $(D256_BACKEND)/final.gds
	$(MAKE) netsim-d256 netsim-d256-bad
	$(MAKE) check-targets-d256 check-targets-case
	$(MAKE) spares-d256 spares-d256-case decap-d256 decap-d256-case
	$(MAKE) d256-miso-case
	$(MAKE) d256-mutants d256-mutants-bad
	$(MAKE) d256-clocks
	$(if $(SIGNOFF_DRC_KIT),$(MAKE) drc-kit-d256)
	$(if $(SIGNOFF_RUN),$(MAKE) signoff-run-d256)

# LOW-POWER VERSION
# The level's RTL is its own patch on revision 2's copy, applied under
# $(BUILD)/lp/src. The bench is revision 2's patched testbench, which the
# copy holds, and $(BUILD)/lp/rev2ref holds revision 2's copy alone as the
# reference that the level's RTL is compared with.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_REFERENCE := $(LP_DIR)/rev2ref
LP_PATCHES := $(REV2_PATCHES) lp/rtl.patch
LP_INPUTS := eco/rev2/copy_sources.py $(LP_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*)

$(LP_DIR)/copy.inputs: FORCE
	$(call content_stamp,$(LP_INPUTS),patch --version | head -1)

$(LP_SRC)/design.json $(LP_SRC)/sources.sha256 &: $(LP_DIR)/copy.inputs
	python3 eco/rev2/copy_sources.py --out $(LP_SRC) $(addprefix --patch ,$(LP_PATCHES))

$(LP_DIR)/reference.inputs: FORCE
	$(call content_stamp,$(REV2_INPUTS),patch --version | head -1)

$(LP_REFERENCE)/design.json $(LP_REFERENCE)/sources.sha256 &: $(LP_DIR)/reference.inputs
	python3 eco/rev2/copy_sources.py --out $(LP_REFERENCE) $(addprefix --patch ,$(REV2_PATCHES))

.PHONY: lp-sources lp-reference
lp-sources: $(LP_SRC)/design.json

lp-reference: $(LP_REFERENCE)/design.json

.PHONY: bench-lp
bench-lp: $(LP_SRC)/design.json
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/sta/signoff_bench_lp

# The level's checks with their bad cases before its sign-off: the outline,
# the target check, the spare table, the decap report, its clock reports
# with the trees by level, the netlist checks on its layout with the
# open-gate capture, the synchronizer check, the named gate mutants and
# the comparison of revision 2's RTL with the level's RTL.
.PHONY: signoff-lp
signoff-lp: $(LP_NETLIST) $(LP_BACKEND)/eco.def $(LP_BACKEND)/final.gds
	$(MAKE) lp-outline lp-outline-case
	$(MAKE) check-targets-lp check-targets-case
	$(MAKE) spares-lp spares-lp-case decap-lp decap-lp-case
	$(MAKE) lp-clocks lp-levels-case
	$(MAKE) netsim-lp netsim-lp-bad netsim-lp-open netsim-lp-open-bad
	$(MAKE) sync-gates-lp sync-gates-lp-bad
	$(MAKE) lp-mutants lp-mutants-bad
	$(MAKE) lp-equiv lp-equiv-case
	$(if $(SIGNOFF_DRC_KIT),$(MAKE) drc-kit-lp)
	$(if $(SIGNOFF_RUN),$(MAKE) signoff-run-lp)

# STRICTER ANTENNA CHECK
# The kit's antenna deck credits a gate with a diode that only a higher
# metal joins. The copy in the build folder gives no such credit: each
# layer's ratio counts a diode only where it is joined on that layer or
# below, and the separate diode flag is dropped. Ratios up to 220 against
# the limit of 200 may stand. It takes about 20 minutes on the chip.
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_DIR ?= $(BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/antenna_strict.drc && { echo "the deck copy is unchanged"; exit 1; } || true
	klayout -b -r $(ANTENNA_DIR)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); items = len(re.findall("<item>", text)); \
	  print(f"antenna-strict: {items} markers"); sys.exit(1 if items else 0)' $(ANTENNA_DIR)/antenna.lyrdb

# THE KIT'S MAIN DECK WITH THE KIT'S CELLS
# The sign-off's DRC takes the kit's cells as black boxes, so a design shape
# that meets a shape inside one (a TopVia2 array over a bond pad with cuts of
# its own) is out of its sight. drc-kit runs every table of the kit's main
# deck on a level's final GDS as streamed, with the kit's cell layouts in it,
# DRC_KIT_JOBS tables at a time; density and the extra rules are the
# sign-off's. drc-kit-bad must see it fail on the kit's bond pad under a
# TopVia2 array out of step with its cuts.
DRC_KIT_JOBS ?= 12
DRC_KIT_DIR := $(BUILD)/drc_kit
drc_kit = $(PIN) $(PYTHON_EXE) scripts/drc_kit.py $(1) $(DRC_KIT_DIR)/$(2) --jobs $(DRC_KIT_JOBS)

.PHONY: drc-kit drc-kit-rev2 drc-kit-g134 drc-kit-d256 drc-kit-lp drc-kit-bad
drc-kit: $(FINAL_GDS)
	$(call drc_kit,$<,$(TOP))

drc-kit-rev2: $(REV2_BACKEND)/final.gds
	$(call drc_kit,$<,$(TOP)_rev2)

drc-kit-g134: $(G134_BACKEND)/final.gds
	$(call drc_kit,$<,$(TOP)_134)

drc-kit-d256: $(D256_BACKEND)/final.gds
	$(call drc_kit,$<,$(TOP)_256)

drc-kit-lp: $(LP_BACKEND)/final.gds
	$(call drc_kit,$<,$(TOP)_lp)

drc-kit-bad:
	mkdir -p $(DRC_KIT_DIR)/bad
	$(PYTHON_EXE) tests/cases/drc_bad_case.py $(DRC_KIT_DIR)/bad/drc_bad_case.gds
	if $(PYTHON_EXE) scripts/drc_kit.py $(DRC_KIT_DIR)/bad/drc_bad_case.gds $(DRC_KIT_DIR)/bad/run \
	  --jobs $(DRC_KIT_JOBS) > $(DRC_KIT_DIR)/bad/drc_kit.log 2>&1; \
	  then echo "drc-kit passed a TopVia2 array over a bond pad"; exit 1; fi
	grep "^marker TV2.a" $(DRC_KIT_DIR)/bad/run/drc_kit.rpt
	grep "^marker TV2.b" $(DRC_KIT_DIR)/bad/run/drc_kit.rpt
	@echo "drc-kit-bad: failed as it must"

# SPEED GRADE 134.4 MHz
# The grade's lock, design and bench at its clock, and its own checks with
# their bad cases before its sign-off: the netlist checks on its layout,
# the target check, the spare table, the decap report and the MISO
# assertion.
G134_SIGNOFF_CONFIG := signoff/$(TOP)_134.toml
.PHONY: bench-g134 signoff-g134
bench-g134: $(G134_SRC)/design.json
	signoff run $(G134_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/sta/signoff_bench_g134

signoff-g134: $(G134_NETLIST) $(G134_BACKEND)/eco.def $(G134_BACKEND)/final.gds
	$(MAKE) netsim-g134 netsim-g134-bad
	$(MAKE) check-targets-g134 check-targets-case
	$(MAKE) spares-g134 spares-g134-case decap-g134 decap-g134-case
	$(MAKE) g134-miso-case
	$(MAKE) fifo-mutants fifo-mutants-bad
	$(if $(SIGNOFF_DRC_KIT),$(MAKE) drc-kit-g134)
	$(if $(SIGNOFF_RUN),$(MAKE) signoff-run-g134)

ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-targets
	$(MAKE) check-targets-case
	$(MAKE) bench-rev2
	$(MAKE) bench-g134
	$(MAKE) bench-d256
	$(MAKE) bench-lp
	$(MAKE) spi-mutant spi-mutant-bad
	$(MAKE) drc-kit-bad

# The own checks run on the final netlist and DEF first, then the sign-off.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# `make signoff` builds the five layouts first, SIGNOFF_LAYOUT_JOBS at a
# time. Then three lanes run side by side: every level's own checks but
# drc-kit, one level after another; drc-kit of every level, one after
# another at SIGNOFF_DRC_KIT_JOBS tables at a time; and the five sign-off
# runs, SIGNOFF_JOBS at a time. Each lane goes on where a check fails; the
# target fails at the end if anything did. Each run writes its own folder,
# and with --record its own row of runs/signoff.csv.
# Memory sets the defaults on a 48 GB machine: a sign-off run with the
# kit's extra rules holds 6 to 7.5 GB in the command itself and up to five
# DRC parts of 1 to 4 GB each, and drc-kit 1 to 2 GB a table (4 GB for the
# angle table). Two runs in their DRC beside a drc-kit of six tables took
# 40 GB of 47; five runs at once ran out of memory.
SIGNOFF_RUN ?= 1
SIGNOFF_DRC_KIT ?= 1
SIGNOFF_JOBS ?= 2
SIGNOFF_LAYOUT_JOBS ?= 3
SIGNOFF_DRC_KIT_JOBS ?= 6
SIGNOFF_LAYOUTS = $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(REV2_BACKEND)/final.gds $(G134_BACKEND)/final.gds \
  $(D256_BACKEND)/final.gds $(LP_BACKEND)/final.gds
# The order of the levels in both lanes.
SIGNOFF_LEVELS = d256 rev2 lp release g134

.PHONY: signoff-layouts signoff-release signoff-runs signoff-run-release signoff-run-rev2 signoff-run-g134 \
  signoff-run-d256 signoff-run-lp signoff-checks signoff-drc-kits
signoff-layouts: $(SIGNOFF_LAYOUTS)

signoff-release: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) netsim netsim-bad NETSIM_DEF=$(FINAL_DEF) NETSIM_DIR=$(BUILD)/netsim_final
	$(MAKE) check-targets CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=final
	$(MAKE) spares spares-case decap decap-case
	$(if $(SIGNOFF_DRC_KIT),$(MAKE) drc-kit drc-kit-bad)
	$(if $(SIGNOFF_RUN),$(MAKE) signoff-run-release)

signoff-run-release:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)

signoff-run-rev2:
	signoff run $(REV2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_rev2

signoff-run-g134:
	signoff run $(G134_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(G134_SIGNOFF_DIR)

signoff-run-d256:
	signoff run signoff/$(TOP)_256.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_256

signoff-run-lp:
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_DIR)

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

signoff-checks:
	$(MAKE) -k -j1 $(addprefix signoff-,$(SIGNOFF_LEVELS)) SIGNOFF_RUN= SIGNOFF_DRC_KIT=

signoff-drc-kits:
	$(MAKE) -k -j1 drc-kit-d256 drc-kit-rev2 drc-kit-lp drc-kit drc-kit-g134 drc-kit-bad \
	  DRC_KIT_JOBS=$(SIGNOFF_DRC_KIT_JOBS)

signoff:
	$(MAKE) -j$(SIGNOFF_LAYOUT_JOBS) signoff-layouts
	$(MAKE) signoff-checks > $(BUILD)/signoff_checks.log 2>&1 & checks_pid=$$!; \
	  $(MAKE) signoff-drc-kits > $(BUILD)/signoff_drc_kits.log 2>&1 & kits_pid=$$!; \
	  runs=0; $(MAKE) -k -j$(SIGNOFF_JOBS) signoff-runs || runs=$$?; \
	  checks=0; wait $$checks_pid || checks=$$?; kits=0; wait $$kits_pid || kits=$$?; \
	  cat $(BUILD)/signoff_checks.log $(BUILD)/signoff_drc_kits.log; \
	  if [ $$checks != 0 ] || [ $$kits != 0 ] || [ $$runs != 0 ]; then \
	    echo "signoff: own checks exit $$checks, drc-kit exit $$kits, sign-off runs exit $$runs"; exit 1; fi
