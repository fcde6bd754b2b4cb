source flow/setup.tcl
read_def $::env(VIEWS_DEF)

set views_dir $::env(VIEWS)
set block [ord::get_db_block]

# ABSTRACT
# Every layer in use is blocked over the whole die, since nothing may be routed across a finished chip.
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef

# BOUNDARY CELLS
# The boundary register is traced from tdi's pad as the BSDL writer traces it. The next cell is the flop whose D cone
# holds the previous cell's output and one pad signal, which is an input pad's core-side net or the system value at A0
# of the multiplexer in front of an output pad. Cones stop at flops, pads and those signals.
proc signal_pins {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} {
      continue
    }
    set iterm
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

proc upstream {net} {
  set nets [list $net]
  while {[set driver [driver_of $net]] ne "NULL" && [is_logic [$driver getInst]] &&
         [llength [set inputs [signal_pins [$driver getInst] INPUT]]] == 1} {
    set net [[lindex $inputs 0] getNet]
    lappend nets $net
  }
  return $nets
}

proc data_cone {net stops} {
  set leaves {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {[dict exists $stops [$net getName]] || $driver eq "NULL" || ![is_logic [$driver getInst]]} {
      lappend leaves [$net getName]
      continue
    }
    foreach pin [signal_pins [$driver getInst] INPUT] {
      set source [$pin getNet]
      if {![dict exists $seen [$source getName]]} {
        dict set seen [$source getName] 1
        lappend queue $source
      }
    }
  }
  return $leaves
}

proc flops_fed_by {net} {
  set flops {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D" && $inst ni $flops} {
          lappend flops $inst
        }
      } elseif {[is_logic $inst]} {
        foreach pin [signal_pins $inst OUTPUT] {
          set next [$pin getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $flops
}

set pad_signals [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {tck tms trst_n tdo}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {![string match PAD* [[$pad getMaster] getType]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set core [[lindex [signal_pins $pad OUTPUT] 0] getNet]
      if {[$bterm getName] eq "tdi"} {
        set tdi_net $core
      } else {
        dict set pad_signals [$core getName] [$bterm getName]
      }
      continue
    }
    set driver [driver_of [lindex [upstream [[$pad findITerm c2p] getNet]] end]]
    if {$driver ne "NULL" && [string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
      foreach system [upstream [[[$driver getInst] findITerm A0] getNet]] {
        dict set pad_signals [$system getName] [$bterm getName]
      }
    }
  }
}

# Cell 0 is the one nearest tdo, so each cell found goes to the front of the list.
set boundary_cells {}
set net $tdi_net
while {1} {
  set found {}
  foreach flop [flops_fed_by $net] {
    set captured {}
    foreach leaf [data_cone [[$flop findITerm D] getNet] $pad_signals] {
      if {[dict exists $pad_signals $leaf] && $leaf ne [$net getName]} {
        lappend captured [dict get $pad_signals $leaf]
      }
    }
    if {[llength $captured] > 1} {
      error "boundary flop [$flop getName] captures $captured"
    }
    if {[llength $captured] == 1 && [lindex $captured 0] ni $boundary_cells} {
      lappend found [list $flop [lindex $captured 0]]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  if {[llength $found] > 1} {
    error "[$net getName] feeds several boundary flops: [lmap item $found {[lindex $item 0] getName}]"
  }
  lassign [lindex $found 0] flop port
  set boundary_cells [linsert $boundary_cells 0 $port]
  set net [[lindex [signal_pins $flop OUTPUT] 0] getNet]
}
if {[llength $boundary_cells] == 0} {
  error "no boundary cell follows tdi"
}
puts "pin list: [llength $boundary_cells] boundary cells traced from tdi"

# PIN LIST
# A bond pad's own pin names the port or supply net that is bonded there. The pad cell beside it is the nearest one,
# since every pad cell also reaches the four supply nets by abutment.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bond_pads {}
set pad_cells {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    COVER* {lappend bond_pads $inst}
    PAD_SPACER {}
    PAD_AREAIO {}
    PAD* {lappend pad_cells $inst}
  }
}
puts "pin list: [llength $bond_pads] bond pads, [llength $pad_cells] pad cells"

set die [$block getDieArea]
set rows {}
set paired {}
foreach bond_pad $bond_pads {
  lassign [center $bond_pad] x y
  set iterms [$bond_pad getITerms]
  if {[llength $iterms] != 1 || [set net [[lindex $iterms 0] getNet]] eq "NULL"} {
    error "bond pad [$bond_pad getName] has no single connected pin"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "net [$net getName] of bond pad [$bond_pad getName] has [llength $bterms] ports"
  }
  set port [[lindex $bterms 0] getName]
  set direction [string tolower [[lindex $bterms 0] getIoType]]
  if {[$net getSigType] in {POWER GROUND}} {
    set direction [string tolower [$net getSigType]]
  }

  set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]

  # The opening, where the wire is bonded, fills the square at the bond pad's outer end, beyond its TopMetal2 exit.
  set box [$bond_pad getBBox]
  set exit_length [expr {abs([$box dx] - [$box dy]) / 2}]
  switch $side {
    west {set x [expr {$x - $exit_length}]}
    east {set x [expr {$x + $exit_length}]}
    south {set y [expr {$y - $exit_length}]}
    north {set y [expr {$y + $exit_length}]}
  }
  set along [expr {$side in {west east} ? $y : $x}]

  set pad ""
  foreach inst $pad_cells {
    lassign [center $inst] pad_x pad_y
    set distance [expr {abs($pad_x - $x) + abs($pad_y - $y)}]
    if {$pad eq "" || $distance < $pad_distance} {
      set pad $inst
      set pad_distance $distance
    }
  }
  if {[dict exists $paired [$pad getName]]} {
    error "bond pads [dict get $paired [$pad getName]] and [$bond_pad getName] both sit at pad [$pad getName]"
  }
  dict set paired [$pad getName] [$bond_pad getName]
  set cell [lsearch -exact $boundary_cells $port]
  lappend rows [list $side $along [$pad getName] [[$pad getMaster] getName] $port $direction \
    [format %.3f [$block dbuToMicrons $x]] [format %.3f [$block dbuToMicrons $y]] [expr {$cell < 0 ? "none" : $cell}]]
}

# Each side counts from its lower-left end: west and east upwards, north and south eastwards.
set pins [open $views_dir/$::env(DESIGN)_pins.tsv w]
puts $pins [join {side order pad cell net direction x y boundary} \t]
foreach side {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    incr order
    puts $pins [join [lreplace $row 1 1 $order] \t]
  }
}
close $pins
