# TIMED TRANSITION REPLAY
# A sample of the transition patterns is replayed on the final netlist with the slow corner's cell and wire delays
# of the final layout, annotated from an SDF. A path-delay pattern for the worst capture path that can be sensitized
# leads the sample. With the launch and capture edges 8.51 ns apart the sample must pass, and with the capture edge
# brought to ATPG_TIMED_CLOSE_NS after the launch edge the path's end flop must miss its transition.
ATPG_TIMED := $(CHECKS)/atpg_timed
ATPG_TIMED_ATPG ?= $(CHECKS)/atpg_transition
ATPG_TIMED_COUNT := 5
# On the final 1.5 layout the 32 worst capture paths, from the DCT's PMT registers into the window sums, are all
# false in capture mode, so the search takes up to 200.
ATPG_TIMED_PATH_COUNT := 200
ATPG_TIMED_REPLAY ?= checks/atpg/replay.py
ATPG_TIMED_SDF := $(ATPG_TIMED)/$(DESIGN)_slow.sdf
ATPG_TIMED_STA = TIMED_DEF=$(FINAL_DEF) TIMED_SPEF=$(VIEWS)/$(DESIGN)_slow.spef $(STA_RUN) checks/atpg_timed/sdf.tcl
ATPG_TIMED_PATH := $(ATPG_TIMED)/path_pattern

# The capture edge goes inside the need that path.txt gives for the path of the path-delay pattern, so that the
# pattern's end flop misses its transition. The simulator's flop still captures inside the need, since its setup
# check only reports: about 0.13 ns inside on the 1.5 layout, and on the 1.5.2 layout it still caught its transition
# at 6.6 ns, 0.74 ns inside a need of 7.337 ns, and missed it at 6.3 ns. The gap between the two is not explained.
# The target fails if the edge is not inside the need.
ATPG_TIMED_CLOSE_NS := 6.3

.PHONY: atpg-transition-timed

$(ATPG_TIMED_ATPG)/faults.txt $(ATPG_TIMED_ATPG)/switching.tsv: $(ATPG_TIMED_ATPG)/patterns.txt

$(ATPG_TIMED_SDF): $(FINAL_DEF) $(VIEWS)/layout.done $(FLOW_SDC) constraints/trg_chip.sdc checks/atpg_timed/sdf.tcl
	@mkdir -p $(@D)
	@rm -f $@
	TIMED_STEP=sdf TIMED_SDC=$(FLOW_SDC) TIMED_OUT=$@ $(ATPG_TIMED_STA) > $(ATPG_TIMED)/sdf.log 2>&1 \
		|| { tail -n 20 $(ATPG_TIMED)/sdf.log; exit 1; }
	grep "^TIMED SDF" $(ATPG_TIMED)/sdf.log

$(ATPG_TIMED)/path.txt: $(FINAL_DEF) $(VIEWS)/layout.done constraints/capture.sdc constraints/trg_chip.sdc checks/atpg_timed/atpg_timed.mk \
		checks/atpg_timed/sdf.tcl
	@mkdir -p $(@D)
	@rm -f $@
	TIMED_STEP=path TIMED_SDC=constraints/capture.sdc TIMED_OUT=$@ TIMED_PATH_COUNT=$(ATPG_TIMED_PATH_COUNT) \
		$(ATPG_TIMED_STA) > $(ATPG_TIMED)/path.log 2>&1 || { tail -n 20 $(ATPG_TIMED)/path.log; exit 1; }
	grep "^TIMED worst capture path" $(ATPG_TIMED)/path.log

# PATH-DELAY PATTERN
# The paths of path.txt are tried from the worst, and the summary tells why each one before the chosen path has no
# test. The pattern takes the protocol of the transition patterns and the number after their last.
ATPG_TIMED_PATH_RUN = $(PYTHON) checks/atpg_timed/path_pattern.py $(FINAL_NETLIST) --chains $(CHECK_CHAINS) \
	--paths $(ATPG_TIMED)/path.txt --patterns $(ATPG_TIMED_ATPG)/patterns.txt --threads $(ATPG_THREADS)

$(ATPG_TIMED_PATH)/path_pattern.txt: $(ATPG_TIMED_PATH)/summary.txt

$(ATPG_TIMED_PATH)/summary.txt: $(ATPG_TIMED)/path.txt $(ATPG_TIMED_ATPG)/patterns.txt $(FINAL_NETLIST) \
		$(CHECK_CHAINS) checks/atpg_timed/path_pattern.py checks/atpg/transition.py $(ATPG_SOURCES)
	@rm -f $@
	$(ATPG_TIMED_PATH_RUN) --out $(ATPG_TIMED_PATH) > $(ATPG_TIMED)/path_pattern.log 2>&1 \
		|| { tail -n 20 $(ATPG_TIMED)/path_pattern.log; exit 1; }
	cat $@

