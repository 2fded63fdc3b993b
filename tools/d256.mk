# DERIVATIVE WITH 256 RANGE BINS (level humahuaca_256)
# Revision 2's patched copy with the derivative's own patches, synthesized by
# gatesyn with the derivative's memories and constraints, and laid out by
# laypnr with the release's stage scripts and the derivative's settings on a
# die of its own. openroad draws the pictures. The trial goes through
# placement and the clock stage, whose last step is a global route with every
# track counted.

# The Makefile names the derivative's folders after this include is read,
# and the rules below need them now, so they are set here to the same paths.
D256_DIR ?= $(BUILD)/d256
D256_SRC ?= $(D256_DIR)/src
D256_SYNTH_DIR := $(D256_DIR)/synth
D256_NETLIST := $(D256_SYNTH_DIR)/$(TOP).v
D256_LAYOUT := $(D256_DIR)/layout
D256_BACKEND := $(D256_DIR)/backend
D256_IR := $(D256_DIR)/ir
D256_SDC_DIR ?= constraints/d256
D256_SDC = $(D256_SDC_DIR)/func.sdc
D256_SDCS = $(D256_SDC) $(D256_SDC_DIR)/shift.sdc $(D256_SDC_DIR)/mbist.sdc $(D256_SDC_DIR)/humahuaca_256.sdc
D256_SETTINGS := flow/derivative_256.tcl
D256_RTL = $(addprefix $(D256_SRC)/,$(RTL_FILES))

