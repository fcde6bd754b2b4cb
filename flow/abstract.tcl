source flow/setup.tcl
load_stage 6_final

set views_dir $::env(BUILD)/views
set block [ord::get_db_block]

# ABSTRACT
# Every layer in use is blocked over the whole die, since nothing may be routed across a finished chip.
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef

# PIN LIST
# Each bond pad of a port gives one line. Its pad is the nearest pad cell on the port's net, because a supply net
# also reaches the supply pins of every other pad.
proc microns {value} {
  format %.3f [[ord::get_db_block] dbuToMicrons $value]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [string tolower [$bterm getIoType]]
  if {[$net getSigType] in {POWER GROUND}} {
    set direction [string tolower [$net getSigType]]
  }
  set bond_pads {}
  set pad_cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getType] {
      COVER {lappend bond_pads $inst}
      PAD_SPACER {}
      PAD_* {lappend pad_cells $inst}
    }
  }
  if {![llength $bond_pads] || ![llength $pad_cells]} {
    error "port [$bterm getName] has no bond pad or no pad cell on its net"
  }
  foreach bond_pad $bond_pads {
    lassign [center $bond_pad] x y
    set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    set pad ""
    foreach inst $pad_cells {
      lassign [center $inst] pad_x pad_y
      set distance [expr {abs($pad_x - $x) + abs($pad_y - $y)}]
      if {$pad eq "" || $distance < $pad_distance} {
        set pad [$inst getName]
        set pad_distance $distance
      }
    }
    lappend rows [join [list [$bterm getName] $direction $side $pad [microns $x] [microns $y]] \t]
  }
}

set pins [open $views_dir/$::env(DESIGN)_pins.tsv w]
puts $pins [join {port direction side pad x y} \t]
puts $pins [join [lsort -dictionary $rows] \n]
close $pins
