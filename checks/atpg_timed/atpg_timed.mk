# TIMED TRANSITION REPLAY
# A sample of the transition patterns is replayed on the final netlist with the slow corner's cell and wire delays
# of the final layout, annotated from an SDF. With the launch and capture edges 8.51 ns apart the sample must pass,
# and with the capture edge brought to ATPG_TIMED_CLOSE_NS after the launch edge it must fail on mismatches.
ATPG_TIMED := $(CHECKS)/atpg_timed
ATPG_TIMED_ATPG ?= $(CHECKS)/atpg_transition
ATPG_TIMED_COUNT := 5
ATPG_TIMED_REPLAY ?= checks/atpg/replay.py
ATPG_TIMED_SDF := $(ATPG_TIMED)/$(DESIGN)_slow.sdf
ATPG_TIMED_STA = TIMED_DEF=$(FINAL_DEF) TIMED_SPEF=$(VIEWS)/$(DESIGN)_slow.spef $(STA_RUN) checks/atpg_timed/sdf.tcl

# The sample's own longest paths are far shorter than the worst capture path, whose need path.log gives, so the
# capture edge is brought well inside them.
ATPG_TIMED_CLOSE_NS := 5.0

.PHONY: atpg-transition-timed

$(ATPG_TIMED_ATPG)/faults.txt $(ATPG_TIMED_ATPG)/switching.tsv: $(ATPG_TIMED_ATPG)/patterns.txt

$(ATPG_TIMED_SDF): $(FINAL_DEF) $(VIEWS)/layout.done $(FLOW_SDC) constraints/trg_chip.sdc checks/atpg_timed/sdf.tcl
	@mkdir -p $(@D)
	@rm -f $@
	TIMED_STEP=sdf TIMED_SDC=$(FLOW_SDC) TIMED_OUT=$@ $(ATPG_TIMED_STA) > $(ATPG_TIMED)/sdf.log 2>&1 \
		|| { tail -n 20 $(ATPG_TIMED)/sdf.log; exit 1; }
	grep "^TIMED SDF" $(ATPG_TIMED)/sdf.log

$(ATPG_TIMED)/path.txt: $(FINAL_DEF) $(VIEWS)/layout.done constraints/capture.sdc constraints/trg_chip.sdc \
		checks/atpg_timed/sdf.tcl
	@mkdir -p $(@D)
	@rm -f $@
	TIMED_STEP=path TIMED_SDC=constraints/capture.sdc TIMED_OUT=$@ $(ATPG_TIMED_STA) > $(ATPG_TIMED)/path.log 2>&1 \
		|| { tail -n 20 $(ATPG_TIMED)/path.log; exit 1; }
	grep "^TIMED worst capture path" $(ATPG_TIMED)/path.log

$(ATPG_TIMED)/sample.txt: $(ATPG_TIMED)/path.txt $(ATPG_TIMED_ATPG)/patterns.txt $(ATPG_TIMED_ATPG)/faults.txt \
		$(ATPG_TIMED_ATPG)/switching.tsv checks/atpg_timed/sample.py checks/capture_ir/windows.py
	$(PYTHON) checks/atpg_timed/sample.py --patterns $(ATPG_TIMED_ATPG)/patterns.txt \
		--faults $(ATPG_TIMED_ATPG)/faults.txt --switching $(ATPG_TIMED_ATPG)/switching.tsv \
		--path $(ATPG_TIMED)/path.txt --count $(ATPG_TIMED_COUNT) --out $@.new
	mv $@.new $@

ATPG_TIMED_SIM = SIM_RUN="$(SIM_TIMED_RUN)" SIM_SDF=$(abspath $(ATPG_TIMED_SDF)) SIM_SDF_SCOPE=replay_tb.dut \
	$(PYTHON) $(ATPG_TIMED_REPLAY) $(FINAL_NETLIST) --patterns $(ATPG_TIMED)/sample.txt

atpg-transition-timed: $(ATPG_TIMED_SDF) $(ATPG_TIMED)/sample.txt $(FINAL_NETLIST)
	@test -n "$(SIM_TIMED_RUN)" || { echo "TIMED FAIL: no timed simulator command in SIM_TIMED_RUN"; exit 1; }
	$(ATPG_TIMED_SIM) --out $(ATPG_TIMED)/at_speed | tee $(ATPG_TIMED)/at_speed.txt
	grep -q "^ATPG REPLAY PASS" $(ATPG_TIMED)/at_speed.txt
	! $(ATPG_TIMED_SIM) --launch-capture-ns $(ATPG_TIMED_CLOSE_NS) --out $(ATPG_TIMED)/close \
		> $(ATPG_TIMED)/close.txt
	grep -q "^ATPG REPLAY FAIL: .*; first mismatches: pattern [0-9]" $(ATPG_TIMED)/close.txt
	tail -n 1 $(ATPG_TIMED)/close.txt
