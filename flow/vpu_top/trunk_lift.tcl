# trunk guides onto M6 and M7
# A trunk net is a clock net whose loads are buffers, inverters or the
# lanes' clk pins, as in the rule report. Its pins and the gcell grid go
# to lift_guides.py, which moves the net's guides away from its pins onto
# the trunk layers, and the lifted guides replace the global route's.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 980 "trunk lift: no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
# trunk_room.tcl worked the grid out ahead of the router
if {[info exists ::vpu_trunk_tile] && ([lindex $xs 0] != 0 || [lindex $ys 0] != 0 ||
    [lindex $xs 1] - [lindex $xs 0] != $::vpu_trunk_tile || [lindex $ys 1] - [lindex $ys 0] != $::vpu_trunk_tile)} {
  utl::error FLW 979 "trunk lift: the router's gcell grid is not the one that trunk_room.tcl worked out ($::vpu_trunk_tile)"
}
set die [$block getDieArea]
set trunk_file $::env(RESULTS_DIR)/5_1_grt_trunk.txt
set out [open $trunk_file w]
puts $out [format "grid %d %d %d %d %d %d %d %d" [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
  [llength $xs] [$die xMax] [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}] [llength $ys] [$die yMax]]
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set trunk 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
      set master [[$term getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] &&
          !([$master isBlock] && [$master getName] eq "vpu_lane")} {
        set trunk 0
        break
      }
    }
  }
  if {!$trunk} {
    continue
  }
  lappend trunks $net
  puts $out "net [$net getName]"
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
utl::info FLW 981 "trunk lift: [llength $trunks] trunk nets"

set guides $::env(RESULTS_DIR)/route.guide
set lifted $::env(RESULTS_DIR)/5_1_grt_lifted.guide
exec $::env(PYTHON_EXE) $::env(VPU_INPUTS)/lift_guides.py --lef $::env(TECH_LEF) --layers M6 M7 \
  --zone $::env(VPU_TRUNK_LIFT_ZONE) --room $::env(VPU_TRUNK_LIFT_ROOM) \
  $guides $trunk_file $lifted >@ stdout 2>@ stderr
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $lifted

# climb from each pin
# A trunk buffer on the spine's centre row lies under an M6 strap pair, so
# no gcell of its row has an M6 track, and two such pins 5.4 um apart were
# joined on M4 outside their lifted guides. Each pin's gcell column gets M5
# to M7 for three rows above and below it, so that the wire can climb to a
# row where M6 is free.
proc vpu_edge {list index} {
  lindex $list [expr {min($index, [llength $list] - 1)}]
}
proc vpu_cell {list value} {
  set index 0
  for {set i 0} {$i < [llength $list]} {incr i} {
    if {[lindex $list $i] <= $value} {
      set index $i
    }
  }
  return $index
}
set climb 3
set tech [ord::get_db_tech]
set added 0
foreach net $trunks {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set column [vpu_cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [vpu_cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x0 [lindex $xs $column]
    set x1 [vpu_edge $xs [expr {$column + 1}]]
    if {$column + 1 >= [llength $xs]} {
      set x1 [$die xMax]
    }
    set y0 [lindex $ys [expr {max($row - $climb, 0)}]]
    set y1 [vpu_edge $ys [expr {$row + $climb + 1}]]
    if {$row + $climb + 1 >= [llength $ys]} {
      set y1 [$die yMax]
    }
    foreach layer {M5 M6 M7} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr added
    }
  }
}
utl::info FLW 982 "trunk lift: $added climb guides at the pins of [llength $trunks] trunk nets"
