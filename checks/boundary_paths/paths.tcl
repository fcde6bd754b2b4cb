# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# BOUNDARY PATHS
# One path of each kind that the crossing bounds stand in for: a PMT pin and rst_n into their observe flops, an
# update flop out to a trigger pin, the worst adc_clk to tck path and the tdo enable out to its pin.
set failed 0
proc boundary_path {label args} {
  global failed
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$path eq ""} {
    puts "BOUNDARY PATHS FAIL: no path for $label"
    set failed 1
    return
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap} {*}$args
  puts [format "BOUNDARY PATH %-34s arrival %7.3f ns  required %7.3f ns  slack %7.3f ns" $label \
    $arrival [expr {$arrival + $slack}] $slack]
}

# The fast corner gives the hold along the boundary chain only.
if {$::env(PATHS_CORNER) eq "fast"} {
  set chain [get_pins -of_objects [get_cells {u_bsr_*.capture_shift*}] -filter "direction == input"]
  set path [lindex [find_timing_paths -path_delay min -from [get_cells {u_bsr_*.capture_shift*}] -to $chain] 0]
  if {$path eq ""} {
    puts "BOUNDARY PATHS FAIL: no hold path along the boundary chain"
    exit 1
  }
  set slack [get_property $path slack]
  report_checks -path_delay min -format full_clock_expanded -from [get_cells {u_bsr_*.capture_shift*}] -to $chain
  puts [format "BOUNDARY PATH %-34s hold slack %7.3f ns" "boundary chain, fast" $slack]
  puts "BOUNDARY PATHS DONE"
  exit 0
}

boundary_path "pmt1_high\[0\] to its observe flop" -from [get_ports {pmt1_high[0]}] \
  -to [get_pins -of_objects [get_cells {u_bsr_pmt1_high_0.capture_shift*}] -filter "direction == input"]
boundary_path "rst_n to its observe flop" -from [get_ports rst_n] \
  -to [get_pins -of_objects [get_cells {u_bsr_rst_n.capture_shift*}] -filter "direction == input"]
boundary_path "update flop to trigger_threshold" -from [get_cells {u_bsr_trigger_threshold.update_stage*}] \
  -to [get_ports trigger_threshold]
boundary_path "adc_clk to tck, worst" -from [get_clocks adc_clk] -to [get_clocks tck]
boundary_path "tdo enable to tdo" -through [get_pins u_pad_e_tdo/c2p_en] -to [get_ports tdo]

if {$failed} {
  exit 1
}
puts "BOUNDARY PATHS DONE"
