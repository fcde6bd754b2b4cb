# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and .def under $(LAYOUT).
# The kit's platform folder gives the bond pad view and the layer resistances.
export FLOW_HOME ?= /opt/orfs/flow
LAYOUT_LOGS := $(LAYOUT)/logs

# BOND PAD
# The project's own bond pad, drawn from the kit's pad rules: TopMetal2 and the passivation opening only.
BONDPAD_DIR := $(LAYOUT)/bondpad
export BONDPAD_LEF := $(BONDPAD_DIR)/trg_bondpad.lef
BONDPAD_GDS := $(BONDPAD_DIR)/trg_bondpad.gds

$(BONDPAD_LEF) $(BONDPAD_GDS) &: $(call stamp,bondpad,flow/bondpad.py)
	$(LAYOUT_PYTHON) flow/bondpad.py --out $(BONDPAD_DIR)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/scan_lib.tcl flow/floorplan.tcl flow/pads.tcl \
	flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl flow/spares.tcl flow/boundary.tcl flow/pdn.tcl $(BONDPAD_LEF)
PLACE1_INPUTS := $(LAYOUT)/2_floorplan.def $(FLOW_SDC) constraints/trg_chip.sdc flow/setup.tcl flow/place1.tcl
SCAN_INPUTS := $(LAYOUT)/3_place1.def flow/setup.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(LAYOUT)/3_scan.def $(FLOW_SDC) constraints/trg_chip.sdc flow/setup.tcl flow/place.tcl

MODES := $(basename $(notdir $(MODE_SDCS)))
MODE_INPUTS := $(PLACED_DEF) $(MODE_SDCS) constraints/trg_chip.sdc flow/setup.tcl flow/report_mode.tcl

.PHONY: floorplan place layout-picture floorplan-check floorplan-check-bad floorplan-check-final floorplan-check-final-bad

floorplan: $(LAYOUT)/2_floorplan.def

place: $(PLACED_DEF) $(LAYOUT)/reports/modes.done

$(LAYOUT)/2_floorplan.def: $(call stamp,floorplan,$(FLOORPLAN_INPUTS),FROZEN_ROWS=$(FROZEN_ROWS) FROZEN_DIE=$(FROZEN_DIE) SRAM=$(SRAM) SPARE_GRID=$(SPARE_GRID))
	@mkdir -p $(LAYOUT_LOGS)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_LOGS)/2_floorplan.log

$(LAYOUT)/3_place1.def: $(call stamp,place1,$(PLACE1_INPUTS))
	@mkdir -p $(LAYOUT_LOGS)
	$(PNR_RUN) flow/place1.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_place1.log

$(LAYOUT)/3_scan.def: $(call stamp,scan,$(SCAN_INPUTS))
	@mkdir -p $(LAYOUT_LOGS)
	$(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(LAYOUT_LOGS)/3_scan.log

$(PLACED_DEF) $(PLACED_NETLIST) &: $(call stamp,place,$(PLACE_INPUTS))
	@mkdir -p $(LAYOUT_LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT_LOGS)/4_place.log

# Timing of the placed design in each mode at the slow corner, one session a mode.
$(LAYOUT)/reports/modes.done: $(call stamp,modes,$(MODE_INPUTS))
	@rm -f $@
	for mode in $(MODES); do \
		MODE=$$mode $(PNR_RUN) flow/report_mode.tcl 2>&1 | tee $(LAYOUT_LOGS)/4_place_$$mode.log; \
	done
	touch $@

# PICTURE
# The router draws no picture, so the routed DEF is drawn by OpenROAD's own viewer without a display. The committed
# doc/layout.png, and doc/layout_1k.png of the derivative, are copies of the final picture.
LAYOUT_PICTURE := doc/layout$(if $(filter trg_chip_1k,$(DESIGN)),_1k).png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT)/reports/6_final.png
	cp $< $@

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK = $(PYTHON) checks/floorplan_check.py --lef $(TECH_LEF) $(CELL_LEFS) $(BONDPAD_LEF)
BAD_CASE := tests/cases/floorplan_bad
# Misses that stay open, each with its reason. The bad case of every target reads no such list.
FLOORPLAN_PENDING := checks/floorplan_pending$(if $(filter trg_chip_1k,$(DESIGN)),_1k).tsv

floorplan-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --floorplan-def $(LAYOUT)/2_floorplan.def --chains $(LAYOUT)/chains.tsv \
		--flow flow/place1.tcl flow/place.tcl --pending $(FLOORPLAN_PENDING) | tee $(LAYOUT)/reports/floorplan_check.txt

