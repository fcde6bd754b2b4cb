set corners {slow fast}
source flow/setup.tcl
load_stage 4_place
load_constraints

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The macros' clock pins leave the core clock net before the tree is built, so that they are not balanced with the
# registers. They get their own early branch once the register tree stands.
set srams [lsort [lmap inst [insts_matching *.u_sram.g_macro.u_macro] {$inst getName}]]
set sram_clock_pins {}
foreach name $srams {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [[$block findInst $name] findITerm $pin]
    set core_clock_net [$iterm getNet]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
puts "SRAM clock pins off net [$core_clock_net getName]: [llength $sram_clock_pins]"

# CLOCK OBSERVE BUFFERS
# The boundary-scan buffers on the clock pad nets drive data pins only, but the tree builder takes every load of a
# clock net for a sink and hangs it on a leaf. They leave their nets while the trees are built and return to the pad
# nets after.
set observe_pins {}
foreach inst [insts_matching u_bsr_*_clk_buffer] {
  set iterm [$inst findITerm A]
  lappend observe_pins $iterm [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
}

# REGISTER TREES
# The kit's cells allow a fanout of 8, which binds the leaves of the tree too. The leaf slew of 0.25 ns at the slow
# corner keeps the clock pins under 0.15 ns at the typical one.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
  -max_slew 0.25 -max_skew 0.3 -apply_ndr none
foreach {iterm net} $observe_pins {
  $iterm connect $net
  [$iterm getInst] setDoNotTouch 1
  puts "clock observe buffer [[$iterm getInst] getName] back on pad net [$net getName]"
}

# EARLY SRAM BRANCH
# The branch starts at the pad, runs in repeaters to the middle of the SRAM farm and splits there into one buffer
# for each column and one beside each macro, which drives its A_CLK and A_BIST_CLK alone.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [$::block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [$::block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [$::block micronsToDbu $x] [$::block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

set core [$block getCoreArea]
set core_top [$block dbuToMicrons [$core yMax]]
lassign [pin_center [$core_clock_net getFirstOutput]] pad_x
set root_net [clock_buffer u_sram_clock_root sg13g2_buf_16 $core_clock_net $pad_x [expr {$core_top - 10.0}]]

set columns {}
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns [format %.0f $x] [list $iterm $x $y]
}
set column_x [lmap key [dict keys $columns] {expr {$key - 20.0}}]
set farm_x [expr {([tcl::mathfunc::min {*}$column_x] + [tcl::mathfunc::max {*}$column_x]) / 2}]
set farm_y 0.0
foreach {key pins} $columns {
  foreach pin $pins {
    set farm_y [expr {$farm_y + [lindex $pin 2] / [llength $sram_clock_pins]}]
  }
}

# Trunk repeaters stand at most 400 um apart on the way down from the pad. Fewer would slow the edges, and more
# would eat the lead.
set trunk_net $root_net
set trunk_length [expr {abs($farm_x - $pad_x) + abs($core_top - $farm_y)}]
set trunk_steps [expr {int(ceil($trunk_length / 400.0))}]
for {set step 1} {$step <= $trunk_steps} {incr step} {
  set share [expr {double($step) / $trunk_steps}]
  set x [expr {$pad_x + $share * ($farm_x - $pad_x)}]
  set y [expr {$core_top - 10.0 + $share * ($farm_y - $core_top + 10.0)}]
  set trunk_net [clock_buffer u_sram_clock_trunk_$step sg13g2_buf_16 $trunk_net $x $y]
}

set column 0
foreach {key pins} $columns {
  set column_net [clock_buffer u_sram_clock_column_$column sg13g2_buf_8 $trunk_net [expr {$key - 20.0}] $farm_y]
  set macros {}
  foreach pin $pins {
    dict lappend macros [[[lindex $pin 0] getInst] getName] $pin
  }
  foreach {macro macro_pins} $macros {
    lassign [lindex $macro_pins 0] iterm x y
    set leaf_name u_sram_clock_leaf_[llength [insts_matching u_sram_clock_leaf_*]]
    set leaf_net [clock_buffer $leaf_name sg13g2_buf_4 $column_net [expr {$x - 12.0}] $y]
    foreach pin $macro_pins {
      [lindex $pin 0] connect $leaf_net
    }
  }
  incr column
}
detailed_placement
set branch [insts_matching u_sram_clock_*]
set_dont_touch [lmap inst $branch {$inst getName}]
puts "SRAM branch: [llength $branch] buffers, $trunk_steps trunk repeaters"

# TIMING AFTER THE TREE
load_constraints 1
estimate_parasitics -placement

# REGISTER TREE DELAY
# The register tree alone leaves the SRAM branch about 0.83 ns ahead at the slow corner. The rest of the lead comes
# from repeaters between the pad and the register tree's root, added one at a time until the read registers are
# clocked at least 0.95 ns after their macros.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc sram_lead {} {
  set sram [mean_arrival [get_pins *.u_sram.g_macro.u_macro/A_CLK]]
  set read [mean_arrival [get_pins -of_objects [get_cells *.u_sram.read_data*] -filter "name==CLK"]]
  return [list [expr {$read - $sram}] $sram $read]
}

# The register tree's root is the load on the pad net that clocks registers. The boundary-scan observe buffer on the
# same net drives only a data pin, and a pick by place in the pin list could take it instead.
proc register_clock_pins {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set output X }
      sg13g2_inv_* { set output Y }
      sg13g2_*lgcp_* { set output [expr {$pin eq "CLK" ? "GCLK" : ""}] }
      default { set output [expr {$pin eq "CLK" ? "sink" : ""}] }
    }
    if {$output eq "sink"} {
      incr count
    } elseif {$output ne "" && $depth < 32} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        incr count [register_clock_pins $next [expr {$depth + 1}]]
      }
    }
  }
  return $count
}

