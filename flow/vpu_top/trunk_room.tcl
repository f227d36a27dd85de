# Room for the clock trunk on M6 and M7, ahead of global routing
source $::env(VPU_INPUTS)/pre_stage.tcl

# 1. capacity of the trunk layers
# The global router routes the trunk nets on M6 and M7 alone, and derates
# every layer by the platform's 25% for pin access. On the first three
# one-pass builds it found overflow on M6 along the spine and dropped the
# tree's double-spacing rule for 23 to 28 trunk nets; the detailed router
# keeps that rule, found no room on M6 for those nets, and ran them on M4
# and M5 (every segment of the three routes below M6, but for cfg_clk's at
# the die's edge, was on one of those nets). M6 and M7 carry no cell pins,
# and their reserved fifth is out of the track set already, so their
# derate is VPU_TRUNK_ADJUSTMENT instead.
set_global_routing_layer_adjustment M6-M7 $::env(VPU_TRUNK_ADJUSTMENT)

# 2. rows and columns under the straps
# An M6 strap pair takes 0.67 um of every 5.4 um, and the global router
# counts the one or two tracks that a gcell row under a pair keeps beside
# it, which a double-spaced wire cannot use: on the fourth attempt it ran
# a trunk net's guide along such a row for 15 um and the detailed router
# put the wire on M4 there. Each gcell row (M6) or column (M7) with fewer
# than VPU_TRUNK_MIN_TRACKS tracks that a double-spaced wire can use beside
# the straps gets no capacity on that layer. Region adjustments count
# whole gcells only where the region covers them, so the gcell grid is
# worked out here as the global router makes it: 15 times the middle of
# the mean track pitches of M2, M3 and M4, made even, from the die's
# origin. trunk_lift.tcl checks it against the router's grid.
proc vpu_mean_pitch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 985 "trunk room: no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [expr {([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1)}]
}
set pitches [lsort -integer [list [vpu_mean_pitch M2] [vpu_mean_pitch M3] [vpu_mean_pitch M4]]]
set pitch [lindex $pitches 1]
set ::vpu_trunk_tile [expr {15 * ($pitch - $pitch % 2)}]

proc vpu_strap_bands {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  # a double-spaced wire's centre keeps twice the spacing and half its
  # width from a strap
  set room [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend bands [list [expr {[$box yMin] - $room}] [expr {[$box yMax] + $room}]]
        } else {
          lappend bands [list [expr {[$box xMin] - $room}] [expr {[$box xMax] + $room}]]
        }
      }
    }
  }
  return [lsort -unique $bands]
}

proc vpu_free_tracks {tracks low high bands} {
  set free 0
  foreach track $tracks {
    if {$track < $low || $track >= $high} {
      continue
    }
    set clear 1
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return $free
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bands [vpu_strap_bands $layer_name]
  if {[llength $bands] == 0} {
    utl::error FLW 983 "trunk room: no strap on $layer_name"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$horizontal} {
    set tracks [$grid getGridY]
    set end [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set end [$die xMax]
  }
  set closed 0
  for {set low 0} {$low < $end} {incr low $::vpu_trunk_tile} {
    set high [expr {min($low + $::vpu_trunk_tile, $end)}]
    if {[vpu_free_tracks $tracks $low $high $bands] >= $::env(VPU_TRUNK_MIN_TRACKS)} {
      continue
    }
    # The router gives the region's first and last gcells along it only
    # the tracks that the region covers, less them times (1 - adjustment),
    # so at 1.0 it leaves them as they are and empties the gcells between:
    # the region runs from the middle of the gcell before to the middle of
    # the gcell after. The die's first and last gcells have no gcell
    # beyond them and are left as they are.
    if {$low == 0 || $high == $end} {
      continue
    }
    set a [expr {($low - $::vpu_trunk_tile / 2) / double($dbu)}]
    set b [expr {($high + $::vpu_trunk_tile / 2) / double($dbu)}]
    if {$horizontal} {
      set region [list [expr {[$die xMin] / double($dbu)}] $a [expr {[$die xMax] / double($dbu)}] $b]
    } else {
      set region [list $a [expr {[$die yMin] / double($dbu)}] $b [expr {[$die yMax] / double($dbu)}]]
    }
    set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
    incr closed
  }
  utl::info FLW 984 [format "trunk room: %d gcell %s without %d free tracks on %s (gcell %.3f um)" $closed \
    [expr {$horizontal ? "rows" : "columns"}] $::env(VPU_TRUNK_MIN_TRACKS) $layer_name [expr {$::vpu_trunk_tile / double($dbu)}]]
}
