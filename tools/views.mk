# HAND-OFF VIEWS
# laypnr writes the abstract, the netlists and the constraints from the
# database after the ECO round in one session, and each corner's timing view
# in a session of its own, so that no other corner's delays reach the view.
# The parasitics are the back end's corner SPEFs of the same layout, which
# openroad extracts as the sign-off does: laypnr's own extraction, with the
# same rules and cut resistances, gave 3 to 5% more wire capacitance and
# 46 ps less setup slack at the slow corner.

# LAYOUT OF THE VIEWS
# Release 1.1's layout after the ECO round by default. Another layout is
# named by its database, DEF, netlist, SPEF pattern and GDS, with its own
# output folder and the sign-off run of the same DEF.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT_ODB ?= $(BACKEND_DIR)/eco.odb
VIEWS_LAYOUT_DEF ?= $(FINAL_DEF)
VIEWS_LAYOUT_NETLIST ?= $(FINAL_NETLIST)
VIEWS_LAYOUT_SPEF ?= $(BACKEND_DIR)/eco_%.spef
VIEWS_LAYOUT_GDS ?= $(FINAL_GDS)
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)

VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC ?= constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/humahuaca.sdc
# The environment of the laypnr and openroad sessions: the release's back
# end by default; a speed grade names its own, with its constraints and
# settings.
VIEWS_ENV ?= $(BACKEND_ENV)

define views_session
@mkdir -p $(VIEWS_DIR)
$(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_LAYOUT_ODB=$(abspath $(VIEWS_LAYOUT_ODB)) \
  VIEWS_STEP=$(1) VIEWS_CORNER=$(2) $(PIN) laypnr -threads $(THREADS) \
  -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/$(1)$(2:%=_%).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(1)$(2:%=_%).log; exit 1; }
@if grep -E "$(UNMATCHED)" $(VIEWS_DIR)/$(1)$(2:%=_%).log; then echo "$(1)$(2:%= %): constraints match nothing"; exit 1; fi
endef

VIEWS_PLAIN := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pg.v _func.sdc _shift.sdc _mbist.sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_IR_MAPS ?= $(foreach net,vdd vss,$(VIEWS_DIR)/$(TOP)_ir_drop_$(net)_first_grid.png $(VIEWS_DIR)/$(TOP)_ir_drop_$(net)_final_grid.png)

# Every session depends on a stamp of the script, the settings, the
# constraints and the monitor's views, rewritten when their content changes.
$(VIEWS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,flow/views.tcl flow/settings.tcl $(VIEWS_SDC) $(wildcard views/process_monitor*),laypnr --version)

$(VIEWS_PLAIN) &: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_LAYOUT_ODB)
	$(call views_session,abstract,)

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_LAYOUT_SPEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_LAYOUT_ODB) \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	$(call views_session,timing,$*)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# IR MAPS
# The sign-off's static drop maps of the virus power, on the first grid and
# on the grid after its fixes.
$(VIEWS_DIR)/$(TOP)_ir_drop_%_first_grid.png: doc/figures/signoff_ir_first_%.png
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_ir_drop_%_final_grid.png: doc/figures/signoff_ir_%.png
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS_ALL := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_PLAIN) $(VIEWS_SPEF) $(VIEWS_TIMING) $(VIEWS_IR_MAPS)

.PHONY: views views-check views-check-case
views: $(VIEWS_ALL)
	ls -l $(VIEWS_DIR)

# READ-BACK
# openroad reads each view as a consumer would: the abstract against the
# layout, both netlists against the abstract and the layout's cells, the
# simulation netlist against the layout's own netlist, and at each corner the
# timing of func from the netlist, the SPEF and the flat constraints against
# the sign-off's, then the chip's own timing view alone at a board top
# against the worst path through each port in that flat timing.
# Every step runs, and a missing report or a FAIL line fails the target.
# VIEWS_CHECK_LEF puts another abstract in place of the chip's, a third
# argument of views_check another timing view in place of the corner's, and
# a fourth another sign-off folder.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_LEF ?=

define views_newline


endef

define views_check
$(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_CHECK_STEP=$(1) \
  VIEWS_CORNER=$(2) VIEWS_CHECK_LEF=$(if $(VIEWS_CHECK_LEF),$(abspath $(VIEWS_CHECK_LEF))) \
  VIEWS_CHECK_LIB=$(if $(3),$(abspath $(3))) SIGNOFF_DIR=$(abspath $(or $(4),$(SIGNOFF_DIR))) \
  VIEWS_LAYOUT_DEF=$(abspath $(VIEWS_LAYOUT_DEF)) VIEWS_LAYOUT_NETLIST=$(abspath $(VIEWS_LAYOUT_NETLIST)) \
  $(PIN) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/views_check.tcl \
  > $(VIEWS_CHECK_DIR)/$(1)$(2:%=_%).log 2>&1 || tail -3 $(VIEWS_CHECK_DIR)/$(1)$(2:%=_%).log
endef

VIEWS_CHECK_REPORTS = $(addprefix $(VIEWS_CHECK_DIR)/,layout.txt netlist.txt netlist_pg.txt \
  $(VIEWS_CORNERS:%=timing_%.txt) $(VIEWS_CORNERS:%=liberty_%.txt))

views-check: $(VIEWS_ALL) $(VIEWS_LAYOUT_DEF) $(VIEWS_LAYOUT_NETLIST)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check,layout,)
	$(call views_check,netlist,)
	$(call views_check,netlist_pg,)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check,timing,$(corner))$(views_newline))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check,liberty,$(corner))$(views_newline))
	cat $(VIEWS_CHECK_REPORTS)
	if grep -E "$(UNMATCHED)" $(VIEWS_CHECK_DIR)/liberty_*.log; then echo "views-check: board constraints match nothing"; exit 1; fi
	if grep -q "^FAIL" $(VIEWS_CHECK_REPORTS); then echo "views-check: failed"; exit 1; fi