set root_pin {}
set root_sinks 0
foreach iterm [$core_clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "u_sram_clock_root"} {
    continue
  }
  set inst [$iterm getInst]
  set output [lindex [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }] 0]
  set sinks [expr {$output eq "" ? 0 : [register_clock_pins [[$inst findITerm $output] getNet] 0]}]
  puts "core clock pad net load [$inst getName]/[[$iterm getMTerm] getName]: $sinks register clock pins"
  if {$sinks > $root_sinks} {
    set root_pin [$inst getName]/[[$iterm getMTerm] getName]
    set root_sinks $sinks
  }
}
if {$root_pin eq {}} {
  error "no load on the core clock pad net reaches a register clock pin"
}
puts "register tree root: $root_pin with $root_sinks register clock pins"
lassign [pin_center [$core_clock_net getFirstOutput]] root_x
set delay_stages 0
while {[lindex [sram_lead] 0] < 0.95} {
  if {[incr delay_stages] > 16} {
    error "the SRAM clock lead stays at [lindex [sram_lead] 0] ns after 16 delay stages"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $root_pin -location [list $root_x [expr {$core_top - 20.0}]] \
    -buffer_name u_core_clock_delay_$delay_stages -net_name core_clock_delay_$delay_stages
  estimate_parasitics -placement
}
detailed_placement
set_dont_touch [lmap inst [insts_matching u_core_clock_delay_*] {$inst getName}]
estimate_parasitics -placement

# ADC CAPTURE BALANCE
# The ADC clock pad passes a falling edge about 1.2 ns later than a rising one at the slow corner, so the capture flops
# of bits 11..6, on the falling edge, trail those of bits 5..0 by about as much, and the capture registers spread
# round their mean by more than half of it. The rising-edge capture flops get one buffer at a time on their leaf
# nets until the two groups' mean arrivals lie within 0.5 ns. Their hold from the ADC pins has over 1 ns in hand.
# The buffers are of size 4: with size 2 the last one gave its flops 170 ps of clock slew at the typical corner.
# The arrival property takes the latest over both modes, and the shift mode's slower clock has the later falling edge.
set adc_half_period 0.0
foreach mode {shift flow} {
  set_mode $mode
  set adc_half_period [expr {max($adc_half_period, [get_property [get_clocks adc_clk] period] / 2.0)}]
}
set rise_capture [get_pins u_core.u_capture_pmt*.sample_*/CLK]
set fall_capture [get_pins u_core.u_capture_pmt*.upper_*/CLK]
proc capture_gap {} {
  return [expr {[mean_arrival $::fall_capture] - $::adc_half_period - [mean_arrival $::rise_capture]}]
}
set capture_gap_before [capture_gap]
set capture_stages 0
while {[capture_gap] > 0.5} {
  if {[incr capture_stages] > 8} {
    error "the ADC capture groups stay [capture_gap] ns apart after 8 stages"
  }
  set leaves {}
  foreach pin $rise_capture {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set leaf 0
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name u_adc_capture_delay_${capture_stages}_$leaf \
      -net_name adc_capture_delay_${capture_stages}_$leaf
    incr leaf
  }
  estimate_parasitics -placement
}
detailed_placement
set_dont_touch [lmap inst [insts_matching u_adc_capture_delay_*] {$inst getName}]
estimate_parasitics -placement
puts [format "ADC capture groups %.3f ns apart before, %.3f ns after %d buffer stages (slow)" \
  $capture_gap_before [capture_gap] $capture_stages]

set sram_slew [tcl::mathfunc::max {*}[lmap pin [get_pins *.u_sram.g_macro.u_macro/A*CLK] {get_property $pin slew_max_rise}]]
lassign [sram_lead] lead sram_latency read_latency
puts [format "SRAM clock at %.3f ns, read registers at %.3f ns: lead %.3f ns with %d delay stages, SRAM clock slew at most %.3f ns (slow)" \
  $sram_latency $read_latency $lead $delay_stages $sram_slew]
set reports $layout_dir/reports
tee -file $reports/5_cts_clocks.rpt {report_clock_latency -corner slow}
tee -append -file $reports/5_cts_clocks.rpt {report_clock_skew -corner slow}
slack_summary "5_cts before repair"

# SCAN ENABLE
# Placement gave scan_enable its buffer tree. Its largest fanout is checked here, since every scan flop hangs on it.
set scan_enable_net [[[lindex [insts_matching u_pad_*_scan_enable] 0] findITerm p2c] getNet]
set tree_nets [list $scan_enable_net]
set tree_buffers 0
set largest_fanout 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set output X }
      sg13g2_inv_* { set output Y }
      default { continue }
    }
    incr tree_buffers
    lappend tree_nets [[$inst findITerm $output] getNet]
  }
  set largest_fanout [expr {max($largest_fanout, $loads)}]
}
puts "scan_enable tree: $tree_buffers buffers, largest fanout $largest_fanout"

# REPAIR
# The SRAM outputs allow 0.06 pF, which their read registers' wires reach once routed, so limits keep a margin.
# Hold is repaired at both corners with 0.1 ns in hand, which the SRAM inputs need at sign-off.
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
detailed_placement
estimate_parasitics -placement
slack_summary "5_cts"
tee -file $reports/5_cts_checks.rpt {check_placement -verbose}
tee -file $reports/5_cts_area.rpt {report_design_area}

save_stage 5_cts
