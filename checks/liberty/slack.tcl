# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
read_sdc constraints/$::env(SLACK_MODE).sdc
set_propagated_clock [all_clocks]

# WORST SLACKS
# The timer keeps times in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {abs($setup) > 1e10 || abs($hold) > 1e10} {
  puts "LIBERTY SLACK FAIL: no constrained path"
  exit 1
}
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
puts [format "LIBERTY SLACK %s %s %s setup %.4f hold %.4f" $::env(SLACK_MODE) $::env(SLACK_CORNER) \
  $::env(SLACK_LIBERTY) $setup $hold]
