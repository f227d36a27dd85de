proc fail {message} {
  puts "rules_report: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      return 1
    }
  }
  return 0
}

proc is_supply {net} {
  return [expr {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0}]
}

# every metal shape of a net's wire, vias included, as {layer xmin ymin xmax ymax is_via}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $shapes
}

# a shape counts when it covers part of a reserved track's own width
proc on_reserved {layer low high} {
  global reserved
  lassign $reserved($layer) origin period half
  set index [expr {round(double(($low + $high) / 2 - $origin) / $period)}]
  foreach candidate [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set center [expr {$origin + $candidate * $period}]
    if {$low < $center + $half && $high > $center - $half} {
      return 1
    }
  }
  return 0
}

proc shape_span {layer shape} {
  global reserved_direction
  lassign $shape name xmin ymin xmax ymax
  if {$reserved_direction($layer) eq "HORIZONTAL"} {
    return [list $ymin $ymax]
  }
  return [list $xmin $xmax]
}

# inputs
set rules_dir [env_or RULES_DIR build/rules]
set db_file [env_or RULES_DB ""]
set lane_file [env_or RULES_LANE_DB ""]
set placed_only [env_or RULES_PLACED_ONLY 0]
set db_shown [env_or RULES_DB_SHOWN $db_file]
set lane_shown [env_or RULES_LANE_DB_SHOWN $lane_file]
if {![file exists $rules_dir/rules_params.tcl]} {
  fail "cannot read $rules_dir/rules_params.tcl (run flow/scripts/rules_build.py)"
}
source $rules_dir/rules_params.tcl
if {$db_file eq "" || ![file exists $db_file]} {
  fail "cannot read database '$db_shown'"
}
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_shown: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$db_file holds no block"
}
set tech [ord::get_db_tech]
set design [$block getName]
set level [env_or RULES_LEVEL $design]
if {![info exists rules_params(trunk,$level)]} {
  fail "no trunk layers for level '$level'"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "rules_report: $design ($level) from $db_shown"

# reserved tracks of this level
foreach layer $rules_params(reserved_layers) {
  lassign $rules_params(reserved,$layer) direction offset pitch
  set tech_layer [$tech findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  if {$direction eq "HORIZONTAL"} {
    set origin [expr {[$die yMin] + round($offset * $dbu)}]
  } else {
    set origin [expr {[$die xMin] + round($offset * $dbu)}]
  }
  set reserved($layer) [list $origin [expr {round($pitch * $rules_params(reserved_period) * $dbu)}] $half]
  set reserved_direction($layer) $direction
}

# padding
set padded_masters {}
foreach name $rules_params(padded_masters) {
  dict set padded_masters $name 1
}
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "$design has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set gap_needed [expr {$rules_params(pad_sites) * $site_width}]
set by_row [dict create]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || ![$master isCore] || ![has_signal_pins $master]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded_masters [$master getName]] [$inst getName]]
}
if {$placed == 0} {
  fail "$design has no placed standard cells"
}
set unpadded 0
set listed 0
set examples {}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] xmin xmax is_listed name
    if {!$is_listed} {
      continue
    }
    incr listed
    set short 0
    if {$index > 0 && $xmin - [lindex $cells [expr {$index - 1}] 1] < $gap_needed} {
      set short 1
    }
    if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $xmax < $gap_needed} {
      set short 1
    }
    if {$short} {
      incr unpadded
      if {[llength $examples] < 5} {
        lappend examples $name
      }
    }
  }
}
puts [format "  unpadded listed cells           %8d  (of %d listed, %d placed)" $unpadded $listed $placed]
foreach name $examples {
  puts "    $name"
}

