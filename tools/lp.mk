# LOW-POWER VERSION (level humahuaca_lp)
# Revision 2's patched copy with the level's clock gates (lp/rtl.patch),
# synthesized by gatesyn with the release's constraints and memories, and
# laid out by laypnr with the release's stage scripts and the level's
# settings on release 1.1's die. openroad extracts and draws, KLayout merges
# the GDS and adds the seal ring and fill, as for the release.

# The Makefile names the level's folders after this include is read, and
# the rules below need them now, so they are set here to the same paths.
LP_DIR ?= $(BUILD)/lp
LP_SRC ?= $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_LAYOUT := $(LP_DIR)/layout
LP_BACKEND := $(LP_DIR)/backend
LP_IR := $(LP_DIR)/ir
LP_STA := $(LP_DIR)/sta
LP_SDC := constraints/func.sdc
LP_SDCS := $(LP_SDC) constraints/shift.sdc constraints/mbist.sdc constraints/humahuaca.sdc
LP_SETTINGS := flow/lowpower.tcl
LP_RTL = $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml
LP_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_lp

# SYNTHESIS
# The release's synthesis script and memories on the level's copy. The
# netlist's source stamp must name the copy's files.
# The level synthesizes with the goal area. With the default goal its
# release 1.7 netlist kept gatesyn's build of effort 2 (FLOW-047), about
# 7,000 um2 larger in cells than release 1.6's from nearly the same RTL,
# and the level missed its utilization by that much.
LP_SYNTH_GOAL := area
LP_SYNTH_INPUTS = $(LP_RTL) $(LP_SDCS) tools/synth.tcl $(SLOW_LIBS) $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

$(LP_SYNTH_DIR)/inputs.sha256: $(LP_SRC)/design.json FORCE
	$(call content_stamp,$(LP_SYNTH_INPUTS),{ gatesyn --version; echo 'goal $(LP_SYNTH_GOAL)'; })

$(LP_NETLIST): $(LP_SYNTH_DIR)/inputs.sha256
	rm -rf $(LP_SYNTH_DIR)/stages
	sha256sum $(LP_RTL) > $(LP_SYNTH_DIR)/sources.sha256
	SYNTH_GOAL=$(LP_SYNTH_GOAL) SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl $(LP_SYNTH_DIR) $(TOP) $(LP_SDC) \
	  $(LP_RTL) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	python3 eco/rev2/source_stamp.py --stamp $(LP_SYNTH_DIR)/sources.sha256 --copy $(LP_SRC)/sources.sha256 \
	  --design $(LP_SRC)/design.json
	grep -h "FLOW-040" $(LP_SYNTH_DIR)/synth.log
	grep -c "sg13g2_slgcp_1 " $(LP_NETLIST) | sed 's/^/clock gates in the netlist: /'
	cat $(LP_SYNTH_DIR)/worst_slack.txt

# AREA BY UNIT
LP_UNITS := $(LP_SYNTH_DIR)/units

$(LP_UNITS)/cells_by_unit.txt: $(LP_SYNTH_DIR)/inputs.sha256
	mkdir -p $(LP_UNITS)
	SYNTH_UNITS=1 SYNTH_GOAL=$(LP_SYNTH_GOAL) SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl $(LP_UNITS) $(TOP) $(LP_SDC) \
	  $(LP_RTL) > $(LP_UNITS)/synth.log 2>&1 || { tail -30 $(LP_UNITS)/synth.log; exit 1; }
	cat $@

# LAYOUT
# laypnr runs the release's stage scripts; the level's settings file comes
# last in their settings. Each stage depends on a stamp of its script, the
# settings, the level's settings and the constraints, laypnr's version and
# the tool options, and on the database of the stage before.
# The clock stage's design repair keeps 20% of each load limit in hand: on
# the first routed layout a state bank's read register drove 339 fF of
# extracted wire against its 300 fF limit.
LP_TOOL_ARGS ?= $(subst repair_design {-case_ports},repair_design {-case_ports -cap_margin 20},$(BACKEND_TOOL_ARGS))
LP_ENV = LAYOUT_NETLIST=$(abspath $(LP_NETLIST)) LAYOUT_SDC=$(abspath $(LP_SDC)) \
  LAYOUT_GRADE=$(abspath $(LP_SETTINGS)) MONITOR_LEF=$(abspath $(MONITOR_LEF)) \
  MONITOR_LIB=$(abspath $(MONITOR_LIB)) FLOW_HOME=$(FLOW_HOME) \
  LAYOUT_TOOL_SETTINGS="$(BACKEND_TOOL_SETTINGS)" LAYOUT_TOOL_ARGS="$(LP_TOOL_ARGS)"
