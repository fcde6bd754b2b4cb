set corners {slow fast}
source flow/setup.tcl
load_stage 6_final
load_constraints 1

set reports $layout_dir/reports
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults]

# PARASITICS
# Where a sign-off run has left its parasitics (ECO_SPEF_DIR, one file a corner named after its Liberty corner), the
# round starts from them, else from the router's own extraction.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach scene $scenes {
    set corner [string map {shift_ {}} $scene]
    read_spef -corner $scene [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  }
} else {
  extract_parasitics {*}$extraction -for_timing
}
slack_summary "7_eco before"
tee -file $reports/7_eco_before.rpt {report_checks -path_delay min_max -group_path_count 5 -format end}

# REPAIR ROUND
# Fill cells and metal fill come out, so that the repair finds room beside the failing paths and the router sees
# only wires, and go back in after the reroute. With the metal fill in place the router stopped on an internal
# error. Each round is routed and extracted again, and a round that loses slack is taken back.
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -extract_args $extraction \
  -route_args [list -output_drc $reports/7_eco_drc.rpt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
fill_metal

# CHECKS
tee -file $reports/7_eco_checks.rpt {check_placement -verbose}
tee -append -file $reports/7_eco_checks.rpt [list check_antennas -report_file $reports/7_eco_antennas.rpt]
tee -append -file $reports/7_eco_checks.rpt [list detailed_route -check_only -output_drc $reports/7_eco_drc.rpt]

save_stage 7_eco
write_verilog -remove_cells {trg_bondpad sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $layout_dir/7_eco.v

extract_parasitics {*}$extraction -for_timing
slack_summary "7_eco"
