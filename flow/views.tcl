set corner $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
read_def $::env(VIEWS_DEF)

set views_dir $::env(VIEWS)
set design $::env(DESIGN)

# FUNCTIONAL CONSTRAINTS
# A driving cell on a port would be counted into every arc of the timing model, so such lines are dropped from the
# stand-alone functional SDC before it is read.
set sdc_file [open $views_dir/${design}_func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_sdc $views_dir/work/model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] \n]
close $sdc_file
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The corner's SPEF is the common extraction with its capacitance unit scaled. Resistance is the same at every
# corner, as in sign-off.
set cap_scale $::env(CAP_SCALE)
set raw [open $views_dir/work/$design.spef]
set spef $views_dir/${design}_$corner.spef
set out [open $spef w]
set scaled 0
while {[gets $raw line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    if {$line ne "*C_UNIT 1 PF"} {
      error "extraction wrote '$line', and the scale needs 1 PF"
    }
    puts $out "*C_UNIT $cap_scale PF"
    set scaled 1
    break
  }
  puts $out $line
}
if {!$scaled} {
  error "no *C_UNIT line in $views_dir/work/$design.spef"
}
fcopy $raw $out
close $raw
close $out
read_spef $spef
report_parasitic_annotation

# TIMING MODEL
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
puts [format "views, %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
