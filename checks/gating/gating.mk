# CLOCK GATING CHECKS
# Two faults that a careless clock gate can bring in: the memory test must run twice after one reset, and spi_miso
# must be 0 while spi_cs_n is high even after a read whose prefetched next word has bit 31 set. Each check runs on
# the RTL and on a netlist, and must fail on a copy of the RTL with a bad gate.
GATING := $(CHECKS)/gating
# folder that holds rtl/, the work tree unless a release's sources are checked
GATING_SOURCE ?= .
GATING_RTL := $(addprefix $(GATING_SOURCE)/,$(RTL_FILES))

MBIST_TWICE_RUN := $(PYTHON) checks/mbist_sim/run.py --runs 2
MBIST_TWICE_BAD_PATCH := tests/cases/mbist_twice/sequence_gated.patch
MBIST_TWICE_BAD_LINE := ^MBIST FAIL: run 1: no done within [0-9]+ core cycles

SPI_MISO_RUN := $(PYTHON) checks/gating/run.py
SPI_MISO_BAD_PATCH := tests/cases/spi_miso/bank_gated.patch
SPI_MISO_BAD_LINE := ^MISO FAIL: spi_miso is 1 while spi_cs_n is high

# $(call gating_bad_source,NAME,PATCH) copies the RTL to $(GATING)/NAME and applies the patch there.
define gating_bad_source
rm -rf $(GATING)/$(1)
mkdir -p $(GATING)/$(1)
cp -r $(GATING_SOURCE)/rtl $(GATING)/$(1)/
patch -d $(GATING)/$(1) -p1 --no-backup-if-mismatch < $(2)
endef

.PHONY: mbist-twice mbist-twice-rtl mbist-twice-rtl-bad spi-miso spi-miso-rtl spi-miso-rtl-bad

# MBIST TWICE
mbist-twice: $(CHECK_NETLIST)
	$(MBIST_TWICE_RUN) $(CHECK_NETLIST) --out $(GATING)/mbist_twice

mbist-twice-rtl:
	$(MBIST_TWICE_RUN) --rtl $(GATING_RTL) --out $(GATING)/mbist_twice_rtl

mbist-twice-rtl-bad:
	$(call gating_bad_source,mbist_twice_src,$(MBIST_TWICE_BAD_PATCH))
	! $(MBIST_TWICE_RUN) --rtl $(addprefix $(GATING)/mbist_twice_src/,$(RTL_FILES)) \
		--out $(GATING)/mbist_twice_bad > $(GATING)/mbist_twice_bad.txt
	grep -E -q '$(MBIST_TWICE_BAD_LINE)' $(GATING)/mbist_twice_bad.txt
	tail -n 1 $(GATING)/mbist_twice_bad.txt

# SPI MISO
spi-miso: $(CHECK_NETLIST)
	$(SPI_MISO_RUN) --netlist $(CHECK_NETLIST) --out $(GATING)/spi_miso

spi-miso-rtl:
	$(SPI_MISO_RUN) --rtl $(GATING_RTL) --out $(GATING)/spi_miso_rtl

spi-miso-rtl-bad:
	$(call gating_bad_source,spi_miso_src,$(SPI_MISO_BAD_PATCH))
	! $(SPI_MISO_RUN) --rtl $(addprefix $(GATING)/spi_miso_src/,$(RTL_FILES)) --out $(GATING)/spi_miso_bad \
		> $(GATING)/spi_miso_bad.txt
	grep -E -q '$(SPI_MISO_BAD_LINE)' $(GATING)/spi_miso_bad.txt
	tail -n 1 $(GATING)/spi_miso_bad.txt

# GATE LEAKS
# A gate whose test enable is stuck high still passes every functional test, and only its power shows it. The
# workload runs with a checker in every gate: an edge through a closed gate fails it, and so does a gate that never
# closes. The bad case ties the register read gate's test enable high, which leaves that gate open for the whole run.
GATE_LEAK_RUN := $(PYTHON) checks/gating/gates.py --netlist $(SYNTH_NETLIST)
GATE_LEAK_BAD_PATCH := tests/cases/gate_leak/read_gate_open.patch
GATE_LEAK_BAD_LINE := ^FAIL clock gate check: 1 gates never closed, so they were not judged: [^ ]*u_regs\.u_read_gate\.

.PHONY: gate-leak-rtl gate-leak-rtl-bad

gate-leak-rtl: $(SYNTH_NETLIST)
	$(GATE_LEAK_RUN) --rtl $(GATING_RTL) --out $(GATING)/gate_leak

gate-leak-rtl-bad: $(SYNTH_NETLIST)
	$(call gating_bad_source,gate_leak_src,$(GATE_LEAK_BAD_PATCH))
	! $(GATE_LEAK_RUN) --rtl $(addprefix $(GATING)/gate_leak_src/,$(RTL_FILES)) --out $(GATING)/gate_leak_bad \
		> $(GATING)/gate_leak_bad.txt
	grep -E -q '$(GATE_LEAK_BAD_LINE)' $(GATING)/gate_leak_bad.txt
	tail -n 1 $(GATING)/gate_leak_bad.txt
