# Route guides of the clock trunk along the spine, on M6
#
# Global routing ignores the clock layer range (M6-M7) for two trunk nets
# of try 16: vpu_clock_spine_1 (spine_repeat to spine_centre, 96 um) and
# vpu_clock_quarter_0 (quarter_0 to column_0, 46 um) got guides on M4 and
# M5 in a staircase (116 and 28 boxes on M4), and the detailed router
# followed them. The trunk buffers sit on the spine's centre row, under an
# M6 strap pair (75.969 to 76.641 um), so no gcell row that holds their
# pins has an M6 track, and the router's maze stage left the layer range.
#
# For each non-leaf clock net whose pins all lie on one row and span more
# than VPU_TRUNK_GUIDE_MIN_SPAN um, the guides are written anew: a stack
# from M1 to M5 in each pin's gcell, an M5 jog in the pin's gcell column
# to the nearest pair of gcell rows that lie clear of every M6 strap, and
# one M6 band along those rows from the first pin to the last. The
# detailed router then has nowhere else to go.

proc vpu_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set min_span [expr {round($::env(VPU_TRUNK_GUIDE_MIN_SPAN) * [$block getDbUnitsPerMicron])}]
  set m6 [$tech findLayer M6]

  # M6 strap extents in y, from the special nets
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6 && ![$box isVia]} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]

  # index of the gcell that holds a coordinate
  proc vpu_cell {list value} {
    set index 0
    for {set i 0} {$i < [llength $list]} {incr i} {
      if {[lindex $list $i] <= $value} {
        set index $i
      }
    }
    return $index
  }
  proc vpu_edge {list index} {
    lindex $list [expr {min($index, [llength $list] - 1)}]
  }

  set rewritten 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    # only nets between trunk buffers: a register, a gate or a block
    # on the net makes it a leaf
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
        break
      }
    }
    if {!$buffers_only} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $pins] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pin_xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
    set pin_ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    if {[lindex $pin_xs end] - [lindex $pin_xs 0] < $min_span} {
      continue
    }
    set row [vpu_cell $ys [lindex $pin_ys 0]]
    if {[vpu_cell $ys [lindex $pin_ys end]] != $row} {
      continue
    }

    # the nearest pair of gcell rows, above or below, clear of every strap
    set band ""
    for {set step 1} {$step < 20 && $band eq ""} {incr step} {
      foreach candidate [list [expr {$row + $step}] [expr {$row - $step - 1}]] {
        if {$candidate < 0 || $candidate + 2 >= [llength $ys]} {
          continue
        }
        set y0 [lindex $ys $candidate]
        set y1 [vpu_edge $ys [expr {$candidate + 2}]]
        set clear 1
        foreach strap $straps {
          lassign $strap s0 s1
          if {$s1 > $y0 && $s0 < $y1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set band [list $y0 $y1]
          break
        }
      }
    }
    if {$band eq ""} {
      utl::warn FLW 960 "trunk guides: no gcell rows clear of the M6 straps near [$net getName]"
      continue
    }
    lassign $band band_y0 band_y1

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set columns {}
    foreach pin $pins {
      lassign $pin x y
      set column [vpu_cell $xs $x]
      lappend columns $column
      set x0 [lindex $xs $column]
      set x1 [vpu_edge $xs [expr {$column + 1}]]
      set y0 [lindex $ys $row]
      set y1 [vpu_edge $ys [expr {$row + 1}]]
      foreach layer {M1 M2 M3 M4} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] \
          [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      odb::dbGuide_create $net [$tech findLayer M5] [$tech findLayer M5] \
        [odb::new_Rect $x0 [expr {min($y0, $band_y0)}] $x1 [expr {max($y1, $band_y1)}]] 0
    }
    set columns [lsort -integer $columns]
    odb::dbGuide_create $net $m6 $m6 \
      [odb::new_Rect [lindex $xs [lindex $columns 0]] $band_y0 \
         [vpu_edge $xs [expr {[lindex $columns end] + 1}]] $band_y1] 0
    utl::info FLW 961 [format "trunk guides: %s on M6 at %.3f to %.3f um, %d pins" [$net getName] \
      [expr {$band_y0 / double([$block getDbUnitsPerMicron])}] \
      [expr {$band_y1 / double([$block getDbUnitsPerMicron])}] [llength $pins]]
    incr rewritten
  }
  utl::info FLW 962 "trunk guides: $rewritten nets on M6"
}

vpu_trunk_guides
