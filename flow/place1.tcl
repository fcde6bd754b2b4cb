source flow/setup.tcl
load_stage 2_floorplan
load_constraints

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. Metal2 is derated most, since the pins and the followpin vias crowd it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SYNTHESIS BUFFERS
# Buffers chosen before the cells had places only lengthen wires, so every one is removed. The pads, the
# scan-out muxes and ties and the boundary-scan clock observe buffers are held first.
set_dont_touch [lmap inst [insts_matching u_pad_*] {$inst getName}]
set_dont_touch [lmap inst [insts_matching u_scan_*] {$inst getName}]
set_dont_touch [lmap inst [insts_matching u_bsr_*_buffer] {$inst getName}]
remove_buffers

# ADC PAD NETS
# A capture flop lies between its pad and the crossing, where any place along its strip costs the same wire. The
# pad nets weigh more, so that each flop sits at its own pad.
foreach pad [insts_matching u_pad_*_pmt*] {
  set net [[$pad findITerm p2c] getNet]
  if {$net ne "NULL"} {
    $net setWeight 8
  }
}

# FIRST PLACEMENT
# Only the chain order depends on it, so it is neither timing- nor routability-driven.
global_placement -density 0.55 -pad_left 1 -pad_right 1

save_stage 3_place1