# The bad case misses every target once. The check must fail on it and name each miss.
floorplan-check-bad:
	@mkdir -p $(LAYOUT)
	$(PYTHON) $(BAD_CASE)/make_case.py --out $(BAD_CASE)
	! $(FLOORPLAN_CHECK) --def $(BAD_CASE)/placed.def --floorplan-def $(BAD_CASE)/placed.def \
		--chains $(BAD_CASE)/chains.tsv --flow $(BAD_CASE)/flow.tcl > $(LAYOUT)/floorplan_check_bad.txt
	for miss in "starting utilization" "Metal3 blockage" "cells in the keep-out" "supply wires in the keep-out" \
		"signal wires in the keep-out" "pads off the side" "ports off their side" "pin edge not west" \
		"without a lockup latch" "u_lockup_2/D is not on the previous Q" "chain 3 ends on u_core_3" \
		"chain lengths" "signal ports only" "signal routing Metal2 to TopMetal1" "TopMetal2 lines side by side" \
		"core supply pads without their own strap to the ring: 9 of 10" \
		"boundary cells not fixed: 1 .*u_bsr_pps" "signal pads without a boundary cell: 1 .*u_pad_s_pmt3_low_1" \
		"from their pads: 2 .*interrupt.*pps" "facing the halo over 25 um from its edge: 1 .*pmt1_high_1" \
		"boundary cells in the keep-out or its halo: 1 .*u_bsr_pmt1_high_0" "boundary chain .* holds 46 of 46 cells" \
		"boundary chain ends on spi_sck, which reaches the TAP" "comes pmt2_high_3 where the ring has pmt2_high_2" \
		"ring order by placement, steps back: 1 .*pmt2_high_3 before pmt2_high_2" \
		"shift wires over .*trigger_threshold to pps"; do \
		grep -q "^FAIL.*$$miss" $(LAYOUT)/floorplan_check_bad.txt || { echo "bad case not reported: $$miss"; exit 1; }; \
	done
	grep -q "u_pad_s_vss_0: VSS joins the ring on TopMetal2" $(LAYOUT)/floorplan_check_bad.txt

# The spare cells are counted again at the final stage, or at another stage's DEF given as CHECK_STAGE_DEF. The bad
# case loses one spare and moves another.
CHECK_STAGE_DEF ?= $(FINAL_DEF)

floorplan-check-final: $(CHECK_STAGE_DEF)
	$(FLOORPLAN_CHECK) --def $(CHECK_STAGE_DEF) --floorplan-def $(LAYOUT)/2_floorplan.def --chains $(LAYOUT)/chains.tsv \
		--flow flow/place1.tcl flow/place.tcl --pending $(FLOORPLAN_PENDING) | tee $(LAYOUT)/reports/floorplan_check_$(notdir $(basename $(CHECK_STAGE_DEF))).txt

floorplan-check-final-bad: $(CHECK_STAGE_DEF)
	$(PYTHON) tests/cases/floorplan_bad/spares_case.py --def $(CHECK_STAGE_DEF) --out $(LAYOUT)/spares_bad.def
	! $(FLOORPLAN_CHECK) --def $(LAYOUT)/spares_bad.def --floorplan-def $(LAYOUT)/2_floorplan.def \
		--chains $(LAYOUT)/chains.tsv --flow flow/place1.tcl flow/place.tcl --pending $(FLOORPLAN_PENDING) \
		> $(LAYOUT)/floorplan_check_spares_bad.txt
	grep -q "^FAIL spare cells lost since the floorplan: 1 of" $(LAYOUT)/floorplan_check_spares_bad.txt
	grep -q "^FAIL spare cells moved, resized or not fixed: 1 " $(LAYOUT)/floorplan_check_spares_bad.txt
	test "$$(grep -c '^FAIL' $(LAYOUT)/floorplan_check_spares_bad.txt)" -eq 2
	grep "^FAIL" $(LAYOUT)/floorplan_check_spares_bad.txt

