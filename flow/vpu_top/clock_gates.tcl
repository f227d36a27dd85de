source $::env(VPU_INPUTS)/setup.tcl

# clock gates onto the nearest buffer of their tree level
# The tree builder balances load across a level and can hang a gate on a
# buffer far from it. A gate is one sink, so another buffer of the same
# level that stands at least VPU_GATE_MOVE_MIN um nearer takes it, and the
# trim that follows balances the gate's registers again.
proc vpu_gates_to_nearest_buffer {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set least [expr {$::env(VPU_GATE_MOVE_MIN) * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    lassign [$clock getAvgXY] found gate_x gate_y
    lassign [$driver getAvgXY] found x y
    set own [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set best ""
    set best_distance $own
    foreach term [$feed getITerms] {
      set buffer [$term getInst]
      if {![$term isInputSignal] || $buffer eq [$driver getInst] ||
          ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set output [$buffer findITerm Y]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$output getAvgXY] found x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best eq "" || $own - $best_distance < $least || [llength [$net getITerms]] < 3} {
      continue
    }
    $clock disconnect
    $clock connect [$best getNet]
    utl::info FLW 940 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
      [[$driver getInst] getName] [expr {$own / double($dbu)}] [[$best getInst] getName] \
      [expr {$best_distance / double($dbu)}]]
    incr moved
  }
  utl::info FLW 941 "$moved clock gates moved to a nearer buffer of their level"
}
vpu_gates_to_nearest_buffer

# tree buffers off the M6 straps
# A tree buffer whose pins lie under an M6 strap pair has no M6 track above
# them, and the router joined two such pins 5 to 7 um apart on M4 outside
# the trunk's lifted guides (one-pass attempts 1 and 2). Each buffer that
# the tree builder placed with a pin within half a gcell of an M6 strap
# goes to the nearest row clear of every strap by that much, before the
# trim and its legalisation.
proc vpu_buffers_off_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {round(0.3 * $dbu)}]
  set m6 [[ord::get_db_tech] findLayer M6]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend straps [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  proc vpu_under {y straps} {
    foreach strap $straps {
      if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
        return 1
      }
    }
    return 0
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set under 0
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        if {$found && [vpu_under $y $straps]} {
          set under 1
        }
      }
    }
    if {!$under} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set best NULL
    set best_distance 1e30
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$inst_x < [$box xMin] || $inst_x + [[$inst getMaster] getWidth] > [$box xMax]} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[vpu_under [$box yMin] $straps] || [vpu_under [$box yMax] $straps] || [vpu_under $centre $straps]} {
        continue
      }
      set distance [expr {abs([$box yMin] - $inst_y)}]
      if {$distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $inst_x [lindex [$best getOrigin] 1]
    incr moved
  }
  utl::info FLW 942 "$moved tree buffers moved off the M6 straps"
}
vpu_buffers_off_straps

# tree buffers off the die's side edges
# The tree builder stacked cfg_clk's eight BUFx24 at the west edge, in the
# die's first gcell column, among the AXI ports' pins, and the router ran
# 6.4 um of their input net on M5 along the edge on two routes (one-pass
# attempts 2 and 3). Each tree buffer within two gcells of the west or east
# edge moves inward to that distance before the trim and its
# legalisation, so that its net has M6 and M7 tracks beside the pins.
proc vpu_buffers_off_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {round($::env(VPU_TRUNK_EDGE_CLEAR) * $dbu)}]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$die xMin] + $clear} {
      set x [expr {[$die xMin] + int(ceil(double($clear) / $step)) * $step}]
    } elseif {[$box xMax] > [$die xMax] - $clear} {
      set x [expr {[$die xMin] + int(floor(double([$die xMax] - $clear - [$box getDX] - [$die xMin]) / $step)) * $step}]
    } else {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 943 "$moved tree buffers moved off the die's side edges"
}
vpu_buffers_off_edges

source $::env(VPU_INPUTS)/post_cts.tcl