LP_COMMON = flow/settings.tcl $(LP_SETTINGS) $(LP_SDCS) $(MONITOR_LEF) $(MONITOR_LIB)
LP_TOOLS = { laypnr --version; echo '$(BACKEND_TOOL_SETTINGS) $(LP_TOOL_ARGS)'; }

# lp_stage,FOLDER,STAGE,BEFORE[,DATABASE]: the stage's script writes
# DATABASE.odb in FOLDER, by default the stage's own name. The layout's
# variables are read when the recipe runs, since this include comes before
# the layout's.
define lp_stage
$(1)/$(2).inputs: FORCE
	$$(call content_stamp,flow/$(2).tcl $$(LP_COMMON) $$(LP_EXTRA_$(2)),$$(LP_TOOLS))

$(1)/$(or $(4),$(2)).odb: $(1)/$(2).inputs $(3)
	@mkdir -p $(1)
	$$(LP_ENV) $$(LP_ENV_$(2)) LAYOUT_DIR=$$(abspath $(1)) $$(PIN) laypnr -threads $$(LAYOUT_THREADS) -no_splash \
	  -exit flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(1)/$(2).log; then echo "$(2): constraints match nothing"; exit 1; fi
endef

LP_EXTRA_place := flow/trees.tcl flow/spares.tcl

$(eval $(call lp_stage,$(LP_LAYOUT),floorplan,$(LP_NETLIST)))
$(eval $(call lp_stage,$(LP_LAYOUT),pads,$(LP_LAYOUT)/floorplan.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),macros,$(LP_LAYOUT)/pads.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),scan_swap,$(LP_LAYOUT)/macros.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),pdn,$(LP_LAYOUT)/scan_swap.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),global_place,$(LP_LAYOUT)/pdn.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),scan_stitch,$(LP_LAYOUT)/global_place.odb))
$(eval $(call lp_stage,$(LP_LAYOUT),place,$(LP_LAYOUT)/scan_stitch.odb))

$(LP_LAYOUT)/floorplan.rpt: $(LP_LAYOUT)/floorplan.odb
$(LP_LAYOUT)/pdn_feeds.rpt: $(LP_LAYOUT)/pdn.odb
$(LP_LAYOUT)/place.def $(LP_LAYOUT)/place_density.csv $(LP_LAYOUT)/chains.txt: $(LP_LAYOUT)/place.odb

# OUTLINE
# The floorplan stage must give release 1.1's die and core, whatever the
# netlist. The case must fail on a copy of the level's report whose core is
# one site wider.
LP_OUTLINE := core_width_um 1610.40|core_height_um 1614.06|die_side_um 2324.70|core_origin_um 353.28 355.32
lp_outline = awk -v expected='$(LP_OUTLINE)' 'BEGIN {count = split(expected, lines, "|")} \
  {for (i = 1; i <= count; i++) if ($$0 == lines[i]) found[i] = 1} \
  END {for (i = 1; i <= count; i++) if (!found[i]) {print "outline: no line \"" lines[i] "\" in " FILENAME; missed = 1} \
  if (missed) exit 1; print "outline: release 1.1 die and core in " FILENAME}' $(1)

.PHONY: lp-outline lp-outline-case
lp-outline: $(LP_LAYOUT)/floorplan.rpt
	$(call lp_outline,$<)

lp-outline-case: $(LP_LAYOUT)/floorplan.rpt
	mkdir -p $(LP_STA)/outline_case
	sed 's/^core_width_um 1610.40$$/core_width_um 1610.88/' $< > $(LP_STA)/outline_case/floorplan.rpt
	if $(call lp_outline,$(LP_STA)/outline_case/floorplan.rpt); then \
	  echo "the outline check passed a core one site wider"; exit 1; fi

