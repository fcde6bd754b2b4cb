set sdc_mode shift
source constraints/trg_chip.sdc

# SCAN ENABLE
set_input_delay -clock core_clk -min 0.0 [get_ports scan_enable]
set_input_delay -clock core_clk -max 10.0 [get_ports scan_enable]

# TEST PINS
# Scan mode holds test_mode high, and scan_enable stays free so that its tree to every scan flop is timed
set_case_analysis 1 [get_ports test_mode]
