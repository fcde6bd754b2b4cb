# TOOL COMMANDS
# Only this folder names the tools. The top Makefile and the layout rules use these variables.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
STA_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# The simulator takes a file list, a top module and plusargs. The own checks read SIM_RUN from the environment.
SIM_TOOL := poppy
export SIM_RUN := bash $(CURDIR)/tools/sim.sh
# The timed replay takes an SDF from SIM_SDF for the instance path SIM_SDF_SCOPE.
export SIM_TIMED_RUN := bash $(CURDIR)/tools/sim_timed.sh

# The GDS is merged by a Python script on the layout viewer's module, and the kit's seal ring and fill scripts run in
# the viewer itself, in batch with the kit's technology.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_RUN = PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# Versions go into every stage's content hash, so that a new tool redoes the stage.
TOOL_VERSIONS := $(shell { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; } 2>&1 | tr '\n' ' ')

# PROGRAMS
# make deps-check looks for each of these on PATH. They come with the machine image, in the versions of README.rst.
TOOL_PROGRAMS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) openroad klayout

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth

$(SYNTH_NETLIST): $(call stamp,synth,$(RTL_FILES) $(SYNTH_SDC_SOURCES) tools/synth.tcl,LANES=$(LANES) TRACE_WORDS=$(TRACE_WORDS))
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	sed -e '/^source constraints\/trg_chip.sdc/{r constraints/trg_chip.sdc' -e 'd}' $(SYNTH_SDC_SOURCE) > $(SYNTH_SDC)
	$(PYTHON) checks/cell_count.py $@ --lib $(LIB_SLOW) --label LANES=$(LANES) | tee $(SYNTH_DIR)/cells.txt

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/pass: $(call stamp,eqcheck,$(RTL_FILES) $(PLACED_NETLIST) tools/eqcheck.sh tools/eqcheck_pads.v tools/eqcheck_supply_pads.v,LANES=$(LANES) TRACE_WORDS=$(TRACE_WORDS))
	@rm -f $@
	bash tools/eqcheck.sh $(PLACED_NETLIST) $(EQUIV_DIR)
	touch $@
