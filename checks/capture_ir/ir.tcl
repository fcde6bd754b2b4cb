# CAPTURE WINDOWS
# The table lists each window's pattern, its launch-to-capture time and its dump. The dump must span exactly that
# time, because the power is the dump's toggles over its own span.
set out_dir $::env(IR_OUT)
file mkdir $out_dir

proc vcd_span_ns {file_name} {
  set stream [open $file_name]
  set scale ""
  set first ""
  set last ""
  set in_scale 0
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} {
      set time [string range $line 1 end]
      if {$first eq ""} {
        set first $time
      }
      set last $time
      continue
    }
    if {[string match {$timescale*} $line]} {
      set in_scale 1
    }
    if {$in_scale} {
      append scale " $line"
      if {[string match {*$end*} $line]} {
        set in_scale 0
      }
    }
  }
  close $stream
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $scale -> number unit] || $first eq ""} {
    return ""
  }
  set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
  return [expr {($last - $first) * $number * $unit_ns}]
}

set windows {}
set table $::env(IR_WINDOWS)
if {![file isfile $table]} {
  puts "CAPTURE IR FAIL: missing window table $table"
  exit 1
}
set stream [open $table]
set header [split [gets $stream] "\t"]
set columns {}
foreach column {pattern window_ns vcd} {
  set index [lsearch -exact $header $column]
  if {$index < 0} {
    puts "CAPTURE IR FAIL: $table has no column $column"
    exit 1
  }
  lappend columns $index
}
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line "\t"]
  lassign [lmap index $columns {lindex $fields $index}] pattern window_ns file_name
  if {![string is integer -strict $pattern] || ![string is double -strict $window_ns] || $file_name eq ""} {
    puts "CAPTURE IR FAIL: $table:$number: cannot parse line"
    exit 1
  }
  if {![file isfile $file_name]} {
    puts "CAPTURE IR FAIL: pattern $pattern has no dump $file_name"
    exit 1
  }
  set span [vcd_span_ns $file_name]
  if {$span eq ""} {
    puts "CAPTURE IR FAIL: no timescale or no time in $file_name"
    exit 1
  }
  if {abs($span - $window_ns) > 0.002} {
    puts [format "CAPTURE IR FAIL: the dump of pattern %s spans %.3f ns, not the %.3f ns from launch to capture" \
      $pattern $span $window_ns]
    exit 1
  }
  if {[info exists period] && $window_ns != $period} {
    puts "CAPTURE IR FAIL: $table:$number: a window of $window_ns ns beside one of $period ns"
    exit 1
  }
  set period $window_ns
  puts [format "pattern %s: %s, %.3f ns" $pattern $file_name $span]
  lappend windows $pattern $file_name
}
close $stream
if {[llength $windows] == 0} {
  puts "CAPTURE IR FAIL: no capture windows in $table"
  exit 1
}

# WORKLOAD REFERENCE
# The last sign-off run's report when there is one, and the recorded sign-off figures otherwise, because the final
# checks run before the sign-off command in a fresh build.
set reference_mw ""
if {[file isfile $::env(IR_REFERENCE)]} {
  package require json
  set stream [open $::env(IR_REFERENCE)]
  set report [json::json2dict [read $stream]]
  close $stream
  if {[dict exists $report figures power_mw]} {
    set reference_mw [dict get $report figures power_mw]
    set reference_source "sign-off report $::env(IR_REFERENCE)"
  }
} elseif {[file isfile $::env(IR_RECORD)]} {
  set stream [open $::env(IR_RECORD)]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name figure value
    if {$name eq $::env(DESIGN) && $figure eq "power_mw"} {
      set reference_mw $value
      set reference_source "recorded sign-off $::env(IR_RECORD)"
    }
  }
  close $stream
}
if {$reference_mw eq ""} {
  puts "CAPTURE IR FAIL: no workload power in $::env(IR_REFERENCE) or $::env(IR_RECORD)"
  exit 1
}
puts [format "workload reference: %.2f mW, %s" $reference_mw $reference_source]

# LIBRARIES AND LAYOUT
set_thread_count $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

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

# CAPTURE MODE
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# POWER OF EACH WINDOW
# Pads are left out of the grid's load, because their own current is drawn from the pad ring and not from the core
# grid. Their power is given beside it.
array set keys {}
set scene [sta::parse_scene keys]

