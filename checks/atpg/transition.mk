# TRANSITION PATTERNS
# Launch-on-capture patterns pulse core_clk twice, 8.51 ns apart, in the second capture cycle. The replay takes every
# capture edge from the pattern file and refuses a file whose pair is not at speed or lies within 40 ns of a
# scan_enable change.
TRANSITION := $(CHECKS)/atpg_transition
TRANSITION_BAD := $(CHECKS)/bad/atpg_transition
TRANSITION_BAD_PATTERNS ?= 3

.PHONY: atpg-transition atpg-transition-units atpg-transition-sample atpg-transition-sample-bad \
	atpg-transition-replay atpg-transition-replay-bad atpg-transition-inject

# GENERATION
# The generator reads the same netlist and chain table as the stuck-at generator. The sign-off run generates in full;
# CI runs the bounded generation and replays its first patterns.
TRANSITION_QUICK := $(CHECKS)/atpg_transition_quick
TRANSITION_RUN = $(PYTHON) checks/atpg/transition.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --threads $(ATPG_THREADS)
TRANSITION_SOURCES := checks/atpg/transition.py $(ATPG_SOURCES)

$(TRANSITION)/patterns.txt: $(call stamp,atpg_transition,$(CHECK_NETLIST) $(CHECK_CHAINS) $(TRANSITION_SOURCES),$(CHECK_NETLIST) $(ATPG_THREADS))
	@rm -f $@
	$(TRANSITION_RUN) --out $(TRANSITION)

atpg-transition: $(TRANSITION)/patterns.txt

# Faults by unit, with the stuck-at table's columns and the transition classes.
$(TRANSITION)/units.tsv: $(TRANSITION)/patterns.txt checks/atpg/unit_faults.py checks/netlist_units.py
	$(UNIT_FAULTS) summary --faults $(TRANSITION)/faults.txt --netlist $(CHECK_NETLIST) --out $@

atpg-transition-units: $(TRANSITION)/units.tsv
	cat $<

