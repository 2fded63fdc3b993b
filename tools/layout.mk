# LAYOUT
# laypnr runs the stages in flow/, each from the database of the one before.
# openroad draws the pictures from the DEF, since it can't read laypnr's
# databases.

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_THREADS := 8
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
MONITOR_LEF ?= views/process_monitor.lef
FLOW_HOME ?= /opt/orfs/flow
PLACED_DEF := $(LAYOUT_DIR)/place.def

LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) MONITOR_LEF=$(abspath $(MONITOR_LEF)) \
  MONITOR_LIB=$(abspath $(MONITOR_LIB)) FLOW_HOME=$(FLOW_HOME)

# A stage fails on a script error, and on a constraint that matches nothing
# (OpenSTA's warnings for an unknown port, pin, cell, net or clock, and for a
# command left with an empty list).
UNMATCHED := STA-0(349|351|353|355|361|363|366|471|472)
define layout_stage
@mkdir -p $(LAYOUT_DIR)
$(LAYOUT_ENV) $(PIN) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl \
  > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
@if grep -E "$(UNMATCHED)" $(LAYOUT_DIR)/$(1).log; then echo "$(1): constraints match nothing"; exit 1; fi
endef

LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) constraints/humahuaca.sdc

# STAGE INPUTS
# Each stage depends on a stamp of its own script, the settings, the files it
# reads and laypnr's version, which is rewritten only when their content
# changes. The database of the stage before is a plain prerequisite.
LAYOUT_INPUTS_floorplan := flow/floorplan.tcl $(LAYOUT_SETTINGS) $(MONITOR_LEF)
LAYOUT_INPUTS_pads := flow/pads.tcl $(LAYOUT_SETTINGS)
LAYOUT_INPUTS_macros := flow/macros.tcl $(LAYOUT_SETTINGS)
LAYOUT_INPUTS_scan_swap := flow/scan_swap.tcl $(LAYOUT_SETTINGS)
LAYOUT_INPUTS_pdn := flow/pdn.tcl $(LAYOUT_SETTINGS)
LAYOUT_INPUTS_global_place := flow/global_place.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(MONITOR_LIB)
LAYOUT_INPUTS_scan_stitch := flow/scan_stitch.tcl $(LAYOUT_SETTINGS)
LAYOUT_INPUTS_place := flow/place.tcl flow/trees.tcl flow/spares.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS)

$(LAYOUT_DIR)/%.inputs: FORCE
	$(call content_stamp,$(LAYOUT_INPUTS_$*),laypnr --version)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs $(LAYOUT_NETLIST)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pads.odb: $(LAYOUT_DIR)/pads.inputs $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,pads)

$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/macros.inputs $(LAYOUT_DIR)/pads.odb
	$(call layout_stage,macros)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/scan_swap.inputs $(LAYOUT_DIR)/macros.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.inputs $(LAYOUT_DIR)/scan_swap.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/global_place.inputs $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,global_place)

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/scan_stitch.inputs $(LAYOUT_DIR)/global_place.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs $(LAYOUT_DIR)/scan_stitch.odb
	$(call layout_stage,place)

$(PLACED_DEF) $(LAYOUT_DIR)/place_density.csv $(LAYOUT_DIR)/chains.txt: $(LAYOUT_DIR)/place.odb

# PICTURES
$(LAYOUT_DIR)/place.png: flow/picture.tcl $(PLACED_DEF)
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(PIN) openroad -no_splash -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

$(LAYOUT_DIR)/place_density.png: scripts/picture.py $(LAYOUT_DIR)/place_density.csv
	python3 scripts/picture.py $(LAYOUT_DIR)/place_density.csv $@

.PHONY: place layout-clean
place: $(PLACED_DEF) $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/place_density.png
	cat $(LAYOUT_DIR)/place_density.rpt

layout-clean:
	rm -f $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.log $(LAYOUT_DIR)/*.rpt \
	  $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/*.csv $(LAYOUT_DIR)/chains.txt