# wires of this level
set routed_nets 0
set reserved_shapes 0
set reserved_nets 0
set trunk_nets 0
set trunk_low_wire 0
set trunk_low_shapes 0
set clock_nets 0
set examples {}
lassign $rules_params(trunk,$level) trunk_low trunk_high
set partitions {}
foreach key [array names rules_params trunk,*] {
  lappend partitions [string range $key [string length trunk,] end]
}
set trunk_level [[$tech findLayer $trunk_low] getRoutingLevel]
# stubs under 5 um below the trunk layers are allowed
set stub [expr {round([env_or RULES_TRUNK_STUB_UM 5.0] * $dbu)}]
set trunk_examples {}
foreach net [$block getNets] {
  if {[is_supply $net] || [$net isSpecial]} {
    continue
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    continue
  }
  incr routed_nets

  set hits 0
  foreach shape $shapes {
    set layer [lindex $shape 0]
    if {[info exists reserved($layer)] && [on_reserved $layer {*}[shape_span $layer $shape]]} {
      incr hits
    }
  }
  if {$hits > 0} {
    incr reserved_shapes $hits
    incr reserved_nets
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }

  # A trunk net is a clock net whose loads are buffers, inverters or the
  # clock pins of hardened partitions. A partition is a block macro named
  # after one of the levels that the rules give trunk layers, so an SRAM
  # macro is a leaf sink.
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] &&
          !([$master isBlock] && [$master getName] in $partitions)} {
        set trunk 0
        break
      }
    }
  }
  if {!$trunk} {
    continue
  }
  incr trunk_nets
  # A straight run is measured whole: the database may hold it as several
  # pieces, split where other wires of the net join it (an extraction
  # splits them so), and each piece can be under the stub.
  set runs [dict create]
  foreach shape $shapes {
    lassign $shape layer xmin ymin xmax ymax is_via
    if {$is_via || [[$tech findLayer $layer] getRoutingLevel] >= $trunk_level} {
      continue
    }
    if {$xmax - $xmin >= $ymax - $ymin} {
      dict lappend runs [list $layer h $ymin $ymax] [list $xmin $xmax]
    } else {
      dict lappend runs [list $layer v $xmin $xmax] [list $ymin $ymax]
    }
  }
  dict for {track spans} $runs {
    lassign $track layer direction across_min across_max
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $span 1], [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach run $merged {
      lassign $run low high
      set length [expr {$high - $low}]
      if {$length > $stub} {
        incr trunk_low_shapes
        incr trunk_low_wire $length
        if {[llength $trunk_examples] < 5} {
          if {$direction eq "h"} {
            set at [list $low $across_min]
          } else {
            set at [list $across_min $low]
          }
          lappend trunk_examples [format "%s %s %.1f um at (%.2f, %.2f)" [$net getName] $layer \
            [expr {double($length) / $dbu}] [expr {double([lindex $at 0]) / $dbu}] [expr {double([lindex $at 1]) / $dbu}]]
        }
      }
    }
  }
}

# pins count as the unit's wire
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[info exists reserved($layer)] && [on_reserved $layer {*}[shape_span $layer $shape]]} {
        incr reserved_shapes
        if {[llength $examples] < 5} {
          lappend examples [$bterm getName]
        }
      }
    }
  }
}

# the lanes' own wires, placed into this level
set lane_shapes 0
set lane_instances 0
if {$lane_file ne ""} {
  if {![file exists $lane_file]} {
    fail "cannot read lane database '$lane_shown'"
  }
  set lane_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $lane_db $lane_file} message]} {
    fail "cannot read $lane_shown: $message"
  }
  set lane_block [[$lane_db getChip] getBlock]
  set lane_name [$lane_block getName]
  set lane_list {}
  foreach net [$lane_block getNets] {
    if {[is_supply $net] || [$net isSpecial]} {
      continue
    }
    foreach shape [wire_shapes $net] {
      if {[info exists reserved([lindex $shape 0])]} {
        lappend lane_list $shape
      }
    }
  }
  if {[llength $lane_list] == 0} {
    fail "$lane_shown has no routed wire on [join $rules_params(reserved_layers) { or }]"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_name} {
      continue
    }
    incr lane_instances
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    lassign [$transform getOffset] offset_x offset_y
    set flip_x [expr {$orient in {MY R180} ? -1 : 1}]
    set flip_y [expr {$orient in {MX R180} ? -1 : 1}]
    if {$orient ni {R0 MX MY R180}} {
      fail "lane [$inst getName] is placed $orient"
    }
    foreach shape $lane_list {
      lassign $shape layer xmin ymin xmax ymax
      set x0 [expr {$offset_x + $flip_x * $xmin}]
      set x1 [expr {$offset_x + $flip_x * $xmax}]
      set y0 [expr {$offset_y + $flip_y * $ymin}]
      set y1 [expr {$offset_y + $flip_y * $ymax}]
      set placed_shape [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      if {[on_reserved $layer {*}[shape_span $layer $placed_shape]]} {
        incr lane_shapes
      }
    }
  }
  if {$lane_instances == 0} {
    fail "$design places no instance of $lane_name"
  }
}

if {$routed_nets == 0 && !$placed_only} {
  fail "$design has no routed wire (use --placed for a placed database)"
}
if {$clock_nets == 0 && !$placed_only} {
  fail "$design is routed but has no net marked as clock"
}
puts [format "  signal wire on reserved tracks  %8d  (shapes, on %d nets of %d routed)" $reserved_shapes $reserved_nets $routed_nets]
foreach name $examples {
  puts "    $name"
}
if {$placed_only} {
  set trunk_low_shapes 0
  puts "  trunk wire below $trunk_low               n/a  (placed database)"
} else {
  puts [format "  trunk wire below %-14s %8d  (segments over %.1f um, %.1f um in all, %d trunk nets)" \
    $trunk_low $trunk_low_shapes [expr {double($stub) / $dbu}] [expr {double($trunk_low_wire) / $dbu}] $trunk_nets]
  foreach line $trunk_examples {
    puts "    $line"
  }
}
if {$lane_file ne ""} {
  puts [format "  lane wire on reserved tracks    %8d  (shapes, over %d lane instances)" $lane_shapes $lane_instances]
}

set total [expr {$unpadded + $reserved_shapes + $trunk_low_shapes + $lane_shapes}]
if {$total > 0} {
  puts "rules_report: FAIL"
  exit 1
}
puts "rules_report: PASS"
exit 0
