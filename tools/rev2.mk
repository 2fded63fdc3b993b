# REVISION 2 (level humahuaca_rev2)
# Revision 2's patched copy, synthesized by gatesyn with the release's
# script, constraints and memories, and laid out by laypnr with the
# release's stage scripts and settings on release 1.1's die and pads. The
# level's settings file gives that die, the spares' reach and the buffer
# trees built again after global placement. openroad extracts, KLayout
# merges the GDS and adds the seal ring and fill, as for the release.

REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_NETLIST := $(REV2_SYNTH_DIR)/$(TOP).v
REV2_RTL := $(addprefix $(REV2_SRC)/,$(RTL_FILES))
REV2_LAYOUT := $(REV2_DIR)/layout
REV2_BACKEND := $(REV2_DIR)/backend
REV2_STA := $(REV2_DIR)/sta
REV2_SDC := constraints/func.sdc
REV2_SDCS := $(REV2_SDC) constraints/shift.sdc constraints/mbist.sdc constraints/humahuaca.sdc
REV2_SETTINGS := flow/revision_2.tcl

# SYNTHESIS OF THE COPY
$(REV2_SYNTH_DIR)/inputs.sha256: $(REV2_SRC)/design.json FORCE
	$(call content_stamp,$(REV2_RTL) $(SYNTH_SDC) constraints/humahuaca.sdc tools/synth.tcl $(SLOW_LIBS),gatesyn --version)

$(REV2_NETLIST): $(REV2_SYNTH_DIR)/inputs.sha256
	rm -rf $(REV2_SYNTH_DIR)/stages
	sha256sum $(REV2_RTL) > $(REV2_SYNTH_DIR)/sources.sha256
	SYNTH_THREADS=$(SYNTH_THREADS) $(PIN) gatesyn tools/synth.tcl $(REV2_SYNTH_DIR) $(TOP) $(SYNTH_SDC) \
	  $(REV2_RTL) > $(REV2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REV2_SYNTH_DIR)/synth.log; exit 1; }
	python3 eco/rev2/source_stamp.py --stamp $(REV2_SYNTH_DIR)/sources.sha256 --copy $(REV2_SRC)/sources.sha256 \
	  --design $(REV2_SRC)/design.json
	cat $(REV2_SYNTH_DIR)/worst_slack.txt

# The stamp check must refuse release 1.1's own synthesis inputs.
.PHONY: rev2-synth rev2-stamp-case
rev2-synth: $(REV2_NETLIST)

rev2-stamp-case: $(REV2_SRC)/design.json $(SYNTH_DIR)/inputs.sha256
	if python3 eco/rev2/source_stamp.py --stamp $(SYNTH_DIR)/inputs.sha256 --copy $(REV2_SRC)/sources.sha256 \
	  --design $(REV2_SRC)/design.json; then echo "the stamp check passed release 1.1's sources"; exit 1; fi

# LAYOUT
# laypnr runs the release's stage scripts with the release's tool options;
# the level's settings file comes last in their settings. Each stage depends
# on a stamp of its script, the settings, the level's settings and the
# constraints, laypnr's version and the tool options, and on the database
# of the stage before.
REV2_ENV = LAYOUT_NETLIST=$(abspath $(REV2_NETLIST)) LAYOUT_SDC=$(abspath $(REV2_SDC)) \
  LAYOUT_GRADE=$(abspath $(REV2_SETTINGS)) MONITOR_LEF=$(abspath $(MONITOR_LEF)) \
  MONITOR_LIB=$(abspath $(MONITOR_LIB)) FLOW_HOME=$(FLOW_HOME) \
  LAYOUT_TOOL_SETTINGS="$(BACKEND_TOOL_SETTINGS)" LAYOUT_TOOL_ARGS="$(BACKEND_TOOL_ARGS)" ECO_EDITS=
REV2_COMMON = flow/settings.tcl $(REV2_SETTINGS) $(REV2_SDCS) $(MONITOR_LEF) $(MONITOR_LIB)
REV2_TOOLS = { laypnr --version; echo '$(BACKEND_TOOL_SETTINGS) $(BACKEND_TOOL_ARGS)'; }

# rev2_stage,FOLDER,STAGE,BEFORE[,DATABASE]: the stage's script writes
# DATABASE.odb in FOLDER, by default the stage's own name.
define rev2_stage
$(1)/$(2).inputs: FORCE
	$$(call content_stamp,flow/$(2).tcl $$(REV2_COMMON) $$(REV2_EXTRA_$(2)),$$(REV2_TOOLS))

