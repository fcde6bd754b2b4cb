set corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_START)
load_constraints 1

set block [ord::get_db_block]
set eco_dir $::env(ECO_LAYOUT)
set reports $eco_dir/reports
file mkdir $reports
set step $::env(ECO_STEP)
set record [open $reports/8_eco_$step.txt w]

proc note {text} {
  puts $text
  puts $::record $text
  flush $::record
}

proc microns {value} {
  return [$::block dbuToMicrons $value]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc null {object} {
  return [expr {$object eq {} || $object eq "NULL"}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc sta_pin {iterm} {
  return [get_pins -hierarchical "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# TCK TREE
# A net belongs to the tree if buffers or inverters alone lead from it back to the TCK pad's core output.
set tck_pad [[lindex [[[$block findBTerm tck] getNet] getITerms] 0] getInst]
set tck_root [[$tck_pad findITerm p2c] getNet]

proc in_tck_tree {net} {
  for {set level 0} {$level < 12} {incr level} {
    if {$net eq $::tck_root} {
      return 1
    }
    set driver [driver_inst $net]
    if {[null $driver] || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[input_iterm $driver] getNet]
  }
  return 0
}

# START
# The stage runs only on the released database: its digest was checked before this script started.
set start_insts [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
note "start: [file tail $::env(ECO_START)], $start_insts instances, $start_nets nets"

# UPDATE FLOPS
set update_flops [lmap inst [$block getInsts] {
  if {![regexp {^u_core\.u_tap\.(instruction\\?\[[0-3]\\?\]|mbist_request)\$} [$inst getName]]} continue
  set inst
}]
if {[llength $update_flops] != 5} {
  error "expected the four instruction flops and the request flop, found [llength $update_flops]"
}
foreach flop $update_flops {
  set net [[$flop findITerm CLK] getNet]
  if {![in_tck_tree $net]} {
    error "[$flop getName] is not clocked from the TCK tree ([$net getName])"
  }
  note [format "update flop %-40s %s  clock %s  at (%.2f, %.2f)" [$flop getName] [[$flop getMaster] getName] \
    [$net getName] {*}[inst_center $flop]]
}
set flops_center [list 0.0 0.0]
foreach flop $update_flops {
  lassign [inst_center $flop] x y
  set flops_center [list [expr {[lindex $flops_center 0] + $x / 5.0}] [expr {[lindex $flops_center 1] + $y / 5.0}]]
}

# TDO FLOP AND ITS INVERTER
set tdo_pad [[lindex [[[$block findBTerm tdo] getNet] getITerms] 0] getInst]
set tdo_flop [driver_inst [[$tdo_pad findITerm c2p] getNet]]
set tdo_clock [[$tdo_flop findITerm CLK] getNet]
set tdo_inverter [driver_inst $tdo_clock]
if {![string match sg13g2_inv_* [[$tdo_inverter getMaster] getName]] || ![in_tck_tree [[input_iterm $tdo_inverter] getNet]]} {
  error "[$tdo_flop getName] is not clocked by an inverter on the TCK tree"
}
note [format "tdo flop %s, clocked by %s %s on %s" [$tdo_flop getName] [$tdo_inverter getName] \
  [[$tdo_inverter getMaster] getName] [$tdo_clock getName]]

# SPARE INVERTERS
# The nearest cluster with a free inverter; its input would join the update flops' TCK net with the nearest driver.
set spare_inverters [lmap inst [$block getInsts] {
  if {![regexp {^spare_c\d+_inv_\d+$} [$inst getName]]} continue
  if {![string match spare_c*_lo_* [[[input_iterm $inst] getNet] getName]]} continue
  set inst
}]
set nearest_spare [lindex [lsort -real -index 1 [lmap inst $spare_inverters {
  list $inst [distance [inst_center $inst] $flops_center]
}]] 0 0]
regexp {^(spare_c\d+)_} [$nearest_spare getName] -> nearest_cluster
set spare_candidates [lmap inst $spare_inverters {
  if {![string match ${nearest_cluster}_* [$inst getName]]} continue
  set inst
}]
note [format "nearest spare cluster %s, %.1f um from the update flops: %s" $nearest_cluster \
  [distance [inst_center $nearest_spare] $flops_center] [lmap inst $spare_candidates {$inst getName}]]

# CANDIDATES
# Each source is tried in a session of its own (ECO_STEP trial) on the placed netlist with estimated wires: the update
# flops move onto its output, and the slew at the new sinks and the clock skew over every sink of the falling edge
# (tdo flop included) are read at the slow corner. That session writes only its choice, so the trials leave no trace
# on the database that the change is made on (ECO_STEP apply).
proc tck_sources_of {spare} {
  set best {}
  foreach flop $::update_flops {
    set net [[$flop findITerm CLK] getNet]
    set gap [distance [inst_center [driver_inst $net]] [inst_center $spare]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  return [lindex $best 0]
}

# The spares and their tie nets are dont_touch, so the mark is lifted for the move and then restored.
proc connect {net iterm} {
  set pin [sta_pin $iterm]
  set old [$iterm getNet]
  if {![null $old]} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    disconnect_pin [get_nets -of_objects $pin] $pin
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  connect_pin [get_nets [$net getName]] $pin
  $net setDoNotTouch $held
}

proc apply_source {source} {
  set moves {}
  if {[string match spare_* [$source getName]]} {
    $source setDoNotTouch 0
    set input [input_iterm $source]
    lappend moves [list $input [$input getNet]]
    connect [tck_sources_of $source] $input
    set output [$source findITerm Y]
    set net [$output getNet]
    if {[null $net]} {
      make_net eco_tck_n
      set net [$::block findNet eco_tck_n]
      connect_pin [get_nets eco_tck_n] [sta_pin $output]
    }
  } else {
    set net [[$source findITerm Y] getNet]
  }
  foreach flop $::update_flops {
    set clock [$flop findITerm CLK]
    lappend moves [list $clock [$clock getNet]]
    connect $net $clock
  }
  return $moves
}

proc undo_moves {moves source} {
  foreach move [lreverse $moves] {
    lassign $move iterm net
    connect $net $iterm
  }
  if {[string match spare_* [$source getName]]} {
    set output [$source findITerm Y]
    disconnect_pin [get_nets eco_tck_n] [sta_pin $output]
    delete_net [get_nets eco_tck_n]
    $source setDoNotTouch 1
  }
}

proc clock_figures {} {
  set sinks [concat $::update_flops [list $::tdo_flop]]
  set slews [lmap flop $::update_flops {get_property [sta_pin [$flop findITerm CLK]] slew_max}]
  set arrivals [lmap flop $sinks {get_property [sta_pin [$flop findITerm CLK]] arrival_max_rise}]
  return [list [tcl::mathfunc::max {*}$slews] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

if {$step eq "trial"} {
  set trials {}
  foreach source [concat [list $tdo_inverter] $spare_candidates] {
    set moves [apply_source $source]
    estimate_parasitics -placement
    lassign [clock_figures] slew skew latency
    lappend trials [list $source $slew $skew]
    note [format "candidate %-22s %-14s slew %.3f ns at the new sinks, falling-edge skew %.3f ns, latency %.3f ns" \
      [$source getName] [[$source getMaster] getName] $slew $skew [expr {$latency - 50.0}]]
    undo_moves $moves $source
  }

  # CHOICE
  # Sign-off holds every clock pin to 0.15 ns, and the slow corner read here is the harsher one. Of the candidates
  # within it the lowest skew over the falling-edge sinks wins, because the instruction feeds the request and tdo
  # flops on that edge. On a tie the tdo inverter is kept, since a spare also adds a sink to the TCK tree.
  set clock_slew_limit 0.15
  set fitting [lmap trial $trials {
    if {[lindex $trial 1] > $clock_slew_limit} continue
    set trial
  }]
  if {$fitting eq {}} {
    error "no source keeps the new sinks within $clock_slew_limit ns"
  }
  set chosen [lindex [lsort -real -index 2 $fitting] 0 0]
  note "chosen source: [$chosen getName], lowest falling-edge skew of the candidates within $clock_slew_limit ns slew"
  set choice [open $eco_dir/source.txt w]
  puts $choice [$chosen getName]
  close $choice
  close $record
  exit
}

set chosen [$block findInst [string trim [read [open $eco_dir/source.txt]]]]
if {[null $chosen]} {
  error "the source chosen by the trial is not in the database"
}
note "source from the trial: [$chosen getName]"

# CHANGE
# Routes of the nets that change are removed, the update flops move onto the chosen source, and the global router
# gives the changed nets new guides. They are all clock nets, which keep to Metal2 and Metal3 so that the masks above
# stay as released. Signal nets keep the top layer of routing, because the detailed router routes anew every net that
# has wire above its top layer.
set before_nets {}
foreach flop $update_flops {
  lappend before_nets [[$flop findITerm CLK] getNet]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal3
global_route -start_incremental
set moves [apply_source $chosen]
set eco_nets [lsort -unique [concat $before_nets [list [[$chosen findITerm Y] getNet]] \
  [lmap move $moves {lindex $move 1}]]]
foreach net $eco_nets {
  set wire [$net getWire]
  if {![null $wire]} {
    odb::dbWire_destroy $wire
  }
  note "net [$net getName]: [llength [$net getITerms]] pins, wires removed"
}
global_route -end_incremental
foreach flop $update_flops {
  note [format "moved %s to %s" [$flop getName] [[[$flop findITerm CLK] getNet] getName]]
}

# METAL FILL NEAR THE CHANGE
# Fill on Metal2 and Metal3 comes out of a box round the changed nets' pins, and only there is it drawn again after
# routing. The rest of the fill, and every other layer, stays as released. The box is held inside the core, because
# the GDS keeps Activ and GatPoly fill clear of the core fill's outline.
set eco_layers {Metal2 Metal3}
set margin [$block micronsToDbu 15.0]
set xs {}
set ys {}
foreach net $eco_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set fill_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set core [$block getCoreArea]
set fill_box [list [expr {max([lindex $fill_box 0], [$core xMin])}] [expr {max([lindex $fill_box 1], [$core yMin])}] \
  [expr {min([lindex $fill_box 2], [$core xMax])}] [expr {min([lindex $fill_box 3], [$core yMax])}]]
lassign $fill_box box_left box_bottom box_right box_top
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {![$blockage isSoft] && [$keepout xMin] < $box_right && $box_left < [$keepout xMax] &&
      [$keepout yMin] < $box_top && $box_bottom < [$keepout yMax]} {
    error "the fill box of the change overlaps the keep-out"
  }
}
set removed 0
foreach fill [$block getFills] {
  if {[lsearch -exact $eco_layers [[$fill getTechLayer] getName]] < 0} continue
  set rect [$fill getRect]
  if {[$rect xMax] <= $box_left || [$rect xMin] >= $box_right || [$rect yMax] <= $box_bottom ||
      [$rect yMin] >= $box_top} continue
  odb::dbFill_destroy $fill
  incr removed
}
note [format "fill box (%.2f, %.2f) to (%.2f, %.2f) um: %d fill shapes on %s removed" \
  {*}[lmap value $fill_box {microns $value}] $removed [join $eco_layers {, }]]

# DETAILED ROUTE
detailed_route -output_drc $reports/8_eco_route_drc.rpt -verbose 1

# FILL
density_fill -rules $::env(ECO_FILL_RULES) -area [lmap value $fill_box {microns $value}]

# CHECKS
tee -file $reports/8_eco_checks.rpt {check_placement -verbose}
tee -append -file $reports/8_eco_checks.rpt [list check_antennas -report_file $reports/8_eco_antennas.rpt]
tee -append -file $reports/8_eco_checks.rpt [list detailed_route -check_only -output_drc $reports/8_eco_drc.rpt]
if {[llength [$block getInsts]] != $start_insts} {
  error "instances: [llength [$block getInsts]] after the change, $start_insts before"
}

# The database and DEF are written before extraction, as at the final stage.
write_db $eco_dir/8_eco.odb
write_def $eco_dir/8_eco.def
write_verilog -remove_cells {trg_bondpad sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $eco_dir/8_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
slack_summary "8_eco"
lassign [clock_figures] slew skew latency
note [format "extracted: slew %.3f ns at the new sinks, falling-edge skew %.3f ns, latency %.3f ns (slow)" \
  $slew $skew [expr {$latency - 50.0}]]
close $record
