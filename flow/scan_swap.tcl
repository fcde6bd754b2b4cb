# SCAN SWAP
# Every flop on core_clk and adc_clk becomes its scan twin under its own name, before the grid is built.
# SCD and SCE stay open until the chains are stitched after the first placement.
set swapped 0
foreach candidate [scan_candidates $scan_twins] {
  set inst [lindex $candidate 0]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}.unscanned
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}

set scan_area 0.0
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set scan_area [expr {$scan_area + [master_area [$inst getMaster]]}]
  }
}
puts "scan swap: $swapped flops, standard-cell area now [format %.1f $scan_area] um2"

# Flops left out of the chains, by the pad behind their clock: only the TAP's tck may show here.
set unscanned {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    dict incr unscanned [lindex [clock_source [$inst findITerm CLK]] 0]
  }
}
puts "flops left unscanned: $unscanned"
