set corners {slow fast}
source flow/setup.tcl
load_stage 6_route
load_constraints 1

set reports $layout_dir/reports
set block [ord::get_db_block]

# FILL CELLS
# Decap cells break the kit's Metal1 spacing (M1.b), so the rows get plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# METAL FILL
fill_metal

# CHECKS
tee -file $reports/6_final_checks.rpt {check_placement -verbose}
foreach net {VDD VSS} {
  tee -append -file $reports/6_final_checks.rpt [list check_power_grid -net $net]
}
tee -append -file $reports/6_final_checks.rpt [list check_antennas -report_file $reports/6_final_antennas.rpt]
tee -append -file $reports/6_final_checks.rpt [list detailed_route -check_only -output_drc $reports/6_final_drc.rpt]

# AREA AND HOLD CELLS
# Hold repair names its cells hold*. Their share is taken of the standard cells without fill.
set cells [lmap inst [$block getInsts] {
  if {[lsearch -exact {CORE CORE_ANTENNACELL} [[$inst getMaster] getType]] < 0} continue
  set inst
}]
set hold_cells [lmap inst $cells {
  if {![string match hold* [$inst getName]]} continue
  set inst
}]
set area [open $reports/6_final_area.rpt w]
puts $area [format "standard cells  %6d  %10.1f um2" [llength $cells] [cell_area $cells]]
puts $area [format "hold cells      %6d  %10.1f um2  %.2f %%" [llength $hold_cells] [cell_area $hold_cells] \
  [expr {100.0 * [cell_area $hold_cells] / [cell_area $cells]}]]
close $area

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {trg_bondpad sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $layout_dir/6_final.v

# TIMING ON EXTRACTED WIRES
# The port nets' abutment faults are let through, as in routing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
slack_summary "6_final"