$(1)/$(or $(4),$(2)).odb: $(1)/$(2).inputs $(3)
	@mkdir -p $(1)
	$$(REV2_ENV) LAYOUT_DIR=$$(abspath $(1)) $$(PIN) laypnr -threads $$(LAYOUT_THREADS) -no_splash \
	  -exit flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(1)/$(2).log; then echo "$(2): constraints match nothing"; exit 1; fi
endef

REV2_EXTRA_place := flow/trees.tcl flow/spares.tcl

$(eval $(call rev2_stage,$(REV2_LAYOUT),floorplan,$(REV2_NETLIST)))
$(eval $(call rev2_stage,$(REV2_LAYOUT),pads,$(REV2_LAYOUT)/floorplan.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),macros,$(REV2_LAYOUT)/pads.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),scan_swap,$(REV2_LAYOUT)/macros.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),pdn,$(REV2_LAYOUT)/scan_swap.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),global_place,$(REV2_LAYOUT)/pdn.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),scan_stitch,$(REV2_LAYOUT)/global_place.odb))
$(eval $(call rev2_stage,$(REV2_LAYOUT),place,$(REV2_LAYOUT)/scan_stitch.odb))

$(REV2_LAYOUT)/floorplan.rpt: $(REV2_LAYOUT)/floorplan.odb
$(REV2_LAYOUT)/pdn_feeds.rpt: $(REV2_LAYOUT)/pdn.odb
$(REV2_LAYOUT)/scan_stitch.rpt: $(REV2_LAYOUT)/scan_stitch.odb
$(REV2_LAYOUT)/place.def $(REV2_LAYOUT)/place_density.csv $(REV2_LAYOUT)/chains.txt: $(REV2_LAYOUT)/place.odb

# OUTLINE
# The floorplan stage must give release 1.1's die and core, whatever the
# netlist. The case must fail on a copy of the level's report whose core is
# one site wider.
REV2_OUTLINE := core_width_um 1610.40|core_height_um 1614.06|die_side_um 2324.70|core_origin_um 353.28 355.32
rev2_outline = awk -v expected='$(REV2_OUTLINE)' 'BEGIN {count = split(expected, lines, "|")} \
  {for (i = 1; i <= count; i++) if ($$0 == lines[i]) found[i] = 1} \
  END {for (i = 1; i <= count; i++) if (!found[i]) {print "outline: no line \"" lines[i] "\" in " FILENAME; missed = 1} \
  if (missed) exit 1; print "outline: release 1.1 die and core in " FILENAME}' $(1)

.PHONY: rev2-outline rev2-outline-case
rev2-outline: $(REV2_LAYOUT)/floorplan.rpt
	$(call rev2_outline,$<)

rev2-outline-case: $(REV2_LAYOUT)/floorplan.rpt
	mkdir -p $(REV2_STA)/outline_case
	sed 's/^core_width_um 1610.40$$/core_width_um 1610.88/' $< > $(REV2_STA)/outline_case/floorplan.rpt
	if $(call rev2_outline,$(REV2_STA)/outline_case/floorplan.rpt); then \
	  echo "the outline check passed a core one site wider"; exit 1; fi

# CLOCK STAGE, ROUTING, FINISH
# The placement is copied in, so that the back end never writes beside it.
$(REV2_BACKEND)/place.odb: $(REV2_LAYOUT)/place.odb
	mkdir -p $(REV2_BACKEND)
	cp $< $@

$(eval $(call rev2_stage,$(REV2_BACKEND),cts,$(REV2_BACKEND)/place.odb))
$(eval $(call rev2_stage,$(REV2_BACKEND),route,$(REV2_BACKEND)/cts.odb))
$(eval $(call rev2_stage,$(REV2_BACKEND),finish,$(REV2_BACKEND)/route.odb,final))

# PARASITICS, ECO ROUND AND TIMING
# openroad extracts each corner from the DEF. The ECO round repairs on the
# finished layout's parasitics, and laypnr times the layout after the round
# one corner a session, as for the release.
$(REV2_BACKEND)/extract.inputs: FORCE
	$(call content_stamp,scripts/extract_corners.tcl $(REV2_COMMON),openroad -version)

define rev2_extract
$(REV2_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND)) EXTRACT_DEF=$(abspath $(REV2_BACKEND)/$(1).def) \
  EXTRACT_PREFIX=$(abspath $(REV2_BACKEND)/$(1)) $(PIN) openroad -no_splash -no_init -exit \
  scripts/extract_corners.tcl > $(REV2_BACKEND)/extract_$(1).log 2>&1 || { tail -20 $(REV2_BACKEND)/extract_$(1).log; exit 1; }
