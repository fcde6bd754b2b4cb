# BOUNDARY SCAN
# The BSDL is written from the netlist's boundary register and the pad order of the hand-off, and the replay builds
# its test from the BSDL alone. BSDL_PINS may name a hand-off pin list to take the pad order from.
BSDL_NETLIST ?= $(FINAL_NETLIST)
BSDL_PINS ?=
BSDL_DIR := $(CHECKS)/bsdl
BSDL_FILE := $(BSDL_DIR)/$(DESIGN).bsd
BSDL_PATTERNS := $(BSDL_DIR)/$(DESIGN)_boundary_patterns.txt

# The BSDL does not describe the core, so the tester holds it in reset with the SPI deselected, in which state every
# output is 0 (Peel-TRG interface, Clocks and resets). The replay needs these values to check that each instruction
# loaded after EXTEST hands the outputs back to the core.
BSDL_HOLD := rst_n=0 spi_cs_n=1
BSDL_CORE_OUTPUTS := trigger_threshold=0 trigger_shape=0 interrupt=0 spi_miso=0
BSDL_TESTER = --netlist $(BSDL_NETLIST) --hold $(BSDL_HOLD) --core-outputs $(BSDL_CORE_OUTPUTS)

# The bad copies: two neighbouring cells swapped, the adc_clk cell taken out, EXTEST and SAMPLE/PRELOAD codes
# exchanged, the MBIST register one bit short, and for the parser a missing semicolon. Each line is what the replay or
# the parser must report.
BSDL_BAD_SWAP := cell 20 \(pmt1_low\(1\)\) captured pmt1_low\(2\)
BSDL_BAD_MISSING := the boundary register is 47 bits on the chip, the BSDL gives 46
BSDL_BAD_OPCODE := SAMPLE/PRELOAD \(0000\) loaded
BSDL_BAD_LENGTH := the MBIST register is $(MBIST_BITS) bits on the chip, the BSDL gives $(shell echo $$(($(MBIST_BITS) - 1)))
BSDL_BAD_SYNTAX := the parser rejects .* expecting ';'

.PHONY: bsdl bsdl-parse bsdl-replay bsdl-replay-bad

bsdl: $(BSDL_NETLIST)
	@mkdir -p $(BSDL_DIR) $(VIEWS)
	$(PYTHON) checks/bsdl/write_bsdl.py $(BSDL_NETLIST) --lib $(LIB_SLOW) $(if $(BSDL_PINS),--pins $(BSDL_PINS)) \
		--idcode $(IDCODE) --mbist-length $(MBIST_BITS) --out $(BSDL_FILE) | tee $(BSDL_DIR)/write.log
	cp $(BSDL_FILE) $(VIEWS)/$(DESIGN).bsd

# The BSDL is read as a board tool reads it, by the bsdl-parser package under the standard's grammar.
bsdl-parse: bsdl
	$(PYTHON) checks/bsdl/parse.py $(BSDL_FILE) | tee $(BSDL_DIR)/parse.log

bsdl-replay: bsdl-parse
	$(PYTHON) checks/bsdl/replay.py $(BSDL_FILE) --out $(BSDL_DIR)/replay --patterns $(BSDL_PATTERNS) \
		$(BSDL_TESTER) 2>&1 | tee $(BSDL_DIR)/replay.log
	grep -q "^BSDL REPLAY PASS" $(BSDL_DIR)/replay.log
	cp $(BSDL_PATTERNS) $(VIEWS)/$(DESIGN)_boundary_patterns.txt

bsdl-replay-bad: bsdl
	@mkdir -p $(BSDL_DIR)/bad
	for kind in swap missing opcode length; do \
		case $$kind in \
			swap) cells="20 21"; expected='$(BSDL_BAD_SWAP)';; \
			missing) cells=23; expected='$(BSDL_BAD_MISSING)';; \
			opcode) cells=0; expected='$(BSDL_BAD_OPCODE)';; \
			length) cells=0; expected='$(BSDL_BAD_LENGTH)';; \
		esac; \
		$(PYTHON) checks/bsdl/make_bad.py $(BSDL_FILE) --kind $$kind --cells $$cells \
			--out $(BSDL_DIR)/bad/$$kind.bsd || exit 1; \
		! $(PYTHON) checks/bsdl/replay.py $(BSDL_DIR)/bad/$$kind.bsd --out $(BSDL_DIR)/bad/$$kind \
			--patterns $(BSDL_DIR)/bad/$${kind}_patterns.txt $(BSDL_TESTER) > $(BSDL_DIR)/bad/$$kind.txt || exit 1; \
		grep -E -q "^BSDL REPLAY FAIL: .*$$expected" $(BSDL_DIR)/bad/$$kind.txt \
			|| { echo "bad BSDL $$kind not reported as: $$expected"; exit 1; }; \
		tail -n 1 $(BSDL_DIR)/bad/$$kind.txt; \
	done
	$(PYTHON) checks/bsdl/make_bad.py $(BSDL_FILE) --kind syntax --out $(BSDL_DIR)/bad/syntax.bsd
	! $(PYTHON) checks/bsdl/parse.py $(BSDL_DIR)/bad/syntax.bsd > $(BSDL_DIR)/bad/syntax.txt
	grep -E -q "^BSDL PARSE FAIL: $(BSDL_BAD_SYNTAX)" $(BSDL_DIR)/bad/syntax.txt
	tail -n 1 $(BSDL_DIR)/bad/syntax.txt

# BOUNDARY PATHS
# The paths that the crossing bounds stand in for at the boundary pins at the slow corner, and the hold along the
# boundary chain at the fast corner, in the functional mode on the final layout with the views' extraction.
BOUNDARY_PATHS := $(CHECKS)/boundary_paths

.PHONY: boundary-paths

boundary-paths: $(FINAL_DEF) $(VIEWS)/layout.done checks/boundary_paths/paths.tcl
	@mkdir -p $(BOUNDARY_PATHS)
	PATHS_CORNER=slow PATHS_LIBS="$(LIB_SLOW)" PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(VIEWS)/$(DESIGN)_slow.spef \
		$(STA_RUN) checks/boundary_paths/paths.tcl > $(BOUNDARY_PATHS)/slow.rpt 2>&1 \
		|| { tail -n 20 $(BOUNDARY_PATHS)/slow.rpt; exit 1; }
	PATHS_CORNER=fast PATHS_LIBS="$(LIB_FAST)" PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(VIEWS)/$(DESIGN)_fast.spef \
		$(STA_RUN) checks/boundary_paths/paths.tcl > $(BOUNDARY_PATHS)/fast.rpt 2>&1 \
		|| { tail -n 20 $(BOUNDARY_PATHS)/fast.rpt; exit 1; }
	grep -h "^BOUNDARY PATH" $(BOUNDARY_PATHS)/slow.rpt $(BOUNDARY_PATHS)/fast.rpt
