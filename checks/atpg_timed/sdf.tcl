# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $::env(TIMED_DEF)
read_spef $::env(TIMED_SPEF)

# SLOW-CORNER DELAYS
# The delays are written under the flow constraints, which leave both test pins free, so that the shift paths and the
# scan_enable tree keep their arcs and slews.
if {$::env(TIMED_STEP) eq "sdf"} {
  read_sdc $::env(TIMED_SDC)
  set_propagated_clock [all_clocks]
  write_sdf -divider / -digits 4 -no_timestamp $::env(TIMED_OUT)
  puts "TIMED SDF $::env(TIMED_OUT)"
  exit 0
}

# WORST CAPTURE PATH
read_sdc $::env(TIMED_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format full_clock_expanded -path_group core_clk
set path [lindex [find_timing_paths -path_delay max -path_group core_clk] 0]
if {$path eq ""} {
  puts "TIMED FAIL: no core_clk path in the capture mode"
  exit 1
}
set slack [get_property $path slack]
set period [get_property [get_clocks core_clk] period]
set start [get_full_name [get_property $path startpoint]]
set out [open $::env(TIMED_OUT) w]
puts $out [format "# data pins of the worst capture path, slack %.3f ns at %.3f ns" $slack $period]
set data 0
foreach point [get_property $path points] {
  set pin [get_full_name [get_property $point pin]]
  if {$pin eq $start} {
    set data 1
  }
  if {$data} {
    puts $out $pin
  }
}
close $out
if {!$data} {
  puts "TIMED FAIL: the path's points do not pass its startpoint $start"
  exit 1
}
puts [format "TIMED worst capture path %s to %s: slack %.3f ns at %.3f ns, so the pair needs %.3f ns" $start \
  [get_full_name [get_property $path endpoint]] $slack $period [expr {$period - $slack}]]
