# REVISION 2 LAYOUT
# Release 1.1's final layout is recorded in eco/rev2/release_1_1.digest: the
# placement of every instance of its DEF and the GDS per layer. The rebuilt
# release must match it before the ECO edits the rebuild, so the ECO rule
# takes $(REV2_DIGEST_OK) as a prerequisite. Prerequisites that the back end's
# include defines are expanded a second time, so that the order of the
# includes does not matter.
REV2_DIGEST := eco/rev2/release_1_1.digest
REV2_DIGEST_OK ?= $(REV2_DIR)/digest.ok
REV2_BACKEND ?= $(REV2_DIR)/backend
REV2_DEF := $(REV2_BACKEND)/eco.def
REV2_MERGED_GDS := $(REV2_BACKEND)/merged.gds
REV2_FINAL_GDS := $(REV2_BACKEND)/final.gds
REV2_CASE := $(REV2_DIR)/digest_case
REV2_LAYOUT_ENV = MONITOR_LEF=$(abspath $(MONITOR_LEF)) FLOW_HOME=$(FLOW_HOME)

# Layers that a metal-only revision may change, by the kit's names
REV2_MASK_LAYERS := $(foreach metal,1 2 3 4 5,$(addprefix Metal$(metal).,drawing pin filler nofill)) \
  $(foreach via,1 2 3 4,Via$(via).drawing)

.PHONY: rev2-digest rev2-digest-record rev2-digest-case rev2-masks rev2-masks-case rev2-gds

# DIGESTS
$(REV2_DIGEST_OK): eco/rev2/layout_digest.py $(REV2_DIGEST) $$(FINAL_DEF) $$(FINAL_GDS)
	mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) eco/rev2/layout_digest.py check --def $(FINAL_DEF) --gds $(FINAL_GDS) --digest $(REV2_DIGEST) \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

rev2-digest: $(REV2_DIGEST_OK)

# Writes the record again from the build at hand. Run it only on a build
# that is release 1.1.
rev2-digest-record: $$(FINAL_DEF) $$(FINAL_GDS)
	$(PIN) $(PYTHON_EXE) eco/rev2/layout_digest.py record --def $(FINAL_DEF) --gds $(FINAL_GDS) --digest $(REV2_DIGEST)

# The check must fail on a copy of the DEF in which res_usable's flop has
# moved by one site, and name it; and on a GDS with one TopMetal1 shape more.
REV2_CASE_CELL := u_core.u_unwrap.res_usable$$_DFF_PN0_
REV2_SITE := 0.48

$(REV2_CASE)/moved_cell.def: $$(FINAL_DEF)
	mkdir -p $(@D)
	awk -v cell='$(REV2_CASE_CELL)' -v site=$(REV2_SITE) \
	  '$$1 == "UNITS" {units = $$4} $$1 == "-" && $$2 == cell {for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) += site * units; moved = 1; break}} {print} END {exit !moved}' \
	  $(FINAL_DEF) > $@

$(REV2_CASE)/topmetal1.gds: $$(FINAL_GDS)
	mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(126, 0)).insert(db.DBox(1200, 300, 1210, 310)); layout.write(sys.argv[2])' $< $@

rev2-digest-case: $(REV2_CASE)/moved_cell.def $(REV2_CASE)/topmetal1.gds
	if $(PYTHON_EXE) eco/rev2/layout_digest.py check --def $(REV2_CASE)/moved_cell.def --digest $(REV2_DIGEST) \
	  > $(REV2_CASE)/moved_cell.txt; then echo "the digest check passed a DEF with a moved cell"; exit 1; fi
	cat $(REV2_CASE)/moved_cell.txt
	grep -F 'moved, changed or added: $(REV2_CASE_CELL) ' $(REV2_CASE)/moved_cell.txt
	if $(PYTHON_EXE) eco/rev2/layout_digest.py check --gds $(REV2_CASE)/topmetal1.gds --digest $(REV2_DIGEST) \
	  > $(REV2_CASE)/topmetal1.txt; then echo "the digest check passed a GDS with a TopMetal1 shape added"; exit 1; fi
	cat $(REV2_CASE)/topmetal1.txt
	grep "^gds 126/0: differs" $(REV2_CASE)/topmetal1.txt

# GDS
# Release 1.1's final GDS with the revision's wires, its seal ring and its
# fill, the metal fill redone around the wires that changed
$(REV2_FINAL_GDS): eco/rev2/refill.py eco/rev2/layout_digest.py scripts/sealring_fill.py $$(MONITOR_LEF) \
  $(REV2_DIGEST_OK) $$(FINAL_GDS) $$(BACKEND_DIR)/merged.gds $(REV2_MERGED_GDS) $(REV2_DEF)
	$(REV2_LAYOUT_ENV) $(PIN) $(PYTHON_EXE) eco/rev2/refill.py --release-final $(FINAL_GDS) \
	  --release-merged $(BACKEND_DIR)/merged.gds --merged $(REV2_MERGED_GDS) --def $(REV2_DEF) \
	  --windows $(REV2_BACKEND)/refill_windows.txt $@ > $(REV2_BACKEND)/refill.log 2>&1 \
	  || { tail -20 $(REV2_BACKEND)/refill.log; exit 1; }
	grep -E "differs|removed|refill" $(REV2_BACKEND)/refill.log

rev2-gds: $(REV2_FINAL_GDS)

# MASK LIST
# The layers that differ between the two final GDS, which must all be
# wiring layers. The case must fail on a TopMetal1 shape.
rev2-masks: $$(FINAL_GDS) $(REV2_FINAL_GDS)
	$(PIN) $(PYTHON_EXE) eco/rev2/gds_compare.py $(FINAL_GDS) $(REV2_FINAL_GDS) --allow $(REV2_MASK_LAYERS) \
	  --report $(REV2_DIR)/masks.txt

rev2-masks-case: $$(FINAL_GDS) $(REV2_CASE)/topmetal1.gds
	if $(PYTHON_EXE) eco/rev2/gds_compare.py $(FINAL_GDS) $(REV2_CASE)/topmetal1.gds --allow $(REV2_MASK_LAYERS) \
	  > $(REV2_CASE)/masks.txt; then echo "the mask list passed a TopMetal1 change"; exit 1; fi
	cat $(REV2_CASE)/masks.txt
	grep "^TopMetal1.drawing .* NOT ALLOWED" $(REV2_CASE)/masks.txt
