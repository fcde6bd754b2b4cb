set sdc_mode capture
source constraints/trg_chip.sdc

# TEST PINS
# Capture runs at speed with the resets taken straight from rst_n and the chains loading their functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
