# LOW-POWER LEVEL AGAINST REVISION 2
# Each unit of the level's RTL is compared with revision 2's in a miter of
# its own, with the clock gates taken as enables and the SRAM macros shared.
# The paths are spelled out from $(BUILD), since this file may be read
# before the level's section of the Makefile.
LP_EQUIV_DIR := $(BUILD)/lp/equiv
LP_EQUIV_LEVEL ?= $(BUILD)/lp/src
LP_EQUIV_REFERENCE ?= $(BUILD)/lp/rev2ref
LP_EQUIV_UNITS := cordic sram_256x32 sram_512x64 cube unwrap ingest tracker mbist rx_fifo
LP_EQUIV_TIMEOUT ?= 600
LP_EQUIV_SCRIPTS := lp/equiv/compare.py lp/equiv/verdict.py lp/equiv/cells.sv lp/equiv/units.json
LP_EQUIV_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 256x32_c2_bm_bist.v 512x64_c2_bm_bist.v)
LP_EQUIV_VERSIONS := { yosys --version; sby --version; yices-smt2 --version | head -1; z3 --version; }

# One prover per thread, with each proof held to LP_EQUIV_TIMEOUT seconds
lp_equiv_tasks = $(shell python3 -c 'import json; print(" ".join(g for g, _ in json.load(open("lp/equiv/units.json"))["$(1)"]["groups"]))') cover

lp_equiv_run = \
  $(PIN) yosys -q -l $(2)/compare.log -y lp/equiv/compare.py -- --unit $(1) --reference $(LP_EQUIV_REFERENCE)/rtl \
    --level $(3) --timeout $(LP_EQUIV_TIMEOUT) --out $(2) > $(2)/compare.out 2>&1 || { tail -20 $(2)/compare.log; exit 1; }; \
  cd $(2) && $(PIN) sby -f -j $(THREADS) $(1).sby $(call lp_equiv_tasks,$(1)) $(4) > sby.log 2>&1 || true

$(LP_EQUIV_DIR)/%/inputs.sha256: $(LP_EQUIV_LEVEL)/sources.sha256 $(LP_EQUIV_REFERENCE)/sources.sha256 FORCE
	$(call content_stamp,$(LP_EQUIV_SCRIPTS) lp/equiv/$*_miter.sv $(LP_EQUIV_MODELS) \
	  $(LP_EQUIV_LEVEL)/sources.sha256 $(LP_EQUIV_REFERENCE)/sources.sha256,$(LP_EQUIV_VERSIONS))

$(LP_EQUIV_DIR)/%/summary.txt: $(LP_EQUIV_DIR)/%/inputs.sha256
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	$(call lp_equiv_run,$*,$(@D),$(LP_EQUIV_LEVEL)/rtl)
	python3 lp/equiv/verdict.py --unit $* --dir $(@D)

# Every clock gate that the level's patch adds must lie in a compared unit.
$(LP_EQUIV_DIR)/gates.txt: lp/rtl.patch lp/equiv/units.json lp/equiv/gates_covered.py
	mkdir -p $(@D)
	python3 lp/equiv/gates_covered.py --patch lp/rtl.patch --units lp/equiv/units.json > $@.new
	mv $@.new $@
	cat $@

$(LP_EQUIV_DIR)/summary.txt: $(LP_EQUIV_DIR)/gates.txt \
  $(foreach unit,$(LP_EQUIV_UNITS),$(LP_EQUIV_DIR)/$(unit)/summary.txt)
	cat $^ > $@

# BAD CASES
# Each case edits a copy of the level's RTL with a sed script. The group
# named must then fail in a bounded run from the common reset, with a
# trace, while the groups before it are still proved.
#   case_cell_gate: the CORDIC's cell register gate enable tied low.
#   case_flush: ingest's state register behind the word gate, so the
#   return to SEARCH on bist_busy or rx_flush without a word is lost.
LP_EQUIV_CASES := case_cell_gate case_flush
lp_equiv_case_cell_gate := cordic cordic.sv stuck_cell_gate.sed output
lp_equiv_case_flush := ingest ingest.sv state_behind_word_gate.sed registers

lp_equiv_case = $(word $(1),$(lp_equiv_case_$(2)))

$(LP_EQUIV_DIR)/case_%/summary.txt: $$(LP_EQUIV_DIR)/$$(call lp_equiv_case,1,$$*)/inputs.sha256 \
  lp/equiv/$$(call lp_equiv_case,3,$$*)
	rm -rf $(@D)
	mkdir -p $(@D)/unit
	cp -r $(LP_EQUIV_LEVEL)/rtl $(@D)/rtl
	sed -i -f lp/equiv/$(call lp_equiv_case,3,$*) $(@D)/rtl/$(call lp_equiv_case,2,$*)
	if cmp -s $(@D)/rtl/$(call lp_equiv_case,2,$*) $(LP_EQUIV_LEVEL)/rtl/$(call lp_equiv_case,2,$*); then \
	  echo "the case left $(call lp_equiv_case,2,$*) as it was"; exit 1; fi
	$(call lp_equiv_run,$(call lp_equiv_case,1,$*),$(@D)/unit,$(@D)/rtl,trace_$(call lp_equiv_case,4,$*))
	python3 lp/equiv/verdict.py --unit $(call lp_equiv_case,1,$*) --dir $(@D)/unit \
	  --expect-fail $(call lp_equiv_case,4,$*)
	cp $(@D)/unit/summary.txt $@

# The gate check must fail when the units leave the tracker out.
$(LP_EQUIV_DIR)/uncovered/check.txt: lp/rtl.patch lp/equiv/units.json lp/equiv/gates_covered.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp lp/equiv/*_miter.sv $(@D)
	python3 -c 'import json, sys; units = json.load(open(sys.argv[1])); del units["tracker"]; \
	  json.dump(units, open(sys.argv[2], "w"), indent=2)' lp/equiv/units.json $(@D)/units.json
	if python3 lp/equiv/gates_covered.py --patch lp/rtl.patch --units $(@D)/units.json > $@.log 2>&1; then \
	  cat $@.log; echo "the gate check passed with the tracker left out"; exit 1; fi
	grep -F 'no unit compares tracker.sv' $@.log
	mv $@.log $@

.PHONY: lp-equiv lp-equiv-case
lp-equiv: $(LP_EQUIV_DIR)/summary.txt

lp-equiv-case: $(foreach case,$(LP_EQUIV_CASES),$(LP_EQUIV_DIR)/$(case)/summary.txt) \
  $(LP_EQUIV_DIR)/uncovered/check.txt

.PRECIOUS: $(LP_EQUIV_DIR)/%/inputs.sha256
