# DERIVATIVE MUTANTS (level humahuaca_256)
# Five faults of the 256-bin range window, each a copy of one file of the
# derivative's RTL with one line changed by sed: slot samples written at bin
# n mod 128, the upper neighbor estimate taken at bin 255, the SEL bin field
# cut to 7 bits, the state banks' BIST address wrapping at 512, and the cube
# read address formed as 128 x (c mod 2) + r. Each copy runs the bench runs
# that catch it soonest, in Verilator and in poppy, and every run must fail.
# A sed that changes no line or more than one fails its rule. The bad case
# runs the same runs on the unchanged files, and the check must find them
# passing and fail.

D256_DIR ?= $(BUILD)/d256
D256_SRC ?= $(D256_DIR)/src
D256_MUTANT_DIR := $(D256_DIR)/mutants
d256_mutant_list = $(shell python3 -c 'import json; d = json.load(open("$(D256_SRC)/design.json")); print(" ".join($(1)))')
D256_MUTANT_RTL = $(filter-out $(D256_SRC)/rtl/process_monitor.sv,$(call d256_mutant_list,d["files"]))
D256_MUTANT_BENCH = $(call d256_mutant_list,d["bench"]["files"])

# The kit's models with the derivative's memories in place of the release's.
D256_MUTANT_MODELS := $(subst RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_512x32_c2_bm_bist,$(subst \
  RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_1P_1024x64_c2_bm_bist,$(SIM_MODELS)))

# NAME, FILE, CHANGE AND RUNS
D256_MUTANTS := bin_mod_128 upper_at_last sel_bin_7 bist_wrap_512 cube_address_128

