# OWN CHECKS ON THE NETLIST AND LAYOUT
# They read the placed design until the final one exists. The sign-off target runs them on the final netlist and DEF.
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CHECK_CHAINS ?= $(LAYOUT)/chains.tsv
CHECKS := $(BUILD)/checks
FINAL_NETLIST := $(LAYOUT)/6_final.v
FINAL_DEF := $(LAYOUT)/6_final.def
MACRO_LEFS := $(TECH_LEF) $(CELL_LEFS) $(BONDPAD_LEF)
HOLD_CASES := tests/cases/hold_share
CHECK_GDS ?= $(FINAL_GDS)

# Stuck bits for the MBIST runs, as macro (3p + s), address, bit and value.
MBIST_FAULTS := 5:291:17:1 0:511:0:0 4:17:5:0 6:200:31:1 7:0:9:1

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad mbist-sim mbist-sim-bad macro-grid macro-grid-bad \
	hold-share hold-share-bad tm2-spacing tm2-spacing-bad shift-ir shift-ir-bad own-checks own-checks-bad \
	own-checks-final pad-currents pad-currents-bad

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PYTHON) checks/scan_shift/run.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS)/scan_shift

reset-xcheck: $(CHECK_NETLIST)
	$(PYTHON) checks/reset_xcheck/run.py $(CHECK_NETLIST) --out $(CHECKS)/reset_xcheck

