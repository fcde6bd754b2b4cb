set corners {slow fast}
source flow/setup.tcl
load_stage 5_cts
load_constraints 1

set reports $layout_dir/reports

# GLOBAL ROUTE
# Signals and clocks stay on Metal2 to Metal5, Metal1 only reaches pins. Metal2 and Metal3 are derated less than in
# placement, because at 0.65 and 0.5 the SRAM channels ran 2,577 tracks over the derated capacity, most on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Without -allow_congestion the route stops on overflow, and so does the stage.
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary "6_route global route"

# REPAIR ON GLOBAL ROUTES
# The SRAM outputs allow 0.06 pF, which their read registers' wires reach once routed, so limits keep a margin.
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
slack_summary "6_route global route, repaired"

# Setup that still misses by more than 1% of the period will not close in detailed routing. A build in its first
# pass (FIRST_PASS) routes anyway, so that sign-off can show every miss of its outline.
set first_pass [expr {$::env(FIRST_PASS) eq "yes"}]
set setup_miss [worst_slack -max -corner slow]
if {$setup_miss < -0.085} {
  if {!$first_pass} {
    error "setup misses by $setup_miss ns on global routes, detailed routing not started"
  }
  puts "note: setup misses by $setup_miss ns on global routes, routed for the first pass"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_antennas -report_file $reports/6_route_antennas_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Detours in the SRAM channels load a few A_DOUT pins past their 64 fF, which only the routed wires show (80 fF at
# sign-off). One round on extracted wires buffers them and routes the changed nets again.
# Each signal port's net joins the pad and its bond pad by abutment, with no wire, which the extraction takes for an
# open (RCX-0570 on the 54 signal ports). Those faults are let through, and every other net still gets its wires.
# Hold gets 0.12 ns in hand, since 0.1 left one raw-slot path at 0.0997 ns at the fast corner in sign-off. Sign-off's
# extraction gave an A_DOUT net 10% more load than this one (66.2 fF for 59.9), so capacitance keeps 12% in hand.
# The repair ended in an internal error of the router in its third round on one 1.5 layout, after the second had
# been undone. The first round already holds both margins there, so two rounds are the most. On the derivative's
# first layout it stopped in its first round with another internal error (a row index past the last row), so a first
# pass leaves the routed wires unrepaired.
# The same error stopped the combined repair on the 1.5.2 layout, in the design repair that it runs for the A_DOUT
# loads, while repair_design alone on the same extraction buffered those nets. So the limits are repaired first on
# their own and routed again, and the combined repair then mends setup and hold only.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults]
if {!$first_pass} {
  extract_parasitics {*}$extraction
  write_spef $layout_dir/6_route_limits.spef
  read_spef $layout_dir/6_route_limits.spef
  repair_design -cap_margin 12
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
  repair_routed_timing -rounds 2 -setup_margin 0.05 -hold_margin 0.12 -extract_args $extraction -skip_design \
    -route_args [list -output_drc $reports/6_route_drc.rpt]
}

# LIMITS
# Only the output pads' board loads may stay over their limits, since no buffer mends them.
tee -file $reports/6_route_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [open $reports/6_route_limits.rpt]
set over [lsearch -all -inline -regexp [split [read $limits] \n] {VIOLATED}]
close $limits
set inner [lsearch -all -inline -not -regexp $over {^u_pad_[ensw]_\w+/pad }]
if {[llength $inner] > 0 && !$first_pass} {
  error "pins over their limits after routing: [join $inner {; }]"
}
puts "limits after routing: [llength $over] pins over, [llength $inner] of them not on pads"

tee -file $reports/6_route_checks.rpt [list check_antennas -report_file $reports/6_route_antennas.rpt]
tee -append -file $reports/6_route_checks.rpt {check_placement -verbose}

save_stage 6_route
