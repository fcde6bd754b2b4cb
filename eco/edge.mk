# TAP EDGE CHECK
# The edge bench must pass on the patched RTL and the ECO's netlist, and fail on release 1.1 with the instruction
# changing on a rising edge.
ECO_EDGE := $(ECO)/edge
ECO_EDGE_BENCH := $(ECO_SRC)/tb/trg_tap_edge_tb.sv
ECO_EDGE_NETLIST ?= $(ECO)/layout/8_eco.v
ECO_EDGE_OLD_NETLIST ?= $(LAYOUT)/6_final.v
ECO_EDGE_RUN := $(PYTHON) eco/tap_edge_run.py --bench $(ECO_EDGE_BENCH)
# the bench's line for the first bad change of release 1.1
ECO_EDGE_BAD_LINE := ^EDGE FAIL instruction [01]{4}->[01]{4} at [0-9.]+ ns on a rising TCK edge in Update-IR
ECO_EDGE_BENCH_RUNS ?= jtag workload

.PHONY: eco-edge-check eco-edge-check-bad eco-edge-rtl eco-edge-rtl-bad eco-edge-signoff-bench

eco-edge-rtl: $(ECO_DESIGN)
	$(ECO_EDGE_RUN) --rtl $(ECO_RTL_FILES) --out $(ECO_EDGE)/rtl

eco-edge-check: eco-edge-rtl $(ECO_EDGE_NETLIST)
	$(ECO_EDGE_RUN) --netlist $(ECO_EDGE_NETLIST) --out $(ECO_EDGE)/netlist

eco-edge-rtl-bad: $(ECO_DESIGN)
	@mkdir -p $(ECO_EDGE)
	! $(ECO_EDGE_RUN) --rtl $(RTL_FILES) --out $(ECO_EDGE)/bad_rtl > $(ECO_EDGE)/bad_rtl.txt
	grep -E -q '$(ECO_EDGE_BAD_LINE)' $(ECO_EDGE)/bad_rtl.txt
	tail -n 1 $(ECO_EDGE)/bad_rtl.txt

# The 1.1 final netlist is read as it stands, never remade from here (the runner fails if it is missing).
eco-edge-check-bad: eco-edge-rtl-bad
	! $(ECO_EDGE_RUN) --netlist $(ECO_EDGE_OLD_NETLIST) --out $(ECO_EDGE)/bad_netlist > $(ECO_EDGE)/bad_netlist.txt
	grep -E -q '$(ECO_EDGE_BAD_LINE)' $(ECO_EDGE)/bad_netlist.txt
	tail -n 1 $(ECO_EDGE)/bad_netlist.txt

# The sign-off bench on the patched RTL, built as tb/run.sh builds it but from the copy.
ECO_EDGE_KIT_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

eco-edge-signoff-bench: $(ECO_DESIGN)
	@mkdir -p $(ECO_EDGE)/trg_tb
	verilator --binary --timing -j $(THREADS) --output-split 3000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module trg_tb +define+FUNCTIONAL -I$(ECO_SRC)/tb \
		--Mdir $(ECO_EDGE)/trg_tb/obj -o trg_tb $(ECO_RTL_FILES) $(ECO_EDGE_KIT_MODELS) $(ECO_SRC)/tb/trg_tb.sv \
		> $(ECO_EDGE)/trg_tb/build.log 2>&1 || { tail -30 $(ECO_EDGE)/trg_tb/build.log; exit 1; }
	for run in $(ECO_EDGE_BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(ECO_EDGE)/trg_tb/obj/trg_tb +test=$$run +period_ns=8.51 > $(ECO_EDGE)/trg_tb/$$run.log 2>&1 || true; \
		last=$$(grep -v '^- ' $(ECO_EDGE)/trg_tb/$$run.log | tail -n 1); \
		printf '%s: %s (%.1f s)\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(ECO_EDGE)/trg_tb/$$run.log || exit 1; \
	done
