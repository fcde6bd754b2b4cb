# DEPTH MUTANTS
# Each patch of tests/cases/depth_mutants changes one width, limit, constant or decode that follows the trace depth,
# and the 1024-word build of the bench must fail on it after the unmutated RTL has passed. The runs are those that
# reach the depth: spi+pps (long segments, the register map, CHIP_ID), jtag (IDCODE, the MBIST register and the
# march's length) and two runs of the memory-test fault bench (bridged bits that need 0x55555555, 0x33333333 and
# 0x0F0F0F0F, and failing addresses of ten bits). The boundary-scan mutants' runner builds and runs them.
DEPTH_MUTANTS := $(CHECKS)/depth_mutants
DEPTH_MUTANT_THREADS ?= 2
DEPTH_MUTANT_JOBS ?= $(shell echo $$(( $$(nproc) / $(DEPTH_MUTANT_THREADS) )))
DEPTH_MUTANT_RUNS := trg_tb:test=spi+pps trg_tb:test=jtag trg_mbist_fault_tb:bridges=0:10:1:0+3:20:2:0+7:30:4:0 \
	trg_mbist_fault_tb:fault=4:1000:17:1,second_fault=8:700:3:0
DEPTH_MUTANT_RUN = PDK_ROOT=$(PDK_ROOT) $(PYTHON) checks/boundary_mutants/run.py --trace-words 1024 \
	--runs "$(DEPTH_MUTANT_RUNS)" --label "DEPTH MUTANTS" \
	--threads $(DEPTH_MUTANT_THREADS) --jobs $(DEPTH_MUTANT_JOBS) --cflags=-O0
DEPTH_MUTANT_BAD_LINE := ^SURVIVED +comment_only:

.PHONY: depth-mutants depth-mutants-bad

depth-mutants:
	@mkdir -p $(DEPTH_MUTANTS)
	$(DEPTH_MUTANT_RUN) --cases tests/cases/depth_mutants --work $(DEPTH_MUTANTS)/mutants \
		| tee $(DEPTH_MUTANTS)/report.txt
	grep -q "^DEPTH MUTANTS PASS" $(DEPTH_MUTANTS)/report.txt

# A patch that changes only a comment must survive, and the check must fail on it.
depth-mutants-bad:
	@mkdir -p $(DEPTH_MUTANTS)
	! $(DEPTH_MUTANT_RUN) --cases tests/cases/depth_mutants/bad --work $(DEPTH_MUTANTS)/bad \
		> $(DEPTH_MUTANTS)/bad.txt
	grep -E -q '$(DEPTH_MUTANT_BAD_LINE)' $(DEPTH_MUTANTS)/bad.txt
	tail -n 1 $(DEPTH_MUTANTS)/bad.txt
