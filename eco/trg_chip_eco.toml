include = "signoff/trg_chip.limits.toml"
name = "trg_chip-eco"
# Release 1.2: the 1.1 layout with the TAP's update flops moved onto the falling TCK edge by a metal-only change.
# The design description names the patched copy of the RTL and bench that make writes under build/eco.
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/trg_chip.v"
def = "build/eco/layout/8_eco.def"
gds = "build/eco/layout/8_eco.gds"

# FROZEN
# Everything must be as released in 1.1 but the clock pins of the TAP's five update flops, which move from the TCK
# tree's leaf buffers to the inverter that clocks the tdo flop, and the wiring of the three clock nets that meet there.
# That wiring lies on Metal2 and Metal3 with Via1 and Via2, which are not held. The one new Via1 of
# clknet_leaf_9__00407_ counts as Metal1 here, but its Metal1 enclosure lies inside the flop's CLK pin, so the Metal1
# mask stays as released (the layer-by-layer GDS comparison of eco/ finds Metal1 equal).
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
except = ["u_core.u_tap.instruction[0]$_DFFE_PN1P_", "u_core.u_tap.instruction[1]$_DFFE_PN0P_",
          "u_core.u_tap.instruction[2]$_DFFE_PN0P_", "u_core.u_tap.instruction[3]$_DFFE_PN0P_",
          "u_core.u_tap.mbist_request$_DFFE_PN0P_", "u_core.u_tap.instruction[0]", "u_core.u_tap.instruction[1]",
          "u_core.u_tap.instruction[2]", "u_core.u_tap.instruction[3]", "u_core.u_tap.mbist_request",
          "clknet_leaf_9__00407_"]
reason = "the instruction register and the MBIST request update on the falling TCK edge (IEEE 1149.1), so their flops take the inverted TCK; the new Via1 of clknet_leaf_9__00407_ lands on Metal1 inside a CLK pin"

# GOALS
# A metal-only change: no cell added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# VIEWS
# The layout is written with the kit's technology LEF, whose generated via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "build/layout/bondpad/trg_bondpad.lef"]

# The bond pad is the project's own (flow/bondpad.py), but no [[macro]]: it is metal alone, so lvs compares its pin
# as a black box with no transistors and drc checks inside it. Listed as a macro it would need a Liberty view and a
# model, and equiv would then find its 72 instances only in the final netlist.


# CORNERS
# The pads' Liberty comes beside the kit's cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# RESETS
# The test modes take every reset pin straight from its pad, so there the raw resets reach ordinary flops.
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset synchronizers are bypassed and the pads drive every reset pin, as scan needs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
reason = "each domain releases its reset through its own two-flop synchronizer"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "the 1PPS pin from the GPS receiver"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "the SPI slave oversamples its pins with the core clock"

# ADC TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_crossing.toggle"]
reason = "the toggle names the holding bank written last"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_crossing.sample_valid"]
reason = "the core accepts vectors only after it has seen the ADC domain leave reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_crossing.bank0", "u_core.u_crossing.bank1"]
reason = "a holding bank is selected and loaded into S0 only under the synchronized toggle, one ADC cycle after its write"

# TAP AND MEMORY TEST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_request"]
reason = "the MBIST request from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy", "u_core.u_mbist.done"]
to = ["u_core.u_tap.u_status_sync.*"]
reason = "busy and done of the memory test, read by the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.done", "u_core.u_mbist.failed", "u_core.u_mbist.first_address", "u_core.u_mbist.first_macro", "u_core.u_mbist.fail_flags"]
reason = "the result is stable before done rises and the TAP captures it only while the synchronized done is high"

# PADS
[[timing.macro_pin]]
name = ["u_pad_e_trigger_threshold/pad", "u_pad_e_trigger_shape/pad", "u_pad_e_interrupt/pad", "u_pad_e_spi_miso/pad", "u_pad_e_tdo/pad"]
reason = "the output pads drive the 10 pF board load, which lies above their Liberty limit but within their delay tables"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
reason = "the scan flops, lockup latches and chain wiring are added after synthesis, and the scan-out multiplexers pass the functional outputs while test_mode is low"

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "lockup latches between the ADC and core clock segments of each scan chain"

# POWER
# The peak is the stimulus of the workload run. The register and trace readout after it, with the ADC clock
# stopped, takes nine tenths of the run and would cut the figure to less than half.
[power]
workload = "test=workload"
from_ns = "stimulus_start_ns"
to_ns = "stimulus_end_ns"

# BENCHES
# The memory test's result with stuck read bits, which only a force inside the SRAM models can make.
[[extra_bench]]
top = "trg_mbist_fault_tb"
files = ["build/eco/src/tb/trg_mbist_fault_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+fault=6:100:5:0", "+fault=6:300:9:0 +second_fault=8:300:9:0", "+fault=2:40:21:1 +second_fault=6:100:5:0"]

# DECKS
# The kit's extra rules run on one core and take over an hour at this die size. A release leaves them out above
# 10,000 cells too, so the main and density rules are run.
[decks]
extra_rules = false