# CLOCK STAGE AND GLOBAL ROUTE
# The routing stage starts from the clock stage's database, and the clock
# stage ends with the global route that decides routability, so the trial
# runs the clock stage on a copy of the placement.
$(LP_BACKEND)/place.odb: $(LP_LAYOUT)/place.odb
	mkdir -p $(LP_BACKEND)
	cp $< $@

$(eval $(call lp_stage,$(LP_BACKEND),cts,$(LP_BACKEND)/place.odb))
$(LP_BACKEND)/cts.def: $(LP_BACKEND)/cts.odb

# ROUTING, FINISH, ECO ROUND
# The release's routing and finishing stages, then the ECO round on the
# finished layout's extracted parasitics, with the level's named edits if
# it has any (LP_ECO_EDITS).
LP_ECO_EDITS ?= $(wildcard lp/eco_edits.tcl)
LP_EXTRA_eco = $(LP_ECO_EDITS)
LP_ENV_eco = ECO_EDITS=$(if $(LP_ECO_EDITS),$(abspath $(LP_ECO_EDITS)))

$(eval $(call lp_stage,$(LP_BACKEND),route,$(LP_BACKEND)/cts.odb))
$(eval $(call lp_stage,$(LP_BACKEND),finish,$(LP_BACKEND)/route.odb,final))

# PARASITICS AND TIMING
# openroad extracts each corner from the DEF, and laypnr times one corner a
# session, as for the release.
$(LP_BACKEND)/extract.inputs: FORCE
	$(call content_stamp,scripts/extract_corners.tcl $(LP_COMMON),openroad -version)

define lp_extract
$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) EXTRACT_DEF=$(abspath $(LP_BACKEND)/$(1).def) \
  EXTRACT_PREFIX=$(abspath $(LP_BACKEND)/$(1)) $(PIN) openroad -no_splash -no_init -exit \
  scripts/extract_corners.tcl > $(LP_BACKEND)/extract_$(1).log 2>&1 || { tail -20 $(LP_BACKEND)/extract_$(1).log; exit 1; }
endef

$(foreach corner,$(EXTRACT_CORNERS),$(LP_BACKEND)/final_$(corner).spef) &: $(LP_BACKEND)/extract.inputs \
  $(LP_BACKEND)/final.odb
	$(call lp_extract,final)

$(eval $(call lp_stage,$(LP_BACKEND),eco,$(LP_BACKEND)/final.odb \
  $(foreach corner,$(EXTRACT_CORNERS),$(LP_BACKEND)/final_$(corner).spef)))

$(LP_BACKEND)/eco.def $(LP_BACKEND)/eco.v: $(LP_BACKEND)/eco.odb
	test -f $@

$(foreach corner,$(EXTRACT_CORNERS),$(LP_BACKEND)/eco_$(corner).spef) &: $(LP_BACKEND)/extract.inputs \
  $(LP_BACKEND)/eco.odb
	$(call lp_extract,eco)

$(LP_BACKEND)/timing.inputs: FORCE
	$(call content_stamp,flow/timing.tcl $(LP_COMMON),$(LP_TOOLS))

