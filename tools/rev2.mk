# REVISION 2
# gatesyn synthesizes the patched copy with the unchanged synthesis script,
# and the netlist's source stamp must name the copy's files. laypnr then
# edits release 1.1's routed database through its spares: the route session
# holds every other net, the splice gives those nets release 1.1's wires,
# and a last session checks and writes the layout. openroad extracts, and
# laypnr times each corner, as for release 1.1.

REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_NETLIST := $(REV2_SYNTH_DIR)/$(TOP).v
REV2_RTL := $(addprefix $(REV2_SRC)/,$(RTL_FILES))
REV2_ECO_DIR := $(REV2_DIR)/eco
REV2_BACKEND := $(REV2_DIR)/backend
REV2_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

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

# PATCH ON THE SPARES
# The cones of the two netlists, the search for merged registers and the
# patched netlist's comparison with the new one, then the edit list. The
# rebuilt release 1.1 must first match its recorded digests.
REV2_MAP_INPUTS := eco/rev2/patch.txt eco/rev2/changed_registers.txt eco/rev2/merge_watch.txt \
  eco/rev2/map_patch.py eco/rev2/cones.py

$(REV2_ECO_DIR)/edits.tcl $(REV2_ECO_DIR)/map.txt &: $(REV2_MAP_INPUTS) $(REV2_NETLIST) $(SYNTH_NETLIST) \
  $(FINAL_NETLIST) $(FINAL_DEF) $(REV2_DIGEST_OK)
	mkdir -p $(REV2_ECO_DIR)
	python3 eco/rev2/map_patch.py $(addprefix --lib ,$(REV2_LIBS)) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	  --synth-old $(SYNTH_NETLIST) --synth-new $(REV2_NETLIST) --patch eco/rev2/patch.txt \
	  --changed eco/rev2/changed_registers.txt --merge-watch eco/rev2/merge_watch.txt \
	  --edits $(REV2_ECO_DIR)/edits.tcl --report $(REV2_ECO_DIR)/map.txt > $(REV2_ECO_DIR)/map.log 2>&1 \
	  || { tail -30 $(REV2_ECO_DIR)/map.log; exit 1; }
	grep -E "^(spares used|merged registers|result)" $(REV2_ECO_DIR)/map.txt

# ROUTE, SPLICE AND CHECK
# laypnr's detailed_route would cure antennas with repeaters when it times
# the route, and with diodes unless held to bridges; no cell may be added.
# check_wiring counts opens by metal alone on the spliced layout.
REV2_TOOL_ARGS := detailed_route {-no_timing -bridge_antennas}
REV2_TOOL_OPENS := check_wiring
REV2_ENV = $(BACKEND_ENV) LAYOUT_DIR=$(abspath $(REV2_BACKEND)) LAYOUT_TOOL_ARGS="$(REV2_TOOL_ARGS)" \
  LAYOUT_TOOL_OPENS="$(REV2_TOOL_OPENS)"

$(REV2_BACKEND)/inputs.sha256: FORCE
	$(call content_stamp,eco/rev2/eco.tcl eco/rev2/finish.tcl eco/rev2/splice_def.py eco/rev2/route_diff.py \
	  flow/settings.tcl,{ laypnr --version; echo '$(BACKEND_TOOL_SETTINGS) $(REV2_TOOL_ARGS) $(REV2_TOOL_OPENS)'; })

$(REV2_BACKEND)/eco_route.def: $(REV2_BACKEND)/inputs.sha256 $(REV2_ECO_DIR)/edits.tcl $(BACKEND_DIR)/eco.odb
	mkdir -p $(REV2_BACKEND)
	$(REV2_ENV) REV2_START_DB=$(abspath $(BACKEND_DIR)/eco.odb) REV2_EDITS=$(abspath $(REV2_ECO_DIR)/edits.tcl) \
	  $(PIN) laypnr -threads $(BACKEND_THREADS) -no_splash -exit eco/rev2/eco.tcl > $(REV2_BACKEND)/eco_route.log 2>&1 \
	  || { tail -30 $(REV2_BACKEND)/eco_route.log; exit 1; }
	cat $(REV2_BACKEND)/eco_route.rpt