VIEWS_CASE_CORNER := slow_1p08V_125C

# SLOWER ARC
# Scales the values of the cell_rise and cell_fall tables in the second
# timing group of the pin spi_miso, the late arc from clk.
define views_slower_arc
awk 'function scaled(text, out) { \
       while (match(text, /-?[0-9]+\.[0-9]+/)) { \
         out = out substr(text, 1, RSTART - 1) sprintf("%.5f", substr(text, RSTART, RLENGTH) * 1.1); \
         text = substr(text, RSTART + RLENGTH) } \
       return out text } \
     /^    pin\(/ { pin = $$0 ~ /"spi_miso"/; group = 0 } \
     pin && /timing\(\)/ { group++ } \
     pin && group == 2 && /cell_(rise|fall)\(/ { table = 1; print; next } \
     table && /}/ { table = 0 } \
     table { $$0 = scaled($$0) } \
     { print }' $(1) > $(2)
endef

# The read-back must fail on an abstract that lacks the pin tdo, both
# against the layout and against the netlist, on the netlist of the layout
# before the ECO round, on a sign-off table whose first hold row from tdi
# reads 10 ps more, and on a slow timing view whose late clock-to-output
# delays of spi_miso are 10% longer. A step that stops without its report
# fails the case too.
VIEWS_CASE_NETLIST := $(BACKEND_DIR)/final.v
VIEWS_CASE_SIGNOFF = $(VIEWS_CHECK_DIR)/signoff
VIEWS_CASE_TIMING = $(VIEWS_CASE_SIGNOFF)/timing/func/$(VIEWS_CASE_CORNER)

views-check-case: VIEWS_CHECK_DIR = $(VIEWS_DIR)/check_case
views-check-case: VIEWS_CHECK_LEF = tests/cases/views_check_missing_pin.lef
views-check-case: override VIEWS_LAYOUT_NETLIST = $(VIEWS_CASE_NETLIST)
views-check-case: $(VIEWS_ALL) $(VIEWS_LAYOUT_DEF) $(VIEWS_CASE_NETLIST)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check,layout,)
	$(call views_check,netlist,)
	mkdir -p $(VIEWS_CASE_TIMING)
	ln -s $(abspath $(SIGNOFF_DIR))/layout $(VIEWS_CASE_SIGNOFF)/layout
	ln -s $(abspath $(SIGNOFF_DIR))/timing/func/$(VIEWS_CASE_CORNER)/setup.rpt $(VIEWS_CASE_TIMING)/setup.rpt
	ln -s $(abspath $(SIGNOFF_DIR))/timing/func/$(VIEWS_CASE_CORNER)/hold.rpt $(VIEWS_CASE_TIMING)/hold.rpt
	awk 'BEGIN { FS = OFS = "\t" } \
	     !done && $$1 == "slack" && $$2 == "min" && $$7 == "tdi" { $$5 = sprintf("%.6f", $$5 + 0.010); done = 1 } \
	     { print }' $(SIGNOFF_DIR)/timing/func/$(VIEWS_CASE_CORNER)/sta.tsv > $(VIEWS_CASE_TIMING)/sta.tsv
	$(call views_check,timing,$(VIEWS_CASE_CORNER),,$(VIEWS_CASE_SIGNOFF))
	$(call views_slower_arc,$(VIEWS_DIR)/$(TOP)_$(VIEWS_CASE_CORNER).lib,$(VIEWS_CHECK_DIR)/$(TOP)_$(VIEWS_CASE_CORNER)_slower.lib)
	if cmp -s $(VIEWS_DIR)/$(TOP)_$(VIEWS_CASE_CORNER).lib $(VIEWS_CHECK_DIR)/$(TOP)_$(VIEWS_CASE_CORNER)_slower.lib; then \
	  echo "views-check-case: the slower view equals the view"; exit 1; fi
	$(call views_check,liberty,$(VIEWS_CASE_CORNER),$(VIEWS_CHECK_DIR)/$(TOP)_$(VIEWS_CASE_CORNER)_slower.lib)
	grep -h "^FAIL" $(VIEWS_CHECK_DIR)/layout.txt $(VIEWS_CHECK_DIR)/netlist.txt \
	  $(VIEWS_CHECK_DIR)/timing_$(VIEWS_CASE_CORNER).txt $(VIEWS_CHECK_DIR)/liberty_$(VIEWS_CASE_CORNER).txt
	grep -q "^FAIL signal_pins .*not in the abstract: tdo;" $(VIEWS_CHECK_DIR)/layout.txt
	grep -q "^FAIL ports .*not in the abstract: tdo" $(VIEWS_CHECK_DIR)/netlist.txt
	grep -q "^FAIL layout_netlist .*differ: [1-9]" $(VIEWS_CHECK_DIR)/netlist.txt
	grep -q "^FAIL signoff_port_paths .*off: [^;]* min;" $(VIEWS_CHECK_DIR)/timing_$(VIEWS_CASE_CORNER).txt
	grep -q "^FAIL setup_ports .* at spi_miso" $(VIEWS_CHECK_DIR)/liberty_$(VIEWS_CASE_CORNER).txt
	grep -q "^FAIL port_slacks .*off: spi_miso setup;" $(VIEWS_CHECK_DIR)/liberty_$(VIEWS_CASE_CORNER).txt
