# STUCK-AT PATTERNS
# The generator and the replay read the same netlist and chain table as the other own checks, the placed design in
# CI and the final one in the sign-off run. The sign-off run generates in full and replays every pattern. CI runs
# the bounded generation and replays its chain test and first capture patterns.
ATPG := $(CHECKS)/atpg
ATPG_QUICK := $(CHECKS)/atpg_quick
ATPG_THREADS ?= 4
ATPG_SAMPLE ?= 6
ATPG_BAD_PATTERNS ?= 3
ATPG_RUN = $(PYTHON) checks/atpg/generate.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --threads $(ATPG_THREADS)

.PHONY: atpg atpg-replay atpg-replay-bad atpg-inject atpg-sample atpg-sample-bad atpg-spare-bad atpg-units \
	atpg-units-bad

# The patterns are made again only when the netlist, the chain table or the generator changes.
ATPG_SOURCES := $(addprefix checks/atpg/,generate.py netlist.py model.py faults.py spares.py engine.py engine.cpp \
	patterns.py) \
	checks/scan_shift/run.py

$(ATPG)/patterns.txt: $(call stamp,atpg,$(CHECK_NETLIST) $(CHECK_CHAINS) $(ATPG_SOURCES),$(CHECK_NETLIST) $(ATPG_THREADS))
	@rm -f $@
	$(ATPG_RUN) --out $(ATPG)

atpg: $(ATPG)/patterns.txt

