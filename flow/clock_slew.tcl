set corners {typ}
source flow/setup.tcl
load_stage $::env(STAGE)

# Sign-off holds every clock pin to 0.15 ns at the typical corner, so the slew is read there on extracted wires.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing

set report [open $layout_dir/reports/$::env(STAGE)_clock_slew.rpt w]
foreach clock {core_clk adc_clk tck} {
  set worst 0.0
  set worst_pin {}
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"]
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-9s %5d clock pins, slew at most %.3f ns at %s (typical)" $clock [llength $pins] $worst $worst_pin]
}
close $report