# MEMORIES
D256_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
D256_SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(D256_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(MONITOR_LIB)

# SYNTHESIS
# The release's synthesis script with the derivative's memories.
D256_SYNTH_INPUTS = $(D256_RTL) $(D256_SDCS) tools/synth.tcl $(D256_SLOW_LIBS) $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

$(D256_SYNTH_DIR)/inputs.sha256: $(D256_SRC)/design.json FORCE
	$(call content_stamp,$(D256_SYNTH_INPUTS),gatesyn --version)

$(D256_NETLIST): $(D256_SYNTH_DIR)/inputs.sha256
	rm -rf $(D256_SYNTH_DIR)/stages
	sha256sum $(D256_RTL) > $(D256_SYNTH_DIR)/sources.sha256
	SYNTH_SRAMS="$(D256_SRAMS)" SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl $(D256_SYNTH_DIR) \
	  $(TOP) $(D256_SDC) $(D256_RTL) > $(D256_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(D256_SYNTH_DIR)/synth.log; exit 1; }
	python3 eco/rev2/source_stamp.py --stamp $(D256_SYNTH_DIR)/sources.sha256 --copy $(D256_SRC)/sources.sha256 \
	  --design $(D256_SRC)/design.json
	grep -h "FLOW-040" $(D256_SYNTH_DIR)/synth.log
	cat $(D256_SYNTH_DIR)/worst_slack.txt

# AREA BY UNIT
# The release's report of cells by unit, which sizes the regions and the
# outline derivation's table; its netlist is not used.
D256_UNITS := $(D256_SYNTH_DIR)/units

$(D256_UNITS)/cells_by_unit.txt: $(D256_SYNTH_DIR)/inputs.sha256
	mkdir -p $(D256_UNITS)
	SYNTH_UNITS=1 SYNTH_SRAMS="$(D256_SRAMS)" SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl \
	  $(D256_UNITS) $(TOP) $(D256_SDC) $(D256_RTL) > $(D256_UNITS)/synth.log 2>&1 \
	  || { tail -30 $(D256_UNITS)/synth.log; exit 1; }
	cat $@

# LAYOUT
# laypnr runs the release's stage scripts; the derivative's settings file
# comes last in their settings. Each stage depends on a stamp of its script,
# the settings, the derivative's settings and constraints, laypnr's version
# and the tool options, and on the database of the stage before.
D256_ENV = LAYOUT_NETLIST=$(abspath $(D256_NETLIST)) LAYOUT_SDC=$(abspath $(D256_SDC)) \
  LAYOUT_GRADE=$(abspath $(D256_SETTINGS)) MONITOR_LEF=$(abspath $(MONITOR_LEF)) \
  MONITOR_LIB=$(abspath $(MONITOR_LIB)) FLOW_HOME=$(FLOW_HOME) \
  LAYOUT_TOOL_SETTINGS="$(BACKEND_TOOL_SETTINGS)" LAYOUT_TOOL_ARGS="$(BACKEND_TOOL_ARGS)"
D256_COMMON = flow/settings.tcl $(D256_SETTINGS) $(D256_SDCS) $(MONITOR_LEF) $(MONITOR_LIB)

# d256_stage,FOLDER,STAGE,BEFORE: the stage's script writes STAGE.odb in
# FOLDER. The layout's variables are read when the recipe runs, since
# this include comes before the layout's.
define d256_stage
$(1)/$(2).inputs: FORCE
	$$(call content_stamp,flow/$(2).tcl $$(D256_COMMON) $$(D256_EXTRA_$(2)),{ laypnr --version; \
	  echo '$$(BACKEND_TOOL_SETTINGS) $$(BACKEND_TOOL_ARGS)'; })

$(1)/$(2).odb: $(1)/$(2).inputs $(3)
	@mkdir -p $(1)
	$$(D256_ENV) LAYOUT_DIR=$$(abspath $(1)) $$(PIN) laypnr -threads $$(LAYOUT_THREADS) -no_splash -exit \
	  flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(1)/$(2).log; then echo "$(2): constraints match nothing"; exit 1; fi
endef

D256_EXTRA_place := flow/trees.tcl flow/spares.tcl

$(eval $(call d256_stage,$(D256_LAYOUT),floorplan,$(D256_NETLIST)))
$(eval $(call d256_stage,$(D256_LAYOUT),pads,$(D256_LAYOUT)/floorplan.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),macros,$(D256_LAYOUT)/pads.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),scan_swap,$(D256_LAYOUT)/macros.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),pdn,$(D256_LAYOUT)/scan_swap.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),global_place,$(D256_LAYOUT)/pdn.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),scan_stitch,$(D256_LAYOUT)/global_place.odb))
$(eval $(call d256_stage,$(D256_LAYOUT),place,$(D256_LAYOUT)/scan_stitch.odb))

$(D256_LAYOUT)/place.def $(D256_LAYOUT)/place_density.csv: $(D256_LAYOUT)/place.odb
$(D256_LAYOUT)/pdn_feeds.rpt: $(D256_LAYOUT)/pdn.odb

# GLOBAL ROUTE
# The routing stage starts from the clock stage's database, and the clock
# stage ends with the global route that decides routability, so the trial
# runs the clock stage on a copy of the placement. The clock stage refuses
# a design that overflows there.
$(D256_BACKEND)/place.odb: $(D256_LAYOUT)/place.odb
	mkdir -p $(D256_BACKEND)
	cp $< $@

$(eval $(call d256_stage,$(D256_BACKEND),cts,$(D256_BACKEND)/place.odb))

# ROUTING, FINISH, ECO ROUND
# The release's routing and finishing stages, then the ECO round on the
# finished layout's extracted parasitics, with the derivative's named edits
# if it has any (D256_ECO_EDITS).
D256_ECO_EDITS ?= $(wildcard d256/eco_edits.tcl)
D256_EXTRA_eco = $(D256_ECO_EDITS)
D256_ECO_ENV = ECO_EDITS=$(if $(D256_ECO_EDITS),$(abspath $(D256_ECO_EDITS)))

$(eval $(call d256_stage,$(D256_BACKEND),route,$(D256_BACKEND)/cts.odb))

