read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
read_def $::env(PICTURE_DEF)

# The supply wires would hide the cells, so only the ring and pads show of the grid.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
