set corners {slow fast}
source flow/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage

# One mode's constraints with propagated clocks, on placement estimates or on the extracted routes.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
} else {
  estimate_parasitics -placement
}

set report $layout_dir/reports/${stage}_$mode.rpt
file delete $report
foreach corner {slow fast} {
  foreach command [list \
    [list report_checks -path_delay max -corner $corner -group_path_count 2 -format full_clock_expanded] \
    [list report_checks -path_delay min -corner $corner -group_path_count 2 -format full_clock_expanded]] {
    tee -append -file $report $command
  }
}

set summary [open $layout_dir/reports/${stage}_$mode.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-8s %-8s %-5s setup %7.3f %9.2f  hold %7.3f %9.2f" $stage $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
