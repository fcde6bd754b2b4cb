# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and .def under $(LAYOUT).
# The kit's platform folder gives the bond pad view and the layer resistances.
export FLOW_HOME ?= /opt/orfs/flow
LAYOUT_LOGS := $(LAYOUT)/logs
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/scan_lib.tcl flow/floorplan.tcl flow/pads.tcl \
	flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl flow/pdn.tcl
PLACE1_INPUTS := $(LAYOUT)/2_floorplan.def $(FLOW_SDC) constraints/trg_chip.sdc flow/setup.tcl flow/place1.tcl
SCAN_INPUTS := $(LAYOUT)/3_place1.def flow/setup.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(LAYOUT)/3_scan.def $(FLOW_SDC) constraints/trg_chip.sdc flow/setup.tcl flow/place.tcl

MODES := $(basename $(notdir $(MODE_SDCS)))
MODE_INPUTS := $(PLACED_DEF) $(MODE_SDCS) constraints/trg_chip.sdc flow/setup.tcl flow/report_mode.tcl

.PHONY: floorplan place layout-picture floorplan-check floorplan-check-bad

floorplan: $(LAYOUT)/2_floorplan.def

place: $(PLACED_DEF) $(LAYOUT)/reports/modes.done

$(LAYOUT)/2_floorplan.def: $(call stamp,floorplan,$(FLOORPLAN_INPUTS))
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
# doc/layout.png is a copy of the final picture.
layout-picture: doc/layout.png

doc/layout.png: $(LAYOUT)/reports/6_final.png
	cp $< $@

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK = $(PYTHON) checks/floorplan_check.py --lef $(TECH_LEF) $(CELL_LEFS) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
BAD_CASE := tests/cases/floorplan_bad

floorplan-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --floorplan-def $(LAYOUT)/2_floorplan.def --chains $(LAYOUT)/chains.tsv \
		--flow flow/place1.tcl flow/place.tcl | tee $(LAYOUT)/reports/floorplan_check.txt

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
		"core supply pads without their own strap to the ring: 9 of 10"; do \
		grep -q "^FAIL.*$$miss" $(LAYOUT)/floorplan_check_bad.txt || { echo "bad case not reported: $$miss"; exit 1; }; \
	done
	grep -q "u_pad_s_vss_0: VSS joins the ring on TopMetal2" $(LAYOUT)/floorplan_check_bad.txt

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
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM)/lef/bondpad_70x70.lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(PLATFORM)/gds/bondpad_70x70.gds

.PHONY: cts route final gds layout stage-reports layout-eco

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

final: $(FINAL_DEF) $(FINAL_GDS)

gds: $(FINAL_GDS)

layout: final stage-reports $(LAYOUT)/reports/6_final.png

$(CTS_DEF): $(call stamp,cts,$(CTS_INPUTS))
	@mkdir -p $(ROUTED_LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(ROUTED_LOGS)/5_cts.log

$(ROUTE_DEF): $(call stamp,route,$(ROUTE_INPUTS))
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
$(FINAL_GDS): $(call stamp,gds,$(FINAL_DEF) flow/gds.py flow/fill.py)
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
# Each corner's timing view and SPEF come from a session of their own with only that corner's Liberty loaded,
# because with several corners loaded the fast view takes the slow corner's clock-to-output.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pins.tsv chains.tsv \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)
VIEWS_INPUTS := $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(LAYOUT)/chains.tsv $(MODE_SDCS) constraints/trg_chip.sdc \
	flow/setup.tcl flow/abstract.tcl flow/views.tcl flow/views_read.tcl checks/views_check.py
VIEWS_CHECK = $(PYTHON) checks/views_check.py --views $(VIEWS) --files $(VIEW_FILES)

.PHONY: views views-check-bad

views: $(VIEWS)/done

$(VIEWS)/done: $(call stamp,views,$(VIEWS_INPUTS))
	@rm -f $@
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	cp $(FINAL_GDS) $(VIEWS)/$(DESIGN).gds
	cp $(FINAL_NETLIST) $(VIEWS)/$(DESIGN).v
	cp $(LAYOUT)/chains.tsv $(VIEWS)/chains.tsv
	for mode in $(MODES); do \
		sed -e '/^source constraints\/trg_chip.sdc/{r constraints/trg_chip.sdc' -e 'd}' constraints/$$mode.sdc \
			> $(VIEWS)/$(DESIGN)_$$mode.sdc; \
	done
	$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/$$corner.log; \
	done
	VIEW_CORNERS="$(VIEW_CORNERS)" $(STA_RUN) flow/views_read.tcl 2>&1 | tee $(VIEWS)/logs/views_read.log
	$(VIEWS_CHECK) --slow $(VIEWS)/$(DESIGN)_slow.lib --fast $(VIEWS)/$(DESIGN)_fast.lib | tee $(VIEWS)/check.txt
	touch $@

# The check must fail on a missing file and on a fast view that repeats the slow clock-to-output.
views-check-bad: $(VIEWS)/done
	! $(VIEWS_CHECK) missing.lef --slow $(VIEWS)/$(DESIGN)_slow.lib --fast $(VIEWS)/$(DESIGN)_slow.lib \
		> $(VIEWS)/check_bad.txt
	for finding in "missing: $(VIEWS)/missing.lef" "clock-to-output not smaller at the fast corner"; do \
		grep -q "^FAIL.*$$finding" $(VIEWS)/check_bad.txt || { echo "bad case not reported: $$finding"; exit 1; }; \
	done
