set sdc_mode mbist
source constraints/trg_chip.sdc

# TEST PINS
# The memory test runs with both test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# MEMORY TEST
# The BIST enable flop is held high, so the SRAMs are timed through their BIST ports alone
set_case_analysis 1 [get_pins u_core.u_mbist.sram_bist_en*/Q]