endef

$(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/final_$(corner).spef) &: $(REV2_BACKEND)/extract.inputs \
  $(REV2_BACKEND)/final.odb
	$(call rev2_extract,final)

$(eval $(call rev2_stage,$(REV2_BACKEND),eco,$(REV2_BACKEND)/final.odb \
  $(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/final_$(corner).spef)))

$(REV2_BACKEND)/eco.def $(REV2_BACKEND)/eco.v: $(REV2_BACKEND)/eco.odb
	test -f $@

$(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/eco_$(corner).spef) &: $(REV2_BACKEND)/extract.inputs \
  $(REV2_BACKEND)/eco.odb
	$(call rev2_extract,eco)

$(REV2_BACKEND)/timing.inputs: FORCE
	$(call content_stamp,flow/timing.tcl $(REV2_COMMON),$(REV2_TOOLS))

$(REV2_BACKEND)/eco_timing_%.rpt: $(REV2_BACKEND)/timing.inputs $(REV2_BACKEND)/eco_%.spef $(REV2_BACKEND)/eco.odb
	$(REV2_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND)) TIMING_STAGE=eco TIMING_CORNER=$* $(PIN) \
	  laypnr -threads $(BACKEND_THREADS) -no_splash -exit flow/timing.tcl > $(REV2_BACKEND)/eco_timing_$*.log 2>&1 \
	  || { tail -30 $(REV2_BACKEND)/eco_timing_$*.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(REV2_BACKEND)/eco_timing_$*.log; then echo "timing: constraints match nothing"; exit 1; fi

$(REV2_BACKEND)/eco_timing.rpt: $(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/eco_timing_$(corner).rpt)
	cat $^ > $@

# GDS
# The release's merge with the kit's layouts, then its seal ring and fill.
$(REV2_BACKEND)/gds.inputs: FORCE
	$(call content_stamp,scripts/gds.py scripts/sealring_fill.py $(MONITOR_LEF),$(PYTHON_EXE) -c \
	  'import klayout.db as db; print(db.__version__)')

$(REV2_BACKEND)/merged.gds: $(REV2_BACKEND)/gds.inputs $(REV2_BACKEND)/eco.odb
	$(REV2_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/gds.py $(REV2_BACKEND)/eco.def $@ \
	  > $(REV2_BACKEND)/gds.log 2>&1 || { tail -20 $(REV2_BACKEND)/gds.log; exit 1; }

$(REV2_BACKEND)/final.gds: $(REV2_BACKEND)/gds.inputs $(REV2_BACKEND)/merged.gds
	$(REV2_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND)) $(PIN) $(PYTHON_EXE) scripts/sealring_fill.py \
	  $(REV2_BACKEND)/eco.def $(REV2_BACKEND)/merged.gds $@ > $(REV2_BACKEND)/sealring_fill.log 2>&1 \
	  || { tail -20 $(REV2_BACKEND)/sealring_fill.log; exit 1; }
	grep "^density" $(REV2_BACKEND)/sealring_fill.log

# TARGET CHECKS
# The release's target check on the level's placed and final DEF, with its
# grid feed report and sign-off configuration; the bad case is the
# release's own (check-targets-case), since the check does not change.
rev2_targets = mkdir -p $(REV2_STA); CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_FEEDS=$(REV2_LAYOUT)/pdn_feeds.rpt \
  CHECK_CONFIG=$(REV2_SIGNOFF_CONFIG) CHECK_REPORT=$(REV2_STA)/targets_$(2).txt $(REV2_ENV) \
  LAYOUT_DIR=$(abspath $(REV2_LAYOUT)) $(PIN) openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/check_targets.tcl \
  > $(REV2_STA)/targets_$(2).log 2>&1 || { cat $(REV2_STA)/targets_$(2).txt 2>/dev/null || tail -20 $(REV2_STA)/targets_$(2).log; \
  exit 1; }; cat $(REV2_STA)/targets_$(2).txt

.PHONY: rev2-check-targets check-targets-rev2
rev2-check-targets: $(REV2_LAYOUT)/place.def $(REV2_LAYOUT)/pdn_feeds.rpt
	$(call rev2_targets,$(REV2_LAYOUT)/place.def,placed)

check-targets-rev2: $(REV2_BACKEND)/eco.def $(REV2_LAYOUT)/pdn_feeds.rpt
	$(call rev2_targets,$(REV2_BACKEND)/eco.def,final)

# SPARES AND DECAP
# The release's spare table and decap report on the level's final DEF, with
# the release's decap target, since the level's virus power is the
# release's. Each bad case is the release's input altered the same way.
REV2_DECAP_ARGS = $(subst $(DECAP_SPEF),$(REV2_BACKEND)/eco_typ_1p20V_25C.spef,$(DECAP_ARGS))

.PHONY: spares-rev2 spares-rev2-case decap-rev2 decap-rev2-case
spares-rev2: $(REV2_BACKEND)/eco.def
	mkdir -p $(REV2_STA)
	$(SPARE_TABLE) --def $(REV2_BACKEND)/eco.def --out $(REV2_STA)/spares.rst

spares-rev2-case: $(REV2_BACKEND)/eco.def
	mkdir -p $(REV2_STA)/spares_case
	bank=$$(awk '$$3 == "RM_IHPSG13_1P_256x32_c2_bm_bist" {print $$7 - 10000, $$8; exit}' $<); \
	test -n "$$bank"; \
	sed -E -e "/^ *- spare_00_/ s/\( -?[0-9]+ -?[0-9]+ \)/( $$bank )/" \
	  -e "s/^( *- spare_01_tie_0 )/\1( u_core.u_process_monitor enable ) /" $< > $(REV2_STA)/spares_case/bad.def
	if $(SPARE_TABLE) --def $(REV2_STA)/spares_case/bad.def \
	  --out $(REV2_STA)/spares_case/spares.rst > $(REV2_STA)/spares_case/spares.log; \
	  then echo "the spare check passed a bad DEF"; exit 1; fi
	grep "FAIL keepout" $(REV2_STA)/spares_case/spares.log
	grep "FAIL isolated" $(REV2_STA)/spares_case/spares.log

decap-rev2: $(REV2_BACKEND)/eco.def $(REV2_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(REV2_DIR)/decap
	python3 scripts/decap_report.py --def $(REV2_BACKEND)/eco.def $(REV2_DECAP_ARGS) \
	  --report $(REV2_DIR)/decap/decap.txt --png $(REV2_DIR)/decap/decap.png --cells $(REV2_DIR)/decap/cells.csv \
	  --work $(REV2_DIR)/decap/spice

decap-rev2-case: $(REV2_LAYOUT)/place.def $(REV2_BACKEND)/eco_typ_1p20V_25C.spef
	mkdir -p $(REV2_DIR)/decap/case
	if python3 scripts/decap_report.py --def $(REV2_LAYOUT)/place.def $(REV2_DECAP_ARGS) \
	  --report $(REV2_DIR)/decap/case/decap.txt --png $(REV2_DIR)/decap/case/decap.png \
	  --cells $(REV2_DIR)/decap/case/cells.csv --work $(REV2_DIR)/decap/case/spice; \
	  then echo "the decap report passed a layout without decap cells"; exit 1; fi
	grep "^result FAIL decap 0.00 pF" $(REV2_DIR)/decap/case/decap.txt

# HAND-OFF VIEWS
# The release's views and read-back on the level's layout, with its
# settings and its sign-off run.
ifdef VIEWS_REV2
VIEWS_ENV = $(REV2_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND))
VIEWS_SDC = $(REV2_SDCS)
endif

REV2_VIEWS = VIEWS_REV2=1 VIEWS_DIR=$(REV2_DIR)/views VIEWS_LAYOUT_ODB=$(REV2_BACKEND)/eco.odb \
  VIEWS_LAYOUT_DEF=$(REV2_BACKEND)/eco.def VIEWS_LAYOUT_NETLIST=$(REV2_BACKEND)/eco.v \
  VIEWS_LAYOUT_SPEF=$(REV2_BACKEND)/eco_%.spef VIEWS_LAYOUT_GDS=$(REV2_BACKEND)/final.gds \
  SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_rev2

# TARGETS
.PHONY: rev2-place rev2-route rev2-backend views-rev2
rev2-place: $(REV2_LAYOUT)/place.odb
	$(call rev2_outline,$(REV2_LAYOUT)/floorplan.rpt)
	cat $(REV2_LAYOUT)/floorplan.rpt $(REV2_LAYOUT)/macros.rpt $(REV2_LAYOUT)/place_density.rpt

rev2-route: $(REV2_BACKEND)/route.odb
	cat $(REV2_BACKEND)/route.rpt

rev2-backend: $(REV2_BACKEND)/eco.odb $(REV2_BACKEND)/eco_timing.rpt $(REV2_BACKEND)/final.gds
	cat $(REV2_BACKEND)/eco.rpt $(REV2_BACKEND)/eco_timing.rpt

views-rev2:
	$(MAKE) views views-check $(REV2_VIEWS)
