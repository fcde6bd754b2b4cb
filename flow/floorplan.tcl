source flow/setup.tcl
source flow/scan_lib.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

# CELL AREA AFTER THE SCAN SWAP
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    CORE* { set cell_area [expr {$cell_area + [master_area $master]}] }
    BLOCK* {
      set macro_area [expr {$macro_area + [master_area $master]}]
      incr macro_count
    }
  }
}

set scan_flops [scan_candidates $scan_twins]
set scan_growth 0.0
foreach candidate $scan_flops {
  set master [[lindex $candidate 0] getMaster]
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
}
set lockup_area [expr {4 * [master_area [$db findMaster sg13g2_dllrq_1]]}]
set placed_area [expr {$cell_area + $scan_growth + $lockup_area + $macro_area}]

# CORE AND DIE
# Utilization counts cells and macros over the core less the process monitor keep-out.
set utilization 0.53
set keepout 300.0
set row_height 3.78
set site_width 0.48
set core_side [expr {sqrt($placed_area / $utilization + $keepout * $keepout)}]
set rows [expr {round($core_side / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]

# Bond pads and seal ring take 140 um outside the pads. The 45 um between pads and core hold the supply ring.
set pad_height 180.0
set pad_width 80.0
set corner_size 180.0
set seal_margin 140.0
set ring_gap 45.0
set pads_per_side {}
foreach side {n e s w} {
  lappend pads_per_side [llength [insts_matching u_pad_${side}_*]]
}
set pad_side_min [expr {[tcl::mathfunc::max {*}$pads_per_side] * $pad_width + 2 * ($corner_size + $seal_margin)}]
set core_side_die [expr {[tcl::mathfunc::max $core_width $core_height] + 2 * ($seal_margin + $pad_height + $ring_gap)}]
set die [expr {int(ceil([tcl::mathfunc::max $core_side_die $pad_side_min]))}]
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
set core_area_net [expr {$core_width * $core_height - $keepout * $keepout}]

# FROZEN OUTLINE
# Each build's outline was fixed from the derivation above on its first 8-lane netlist, and the build gives it as
# FROZEN_ROWS and FROZEN_DIE: trg_chip 441 rows (a core of 1,667.04 x 1,666.98 um) and a die of 2,398 um at RTL freeze,
# trg_chip_1k 513 rows (1,939.14 um) and a die of 2,670 um at its first synthesis.
# A later netlist keeps it, and the report shows the utilization it gets.
set frozen_rows $::env(FROZEN_ROWS)
set frozen_die $::env(FROZEN_DIE)
if {$rows != $frozen_rows || $die != $frozen_die} {
  puts "note: the netlist would give $rows rows and a die of $die um; the frozen outline is kept"
}
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]
set die $frozen_die
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
set core_area_net [expr {$core_width * $core_height - $keepout * $keepout}]

set derivation [list \
  "standard cells in the netlist     [format %10.1f $cell_area] um2" \
  "scan swap of [llength $scan_flops] flops             [format %10.1f $scan_growth] um2" \
  "four lockup latches               [format %10.1f $lockup_area] um2" \
  "$macro_count macros                         [format %10.1f $macro_area] um2" \
  "placed area                       [format %10.1f $placed_area] um2" \
  "core side sqrt(area / $utilization + ${keepout}^2)  [format %8.2f $core_side] um" \
  "core                              [format %.2f $core_width] x [format %.2f $core_height] um ($rows rows)" \
  "core less keep-out                [format %10.1f $core_area_net] um2" \
  "starting utilization              [format %6.2f [expr {100.0 * $placed_area / $core_area_net}]] %" \
  "die from core + 2 x ($seal_margin + $pad_height + $ring_gap)  [format %8.2f $core_side_die] um" \
  "die from pads, [tcl::mathfunc::max {*}$pads_per_side] on the longest side  [format %8.2f $pad_side_min] um" \
  "die                               $die x $die um" \
  "core origin                       [format %.2f $core_x] [format %.2f $core_y] um" \
]
set report [open $layout_dir/floorplan.txt w]
foreach line $derivation {
  puts $line
  puts $report $line
}
close $report

initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

# TRACKS
# Metal1 to Metal5 tracks sit on the cells' pin grid, which the rows share since the core origin lies on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source flow/pads.tcl
source flow/macros.tcl
source flow/scan_swap.tcl
source flow/regions.tcl
source flow/spares.tcl
source flow/boundary.tcl
source flow/pdn.tcl

save_stage 2_floorplan