$(LP_BACKEND)/eco_timing_%.rpt: $(LP_BACKEND)/timing.inputs $(LP_BACKEND)/eco_%.spef $(LP_BACKEND)/eco.odb
	$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) TIMING_STAGE=eco TIMING_CORNER=$* $(PIN) \
	  laypnr -threads $(BACKEND_THREADS) -no_splash -exit flow/timing.tcl > $(LP_BACKEND)/eco_timing_$*.log 2>&1 \
	  || { tail -30 $(LP_BACKEND)/eco_timing_$*.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(LP_BACKEND)/eco_timing_$*.log; then echo "timing: constraints match nothing"; exit 1; fi

$(LP_BACKEND)/eco_timing.rpt: $(foreach corner,$(EXTRACT_CORNERS),$(LP_BACKEND)/eco_timing_$(corner).rpt)
	cat $^ > $@

# GDS
# The release's merge with the kit's layouts, then its seal ring and fill.
$(LP_BACKEND)/gds.inputs: FORCE
	$(call content_stamp,scripts/gds.py scripts/sealring_fill.py $(MONITOR_LEF),$(PYTHON_EXE) -c \
	  'import klayout.db as db; print(db.__version__)')

$(LP_BACKEND)/merged.gds: $(LP_BACKEND)/gds.inputs $(LP_BACKEND)/eco.odb
	$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/gds.py $(LP_BACKEND)/eco.def $@ \
	  > $(LP_BACKEND)/gds.log 2>&1 || { tail -20 $(LP_BACKEND)/gds.log; exit 1; }

$(LP_BACKEND)/final.gds: $(LP_BACKEND)/gds.inputs $(LP_BACKEND)/merged.gds
	$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/sealring_fill.py \
	  $(LP_BACKEND)/eco.def $(LP_BACKEND)/merged.gds $@ > $(LP_BACKEND)/sealring_fill.log 2>&1 \
	  || { tail -20 $(LP_BACKEND)/sealring_fill.log; exit 1; }
	grep "^density" $(LP_BACKEND)/sealring_fill.log

# CONGESTION
# The same route again on the clock stage's database, with the usage of
# every gcell written out for the congestion map.
$(LP_BACKEND)/congestion.inputs: FORCE
	$(call content_stamp,scripts/congestion_map.tcl $(LP_COMMON),laypnr --version)

$(LP_BACKEND)/congestion.csv: $(LP_BACKEND)/congestion.inputs $(LP_BACKEND)/cts.odb
	$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  scripts/congestion_map.tcl > $(LP_BACKEND)/congestion.log 2>&1 || { tail -30 $(LP_BACKEND)/congestion.log; exit 1; }
	grep "^congestion" $(LP_BACKEND)/congestion.log

# PICTURES
# The placed layout and the layout after the ECO round, 400 pixels wide as
# the README's layout, the placement density and the congestion map.
lp_picture = PICTURE_STAGE=$(1) PICTURE_WIDTH=400 PICTURE_FILE=$(abspath $(2)) QT_QPA_PLATFORM=offscreen $(LP_ENV) \
  LAYOUT_DIR=$(abspath $(3)) $(PIN) openroad -no_splash -exit flow/picture.tcl > $(3)/picture_$(1).log 2>&1 \
  || { tail -20 $(3)/picture_$(1).log; exit 1; }

doc/figures/layout_lp_place.png: flow/picture.tcl $(LP_LAYOUT)/place.def
	$(call lp_picture,place,$@,$(LP_LAYOUT))

doc/figures/layout_lp.png: flow/picture.tcl $(LP_BACKEND)/eco.def
	$(call lp_picture,eco,$@,$(LP_BACKEND))

$(LP_LAYOUT)/place_density.png: scripts/picture.py $(LP_LAYOUT)/place_density.csv
	python3 scripts/picture.py $(LP_LAYOUT)/place_density.csv $@

doc/figures/congestion_lp.png: scripts/picture.py $(LP_BACKEND)/congestion.csv
	python3 scripts/picture.py $(LP_BACKEND)/congestion.csv $@

# IR ESTIMATE
# The release's own estimate on the placed layout at the level's virus
# power (the settings' core_power_w), and its maps over the core. The colour
# scale ends at the 1.6% limit.
LP_CORE_AREA := 353.28 355.32 1963.68 1969.38
comma := ,

$(LP_IR)/ir.inputs: FORCE
	$(call content_stamp,scripts/ir_estimate.tcl $(LP_COMMON),laypnr --version)

$(LP_IR)/ir_estimate.rpt $(LP_IR)/VDD.voltage.csv $(LP_IR)/VSS.voltage.csv &: $(LP_IR)/ir.inputs \
  $(LP_LAYOUT)/place.odb
	mkdir -p $(LP_IR)
	$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_LAYOUT)) IR_DIR=$(abspath $(LP_IR)) $(PIN) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit scripts/ir_estimate.tcl > $(LP_IR)/ir_estimate.log 2>&1 \
	  || { tail -30 $(LP_IR)/ir_estimate.log; exit 1; }
	cat $(LP_IR)/ir_estimate.rpt

lp_ir_map = python3 scripts/ir_map.py $(1) $(2) --net $(3) --source $(4) --limit-mv 19.2 --area $(LP_CORE_AREA) \
  --title "$(5)"

doc/figures/power_grid_lp_placed_vdd.png: scripts/ir_map.py $(LP_IR)/VDD.voltage.csv
	$(call lp_ir_map,$(LP_IR)/VDD.voltage.csv,$@,VDD,1.2,humahuaca_lp placed$(comma) virus estimate)