$(D256_BACKEND)/final.inputs: FORCE
	$(call content_stamp,flow/finish.tcl $(D256_COMMON),{ laypnr --version; \
	  echo '$(BACKEND_TOOL_SETTINGS) $(BACKEND_TOOL_ARGS)'; })

$(D256_BACKEND)/final.odb: $(D256_BACKEND)/final.inputs $(D256_BACKEND)/route.odb
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  flow/finish.tcl > $(D256_BACKEND)/finish.log 2>&1 || { tail -30 $(D256_BACKEND)/finish.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(D256_BACKEND)/finish.log; then echo "finish: constraints match nothing"; exit 1; fi

# PARASITICS AND TIMING
# openroad extracts each corner from the DEF, and laypnr times one corner a
# session, as for the release.
$(foreach corner,$(EXTRACT_CORNERS),$(D256_BACKEND)/final_$(corner).spef) &: $(BACKEND_DIR)/extract.inputs \
  $(D256_BACKEND)/final.odb
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) EXTRACT_DEF=$(abspath $(D256_BACKEND)/final.def) \
	  EXTRACT_PREFIX=$(abspath $(D256_BACKEND)/final) $(PIN) openroad -no_splash -no_init -exit \
	  scripts/extract_corners.tcl > $(D256_BACKEND)/extract_final.log 2>&1 \
	  || { tail -20 $(D256_BACKEND)/extract_final.log; exit 1; }

$(D256_BACKEND)/eco.inputs: FORCE
	$(call content_stamp,flow/eco.tcl $(D256_COMMON) $(D256_ECO_EDITS),{ laypnr --version; \
	  echo '$(BACKEND_TOOL_SETTINGS) $(BACKEND_TOOL_ARGS)'; })

$(D256_BACKEND)/eco.odb: $(D256_BACKEND)/eco.inputs $(D256_BACKEND)/final.odb \
  $(foreach corner,$(EXTRACT_CORNERS),$(D256_BACKEND)/final_$(corner).spef)
	$(D256_ENV) $(D256_ECO_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) laypnr -threads $(LAYOUT_THREADS) \
	  -no_splash -exit flow/eco.tcl > $(D256_BACKEND)/eco.log 2>&1 || { tail -30 $(D256_BACKEND)/eco.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(D256_BACKEND)/eco.log; then echo "eco: constraints match nothing"; exit 1; fi

$(D256_BACKEND)/eco.def $(D256_BACKEND)/eco.v: $(D256_BACKEND)/eco.odb
	test -f $@

$(foreach corner,$(EXTRACT_CORNERS),$(D256_BACKEND)/eco_$(corner).spef) &: $(BACKEND_DIR)/extract.inputs \
  $(D256_BACKEND)/eco.odb
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) EXTRACT_DEF=$(abspath $(D256_BACKEND)/eco.def) \
	  EXTRACT_PREFIX=$(abspath $(D256_BACKEND)/eco) $(PIN) openroad -no_splash -no_init -exit \
	  scripts/extract_corners.tcl > $(D256_BACKEND)/extract_eco.log 2>&1 \
	  || { tail -20 $(D256_BACKEND)/extract_eco.log; exit 1; }

