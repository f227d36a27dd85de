# a corner of a placed top routed alone, for reading how the detailed
# router takes a few nets there; the die keeps its size and power grid
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CROP_INPUT)
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# window
lassign $::env(CROP_WINDOW) x0 y0 x1 y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 * $dbu || [$box xMax] > $x1 * $dbu || [$box yMin] < $y0 * $dbu || [$box yMax] > $y1 * $dbu} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 960 "crop: [llength [$block getInsts]] instances left"

# trial on the net's loads
set net [$block findNet $::env(CROP_NET)]
set loads {}
foreach term [$net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads [$term getInst]
  }
}
switch $::env(CROP_TRIAL) {
  placed {}
  moved {
    foreach inst $loads {
      $inst setLocation [expr {round($::env(CROP_X) * $dbu)}] [lindex [$inst getLocation] 1]
    }
    detailed_placement
  }
  wide {
    set rule [odb::dbTechNonDefaultRule_create $block crop_wide]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      set width [$layer getWidth]
      if {[$layer getName] in {M1 M2 M3 M4 M5}} {
        set width [expr {4 * $width}]
      }
      $layer_rule setWidth $width
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
    $net setNonDefaultRule $rule
  }
  blocked {
    set ys {}
    set xs {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [lindex [lsort -integer $xs] 0]
    set reach [expr {round(1.5 * $dbu)}]
    set keep [expr {round(0.6 * $dbu)}]
    set ys [lsort -integer $ys]
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      if {$high - $low > 2 * $keep} {
        foreach name {M3 M5} {
          odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [expr {max(0, $x - $reach)}] [expr {$low + $keep}] [expr {$x + $reach}] [expr {$high - $keep}]
        }
      }
    }
  }
  stacked {
    # the tree stage's rule, taken from its hook without the rest of it
    set hook [open $::env(VPU_INPUTS)/clock_gates.tcl]
    set text [read $hook]
    close $hook
    regexp {proc vpu_stacked_trunks .*?\n\}\n} $text proc_text
    eval $proc_text
    foreach inst $loads {
      $inst setPlacementStatus PLACED
    }
    vpu_stacked_trunks
    detailed_placement
  }
  spread {
    # loads that share a column with another pin of the net within two
    # stubs step sideways, one pitch more each, so that no two pins of the
    # net stand in one column
    set width [expr {round(1.2 * $dbu)}]
    set reach [expr {round(2 * $::env(VPU_TRUNK_STUB) * $dbu)}]
    set pins {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      lappend pins [list [$term getInst] $x $y [$term isInputSignal]]
    }
    set step 0
    foreach pin [lsort -integer -index 2 $pins] {
      lassign $pin inst x y load
      if {!$load} {
        continue
      }
      foreach other $pins {
        lassign $other other_inst other_x other_y
        if {$other_inst ne $inst && abs($other_x - $x) <= $width && abs($other_y - $y) < $reach} {
          incr step
          set pitch [expr {[[$inst getMaster] getWidth] + $dbu}]
          $inst setLocation [expr {[lindex [$inst getLocation] 0] + $step * $pitch}] [lindex [$inst getLocation] 1]
          utl::info FLW 962 "crop: [$inst getName] stepped [expr {$step * $pitch / double($dbu)}] um sideways"
          break
        }
      }
    }
    detailed_placement
  }
  default {
    utl::error FLW 961 "crop: no trial $::env(CROP_TRIAL)"
  }
}
check_placement

# route as the flow does
source $::env(VPU_INPUTS)/trunk_room.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(VPU_INPUTS)/trunk_lift.tcl
detailed_route -output_drc $::env(RESULTS_DIR)/crop_drc.rpt -verbose 1
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/crop.def
write_db $::env(RESULTS_DIR)/crop.odb