doc/figures/power_grid_lp_placed_vss.png: scripts/ir_map.py $(LP_IR)/VSS.voltage.csv
	$(call lp_ir_map,$(LP_IR)/VSS.voltage.csv,$@,VSS,0,humahuaca_lp placed$(comma) virus estimate)

# The sign-off's drop maps, from its voltage files.
doc/figures/signoff_ir_lp_vdd.png: scripts/ir_map.py $(LP_SIGNOFF_DIR)/ir/VDD.voltage.csv
	$(call lp_ir_map,$(LP_SIGNOFF_DIR)/ir/VDD.voltage.csv,$@,VDD,1.2,humahuaca_lp sign-off$(comma) virus power)

doc/figures/signoff_ir_lp_vss.png: scripts/ir_map.py $(LP_SIGNOFF_DIR)/ir/VSS.voltage.csv
	$(call lp_ir_map,$(LP_SIGNOFF_DIR)/ir/VSS.voltage.csv,$@,VSS,0,humahuaca_lp sign-off$(comma) virus power)

.PHONY: ir-maps-lp
ir-maps-lp: doc/figures/signoff_ir_lp_vdd.png doc/figures/signoff_ir_lp_vss.png

# TARGET CHECKS
# The release's target check on the level's placed and final DEF, with its
# settings, grid feed report and sign-off configuration; the bad case is
# the release's own (check-targets-case), since the check does not change.
lp_targets = mkdir -p $(LP_STA); CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_FEEDS=$(LP_LAYOUT)/pdn_feeds.rpt \
  CHECK_CONFIG=$(LP_SIGNOFF_CONFIG) CHECK_REPORT=$(LP_STA)/targets_$(2).txt $(LP_ENV) LAYOUT_DIR=$(abspath $(LP_LAYOUT)) \
  $(PIN) openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/check_targets.tcl > $(LP_STA)/targets_$(2).log 2>&1 \
  || { cat $(LP_STA)/targets_$(2).txt 2>/dev/null || tail -20 $(LP_STA)/targets_$(2).log; exit 1; }; \
  cat $(LP_STA)/targets_$(2).txt

.PHONY: lp-check-targets check-targets-lp
lp-check-targets: $(LP_LAYOUT)/place.def $(LP_LAYOUT)/pdn_feeds.rpt
	$(call lp_targets,$(LP_LAYOUT)/place.def,placed)

check-targets-lp: $(LP_BACKEND)/eco.def $(LP_LAYOUT)/pdn_feeds.rpt
	$(call lp_targets,$(LP_BACKEND)/eco.def,final)

# SPARES AND DECAP
# The release's spare table and decap report on the level's final DEF, with
# the level's decap target. Each bad case is the release's input altered the
# same way.
LP_DECAP_TARGET_PF = $(shell awk '$$2 == "grade_decap_target_pf" {print $$3}' $(LP_SETTINGS))
LP_DECAP_ARGS = $(subst --target-pf $(DECAP_TARGET_PF),--target-pf $(LP_DECAP_TARGET_PF),$(subst \
  $(DECAP_SPEF),$(LP_BACKEND)/eco_typ_1p20V_25C.spef,$(DECAP_ARGS)))

.PHONY: spares-lp spares-lp-case decap-lp decap-lp-case
spares-lp: $(LP_BACKEND)/eco.def
	mkdir -p $(LP_STA)
	$(SPARE_TABLE) --def $(LP_BACKEND)/eco.def --out $(LP_STA)/spares.rst

spares-lp-case: $(LP_BACKEND)/eco.def
	mkdir -p $(LP_STA)/spares_case
	bank=$$(awk '$$3 == "RM_IHPSG13_1P_256x32_c2_bm_bist" {print $$7 - 10000, $$8; exit}' $<); \
	test -n "$$bank"; \
	sed -E -e "/^ *- spare_00_/ s/\( -?[0-9]+ -?[0-9]+ \)/( $$bank )/" \
	  -e "s/^( *- spare_01_tie_0 )/\1( u_core.u_process_monitor enable ) /" $< > $(LP_STA)/spares_case/bad.def
	if $(SPARE_TABLE) --def $(LP_STA)/spares_case/bad.def \
	  --out $(LP_STA)/spares_case/spares.rst > $(LP_STA)/spares_case/spares.log; \
	  then echo "the spare check passed a bad DEF"; exit 1; fi
	grep "FAIL keepout" $(LP_STA)/spares_case/spares.log
	grep "FAIL isolated" $(LP_STA)/spares_case/spares.log

