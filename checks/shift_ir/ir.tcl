# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach lib $::env(LIB_TYP) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# SHIFT MODE
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ACTIVITY
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_power
foreach cell [lrange [get_cells -filter "ref_name == sg13g2_sdfrbpq_1"] 0 2] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  puts "activity of [get_full_name $pin]: [get_property $pin activity]"
}

# SCALED POWER
# Every cell and SRAM is given its shift-mode power times IR_SCALE, so the grid carries that much current. Pads are
# given none, because their own current is drawn from the pad ring and not from the core grid.
set scale $::env(IR_SCALE)
array set keys {}
set scene [sta::parse_scene keys]
set total 0.0
set scaled 0.0
set cells 0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO}
      || [string match sg13g2_IOPad* [[$db_inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$db_inst getName] -power 0.0
    continue
  }
  set total [expr {$total + $power}]
  set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$power * $scale}]
  set scaled [expr {$scaled + $power * $scale}]
  incr cells
}
puts [format "shift power of %d cells and SRAMs: %.3f mW, times %.2f: %.3f mW" $cells [expr {$total * 1e3}] \
  $scale [expr {$scaled * 1e3}]]

# SUPPLY PADS
# The core ring reaches the pad ring through short straps over the I/O cells of the west and east sides, and the pad
# ring then carries the current round to the supply pads. The pad ring's metal lies inside the I/O cells and is not
# modelled, so each supply pad feeds its net at the one strap nearest to it, on the part of the strap that lies over
# an I/O cell. Straps that are near no supply pad are left unfed.
proc pad_sources {block net_name master_name volts file_name} {
  set io_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      lappend io_cells [$inst getBBox]
    }
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      foreach cell $io_cells {
        set x0 [expr {max([$wire xMin], [$cell xMin])}]
        set y0 [expr {max([$wire yMin], [$cell yMin])}]
        set x1 [expr {min([$wire xMax], [$cell xMax])}]
        set y1 [expr {min([$wire yMax], [$cell yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          lappend straps [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  puts "$net_name: [llength $straps] straps over I/O cells"

  set chosen [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set pad [$inst getBBox]
    set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2.0}]
    set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2.0}]
    set best {}
    set best_distance 1e18
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set distance [expr {abs(($x0 + $x1) / 2.0 - $pad_x) + abs(($y0 + $y1) / 2.0 - $pad_y)}]
      if {$distance < $best_distance} {
        set best $strap
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      continue
    }
    dict set chosen $best 1
    puts [format "%s source for %s: strap at (%.1f, %.1f) um, %.1f um from the pad centre" $net_name \
      [$inst getName] [expr {([lindex $best 0] + [lindex $best 2]) / 2000.0}] \
      [expr {([lindex $best 1] + [lindex $best 3]) / 2000.0}] [expr {$best_distance / 1000.0}]]
  }

  set out [open $file_name w]
  dict for {strap unused} $chosen {
    lassign $strap x0 y0 x1 y1
    puts $out [format "%.3f,%.3f,%.3f,%.3f" [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] \
      [expr {min($x1 - $x0, $y1 - $y0) / 1000.0}] $volts]
  }
  close $out
  return [dict size $chosen]
}

# STATIC DROP
set limit $::env(IR_LIMIT_PCT)
set failed 0
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set sources $out_dir/$net.vsrc
  set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  if {[pad_sources $block $net $master $volts $sources] == 0} {
    puts "SHIFT IR FAIL: no supply pad for $net"
    exit 1
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/$net.voltage.csv \
    -error_file $out_dir/$net.error.txt
  set worst 0.0
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  set nodes 0
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $::env(IR_SUPPLY) - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $stream
  if {$nodes == 0} {
    puts "SHIFT IR FAIL: no pin voltages for $net"
    exit 1
  }
  set percent [expr {100.0 * $worst / $::env(IR_SUPPLY)}]
  set verdict [expr {$percent <= $limit ? "within" : "over"}]
  puts [format "SHIFT IR %s: worst drop %.2f mV, %.3f%% of %.2f V over %d pins, %s the %.3f%% limit" $net \
    [expr {$worst * 1e3}] $percent $::env(IR_SUPPLY) $nodes $verdict $limit]
  if {$percent > $limit} {
    set failed 1
  }
}
if {$failed} {
  puts "SHIFT IR FAIL"
  exit 1
}
puts "SHIFT IR PASS"
