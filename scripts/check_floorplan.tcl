set misses 0

proc fail {message} {
  puts "check_floorplan: $message"
  exit 2
}

proc miss {message} {
  global misses
  incr misses
  puts "  MISS  $message"
}

proc pass {message} {
  puts "  ok    $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
    fail "$file does not set $name"
  }
  return $value
}

proc is_synchronizer {inst} {
  foreach pattern {*u_core_reset* *u_axi_reset*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# cell area over the core less the macros and their halos
proc utilisation {block} {
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      set grow_l 0
      set grow_b 0
      set grow_r 0
      set grow_t 0
      if {$halo ne "NULL" && $halo ne ""} {
        set grow_l [$halo xMin]
        set grow_b [$halo yMin]
        set grow_r [$halo xMax]
        set grow_t [$halo yMax]
      }
      set x0 [expr {max([$box xMin] - $grow_l, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $grow_b, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $grow_r, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $grow_t, [$core yMax])}]
      set free [expr {$free - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [expr {$cells / $free}]
}

# the chain's next scan input behind a net, through repeaters
proc next_stage {net depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst 0]
    } elseif {[is_repeater $inst]} {
      set output [[lindex [lsearch -all -inline -not [$inst getITerms] $iterm] 0] getNet]
      foreach out_iterm [$inst getITerms] {
        if {[$out_iterm isOutputSignal]} {
          set output [$out_iterm getNet]
        }
      }
      if {$output eq "NULL" || $output eq ""} {
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      foreach item [next_stage $output [expr {$depth + 1}]] {
        lassign $item kind what inverted
        lappend found [list $kind $what [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# inputs
set level $::env(CHECK_LEVEL)
set placed_file $::env(CHECK_PLACED_DB)
set floorplan_file $::env(CHECK_FLOORPLAN_DB)
set config_file $::env(CHECK_CONFIG)
set lane_count_expected 8
foreach file [list $placed_file $floorplan_file $config_file] {
  if {![file exists $file]} {
    fail "cannot read $file"
  }
}
puts "check_floorplan: $level"

# flow settings
set max_layer [config_value $config_file MAX_ROUTING_LAYER]
set wanted_layer [dict get {vpu_lane M6 vpu_top M7} $level]
if {$max_layer eq $wanted_layer} {
  pass "MAX_ROUTING_LAYER $max_layer"
} else {
  miss "MAX_ROUTING_LAYER $max_layer, not $wanted_layer"
}

# starting utilisation, from the floorplan with its scan flops
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan_file} message]} {
  fail "cannot read $floorplan_file: $message"
}
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set start [utilisation $floorplan_block]
if {$level eq "vpu_lane"} {
  if {abs($start - 0.52) <= 0.03} {
    pass [format "starting utilisation %.1f%% (52%% +- 3)" [expr {100 * $start}]]
  } else {
    miss [format "starting utilisation %.1f%%, not 52%% +- 3" [expr {100 * $start}]]
  }
} else {
  pass [format "starting utilisation %.1f%% (no target at this level)" [expr {100 * $start}]]
}

# placed design
if {[catch {read_db $placed_file} message]} {
  fail "cannot read $placed_file: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$placed_file holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
pass [format "placed utilisation %.1f%%" [expr {100 * [utilisation $block]}]]

set db_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$db_layer eq $wanted_layer} {
  pass "database routing layers end at $db_layer"
} else {
  miss "database routing layers end at $db_layer, not $wanted_layer"
}

# macros: orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_misses 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$level eq "vpu_lane"} {
    if {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2} {
      set want MY
    } else {
      set want R0
    }
  } else {
    if {![regexp {lane\\?\[([0-9]+)\\?\]} $name -> index]} {
      miss "macro $name is not a lane"
      incr macro_misses
      continue
    }
    set want [expr {$index < [llength $macros] / 2 ? "R0" : "MX"}]
    set south [expr {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2}]
    if {$south != ($want eq "R0")} {
      miss "lane $index is in the wrong row"
      incr macro_misses
    }
  }
  if {$orient ne $want} {
    miss "$name is $orient, not $want"
    incr macro_misses
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    miss "$name has no halo"
    incr macro_misses
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {abs([um $side] - 2.0) > 1e-6} {
      miss [format "%s halo %.3f um, not 2 um" $name [um $side]]
      incr macro_misses
      break
    }
  }
}
set macro_count [llength $macros]
if {$level eq "vpu_lane" && $macro_count != 4} {
  miss "$macro_count register file macros, not 4"
} elseif {$level eq "vpu_top" && $macro_count != $lane_count_expected} {
  miss "$macro_count lanes, not $lane_count_expected"
} elseif {$macro_misses == 0} {
  pass "$macro_count macros oriented, each with 2 um halos"
}

# pin sides
proc side_of {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if {[llength $sides] == 0} {
    return unplaced
  }
  return [lindex [lsort -unique $sides] 0]
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  if {$level eq "vpu_lane"} {
    set want north
  } elseif {[regexp {^(ld|st)_} $name]} {
    set want south
  } else {
    set want west
  }
  set side [side_of $bterm $die]
  if {$side ne $want} {
    if {$pin_misses < 10} {
      miss "pin $name is $side, not $want"
    }
    incr pin_misses
  }
}

# top data bits below their own lane column
if {$level eq "vpu_top"} {
  set lane_bits [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {ld_data*}]] / $macro_count}]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ld|st)_data\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
      continue
    }
    set lane [expr {$bit / $lane_bits}]
    set inst [$block findInst "lane\\\[$lane\\\].u_lane"]
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$block findInst "lane\[$lane\].u_lane"]
    }
    if {$inst eq "NULL" || $inst eq ""} {
      fail "cannot find lane $lane"
    }
    set box [$inst getBBox]
    set x [pin_x $bterm]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      if {$pin_misses < 10} {
        miss "pin [$bterm getName] is not below lane $lane"
      }
      incr pin_misses
    }
  }
}