decap-lp: $(LP_BACKEND)/eco.def $(LP_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(LP_DIR)/decap
	test -n "$(LP_DECAP_TARGET_PF)"
	python3 scripts/decap_report.py --def $(LP_BACKEND)/eco.def $(LP_DECAP_ARGS) \
	  --report $(LP_DIR)/decap/decap.txt --png $(LP_DIR)/decap/decap.png --cells $(LP_DIR)/decap/cells.csv \
	  --work $(LP_DIR)/decap/spice
	cp $(LP_DIR)/decap/decap.png doc/figures/decap_map_lp.png

decap-lp-case: $(LP_LAYOUT)/place.def $(LP_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(LP_DIR)/decap/case
	if python3 scripts/decap_report.py --def $(LP_LAYOUT)/place.def $(LP_DECAP_ARGS) \
	  --report $(LP_DIR)/decap/case/decap.txt --png $(LP_DIR)/decap/case/decap.png \
	  --cells $(LP_DIR)/decap/case/cells.csv --work $(LP_DIR)/decap/case/spice; \
	  then echo "the decap report passed a layout without decap cells"; exit 1; fi
	grep "^result FAIL decap 0.00 pF" $(LP_DIR)/decap/case/decap.txt

# CLOCK REPORTS
# openroad's clock report of the layout after the ECO round at each corner,
# one a session, and laypnr's bank skew report on its extracted parasitics
# at the slow and fast corners.
define lp_clock_report
$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) CLOCK_STAGE=eco CLOCK_CORNER=$(1) $(PIN) openroad -no_splash \
  -no_init -exit scripts/clock_report.tcl > $(LP_BACKEND)/clock_eco_$(1).log 2>&1 \
  || { tail -20 $(LP_BACKEND)/clock_eco_$(1).log; exit 1; }
endef

$(LP_BACKEND)/clock_eco.rpt: scripts/clock_report.tcl $(LP_BACKEND)/eco.def
	$(call lp_clock_report,slow)
	$(call lp_clock_report,typ)
	$(call lp_clock_report,fast)
	cat $(LP_BACKEND)/clock_eco_slow.rpt $(LP_BACKEND)/clock_eco_typ.rpt $(LP_BACKEND)/clock_eco_fast.rpt > $@

define lp_bank_skew
$(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND)) SKEW_CORNER=$(1) SKEW_REPORT=$(abspath $(LP_BACKEND))/bank_skew_$(1).rpt \
  $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit scripts/bank_skew.tcl > $(LP_BACKEND)/bank_skew_$(1).log 2>&1 \
  || { tail -20 $(LP_BACKEND)/bank_skew_$(1).log; exit 1; }
endef

$(LP_BACKEND)/bank_skew.rpt: scripts/bank_skew.tcl $(LP_BACKEND)/eco.odb \
  $(LP_BACKEND)/eco_slow_1p08V_125C.spef $(LP_BACKEND)/eco_fast_1p32V_m40C.spef
	$(call lp_bank_skew,slow_1p08V_125C)
	$(call lp_bank_skew,fast_1p32V_m40C)
	cat $(LP_BACKEND)/bank_skew_slow_1p08V_125C.rpt $(LP_BACKEND)/bank_skew_fast_1p32V_m40C.rpt > $@

# CLOCK TREE BY LEVEL
# openroad's report of each tree by level, with its buffers by power class
# and every clock gate's own subtree, on the clock stage's and the final
# layout. It fails where a clock net drives more loads than the fanout
# limit, which is what a net left without a tree does. The case must fail on
# the placed layout, which has no trees yet. Release 1.1's final layout
# gives the same figures without the gates.
lp_levels = $(LP_ENV) LAYOUT_DIR=$(abspath $(LP_STA)) LEVELS_DEF=$(abspath $(1)) LEVELS_REPORT=$(abspath $(2)) \
  $(PIN) openroad -no_splash -no_init -exit scripts/clock_levels.tcl > $(2:.rpt=.log) 2>&1