# CI: the bounded generation on the placed design, and the replay of its chain test and first patterns.
atpg-transition-sample: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(TRANSITION_RUN) --quick --out $(TRANSITION_QUICK)
	$(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $(TRANSITION_QUICK)/patterns.txt \
		--first $(ATPG_SAMPLE) --out $(TRANSITION_QUICK)/sample | tee $(TRANSITION_QUICK)/sample.txt
	grep -q "^ATPG REPLAY PASS" $(TRANSITION_QUICK)/sample.txt

atpg-transition-sample-bad: atpg-transition-sample
	$(MAKE) --no-print-directory atpg-transition-replay-bad TRANSITION_BAD_INPUT=$(TRANSITION_QUICK)/patterns.txt


# REPLAY
atpg-transition-replay: $(TRANSITION)/patterns.txt
	$(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $< --out $(TRANSITION)/replay \
		| tee $(TRANSITION)/replay.txt
	grep -q "^ATPG REPLAY PASS" $(TRANSITION)/replay.txt

# Transition faults that the generator counts as detected, each held in a copy of the netlist through the pair, must
# fail the replay up to their first detecting pattern, and one that it counts not detected must pass all patterns.
atpg-transition-inject: $(TRANSITION)/patterns.txt
	$(PYTHON) checks/atpg/inject_transition.py $(CHECK_NETLIST) --atpg $(TRANSITION) --out $(TRANSITION)/inject \
		| tee $(TRANSITION)/inject.txt
	grep -q "^INJECT PASS" $(TRANSITION)/inject.txt

# BAD CASES
# Copies of the transition file with the pair 40 ns apart, with the pair in the first capture cycle 10 ns after the
# scan_enable fall, with three pulses, with a cut procedure line, with launch_capture_ns off the core clock period and
# with no waveform_capture line must each fail the timing rules with their own message before any simulation. A copy
# with one expected bit flipped must report exactly that bit.
TRANSITION_BAD_INPUT ?= $(TRANSITION)/patterns.txt
TRANSITION_RETIME = $(PYTHON) checks/atpg/retime.py $(TRANSITION_BAD_INPUT) --procedure loc \
	--out $(TRANSITION_BAD)/$(1).txt --edges '$(2)'
TRANSITION_REPLAY_BAD = $(PYTHON) checks/atpg/replay.py $(CHECK_NETLIST) --patterns $(TRANSITION_BAD)/$(1).txt \
	--out $(TRANSITION_BAD)/$(1)

atpg-transition-replay-bad: $(TRANSITION_BAD_INPUT)
	@rm -rf $(TRANSITION_BAD)
	@mkdir -p $(TRANSITION_BAD)
	$(call TRANSITION_RETIME,spacing,core_clk rise 10 fall 14.255 rise 50 fall 54.255)
	$(call TRANSITION_RETIME,early,core_clk rise -30 fall -25.745 rise -21.49 fall -17.235)
	$(call TRANSITION_RETIME,three,core_clk rise 10 fall 14.255 rise 18.51 fall 22.765 rise 27.02 fall 31.275)
	$(call TRANSITION_RETIME,cut,core_clk rise 10 fall 14.255 rise 18.51 fall)
	sed 's/^launch_capture_ns .*/launch_capture_ns 8.5/' $(TRANSITION_BAD_INPUT) > $(TRANSITION_BAD)/period.txt
	sed '/^waveform_capture /d' $(TRANSITION_BAD_INPUT) > $(TRANSITION_BAD)/no_waveform.txt
	for case in spacing:"procedure loc: launch and capture edges are 40 ns apart, launch_capture_ns is 8.51" \
			early:"procedure loc: 4 of 4 edges less than 40 ns after the scan_enable fall at -40 ns, the first rise -30 ns is 10 ns after it" \
			three:"procedure loc: 3 rising edges of core_clk, a launch-on-capture procedure has exactly two" \
			cut:"procedure loc needs edges as pairs of rise|fall and a time" \
			period:"launch_capture_ns 8.5 is not the core clock period 8.51" \
			no_waveform:"the pattern file has 0 waveform_capture lines"; do \
		name=$${case%%:*}; \
		! $(call TRANSITION_REPLAY_BAD,$$name) > $(TRANSITION_BAD)/$$name.log || exit 1; \
		grep -qF "$${case#*:}" $(TRANSITION_BAD)/$$name.log || { echo "bad case $$name not reported"; exit 1; }; \
		! grep -q "^replaying" $(TRANSITION_BAD)/$$name.log || { echo "bad case $$name was simulated"; exit 1; }; \
		grep "^ATPG REPLAY FAIL" $(TRANSITION_BAD)/$$name.log; \
	done
	! grep -q "after the scan_enable fall" $(TRANSITION_BAD)/spacing.log
	! grep -q "ns apart" $(TRANSITION_BAD)/early.log
	$(PYTHON) checks/atpg/flip_bit.py $(TRANSITION_BAD_INPUT) --pattern 1 --chain 2 --out $(TRANSITION_BAD)/flip.txt \
		> $(TRANSITION_BAD)/flip_bit.txt
	cat $(TRANSITION_BAD)/flip_bit.txt
	! $(call TRANSITION_REPLAY_BAD,flip) --first $(TRANSITION_BAD_PATTERNS) > $(TRANSITION_BAD)/flip.log
	cycle=$$(sed -n 's/.* cycle \([0-9]*\):.*/\1/p' $(TRANSITION_BAD)/flip_bit.txt); \
		grep -q "^REPLAY MISMATCH pattern 1 chain 2 cycle $$cycle:" $(TRANSITION_BAD)/flip.log
	test "$$(grep -c '^REPLAY MISMATCH' $(TRANSITION_BAD)/flip.log)" -eq 1
	tail -n 1 $(TRANSITION_BAD)/flip.log
