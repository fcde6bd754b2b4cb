foreach corner $::env(VIEW_CORNERS) {
  set library $::env(DESIGN)_$corner
  read_liberty $::env(VIEWS)/$library.lib
  puts "$library: [llength [get_lib_pins $library/$::env(TOP)/*]] pins"
}
