# RELEASE 1.2: THE TAP'S UPDATE ON THE FALLING TCK EDGE, AS A METAL-ONLY ECO ON THE 1.1 MASKS
# rtl/, tb/, constraints/ and flow/ stay as they were at release 1.1, so that make still rebuilds the 1.1 database.
# The patches below are applied to copies in $(ECO); the ECO stage then starts from the rebuilt 1.1 final database.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/tap_falling_update.patch
ECO_TB_PATCH := eco/tap_edge_check.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN := $(ECO)/design.json

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_DESIGN)

# A copy of rtl/ and tb/ with both patches applied, and a design description that names the copies.
$(ECO_DESIGN): $(call stamp,eco_sources,$(RTL_FILES) $(wildcard tb/*) design.json $(ECO_RTL_PATCH) $(ECO_TB_PATCH) \
		eco/design_copy.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	$(PYTHON) eco/design_copy.py --design design.json --prefix $(ECO_SRC) --out $@

# The patched RTL, synthesized as 1.1 was; sign-off's equivalence check of the ECO compares the final netlist with it.
ECO_SYNTH_NETLIST := $(ECO)/synth/$(DESIGN).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SYNTH_SDC_SOURCES) tools/synth.tcl,LANES=$(LANES))
	@mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ $(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(@D)/synth.log

include eco/edge.mk

# ECO STAGE
# The stage starts from the rebuilt 1.1 final database and refuses to run unless its placement and wiring match the
# digest of release 1.1.
# The 1.1 files are named by path, because the own scripts' run below sets FINAL_DEF and the like to the ECO's files.
BASE_DEF := $(LAYOUT)/6_final.def
BASE_GDS := $(LAYOUT)/6_final.gds
ECO_LAYOUT := $(ECO)/layout
ECO_DEF := $(ECO_LAYOUT)/8_eco.def
ECO_NETLIST := $(ECO_LAYOUT)/8_eco.v
ECO_GDS := $(ECO_LAYOUT)/8_eco.gds
ECO_DIGEST := eco/trg_chip_1.1.digest
ECO_LAYERS := Metal2 Metal3
ECO_STAGE_INPUTS := $(BASE_DEF) $(TREE_INPUTS) eco/tap_eco.tcl eco/layout_digest.py \
	eco/fill_rules.py flow/fill_rules.json $(ECO_DIGEST)

.PHONY: eco-layout eco-digest-bad

eco-layout: $(ECO_DEF) $(ECO_GDS)

$(ECO_DEF) $(ECO_NETLIST) &: $(call stamp,eco_stage,$(ECO_STAGE_INPUTS),$(ECO_LAYERS))
	@mkdir -p $(ECO_LAYOUT)/logs
	$(PYTHON) eco/layout_digest.py $(BASE_DEF) --check $(ECO_DIGEST) | tee $(ECO_LAYOUT)/logs/digest.log
	$(PYTHON) eco/fill_rules.py flow/fill_rules.json --layers $(ECO_LAYERS) --out $(ECO_LAYOUT)/fill_rules.json
	for step in trial apply; do \
		ECO_STEP=$$step ECO_START=$(LAYOUT)/6_final.odb ECO_LAYOUT=$(ECO_LAYOUT) \
			ECO_FILL_RULES=$(ECO_LAYOUT)/fill_rules.json $(PNR_RUN) eco/tap_eco.tcl 2>&1 \
			| tee $(ECO_LAYOUT)/logs/8_eco_$$step.log || exit 1; \
	done

# The digest must refuse a database in which one cell has moved by one site.
eco-digest-bad: $(BASE_DEF)
	@mkdir -p $(ECO)/bad
	$(PYTHON) tests/cases/eco_digest/moved_cell.py --def $(BASE_DEF) --out $(ECO)/bad/moved_cell.def
	! $(PYTHON) eco/layout_digest.py $(ECO)/bad/moved_cell.def --check $(ECO_DIGEST) > $(ECO)/bad/digest.txt
	grep -q "^FAIL layout digest: COMPONENTS differs from release 1.1" $(ECO)/bad/digest.txt
	test "$$(grep -c '^FAIL' $(ECO)/bad/digest.txt)" -eq 1
	cat $(ECO)/bad/digest.txt

# GDS
# Written as at release 1.1, from the ECO's DEF.
$(ECO_GDS): $(call stamp,eco_gds,$(ECO_DEF) flow/gds.py flow/fill.py $(BONDPAD_LEF) $(BONDPAD_GDS))
	$(LAYOUT_PYTHON) flow/gds.py --def $(ECO_DEF) --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--map $(PLATFORM)/sg13g2.map --out $(ECO_LAYOUT)/8_eco_merged.gds 2>&1 | tee $(ECO_LAYOUT)/logs/8_eco_gds.log
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(ECO_DEF)); \
	$(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(ECO_LAYOUT)/8_eco_merged.gds -rd output=$(ECO_LAYOUT)/8_eco_sealed.gds 2>&1 \
		| tee -a $(ECO_LAYOUT)/logs/8_eco_gds.log
	$(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_LAYOUT)/8_eco_metal_fill.gds -rd no_activ \
		$(ECO_LAYOUT)/8_eco_sealed.gds 2>&1 | tee -a $(ECO_LAYOUT)/logs/8_eco_gds.log
	$(LAYOUT_PYTHON) flow/fill.py --def $(ECO_DEF) $(ECO_LAYOUT)/8_eco_metal_fill.gds $@ 2>&1 \
		| tee -a $(ECO_LAYOUT)/logs/8_eco_gds.log

# MASKS
# The ECO's GDS against the 1.1 GDS, layer by layer: only the masks named here may differ.
ECO_MASKS := Via1 Metal2 Via2 Metal3

.PHONY: eco-masks

eco-masks: $(ECO_LAYOUT)/reports/masks.txt

$(ECO_LAYOUT)/reports/masks.txt: $(call stamp,eco_masks,$(BASE_GDS) $(ECO_GDS) eco/mask_compare.py,$(ECO_MASKS))
	$(LAYOUT_PYTHON) eco/mask_compare.py $(BASE_GDS) $(ECO_GDS) --changed $(ECO_MASKS) \
		--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp | tee $@.new
	mv $@.new $@

# The comparison must fail when a held mask is named as changed no more, here Metal3.
eco-masks-bad: $(ECO_LAYOUT)/reports/masks.txt
	@mkdir -p $(ECO)/bad
	! $(LAYOUT_PYTHON) eco/mask_compare.py $(BASE_GDS) $(ECO_GDS) --changed $(filter-out Metal3,$(ECO_MASKS)) \
		--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO)/bad/masks.txt
	grep -q "^FAIL mask compare: masks differ that are not named as changed: Metal3" $(ECO)/bad/masks.txt
	tail -n 1 $(ECO)/bad/masks.txt

# OWN SCRIPTS AND VIEWS ON THE ECO
# The own checks and the hand-off views are made again with the ECO's netlist, DEF and GDS in place of the final
# stage's, into folders of their own. The ECO's rules above come later than the final stage's and so take those files.
ECO_SIGNOFF := $(BUILD)/signoff/$(DESIGN)-eco
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_AS_FINAL = FINAL_DEF=$(ECO_DEF) FINAL_NETLIST=$(ECO_NETLIST) FINAL_GDS=$(ECO_GDS) CHECKS=$(ECO)/checks \
	VIEWS=$(ECO)/views SIGNOFF_IR=$(ECO_SIGNOFF)/ir

.PHONY: eco-checks eco-signoff

eco-checks: $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eco-digest-bad eco-masks eco-masks-bad eco-edge-check eco-edge-check-bad
	$(MAKE) --no-print-directory own-checks-final views-check-bad $(ECO_AS_FINAL)

eco-signoff: eco-checks
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory pad-currents pad-currents-bad $(ECO_AS_FINAL)
