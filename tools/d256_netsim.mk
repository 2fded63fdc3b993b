# DERIVATIVE NETLIST SIMULATION (level humahuaca_256)
# poppy runs the release's netlist checks on the derivative's final layout,
# with its own chains and stitch report, its memories' models and layout
# settings, its marks and the 1,024 words of its state banks, and the scan
# capture test. The other release's marks are revision 2's, and the core
# clock is release 1.1's. REVISION (16'h0100) goes to the four-state bench in
# decimal.
D256_NETSIM_DIR := $(D256_DIR)/netsim_final
D256_NETSIM = NETSIM_DEF=$(D256_BACKEND)/eco.def NETSIM_DIR=$(D256_NETSIM_DIR) \
  NETSIM_CHAINS=$(D256_LAYOUT)/chains.txt NETSIM_STITCH_REPORT=$(D256_LAYOUT)/scan_stitch.rpt \
  NETSIM_SETTINGS=$(D256_SETTINGS) NETSIM_SRAMS="$(D256_SRAMS)" NETSIM_BIST_DEPTH=1024 \
  NETSIM_IDCODE=14856001 NETSIM_REVISION=256 NETSIM_OTHER_IDCODE=24855001 NETSIM_OTHER_REVISION=2

# DEPTH
# The BIST bench with the derivative's depth must fail on release 1.1's
# final netlist, whose march sweeps 512 words, on its count of clk cycles.
D256_NETSIM_SHALLOW = NETSIM_DEF=$(FINAL_DEF) NETSIM_DIR=$(D256_NETSIM_DIR)/release_1_1 NETSIM_BIST_DEPTH=1024
D256_DEPTH_FINDING = fewer than the $(shell expr $(NETSIM_BIST_DEPTH) \* 10) operations of March C-

.PHONY: netsim-d256 netsim-d256-bad netsim-depth-bad

# The chain lengths are read from the scan bench's include, whose script
# has checked the chain order against the stitch report.
netsim-d256: $(D256_BACKEND)/eco.def
	$(MAKE) netsim netsim-capture $(D256_NETSIM)
	sed -n 's/^localparam int CHAIN_LENGTH .* = .{\(.*\)};$$/\1/p' $(D256_NETSIM_DIR)/chains.svh \
	  | tr -d ' ' | tr ',' '\n' > $(D256_NETSIM_DIR)/chain_lengths.txt
	@awk 'NR == 1 || $$1 > longest {longest = $$1} NR == 1 || $$1 < shortest {shortest = $$1} \
	  {lengths = lengths " " $$1; flops += $$1} \
	  END {if (NR != 8) {print "chain lengths: " NR " chains read, 8 expected"; exit 1} \
	  printf "chain lengths:%s, %d flops, longest minus shortest %d\n", lengths, flops, longest - shortest}' \
	  $(D256_NETSIM_DIR)/chain_lengths.txt | tee $(D256_NETSIM_DIR)/chains.rpt

# The release's capture bad case ties the scan enable of chain 3's flop 400.
# In the derivative's layout of release 1.7 that flop took the same bit from
# its D and its scan input under the bench's pattern, so the bad input did
# not fail. The level's bad flop is the first from 400 that no gate clocks
# and whose D and scan input differ, picked as the low-power level picks it.
D256_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  views/process_monitor.lib
D256_NETSIM_CAPTURE_BAD = NETSIM_CAPTURE_BAD_INDEX=$(shell python3 tests/scan/capture_bad_flop.py \
  $(D256_NETSIM_DIR)/$(TOP).v $(D256_LAYOUT)/chains.txt $(D256_LAYOUT)/scan_stitch.rpt 3 400 \
  $(addprefix --liberty ,$(D256_LIBERTY)) $(addprefix --port ,$(OPEN_PORTS)))

netsim-d256-bad: $(D256_BACKEND)/eco.def $(FINAL_DEF)
	rm -f $(D256_NETSIM_DIR)/bad/$(TOP)_scan_enable.v
	$(MAKE) netsim-bad netsim-marks-bad netsim-capture-bad $(D256_NETSIM) $(D256_NETSIM_CAPTURE_BAD)
	$(MAKE) netsim-depth-bad $(D256_NETSIM_SHALLOW)

netsim-depth-bad: $$(NETSIM_NETLIST)
	$(if $(NETSIM_BIST_DEPTH),,$(error netsim-depth-bad needs NETSIM_BIST_DEPTH))
	$(call netsim_bad,bist_depth,bist_netlist_tb,tests/bist/bist_netlist_tb.sv,$<,tb,$(NETSIM_SRAM_CORE),\
	  $(NETSIM_MARKS) $(NETSIM_BIST_ARGS),$(D256_DEPTH_FINDING))