$(ATPG_TIMED)/sample.txt: $(ATPG_TIMED)/path.txt $(ATPG_TIMED_PATH)/path_pattern.txt $(ATPG_TIMED_ATPG)/patterns.txt \
		$(ATPG_TIMED_ATPG)/faults.txt $(ATPG_TIMED_ATPG)/switching.tsv checks/atpg_timed/sample.py \
		checks/capture_ir/windows.py
	$(PYTHON) checks/atpg_timed/sample.py --patterns $(ATPG_TIMED_ATPG)/patterns.txt \
		--faults $(ATPG_TIMED_ATPG)/faults.txt --switching $(ATPG_TIMED_ATPG)/switching.tsv \
		--path $(ATPG_TIMED)/path.txt --path-pattern $(ATPG_TIMED_PATH)/path_pattern.txt --count $(ATPG_TIMED_COUNT) \
		--out $@.new
	mv $@.new $@

ATPG_TIMED_SIM = SIM_RUN="$(SIM_TIMED_RUN)" SIM_SDF=$(abspath $(ATPG_TIMED_SDF)) SIM_SDF_SCOPE=replay_tb.dut \
	$(PYTHON) $(ATPG_TIMED_REPLAY) $(FINAL_NETLIST) --patterns $(ATPG_TIMED)/sample.txt
ATPG_TIMED_SUMMARY = sed -n 's/^TIMED PATH PATTERN: path \([0-9]*\), .*, end chain \([0-9]*\) cycle \([0-9]*\), \
	start chain \([0-9]*\) load cycle \([0-9]*\), need \([0-9.]*\) ns, .*/\1 \2 \3 \4 \5 \6/p' $(ATPG_TIMED_PATH)/summary.txt

# The path-delay pattern is checked against its path in a simulation of both frames, and a copy with its start flop's
# load bit flipped must fail that check. In the sample it is the second pattern, after the chain test.
atpg-transition-timed: $(ATPG_TIMED_SDF) $(ATPG_TIMED)/sample.txt $(FINAL_NETLIST)
	@test -n "$(SIM_TIMED_RUN)" || { echo "TIMED FAIL: no timed simulator command in SIM_TIMED_RUN"; exit 1; }
	read -r path end_chain end_cycle start_chain start_cycle need < <($(ATPG_TIMED_SUMMARY)); \
	test -n "$$need" || { echo "TIMED FAIL: cannot read $(ATPG_TIMED_PATH)/summary.txt"; exit 1; }; \
	awk -v spacing=$(ATPG_TIMED_CLOSE_NS) -v need=$$need 'BEGIN { exit !(spacing < need) }' || { \
		echo "TIMED FAIL: ATPG_TIMED_CLOSE_NS $(ATPG_TIMED_CLOSE_NS) is not inside the path's need, $$need ns"; exit 1; }; \
	$(ATPG_TIMED_PATH_RUN) --out $(ATPG_TIMED_PATH)/verify --path $$path --verify $(ATPG_TIMED_PATH)/path_pattern.txt \
		| tee $(ATPG_TIMED_PATH)/verify.txt; \
	grep -q "^TIMED PATH CHECK PASS" $(ATPG_TIMED_PATH)/verify.txt; \
	mkdir -p $(ATPG_TIMED)/bad; \
	awk -v chain=$$start_chain -v cycle=$$start_cycle '$$1 == "pattern" { number = $$2 } \
		number != 0 && $$1 == "load" && $$2 == chain { \
			$$3 = substr($$3, 1, cycle) (1 - substr($$3, cycle + 1, 1)) substr($$3, cycle + 2); $$0 = "  " $$0 } \
		{ print }' $(ATPG_TIMED_PATH)/path_pattern.txt > $(ATPG_TIMED)/bad/path_pattern.txt; \
	if cmp -s $(ATPG_TIMED_PATH)/path_pattern.txt $(ATPG_TIMED)/bad/path_pattern.txt; then \
		echo "TIMED FAIL: no load bit of chain $$start_chain was flipped"; exit 1; fi; \
	if $(ATPG_TIMED_PATH_RUN) --out $(ATPG_TIMED)/bad/verify --path $$path --verify $(ATPG_TIMED)/bad/path_pattern.txt \
			> $(ATPG_TIMED)/bad/verify.txt; then \
		echo "TIMED FAIL: the check passed the copy with the start flop's load bit flipped"; exit 1; fi; \
	grep "^TIMED PATH CHECK: the start flop's Q goes" $(ATPG_TIMED)/bad/verify.txt
	$(ATPG_TIMED_SIM) --out $(ATPG_TIMED)/at_speed | tee $(ATPG_TIMED)/at_speed.txt
	grep -q "^ATPG REPLAY PASS" $(ATPG_TIMED)/at_speed.txt
	! $(ATPG_TIMED_SIM) --launch-capture-ns $(ATPG_TIMED_CLOSE_NS) --out $(ATPG_TIMED)/close \
		> $(ATPG_TIMED)/close.txt
	grep -q "^ATPG REPLAY FAIL: .*; first mismatches: pattern [0-9]" $(ATPG_TIMED)/close.txt
	read -r path end_chain end_cycle rest < <($(ATPG_TIMED_SUMMARY)); \
	grep "^REPLAY MISMATCH pattern 1 chain $$end_chain cycle $$end_cycle:" $(ATPG_TIMED)/close/sim.log || { \
		echo "TIMED FAIL: the path's end flop (chain $$end_chain, cycle $$end_cycle) caught its transition at" \
			"$(ATPG_TIMED_CLOSE_NS) ns"; exit 1; }
	tail -n 1 $(ATPG_TIMED)/close.txt
