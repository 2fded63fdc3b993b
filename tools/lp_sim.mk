# LOW-POWER MUTANTS (level humahuaca_lp)
# One mutant a new clock gate of the level: a copy of the gate's file whose
# enable is stuck at 0, made by one sed on the gate's enable line. Each copy
# runs the bench runs that catch it soonest, in Verilator and in poppy, and
# every run must fail. A sed that changes no line or more than one fails its
# rule. The bad case runs the same runs on the unchanged files, and the
# check must find them passing and fail.
#
# An enable stuck at 1 is no mutant: the gate then stays open and every
# register loads as in revision 2, so no function changes. The power table
# by unit shows it, as the unit's power rises to revision 2's.
#
# The gate list is read from the RTL. Every clock_gate instance of the
# level's copy that revision 2's copy does not hold must have a named
# mutant below, or lp-mutant-gates fails.

LP_DIR ?= $(BUILD)/lp
LP_SRC ?= $(LP_DIR)/src
LP_REFERENCE ?= $(LP_DIR)/rev2ref
LP_MUTANT_DIR := $(LP_DIR)/mutants
lp_mutant_list = $(shell python3 -c 'import json; d = json.load(open("$(LP_SRC)/design.json")); print(" ".join($(1)))')
LP_MUTANT_RTL = $(filter-out $(LP_SRC)/rtl/process_monitor.sv,$(call lp_mutant_list,d["files"]))
LP_MUTANT_BENCH = $(call lp_mutant_list,d["bench"]["files"])

# NAME, FILE, GATE AND RUNS
# A mutant names the gate's file and its clock_gate instance. A generate
# loop's gate is one instance of the RTL, so its mutant closes the gate of
# every iteration. The sed is made from the instance name unless the
# mutant gives its own (LP_MUTANT_SED_name).
LP_MUTANTS := cordic_hold_closed cordic_stage_closed cordic_cell_closed cube_dout_closed state_dout_closed \
  unwrap_stage_closed unwrap_address_closed unwrap_lower_closed fifo_entry_closed ingest_word_closed tracker_result_closed mbist_march_closed

LP_MUTANT_FILE_cordic_hold_closed := cordic.sv
LP_MUTANT_GATE_cordic_hold_closed := u_hold_gate
LP_MUTANT_TESTS_cordic_hold_closed := workload

LP_MUTANT_FILE_cordic_stage_closed := cordic.sv
LP_MUTANT_GATE_cordic_stage_closed := u_stage_gate
LP_MUTANT_TESTS_cordic_stage_closed := workload

LP_MUTANT_FILE_cordic_cell_closed := cordic.sv
LP_MUTANT_GATE_cordic_cell_closed := u_cell_gate
LP_MUTANT_TESTS_cordic_cell_closed := workload

LP_MUTANT_FILE_cube_dout_closed := sram_256x32.sv
LP_MUTANT_GATE_cube_dout_closed := u_dout_gate
LP_MUTANT_TESTS_cube_dout_closed := bist

LP_MUTANT_FILE_state_dout_closed := sram_512x64.sv
LP_MUTANT_GATE_state_dout_closed := u_dout_gate
LP_MUTANT_TESTS_state_dout_closed := bist

LP_MUTANT_FILE_unwrap_stage_closed := unwrap.sv
LP_MUTANT_GATE_unwrap_stage_closed := u_stage_gate
LP_MUTANT_TESTS_unwrap_stage_closed := workload

LP_MUTANT_FILE_unwrap_address_closed := unwrap.sv
LP_MUTANT_GATE_unwrap_address_closed := u_address_gate
LP_MUTANT_TESTS_unwrap_address_closed := workload

LP_MUTANT_FILE_unwrap_lower_closed := unwrap.sv
LP_MUTANT_GATE_unwrap_lower_closed := u_lower_gate
LP_MUTANT_TESTS_unwrap_lower_closed := slips

LP_MUTANT_FILE_fifo_entry_closed := rx_fifo.sv
LP_MUTANT_GATE_fifo_entry_closed := u_entry_gate
LP_MUTANT_TESTS_fifo_entry_closed := workload

LP_MUTANT_FILE_ingest_word_closed := ingest.sv
LP_MUTANT_GATE_ingest_word_closed := u_word_gate
LP_MUTANT_TESTS_ingest_word_closed := headers

LP_MUTANT_FILE_tracker_result_closed := tracker.sv
LP_MUTANT_GATE_tracker_result_closed := u_result_gate
LP_MUTANT_TESTS_tracker_result_closed := workload

LP_MUTANT_FILE_mbist_march_closed := mbist.sv
LP_MUTANT_GATE_mbist_march_closed := u_march_gate
LP_MUTANT_TESTS_mbist_march_closed := bist

