# BOUNDARY-SCAN MUTANTS
# Each patch of tests/cases/boundary_mutants changes the boundary-scan RTL in one place, and the boundary or jtag run
# must fail on it after the unmutated RTL has passed both. The bench is compiled with -O0, the cheapest setting,
# because each mutant needs a build of its own and its two runs are short. The mutants run side by side, two threads
# each, as many as the machine's cores allow.
BOUNDARY_MUTANTS := $(CHECKS)/boundary_mutants
BOUNDARY_MUTANT_THREADS ?= 2
BOUNDARY_MUTANT_JOBS ?= $(shell echo $$(( $$(nproc) / $(BOUNDARY_MUTANT_THREADS) )))
BOUNDARY_MUTANT_RUN = PDK_ROOT=$(PDK_ROOT) $(PYTHON) checks/boundary_mutants/run.py \
	--threads $(BOUNDARY_MUTANT_THREADS) --jobs $(BOUNDARY_MUTANT_JOBS) --cflags=-O0
BOUNDARY_MUTANT_BAD_LINE := ^SURVIVED +comment_only:

.PHONY: boundary-mutants boundary-mutants-bad

# The select decoded from the instruction register changes on the same edges as the select flop and is cleared with
# it, so only a gate-level glitch tells them apart. It is listed with that reason and must survive.
boundary-mutants:
	@mkdir -p $(BOUNDARY_MUTANTS)
	$(BOUNDARY_MUTANT_RUN) --cases tests/cases/boundary_mutants --work $(BOUNDARY_MUTANTS)/mutants \
		--equivalent tests/cases/boundary_mutants/equivalent.tsv | tee $(BOUNDARY_MUTANTS)/report.txt
	grep -q "^BOUNDARY MUTANTS PASS" $(BOUNDARY_MUTANTS)/report.txt

# A patch that changes only a comment must survive, and the check must fail on it.
boundary-mutants-bad:
	@mkdir -p $(BOUNDARY_MUTANTS)
	! $(BOUNDARY_MUTANT_RUN) --cases tests/cases/boundary_mutants/bad --work $(BOUNDARY_MUTANTS)/bad \
		> $(BOUNDARY_MUTANTS)/bad.txt
	grep -E -q '$(BOUNDARY_MUTANT_BAD_LINE)' $(BOUNDARY_MUTANTS)/bad.txt
	tail -n 1 $(BOUNDARY_MUTANTS)/bad.txt