atpg-replay: atpg
	$(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $(ATPG)/patterns.txt --out $(ATPG)/replay \
		| tee $(ATPG)/replay.txt
	grep -q "^ATPG REPLAY PASS" $(ATPG)/replay.txt

# Faults that the generator counts as detected, put into copies of the netlist, must each fail the replay.
atpg-inject: atpg
	$(PYTHON) checks/atpg/inject.py $(CHECK_NETLIST) --atpg $(ATPG) --out $(ATPG)/inject | tee $(ATPG)/inject.txt
	grep -q "^INJECT PASS" $(ATPG)/inject.txt

# FAULTS BY UNIT
# The collapsed faults of each unit, against release 1.2's table. The SRAM wrapper and trace units fail on a test
# coverage more than 1 point below 1.2's or on more undetected faults than 1.2's plus 5% of their faults plus 50,
# and the chip fails on a test coverage below 1.2's.
UNIT_FAULTS = $(PYTHON) checks/atpg/unit_faults.py
ATPG_UNITS_REFERENCE := tests/cases/atpg_units/release12.tsv
ATPG_UNITS_SRAM := u_core.u_trace.g_pmt[*].g_segment[*].u_sram
ATPG_UNITS := '$(ATPG_UNITS_SRAM)' u_core.u_trace 'u_core.u_trace.g_raw_slot[*]'

$(ATPG)/units.tsv: $(ATPG)/patterns.txt checks/atpg/unit_faults.py checks/netlist_units.py
	$(UNIT_FAULTS) summary --faults $(ATPG)/faults.txt --netlist $(CHECK_NETLIST) --out $@

atpg-units: $(ATPG)/units.tsv
	$(UNIT_FAULTS) compare --reference $(ATPG_UNITS_REFERENCE) --current $< --units $(ATPG_UNITS) \
		| tee $(ATPG)/units.txt
	grep -q "^PASS unit faults" $(ATPG)/units.txt

# BAD CASES
# One expected bit of the first capture pattern is flipped, and the replay of the first patterns must report
# exactly that bit.
define atpg_bad
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/atpg/flip_bit.py $(1)/patterns.txt --pattern 1 --chain 2 --out $(CHECKS)/bad/atpg_patterns.txt \
		> $(CHECKS)/bad/atpg_flip.txt
	cat $(CHECKS)/bad/atpg_flip.txt
	! $(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $(CHECKS)/bad/atpg_patterns.txt \
		--first $(ATPG_BAD_PATTERNS) --out $(CHECKS)/bad/atpg > $(CHECKS)/bad/atpg.txt
	grep -q "^REPLAY MISMATCH pattern 1 chain 2 cycle $$(sed -n 's/.* cycle \([0-9]*\):.*/\1/p' $(CHECKS)/bad/atpg_flip.txt):" \
		$(CHECKS)/bad/atpg.txt
	test "$$(grep -c '^REPLAY MISMATCH' $(CHECKS)/bad/atpg.txt)" -eq 1
	tail -n 1 $(CHECKS)/bad/atpg.txt
endef

atpg-replay-bad: atpg
	$(call atpg_bad,$(ATPG))

# Three copies: the unit table with 2,000 detected faults of the SRAM wrapper turned undetected, the fault list with
# one garbled line, and the fault list with 1,000 lines cut out of the middle. Each must fail with its own message.
ATPG_UNITS_BAD := $(CHECKS)/bad/atpg_units
ATPG_UNITS_SRAM_PATTERN := u_core\.u_trace\.g_pmt\[\*\]\.g_segment\[\*\]\.u_sram

atpg-units-bad: $(ATPG)/units.tsv
	@rm -rf $(ATPG_UNITS_BAD)
	@mkdir -p $(ATPG_UNITS_BAD)/garbled $(ATPG_UNITS_BAD)/cut
	$(UNIT_FAULTS) degrade --current $< --unit '$(ATPG_UNITS_SRAM)' --count 2000 --out $(ATPG_UNITS_BAD)/units.tsv
	! $(UNIT_FAULTS) compare --reference $(ATPG_UNITS_REFERENCE) --current $(ATPG_UNITS_BAD)/units.tsv \
		--units $(ATPG_UNITS) > $(ATPG_UNITS_BAD)/units.txt
	cat $(ATPG_UNITS_BAD)/units.txt
	grep -q '^FAIL unit faults: $(ATPG_UNITS_SRAM_PATTERN) test coverage ' $(ATPG_UNITS_BAD)/units.txt
	grep -q '^FAIL unit faults: $(ATPG_UNITS_SRAM_PATTERN) not detected ' $(ATPG_UNITS_BAD)/units.txt
	! grep -q '^PASS' $(ATPG_UNITS_BAD)/units.txt
	cp $(ATPG)/report.txt $(ATPG_UNITS_BAD)/garbled/report.txt
	cp $(ATPG)/report.txt $(ATPG_UNITS_BAD)/cut/report.txt
	awk 'NR == 5000 { $$3 = "2" } { print }' $(ATPG)/faults.txt > $(ATPG_UNITS_BAD)/garbled/faults.txt
	sed '5001,6000d' $(ATPG)/faults.txt > $(ATPG_UNITS_BAD)/cut/faults.txt
	for case in garbled:"faults.txt:5000: cannot parse line" cut:"in the fault list, .* in .*report.txt"; do \
		name=$${case%%:*}; \
		! $(UNIT_FAULTS) summary --faults $(ATPG_UNITS_BAD)/$$name/faults.txt --netlist $(CHECK_NETLIST) \
			--out $(ATPG_UNITS_BAD)/$$name/units.tsv > $(ATPG_UNITS_BAD)/$$name.txt || exit 1; \
		grep -q "^FAIL unit faults: .*$${case#*:}" $(ATPG_UNITS_BAD)/$$name.txt \
			|| { echo "bad case $$name not reported"; exit 1; }; \
		tail -n 1 $(ATPG_UNITS_BAD)/$$name.txt; \
	done

# CI
atpg-sample: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(ATPG_RUN) --quick --out $(ATPG_QUICK)
	$(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $(ATPG_QUICK)/patterns.txt --first $(ATPG_SAMPLE) \
		--out $(ATPG_QUICK)/sample | tee $(ATPG_QUICK)/sample.txt
	grep -q "^ATPG REPLAY PASS" $(ATPG_QUICK)/sample.txt

atpg-sample-bad: atpg-sample
	$(call atpg_bad,$(ATPG_QUICK))

# Spare cells. The script adds a spare cluster to copies of the netlist when it has none. In those copies one spare
# NAND2 drives a logic net, which must be reported as in use and counted with the logic, and a spare with a cell
# outside the kit and a spare on a chain must each fail the netlist check.
ATPG_SPARE_BAD := $(CHECKS)/bad/atpg_spare
ATPG_SPARE_CASE = $$(sed -n 's/^$(1) \([^ ]*\) .*/\1/p' $(ATPG_SPARE_BAD)/cases.txt)
ATPG_CHECK = $(PYTHON) checks/atpg/generate.py $(ATPG_SPARE_BAD)/$(1).v --check-only --out $(ATPG_SPARE_BAD)/$(1)

atpg-spare-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@rm -rf $(ATPG_SPARE_BAD)
	@mkdir -p $(ATPG_SPARE_BAD)
	$(PYTHON) checks/atpg/spare_bad.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(ATPG_SPARE_BAD) \
		| tee $(ATPG_SPARE_BAD)/cases.txt
	$(call ATPG_CHECK,clean) --chains $(CHECK_CHAINS) > $(ATPG_SPARE_BAD)/clean.txt
	grep "^ATPG CHECK DONE: .* spare cells [1-9][0-9]* faults after collapsing" $(ATPG_SPARE_BAD)/clean.txt
	! grep "^ATPG SPARE IN USE" $(ATPG_SPARE_BAD)/clean.txt
	$(call ATPG_CHECK,in_use) --chains $(CHECK_CHAINS) > $(ATPG_SPARE_BAD)/in_use.txt
	grep "^ATPG SPARE IN USE: $(call ATPG_SPARE_CASE,in_use) " $(ATPG_SPARE_BAD)/in_use.txt
	grep "^ATPG CHECK DONE: .*, [1-9][0-9]* of them on spare cells in use;" $(ATPG_SPARE_BAD)/in_use.txt
	! $(call ATPG_CHECK,not_kit) --chains $(CHECK_CHAINS) > $(ATPG_SPARE_BAD)/not_kit.txt
	grep "^ATPG FAIL: spare cell $(call ATPG_SPARE_CASE,not_kit) is a sg13g2_nand2_1," $(ATPG_SPARE_BAD)/not_kit.txt
	! $(call ATPG_CHECK,on_chain) --chains $(ATPG_SPARE_BAD)/on_chain.tsv > $(ATPG_SPARE_BAD)/on_chain.txt
	grep "^ATPG FAIL: spare cell $(call ATPG_SPARE_CASE,on_chain) is on scan chain" $(ATPG_SPARE_BAD)/on_chain.txt

# HAND-OFF
# The stuck-at patterns of the final netlist and the generator's report go into the hand-off views. The sign-off
# target replays them.
# The transition patterns, their report and their faults by unit go beside them.
$(VIEWS)/scan.done: $(call stamp,views_scan,$(FINAL_NETLIST) $(LAYOUT)/chains.tsv $(ATPG_SOURCES) \
		checks/atpg/transition.py checks/atpg/unit_faults.py checks/netlist_units.py)
	@rm -f $@
	@mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory atpg atpg-transition atpg-transition-units CHECK_NETLIST=$(FINAL_NETLIST) \
		CHECK_DEF=$(FINAL_DEF)
	cp $(CHECKS)/atpg/patterns.txt $(VIEWS)/$(DESIGN)_scan_patterns.txt
	cp $(CHECKS)/atpg/report.txt $(VIEWS)/$(DESIGN)_scan_report.txt
	cp $(CHECKS)/atpg_transition/patterns.txt $(VIEWS)/$(DESIGN)_transition_patterns.txt
	cp $(CHECKS)/atpg_transition/report.txt $(VIEWS)/$(DESIGN)_transition_report.txt
	cp $(CHECKS)/atpg_transition/units.tsv $(VIEWS)/$(DESIGN)_transition_units.tsv
	cd $(VIEWS) && sha256sum $(SCAN_VIEWS) > scan.done
