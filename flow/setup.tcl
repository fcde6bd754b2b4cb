# LIBRARIES
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir $::env(BUILD)/layout
file mkdir $layout_dir/reports

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
# Stages from the clock tree on name their corners and read a Liberty set for each.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIB_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# Once the tree is built the SDC is read again and the clocks are propagated, so that port budgets follow the tree.
# From then on estimates follow the extraction rules, because the SRAM clock lead is set on them. With the platform's
# wire values the lead read 0.99 ns where the routed and extracted layout gave 0.82.
# The shift mode is timed beside the flow constraints from the tree on, because its scan inputs and scan_enable may
# change right after the shift edge, and only its constraints ask for their hold.
proc load_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  if {!$tree_built} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    return
  }
  read_sdc -mode flow $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift [lsearch -inline $::env(MODE_SDCS) */shift.sdc]
  set_mode shift
  set_propagated_clock [all_clocks]
  set ::scenes $::corners
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty $::env(LIB_[string toupper $corner])
    lappend ::scenes shift_$corner
  }
  set_mode flow
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# SLACK AND HOLD CELLS
proc slack_summary {label} {
  foreach scene $::scenes {
    puts [format "%s, %s: setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

proc cell_area {insts} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  }
  return $area
}

proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [lsort [lmap inst [$block getInsts] {$inst getName}]]
  repair_timing -hold -hold_margin $margin
  set added [lmap inst [$block getInsts] {
    if {[lsearch -exact -sorted $before [$inst getName]] >= 0} continue
    set inst
  }]
  puts [format "hold repair: %d cells, %.1f um2" [llength $added] [cell_area $added]]
}

# METAL FILL
# Squares of 1 to 4 um keep the rules' 0.42 um from wires and from each other (MFil.b, MFil.c), which brings the
# routed core to about 40 % on Metal1 to Metal5 in every 800 um window. The kit's own fill, 1 um squares 1.5 to 2 um
# apart, had left it at 11 to 19 %. The fill does not heed the keep-out's routing obstructions, so the core is filled
# in the two rectangles above and beside the keep-out.
proc fill_metal {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$keepout xMax] [$keepout yMax]] {
    $block dbuToMicrons $value
  }] left bottom right top keepout_right keepout_top
  density_fill -rules flow/fill_rules.json -area [list $left [expr {$keepout_top + 1.0}] $right $top]
  density_fill -rules flow/fill_rules.json -area [list [expr {$keepout_right + 1.0}] $bottom $right $keepout_top]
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
