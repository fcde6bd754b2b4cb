# PAD ORDER
# Each side lists its pads from the lower-left corner onwards: west and east upwards, north and south eastwards.
# Data pads follow the bit lanes, the clock pads sit in the middle of their sides and supplies are spread.
set pad_order {
  w {vdd_0 pmt1_high_0 pmt1_high_1 pmt1_high_2 pmt1_high_3 pmt1_high_4 pmt1_high_5 iovdd_0 adc_clk
     iovss_0 pmt1_low_0 pmt1_low_1 pmt1_low_2 pmt1_low_3 pmt1_low_4 pmt1_low_5 vss_0}
  n {vdd_0 pmt2_high_0 pmt2_high_1 pmt2_high_2 pmt2_high_3 pmt2_high_4 pmt2_high_5 iovdd_0 core_clk
     iovss_0 pmt2_low_0 pmt2_low_1 pmt2_low_2 pmt2_low_3 pmt2_low_4 pmt2_low_5 vss_0}
  s {vdd_0 iovss_0 pmt3_high_0 pmt3_high_1 pmt3_high_2 vss_0 pmt3_high_3 pmt3_high_4 pmt3_high_5
     iovdd_0 pmt3_low_0 pmt3_low_1 pmt3_low_2 vdd_1 pmt3_low_3 pmt3_low_4 pmt3_low_5 vss_1}
  e {vdd_0 rst_n test_mode scan_enable pps iovss_0 trigger_threshold trigger_shape interrupt vss_0
     tck tms tdi tdo trst_n iovdd_0 spi_sck spi_cs_n spi_mosi spi_miso}
}
set pad_rows {w IO_WEST n IO_NORTH s IO_SOUTH e IO_EAST}

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset $seal_margin

set pad_span [expr {$die - 2 * ($seal_margin + $corner_size)}]
dict for {side names} $pad_order {
  set on_side [lsort [lmap inst [insts_matching u_pad_${side}_*] {$inst getName}]]
  set listed [lsort [lmap name $names {string cat u_pad_${side}_ $name}]]
  if {$on_side ne $listed} {
    error "pads of side $side differ from the pad order: netlist {$on_side}, order {$listed}"
  }
  set pitch [expr {$pad_span / [llength $names]}]
  set index 0
  foreach name $names {
    set center [expr {$seal_margin + $corner_size + ($index + 0.5) * $pitch}]
    place_pad -row [dict get $pad_rows $side] -location [expr {round($center - $pad_width / 2)}] u_pad_${side}_$name
    incr index
  }
}

place_corners sg13g2_Corner

# Supply pads break the kit's rules where they abut another pad, so every gap is filled with I/O fillers.
foreach row [dict values $pad_rows] {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}

# PAD SUPPLIES
# Supply pins join their nets before abutment, which would otherwise make ring nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# BOND PADS
# The bond pad (flow/bondpad.py) is longer than the platform's, so the offset follows its height. Its inner end lies
# over the 3 um depth of the pad cell's pad pin.
set bond_master [$db findMaster trg_bondpad]
set pad_pin_depth 3.0
set bond_offset [list 5.0 [expr {$pad_pin_depth - [$block dbuToMicrons [$bond_master getHeight]]}]]
place_bondpad -bond trg_bondpad -offset $bond_offset [lmap inst [insts_matching u_pad_*] {$inst getName}]

# PORTS
# Ports are kept on Metal5, the top layer for signals, and each port gets one pin with all its shapes, since the
# router's checker stops on a port with several pins. A port's shapes are drawn as Metal5 in the GDS, and the bond
# pad has TopMetal2 only, so the port takes the pad cell's own pin, which reaches every metal, and nothing of the
# bond pad.
set port_layer [[$db getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $port_layer} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {$shapes eq {}} {
    error "port [$bterm getName] has no pad cell pin on [$port_layer getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin $port_layer {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
remove_io_rows
