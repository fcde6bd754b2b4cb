source flow/setup.tcl
load_stage 3_scan
load_constraints

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# REPAIR
# The scan_enable net reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# REPORTS
set reports $layout_dir/reports
tee -file $reports/4_place_checks.rpt {check_placement -verbose}
foreach net {VDD VSS} {
  tee -append -file $reports/4_place_checks.rpt [list check_power_grid -net $net]
}
tee -file $reports/4_place_check_setup.rpt {check_setup -verbose}
set timing_report $reports/4_place_timing.rpt
file delete $timing_report
foreach command {
  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
  {report_wns}
  {report_tns}
  {report_design_area}
} {
  tee -append -file $timing_report $command
}

save_stage 4_place
write_verilog -remove_cells {trg_bondpad sg13g2_Corner sg13g2_Filler*} $layout_dir/4_place.v
