source flow/setup.tcl
source flow/scan_lib.tcl
load_stage 3_place1

set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN ENDS
# Scan-in comes from the input pads, scan-out leaves through the A1 pin of each scan-out mux in place of its tie.
set scan_in_pads {pmt1_high_0 pmt2_high_0 pmt3_high_0 pmt1_low_0}
set chain_count [llength $scan_in_pads]
proc only_inst {pattern} {
  set found [insts_matching $pattern]
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  set block [$inst getBlock]
  return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [only_inst u_pad_*_[lindex $scan_in_pads $chain]]
  lappend chain_heads [[$pad findITerm p2c] getNet]
  lappend chain_tails [only_inst u_scan_mux_$chain]
}
set scan_enable [[[only_inst u_pad_*_scan_enable] findITerm p2c] getNet]

# SCAN FLOPS
set adc_fall {}
set adc_rise {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] domain inversions
  lassign [inst_center $inst] x y
  set flop [list $inst $x $y $domain [expr {$inversions % 2 ? "fall" : "rise"}]]
  switch -- "$domain [lindex $flop 4]" {
    "adc_clk fall" { lappend adc_fall $flop }
    "adc_clk rise" { lappend adc_rise $flop }
    "core_clk rise" { lappend core_flops $flop }
    default { error "scan flop [$inst getName] on $domain, [lindex $flop 4] edge, has no place in a chain" }
  }
}
set flop_count [expr {[llength $adc_fall] + [llength $adc_rise] + [llength $core_flops]}]
puts "scan flops: [llength $adc_fall] adc_clk falling, [llength $adc_rise] adc_clk rising, [llength $core_flops] core_clk"

# ADC PART
# Each chain starts at its pad and takes, in turn with the others, the nearest ADC flop left: falling edge first.
set chains {}
set positions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains {}
  set pad_iterm [[only_inst u_pad_*_[lindex $scan_in_pads $chain]] findITerm p2c]
  lappend positions [inst_center [$pad_iterm getInst]]
}
proc take_nearest {pool_name position} {
  upvar $pool_name pool
  lassign $position x y
  set best -1
  set best_distance 1e12
  set index 0
  foreach flop $pool {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $flop
}
foreach pool_name {adc_fall adc_rise} {
  set pool [set $pool_name]
  set chain 0
  while {[llength $pool] > 0} {
    set flop [take_nearest pool [lindex $positions $chain]]
    lset chains $chain [concat [lindex $chains $chain] [list $flop]]
    lset positions $chain [lrange $flop 1 2]
    set chain [expr {($chain + 1) % $chain_count}]
  }
}

# CORE PART
# Core flops are cut into four bands of rows, one for each chain, sized so that every chain gets the same length.
# The chain that starts highest takes the top band. Within a band the order runs east in strips, up and down in turn.
set strip_width 40.0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
set core_left [$block dbuToMicrons [[$block getCoreArea] xMin]]
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts [list $chain [lindex $positions $chain 1]]
}
set by_height [lsort -real -decreasing -index 1 $starts]
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set core_parts {}
set start 0
foreach entry $by_height {
  set chain [lindex $entry 0]
  set size [expr {[lindex $lengths $chain] - [llength [lindex $chains $chain]]}]
  set band [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set keyed [lmap flop $band {
    set strip [expr {int(([lindex $flop 1] - $core_left) / $strip_width)}]
    set height [expr {$strip % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    list $strip $height $flop
  }]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend core_parts $chain [lmap item $keyed {lindex $item 2}]
}

# The memory-test mode flop clears the trace registers while it is 1, so it leads the core part of its chain. A
# flop whose scan enable is stuck at 0 then still loads known values through that clear in the chain test. With the
# mode flop behind it on the same chain, the flop's unknown value would shift into the mode flop and keep both unknown.
foreach chain [dict keys $core_parts] {
  set part [dict get $core_parts $chain]
  set index [lsearch -glob [lmap flop $part {[lindex $flop 0] getName}] u_core.u_mbist.mbist_mode*]
  if {$index > 0} {
    set leader [lindex $part $index]
    dict set core_parts $chain [concat [list $leader] [lreplace $part $index $index]]
    puts "chain $chain: [[lindex $leader 0] getName] leads the core part"
  }
}

# Synchronizer first stages must not end a chain or its ADC part, since the scan-out path or the lockup latch would
# then read a metastable flop, and the crossing check takes that extra load as a broken synchronizer.
proc first_stage {flop} {
  set name [[lindex $flop 0] getName]
  if {[string match *.sync_stage1* $name] || [string match *.release_stage1* $name]} {
    return 1
  }
  set driver [[[lindex $flop 0] findITerm D] getNet]
  if {$driver eq "NULL" || [set output [$driver getFirstOutput]] eq "NULL"} {
    return 1
  }
  set source [$output getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    return 1
  }
  if {[string match sg13g2_*df* $master]} {
    return [expr {[lindex [clock_source [$source findITerm CLK]] 0] ne [lindex $flop 3]}]
  }
  return 0
}

# Both the ADC part, which ends at the lockup latch, and the core part, which ends at the scan-out, end on a
# flop that is not a first stage.
proc end_on_safe_flop {part} {
  set tail_index [expr {[llength $part] - 1}]
  while {$tail_index > 0 && [first_stage [lindex $part $tail_index]]} {
    incr tail_index -1
  }
  return [concat [lreplace $part $tail_index $tail_index] [list [lindex $part $tail_index]]]
}

# STITCH
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set map [open $layout_dir/chains.tsv w]
puts $map "chain\torder\tinstance\tclock\tedge"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_part [end_on_safe_flop [dict get $core_parts $chain]]
  set adc_part [end_on_safe_flop [lindex $chains $chain]]

  set previous_net [lindex $chain_heads $chain]
  set order 0
  foreach flop [concat $adc_part [list lockup] $core_part] {
    if {$flop eq "lockup"} {
      # The latch is open while the last ADC flop's clock is low. It holds that flop's bit for half a cycle past
      # the shift edge, so the first core flop still takes the old bit whatever the skew between the trees.
      set last [lindex $adc_part end 0]
      set latch [odb::dbInst_create $block $lockup_master u_lockup_$chain]
      set tie [odb::dbInst_create $block $tie_high u_lockup_tie_$chain]
      set tie_net [odb::dbNet_create $block u_lockup_reset_$chain]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block u_lockup_q_$chain]
      [$latch findITerm Q] connect $latch_net
      set location [$last getLocation]
      $latch setLocation {*}$location
      $latch setPlacementStatus PLACED
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      puts $map "$chain\t$order\t[$latch getName]\tadc_clk\tlatch"
      set previous_net $latch_net
      incr order
      continue
    }
    lassign $flop inst x y domain edge
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName].scan_q]
      [$inst findITerm Q] connect $previous_net
    }
    puts $map "$chain\t$order\t[$inst getName]\t$domain\t$edge"
    incr order
  }

  set mux [lindex $chain_tails $chain]
  $mux setDoNotTouch 0
  set tie_iterm [[[$mux findITerm A1] getNet] getFirstOutput]
  set old_net [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  if {$tie_iterm ne "NULL" && [string match sg13g2_tie* [[[$tie_iterm getInst] getMaster] getName]]} {
    [$tie_iterm getInst] setDoNotTouch 0
    odb::dbInst_destroy [$tie_iterm getInst]
  }
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  [$mux findITerm A1] connect $previous_net
  $mux setDoNotTouch 1
  puts [format "chain %d: %d ADC flops, lockup, %d core flops, into [$mux getName]" $chain [llength $adc_part] [llength $core_part]]
}
close $map

save_stage 3_scan
