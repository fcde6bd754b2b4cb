source flow/setup.tcl
read_def $::env(VIEWS_DEF)

set views_dir $::env(VIEWS)
set block [ord::get_db_block]

# ABSTRACT
# Every layer in use is blocked over the whole die, since nothing may be routed across a finished chip.
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef

# PIN LIST
# A bond pad's own pin names the port or supply net that is bonded there. The pad cell beside it is the nearest one,
# since every pad cell also reaches the four supply nets by abutment.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bond_pads {}
set pad_cells {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    COVER* {lappend bond_pads $inst}
    PAD_SPACER {}
    PAD_AREAIO {}
    PAD* {lappend pad_cells $inst}
  }
}
puts "pin list: [llength $bond_pads] bond pads, [llength $pad_cells] pad cells"

set die [$block getDieArea]
set rows {}
set paired {}
foreach bond_pad $bond_pads {
  lassign [center $bond_pad] x y
  set iterms [$bond_pad getITerms]
  if {[llength $iterms] != 1 || [set net [[lindex $iterms 0] getNet]] eq "NULL"} {
    error "bond pad [$bond_pad getName] has no single connected pin"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "net [$net getName] of bond pad [$bond_pad getName] has [llength $bterms] ports"
  }
  set port [[lindex $bterms 0] getName]
  set direction [string tolower [[lindex $bterms 0] getIoType]]
  if {[$net getSigType] in {POWER GROUND}} {
    set direction [string tolower [$net getSigType]]
  }

  set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]

  # The opening, where the wire is bonded, fills the square at the bond pad's outer end, beyond its TopMetal2 exit.
  set box [$bond_pad getBBox]
  set exit_length [expr {abs([$box dx] - [$box dy]) / 2}]
  switch $side {
    west {set x [expr {$x - $exit_length}]}
    east {set x [expr {$x + $exit_length}]}
    south {set y [expr {$y - $exit_length}]}
    north {set y [expr {$y + $exit_length}]}
  }
  set along [expr {$side in {west east} ? $y : $x}]

  set pad ""
  foreach inst $pad_cells {
    lassign [center $inst] pad_x pad_y
    set distance [expr {abs($pad_x - $x) + abs($pad_y - $y)}]
    if {$pad eq "" || $distance < $pad_distance} {
      set pad $inst
      set pad_distance $distance
    }
  }
  if {[dict exists $paired [$pad getName]]} {
    error "bond pads [dict get $paired [$pad getName]] and [$bond_pad getName] both sit at pad [$pad getName]"
  }
  dict set paired [$pad getName] [$bond_pad getName]
  lappend rows [list $side $along [$pad getName] [[$pad getMaster] getName] $port $direction \
    [format %.3f [$block dbuToMicrons $x]] [format %.3f [$block dbuToMicrons $y]]]
}

# Each side counts from its lower-left end: west and east upwards, north and south eastwards.
set pins [open $views_dir/$::env(DESIGN)_pins.tsv w]
puts $pins [join {side order pad cell net direction x y} \t]
foreach side {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    incr order
    puts $pins [join [lreplace $row 1 1 $order] \t]
  }
}
close $pins
