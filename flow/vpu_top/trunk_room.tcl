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
# An M6 strap pair takes 0.67 um of every 5.4 um; the gcell rows that it
# covers keep one or two tracks between the pair and the next row, which
# the global router counts and a double-spaced wire cannot use. The bands
# that a pair of straps covers, widened by the layer's spacing to a
# double-spaced wire, get no capacity on their layer (M7 likewise, across).
proc vpu_strap_bands {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set spans {}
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
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set room [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
  set bands {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {$low - $room}]
    set high [expr {$high + $room}]
    if {[llength $bands] > 0 && $low <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands [list $low $high]
    }
  }
  return $bands
}

if {$::env(VPU_TRUNK_STRAP_BANDS)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach layer_name {M6 M7} {
    set bands [vpu_strap_bands $layer_name]
    if {[llength $bands] == 0} {
      utl::error FLW 983 "trunk room: no strap on $layer_name"
    }
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    foreach band $bands {
      lassign $band low high
      if {$horizontal} {
        set region [list [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
          [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
      } else {
        set region [list [expr {$low / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
          [expr {$high / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
      }
      set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
    }
    utl::info FLW 984 "trunk room: [llength $bands] strap bands on $layer_name taken out of its capacity"
  }
}
