# HAND-OFF VIEWS
# laypnr writes the views from the database after the ECO round: the
# abstract, the netlists, the constraints and the parasitics in one session,
# and each corner's timing view in a session of its own, so that no other
# corner's delays reach the view.

VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC := constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/humahuaca.sdc

define views_session
@mkdir -p $(VIEWS_DIR)
$(BACKEND_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CORNER=$(1) $(PIN) laypnr -threads $(THREADS) -no_splash -exit \
  flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(2).log; exit 1; }
@if grep -E "$(UNMATCHED)" $(VIEWS_DIR)/$(2).log; then echo "$(2): constraints match nothing"; exit 1; fi
endef

VIEWS_PLAIN := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pg.v .spef _func.sdc _shift.sdc _mbist.sdc)
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# Both kinds of session depend on a stamp of the script, the settings, the
# constraints and the monitor's views, rewritten when their content changes.
$(VIEWS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,flow/views.tcl flow/settings.tcl $(VIEWS_SDC) $(wildcard views/process_monitor*.lib),laypnr --version)

$(VIEWS_PLAIN) &: $(VIEWS_DIR)/inputs.sha256 $(BACKEND_DIR)/eco.odb
	$(call views_session,,abstract)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256 $(BACKEND_DIR)/eco.odb \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP).spef
	$(call views_session,$*,$*)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_PLAIN) $(VIEWS_TIMING)
	ls -l $(VIEWS_DIR)
