# BOUNDARY-SCAN CELLS
# Each cell of the boundary register is placed and fixed in the core's edge in front of its own pad, found from the
# pad instance, so that the pad wire and the shift wire to the next cell stay about one pad pitch long. A pad in
# front of the keep-out gets its cell at the halo's edge, and the chain runs round the halo.
set boundary_inset_x 0.96
set boundary_inset_rows 1
set boundary_gap 0.96

set cells {}
foreach inst [insts_matching u_bsr_*] {
  set name [lindex [split [$inst getName] .] 0]
  set pin [regsub {_buffer$} [string range $name 6 end] {}]
  dict lappend cells $pin $inst
}

# Barred for the cells: the keep-out with its halo, the SRAMs with theirs, and every cell fixed so far.
set boundary_barred [list $halo_box]
foreach box $sram_boxes {
  lassign $box x1 y1 x2 y2
  lappend boundary_barred [list [expr {$x1 - 2.88}] [expr {$y1 - 3.78}] [expr {$x2 + 2.88}] [expr {$y2 + 3.78}]]
}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && [$inst isFixed]} {
    set box [$inst getBBox]
    lappend boundary_barred [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      $block dbuToMicrons $value
    }]
  }
}

# The SRAM stack splits rows into segments, so a row is found by both coordinates.
proc boundary_row {x y} {
  set dbu_x [$::block micronsToDbu $x]
  set dbu_y [$::block micronsToDbu $y]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $dbu_y && [$box xMin] <= $dbu_x && $dbu_x < [$box xMax]} {
      return $row
    }
  }
  return {}
}

# A free run of sites for all members of a cell, in the row at y, starting at x and growing in x.
proc boundary_fits {x y width} {
  set row [boundary_row $x $y]
  if {$row eq {}} {
    return 0
  }
  set box [$row getBBox]
  set x1 [$::block dbuToMicrons [$box xMin]]
  set x2 [$::block dbuToMicrons [$box xMax]]
  if {$x < $x1 || $x + $width > $x2} {
    return 0
  }
  set wanted [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
  foreach barred $::boundary_barred {
    lassign $barred bx1 by1 bx2 by2
    if {$x < $bx2 && $bx1 < $x + $width && $y < $by2 && $by1 < $y + $::row_height} {
      return 0
    }
  }
  return 1
}

set placed_cells 0
dict for {pin members} $cells {
  set pads [insts_matching u_pad_?_$pin]
  if {[llength $pads] != 1} {
    error "boundary cell of $pin: [llength $pads] pads match"
  }
  set pad_box [[lindex $pads 0] getBBox]
  set pad_x [$block dbuToMicrons [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
  set pad_y [$block dbuToMicrons [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
  set width [expr {[llength $members] * $boundary_gap}]
  foreach inst $members {
    set width [expr {$width + [$block dbuToMicrons [[$inst getMaster] getWidth]]}]
  }

  # Target in the edge facing the pad, then steps along the edge, away from the keep-out, until the run is free.
  set halo_right [lindex $halo_box 2]
  set halo_top [lindex $halo_box 3]
  if {$pad_x < $core_left} {
    set x [expr {$core_left + $boundary_inset_x + $site_width}]
    set y [expr {max($pad_y - $row_height / 2, $halo_top)}]
    set step {0 1}
  } elseif {$pad_x > $core_right} {
    set x [expr {$core_right - $boundary_inset_x - $width}]
    set y [expr {$pad_y - $row_height / 2}]
    set step {0 -1}
  } elseif {$pad_y < $core_bottom} {
    set x [expr {max($pad_x - $width / 2, $halo_right)}]
    set y [expr {$core_bottom + $boundary_inset_rows * $row_height}]
    set step {1 0}
  } else {
    set x [expr {$pad_x - $width / 2}]
    set y [expr {$core_top - ($boundary_inset_rows + 1) * $row_height}]
    set step {-1 0}
  }
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set tries 0
  while {![boundary_fits $x $y $width]} {
    if {[incr tries] > 400} {
      error "no room for the boundary cell of $pin near ($pad_x, $pad_y)"
    }
    lassign $step dx dy
    set x [expr {$x + $dx * 4 * $site_width}]
    set y [expr {$y + $dy * $row_height}]
  }

  set orient [[boundary_row $x $y] getOrient]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    $inst setOrient $orient
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$block dbuToMicrons [[$inst getMaster] getWidth]] + $boundary_gap}]
  }
  lappend boundary_barred [list [expr {$x - $width}] $y $x [expr {$y + $row_height}]]
  incr placed_cells
}
puts "boundary cells: $placed_cells placed beside their pads"