$(D256_BACKEND)/eco_timing_%.rpt: $(BACKEND_DIR)/timing.inputs $(D256_BACKEND)/eco_%.spef $(D256_BACKEND)/eco.odb
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) TIMING_STAGE=eco TIMING_CORNER=$* $(PIN) \
	  laypnr -threads $(BACKEND_THREADS) -no_splash -exit flow/timing.tcl > $(D256_BACKEND)/eco_timing_$*.log 2>&1 \
	  || { tail -30 $(D256_BACKEND)/eco_timing_$*.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(D256_BACKEND)/eco_timing_$*.log; then echo "timing: constraints match nothing"; exit 1; fi

$(D256_BACKEND)/eco_timing.rpt: $(foreach corner,$(EXTRACT_CORNERS),$(D256_BACKEND)/eco_timing_$(corner).rpt)
	cat $^ > $@

# GDS
# The release's merge with the derivative's SRAM layouts, then its seal
# ring and fill.
$(D256_BACKEND)/merged.gds: $(BACKEND_DIR)/gds.inputs $(D256_BACKEND)/eco.odb
	GDS_SRAMS="$(D256_SRAMS)" $(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/gds.py \
	  $(D256_BACKEND)/eco.def $@ > $(D256_BACKEND)/gds.log 2>&1 || { tail -20 $(D256_BACKEND)/gds.log; exit 1; }

$(D256_BACKEND)/final.gds: $(BACKEND_DIR)/fill.inputs $(D256_BACKEND)/merged.gds
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/sealring_fill.py \
	  $(D256_BACKEND)/eco.def $(D256_BACKEND)/merged.gds $@ > $(D256_BACKEND)/sealring_fill.log 2>&1 \
	  || { tail -20 $(D256_BACKEND)/sealring_fill.log; exit 1; }
	grep "^density" $(D256_BACKEND)/sealring_fill.log

# The same route again on the clock stage's database, with the usage of
# every gcell written out for the congestion map.
$(D256_BACKEND)/congestion.inputs: FORCE
	$(call content_stamp,scripts/congestion_map.tcl $(D256_COMMON),laypnr --version)

$(D256_BACKEND)/congestion.csv: $(D256_BACKEND)/congestion.inputs $(D256_BACKEND)/cts.odb
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  scripts/congestion_map.tcl > $(D256_BACKEND)/congestion.log 2>&1 || { tail -30 $(D256_BACKEND)/congestion.log; exit 1; }
	grep "^congestion" $(D256_BACKEND)/congestion.log

# PICTURES
# The placed layout goes into the budget notes 400 pixels wide, as the
# README's layout does.
doc/figures/layout_d256_place.png: flow/picture.tcl $(D256_LAYOUT)/place.def
	PICTURE_STAGE=place PICTURE_WIDTH=400 PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(D256_ENV) \
	  LAYOUT_DIR=$(abspath $(D256_LAYOUT)) $(PIN) openroad -no_splash -exit flow/picture.tcl \
	  > $(D256_LAYOUT)/picture.log 2>&1 || { tail -20 $(D256_LAYOUT)/picture.log; exit 1; }

$(D256_LAYOUT)/place_density.png: scripts/picture.py $(D256_LAYOUT)/place_density.csv
	python3 scripts/picture.py $(D256_LAYOUT)/place_density.csv $@

doc/figures/congestion_d256.png: scripts/picture.py $(D256_BACKEND)/congestion.csv
	python3 scripts/picture.py $(D256_BACKEND)/congestion.csv $@

# IR ESTIMATE
# The release's own estimate on the placed layout at the derivative's virus
# power (the settings' core_power_w), and its maps over the core. The colour
# scale ends at the 1.6% limit.
d256_core = $(shell awk '$$1 == "core_origin_um" {x = $$2; y = $$3} $$1 == "core_width_um" {w = $$2} \
  $$1 == "core_height_um" {h = $$2} END {print x, y, x + w, y + h}' $(D256_LAYOUT)/floorplan.rpt)

$(D256_IR)/ir.inputs: FORCE
	$(call content_stamp,scripts/ir_estimate.tcl $(D256_COMMON),laypnr --version)

$(D256_IR)/ir_estimate.rpt $(D256_IR)/VDD.voltage.csv $(D256_IR)/VSS.voltage.csv &: $(D256_IR)/ir.inputs \
  $(D256_LAYOUT)/place.odb
	mkdir -p $(D256_IR)
	$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_LAYOUT)) IR_DIR=$(abspath $(D256_IR)) $(PIN) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit scripts/ir_estimate.tcl > $(D256_IR)/ir_estimate.log 2>&1 \
	  || { tail -30 $(D256_IR)/ir_estimate.log; exit 1; }
	cat $(D256_IR)/ir_estimate.rpt

