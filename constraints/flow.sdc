set sdc_mode func
source constraints/trg_chip.sdc

# TEST PINS
# The layout stages leave both test pins free, so that scan paths get their hold repair too. Both pins are static
# while the clocks run at speed and reach the core and ADC domains alike, so only their wire is bounded here, and the
# arrival on the core clock only marks them as timed. The shift mode times scan_enable against its tester budget.
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_enable}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {test_mode scan_enable}]
set_false_path -hold -from [get_ports {test_mode scan_enable}]
