source $::env(SCRIPTS_DIR)/util.tcl

set database $::env(VPU_GATE_DB)
set sdc $::env(VPU_GATE_SDC)
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    puts "gate: cannot read $file"
    exit 2
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set results {}

proc report_count {name count} {
  lappend ::results [expr {$count == 0}]
  puts [format "gate: %-26s %d" $name $count]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# constraints
# Read as sign-off reads them, with scan_en held low. The session's output is
# teed so that every object a pattern missed can be counted, whichever
# command warned about it.
unset -nocomplain ::env(VPU_FLOW)
utl::teeStringBegin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
  puts "gate: $sdc stops: $sdc_error"
  exit 2
}

set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {STA-[0-9]+.*not found} $line]} {
    incr unmatched
  }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained 0
set listed 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoints?} $line]} {
    set listed 1
  } elseif {[regexp {^\S} $line]} {
    set listed 0
  } elseif {$listed && [regexp {^\s+(\S+)} $line -> endpoint]} {
    incr unconstrained
    puts "  unconstrained $endpoint"
  }
}

report_count "unconstrained endpoints" $unconstrained
report_count "unmatched constraints" $unmatched

# macros
# Corners snap to the floorplan's grid (sites and M5 tracks in x, rows and M4
# tracks in y), and every halo stays clear of cells and macros.
set macro_grid [dict create vpu_lane {0.432 2.16}]
if {![dict exists $macro_grid $level]} {
  puts "gate: no macro grid for $level"
  exit 2
}
lassign [dict get $macro_grid $level] grid_x grid_y
set grid_x [expr {round($grid_x * $dbu)}]
set grid_y [expr {round($grid_y * $dbu)}]
set tech [ord::get_db_tech]
set manufacturing 1
if {[$tech hasManufacturingGrid]} {
  set manufacturing [$tech getManufacturingGrid]
}

set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc halo_box {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    return [box_of $inst]
  }
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing || $y % $manufacturing} {
    lappend faults "is off the manufacturing grid at ([um $x], [um $y])"
  }
  if {($x - [$core xMin]) % $grid_x || ($y - [$core yMin]) % $grid_y} {
    lappend faults "is off the [um $grid_x] x [um $grid_y] um grid at ([um $x], [um $y])"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    if {[overlaps [box_of $inst] [box_of $other]]} {
      lappend faults "overlaps [$other getName]"
    } elseif {[overlaps [halo_box $inst] [box_of $other]]} {
      lappend faults "reaches [$other getName] within its halo"
    }
  }
  set keep_out [halo_box $inst]
  set crowding 0
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $keep_out [box_of $cell]]} {
      incr crowding
    }
  }
  if {$crowding} {
    lappend faults "has $crowding cells within its halo"
  }
  foreach fault $faults {
    puts "  macro $name $fault"
  }
  if {[llength $faults]} {
    incr illegal
  }
}
report_count "illegal macros" $illegal

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr unconnected
      puts "  supply [$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $type} {
      incr unconnected
      puts "  supply [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    incr unconnected
    puts "  supply net $name is missing"
  } elseif {![$net isSpecial] || [llength [$net getSWires]] == 0} {
    incr unconnected
    puts "  supply net $name has no special wire"
  }
}
report_count "unconnected supplies" $unconnected

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "gate: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
