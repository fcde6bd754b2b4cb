# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
# The ring keeps 6 um from the core, since at exactly 5 um from the keep-out's TopMetal2 blockage the ring builder
# drops the south side of the inner ring between the corner and the first strap.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 straps run along the rows, so they sit mid-row to leave the rails' via stacks free.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch [expr {26 * $row_height}] \
  -offset [expr {13.5 * $row_height}] -extend_to_core_ring
# Three TopMetal1 pairs per SRAM column put one VDD and one VSS strap into each channel beside the macros.
set strap_pitch [expr {$column_pitch / 3}]
set channel_offset [expr {fmod([lindex $channel_lefts 0] + 11.0 - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch [format %.2f $strap_pitch] \
  -offset [format %.2f $channel_offset] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.8 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# Turned R270, each macro's Metal4 supply stripes run east-west, so TopMetal1 straps cross them.
# Pin shapes are read from the macro's view, with the pin edge at y = 0 before the turn.
set band_depth 0.0
set array_start 1e9
foreach mterm [$sram_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set y1 [$block dbuToMicrons [$box yMin]]
      set y2 [$block dbuToMicrons [$box yMax]]
      switch [$mterm getName] {
        VDD! {
          if {$y2 < $macro_width} {
            set band_depth [expr {max($band_depth, $y2)}]
          }
        }
        VDDARRAY! {
          set array_start [expr {min($array_start, $y1)}]
        }
      }
    }
  }
}
puts [format "SRAM supply: short VDD! band %.3f um deep, VDDARRAY! from %.3f um" $band_depth $array_start]

# One VDD strap over the band of short VDD! stripes, then VSS and VDD in turn over the array.
set sram_straps [list VDD [expr {$band_depth / 2}]]
set strap_width 8.0
set position [expr {$array_start + 12.0}]
set net VSS
while {$position < $macro_width - 8.0} {
  lappend sram_straps $net $position
  set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
  set position [expr {$position + 28.0}]
}

set grid_index 0
dict for {pmt segments} $srams {
  dict for {segment inst} $segments {
    set grid sram_grid_$grid_index
    # The grid takes a pattern, and escaped brackets in the name defeat a literal one.
    define_pdn_grid -macro -name $grid -instances [regsub -all {[^A-Za-z0-9_]} [$inst getName] .] \
      -starts_with POWER -halo 2.0
    foreach {net center} $sram_straps {
      add_pdn_stripe -grid $grid -layer TopMetal1 -nets $net -width $strap_width -pitch $macro_width \
        -offset [format %.2f $center] -number_of_straps 1
    }
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
    incr grid_index
  }
}

pdngen

# PAD STRAPS
# The ring builder's pad straps pass the core supply pads by on the west and east, where another net's strap can
# take the pad's place, and leave the north and south out, where ring sides and pad rails share layers. So every
# core supply pad gets a TopMetal2 strap of its own, 25 um wide at most, from its TopMetal1 rail to the ring side of
# its net. Where the other net's TopMetal2 ring side lies between, the strap stops 6 um short of it and drops to a
# TopMetal1 bridge that runs under that ring side. Straps and bridges stay under 30 um, above which the kit's extra
# rules ask for slits (Slt.c).
set tech [$db getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]
set via_rule [$tech findViaGenerateRule viaTop2Array]
set pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set pad_strap_width [$block micronsToDbu 25.0]
set min_width [$block micronsToDbu 10.0]
set clearance [$block micronsToDbu 5.0]
set ring_clearance [$block micronsToDbu 6.0]
set cut [$block micronsToDbu 0.9]
set cut_space [$block micronsToDbu 1.06]
set enclosure [$block micronsToDbu 1.0]

# Boxes in strap coordinates: u runs from the pad towards the core, v along the pad row.
proc local_box {box} {
  lassign $box x1 y1 x2 y2
  expr {$::strap_axis eq "y" ? [list $y1 $x1 $y2 $x2] : [list $x1 $y1 $x2 $y2]}
}

proc die_box {u1 v1 u2 v2} {
  expr {$::strap_axis eq "y" ? [list $v1 $u1 $v2 $u2] : [list $u1 $v1 $u2 $v2]}
}

proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

proc sbox_box {sbox} {
  list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
}

# A strap that ends under 2 um beside a shape of its own net on its layer is widened to meet it, since the gap between
# them would be a notch.
proc close_gaps {net_name layer_name u1 u2 v1 v2} {
  set notch [$::block micronsToDbu 2.0]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [local_box [sbox_box $sbox]] su1 sv1 su2 sv2
      if {$su2 <= $u1 || $su1 >= $u2} {
        continue
      }
      if {$sv1 > $v2 && $sv1 - $v2 < $notch} {
        set v2 $sv1
      }
      if {$sv2 < $v1 && $v1 - $sv2 < $notch} {
        set v1 $sv2
      }
    }
  }
  list $v1 $v2
}

