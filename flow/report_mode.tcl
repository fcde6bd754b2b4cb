source flow/setup.tcl
load_stage 4_place

# One mode's constraints at the slow corner, with ideal clocks and placement parasitics.
set mode $::env(MODE)
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $layout_dir/reports/4_place_$mode.rpt
file delete $report
foreach command {
  {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded}
  {report_wns}
  {report_tns}
  {report_worst_slack -max}
  {report_worst_slack -min}
} {
  tee -append -file $report $command
}