# CLOCK TREES, ROUTING AND GDS
# From the tree on every stage times the slow and the fast corner together, so it also reads the fast Liberty.
# Their logs stand apart from those of placement, which the flow check reads.
ROUTED_LOGS := $(LAYOUT)/logs/routed
CTS_DEF := $(LAYOUT)/5_cts.def
ROUTE_DEF := $(LAYOUT)/6_route.def
FINAL_DEF := $(LAYOUT)/6_final.def
FINAL_NETLIST := $(LAYOUT)/6_final.v
FINAL_GDS := $(LAYOUT)/6_final.gds
ECO_DEF := $(LAYOUT)/7_eco.def
TREE_INPUTS := $(MODE_SDCS) $(FLOW_SDC) constraints/trg_chip.sdc flow/setup.tcl
CTS_INPUTS := $(PLACED_DEF) $(TREE_INPUTS) flow/cts.tcl
ROUTE_INPUTS := $(CTS_DEF) $(TREE_INPUTS) flow/route.tcl
FINAL_INPUTS := $(ROUTE_DEF) $(TREE_INPUTS) flow/final.tcl flow/fill_rules.json
ECO_INPUTS := $(FINAL_DEF) $(TREE_INPUTS) flow/eco.tcl flow/fill_rules.json
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(BONDPAD_LEF)
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(BONDPAD_GDS)

.PHONY: cts route final gds layout stage-reports layout-eco

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

final: $(FINAL_DEF) $(FINAL_GDS)

gds: $(FINAL_GDS)

layout: final stage-reports $(LAYOUT)/reports/6_final.png

$(CTS_DEF): $(call stamp,cts,$(CTS_INPUTS))
	@mkdir -p $(ROUTED_LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(ROUTED_LOGS)/5_cts.log

$(ROUTE_DEF): $(call stamp,route,$(ROUTE_INPUTS),FIRST_PASS=$(FIRST_PASS))
	@mkdir -p $(ROUTED_LOGS)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(ROUTED_LOGS)/6_route.log

$(FINAL_DEF) $(FINAL_NETLIST) &: $(call stamp,final,$(FINAL_INPUTS))
	@mkdir -p $(ROUTED_LOGS)
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROUTED_LOGS)/6_final.log

# Timing of each stage in each mode at both corners, one session a stage and mode.
STAGE_REPORT_INPUTS := $(MODE_SDCS) constraints/trg_chip.sdc flow/setup.tcl flow/report_stage.tcl
stage_report = mkdir -p $(ROUTED_LOGS); \
	for mode in $(MODES); do \
		STAGE=$(1) MODE=$$mode PARASITICS=$(2) $(PNR_RUN) flow/report_stage.tcl 2>&1 | tee $(ROUTED_LOGS)/$(1)_$$mode.log; \
	done; \
	cat $(foreach mode,$(MODES),$(LAYOUT)/reports/$(1)_$(mode).txt) > $@

stage-reports: $(LAYOUT)/reports/5_cts_modes.txt $(LAYOUT)/reports/6_route_modes.txt \
	$(LAYOUT)/reports/6_final_modes.txt $(LAYOUT)/reports/6_final_clock_slew.rpt

$(LAYOUT)/reports/5_cts_modes.txt: $(call stamp,report_cts,$(CTS_DEF) $(STAGE_REPORT_INPUTS))
	$(call stage_report,5_cts,placement)

$(LAYOUT)/reports/6_route_modes.txt: $(call stamp,report_route,$(ROUTE_DEF) $(STAGE_REPORT_INPUTS))
	$(call stage_report,6_route,extracted)

$(LAYOUT)/reports/6_final_modes.txt: $(call stamp,report_final,$(FINAL_DEF) $(STAGE_REPORT_INPUTS))
	$(call stage_report,6_final,extracted)

$(LAYOUT)/reports/6_final_clock_slew.rpt: $(call stamp,clock_slew,$(FINAL_DEF) flow/setup.tcl flow/clock_slew.tcl)
	@mkdir -p $(ROUTED_LOGS)
	STAGE=6_final $(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee $(ROUTED_LOGS)/6_final_clock_slew.log

# GDS
# The DEF, with the core's metal fill, is merged with the kit's cells, pads and SRAM. The kit's seal ring and its
# metal fill for the rest of the die go into the top cell. Activ and GatPoly fill come from our own script, because
# the kit's flattens the whole die for them and had not finished after ten minutes and 17 GB.
$(FINAL_GDS): $(call stamp,gds,$(FINAL_DEF) flow/gds.py flow/fill.py $(BONDPAD_LEF) $(BONDPAD_GDS))
	@mkdir -p $(ROUTED_LOGS)
	$(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--map $(PLATFORM)/sg13g2.map --out $(LAYOUT)/6_final_merged.gds 2>&1 | tee $(ROUTED_LOGS)/6_final_gds.log
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(FINAL_DEF)); \
	$(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(LAYOUT)/6_final_merged.gds -rd output=$(LAYOUT)/6_final_sealed.gds 2>&1 \
		| tee -a $(ROUTED_LOGS)/6_final_gds.log
	$(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(LAYOUT)/6_final_metal_fill.gds -rd no_activ \
		$(LAYOUT)/6_final_sealed.gds 2>&1 | tee -a $(ROUTED_LOGS)/6_final_gds.log
	$(LAYOUT_PYTHON) flow/fill.py --def $(FINAL_DEF) $(LAYOUT)/6_final_metal_fill.gds $@ 2>&1 | tee -a $(ROUTED_LOGS)/6_final_gds.log

$(LAYOUT)/reports/6_final.png: $(call stamp,final_picture,$(FINAL_DEF) flow/picture.tcl)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(STA_RUN) flow/picture.tcl

# ECO
# A round on the routed database for the violations that are left, written as its own stage.
layout-eco: $(ECO_DEF)

$(ECO_DEF): $(call stamp,eco,$(ECO_INPUTS))
	@mkdir -p $(ROUTED_LOGS)
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ROUTED_LOGS)/7_eco.log

# HAND-OFF VIEWS
# The views are written from the final DEF, read with the kit's LEFs as sign-off reads it. One extraction with the
# kit's rules serves every corner, and each corner's SPEF scales its capacitance as sign-off's corner SPEFs do: by
# 1.12 for maximum RC at the slow corner and 0.88 for minimum RC at the fast one, with resistance unscaled.
# The extraction runs in OpenROAD, as sign-off's does. The router's own extraction of the same DEF and rules gave 12%
# more capacitance in all, and stops on the port nets, which join pad and bond pad without a wire.
# Each corner's timing view comes from a session of its own with only that corner's Liberty loaded, because with
# several corners loaded the fast view takes the slow corner's clock-to-output.
VIEWS := $(BUILD)/views
VIEW_CAP_SCALE := slow:1.12 typ:1 fast:0.88
VIEW_CORNERS := $(foreach item,$(VIEW_CAP_SCALE),$(firstword $(subst :, ,$(item))))
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_ENV = VIEWS=$(VIEWS) VIEWS_DEF=$(FINAL_DEF)
LAYOUT_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pins.tsv chains.tsv $(DESIGN)_chain_ends.tsv \
	$(DESIGN)_spares.tsv \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)
MBIST_VIEWS := $(DESIGN)_mbist_operations.tsv $(DESIGN)_mbist_vectors.tsv
SCAN_VIEWS := $(DESIGN)_scan_patterns.txt $(DESIGN)_scan_report.txt $(DESIGN)_transition_patterns.txt \
	$(DESIGN)_transition_report.txt $(DESIGN)_transition_units.tsv
BSDL_VIEWS := $(DESIGN).bsd $(DESIGN)_boundary_patterns.txt
VIEW_FILES := $(LAYOUT_VIEWS) $(MBIST_VIEWS) $(SCAN_VIEWS) $(BSDL_VIEWS)
LAYOUT_VIEWS_INPUTS := $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(LAYOUT)/chains.tsv $(MODE_SDCS) \
	constraints/trg_chip.sdc flow/setup.tcl flow/abstract.tcl flow/views_extract.tcl flow/views.tcl \
	flow/views_read.tcl flow/chain_ends.py flow/spare_map.py checks/bsdl/pin_cells.py checks/bsdl/boundary_trace.py
MBIST_VIEWS_INPUTS := $(FINAL_NETLIST) checks/mbist_sim/run.py checks/mbist_sim/mbist_tb.sv checks/simrun.py

# The specification's 72 pads, with each supply on every side.
VIEW_PADS := 72
VIEW_SUPPLIES := VDD VSS IOVDD IOVSS
# $(call view_spefs,CORNER,FOLDER) takes that corner's SPEF from another folder.
view_spefs = $(foreach corner,$(VIEW_CORNERS),\
	$(corner)=$(if $(filter $(1),$(corner)),$(2),$(VIEWS))/$(DESIGN)_$(corner).spef)
VIEWS_CHECK = $(PYTHON) checks/views_check.py --views $(VIEWS) --slow $(VIEWS)/$(DESIGN)_slow.lib \
	--fast $(VIEWS)/$(DESIGN)_fast.lib --spef $(call view_spefs) \
	--cap-scale $(VIEW_CAP_SCALE) --pins $(VIEWS)/$(DESIGN)_pins.tsv --netlist $(VIEWS)/$(DESIGN).v \
	--pad-count $(VIEW_PADS) --supplies $(VIEW_SUPPLIES) --chains $(VIEWS)/chains.tsv \
	--chain-ends $(VIEWS)/$(DESIGN)_chain_ends.tsv --mbist-operations $(VIEWS)/$(DESIGN)_mbist_operations.tsv \
	--mbist-vectors $(VIEWS)/$(DESIGN)_mbist_vectors.tsv --spares $(VIEWS)/$(DESIGN)_spares.tsv --files $(VIEW_FILES)

.PHONY: views views-check-bad keepout-check-reference

views: $(VIEWS)/done

# The scan stitch writes the chain map beside its DEF, so make learns here where the map comes from.
$(LAYOUT)/chains.tsv: $(LAYOUT)/3_scan.def

$(VIEWS)/layout.done: $(call stamp,views_layout,$(LAYOUT_VIEWS_INPUTS),$(VIEW_CAP_SCALE))
	@rm -f $@
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	cp $(FINAL_GDS) $(VIEWS)/$(DESIGN).gds
	cp $(FINAL_NETLIST) $(VIEWS)/$(DESIGN).v
	cp $(LAYOUT)/chains.tsv $(VIEWS)/chains.tsv
	for mode in $(MODES); do \
		sed -e '/^source constraints\/trg_chip.sdc/{r constraints/trg_chip.sdc' -e 'd}' constraints/$$mode.sdc \
			> $(VIEWS)/$(DESIGN)_$$mode.sdc; \
	done
	$(VIEWS_ENV) $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log
	$(PYTHON) checks/bsdl/pin_cells.py $(VIEWS)/$(DESIGN)_pins.tsv --netlist $(FINAL_NETLIST) --lib $(LIB_SLOW) \
		| tee $(VIEWS)/logs/pin_cells.log
	$(VIEWS_ENV) RCX_RULES=$(RCX_RULES) $(STA_RUN) flow/views_extract.tcl 2>&1 | tee $(VIEWS)/logs/extract.log
	for item in $(VIEW_CAP_SCALE); do \
		CORNER=$${item%%:*} CAP_SCALE=$${item#*:} $(VIEWS_ENV) $(PNR_RUN) flow/views.tcl 2>&1 \
			| tee $(VIEWS)/logs/$${item%%:*}.log; \
	done
	VIEW_CORNERS="$(VIEW_CORNERS)" $(VIEWS_ENV) $(STA_RUN) flow/views_read.tcl 2>&1 | tee $(VIEWS)/logs/views_read.log
	$(PYTHON) flow/chain_ends.py --chains $(VIEWS)/chains.tsv --netlist $(VIEWS)/$(DESIGN).v \
		--out $(VIEWS)/$(DESIGN)_chain_ends.tsv | tee $(VIEWS)/logs/chain_ends.log
	$(PYTHON) flow/spare_map.py --def $(FINAL_DEF) --out $(VIEWS)/$(DESIGN)_spares.tsv | tee $(VIEWS)/logs/spare_map.log
	cd $(VIEWS) && sha256sum $(LAYOUT_VIEWS) > layout.done

# The memory test runs on the final netlist as the own check does, then replays the tester's sequence, which reads
# the status once, within the specification's 50,000 core cycles from the request.
$(VIEWS)/mbist.done: $(call stamp,views_mbist,$(MBIST_VIEWS_INPUTS))
	@rm -f $@
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	$(PYTHON) checks/mbist_sim/run.py $(FINAL_NETLIST) --out $(VIEWS)/work/mbist --wait 50000 \
		--sequence $(VIEWS)/$(DESIGN)_mbist 2>&1 | tee $(VIEWS)/logs/mbist.log
	cd $(VIEWS) && sha256sum $(MBIST_VIEWS) > mbist.done

# The BSDL takes its boundary order from the final netlist and its pad order from the hand-off pin list, and the
# boundary-scan test set comes from the replay of the BSDL on the final netlist.
$(VIEWS)/bsdl.done: $(call stamp,views_bsdl,$(VIEWS)/layout.done $(FINAL_NETLIST) $(wildcard checks/bsdl/*.py) \
		checks/bsdl/bsdl.mk)
	@rm -f $@
	$(MAKE) --no-print-directory bsdl-replay BSDL_NETLIST=$(FINAL_NETLIST) BSDL_PINS=$(VIEWS)/$(DESIGN)_pins.tsv
	cd $(VIEWS) && sha256sum $(BSDL_VIEWS) > bsdl.done

# The GDS is also searched for devices, routing and fill inside the process monitor keep-out of the final DEF.
KEEPOUT_CHECK = $(LAYOUT_PYTHON) checks/views/keepout_gds.py --def $(FINAL_DEF) --map $(PLATFORM)/sg13g2.map \
	--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(VIEWS)/done: $(call stamp,views_check,$(VIEWS)/layout.done $(VIEWS)/mbist.done $(VIEWS)/scan.done $(VIEWS)/bsdl.done \
		checks/views_check.py checks/views/keepout_gds.py)
	@rm -f $@
	$(VIEWS_CHECK) | tee $(VIEWS)/check.txt
	$(KEEPOUT_CHECK) --gds $(VIEWS)/$(DESIGN).gds | tee $(VIEWS)/keepout.txt
	touch $@

# The check must report a missing file, a fast view with the slow clock-to-output, each fault that the bad-case
# script puts into the pin list, the fast SPEF, the chain ends, the memory-test sequence and the keep-out, and the
# replay must fail when it reads the status before the test can be done.
VIEWS_BAD := $(VIEWS)/bad

views-check-bad: $(VIEWS)/done
	$(LAYOUT_PYTHON) checks/views/make_bad.py --views $(VIEWS) --design $(DESIGN) --def $(FINAL_DEF) --out $(VIEWS_BAD)
	! $(VIEWS_CHECK) missing.lef --fast $(VIEWS)/$(DESIGN)_slow.lib \
		--spef $(call view_spefs,fast,$(VIEWS_BAD)) \
		--pins $(VIEWS_BAD)/$(DESIGN)_pins.tsv --chain-ends $(VIEWS_BAD)/$(DESIGN)_chain_ends.tsv \
		--mbist-operations $(VIEWS_BAD)/$(DESIGN)_mbist_operations.tsv --spares $(VIEWS_BAD)/$(DESIGN)_spares.tsv \
		> $(VIEWS_BAD)/check.txt
	{ echo "missing: $(VIEWS)/missing.lef"; echo "clock-to-output not smaller at the fast corner"; \
		cat $(VIEWS_BAD)/findings.txt; } | while read -r finding; do \
		grep -qF "$$finding" <(grep "^FAIL" $(VIEWS_BAD)/check.txt) || { echo "bad case not reported: $$finding"; exit 1; }; \
	done
	! $(KEEPOUT_CHECK) --gds $(VIEWS_BAD)/$(DESIGN).gds > $(VIEWS_BAD)/keepout.txt
	while read -r finding; do \
		grep -qF "FAIL $$finding" $(VIEWS_BAD)/keepout.txt || { echo "bad case not reported: $$finding"; exit 1; }; \
	done < $(VIEWS_BAD)/keepout_findings.txt
	! $(PYTHON) checks/mbist_sim/run.py $(FINAL_NETLIST) --out $(VIEWS_BAD)/mbist --wait 30000 \
		--sequence $(VIEWS_BAD)/$(DESIGN)_mbist > $(VIEWS_BAD)/mbist.txt
	grep -q "^MBIST FAIL: no done at the read-back" $(VIEWS_BAD)/mbist.txt
	grep "^FAIL" $(VIEWS_BAD)/check.txt $(VIEWS_BAD)/keepout.txt $(VIEWS_BAD)/mbist.txt

# The keep-out search on the GDS of release 1.0, where cells abutted the keep-out, must fail on NWell and pSD. That
# layout is built from its own commit (89494d8) into another folder, given here as REFERENCE_LAYOUT.
keepout-check-reference:
	test -f $(REFERENCE_LAYOUT)/6_final.gds
	! $(KEEPOUT_CHECK) --def $(REFERENCE_LAYOUT)/6_final.def --gds $(REFERENCE_LAYOUT)/6_final.gds \
		> $(VIEWS)/keepout_reference.txt
	grep -q "^FAIL keep-out: NWell.drawing (31/0): .* inside" $(VIEWS)/keepout_reference.txt
	grep -q "^FAIL keep-out: pSD.drawing (14/0): .* inside" $(VIEWS)/keepout_reference.txt
	grep "^FAIL" $(VIEWS)/keepout_reference.txt

