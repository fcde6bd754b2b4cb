SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := check

# DESIGN
# DESIGN names the build: trg_chip, or trg_chip_1k for the 1024-sample derivative, each with its own design file,
# sign-off configuration and build folder. Both have the top module trg_chip.
export DESIGN ?= trg_chip
export TOP := trg_chip
# The IDCODE and the MBIST register's length are the interface's, for the BSDL.
ifeq ($(DESIGN),trg_chip)
DESIGN_FILE := design.json
BUILD_FOLDER := build
IDCODE := 0x17261001
MBIST_BITS := 26
export FROZEN_ROWS := 441
export FROZEN_DIE := 2398
export SPARE_GRID := 8
export FIRST_PASS := no
else ifeq ($(DESIGN),trg_chip_1k)
DESIGN_FILE := design_1k.json
BUILD_FOLDER := build/1k
IDCODE := 0x17262001
MBIST_BITS := 27
export FROZEN_ROWS := 513
export FROZEN_DIE := 2670
export SPARE_GRID := 8
# The derivative is in its first full pass, which routes with setup misses to show them all (flow/route.tcl).
export FIRST_PASS := yes
else
$(error DESIGN is trg_chip or trg_chip_1k, not $(DESIGN))
endif
# A build folder given on the command line is kept; one from the environment belongs to the other chip.
ifneq ($(origin BUILD),command line)
BUILD := $(BUILD_FOLDER)
endif
export BUILD
export LANES ?= 8
export THREADS ?= 8
export PYTHON ?= python3

# The design file lists the RTL and the trace depth once, for synthesis and sign-off alike.
export RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
export TRACE_WORDS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['defines']['TRACE_WORDS'])")

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM := RM_IHPSG13_1P_$(TRACE_WORDS)x32_c2_bm_bist
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(KIT)/sg13g2_sram/lef/$(SRAM).lef
export LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# CONSTRAINTS
export FLOW_SDC := constraints/flow.sdc
export MODE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc
export SYNTH_SDC_SOURCE := $(FLOW_SDC)
SDC_FILES := $(FLOW_SDC) $(MODE_SDCS) constraints/trg_chip.sdc
SYNTH_SDC_SOURCES := $(FLOW_SDC) constraints/trg_chip.sdc

# STAGE FILES
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
export SYNTH_SDC := $(BUILD)/synth/$(DESIGN).sdc
LAYOUT := $(BUILD)/layout
PLACED_DEF := $(LAYOUT)/4_place.def
PLACED_NETLIST := $(LAYOUT)/4_place.v
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# CONTENT STAMPS
# $(call stamp,NAME,FILES,SETTINGS) names build/stamps/NAME.sum and defines its rule. The files are made first, and
# the sum is rewritten only when a hash, a setting or a tool version changes, so a stage that depends on it is redone
# on a change of content and never on a date alone.
STAMPS := $(BUILD)/stamps
define stamp_rule
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; echo '$$(TOOL_VERSIONS)'; sha256sum $(2) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef
stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sum

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/layout.mk
-include flow/power.mk
include checks/checks.mk
include checks/atpg/atpg.mk
include checks/atpg/transition.mk
include checks/capture_ir/capture_ir.mk
include checks/atpg_timed/atpg_timed.mk
include checks/tap_edge/tap_edge.mk
include checks/power/power.mk
include checks/gating/gating.mk
include checks/bsdl/bsdl.mk
include checks/boundary_mutants/boundary_mutants.mk
include checks/liberty/liberty.mk
include checks/depth_mutants/depth_mutants.mk

# DEPENDENCIES
# make deps installs the Debian and Python packages, make deps-check lists what the flow needs and fails on a gap.
include checks/deps.mk

# STAGES
.PHONY: synth floorplan place equiv early bench signoff-bench cases model-tests check signoff signoff-design signoff-run clean lanes flow-check \
	flow-check-bad

synth: $(SYNTH_NETLIST)

equiv: $(BUILD)/equiv/pass

early: $(BUILD)/signoff-early/done

$(BUILD)/signoff-early/done: $(call stamp,early,$(PLACED_DEF) $(SDC_FILES) $(SIGNOFF_CONFIG) $(DESIGN_FILE))
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early
	touch $@

bench:
	bash tb/run.sh

SIGNOFF_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_BENCH_CHECKS) --out $(BUILD)/signoff-bench

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

# Cell counts of the three accepted lane counts, for the record in runs/.
lanes:
	for lanes in 8 12 16; do $(MAKE) --no-print-directory synth LANES=$$lanes BUILD=$(BUILD)/lanes-$$lanes; done

# OWN CHECKS
flow-check: $(PLACED_DEF)
	$(PYTHON) checks/flow_log_check.py $(LAYOUT)

# The flow report check must pass a clean case and report each kind of fault in the bad one.
flow-check-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) checks/flow_log_check.py tests/cases/flow_log_good
	! $(PYTHON) checks/flow_log_check.py tests/cases/flow_log_bad > $(BUILD)/flow_check_bad.txt
	for finding in "constraint matches nothing" "placement:" "supply:" "unconstrained endpoint" "set_input_delay: tdi" \
			"unclocked register/latch pins: u_core.u_spi"; do \
		grep -q "$$finding" $(BUILD)/flow_check_bad.txt || { echo "bad case not reported: $$finding"; exit 1; }; \
	done
	! grep -q "spare_c03_dfrbp_1" $(BUILD)/flow_check_bad.txt

# CONTINUOUS INTEGRATION
check:
	bash checks/ci.sh

# SIGN-OFF
# The release bars: nothing may be open, and the extra benches do not count.
SIGNOFF_FLAGS ?= --release

# The release run builds both chips in turn, each into its own folder. For each it builds the views, runs the command
# and every own check whatever each gives, and lists the failures at its end. signoff-run is the command alone, on
# views that are already built.
signoff:
	status=0; \
	for design in trg_chip trg_chip_1k; do \
		$(MAKE) --no-print-directory signoff-design DESIGN=$$design || status=1; \
	done; \
	exit $$status

signoff-design:
	bash checks/signoff.sh

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/equiv* $(BUILD)/stamps $(BUILD)/signoff-* $(BUILD)/lanes-* $(BUILD)/checks \
		$(BUILD)/ci $(BUILD)/release $(BUILD)/flow_check_bad.txt $(BUILD)/views $(BUILD)/tap_edge
