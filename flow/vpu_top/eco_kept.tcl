# Record of the top's ECO stage: which nets' regular wires its route
# changed. Every net of the stage's input (6_5_eco_in.odb) is compared,
# shape by shape, with the same net of its result (6_1_fill.odb); the nets
# that the stage listed to route (6_5_eco_nets.txt) are counted apart.
# A report, not a check: it writes 6_5_eco_kept.txt and stops only when a
# file is missing or a net of the input is gone.
proc vpu_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lappend shapes "via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $shapes]
}
set results $::env(RESULTS_DIR)
foreach file {6_5_eco_in.odb 6_1_fill.odb 6_5_eco_nets.txt} {
  if {![file exists $results/$file]} {
    error "eco_kept: $results/$file is missing"
  }
}
set in_db [odb::dbDatabase_create]
odb::read_db $in_db $results/6_5_eco_in.odb
set out_db [odb::dbDatabase_create]
odb::read_db $out_db $results/6_1_fill.odb
set in_block [[$in_db getChip] getBlock]
set out_block [[$out_db getChip] getBlock]
set listed [dict create]
set file [open $results/6_5_eco_nets.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set listed $line 1
  }
}
close $file
set counts [dict create kept 0 changed 0 listed_kept 0 listed_changed 0]
set changed {}
foreach net [$in_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set other [$out_block findNet [$net getName]]
  if {$other eq "NULL"} {
    error "eco_kept: net [$net getName] of the input is not in the result"
  }
  set same [expr {[vpu_wire_shapes $net] eq [vpu_wire_shapes $other]}]
  set prefix [expr {[dict exists $listed [$net getName]] ? "listed_" : ""}]
  dict incr counts ${prefix}[expr {$same ? "kept" : "changed"}]
  if {!$same && $prefix eq ""} {
    lappend changed [$net getName]
  }
}
set out [open $results/6_5_eco_kept.txt w]
puts $out [format "eco_kept: %d nets not listed to route kept their wires, %d changed; %d listed nets changed, %d kept" \
  [dict get $counts kept] [dict get $counts changed] [dict get $counts listed_changed] [dict get $counts listed_kept]]
foreach name $changed {
  puts $out "changed $name"
}
close $out
puts [format "eco_kept: %d nets not listed to route kept their wires, %d changed; %d listed nets changed, %d kept" \
  [dict get $counts kept] [dict get $counts changed] [dict get $counts listed_changed] [dict get $counts listed_kept]]
