# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BONDPAD_LEF)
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
# Each core supply pad feeds its net at its bond pad, as the board does. From there the current runs through the pad
# cell's pins and the pad's own strap to the core ring.
proc pad_sources {block net_name master_name volts file_name} {
  set count 0
  set out [open $file_name w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      puts "SHIFT IR FAIL: [$inst getName] has no bond pad"
      exit 1
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set size [expr {min([$box getDX], [$box getDY]) / 1000.0}]
    puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
    puts [format "%s source for %s: bond pad at (%.1f, %.1f) um, %.1f um square" $net_name [$inst getName] $x $y $size]
    incr count
  }
  close $out
  return $count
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