# The clean run must pass, and each faulty SRAM model must give exactly its macro's flag and address.
mbist-sim: $(CHECK_NETLIST)
	$(PYTHON) checks/mbist_sim/run.py $(CHECK_NETLIST) --out $(CHECKS)/mbist_sim/clean
	for fault in $(MBIST_FAULTS); do \
		$(PYTHON) checks/mbist_sim/run.py $(CHECK_NETLIST) --out $(CHECKS)/mbist_sim/fault_$${fault//:/_} \
			--fault $$fault --expect fault || exit 1; \
	done

macro-grid: $(CHECK_DEF)
	$(PYTHON) checks/macro_grid.py $(CHECK_DEF) --lef $(MACRO_LEFS)

# Hold repair first appears in the routed design, so this check has no placed default.
hold-share: $(FINAL_DEF)
	$(PYTHON) checks/hold_share.py $(FINAL_DEF) --lef $(MACRO_LEFS)

# Wide TopMetal2 lines, in the kit's rule TM2.bR, on the merged GDS with pads and seal ring.
tm2-spacing: $(CHECK_GDS)
	@mkdir -p $(CHECKS)/tm2_spacing
	$(LAYOUT_PYTHON) checks/tm2_spacing.py $(CHECK_GDS) | tee $(CHECKS)/tm2_spacing/report.txt

# Static drop at 1.25 times scan-shift power, on the final DEF with the typical Liberty. The dump starts after one
# chain length of the 0101 flush, so every scan flop toggles in each of its 40 ns cycles.
SHIFT_IR := $(CHECKS)/shift_ir
SHIFT_IR_LIMIT := 2.0
SHIFT_IR_RUN = IR_DEF=$(FINAL_DEF) IR_SDC=constraints/shift.sdc IR_VCD=$(SHIFT_IR)/shift.vcd IR_SCOPE=scan_tb/dut \
	IR_SCALE=1.25 IR_SUPPLY=1.2 $(STA_RUN) checks/shift_ir/ir.tcl

$(SHIFT_IR)/shift.vcd: $(FINAL_NETLIST) $(CHECK_CHAINS) checks/scan_shift/scan_tb.sv checks/scan_shift/run.py
	@rm -f $@
	$(PYTHON) checks/scan_shift/run.py $(FINAL_NETLIST) --chains $(CHECK_CHAINS) --out $(SHIFT_IR)/sim --vcd $@ \
		--vcd-from 1700 --vcd-cycles 200

shift-ir: $(SHIFT_IR)/shift.vcd $(FINAL_DEF)
	IR_OUT=$(SHIFT_IR) IR_LIMIT_PCT=$(SHIFT_IR_LIMIT) $(SHIFT_IR_RUN) 2>&1 | tee $(SHIFT_IR)/ir.log
	grep -q "^SHIFT IR PASS" $(SHIFT_IR)/ir.log

own-checks: scan-shift reset-xcheck mbist-sim macro-grid

# Each supply pad's share of its rail's current, from the sign-off drop run's current files. The sum over the pads
# must equal the current that the cells draw at the supply voltage, within 0.1% below and 2% above, so a wrong supply
# must fail.
SIGNOFF_IR := $(BUILD)/signoff/$(DESIGN)/ir
SIGNOFF_POWER := $(BUILD)/signoff/$(DESIGN)/power/instances.tsv
PAD_CURRENTS = $(PYTHON) checks/pad_currents.py --def $(FINAL_DEF) --ir $(SIGNOFF_IR) --power $(SIGNOFF_POWER) \
	--bond-lef $(BONDPAD_LEF) --pad-lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef

pad-currents:
	@mkdir -p $(CHECKS)
	$(PAD_CURRENTS) | tee $(CHECKS)/pad_currents.txt

pad-currents-bad:
	@mkdir -p $(CHECKS)/bad
	! $(PAD_CURRENTS) --supply 2.4 > $(CHECKS)/bad/pad_currents.txt
	grep -q "^FAIL pad currents: VDD: the pads carry" $(CHECKS)/bad/pad_currents.txt
	tail -n 1 $(CHECKS)/bad/pad_currents.txt
	! $(PAD_CURRENTS) --supply 1.1 > $(CHECKS)/bad/pad_currents_low.txt
	grep -q "^FAIL pad currents: VDD: the pads carry" $(CHECKS)/bad/pad_currents_low.txt
	tail -n 1 $(CHECKS)/bad/pad_currents_low.txt

own-checks-final:
	bash checks/signoff.sh --own

# BAD CASES
# Each check must fail on a copy of its input with one fault put in by the script beside it.
scan-shift-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)/bad
	for kind in swap cut; do \
		$(PYTHON) checks/scan_shift/make_bad.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --kind $$kind \
			--out $(CHECKS)/bad/scan_$$kind.v || exit 1; \
		! $(PYTHON) checks/scan_shift/run.py $(CHECKS)/bad/scan_$$kind.v --chains $(CHECK_CHAINS) \
			--out $(CHECKS)/bad/scan_$$kind > $(CHECKS)/bad/scan_$$kind.txt || exit 1; \
		grep -q "^SCAN MISMATCH chain 2 " $(CHECKS)/bad/scan_$$kind.txt || { echo "scan $$kind not simulated"; exit 1; }; \
		grep -q "^SCAN TRACE chain 2 " $(CHECKS)/bad/scan_$$kind.txt || { echo "scan $$kind not traced"; exit 1; }; \
		grep -v "^SCAN MISMATCH chain 2 " $(CHECKS)/bad/scan_$$kind.txt | grep -q "^SCAN MISMATCH" && \
			{ echo "scan $$kind reported on another chain"; exit 1; }; \
		tail -n 1 $(CHECKS)/bad/scan_$$kind.txt; \
	done

