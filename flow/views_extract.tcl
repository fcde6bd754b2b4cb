read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
read_def $::env(VIEWS_DEF)

# PARASITICS
# One extraction with the kit's rules serves every corner, and each corner's SPEF scales its capacitance, as the
# sign-off extraction does. The DEF is read with the kit's LEFs so that the cuts keep the technology LEF's resistance.
# The stage databases carry the platform's estimates for the cuts instead, a tenth of those.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %s: %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS)/work/$::env(DESIGN).spef
