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
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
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
