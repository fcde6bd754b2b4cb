# WORKLOAD POWER ESTIMATE
# A stage database is written out as a gate netlist and run through the workload test of the testbench without cell
# delays. The dump over the stimulus window is read back onto the database, whose power is then reported at the
# typical corner with placement parasitics. POWER_DB may also name a DEF, read with the kit's LEFs.
POWER_STAGE ?= 5_cts
POWER_DB ?= $(LAYOUT)/$(POWER_STAGE).odb
POWER_DIR ?= $(BUILD)/power_estimate/$(POWER_STAGE)
POWER_REPORT ?= $(LAYOUT)/reports/$(POWER_STAGE)_power.txt
POWER_THREADS ?= 4
POWER_BENCH := $(POWER_DIR)/sim/trg_tb
POWER_WORKLOAD := +test=workload +period_ns=8.51 +verilator+rand+reset+0
POWER_SCRIPT = POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB) POWER_DIR=$(POWER_DIR) POWER_REPORT=$(POWER_REPORT) \
	$(PNR_RUN) flow/power_estimate.tcl

# The netlist runs on cell models made from the typical Liberty, because the kit's own models do not run in this
# simulator. The clock gate, which the Liberty gives as a state table, has its model in power_dump.sv. Only the
# netlist's own nets are traced, which keeps the build to minutes, and each net's activity is given to its pins.
# ASSIGNIN is waived because the kit's pad models declare their pad pin inout while the netlist ties it to a top
# input. Registers start at 0. A two-state simulation of random start values can start the synchronized resets low,
# and then gives them no falling edge, so a register on a gate that is closed during reset never resets, where the
# cell's asynchronous reset in silicon does. All such registers reset to 0.
POWER_MODELS := $(POWER_DIR)/cells.v flow/power_dump.sv $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: power-estimate

power-estimate: THREADS = $(POWER_THREADS)
power-estimate:
	@mkdir -p $(POWER_DIR) $(dir $(POWER_REPORT))
	rm -f $(POWER_DIR)/netlist.v $(POWER_DIR)/plain.log $(POWER_DIR)/dump.log $(POWER_DIR)/activity.vcd
	POWER_STEP=netlist $(POWER_SCRIPT) 2>&1 | tee $(POWER_DIR)/netlist.log

# simulation
	yosys -q -p 'read_liberty -ignore_miss_func $(firstword $(LIB_TYP)); write_verilog -noattr $(POWER_DIR)/cells.v'
	printf '%s\n' '`verilator_config' $(foreach file,cells.v power_dump.sv sg13g2_io.v RM_IHPSG13_*,\
		'tracing_off -file "*$(file)"') > $(POWER_DIR)/trace.vlt
	verilator --binary --timing -j $(POWER_THREADS) --output-split 3000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN --x-initial unique --x-assign unique --trace-vcd --trace-underscore \
		--top-module trg_tb +define+FUNCTIONAL -Itb --Mdir $(POWER_DIR)/sim -o trg_tb \
		$(POWER_DIR)/trace.vlt $(POWER_MODELS) $(POWER_DIR)/netlist.v tb/trg_tb.sv > $(POWER_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(POWER_DIR)/build.log; exit 1; }
	-$(POWER_BENCH) $(POWER_WORKLOAD) > $(POWER_DIR)/plain.log 2>&1
	start=$$(sed -n 's/^FIGURE stimulus_start_ns //p' $(POWER_DIR)/plain.log); \
	end=$$(sed -n 's/^FIGURE stimulus_end_ns //p' $(POWER_DIR)/plain.log); \
	if [ -n "$$start" ] && [ -n "$$end" ]; then \
		$(POWER_BENCH) $(POWER_WORKLOAD) +power_from_ns=$$start +power_to_ns=$$end \
			+power_dump=$(POWER_DIR)/activity.vcd > $(POWER_DIR)/dump.log 2>&1 || true; \
	fi

# power
	POWER_STEP=power $(POWER_SCRIPT) 2>&1 | tee $(POWER_DIR)/power.log
