kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "capture", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["core_clk", "adc_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

# The tri-state pad's tables end at 10 pF of net capacitance, its own pin included, so the board gets 9.6 pF.
[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 40.0]
load_ff = 9600
against = "pin"

[[timing.port]]
name = "pmt*"
modes = ["func", "capture", "mbist"]
input_ns = [1.5, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["trigger_threshold", "trigger_shape", "interrupt", "spi_miso"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, -3.49]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["pmt*", "scan_enable"]
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["trigger_threshold", "trigger_shape", "interrupt", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 28.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_cycles_per_vector"
max = 2.94

[[goal]]
figure = "die_area_um2"
max = 5750404

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = "stimulus_start_ns"
to_ns = "stimulus_end_ns"

[[goal]]
figure = "power_mw"
max = 39.9
