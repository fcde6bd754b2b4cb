# CLOCK TRACING
# A flop's domain is the pad behind its clock pin, found through buffers, inverters and clock gates.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_clocks {core_clk adc_clk}

proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        return [list [[[$inst findITerm pad] getNet] getName] $inversions]
      }
      sg13g2_inv_* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list unknown $inversions]
      }
    }
  }
  return [list unknown $inversions]
}

# Flops of the scanned domains, as {inst domain edge}; TAP flops and unknown clocks are left out.
proc scan_candidates {twins} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master] && [lsearch -exact [dict values $twins] $master] < 0} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] domain inversions
    if {[lsearch -exact $::scan_clocks $domain] < 0} {
      continue
    }
    lappend found [list $inst $domain [expr {$inversions % 2 ? "fall" : "rise"}]]
  }
  return $found
}