# One copy has the trigger_threshold register's reset removed, the other the tdo enable's. The enable then stays
# unknown from X, and from ones it keeps driving the cleared tdo data, so tdo reads 0 under the pull-up.
reset-xcheck-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/bad
	for case in threshold:u_core.trigger_threshold tdo:u_core.u_tap.tdo_enable; do \
		name=$${case%%:*}; \
		$(PYTHON) checks/reset_xcheck/make_bad.py $(CHECK_NETLIST) --register $${case#*:} \
			--out $(CHECKS)/bad/reset_$$name.v || exit 1; \
		! $(PYTHON) checks/reset_xcheck/run.py $(CHECKS)/bad/reset_$$name.v --out $(CHECKS)/bad/reset_$$name \
			> $(CHECKS)/bad/reset_$$name.txt || exit 1; \
		tail -n 1 $(CHECKS)/bad/reset_$$name.txt; \
	done
	grep -q "^RESET X: trigger_threshold is x" $(CHECKS)/bad/reset_threshold.txt
	grep -q "^RESET TDO: tdo is x .* expected 1 from the pull-up" $(CHECKS)/bad/reset_tdo.txt
	grep -q "^RESET TDO: tdo is 0 .* expected 1 from the pull-up" $(CHECKS)/bad/reset_tdo.txt
	grep -q "^RESET CONTROL: tdo_enable is x" $(CHECKS)/bad/reset_tdo.txt

mbist-sim-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/bad
	! $(PYTHON) checks/mbist_sim/run.py $(CHECK_NETLIST) --out $(CHECKS)/bad/mbist --fault $(firstword $(MBIST_FAULTS)) \
		--expect pass > $(CHECKS)/bad/mbist.txt
	grep -q "^MBIST FAIL: expected pass" $(CHECKS)/bad/mbist.txt
	tail -n 1 $(CHECKS)/bad/mbist.txt

macro-grid-bad: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/macro_grid_bad.py $(CHECK_DEF) --lef $(MACRO_LEFS) --out $(CHECKS)/bad/macro_grid.def
	! $(PYTHON) checks/macro_grid.py $(CHECKS)/bad/macro_grid.def --lef $(MACRO_LEFS) > $(CHECKS)/bad/macro_grid.txt
	grep -q '^FAIL u_core.u_trace.g_pmt\\\[1\\\].g_segment\\\[1\\\].u_sram.g_macro.u_macro VDD! stripe' $(CHECKS)/bad/macro_grid.txt
	tail -n 1 $(CHECKS)/bad/macro_grid.txt

# Small constructed DEFs stand in for a routed design: one within both limits, one over each, one from before hold
# repair, and a missing file.
hold-share-bad:
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) $(HOLD_CASES)/make_case.py --out $(HOLD_CASES)
	$(PYTHON) checks/hold_share.py $(HOLD_CASES)/good.def --lef $(MACRO_LEFS)
	for case in total_over:"of the standard-cell area" sram_over:"at SRAM inputs take" before_repair:"no instance named" missing:"missing DEF"; do \
		name=$${case%%:*}; \
		! $(PYTHON) checks/hold_share.py $(HOLD_CASES)/$$name.def --lef $(MACRO_LEFS) > $(CHECKS)/bad/hold_$$name.txt || exit 1; \
		grep -q "^FAIL hold share: .*$${case#*:}" $(CHECKS)/bad/hold_$$name.txt || { echo "hold case $$name not reported"; exit 1; }; \
		tail -n 1 $(CHECKS)/bad/hold_$$name.txt; \
	done

# Two wide lines too close over a long run must be found, and a short run and a gap of exactly 5 um must not.
tm2-spacing-bad:
	@mkdir -p $(CHECKS)/bad
	$(LAYOUT_PYTHON) checks/tm2_spacing_bad.py --out $(CHECKS)/bad/tm2_spacing.gds
	! $(LAYOUT_PYTHON) checks/tm2_spacing.py $(CHECKS)/bad/tm2_spacing.gds > $(CHECKS)/bad/tm2_spacing.txt
	grep -q "^FAIL TopMetal2 spacing: 2 pairs, worst gap 3.000 um" $(CHECKS)/bad/tm2_spacing.txt
	grep -q "^  gap 4.000 um, run 60.0 um" $(CHECKS)/bad/tm2_spacing.txt
	tail -n 1 $(CHECKS)/bad/tm2_spacing.txt

# The same run against a limit of 0.01% must fail on both nets.
shift-ir-bad: $(SHIFT_IR)/shift.vcd $(FINAL_DEF)
	@mkdir -p $(CHECKS)/bad
	! IR_OUT=$(CHECKS)/bad/shift_ir IR_LIMIT_PCT=0.01 $(SHIFT_IR_RUN) > $(CHECKS)/bad/shift_ir.txt 2>&1
	grep -q "^SHIFT IR VDD: .*, over the 0.010% limit" $(CHECKS)/bad/shift_ir.txt
	grep -q "^SHIFT IR VSS: .*, over the 0.010% limit" $(CHECKS)/bad/shift_ir.txt
	grep "^SHIFT IR" $(CHECKS)/bad/shift_ir.txt

# The drop check needs the final layout, so its bad case runs with the final checks and not in CI.
own-checks-bad: scan-shift-bad reset-xcheck-bad mbist-sim-bad macro-grid-bad hold-share-bad tm2-spacing-bad
