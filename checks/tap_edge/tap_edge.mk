# TAP EDGE CHECK
# The TAP's instruction and MBIST request must change only on a falling TCK edge. The bench runs on the RTL and on
# the final netlist, and must fail on a copy of the RTL that updates on the rising edge.
TAP_EDGE := $(BUILD)/tap_edge
TAP_EDGE_BENCH := tb/trg_tap_edge_tb.sv
TAP_EDGE_RUN := $(PYTHON) checks/tap_edge/run.py --bench $(TAP_EDGE_BENCH)
TAP_EDGE_BAD_PATCH := tests/cases/tap_edge/rising_update.patch
# the bench's line for the first bad change of the rising-edge copy
TAP_EDGE_BAD_LINE := ^EDGE FAIL instruction [01]{4}->[01]{4} at [0-9.]+ ns on a rising TCK edge in Update-IR

.PHONY: tap-edge-rtl tap-edge-rtl-bad tap-edge-final

tap-edge-rtl:
	$(TAP_EDGE_RUN) --rtl $(RTL_FILES) --out $(TAP_EDGE)/rtl

tap-edge-final: $(FINAL_NETLIST)
	$(TAP_EDGE_RUN) --netlist $(FINAL_NETLIST) --out $(TAP_EDGE)/final

tap-edge-rtl-bad:
	rm -rf $(TAP_EDGE)/bad_src
	mkdir -p $(TAP_EDGE)/bad_src
	cp -r rtl $(TAP_EDGE)/bad_src/
	patch -d $(TAP_EDGE)/bad_src -p1 --no-backup-if-mismatch < $(TAP_EDGE_BAD_PATCH)
	! $(TAP_EDGE_RUN) --rtl $(addprefix $(TAP_EDGE)/bad_src/,$(RTL_FILES)) --out $(TAP_EDGE)/bad_rtl \
		> $(TAP_EDGE)/bad_rtl.txt
	grep -E -q '$(TAP_EDGE_BAD_LINE)' $(TAP_EDGE)/bad_rtl.txt
	tail -n 1 $(TAP_EDGE)/bad_rtl.txt
