source $::env(VPU_INPUTS)/setup.tcl
source $::env(VPU_INPUTS)/clock.tcl
source $::env(VPU_INPUTS)/eco.tcl
vpu_clock_after_tree

# supply rails on the die edge
# The M2 rails on the bottom and top edges lie half outside the die, and
# pdngen leaves out their vias wherever a strap stops short of the via's
# enclosure (by 1 nm on the bottom edge), so that rail floats. Each such
# crossing gets a copy of the stack that the grid built at the strap's
# nearest inner crossing, before anything is routed.
proc vpu_box_centre {box} {
  if {[$box isVia]} {
    return [$box getViaXY]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vpu_via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

proc vpu_edge_rail_vias {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    set rails {}
    set straps {}
    set vias {}
    set patches {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          lappend vias $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
          lappend rails $box
        } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps $box
        } elseif {$layer in {M3 M4}} {
          lappend patches $box
        }
      }
    }

    foreach rail $rails {
      if {[$rail yMin] >= [$die yMin] && [$rail yMax] <= [$die yMax]} {
        continue
      }
      lassign [vpu_box_centre $rail] rail_x rail_y
      foreach strap $straps {
        if {[$strap xMin] < [$rail xMin] || [$strap xMax] > [$rail xMax] ||
            [$strap yMin] > [$rail yMax] || [$strap yMax] < [$rail yMin]} {
          continue
        }
        set x [lindex [vpu_box_centre $strap] 0]

        # stacks already on this strap, by height
        set stacks [dict create]
        foreach via $vias {
          lassign [vpu_box_centre $via] via_x via_y
          if {$via_x == $x && [vpu_via_bottom $via] in {M2 M3 M4}} {
            dict lappend stacks $via_y $via
          }
        }
        if {[dict exists $stacks $rail_y]} {
          continue
        }
        set template_y ""
        dict for {via_y group} $stacks {
          if {"M2" ni [lmap via $group {vpu_via_bottom $via}]} {
            continue
          }
          if {$template_y eq "" || abs($via_y - $rail_y) < abs($template_y - $rail_y)} {
            set template_y $via_y
          }
        }
        if {$template_y eq ""} {
          utl::warn FLW 921 "no via stack to copy on [$net getName] strap at x [expr {$x / 1000.0}] um"
          continue
        }

        set shift [expr {$rail_y - $template_y}]
        foreach via [dict get $stacks $template_y] {
          set master [$via getTechVia]
          if {$master eq "NULL"} {
            set master [$via getBlockVia]
          }
          odb::dbSBox_create $swire $master $x $rail_y STRIPE
        }
        foreach patch $patches {
          lassign [vpu_box_centre $patch] patch_x patch_y
          if {$patch_x == $x && $patch_y == $template_y} {
            odb::dbSBox_create $swire [$patch getTechLayer] [$patch xMin] [expr {[$patch yMin] + $shift}] \
              [$patch xMax] [expr {[$patch yMax] + $shift}] STRIPE
          }
        }
        incr added
      }

      # M1 to M2 along the rail, as on the inner rails
      set joined 0
      set template NULL
      foreach via $vias {
        if {[vpu_via_bottom $via] ne "M1"} {
          continue
        }
        lassign [vpu_box_centre $via] via_x via_y
        if {$via_y == $rail_y} {
          set joined 1
        } elseif {abs([$via xMin] - [$rail xMin]) <= 20 && abs([$via xMax] - [$rail xMax]) <= 20} {
          set template $via
        }
      }
      if {!$joined && $template ne "NULL"} {
        set master [$template getTechVia]
        if {$master eq "NULL"} {
          set master [$template getBlockVia]
        }
        odb::dbSBox_create $swire $master [lindex [$template getViaXY] 0] $rail_y STRIPE
      }
    }
  }
  utl::info FLW 920 "$added via stacks added to supply rails on the die edge"
}

vpu_edge_rail_vias
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(VPU_SDC)
estimate_parasitics -placement

vpu_repair_timing