# The widest part of v1..v2 that keeps the clearance from the net's shapes on the layer within u1..u2
proc free_span {net_name layer_name u1 u2 v1 v2} {
  set blocked {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [local_box [sbox_box $sbox]] su1 sv1 su2 sv2
      if {$su2 + $::clearance <= $u1 || $su1 - $::clearance >= $u2} {
        continue
      }
      lappend blocked [list [expr {$sv1 - $::clearance}] [expr {$sv2 + $::clearance}]]
    }
  }
  set best {}
  set start $v1
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $v2 $v2]]] {
    lassign $span b1 b2
    set end [expr {min($b1, $v2)}]
    if {$end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    set start [expr {max($start, $b2)}]
  }
  return $best
}

proc via_array {swire box} {
  global block tm1 tm2 tv2 via_rule cut cut_space enclosure clearance

  # Keep clear of the net's TopVia2 arrays already there, such as those at the ring's corners
  foreach other [[$swire getNet] getSWires] {
    foreach sbox [$other getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      lassign $box x1 y1 x2 y2
      if {[$sbox xMax] + $clearance <= $x1 || [$sbox xMin] - $clearance >= $x2
          || [$sbox yMax] + $clearance <= $y1 || [$sbox yMin] - $clearance >= $y2} {
        continue
      }
      set parts [list \
        [list $x1 $y1 [expr {[$sbox xMin] - $clearance}] $y2] [list [expr {[$sbox xMax] + $clearance}] $y1 $x2 $y2] \
        [list $x1 $y1 $x2 [expr {[$sbox yMin] - $clearance}]] [list $x1 [expr {[$sbox yMax] + $clearance}] $x2 $y2]]
      set best_area -1
      foreach part $parts {
        lassign $part px1 py1 px2 py2
        set area [expr {max(0, $px2 - $px1) * max(0, $py2 - $py1)}]
        if {$area > $best_area} {
          set best_area $area
          set box $part
        }
      }
    }
  }
  lassign $box x1 y1 x2 y2
  set pitch [expr {$cut + $cut_space}]
  set columns [expr {($x2 - $x1 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    error "pad strap: no room for a TopVia2 in $box"
  }
  set name pad_via_${rows}_$columns
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    set params [odb::new_dbViaParams]
    $params setBottomLayer $tm1
    $params setCutLayer $tv2
    $params setTopLayer $tm2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut_space
    $params setYCutSpacing $cut_space
    foreach setting {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setting $enclosure
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_nets $master]} {
    continue
  }
  set net_name [dict get $pad_nets $master]
  set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set pad [$inst getBBox]
  set strap_axis [expr {[$pad yMin] >= [$core yMax] || [$pad yMax] <= [$core yMin] ? "y" : "x"}]
  lassign [local_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]] pu1 pv1 pu2 pv2
  lassign [local_box $core_box] cu1 cv1 cu2 cv2
  set toward [expr {$pu2 <= $cu1 ? 1 : -1}]
  set center [expr {($pv1 + $pv2) / 2}]

  # Rail: the pad's own TopMetal1 pin shape nearest the core
  set rail {}
  foreach shape [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $shape layer rect
    set box [local_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    if {[$layer getName] ne "TopMetal1" || [lindex $box 2] - [lindex $box 0] < $clearance} {
      continue
    }
    if {$rail eq "" || $toward * ([lindex $box 0] - [lindex $rail 0]) > 0} {
      set rail $box
    }
  }
  if {$rail eq ""} {
    error "pad strap: [$inst getName] has no TopMetal1 rail of $net_name"
  }

  # Where the pad has its own TopMetal2 over the rail, as the VDD pad has, the strap starts where that pin shape does
  # and needs no via: the pad joins the two layers with TopVia2 of its own, which new cuts would crowd. The pad's
  # TopMetal2 plate is slotted below that pin shape, and a strap edge beside a slot would leave a notch.
  set rail_start [expr {$toward > 0 ? [lindex $rail 0] : [lindex $rail 2]}]
  set rail_via 1
  foreach shape [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $shape layer rect
    set box [local_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    if {[$layer getName] eq "TopMetal2" && [lindex $box 0] < [lindex $rail 2] && [lindex $box 2] > [lindex $rail 0]} {
      set rail_start [expr {$toward > 0 ? max($rail_start, [lindex $box 0]) : min($rail_start, [lindex $box 2])}]
      set rail_via 0
    }
  }

  # Ring sides of both nets along the pad row, between the pad and the core
  foreach name [list $net_name $other_name] {
    set ring_side($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
          continue
        }
        lassign [local_box [sbox_box $sbox]] su1 sv1 su2 sv2
        if {$sv1 <= $center && $sv2 >= $center && $sv2 - $sv1 > $su2 - $su1
            && ($toward > 0 ? $su2 <= $cu1 : $su1 >= $cu2)} {
          set ring_side($name) [list $su1 $sv1 $su2 $sv2]
          set ring_layer($name) [[$sbox getTechLayer] getName]
        }
      }
    }
    if {$ring_side($name) eq ""} {
      error "pad strap: no $name ring side between [$inst getName] and the core"
    }
  }
  set rail_edge $rail_start
  set own_near [expr {$toward > 0 ? [lindex $ring_side($net_name) 0] : [lindex $ring_side($net_name) 2]}]
  set own_far [expr {$toward > 0 ? [lindex $ring_side($net_name) 2] : [lindex $ring_side($net_name) 0]}]
  set other_near [expr {$toward > 0 ? [lindex $ring_side($other_name) 0] : [lindex $ring_side($other_name) 2]}]
  set bridged [expr {$ring_layer($net_name) eq "TopMetal2" && $toward * ($other_near - $own_near) < 0}]
  set strap_end [expr {$bridged ? $other_near - $toward * $ring_clearance : $own_far}]
  set su1 [expr {min($rail_edge, $strap_end)}]
  set su2 [expr {max($rail_edge, $strap_end)}]

  # Across the row: clear of the other net's TopMetal2 along the strap and, for a bridge, its TopMetal1 beside it
  set span [free_span $other_name TopMetal2 $su1 $su2 [expr {$pv1 + $clearance}] [expr {$pv2 - $clearance}]]
  if {$bridged} {
    set pad_edge [expr {$toward > 0 ? $pu2 : $pu1}]
    set bridge_start [expr {$pad_edge + $toward * [$block micronsToDbu 2.0]}]
    set bu1 [expr {min($bridge_start, $own_far)}]
    set bu2 [expr {max($bridge_start, $own_far)}]
    set span [free_span $other_name TopMetal1 $bu1 $bu2 {*}$span]
  }
  if {$span eq "" || [lindex $span 1] - [lindex $span 0] < $min_width} {
    error "pad strap: no room for a strap at [$inst getName]: span {$span}, strap u $su1 $su2, pad v $pv1 $pv2"
  }
  lassign $span v1 v2
  if {$v2 - $v1 > $pad_strap_width} {
    set v1 [expr {max($v1, min($center - $pad_strap_width / 2, $v2 - $pad_strap_width))}]
    set v2 [expr {$v1 + $pad_strap_width}]
  }

  lassign [close_gaps $net_name TopMetal2 $su1 $su2 $v1 $v2] strap_v1 strap_v2
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set strap [die_box $su1 $strap_v1 $su2 $strap_v2]
  odb::dbSBox_create $swire $tm2 {*}$strap STRIPE
  if {$rail_via} {
    via_array $swire [box_overlap $strap [die_box {*}$rail]]
  }
  if {$bridged} {
    lassign [close_gaps $net_name TopMetal1 $bu1 $bu2 $v1 $v2] bridge_v1 bridge_v2
    set bridge [die_box $bu1 $bridge_v1 $bu2 $bridge_v2]
    odb::dbSBox_create $swire $tm1 {*}$bridge STRIPE
    via_array $swire [box_overlap $strap $bridge]
    via_array $swire [box_overlap $bridge [die_box {*}$ring_side($net_name)]]
  } elseif {$ring_layer($net_name) eq "TopMetal1"} {
    via_array $swire [box_overlap $strap [die_box {*}$ring_side($net_name)]]
  }
  puts [format "pad strap %s: %s %s, %.1f um wide%s" [$inst getName] $net_name \
    [expr {$strap_axis eq "y" ? "north-south" : "east-west"}] [$block dbuToMicrons [expr {$v2 - $v1}]] \
    [expr {$bridged ? ", bridged" : ""}]]
}
