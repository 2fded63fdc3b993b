# PATTERN REPLAY
# poppy replays a level's STIL program on its final netlist through the
# pads, in slices that each start with their own load, PATTERN_JOBS runs
# at a time on one thread each. The cross-check ties one pin of a netlist
# copy per sampled fault and replays the slices that the fault's class
# names. A level's targets run with its PATTERN_LEVEL and, where they
# differ from the low-power level's, its memories and Liberty.
PATTERN_LEVEL ?= lp
PATTERN_DIR = $(BUILD)/$(PATTERN_LEVEL)/patterns
PATTERN_NAME ?= $(TOP)_$(PATTERN_LEVEL)
PATTERN_STIL ?= $(PATTERN_DIR)/$(PATTERN_NAME).stil
PATTERN_NETLIST ?= $(PATTERN_DIR)/netlist.v
PATTERN_FAULTS ?= $(PATTERN_DIR)/faults_all.txt
PATTERN_CHAINS ?= $(BUILD)/$(PATTERN_LEVEL)/layout/chains.txt
PATTERN_SRAMS ?= $(NETSIM_SRAMS)
PATTERN_LIBERTY ?= $(LP_LIBERTY)
PATTERN_JOBS ?= 8
PATTERN_SLICE ?= 50
PATTERN_SEED ?= 16
PATTERN_SAMPLE_SCAN ?= 200
PATTERN_SAMPLE_CHAIN ?= 50
PATTERN_SAMPLE_OTHER ?= 50
PATTERN_SAMPLE_PROGRAM ?= 10
PATTERN_BUDGET_MIN ?= 30
PATTERN_BAD_CHAIN ?= 3
PATTERN_BAD_INDEX ?= 400

