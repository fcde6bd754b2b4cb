# POWER BREAKDOWN
# The sign-off power of one run by class, unit, register bank and clock branch, with the savings of gating the
# ungated banks. The load rates come from the RTL workload run in POWER_SRC, which must be the release that the run
# signed off.
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SRC ?= $(CURDIR)
POWER_OUT ?= $(BUILD)/power
POWER_LOADS := $(POWER_OUT)/loads/loads.tsv
POWER_BREAKDOWN = $(PYTHON) checks/power/breakdown.py --netlist $(POWER_NETLIST) --loads $(POWER_LOADS)

.PHONY: power-loads power-breakdown power-breakdown-bad

power-loads:
	$(PYTHON) checks/power/load_rates.py --netlist $(POWER_NETLIST) --src $(POWER_SRC) --out $(POWER_OUT)/loads

power-breakdown: power-loads
	$(POWER_BREAKDOWN) --run $(POWER_RUN) --rst $(POWER_OUT)/breakdown.rst | tee $(POWER_OUT)/breakdown.txt

# Three copies of the run, each with one fault in instances.tsv: a garbled line, the last 1000 lines cut off, and
# 0.1 mW added to one cell, which only the sum can catch. Each must fail with its own message.
POWER_BAD := $(POWER_OUT)/bad

power-breakdown-bad: power-loads
	rm -rf $(POWER_BAD)
	for case in garbled truncated added; do \
		mkdir -p $(POWER_BAD)/$$case/power $(POWER_BAD)/$$case/activity; \
		ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD)/$$case/report.json; \
		ln -s $(abspath $(POWER_RUN))/power/power.tcl $(POWER_BAD)/$$case/power/power.tcl; \
		ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_BAD)/$$case/activity/activity.tcl; \
	done
	awk -F'\t' -v OFS='\t' 'NR == 5000 { $$6 = "0.0.1" } { print }' $(POWER_RUN)/power/instances.tsv \
		> $(POWER_BAD)/garbled/power/instances.tsv
	head -n -1000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/truncated/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 5000 { $$6 += 1e-4 } { print }' $(POWER_RUN)/power/instances.tsv \
		> $(POWER_BAD)/added/power/instances.tsv
	for case in garbled:"instances.tsv:5000: cannot parse line" truncated:"netlist instances have no power" \
			added:"instances.tsv sums to"; do \
		name=$${case%%:*}; \
		! $(POWER_BREAKDOWN) --run $(POWER_BAD)/$$name --rst $(POWER_BAD)/$$name.rst > $(POWER_BAD)/$$name.txt || exit 1; \
		grep -q "^FAIL power breakdown: .*$${case#*:}" $(POWER_BAD)/$$name.txt || { echo "bad case $$name not reported"; exit 1; }; \
		tail -n 1 $(POWER_BAD)/$$name.txt; \
	done