# A read leaves the pins that its dump does not name at the last dump's activity, and a wrong scope annotates
# nothing, so every dump must annotate at least 95% of the pins by itself.
sta::with_output_to_variable annotation { report_activity_annotation }
set pin_count 0
foreach {line count} [regexp -all -inline -line {^\S+\s+(\d+)$} $annotation] {
  incr pin_count $count
}
if {$pin_count == 0} {
  puts "CAPTURE IR FAIL: no pins in the activity report"
  exit 1
}

proc window_power {pattern file_name} {
  global scene pin_count
  set result [sta::with_output_to_variable text [list read_vcd -scope $::env(IR_SCOPE) $file_name]]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    puts "CAPTURE IR FAIL: the dump of pattern $pattern was not read: [string trim "$text $result"]"
    exit 1
  }
  if {$annotated < 0.95 * $pin_count} {
    puts "CAPTURE IR FAIL: the dump of pattern $pattern annotates $annotated of $pin_count pins under $::env(IR_SCOPE)"
    exit 1
  }
  set core 0.0
  set pads 0.0
  set cells 0
  set powers {}
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO}
        || [string match sg13g2_IOPad* [$master getName]]} {
      set pads [expr {$pads + $power}]
      continue
    }
    set core [expr {$core + $power}]
    lappend powers [$db_inst getName] $power
    incr cells
  }
  report_power
  puts [format "pattern %s: %.3f mW in %d cells and SRAMs, %.3f mW in the pads, %d of %d pins annotated" $pattern \
    [expr {$core * 1e3}] $cells [expr {$pads * 1e3}] $annotated $pin_count]
  return [list $core $powers]
}

set worst_pattern ""
set worst_power -1.0
set summary {}
foreach {pattern file_name} $windows {
  lassign [window_power $pattern $file_name] power powers
  lappend summary [format "%s %.3f mW" $pattern [expr {$power * 1e3}]]
  if {![info exists first_power]} {
    set first_power $power
  }
  if {$power > $worst_power} {
    set worst_pattern $pattern
    set worst_power $power
    set worst_powers $powers
  }
}

# Every read must replace the last one's activities, so the first window is read again and must give its power.
if {[llength $windows] > 1} {
  lassign $windows pattern file_name
  set again [lindex [window_power $pattern $file_name] 0]
  if {abs($again - $first_power) > 1e-6 * $first_power} {
    puts [format "CAPTURE IR FAIL: pattern %s read again gives %.3f mW, not %.3f mW" $pattern [expr {$again * 1e3}] \
      [expr {$first_power * 1e3}]]
    exit 1
  }
}

# SCALED POWER
set scale $::env(IR_SCALE)
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set power [expr {[dict exists $worst_powers $name] ? [dict get $worst_powers $name] * $scale : 0.0}]
  set_pdnsim_inst_power -inst $name -power $power
}
set scaled [expr {$worst_power * $scale}]
puts [format "worst window: pattern %s, %.3f mW, times %.2f: %.3f mW" $worst_pattern [expr {$worst_power * 1e3}] \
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
      puts "CAPTURE IR FAIL: [$inst getName] has no bond pad"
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
set drops {}
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set sources $out_dir/$net.vsrc
  set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  if {[pad_sources $block $net $master $volts $sources] == 0} {
    puts "CAPTURE IR FAIL: no supply pad for $net"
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
    puts "CAPTURE IR FAIL: no pin voltages for $net"
    exit 1
  }
  set percent [expr {100.0 * $worst / $::env(IR_SUPPLY)}]
  set verdict [expr {$percent <= $limit ? "within" : "over"}]
  puts [format "CAPTURE IR %s: worst drop %.2f mV, %.3f%% of %.2f V over %d pins, %s the %.3f%% limit" $net \
    [expr {$worst * 1e3}] $percent $::env(IR_SUPPLY) $nodes $verdict $limit]
  lappend drops [format "%s %.3f%%" $net $percent]
  if {$percent > $limit} {
    set failed 1
  }
}

set result [format "patterns %s; worst %s, %.3f mW at %.2f times; workload %.2f mW; %s against %.3f%%" \
  [join $summary ", "] $worst_pattern [expr {$scaled * 1e3}] $scale $reference_mw [join $drops ", "] $limit]
if {$failed} {
  puts "CAPTURE IR FAIL: $result"
  exit 1
}
puts "CAPTURE IR PASS: $result"
