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

# WORST CAPTURE PATHS
# The worst core_clk paths, two to an endpoint, under the capture constraints as sign-off reads them, with the edge at
# every pin. Paths that differ only in a cell's conditional arc pass the same pins with the same edges and are listed
# once, at their worst.
# The slacks read about 0.35 ns worse than sign-off's on the same path, because the kit's Liberty (revision 0.1.4)
# read here gives input capacitance ranges whose upper ends the timer takes for late arrivals. Sign-off reads the flow
# platform's copy (0.1.3), whose ranges are the nominal capacitance.
read_sdc $::env(TIMED_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format full_clock_expanded -path_group core_clk
set period [get_property [get_clocks core_clk] period]
set found [find_timing_paths -path_delay max -path_group core_clk -group_path_count $::env(TIMED_PATH_COUNT) \
  -endpoint_path_count 2 -unique_paths_to_endpoint]
if {![llength $found]} {
  puts "TIMED FAIL: no core_clk path in the capture mode"
  exit 1
}
set paths {}
set seen {}
foreach path $found {
  set start [get_property $path startpoint]
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq $start || [llength $points]} {
      lappend points [list [get_full_name $pin] [expr {[$point edge] eq "^" ? "rise" : "fall"}]]
    }
  }
  if {[llength $points] < 2} {
    puts "TIMED FAIL: the points of the path to [get_full_name [get_property $path endpoint]] do not pass its\
      startpoint [get_full_name $start]"
    exit 1
  }
  if {[dict exists $seen $points]} {
    continue
  }
  dict set seen $points 1
  lappend paths [list [get_property $path slack] [get_full_name [get_cells -of_objects $start]] $points]
}

# REPLAY TIMING
# The SDF holds every arc's own delay, without the derates and the uncertainty, and the simulator takes its maximum
# values on the launch and the capture clock alike. Each path is timed again that way, through its own pins and
# edges, for the spacing of the pulse pair that it needs in the replay.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]
sta::set_analysis_type_cmd single
set out [open $::env(TIMED_OUT) w]
puts $out [format "# worst core_clk capture paths at %.3f ns: slack under the capture constraints, the pair's spacing\
  needed in the replay's delays, then each data pin and its edge" $period]
set number 0
foreach record $paths {
  lassign $record slack instance points
  set through {}
  foreach point [lrange $points 0 end-1] {
    lappend through -[lindex $point 1]_through [get_pins [lindex $point 0]]
  }
  lassign [lindex $points end] end edge
  set replay [lindex [find_timing_paths -path_delay max -from [get_cells $instance] {*}$through \
    -${edge}_to [get_pins $end]] 0]
  if {$replay eq ""} {
    puts "TIMED FAIL: the path from $instance to $end is lost without the derates"
    exit 1
  }
  set need [expr {$period - [get_property $replay slack]}]
  incr number
  puts $out [format "path %d slack %.3f need %.3f" $number $slack $need]
  foreach point $points {
    puts $out [join $point]
  }
  if {$number == 1} {
    set worst [list [lindex $points 0 0] $end $slack $need]
  }
}
close $out
lassign $worst start end slack need
puts [format "TIMED worst capture path %s to %s: slack %.3f ns at %.3f ns, so the pair needs %.3f ns, and %.3f ns in\
  the replay's delays" $start $end $slack $period [expr {$period - $slack}] $need]