$(LP_STA)/clock_levels_%.rpt: scripts/clock_levels.tcl $(LP_BACKEND)/%.def
	mkdir -p $(LP_STA)
	$(call lp_levels,$(LP_BACKEND)/$*.def,$@) || { tail -5 $(@:.rpt=.log); exit 1; }

# The release's report reads the final DEF at hand and builds nothing.
.PHONY: lp-levels-release
lp-levels-release:
	test -f $(FINAL_DEF)
	mkdir -p $(LP_STA)
	$(call lp_levels,$(FINAL_DEF),$(LP_STA)/clock_levels_release.rpt) || { tail -5 $(LP_STA)/clock_levels_release.log; exit 1; }
	cat $(LP_STA)/clock_levels_release.rpt

.PHONY: lp-levels lp-levels-case lp-clocks
lp-levels: $(LP_STA)/clock_levels_cts.rpt $(LP_STA)/clock_levels_eco.rpt
	cat $(LP_STA)/clock_levels_eco.rpt

lp-levels-case: scripts/clock_levels.tcl $(LP_LAYOUT)/place.def
	mkdir -p $(LP_STA)/levels_case
	if $(call lp_levels,$(LP_LAYOUT)/place.def,$(LP_STA)/levels_case/clock_levels.rpt); then \
	  echo "the clock level report passed a layout without trees"; exit 1; fi
	grep "^clock level faults" $(LP_STA)/levels_case/clock_levels.rpt

lp-clocks: $(LP_BACKEND)/clock_eco.rpt $(LP_BACKEND)/bank_skew.rpt $(LP_STA)/clock_levels_eco.rpt
	cat $^

# HAND-OFF VIEWS
# The release's views and read-back on the level's layout, with its
# settings, its sign-off run and its drop maps.
ifdef VIEWS_LP
VIEWS_ENV = $(LP_ENV) LAYOUT_DIR=$(abspath $(LP_BACKEND))
VIEWS_SDC = $(LP_SDCS)
VIEWS_IR_MAPS = $(foreach net,vdd vss,$(VIEWS_DIR)/$(TOP)_ir_drop_$(net)_lp.png)
endif
$(LP_DIR)/views/$(TOP)_ir_drop_%_lp.png: doc/figures/signoff_ir_lp_%.png
	mkdir -p $(@D)
	cp $< $@

LP_VIEWS = VIEWS_LP=1 VIEWS_DIR=$(LP_DIR)/views VIEWS_LAYOUT_ODB=$(LP_BACKEND)/eco.odb \
  VIEWS_LAYOUT_DEF=$(LP_BACKEND)/eco.def VIEWS_LAYOUT_NETLIST=$(LP_BACKEND)/eco.v \
  VIEWS_LAYOUT_SPEF=$(LP_BACKEND)/eco_%.spef VIEWS_LAYOUT_GDS=$(LP_BACKEND)/final.gds \
  SIGNOFF_DIR=$(LP_SIGNOFF_DIR)

# TARGETS
.PHONY: lp-synth lp-units lp-place lp-groute lp-pictures lp-ir lp-route lp-backend views-lp
lp-synth: $(LP_NETLIST)

lp-units: $(LP_UNITS)/cells_by_unit.txt

lp-place: $(LP_LAYOUT)/place.odb
	$(call lp_outline,$(LP_LAYOUT)/floorplan.rpt)
	cat $(LP_LAYOUT)/floorplan.rpt $(LP_LAYOUT)/macros.rpt $(LP_LAYOUT)/place_density.rpt

lp-groute: $(LP_BACKEND)/cts.odb $(LP_BACKEND)/congestion.csv
	cat $(LP_BACKEND)/cts.rpt

lp-pictures: doc/figures/layout_lp_place.png $(LP_LAYOUT)/place_density.png doc/figures/congestion_lp.png \
  doc/figures/layout_lp.png

lp-ir: doc/figures/power_grid_lp_placed_vdd.png doc/figures/power_grid_lp_placed_vss.png

lp-route: $(LP_BACKEND)/route.odb
	cat $(LP_BACKEND)/route.rpt

lp-backend: $(LP_BACKEND)/eco.odb $(LP_BACKEND)/eco_timing.rpt $(LP_BACKEND)/final.gds
	cat $(LP_BACKEND)/eco.rpt $(LP_BACKEND)/eco_timing.rpt

views-lp:
	$(MAKE) views views-check $(LP_VIEWS)
