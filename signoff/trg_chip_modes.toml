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

# BOUNDARY SCAN
# The boundary-scan register comes first, so that its observe flops on rst_n, pps and the SPI pins are not taken for
# new synchronizers. The core's registers stand for the output values that the output cells capture, which the scan
# modes take from the chain ends.
[[crossing]]
scheme = "other"
from = ["pmt1_high", "pmt1_low", "pmt2_high", "pmt2_low", "pmt3_high", "pmt3_low", "adc_clk", "core_clk", "rst_n", "pps",
        "spi_sck", "spi_cs_n", "spi_mosi", "u_core.*"]
to = ["u_bsr_*"]
reason = "the boundary-scan cells capture pins and core outputs on tck only in Capture-DR under SAMPLE/PRELOAD or EXTEST, where SAMPLE takes the pins as they come and EXTEST takes values that the tester holds; every wire into them is bounded"

[[crossing]]
scheme = "other"
from = ["u_bsr_*", "u_core.u_tap.extest_select"]
to = ["trigger_threshold", "trigger_shape", "interrupt", "spi_miso"]
reason = "under EXTEST the output pins take the update stages' values, which the board's tester strobes against tck, and the select changes only on an Update-IR or a TAP reset; the wires to the pins are bounded by the tck to core_clk bound"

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
from = ["u_core.u_status_crossing.freeze"]
reason = "the TAP's request to hold the memory test's status word still"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_status_crossing.frozen"]
reason = "the core's answer that the status word stands still"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status_crossing.status_hold"]
reason = "the held status word changes only on the core edge where the answer rises, while the synchronized request is high, and stays still until the TAP has loaded it and a new request arrives; the TAP loads it only while the synchronized answer is high"

# PADS
[[timing.macro_pin]]
name = ["u_pad_e_trigger_threshold/pad", "u_pad_e_trigger_shape/pad", "u_pad_e_interrupt/pad", "u_pad_e_spi_miso/pad", "u_pad_e_tdo/pad"]
reason = "the output pads drive the board loads (10 pF, and 9.6 pF on tdo), which lie above their Liberty limit but within their delay tables"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
reason = "the scan flops, lockup latches and chain wiring are added after synthesis, and the scan-out multiplexers pass the functional outputs while test_mode is low"

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "lockup latches between the ADC and core clock segments of each scan chain"

# BENCHES
# The memory test's result with stuck read bits, which only a force inside the SRAM models can make.
[[extra_bench]]
top = "trg_mbist_fault_tb"
files = ["tb/trg_mbist_fault_tb.sv"]
inc = ["tb"]
plusargs = ["+fault=6:100:5:0", "+fault=6:300:9:0 +second_fault=8:300:9:0", "+fault=2:40:21:1 +second_fault=6:100:5:0",
            "+bridges=0:10:1:0+3:20:2:0+7:30:4:0"]

# DECKS
# The kit's extra rules run on one core and take over an hour at this die size. A release leaves them out above
# 10,000 cells too, so the main and density rules are run.
[decks]
extra_rules = false