# top clock at the southwest corner
if {$level eq "vpu_top"} {
  set lowest ""
  foreach bterm [$block getBTerms] {
    if {[side_of $bterm $die] ne "west"} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} {
      set lowest [list [$bterm getName] [$box yMin]]
    }
  }
  if {[lindex $lowest 0] ne "clk"} {
    miss "the lowest west pin is [lindex $lowest 0], not clk"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "$pin_count pins on their edges"
} elseif {$pin_misses > 10} {
  miss "and [expr {$pin_misses - 10}] more pins"
}

# scan chains
set chains 8
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
set chain_misses 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || $scan_in eq "" || [$scan_in getNet] eq "NULL"} {
    miss "chain $chain has no scan_in net"
    incr chain_misses
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  set last ""
  while {1} {
    set stages [lsearch -all -inline -index 0 [next_stage $net 0] flop]
    set ports [lsearch -all -inline -index 0 [next_stage $net 0] port]
    if {[llength $stages] == 0} {
      if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] < 0} {
        miss "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
        incr chain_misses
      } else {
        set inverted [expr {$inverted ^ [lindex [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"] 2]}]
      }
      break
    }
    if {[llength $stages] > 1} {
      miss "chain $chain forks after $length flops"
      incr chain_misses
      break
    }
    lassign [lindex $stages 0] kind flop flip
    if {[is_synchronizer $flop]} {
      miss "chain $chain passes synchronizer flop [$flop getName]"
      incr chain_misses
    }
    incr length
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      incr chain_misses
      break
    }
    set inverted [expr {$inverted ^ $flip ^ 1}]
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [is_synchronizer $last]} {
    miss "chain $chain ends on synchronizer flop [$last getName]"
    incr chain_misses
  }
  lappend lengths $length
  incr chained $length
  puts [format "        chain %d: %d flops, %s" $chain $length [expr {$inverted ? "inverting" : "non-inverting"}]]
}
foreach inst [$block getInsts] {
  if {[is_synchronizer $inst] && [string match SDF* [[$inst getMaster] getName]]} {
    miss "synchronizer flop [$inst getName] was made a scan flop"
    incr chain_misses
  }
}
if {[llength $lengths] == $chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chain lengths $lengths differ by $spread"
    incr chain_misses
  }
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on a chain"
  incr chain_misses
}
if {$chain_misses == 0} {
  pass "$chains chains of [lsort -unique $lengths] flops hold all $scan_flops scan flops"
}

if {$misses > 0} {
  puts "check_floorplan: FAIL ($misses misses)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