$(REV2_BACKEND)/spliced.def: $(REV2_BACKEND)/eco_route.def $(FINAL_DEF) eco/rev2/splice_def.py
	python3 eco/rev2/splice_def.py --old $(FINAL_DEF) --routed $< --planned $(REV2_ECO_DIR)/edits.tcl --out $@

$(REV2_BACKEND)/eco.odb $(REV2_BACKEND)/eco.def $(REV2_BACKEND)/eco.v &: $(REV2_BACKEND)/spliced.def
	$(REV2_ENV) REV2_SPLICED_DEF=$(abspath $<) $(PIN) laypnr -threads $(BACKEND_THREADS) -no_splash -exit \
	  eco/rev2/finish.tcl > $(REV2_BACKEND)/finish.log 2>&1 || { tail -30 $(REV2_BACKEND)/finish.log; exit 1; }
	cat $(REV2_BACKEND)/eco.rpt
	python3 eco/rev2/route_diff.py --old $(FINAL_DEF) --new $(REV2_BACKEND)/eco.def \
	  --planned $(REV2_ECO_DIR)/edits.tcl --report $(REV2_BACKEND)/route_diff.txt

# The routed netlist must equal the new synthesized one at every register,
# macro input and output.
$(REV2_ECO_DIR)/cones_final.txt: $(REV2_BACKEND)/eco.v $(REV2_NETLIST) eco/rev2/cones.py
	python3 eco/rev2/cones.py $(addprefix --lib ,$(REV2_LIBS)) --old $< --new $(REV2_NETLIST) --ignore spare_ \
	  --expect /dev/null --report $@ > $(REV2_ECO_DIR)/cones_final.log 2>&1 || { tail -20 $(REV2_ECO_DIR)/cones_final.log; exit 1; }
	tail -2 $@

# PARASITICS AND TIMING
$(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/eco_$(corner).spef) &: $(BACKEND_DIR)/extract.inputs \
  $(REV2_BACKEND)/eco.odb
	$(REV2_ENV) EXTRACT_DEF=$(abspath $(REV2_BACKEND)/eco.def) EXTRACT_PREFIX=$(abspath $(REV2_BACKEND)/eco) $(PIN) \
	  openroad -no_splash -no_init -exit scripts/extract_corners.tcl > $(REV2_BACKEND)/extract_eco.log 2>&1 \
	  || { tail -20 $(REV2_BACKEND)/extract_eco.log; exit 1; }

$(REV2_BACKEND)/eco_timing_%.rpt: $(BACKEND_DIR)/timing.inputs $(REV2_BACKEND)/eco_%.spef $(REV2_BACKEND)/eco.odb
	$(REV2_ENV) TIMING_STAGE=eco TIMING_CORNER=$* $(PIN) laypnr -threads $(BACKEND_THREADS) -no_splash -exit \
	  flow/timing.tcl > $(REV2_BACKEND)/eco_timing_$*.log 2>&1 || { tail -30 $(REV2_BACKEND)/eco_timing_$*.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(REV2_BACKEND)/eco_timing_$*.log; then echo "timing: constraints match nothing"; exit 1; fi

$(REV2_BACKEND)/eco_timing.rpt: $(foreach corner,$(EXTRACT_CORNERS),$(REV2_BACKEND)/eco_timing_$(corner).rpt)
	cat $^ > $@

# GDS
# The merge streams the revision's DEF as for release 1.1; the metal fill is
# then redone only around the wires that changed.
$(REV2_BACKEND)/merged.gds: $(BACKEND_DIR)/gds.inputs $(REV2_BACKEND)/eco.odb
	$(REV2_ENV) $(PIN) $(PYTHON_EXE) scripts/gds.py $(REV2_BACKEND)/eco.def $@ \
	  > $(REV2_BACKEND)/gds.log 2>&1 || { tail -20 $(REV2_BACKEND)/gds.log; exit 1; }

.PHONY: rev2-eco rev2-backend
rev2-eco: $(REV2_BACKEND)/eco.odb $(REV2_ECO_DIR)/cones_final.txt
	cat $(REV2_ECO_DIR)/map.txt | grep -E "^(spares|gate|net |merged|result)"

rev2-backend: rev2-eco $(REV2_BACKEND)/eco_timing.rpt $(REV2_BACKEND)/final.gds
	cat $(REV2_BACKEND)/eco_timing.rpt