lp_mutant_sed = $(or $(LP_MUTANT_SED_$(1)),/clock_gate $(LP_MUTANT_GATE_$(1)) (/$(comma)/);/ \
  s/\(\.enable *\)(.*)$(comma)$$/\1(1'b0)$(comma)/)
comma ?= ,

LP_MUTANT_COPIES := $(foreach name,$(LP_MUTANTS),$(LP_MUTANT_DIR)/$(name)/$(LP_MUTANT_FILE_$(name)))
LP_UNCHANGED_COPIES := $(sort $(foreach name,$(LP_MUTANTS),$(LP_MUTANT_DIR)/unchanged/$(LP_MUTANT_FILE_$(name))))
LP_MUTANT_ALL_TESTS := $(sort $(foreach name,$(LP_MUTANTS),$(LP_MUTANT_TESTS_$(name))))

# GATE LIST
# The new gates are the (file, instance) pairs of the level's copy that
# revision 2's copy lacks.
lp_gate_instances = for file in $(1)/rtl/*.sv; do \
  sed -n "s/^ *clock_gate \(u_[A-Za-z0-9_]*\) ($$/$$(basename $$file) \1/p" $$file; done | sort
LP_MUTANT_NAMED = $(sort $(foreach name,$(LP_MUTANTS),$(LP_MUTANT_FILE_$(name)):$(LP_MUTANT_GATE_$(name))))

.PHONY: lp-mutant-gates
lp-mutant-gates: $(LP_SRC)/design.json $(LP_REFERENCE)/design.json
	@mkdir -p $(LP_MUTANT_DIR)
	@$(call lp_gate_instances,$(LP_SRC)) > $(LP_MUTANT_DIR)/gates_level.txt
	@$(call lp_gate_instances,$(LP_REFERENCE)) > $(LP_MUTANT_DIR)/gates_rev2.txt
	@comm -23 $(LP_MUTANT_DIR)/gates_level.txt $(LP_MUTANT_DIR)/gates_rev2.txt | tr ' ' ':' > $(LP_MUTANT_DIR)/gates_new.txt
	@printf '%s\n' $(LP_MUTANT_NAMED) | sort > $(LP_MUTANT_DIR)/gates_named.txt
	@echo "new clock gates in the RTL: $$(wc -l < $(LP_MUTANT_DIR)/gates_new.txt), named mutants: $(words $(LP_MUTANTS))"
	@missing=$$(comm -23 $(LP_MUTANT_DIR)/gates_new.txt $(LP_MUTANT_DIR)/gates_named.txt); \
	stale=$$(comm -13 $(LP_MUTANT_DIR)/gates_new.txt $(LP_MUTANT_DIR)/gates_named.txt); \
	if [ -n "$$missing" ]; then echo "new gates without a mutant: $$missing"; fi; \
	if [ -n "$$stale" ]; then echo "mutants of no new gate: $$stale"; fi; \
	test -z "$$missing$$stale"

# COPIES
# The rule of each copy takes its name from the folder and its file from
# the name.
lp_mutant_name = $(notdir $(patsubst %/,%,$(dir $(1))))

$(LP_MUTANT_COPIES): $(LP_SRC)/design.json
	mkdir -p $(@D)
	sed "$(call lp_mutant_sed,$(call lp_mutant_name,$@))" $(LP_SRC)/rtl/$(@F) > $@
	@changed=$$(diff $(LP_SRC)/rtl/$(@F) $@ | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "$@: the sed changes $$changed lines of $(@F), not one"; rm -f $@; exit 1; fi
	@diff $(LP_SRC)/rtl/$(@F) $@ || true

$(LP_UNCHANGED_COPIES): $(LP_SRC)/design.json
	mkdir -p $(@D)
	cp $(LP_SRC)/rtl/$(@F) $@

# lp_mutant_runs,NAME,FILES,TESTS: the level's bench built with the copies
# FILES in place of the copy's own, and the runs TESTS in both simulators,
# with NAME/caught.txt holding the caught runs and all runs.
define lp_mutant_runs
$(call random_runs_build,$(1),$(foreach file,$(LP_MUTANT_RTL),$(or $(filter %/$(notdir $(file)),$(2)),$(file))),\
  $(LP_MUTANT_BENCH),$(LP_SRC)/tb,$(LP_MUTANT_DIR))
@caught=0; runs=0; \
for test in $(3); do for simulator in verilator poppy; do \
  log=$(LP_MUTANT_DIR)/$(1)/$$simulator.$$test.log; status=0; runs=$$((runs + 1)); start=$$(date +%s.%N); \
  if [ $$simulator = verilator ]; then \
    $(PIN) $(LP_MUTANT_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$$test > $$log 2>&1 || status=$$?; \
  else \
    $(PIN) poppy sim -f $(LP_MUTANT_DIR)/$(1)/files.f --top $(BENCH_TOP) --threads $(THREADS) \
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
echo "$$caught $$runs" > $(LP_MUTANT_DIR)/$(1)/caught.txt
endef

# lp_mutant_verdict,NAMES: every run of every named copy is caught.
define lp_mutant_verdict
for name in $(1); do read caught runs < $(LP_MUTANT_DIR)/$$name/caught.txt; \
  if [ $$caught -ne $$runs ]; then echo "lp mutant $$name: $$caught of $$runs runs caught"; exit 1; fi; \
  echo "lp mutant $$name: $$caught of $$runs runs caught"; done
endef

.PHONY: lp-mutants lp-mutants-bad
lp-mutants: lp-mutant-gates $(LP_MUTANT_COPIES)
	$(foreach name,$(LP_MUTANTS),$(call lp_mutant_runs,$(name),$(LP_MUTANT_DIR)/$(name)/$(LP_MUTANT_FILE_$(name)),\
	  $(LP_MUTANT_TESTS_$(name)))$(newline))
	@$(call lp_mutant_verdict,$(LP_MUTANTS))

lp-mutants-bad: $(LP_UNCHANGED_COPIES)
	$(call lp_mutant_runs,unchanged,$(LP_UNCHANGED_COPIES),$(LP_MUTANT_ALL_TESTS))
	@if ( $(call lp_mutant_verdict,unchanged) ); then echo "$@: the check passed the unchanged files"; exit 1; fi
	@echo "$@: failed as it must"

define newline


endef
