set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
load_stage 6_final

set views_dir $::env(BUILD)/views
file mkdir $views_dir/work

# FUNCTIONAL CONSTRAINTS
# A driving cell on a port would be counted into every arc of the timing model, so such lines are dropped from the
# stand-alone functional SDC before it is read.
set sdc_file [open $views_dir/$::env(DESIGN)_func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_sdc $views_dir/work/model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] \n]
close $sdc_file
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform's extraction rules hold a single model, so the SPEF of every corner has the same RC. The slow
# corner's SPEF is not the worst case nor the fast one's the best.
source $platform_dir/setRC.tcl
set spef $views_dir/$::env(DESIGN)_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
read_spef $spef

# TIMING MODEL
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
puts [format "views, %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib
