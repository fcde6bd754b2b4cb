# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes, on a square grid over the core. Each is placed and
# fixed before global placement. Inputs are tied through the cluster's own tie cells (flop clocks, data and scan
# enable low, resets high) and outputs stay open. The names all start with spare_, and the scan stitch leaves them out.
# A cluster has 14 cells. The build gives the grid (SPARE_GRID), which keeps the spares within 2% of the placed cells.
# The inverter of drive 4 was left out, since the inverter of drive 2 followed by the buffer of drive 4 serves where one
# is needed.
set spare_grid $::env(SPARE_GRID)
set spare_rows {
  {inv_2 nand2_2 nor2_2 and2_2 a21oi_2 mux2_2 xor2_1 buf_4 tielo tiehi}
  {dfrbp_1 sdfrbp_1 tielo tiehi}
}

# Tie nets of a cluster. Each keeps within the kit's fanout limit of 8.
set spare_ties {
  lo_0 {inv_2/A nor2_2/A nor2_2/B xor2_1/A xor2_1/B}
  hi_0 {nand2_2/A nand2_2/B and2_2/A and2_2/B a21oi_2/A1 a21oi_2/A2 a21oi_2/B1 buf_4/A}
  lo_1 {dfrbp_1/D dfrbp_1/CLK sdfrbp_1/D sdfrbp_1/SCD sdfrbp_1/SCE sdfrbp_1/CLK mux2_2/A0 mux2_2/A1}
  hi_1 {dfrbp_1/RESET_B sdfrbp_1/RESET_B mux2_2/S}
}

# CLUSTER SIZE
set spare_width 0.0
foreach row $spare_rows {
  set width 0.0
  foreach cell $row {
    set width [expr {$width + [$block dbuToMicrons [[$db findMaster sg13g2_$cell] getWidth]]}]
  }
  set spare_width [expr {max($spare_width, $width)}]
}
set spare_height [expr {[llength $spare_rows] * $row_height}]

# BARRED AREAS
# The keep-out with its halo, every SRAM with its halo and the pin channels take no spare. The stack of SRAMs is left
# out as a whole; instead each row gap between two SRAMs gets a cluster, and each channel one at either end.
set sram_halo_x 2.88
set sram_halo_y 3.78
set barred [list $halo_box]
foreach box $sram_boxes {
  lassign $box x1 y1 x2 y2
  lappend barred [list [expr {$x1 - $sram_halo_x}] [expr {$y1 - $sram_halo_y}] [expr {$x2 + $sram_halo_x}] \
    [expr {$y2 + $sram_halo_y}]]
}
set stack_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set stack_left [expr {[tcl::mathfunc::min {*}$channel_lefts] - $sram_halo_x}]
set stack_right [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]] + $sram_halo_x}]
foreach left $channel_lefts {
  lappend barred [list $left $stack_bottom [expr {$left + $channel}] $stack_top]
}
set stack_box [list $stack_left [expr {$stack_bottom - $sram_halo_y}] $stack_right [expr {$stack_top + $sram_halo_y}]]

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc spare_free {box} {
  lassign $box x1 y1 x2 y2
  if {$x1 < $::core_left || $y1 < $::core_bottom || $x2 > $::core_right || $y2 > $::core_top} {
    return 0
  }
  foreach barred $::barred {
    if {[boxes_overlap $box $barred]} {
      return 0
    }
  }
  return 1
}

# A cluster's box with its lower-left corner snapped to the site and row grid.
proc spare_box {x y} {
  set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
  return [list $x $y [expr {$x + $::spare_width}] [expr {$y + $::spare_height}]]
}

# The nearest free box to a centre: each barred box that holds it pushes it out past its nearest edge.
proc spare_place {cx cy} {
  set best {}
  set best_distance 1e9
  set candidates [list [list $cx $cy]]
  for {set round 0} {$round < 4} {incr round} {
    set next {}
    foreach candidate $candidates {
      lassign $candidate x y
      set box [spare_box [expr {$x - $::spare_width / 2}] [expr {$y - $::spare_height / 2}]]
      if {[spare_free $box]} {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best $box
          set best_distance $distance
        }
        continue
      }
      foreach barred $::barred {
        if {![boxes_overlap $box $barred]} {
          continue
        }
        lassign $barred x1 y1 x2 y2
        set margin_x [expr {$::spare_width / 2 + $::site_width}]
        set margin_y [expr {$::spare_height / 2 + $::row_height}]
        lappend next [list [expr {$x1 - $margin_x}] $y] [list [expr {$x2 + $margin_x}] $y] \
          [list $x [expr {$y1 - $margin_y}]] [list $x [expr {$y2 + $margin_y}]]
      }
    }
    set candidates $next
  }
  return $best
}

# CLUSTER SITES
set spare_boxes {}

# Row gaps of the SRAM stack, in their middle. Their ends hold the channels' read logic.
foreach lower $sram_boxes {
  foreach upper $sram_boxes {
    lassign $lower x1 y1 x2 y2
    lassign $upper u1 v1 u2 v2
    if {$x1 == $u1 && $v1 > $y2 && $v1 - $y2 < 2 * $row_gap} {
      set box [spare_box [expr {($x1 + $x2 - $spare_width) / 2}] [expr {($y2 + $v1 - $spare_height) / 2}]]
      if {![spare_free $box]} {
        error "no room for a spare cluster in the row gap above ($x1, $y2)"
      }
      lappend spare_boxes $box
    }
  }
}

# Pin channels, just beyond their open ends below and above the stack.
foreach left $channel_lefts {
  set x [expr {$left + ($channel - $spare_width) / 2}]
  foreach y [list [expr {[lindex $stack_box 1] - $spare_height - $row_height}] [expr {[lindex $stack_box 3] + $row_height}]] {
    set box [spare_box $x $y]
    if {![spare_free $box]} {
      error "no room for a spare cluster at the end of the channel at $left"
    }
    lappend spare_boxes $box
  }
}

# Grid points. One pushed out of a barred area next to another grid cluster is dropped.
set stack_clusters [llength $spare_boxes]
set pitch_x [expr {($core_right - $core_left) / $spare_grid}]
set pitch_y [expr {($core_top - $core_bottom) / $spare_grid}]
for {set j 0} {$j < $spare_grid} {incr j} {
  for {set i 0} {$i < $spare_grid} {incr i} {
    set cx [expr {$core_left + ($i + 0.5) * $pitch_x}]
    set cy [expr {$core_bottom + ($j + 0.5) * $pitch_y}]
    lassign $stack_box sx1 sy1 sx2 sy2
    if {$cx >= $sx1 && $cx <= $sx2 && $cy >= $sy1 && $cy <= $sy2} {
      continue
    }
    set box [spare_place $cx $cy]
    if {$box eq ""} {
      error "no room for a spare cluster near ($cx, $cy)"
    }
    set near 0
    foreach other [lrange $spare_boxes $stack_clusters end] {
      if {hypot([lindex $other 0] - [lindex $box 0], [lindex $other 1] - [lindex $box 1]) < $pitch_x / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend spare_boxes $box
    }
  }
}

# CELLS AND TIES
proc spare_row_orient {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set bx [$::block micronsToDbu $x]
    set by [$::block micronsToDbu $y]
    if {[$box yMin] == $by && [$box xMin] <= $bx && [$box xMax] >= $bx} {
      return [$row getOrient]
    }
  }
  error "no row under a spare cell at ($x, $y)"
}

set spare_count 0
set cluster 0
foreach box [lsort -real -index 0 [lsort -real -index 1 $spare_boxes]] {
  set prefix [format spare_c%02d $cluster]
  lassign $box x0 y0
  set ties {}
  foreach tie [dict keys $spare_ties] {
    set net [odb::dbNet_create $block ${prefix}_$tie]
    $net setSigType SIGNAL
    dict set ties $tie $net
  }
  set y $y0
  set tie_index 0
  foreach row $spare_rows {
    set x $x0
    foreach cell $row {
      set master [$db findMaster sg13g2_$cell]
      switch $cell {
        tielo -
        tiehi {
          set kind [string range $cell 3 end]
          set name ${prefix}_${cell}_$tie_index
          set tie_net [dict get $ties ${kind}_$tie_index]
        }
        default { set name ${prefix}_$cell }
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [spare_row_orient $x $y]
      $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
      $inst setPlacementStatus FIRM
      if {$cell in {tielo tiehi}} {
        [$inst findITerm [expr {$cell eq "tielo" ? "L_LO" : "L_HI"}]] connect $tie_net
      }
      set x [expr {$x + [$block dbuToMicrons [$master getWidth]]}]
      incr spare_count
    }
    set y [expr {$y + $row_height}]
    incr tie_index
  }
  dict for {tie pins} $spare_ties {
    foreach pin $pins {
      lassign [split $pin /] cell term
      [[$block findInst ${prefix}_$cell] findITerm $term] connect [dict get $ties $tie]
    }
  }
  incr cluster
}
set_dont_touch [lmap inst [insts_matching spare_*] {$inst getName}]
set_dont_touch [lmap net [$block getNets] {expr {[string match spare_* [$net getName]] ? [$net getName] : [continue]}}]
puts [format "spare cells: %d in %d clusters of %.2f x %.2f um, grid pitch %.1f x %.1f um" \
  $spare_count $cluster $spare_width $spare_height $pitch_x $pitch_y]

set spare_area [cell_area [insts_matching spare_*]]
set report [open $layout_dir/floorplan.txt a]
foreach line [list \
  "spare cells                       [format %10.1f $spare_area] um2 ($spare_count in $cluster clusters)" \
  "utilization with the spare cells  [format %6.2f [expr {100.0 * ($placed_area + $spare_area) / ($core_area_net - ($keepout + $keepout_halo) ** 2 + $keepout ** 2)}]] % of the core less keep-out and halo" \
] {
  puts $line
  puts $report $line
}
close $report
