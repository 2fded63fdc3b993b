# MANUFACTURING TEST PATTERNS
# Stuck-at patterns of each level's signed-off netlist: the capture model
# from the netlist, the kit's Liberty and the chains, the generator's run,
# the STIL program and the coverage by unit, in build/<level>/patterns.
ATPG_BUILD := $(BUILD)/atpg
ATPG := $(ATPG_BUILD)/atpg
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_BACKTRACKS ?= 1000
ATPG_SHIFT_SLICES ?= 16
ATPG_SETTINGS = threads $(ATPG_THREADS) seed $(ATPG_SEED) backtracks $(ATPG_BACKTRACKS) \
  shift_slices $(ATPG_SHIFT_SLICES)
ATPG_MODEL_SCRIPTS := scripts/atpg/model.py scripts/gate_netlist.py
PATTERN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
pattern_liberty = $(PATTERN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PATTERN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(1),$(PATTERN_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) views/process_monitor.lib

$(ATPG): scripts/atpg/atpg.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

.PHONY: patterns patterns-release patterns-rev2 patterns-g134 patterns-d256 patterns-lp patterns-model-case

# Arguments: tag, level name, build folder, netlist make arguments, chains,
# SRAM cells. The netlist is the one that the level's netlist checks run,
# written from the DEF that its sign-off reads.
define pattern_level
$(3)/patterns/netlist.v: $$(firstword $$(subst NETSIM_DEF=,,$$(filter NETSIM_DEF=%,$(4))))
	$$(MAKE) $(3)/netsim_final/$$(TOP).v $(4) NETSIM_DIR=$(3)/netsim_final
	mkdir -p $$(@D)
	cp $(3)/netsim_final/$$(TOP).v $$@

$(3)/patterns/model.txt: $(ATPG_MODEL_SCRIPTS) $(3)/patterns/netlist.v $(5)
	python3 scripts/atpg/model.py $(3)/patterns/netlist.v $(5) $$@ \
	  $$(addprefix --liberty ,$$(call pattern_liberty,$(6))) > $(3)/patterns/model.log
	cat $(3)/patterns/model.log

$(3)/patterns/atpg.inputs: $(3)/patterns/model.txt scripts/atpg/atpg.cpp FORCE
	$$(call content_stamp,$(3)/patterns/model.txt scripts/atpg/atpg.cpp,echo "$$(ATPG_SETTINGS)")

$(3)/patterns/patterns.txt $(3)/patterns/faults_all.txt $(3)/patterns/faults.txt $(3)/patterns/summary.txt &: \
  $(3)/patterns/atpg.inputs $(ATPG)
	$(ATPG) $(3)/patterns/model.txt $(3)/patterns --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --backtracks $(ATPG_BACKTRACKS) --shift-slices $(ATPG_SHIFT_SLICES) > $(3)/patterns/atpg.log
	grep -E '^(chain test|compaction|fault_coverage|test_coverage|patterns|seconds)' $(3)/patterns/atpg.log

$(3)/patterns/$(2).stil: scripts/atpg/stil.py $(3)/patterns/patterns.txt $(3)/patterns/model.txt \
  $(3)/patterns/summary.txt
	python3 scripts/atpg/stil.py $(3)/patterns/model.txt $(3)/patterns/patterns.txt $$@ \
	  --title "$(2) stuck-at scan patterns" --summary $(3)/patterns/summary.txt | tee $(3)/patterns/stil.log

$(3)/patterns/coverage.rpt: scripts/atpg/coverage.py $(3)/patterns/faults_all.txt $(3)/patterns/model.txt \
  $(3)/patterns/summary.txt $(3)/patterns/netlist.v
	python3 scripts/atpg/coverage.py $(3)/patterns/faults_all.txt $(3)/patterns/model.txt \
	  $(3)/patterns/summary.txt $$@ --level $(2) --netlist $(3)/patterns/netlist.v

patterns-$(1): $(3)/patterns/$(2).stil $(3)/patterns/coverage.rpt
endef

$(eval $(call pattern_level,release,$(TOP),$(BUILD),NETSIM_DEF=$(FINAL_DEF),$(LAYOUT_DIR)/chains.txt,$(PATTERN_SRAMS)))
$(eval $(call pattern_level,rev2,$(TOP)_rev2,$(REV2_DIR),$(REV2_NETSIM),$(REV2_NETSIM_CHAINS),$(PATTERN_SRAMS)))
$(eval $(call pattern_level,g134,$(TOP)_134,$(G134_DIR),$(G134_NETSIM),$(G134_LAYOUT)/chains.txt,$(PATTERN_SRAMS)))
$(eval $(call pattern_level,d256,$(TOP)_256,$(D256_DIR),$(D256_NETSIM),$(D256_LAYOUT)/chains.txt,$(D256_SRAMS)))
$(eval $(call pattern_level,lp,$(TOP)_lp,$(LP_DIR),$(LP_NETSIM),$(LP_NETSIM_CHAINS),$(PATTERN_SRAMS)))

patterns: patterns-release patterns-rev2 patterns-g134 patterns-d256 patterns-lp

# The hand-off views of a level carry its pattern program.
ifeq ($(MAKELEVEL),0)
views: patterns-release
endif
views-rev2: patterns-rev2
views-g134: patterns-g134
views-d256: patterns-d256
views-lp: patterns-lp

# The model must refuse a cell that it cannot model: a copy of the release
# netlist with one buffer turned into a latch.
PATTERN_CASE_DIR := $(BUILD)/patterns_case
patterns-model-case: $(BUILD)/patterns/netlist.v $(ATPG_MODEL_SCRIPTS)
	mkdir -p $(PATTERN_CASE_DIR)
	python3 tests/patterns/latch_netlist.py $< $(PATTERN_CASE_DIR)/latch.v
	status=0; python3 scripts/atpg/model.py $(PATTERN_CASE_DIR)/latch.v $(LAYOUT_DIR)/chains.txt \
	  $(PATTERN_CASE_DIR)/model.txt $(addprefix --liberty ,$(call pattern_liberty,$(PATTERN_SRAMS))) \
	  > $(PATTERN_CASE_DIR)/model.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'latches are not modelled' $(PATTERN_CASE_DIR)/model.log; then \
	  echo "patterns-model-case: the model took a latch"; exit 1; fi; \
	grep 'latches are not modelled' $(PATTERN_CASE_DIR)/model.log; echo "patterns-model-case: refused as it must"

# The figures of all five levels for the documents. Name the run that made
# them in TEST_TABLE_RUN.
TEST_TABLE_RUN ?= make patterns in $(BUILD)
TEST_TABLE_LEVELS = $(TOP)=$(BUILD)/patterns=115.2=512 $(TOP)_rev2=$(REV2_DIR)/patterns=115.2=512 \
  $(TOP)_134=$(G134_DIR)/patterns=134.4=512 $(TOP)_256=$(D256_DIR)/patterns=115.2=1024 \
  $(TOP)_lp=$(LP_DIR)/patterns=115.2=512
.PHONY: test-table
test-table: scripts/atpg/test_table.py patterns
	python3 scripts/atpg/test_table.py doc/test_patterns.rst $(addprefix --level ,$(TEST_TABLE_LEVELS)) \
	  --run "$(TEST_TABLE_RUN)"