# The maps of the first macro arrangement, with 60 um pin channels
# (power_grid_d256_first_*.png), are kept as they were and not rebuilt.
doc/figures/power_grid_d256_frozen_vdd.png: scripts/ir_map.py $(D256_IR)/VDD.voltage.csv
	python3 scripts/ir_map.py $(D256_IR)/VDD.voltage.csv $@ --net VDD --source 1.2 --limit-mv 19.2 \
	  --area $(d256_core) --title "humahuaca_256 trial, frozen outline, placed, virus estimate"

doc/figures/power_grid_d256_frozen_vss.png: scripts/ir_map.py $(D256_IR)/VSS.voltage.csv
	python3 scripts/ir_map.py $(D256_IR)/VSS.voltage.csv $@ --net VSS --source 0 --limit-mv 19.2 \
	  --area $(d256_core) --title "humahuaca_256 trial, frozen outline, placed, virus estimate"

# TARGET CHECK
# The release's target check on the derivative's placed DEF, with its
# settings, grid feed report and sign-off configuration; the bad case is the
# release's own (check-targets-case), since the check does not change.
D256_SIGNOFF_CONFIG := signoff/$(TOP)_256.toml

$(D256_LAYOUT)/targets.txt: scripts/check_targets.tcl $(D256_SIGNOFF_CONFIG) $(D256_LAYOUT)/place.def \
  $(D256_LAYOUT)/pdn_feeds.rpt
	CHECK_DEF=$(D256_LAYOUT)/place.def CHECK_STAGE=placed CHECK_FEEDS=$(D256_LAYOUT)/pdn_feeds.rpt \
	  CHECK_CONFIG=$(D256_SIGNOFF_CONFIG) \
	  CHECK_REPORT=$(D256_LAYOUT)/targets.new $(D256_ENV) LAYOUT_DIR=$(abspath $(D256_LAYOUT)) $(PIN) \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/check_targets.tcl > $(D256_LAYOUT)/targets.log 2>&1 \
	  || { cat $(D256_LAYOUT)/targets.new 2>/dev/null || tail -20 $(D256_LAYOUT)/targets.log; exit 1; }
	mv $(D256_LAYOUT)/targets.new $@

# TARGETS
.PHONY: d256-synth d256-units d256-place d256-check-targets d256-groute d256-pictures d256-ir d256-route \
  d256-backend
d256-synth: $(D256_NETLIST)

d256-units: $(D256_UNITS)/cells_by_unit.txt

d256-place: $(D256_LAYOUT)/place.odb
	cat $(D256_LAYOUT)/floorplan.rpt $(D256_LAYOUT)/macros.rpt $(D256_LAYOUT)/place_density.rpt

d256-check-targets: $(D256_LAYOUT)/targets.txt
	cat $<

d256-groute: $(D256_BACKEND)/cts.odb $(D256_BACKEND)/congestion.csv
	cat $(D256_BACKEND)/cts.rpt

d256-pictures: doc/figures/layout_d256_place.png $(D256_LAYOUT)/place_density.png doc/figures/congestion_d256.png

d256-ir: doc/figures/power_grid_d256_frozen_vdd.png doc/figures/power_grid_d256_frozen_vss.png

d256-route: $(D256_BACKEND)/route.odb
	cat $(D256_BACKEND)/route.rpt

d256-backend: $(D256_BACKEND)/eco.odb $(D256_BACKEND)/eco_timing.rpt $(D256_BACKEND)/final.gds
	cat $(D256_BACKEND)/eco.rpt $(D256_BACKEND)/eco_timing.rpt

