set step $::env(POWER_STEP)
set stage $::env(POWER_STAGE)
set database $::env(POWER_DB)
set work_dir $::env(POWER_DIR)

proc fail {reason} {
  puts "FAIL power estimate: $reason"
  exit 1
}

if {![file isfile $database]} {
  fail "no stage database $database"
}

# DATABASE
set corners {typ}
source flow/setup.tcl
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}

# NETLIST FOR THE SIMULATION
if {$step eq "netlist"} {
  write_verilog -remove_cells {trg_bondpad sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $work_dir/netlist.v
  exit 0
}

# SIMULATION RUNS
proc read_log {path} {
  if {![file isfile $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set plain [read_log $work_dir/plain.log]
if {![regexp -line {^BENCH PASS$} $plain] || [regexp -line {^BENCH FAIL} $plain]} {
  fail "the workload run on the netlist did not pass (log $work_dir/plain.log)"
}
if {![regexp -line {^FIGURE stimulus_start_ns ([0-9.]+)$} $plain -> start_ns] ||
    ![regexp -line {^FIGURE stimulus_end_ns ([0-9.]+)$} $plain -> end_ns]} {
  fail "the workload run printed no stimulus window"
}
set dump [read_log $work_dir/dump.log]
if {![regexp -line {^POWER WINDOW END ([0-9.]+)$} $dump -> reached_ns] || $reached_ns < $end_ns} {
  fail "the dump run did not reach the end of the window at $end_ns ns (log $work_dir/dump.log)"
}
set vcd $work_dir/activity.vcd
if {![file isfile $vcd] || [file size $vcd] == 0} {
  fail "empty or missing activity file $vcd"
}
puts [format "window %.1f to %.1f ns, activity file %.0f MB" $start_ns $end_ns [expr {[file size $vcd] / 1.0e6}]]

# CONSTRAINTS AND PARASITICS
# Clocks are propagated only where a tree stands, because an unbuffered clock net at placement would give its pins
# slews far beyond those of the built tree.
read_sdc constraints/func.sdc
set tree_built [llength [insts_matching clkbuf_*]]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The dump's time steps are picoseconds.
if {[catch {read_vcd -nets -scope trg_tb/dut -begin_time [expr {round($start_ns * 1000)}] \
    -end_time [expr {round($end_ns * 1000)}] $vcd} message]} {
  fail "cannot read $vcd: $message"
}

# ANNOTATION
with_output_to_variable annotation {report_activity_annotation}
set pins 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^(\S+)\s+([0-9]+)$} [string trim $line] -> source count]} {
    fail "cannot parse the annotation line '$line'"
  }
  incr pins $count
  if {$source eq "unannotated"} {
    incr unannotated $count
  }
}
if {$pins == 0} {
  fail "no pins in the annotation report"
}
set annotated_share [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "annotated from the dump: %.1f %% of %d pins" $annotated_share $pins]
if {$annotated_share < 90.0} {
  fail [format "only %.1f %% of %d pins annotated from %s (at least 90 %%)" $annotated_share $pins $vcd]
}

# POWER
with_output_to_variable table {report_power -digits 6}
set groups {}
foreach line [split $table \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> \
      group internal switching leakage total]} {
    dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
}
if {[dict size $groups] != 6} {
  fail "cannot read the power groups from report_power"
}
proc milliwatts {group kind} {
  return [expr {1000.0 * [dict get $::groups $group $kind]}]
}

set lines [list "Power estimate of $stage from $database" \
  [format "Workload activity from %.1f to %.1f ns of the gate-level run, corner typ (1p20V 25C), mode func" \
    $start_ns $end_ns] \
  [format "Pins annotated from the dump: %.1f %% of %d" $annotated_share $pins] \
  "Clocks [expr {$tree_built ? {propagated} : {ideal}}], parasitics estimated from the placement" \
  "" $table "" \
  [format "%-16s %10s" Class mW]]
foreach {label group kind} {
  total Total total internal Total internal switching Total switching leakage Total leakage
  clock Clock total sequential Sequential total combinational Combinational total macro Macro total pad Pad total
} {
  lappend lines [format "%-16s %10.3f" $label [milliwatts $group $kind]]
}
lappend lines "" [format "POWER ESTIMATE %s %.3f mW" $stage [milliwatts Total total]]
set report [join $lines \n]
puts $report
set handle [open $::env(POWER_REPORT) w]
puts $handle $report
close $handle
