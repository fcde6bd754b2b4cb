# CAPTURE-WINDOW DROP
# Static drop at 1.25 times the power of the worst launch-to-capture window of the transition patterns, on the final
# DEF with the typical Liberty. The windows are those of the patterns with the most nets changing between the two
# frames, each replayed on the final netlist and dumped from just before its launch edge to just before its capture
# edge.
CAPTURE_IR := $(CHECKS)/capture_ir
CAPTURE_IR_ATPG ?= $(CHECKS)/atpg_transition
CAPTURE_IR_COUNT := 3
CAPTURE_IR_KEY := nets_changed
CAPTURE_IR_LIMIT := 2.0
CAPTURE_IR_WINDOWS ?= $(CAPTURE_IR)/windows/windows.tsv
CAPTURE_IR_SCOPE ?= replay_tb/dut
CAPTURE_IR_RUN = IR_DEF=$(FINAL_DEF) IR_SDC=constraints/capture.sdc IR_SCALE=1.25 IR_SUPPLY=1.2 \
	IR_REFERENCE=$(BUILD)/signoff/$(DESIGN)/report.json IR_RECORD=runs/signoff.csv $(STA_RUN) checks/capture_ir/ir.tcl

.PHONY: capture-ir capture-ir-bad

# The generator writes the switching table beside its patterns, so make learns here where the table comes from.
$(CAPTURE_IR_ATPG)/switching.tsv: $(CAPTURE_IR_ATPG)/patterns.txt

# Each window is replayed from a copy of the pattern file with only the chain test and that pattern, which is
# therefore the second.
$(CAPTURE_IR)/windows/windows.tsv: $(CAPTURE_IR_ATPG)/switching.tsv $(CAPTURE_IR_ATPG)/patterns.txt $(FINAL_NETLIST) \
		checks/capture_ir/windows.py checks/atpg/replay.py checks/atpg/replay_tb.sv
	@rm -f $@
	$(PYTHON) checks/capture_ir/windows.py --switching $(CAPTURE_IR_ATPG)/switching.tsv \
		--patterns $(CAPTURE_IR_ATPG)/patterns.txt --key $(CAPTURE_IR_KEY) --count $(CAPTURE_IR_COUNT) \
		--out $(CAPTURE_IR)/windows --table $@.new
	tail -n +2 $@.new | while IFS=$$'\t' read -r pattern nets window patterns vcd; do \
		rm -f $$vcd; \
		$(PYTHON) checks/atpg/replay.py $(FINAL_NETLIST) --patterns $$patterns \
			--out $(CAPTURE_IR)/windows/sim_$$pattern --vcd $$vcd --vcd-pattern 1 || exit 1; \
	done
	mv $@.new $@

capture-ir: $(CAPTURE_IR_WINDOWS) $(FINAL_DEF)
	@mkdir -p $(CAPTURE_IR)
	IR_OUT=$(CAPTURE_IR) IR_WINDOWS=$(CAPTURE_IR_WINDOWS) IR_SCOPE=$(CAPTURE_IR_SCOPE) \
		IR_LIMIT_PCT=$(CAPTURE_IR_LIMIT) $(CAPTURE_IR_RUN) 2>&1 | tee $(CAPTURE_IR)/ir.log
	grep -q "^CAPTURE IR PASS" $(CAPTURE_IR)/ir.log

# BAD CASES
# The same run against a limit of 0.01% must fail on both nets. A dump cut off after the launch edge must be refused
# for its span before any power is read, and the dumps read under the shift bench's scope for the pins they leave
# unannotated.
CAPTURE_IR_BAD := $(CHECKS)/bad/capture_ir

capture-ir-bad: $(CAPTURE_IR_WINDOWS) $(FINAL_DEF)
	@rm -rf $(CAPTURE_IR_BAD)
	@mkdir -p $(CAPTURE_IR_BAD)
	! IR_OUT=$(CAPTURE_IR_BAD)/limit IR_WINDOWS=$(CAPTURE_IR_WINDOWS) IR_SCOPE=$(CAPTURE_IR_SCOPE) \
		IR_LIMIT_PCT=0.01 $(CAPTURE_IR_RUN) > $(CAPTURE_IR_BAD)/limit.txt 2>&1
	grep -q "^CAPTURE IR VDD: .*, over the 0.010% limit" $(CAPTURE_IR_BAD)/limit.txt
	grep -q "^CAPTURE IR VSS: .*, over the 0.010% limit" $(CAPTURE_IR_BAD)/limit.txt
	grep "^CAPTURE IR" $(CAPTURE_IR_BAD)/limit.txt
	$(PYTHON) checks/capture_ir/cut_window.py $(CAPTURE_IR_WINDOWS) --out $(CAPTURE_IR_BAD)/cut \
		> $(CAPTURE_IR_BAD)/cut.txt
	! IR_OUT=$(CAPTURE_IR_BAD)/cut IR_WINDOWS=$(CAPTURE_IR_BAD)/cut/windows.tsv IR_SCOPE=$(CAPTURE_IR_SCOPE) \
		IR_LIMIT_PCT=$(CAPTURE_IR_LIMIT) $(CAPTURE_IR_RUN) >> $(CAPTURE_IR_BAD)/cut.txt 2>&1
	grep -q "^CAPTURE IR FAIL: the dump of pattern [0-9]* spans .* ns, not the .* ns from launch to capture" \
		$(CAPTURE_IR_BAD)/cut.txt
	grep "^CAPTURE IR" $(CAPTURE_IR_BAD)/cut.txt
	! IR_OUT=$(CAPTURE_IR_BAD)/scope IR_WINDOWS=$(CAPTURE_IR_WINDOWS) IR_SCOPE=scan_tb/dut \
		IR_LIMIT_PCT=$(CAPTURE_IR_LIMIT) $(CAPTURE_IR_RUN) > $(CAPTURE_IR_BAD)/scope.txt 2>&1
	grep -q "^CAPTURE IR FAIL: the dump of pattern [0-9]* annotates [0-9]* of [0-9]* pins under scan_tb/dut" \
		$(CAPTURE_IR_BAD)/scope.txt
	grep "^CAPTURE IR" $(CAPTURE_IR_BAD)/scope.txt