# PICTURES OF THE ROUTED LAYOUT
# The README's picture of the derivative is its layout after the ECO round,
# and the congestion map is the global route of the clock stage's database.
doc/figures/layout_d256.png: flow/picture.tcl $(D256_BACKEND)/eco.odb
	PICTURE_STAGE=eco PICTURE_WIDTH=400 PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(D256_ENV) \
	  LAYOUT_DIR=$(abspath $(D256_BACKEND)) $(PIN) openroad -no_splash -exit flow/picture.tcl \
	  > $(D256_BACKEND)/picture_readme.log 2>&1 || { tail -20 $(D256_BACKEND)/picture_readme.log; exit 1; }

# FINAL TARGET CHECK
# The release's target check on the derivative's final DEF; the bad case is
# the release's own (check-targets-case).
D256_STA := $(D256_DIR)/sta

.PHONY: check-targets-d256
check-targets-d256: $(D256_BACKEND)/eco.def $(D256_LAYOUT)/pdn_feeds.rpt
	mkdir -p $(D256_STA)
	CHECK_DEF=$(D256_BACKEND)/eco.def CHECK_STAGE=final CHECK_FEEDS=$(D256_LAYOUT)/pdn_feeds.rpt \
	  CHECK_CONFIG=$(D256_SIGNOFF_CONFIG) CHECK_REPORT=$(D256_STA)/targets.txt $(D256_ENV) \
	  LAYOUT_DIR=$(abspath $(D256_LAYOUT)) $(PIN) openroad -exit -no_init -threads $(LAYOUT_THREADS) \
	  scripts/check_targets.tcl > $(D256_STA)/targets.log 2>&1 \
	  || { cat $(D256_STA)/targets.txt 2>/dev/null || tail -20 $(D256_STA)/targets.log; exit 1; }
	cat $(D256_STA)/targets.txt

