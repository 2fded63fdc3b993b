# LOW-POWER LEVEL AGAINST REVISION 2 WITH EQCHECK
# eqcheck is tried on two units in mode reset, with the level's clock gates
# taken as enables (clock_gates: as_enables). The reference is revision 2's
# unit written by gatesyn ref, and the candidate is the level's unit
# synthesized by gatesyn. Both sit in a wrapper of lp/equiv that holds the
# outputs at zero where their consumer does not read them, because the
# gated registers differ from revision 2's in those cycles. Only exit 0
# passes, so these targets fail while eqcheck gives no answer (exit 2) or
# reports a difference of its box model (exit 1). The comparison of record
# is lp-equiv.
LP_EQUIV_LEVEL ?= $(BUILD)/lp/src
LP_EQUIV_REFERENCE ?= $(BUILD)/lp/rev2ref
LP_EQCHECK_DIR := $(BUILD)/lp/equiv/eqcheck
LP_EQCHECK_UNITS := cordic sram_256x32
LP_EQCHECK_BUDGET ?= 600
LP_EQCHECK_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LP_EQCHECK_SRAM := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
lp_eqcheck_libs_cordic := $(LP_EQCHECK_CELLS)
lp_eqcheck_libs_sram_256x32 := $(LP_EQCHECK_CELLS) $(LP_EQCHECK_SRAM)
lp_eqcheck_files_cordic := cordic.sv
lp_eqcheck_files_sram_256x32 := sram_256x32.sv

$(LP_EQCHECK_DIR)/%/result.txt: lp/equiv/%_read.sv $$(LP_EQUIV_LEVEL)/sources.sha256 $$(LP_EQUIV_REFERENCE)/sources.sha256
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(PIN) gatesyn ref --top $*_read $(addprefix --lib ,$(lp_eqcheck_libs_$*)) --threads $(THREADS) \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(LP_EQUIV_REFERENCE)/rtl/humahuaca_pkg.sv \
	  $(addprefix $(LP_EQUIV_REFERENCE)/rtl/,$(lp_eqcheck_files_$*)) $< > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	$(PIN) gatesyn --top $*_read $(addprefix --lib ,$(lp_eqcheck_libs_$*)) \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --threads $(THREADS) --same-polarity \
	  --stages $(@D)/in/stages -D LEVEL -o $(@D)/in/net.v $(LP_EQUIV_LEVEL)/rtl/humahuaca_pkg.sv \
	  $(LP_EQUIV_LEVEL)/rtl/clock_gate.sv $(addprefix $(LP_EQUIV_LEVEL)/rtl/,$(lp_eqcheck_files_$*)) $< \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	libs=$$(printf "'%s', " $(lp_eqcheck_libs_$*)); \
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$*_read'" "verilog_design2_top: '$*_read'" "liberty_files: [$${libs%, }]" \
	  "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 1" "golden_x: free" "coarse_cells: true" \
	  "clock: ['clk']" "clock_gates: as_enables" "hints: ['in/stages']" "threads: $(THREADS)" \
	  "budget_wall_s: $(LP_EQCHECK_BUDGET)" "report_json: 'report.json'" > $(@D)/job.yaml
	status=0; cd $$(realpath $(@D)) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  { echo "eqcheck exit $$status"; grep -h "Verdict" eqcheck.log; } > result.txt.new; \
	  cat result.txt.new; \
	  if [ $$status -ne 0 ]; then echo "$*: eqcheck exit $$status, not proved"; exit 1; fi; \
	  mv result.txt.new result.txt

.PHONY: lp-equiv-eqcheck
lp-equiv-eqcheck: $(foreach unit,$(LP_EQCHECK_UNITS),$(LP_EQCHECK_DIR)/$(unit)/result.txt)
