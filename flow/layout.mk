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
# The router draws no picture, so the placed DEF is drawn by OpenROAD's own viewer without a display.
layout-picture: doc/layout.png

doc/layout.png: $(call stamp,picture,$(PLACED_DEF) flow/picture.tcl)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(STA_RUN) flow/picture.tcl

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
		"chain lengths" "signal ports only" "signal routing Metal2 to TopMetal1" "TopMetal2 lines side by side"; do \
		grep -q "^FAIL.*$$miss" $(LAYOUT)/floorplan_check_bad.txt || { echo "bad case not reported: $$miss"; exit 1; }; \
	done