# SPARES AND DECAP
# The release's spare table and decap report on the derivative's final DEF,
# with its own memories and decap target. Each bad case is the release's
# input altered the same way, with a cube bank of the derivative.
D256_SRAM_LEFS = $(foreach sram,$(D256_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
D256_SPARE_LEFS = $(subst 256x32_,512x32_,$(subst 512x64_,1024x64_,$(SPARE_TABLE)))
D256_SPARE_TABLE = $(D256_SPARE_LEFS) --settings $(D256_SETTINGS)
D256_DECAP_TARGET_PF = $(shell awk '$$2 == "grade_decap_target_pf" {print $$3}' $(D256_SETTINGS))
D256_DECAP_ARGS = $(subst $(SRAM_LEFS),$(D256_SRAM_LEFS),$(subst --target-pf $(DECAP_TARGET_PF),--target-pf \
  $(D256_DECAP_TARGET_PF),$(subst $(DECAP_SPEF),$(D256_BACKEND)/eco_typ_1p20V_25C.spef,$(DECAP_ARGS)))) \
  --cube-cell $(word 1,$(D256_SRAMS)) --state-cell $(word 2,$(D256_SRAMS))

.PHONY: spares-d256 spares-d256-case decap-d256 decap-d256-case
spares-d256: $(D256_BACKEND)/eco.def
	mkdir -p $(D256_STA)
	$(D256_SPARE_TABLE) --def $(D256_BACKEND)/eco.def --out $(D256_STA)/spares.rst

spares-d256-case: $(D256_BACKEND)/eco.def
	mkdir -p $(D256_STA)/spares_case
	bank=$$(awk '$$3 == "$(firstword $(D256_SRAMS))" {print $$7 - 10000, $$8; exit}' $<); \
	test -n "$$bank"; \
	sed -E -e "/^ *- spare_00_/ s/\( -?[0-9]+ -?[0-9]+ \)/( $$bank )/" \
	  -e "s/^( *- spare_01_tie_0 )/\1( u_core.u_process_monitor enable ) /" $< > $(D256_STA)/spares_case/bad.def
	if $(D256_SPARE_TABLE) --def $(D256_STA)/spares_case/bad.def --out $(D256_STA)/spares_case/spares.rst \
	  > $(D256_STA)/spares_case/spares.log; then echo "the spare check passed a bad DEF"; exit 1; fi
	grep "FAIL keepout" $(D256_STA)/spares_case/spares.log
	grep "FAIL isolated" $(D256_STA)/spares_case/spares.log

decap-d256: $(D256_BACKEND)/eco.def $(D256_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(D256_DIR)/decap
	test -n "$(D256_DECAP_TARGET_PF)"
	python3 scripts/decap_report.py --def $(D256_BACKEND)/eco.def $(D256_DECAP_ARGS) \
	  --report $(D256_DIR)/decap/decap.txt --png $(D256_DIR)/decap/decap.png --cells $(D256_DIR)/decap/cells.csv \
	  --work $(D256_DIR)/decap/spice
	cp $(D256_DIR)/decap/decap.png doc/figures/decap_map_d256.png

decap-d256-case: $(D256_LAYOUT)/place.def $(D256_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(D256_DIR)/decap/case
	if python3 scripts/decap_report.py --def $(D256_LAYOUT)/place.def $(D256_DECAP_ARGS) \
	  --report $(D256_DIR)/decap/case/decap.txt --png $(D256_DIR)/decap/case/decap.png \
	  --cells $(D256_DIR)/decap/case/cells.csv --work $(D256_DIR)/decap/case/spice; \
	  then echo "the decap report passed a layout without decap cells"; exit 1; fi
	grep "^result FAIL decap 0.00 pF" $(D256_DIR)/decap/case/decap.txt

# MISO ASSERTION
# miso_two_periods, which stands behind the derivative's spi_miso
# multicycle, must fire when the SCLK low time is under 5 clk cycles: poppy
# runs the derivative's SPI test with the testbench's 50 ns half period
# against a 12 ns clk (4.2 cycles), and the run must fail on that assertion.
D256_ASSERT_DIR := $(D256_DIR)/miso_case
.PHONY: d256-miso-case
d256-miso-case: SIM_MODELS = $(D256_MUTANT_MODELS)
d256-miso-case: $(D256_SRC)/design.json
	mkdir -p $(D256_ASSERT_DIR)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(D256_SRC)/tb $(addprefix -v ,$(patsubst tb/%,$(D256_SRC)/tb/%,$(SIM_MODELS))) \
	  $(D256_MUTANT_RTL) $(D256_MUTANT_BENCH) > $(D256_ASSERT_DIR)/files.f
	if $(PIN) poppy sim -f $(D256_ASSERT_DIR)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
	  +test=spi +period_ns=12.0 > $(D256_ASSERT_DIR)/spi_12ns.log 2>&1; then \
	  echo "d256-miso-case: the SPI run passed with SCLK low for 4.2 clk cycles"; exit 1; fi
	grep -m1 "miso_two_periods" $(D256_ASSERT_DIR)/spi_12ns.log

# STATIC DROP MAPS
# The derivative's sign-off drop maps, drawn from its voltage files by the
# release's script. The colour scale ends at the 1.6% limit.
D256_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_256
doc/figures/signoff_ir_d256_vdd.png: scripts/ir_map.py $(D256_SIGNOFF_DIR)/ir/VDD.voltage.csv
	python3 scripts/ir_map.py $(D256_SIGNOFF_DIR)/ir/VDD.voltage.csv $@ --net VDD --source 1.2 --limit-mv 19.2 \
	  --area $(d256_core) --title "humahuaca_256 sign-off, virus power"

doc/figures/signoff_ir_d256_vss.png: scripts/ir_map.py $(D256_SIGNOFF_DIR)/ir/VSS.voltage.csv
	python3 scripts/ir_map.py $(D256_SIGNOFF_DIR)/ir/VSS.voltage.csv $@ --net VSS --source 0 --limit-mv 19.2 \
	  --area $(d256_core) --title "humahuaca_256 sign-off, virus power"

.PHONY: ir-maps-d256
ir-maps-d256: doc/figures/signoff_ir_d256_vdd.png doc/figures/signoff_ir_d256_vss.png

# HAND-OFF VIEWS
# The release's views and read-back on the derivative's layout, with its
# constraints and settings, its sign-off run and its drop maps.
ifdef VIEWS_D256
VIEWS_ENV = $(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND))
VIEWS_SDC = $(D256_SDCS)
VIEWS_IR_MAPS = $(foreach net,vdd vss,$(VIEWS_DIR)/$(TOP)_ir_drop_$(net)_d256.png)
endif
$(D256_DIR)/views/$(TOP)_ir_drop_%_d256.png: doc/figures/signoff_ir_d256_%.png
	mkdir -p $(@D)
	cp $< $@

D256_VIEWS = VIEWS_D256=1 VIEWS_DIR=$(D256_DIR)/views VIEWS_LAYOUT_ODB=$(D256_BACKEND)/eco.odb \
  VIEWS_LAYOUT_DEF=$(D256_BACKEND)/eco.def VIEWS_LAYOUT_NETLIST=$(D256_BACKEND)/eco.v \
  VIEWS_LAYOUT_SPEF=$(D256_BACKEND)/eco_%.spef VIEWS_LAYOUT_GDS=$(D256_BACKEND)/final.gds \
  SIGNOFF_DIR=$(D256_SIGNOFF_DIR)
.PHONY: views-d256
views-d256:
	$(MAKE) views views-check $(D256_VIEWS)

# CLOCK AND BANK SKEW REPORTS
# openroad's clock report of the layout after the ECO round at each corner,
# one a session, and laypnr's bank skew report on its extracted parasitics
# at the slow and fast corners.
define d256_clock_report
$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) CLOCK_STAGE=eco CLOCK_CORNER=$(1) $(PIN) openroad -no_splash \
  -no_init -exit scripts/clock_report.tcl > $(D256_BACKEND)/clock_eco_$(1).log 2>&1 \
  || { tail -20 $(D256_BACKEND)/clock_eco_$(1).log; exit 1; }
endef

$(D256_BACKEND)/clock_eco.rpt: scripts/clock_report.tcl $(D256_BACKEND)/eco.odb
	$(call d256_clock_report,slow)
	$(call d256_clock_report,typ)
	$(call d256_clock_report,fast)
	cat $(D256_BACKEND)/clock_eco_slow.rpt $(D256_BACKEND)/clock_eco_typ.rpt $(D256_BACKEND)/clock_eco_fast.rpt > $@

define d256_bank_skew
$(D256_ENV) LAYOUT_DIR=$(abspath $(D256_BACKEND)) SKEW_CORNER=$(1) SKEW_REPORT=$(abspath $(D256_BACKEND))/bank_skew_$(1).rpt \
  $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit scripts/bank_skew.tcl > $(D256_BACKEND)/bank_skew_$(1).log 2>&1 \
  || { tail -20 $(D256_BACKEND)/bank_skew_$(1).log; exit 1; }
endef

$(D256_BACKEND)/bank_skew.rpt: scripts/bank_skew.tcl $(D256_BACKEND)/eco.odb \
  $(D256_BACKEND)/eco_slow_1p08V_125C.spef $(D256_BACKEND)/eco_fast_1p32V_m40C.spef
	$(call d256_bank_skew,slow_1p08V_125C)
	$(call d256_bank_skew,fast_1p32V_m40C)
	cat $(D256_BACKEND)/bank_skew_slow_1p08V_125C.rpt $(D256_BACKEND)/bank_skew_fast_1p32V_m40C.rpt > $@

.PHONY: d256-clocks
d256-clocks: $(D256_BACKEND)/clock_eco.rpt $(D256_BACKEND)/bank_skew.rpt
	cat $^