D256_MUTANT_FILE_bin_mod_128 := ingest.sv
D256_MUTANT_SED_bin_mod_128 := s/wr_addr <= {sample\[8\], sample\[7:0\]};/wr_addr <= {sample[8], 1'b0, sample[6:0]};/
D256_MUTANT_TESTS_bin_mod_128 := reset_min

D256_MUTANT_FILE_upper_at_last := unwrap.sv
D256_MUTANT_SED_upper_at_last := s/has_upper = (stage_cell\[3\]\.bin != 8'(BINS - 1)) && /has_upper = /
D256_MUTANT_TESTS_upper_at_last := slips

D256_MUTANT_FILE_sel_bin_7 := regs.sv
D256_MUTANT_SED_sel_bin_7 := s/written_cell\.bin = reg_wdata\[7:0\];/written_cell.bin = reg_wdata[6:0];/
D256_MUTANT_TESTS_sel_bin_7 := reset_min

D256_MUTANT_FILE_bist_wrap_512 := sram_512x64.sv
D256_MUTANT_SED_bist_wrap_512 := s/\.A_BIST_ADDR (bist\.addr),/.A_BIST_ADDR ({1'b0, bist.addr[8:0]}),/
D256_MUTANT_TESTS_bist_wrap_512 := bist

D256_MUTANT_FILE_cube_address_128 := sequencer.sv
D256_MUTANT_SED_cube_address_128 := s/assign rd_addr = {chan\[0\], bin};/assign rd_addr = 9'(128 * chan[0] + bin);/
D256_MUTANT_TESTS_cube_address_128 := workload

D256_MUTANT_COPIES := $(foreach name,$(D256_MUTANTS),$(D256_MUTANT_DIR)/$(name)/$(D256_MUTANT_FILE_$(name)))
D256_UNCHANGED_COPIES := $(foreach name,$(D256_MUTANTS),$(D256_MUTANT_DIR)/unchanged/$(D256_MUTANT_FILE_$(name)))
D256_MUTANT_ALL_TESTS := $(sort $(foreach name,$(D256_MUTANTS),$(D256_MUTANT_TESTS_$(name))))

# COPIES
# The rule of each copy takes its name from the folder and its file from
# the name.
d256_mutant_name = $(notdir $(patsubst %/,%,$(dir $(1))))

$(D256_MUTANT_COPIES): $(D256_SRC)/design.json
	mkdir -p $(@D)
	sed "$(D256_MUTANT_SED_$(call d256_mutant_name,$@))" $(D256_SRC)/rtl/$(@F) > $@
	@changed=$$(diff $(D256_SRC)/rtl/$(@F) $@ | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "$@: the sed changes $$changed lines of $(@F), not one"; rm -f $@; exit 1; fi
	@diff $(D256_SRC)/rtl/$(@F) $@ || true

$(D256_UNCHANGED_COPIES): $(D256_SRC)/design.json
	mkdir -p $(@D)
	cp $(D256_SRC)/rtl/$(@F) $@

# d256_mutant_runs,NAME,FILES,TESTS: the bench built with the copies FILES in
# place of the copy's own, and the runs TESTS in both simulators, with
# NAME/caught.txt holding the caught runs and all runs.
define d256_mutant_runs
$(call random_runs_build,$(1),$(foreach file,$(D256_MUTANT_RTL),$(or $(filter %/$(notdir $(file)),$(2)),$(file))),\
  $(D256_MUTANT_BENCH),$(D256_SRC)/tb,$(D256_MUTANT_DIR))
@caught=0; runs=0; \
for test in $(3); do for simulator in verilator poppy; do \
  log=$(D256_MUTANT_DIR)/$(1)/$$simulator.$$test.log; status=0; runs=$$((runs + 1)); start=$$(date +%s.%N); \
  if [ $$simulator = verilator ]; then \
    $(PIN) $(D256_MUTANT_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$$test > $$log 2>&1 || status=$$?; \
  else \
    $(PIN) poppy sim -f $(D256_MUTANT_DIR)/$(1)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
      +test=$$test > $$log 2>&1 || status=$$?; \
  fi; \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '$(RANDOM_ERRORS)' $$log; then \
    result=passed; \
  else \
    result="caught: $$(grep -m1 -E '$(RANDOM_ERRORS)' $$log || echo exit $$status)"; caught=$$((caught + 1)); \
  fi; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | awk '{ printf "%.1f", $$1 - $$3 }'); \
  echo "$(1) $$simulator $$test in $$seconds s: $$result"; \
done; done; \
echo "$$caught $$runs" > $(D256_MUTANT_DIR)/$(1)/caught.txt
endef

# d256_mutant,NAME: the runs of one mutant's copy.
d256_mutant = $(call d256_mutant_runs,$(1),$(D256_MUTANT_DIR)/$(1)/$(D256_MUTANT_FILE_$(1)),$(D256_MUTANT_TESTS_$(1)))

# d256_mutant_verdict,NAMES: every run of every named copy is caught.
define d256_mutant_verdict
for name in $(1); do read caught runs < $(D256_MUTANT_DIR)/$$name/caught.txt; \
  if [ $$caught -ne $$runs ]; then echo "d256 mutant $$name: $$caught of $$runs runs caught"; exit 1; fi; \
  echo "d256 mutant $$name: $$caught of $$runs runs caught"; done
endef

# The runs take the derivative's memory models.
d256-mutants d256-mutants-bad: SIM_MODELS = $(D256_MUTANT_MODELS)

.PHONY: d256-mutants d256-mutants-bad
d256-mutants: $(D256_MUTANT_COPIES)
	$(call d256_mutant,bin_mod_128)
	$(call d256_mutant,upper_at_last)
	$(call d256_mutant,sel_bin_7)
	$(call d256_mutant,bist_wrap_512)
	$(call d256_mutant,cube_address_128)
	@$(call d256_mutant_verdict,$(D256_MUTANTS))

d256-mutants-bad: $(D256_UNCHANGED_COPIES)
	$(call d256_mutant_runs,unchanged,$(D256_UNCHANGED_COPIES),$(D256_MUTANT_ALL_TESTS))
	@if ( $(call d256_mutant_verdict,unchanged) ); then echo "$@: the check passed the unchanged files"; exit 1; fi
	@echo "$@: failed as it must"
