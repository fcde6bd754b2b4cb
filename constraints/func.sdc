set sdc_mode func
source constraints/trg_chip.sdc

# TEST PINS
# Functional mode holds both test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