PATTERN_REPLAY_DIR = $(PATTERN_DIR)/replay
PATTERN_CHECK_DIR = $(PATTERN_DIR)/crosscheck
PATTERN_BAD_DIR = $(PATTERN_DIR)/bad
PATTERN_BENCH := tests/patterns/stil_replay_tb.sv
PATTERN_SCRIPTS := scripts/stil_vectors.py scripts/pattern_crosscheck.py scripts/gate_netlist.py $(PATTERN_BENCH)
PATTERN_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(foreach sram,$(PATTERN_SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
  tb/process_monitor_model.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The generator's files are prerequisites only where they lie in the
# level's pattern folder, so that a STIL file or netlist named from another
# folder never starts that folder's own rules.
pattern_own = $(filter $(PATTERN_DIR)/%,$(1))

# One run: file list, vector file. The scripts fill in {files} and {vectors}.
pattern_sim = $(PIN) poppy sim -f $(1) --top stil_replay_tb -nospecify --timescale 1ns/1ps --threads 1 \
  --build-threads 1 +vectors=$(2)
PATTERN_RUN_ARGS = --stil $(PATTERN_STIL) --netlist $(PATTERN_NETLIST) --bench $(PATTERN_BENCH) \
  --simulator '$(call pattern_sim,{files},{vectors})' --jobs $(PATTERN_JOBS) --slice-patterns $(PATTERN_SLICE)
PATTERN_FAULT_ARGS = --faults $(PATTERN_FAULTS) $(addprefix --liberty ,$(PATTERN_LIBERTY))

# Argument: the file list to write, with the models alone (second argument:
# the models, PATTERN_MODELS unless given).
define pattern_models
@mkdir -p $(dir $(1))
@printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(or $(2),$(PATTERN_MODELS))) > $(1)
endef

# The cross-check replays its faulty copies with the SRAMs' read data
# unknown, as the generator takes it and the program masks it. With the
# kit's model the read data of a fault that makes a flop take it in shift
# is known to the simulator, and its unload shows bits that no pattern
# relies on.
PATTERN_SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PATTERN_SRAM_UNKNOWN = $(PATTERN_CHECK_DIR)/sram_core_unknown.v
PATTERN_CHECK_MODELS = $(filter-out $(PATTERN_SRAM_CORE),$(PATTERN_MODELS)) $(PATTERN_SRAM_UNKNOWN)

$(PATTERN_SRAM_UNKNOWN): $(PATTERN_SRAM_CORE)
	mkdir -p $(@D)
	sed 's/^assign A_DOUT=  dr_r;/assign A_DOUT = {P_DATA_WIDTH{1'"'"'bx}};/' $< > $@
	grep -q "assign A_DOUT = {P_DATA_WIDTH{1'bx}};" $@

$(PATTERN_REPLAY_DIR)/inputs.sha256: FORCE $$(call pattern_own,$$(PATTERN_STIL) $$(PATTERN_NETLIST))
	$(call content_stamp,$(PATTERN_STIL) $(PATTERN_NETLIST) $(PATTERN_SCRIPTS) $(PATTERN_MODELS),\
	  { poppy --version; echo "slice $(PATTERN_SLICE)"; })

$(PATTERN_CHECK_DIR)/inputs.sha256: FORCE $$(call pattern_own,$$(PATTERN_STIL) $$(PATTERN_NETLIST) $$(PATTERN_FAULTS))
	$(call content_stamp,$(PATTERN_STIL) $(PATTERN_NETLIST) $(PATTERN_FAULTS) $(PATTERN_SCRIPTS) $(PATTERN_MODELS) \
	  $(PATTERN_LIBERTY),{ poppy --version; echo "slice $(PATTERN_SLICE) seed $(PATTERN_SEED) sample \
	  $(PATTERN_SAMPLE_SCAN) $(PATTERN_SAMPLE_CHAIN) $(PATTERN_SAMPLE_OTHER) $(PATTERN_SAMPLE_PROGRAM)"; })

# The report stays behind a failed run, the pass mark does not.
$(PATTERN_DIR)/replay.pass: $(PATTERN_REPLAY_DIR)/inputs.sha256
	rm -f $@
	$(call pattern_models,$(PATTERN_REPLAY_DIR)/models.f)
	python3 scripts/pattern_crosscheck.py replay $(PATTERN_RUN_ARGS) --models $(PATTERN_REPLAY_DIR)/models.f \
	  --directory $(PATTERN_REPLAY_DIR) --report $(PATTERN_DIR)/replay.rpt
	touch $@

$(PATTERN_DIR)/crosscheck.pass: $(PATTERN_CHECK_DIR)/inputs.sha256 $(PATTERN_SRAM_UNKNOWN)
	rm -f $@
	$(call pattern_models,$(PATTERN_CHECK_DIR)/models.f,$(PATTERN_CHECK_MODELS))
	python3 scripts/pattern_crosscheck.py crosscheck $(PATTERN_RUN_ARGS) $(PATTERN_FAULT_ARGS) \
	  --models $(PATTERN_CHECK_DIR)/models.f --seed $(PATTERN_SEED) --scan $(PATTERN_SAMPLE_SCAN) \
	  --chain $(PATTERN_SAMPLE_CHAIN) --other $(PATTERN_SAMPLE_OTHER) --program $(PATTERN_SAMPLE_PROGRAM) \
	  --budget-minutes $(PATTERN_BUDGET_MIN) --directory $(PATTERN_CHECK_DIR) --report $(PATTERN_DIR)/crosscheck.rpt
	touch $@

.PHONY: patterns-replay patterns-crosscheck patterns-bad patterns-bad-flip patterns-bad-chain patterns-bad-net \
  patterns-bad-program \
  patterns-replay-lp patterns-crosscheck-lp patterns-bad-lp
patterns-replay: $(PATTERN_DIR)/replay.pass
patterns-crosscheck: $(PATTERN_DIR)/crosscheck.pass

# BAD CASES
# Each must fail, and for the reason given.
# Argument: name, netlist, vector file. The run's log is bad/NAME.log,
# and the recipe stops on a run that passes or does not end in a verdict.
define pattern_bad_run
@mkdir -p $(PATTERN_BAD_DIR)
$(call pattern_models,$(PATTERN_BAD_DIR)/models.f)
@printf '%s\n' $(abspath $(2)) $(PATTERN_BENCH) | cat $(PATTERN_BAD_DIR)/models.f - > $(PATTERN_BAD_DIR)/$(1).f
@status=0; $(call pattern_sim,$(PATTERN_BAD_DIR)/$(1).f,$(3)) > $(PATTERN_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
grep -E '^REPLAY' $(PATTERN_BAD_DIR)/$(1).log || true; \
if [ $$status -eq 0 ] || ! grep -qE '^REPLAY FAIL: [0-9]+ mismatches in [0-9]+ strobes compared$$' \
  $(PATTERN_BAD_DIR)/$(1).log; then \
  echo "$(1): the replay did not fail on its bad input (exit $$status)"; exit 1; fi
endef

# A flipped expected bit in the unload of the middle pattern: its slice
# must fail on that strobe alone.
patterns-bad-flip: $$(call pattern_own,$$(PATTERN_STIL) $$(PATTERN_NETLIST))
	mkdir -p $(PATTERN_BAD_DIR)
	python3 scripts/stil_vectors.py flip $(PATTERN_STIL) middle $(PATTERN_BAD_DIR)/flipped.stil \
	  | tee $(PATTERN_BAD_DIR)/flip.txt
	pattern=$$(sed -n 's/.*pattern=\([0-9]*\).*/\1/p' $(PATTERN_BAD_DIR)/flip.txt); \
	python3 scripts/stil_vectors.py expand $(PATTERN_BAD_DIR)/flipped.stil $(PATTERN_BAD_DIR)/flip \
	  --slice $$pattern:$$((pattern + 1)); \
	cp $(PATTERN_BAD_DIR)/flip/slice_$${pattern}_$$((pattern + 1)).vec $(PATTERN_BAD_DIR)/flip/flipped.vec; \
	cp $(PATTERN_BAD_DIR)/flip/slice_$${pattern}_$$((pattern + 1)).map $(PATTERN_BAD_DIR)/flip/flipped.map
	$(call pattern_bad_run,flip,$(PATTERN_NETLIST),$(PATTERN_BAD_DIR)/flip/flipped.vec)
	@read -r vector signal expected <<< "$$(sed -n \
	  's/.* signal=\([^ ]*\) .* expected=\([LH]\) .* slice_vector=\([0-9]*\).*/\3 \1 \2/p' $(PATTERN_BAD_DIR)/flip.txt)"; \
	python3 scripts/stil_vectors.py locate $(PATTERN_BAD_DIR)/flip/flipped.map $(PATTERN_BAD_DIR)/flip.log \
	  | tee $(PATTERN_BAD_DIR)/flip_located.txt; \
	count=$$(grep -c '^mismatch vector ' $(PATTERN_BAD_DIR)/flip.log || true); \
	found=$$(grep -F "mismatch vector $$vector (" $(PATTERN_BAD_DIR)/flip.log \
	  | grep -cF " $$signal expected $$expected seen " || true); \
	if [ -z "$$vector" ] || [ "$$count" != 1 ] || [ "$$found" != 1 ]; then \
	  echo "flip: $$count mismatches, not the flipped strobe alone (vector $$vector, $$signal, expected $$expected)"; \
	  exit 1; fi; \
	echo "flip: failed as it must, on vector $$vector $$signal alone"

# One flop bypassed in a copy of the netlist: the chain test must fail,
# on the scan-out of that chain alone.
$(PATTERN_BAD_DIR)/netlist_skip.v: scripts/skip_scan_flop.py $$(call pattern_own,$$(PATTERN_NETLIST)) FORCE
	mkdir -p $(@D)
	python3 scripts/skip_scan_flop.py $(PATTERN_NETLIST) $(PATTERN_CHAINS) $(PATTERN_BAD_CHAIN) $(PATTERN_BAD_INDEX) $@

patterns-bad-chain: $(PATTERN_BAD_DIR)/netlist_skip.v $$(call pattern_own,$$(PATTERN_STIL))
	python3 scripts/stil_vectors.py expand $(PATTERN_STIL) $(PATTERN_BAD_DIR)/chain --chain-test
	$(call pattern_bad_run,chain,$<,$(PATTERN_BAD_DIR)/chain/chain_test.vec)
	@output=$$(awk -v chain=$(PATTERN_BAD_CHAIN) '$$1 == "chain" && $$2 == chain {print $$6}' $(PATTERN_CHAINS)); \
	total=$$(grep -c '^mismatch vector ' $(PATTERN_BAD_DIR)/chain.log || true); \
	other=$$(grep '^mismatch vector ' $(PATTERN_BAD_DIR)/chain.log | grep -vcF " $$output" || true); \
	if [ -z "$$output" ] || [ "$$other" != 0 ]; then \
	  echo "chain: $$other of $$total mismatches are not on $${output:-the scan-out of chain $(PATTERN_BAD_CHAIN)}"; \
	  exit 1; fi; \
	echo "chain: failed as it must, $$total mismatches, all on $$output"

# A pin fault that the list calls not detected, on a net whose stem fault
# of the same value is detected: the pin-tied copy passes the whole program
# and the net-tied copy fails the stem's pattern.
patterns-bad-net: $$(call pattern_own,$$(PATTERN_STIL) $$(PATTERN_NETLIST) $$(PATTERN_FAULTS))
	$(call pattern_models,$(PATTERN_BAD_DIR)/models.f)
	python3 scripts/pattern_crosscheck.py net-case $(PATTERN_RUN_ARGS) $(PATTERN_FAULT_ARGS) \
	  --models $(PATTERN_BAD_DIR)/models.f --directory $(PATTERN_BAD_DIR)/net --report $(PATTERN_BAD_DIR)/net_case.rpt

# A possibly detected fault listed as detected by pattern 0 from the
# program's start: the program through that pattern shows it in unknown
# bits only, so the cross-check must call the claim a disagreement.
patterns-bad-program: $$(call pattern_own,$$(PATTERN_STIL) $$(PATTERN_NETLIST) $$(PATTERN_FAULTS)) \
  $(PATTERN_SRAM_UNKNOWN)
	rm -rf $(PATTERN_BAD_DIR)/program
	mkdir -p $(PATTERN_BAD_DIR)/program
	awk '$$4 == "undetected" && $$5 == "unknown_unload" { print $$1, $$2, $$3, "scan program 0"; exit }' \
	  $(PATTERN_FAULTS) > $(PATTERN_BAD_DIR)/program/faults.txt
	@test -s $(PATTERN_BAD_DIR)/program/faults.txt || { echo "program: no possibly detected fault in the list"; exit 1; }
	cat $(PATTERN_BAD_DIR)/program/faults.txt
	$(call pattern_models,$(PATTERN_BAD_DIR)/program/models.f,$(PATTERN_CHECK_MODELS))
	@if python3 scripts/pattern_crosscheck.py crosscheck $(PATTERN_RUN_ARGS) \
	  --faults $(PATTERN_BAD_DIR)/program/faults.txt $(addprefix --liberty ,$(PATTERN_LIBERTY)) \
	  --models $(PATTERN_BAD_DIR)/program/models.f --seed $(PATTERN_SEED) --scan 1 --chain 0 --other 0 \
	  --each-class 0 --program 0 --budget-minutes $(PATTERN_BUDGET_MIN) --directory $(PATTERN_BAD_DIR)/program \
	  --report $(PATTERN_BAD_DIR)/program.rpt; then \
	  echo "program: the cross-check agreed with a claim that it must refuse"; exit 1; fi
	@grep -q "DISAGREES: unknown bits only" $(PATTERN_BAD_DIR)/program.rpt || \
	  { echo "program: the cross-check did not fail on the claim's unknown bits"; exit 1; }
	@echo "program: failed as it must, unknown bits only"

patterns-bad: patterns-bad-flip patterns-bad-chain patterns-bad-net patterns-bad-program

# LEVELS
# Each level's final netlist, chains, memories and Liberty as its own
# netlist checks take them; its pattern program is made first.
PATTERN_RELEASE = PATTERN_LEVEL=release PATTERN_DIR=$(BUILD)/patterns PATTERN_NAME=$(TOP) \
  PATTERN_CHAINS=$(LAYOUT_DIR)/chains.txt
PATTERN_REV2 = PATTERN_LEVEL=rev2 PATTERN_CHAINS=$(REV2_NETSIM_CHAINS)
PATTERN_G134 = PATTERN_LEVEL=g134 PATTERN_NAME=$(TOP)_134 PATTERN_CHAINS=$(G134_LAYOUT)/chains.txt
PATTERN_D256 = PATTERN_LEVEL=d256 PATTERN_NAME=$(TOP)_256 PATTERN_CHAINS=$(D256_LAYOUT)/chains.txt \
  PATTERN_SRAMS="$(D256_SRAMS)" PATTERN_LIBERTY="$(call pattern_liberty,$(D256_SRAMS))"
PATTERN_LP = PATTERN_LEVEL=lp PATTERN_CHAINS=$(LP_NETSIM_CHAINS)
PATTERN_TAGS := release rev2 g134 d256 lp
pattern_arguments = $(PATTERN_$(shell echo $(1) | tr a-z A-Z))

.PHONY: $(foreach tag,$(PATTERN_TAGS),patterns-replay-$(tag) patterns-crosscheck-$(tag) patterns-bad-$(tag)) \
  patterns-replay-all patterns-crosscheck-all patterns-bad-all
$(foreach tag,$(PATTERN_TAGS),patterns-replay-$(tag)): patterns-replay-%: patterns-%
	$(MAKE) patterns-replay $(call pattern_arguments,$*)

$(foreach tag,$(PATTERN_TAGS),patterns-crosscheck-$(tag)): patterns-crosscheck-%: patterns-%
	$(MAKE) patterns-crosscheck $(call pattern_arguments,$*)

$(foreach tag,$(PATTERN_TAGS),patterns-bad-$(tag)): patterns-bad-%: patterns-%
	$(MAKE) -k patterns-bad $(call pattern_arguments,$*)

patterns-replay-all: $(foreach tag,$(PATTERN_TAGS),patterns-replay-$(tag))
patterns-crosscheck-all: $(foreach tag,$(PATTERN_TAGS),patterns-crosscheck-$(tag))
patterns-bad-all: $(foreach tag,$(PATTERN_TAGS),patterns-bad-$(tag))
