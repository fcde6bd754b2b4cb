# CLOCKS
if {$sdc_mode eq "shift"} {
    # The tester drives both clocks from one source in phase, so the lockup latches between them are timed
    create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
    create_clock -name adc_clk -period 40.0 -waveform {0 20} [get_ports adc_clk]
} else {
    create_clock -name core_clk -period 8.51 [get_ports core_clk]
    create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
}
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
# Every input has a pad, so the board's edge rate is given at the pin and no driving cell is named.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
# The tri-state pad's tables end at 10 pF of net capacitance with its own pin included, so the board rule gives tdo
# 9.6 pF.
set_load 9.6 [get_ports tdo]

# ADC DATA
set adc_data [get_ports {pmt1_high[*] pmt1_low[*] pmt2_high[*] pmt2_low[*] pmt3_high[*] pmt3_low[*]}]
if {$sdc_mode eq "shift"} {
    set_input_delay -clock adc_clk -min 0.0 $adc_data
    set_input_delay -clock adc_clk -max 10.0 $adc_data
} else {
    set_input_delay -clock adc_clk -min 1.5 $adc_data
    set_input_delay -clock adc_clk -max 4.5 $adc_data
    set_input_delay -clock adc_clk -clock_fall -min 1.5 -add_delay $adc_data
    set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_data
}

# CORE OUTPUTS
set core_outputs [get_ports {trigger_threshold trigger_shape interrupt spi_miso}]
if {$sdc_mode eq "shift"} {
    set_output_delay -clock core_clk -min 0.0 $core_outputs
    set_output_delay -clock core_clk -max 28.0 $core_outputs
} else {
    set_output_delay -clock core_clk -min 0.0 $core_outputs
    set_output_delay -clock core_clk -max -3.49 $core_outputs
}

# JTAG
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
set_output_delay -clock tck -max 40.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rst_n trst_n pps spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock core_clk 0.0 [get_ports {rst_n pps spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock tck 0.0 [get_ports trst_n]
# These pins only reach synchronizer first stages and reset pins, so their wire is bounded and hold is not checked.
# The arrivals above only mark the pins as timed, since the bound replaces their setup check.
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CROSSINGS
# The holding banks are loaded into S0 17 ns after their write at the earliest, under a toggle that passes a
# two-flop synchronizer, as does the ADC domain's reset release. Only the wires into the core domain are bounded.
if {$sdc_mode ne "shift"} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
}

# The boundary-scan register samples the ADC pins on tck only in Capture-DR, where SAMPLE takes them as they come and
# EXTEST takes values that the tester holds. Only the wire from each pin to its observe flop is bounded, as into the
# core domain, which puts every PMT pin within 3.5 ns of its ADC window at its observe flop. In shift mode the pins
# carry the tester's 10 ns of input delay and keep the period check, and the TAP is held in reset there.
if {$sdc_mode ne "shift"} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks tck]
}
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks tck]

# The MBIST request reaches the core through a two-flop synchronizer. The status word reaches the TAP under a
# four-phase handshake whose request and answer pass two-flop synchronizers, and the core holds the word still while
# the TAP loads it. Only the wires between the two domains are bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
