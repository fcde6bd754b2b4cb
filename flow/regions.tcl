# CAPTURE STRIPS
# Each PMT's capture flops are held in a strip along its pads, so that the pad wires stay short.
set strip_depth 40.0
set keepout_top [expr {$core_bottom + $keepout + $keepout_halo}]
set keepout_right [expr {$core_left + $keepout + $keepout_halo}]

proc pad_span {pattern axis} {
  set low 1e9
  set high -1e9
  foreach pad [insts_matching $pattern] {
    set box [$pad getBBox]
    set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set low [expr {min($low, [$::block dbuToMicrons $center])}]
    set high [expr {max($high, [$::block dbuToMicrons $center])}]
  }
  return [list $low $high]
}

proc fence {name box members} {
  if {[llength $members] == 0} {
    error "region $name would hold no instance"
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {$::block micronsToDbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-14s %4d instances in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] {*}$box]
}

lassign [pad_span u_pad_w_pmt1_* y] low high
fence capture_pmt1 [list $core_left [expr {max($low, $keepout_top)}] [expr {$core_left + $strip_depth}] \
  [expr {min($high, $core_top)}]] [insts_matching u_core.u_capture_pmt1.*]
lassign [pad_span u_pad_n_pmt2_* x] low high
fence capture_pmt2 [list [expr {max($low, $core_left)}] [expr {$core_top - $strip_depth}] \
  [expr {min($high, $core_right)}] $core_top] [insts_matching u_core.u_capture_pmt2.*]
lassign [pad_span u_pad_s_pmt3_* x] low high
fence capture_pmt3 [list [expr {max($low, $keepout_right)}] $core_bottom [expr {min($high, $core_right)}] \
  [expr {$core_bottom + $strip_depth}]] [insts_matching u_core.u_capture_pmt3.*]

