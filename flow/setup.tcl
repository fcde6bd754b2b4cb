# LIBRARIES
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir $::env(BUILD)/layout
file mkdir $layout_dir/reports

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc load_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# CELLS KEPT FROM REPAIR
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
