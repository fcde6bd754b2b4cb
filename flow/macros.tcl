# TRACE SRAMS
# Columns hold PMT 1, 2 and 3 from west to east, rows segments 0, 1 and 2 from north to south.
# R270 turns the pin edge of each macro to the west, towards its channel of read and write registers.
set channel 60.0
set row_gap 40.0
set control_strip 120.0
set macro_orient R270

set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]
set core_bottom [$block dbuToMicrons [$core yMin]]
set core_right [$block dbuToMicrons [$core xMax]]
set core_top [$block dbuToMicrons [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  if {![regexp {pmt\D*(\d+).*seg\D*(\d+)} [$inst getName] -> pmt segment]} {
    error "cannot tell PMT and segment of SRAM [$inst getName]"
  }
  dict set srams $pmt $segment $inst
}
if {[llength [dict keys $srams]] != 3} {
  error "expected SRAMs of three PMTs, found [dict keys $srams]"
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set sram_master [$db findMaster $::env(SRAM)]
set macro_width [$block dbuToMicrons [$sram_master getHeight]]
set macro_height [$block dbuToMicrons [$sram_master getWidth]]
set stack_height [expr {3 * $macro_height + 2 * $row_gap}]
set stack_bottom [snap [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}] $row_height]

# Columns repeat on the site grid, so that the core straps fall alike into every channel.
set column_pitch [snap [expr {$macro_width + $channel}] $site_width]
set first_column [expr {floor(($core_right - $control_strip - 3 * $column_pitch + $channel) / $site_width) * $site_width}]
set sram_boxes {}
set channel_lefts {}
set column 0
foreach pmt [lsort -integer [dict keys $srams]] {
  set x [expr {$first_column + $column * $column_pitch}]
  lappend channel_lefts [expr {$x - $column_pitch + $macro_width}]
  set y $stack_bottom
  foreach segment [lsort -integer -decreasing [dict keys [dict get $srams $pmt]]] {
    set inst [dict get $srams $pmt $segment]
    $inst setOrient $macro_orient
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus FIRM
    puts [format "SRAM PMT %d segment %d  %-60s at %.2f %.2f %s" [expr {$pmt + 1}] $segment [$inst getName] $x $y $macro_orient]
    lappend sram_boxes [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    set y [snap [expr {$y + $macro_height + $row_gap}] $row_height]
  }
  incr column
}

# Soft blockages keep the gaps between rows free for the wires that leave the channels.
foreach lower $sram_boxes {
  foreach upper $sram_boxes {
    lassign $lower x1 y1 x2 y2
    lassign $upper u1 v1 u2 v2
    if {$x1 == $u1 && $v1 > $y2 && $v1 - $y2 < 2 * $row_gap} {
      set blockage [odb::dbBlockage_create $block [$block micronsToDbu $x1] [$block micronsToDbu $y2] \
        [$block micronsToDbu $x2] [$block micronsToDbu $v1]]
      $blockage setSoft
    }
  }
}

# PROCESS MONITOR KEEP-OUT
# Routing is blocked over the keep-out itself, placement over a halo of five sites beyond its north and east edges.
# The monitor's NWell may lie on another net, and NW.b1 asks 1.8 um between NWell regions of different nets. Cell
# NWell reaches 0.24 um past the cell outline, so cells keep 2.04 um off, which five sites (2.40 um) cover; in y the
# first row above the halo starts exactly 2.40 um above the keep-out.
set keepout_halo 2.4
set keepout_box [list $core_left $core_bottom [expr {$core_left + $keepout}] [expr {$core_bottom + $keepout}]]
lassign [lmap value $keepout_box {$block micronsToDbu $value}] kx1 ky1 kx2 ky2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
set halo_box [list $core_left $core_bottom [expr {$core_left + $keepout + $keepout_halo}] \
  [expr {$core_bottom + $keepout + $keepout_halo}]]
lassign [lmap value $halo_box {$block micronsToDbu $value}] hx1 hy1 hx2 hy2
odb::dbBlockage_create $block $hx1 $hy1 $hx2 $hy2

# The keep-out and its halo lose their rows, so that no rail or cell lands there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $hy2 || [$box yMax] <= $hy1 || [$box xMin] >= $hx2} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] - $hx2) / [$site getWidth]}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $hx2 $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Rows stop a few sites short of the macros, and one row short above and below them.
cut_rows -halo_width_x 2.88 -halo_width_y 3.78
