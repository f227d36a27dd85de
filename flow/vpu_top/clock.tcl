# The top's trunk runs on M6 and M7.
set ::vpu_trunk_master BUFx24_ASAP7_75t_L
set ::vpu_delay_master BUFx4_ASAP7_75t_L

# cell on the row under a point, centred on it
proc vpu_place_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {$x - [$master getWidth] / 2}]
  set best NULL
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  if {$best eq "NULL"} {
    error "clock: no row under $name"
  }
  set site [[$best getSite] getWidth]
  lassign [$best getOrigin] row_x row_y
  set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc vpu_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# buffer from net to a new net
proc vpu_drive {name master x y input output_name} {
  set inst [vpu_place_buffer $name $master $x $y]
  [$inst findITerm A] connect $input
  set output [vpu_clock_net $output_name]
  [$inst findITerm Y] connect $output
  return $output
}

proc vpu_clock_before_tree {} {
  set_wire_rc -clock -layers {M6 M7}

  # While cfg_clk is a clock of its own, the latency balancer finds no clk
  # path to the flops behind its gate and pads the gate with delay buffers
  # (about 600 ps seen). cfg_clk is made again when the constraints are read
  # after the tree.
  delete_generated_clock [get_clocks cfg_clk]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clk [$block findNet clk]

  # columns and spine from the lanes
  set columns {}
  set lane_pins {}
  set west [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_lane"} {
      continue
    }
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found x y
    lappend lane_pins [list $term $x $y]
    if {[lsearch -exact $columns $x] < 0} {
      lappend columns $x
    }
    set west [expr {min($west, [[$inst getBBox] xMin])}]
  }
  set columns [lsort -integer $columns]
  if {[llength $columns] != 4 || [llength $lane_pins] != 8} {
    error "clock: expected 8 lanes in 4 columns, found [llength $lane_pins] in [llength $columns]"
  }
  set spine_y [expr {round([tcl::mathop::+ {*}[lmap pin $lane_pins {lindex $pin 2}]] / 8.0)}]
  set west_x [expr {$west / 2}]
  set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
  set quarters [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

  # sinks by column region, split at the quarter points and the centre
  set bounds [list [lindex $quarters 0] $centre_x [lindex $quarters 1]]
  foreach index {0 1 2 3} {
    set ::vpu_column_flops($index) {}
    set ::vpu_column_gates($index) {}
    set ::vpu_column_gated($index) {}
  }
  set sinks {}
  foreach term [$clk getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      $term disconnect
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach bound $bounds {
      if {$x >= $bound} {
        incr index
      }
    }
    lappend sinks [list $term $index]
  }

  # root at the southwest pin, up the west column, along the spine
  set net [vpu_drive vpu_clock_root $::vpu_trunk_master $west_x [expr {round(3 * $dbu)}] $clk vpu_clock_west]
  set net [vpu_drive vpu_clock_spine_west $::vpu_trunk_master $west_x $spine_y $net vpu_clock_spine_0]
  set net [vpu_drive vpu_clock_spine_repeat $::vpu_trunk_master [expr {($west_x + $centre_x) / 2}] $spine_y \
    $net vpu_clock_spine_1]
  set centre [vpu_drive vpu_clock_spine_centre $::vpu_trunk_master $centre_x $spine_y $net vpu_clock_centre]

  # H-tree: centre, quarter points, column taps
  set tap_nets {}
  set trunk_names {}
  foreach side {0 1} {
    set quarter [vpu_drive vpu_clock_quarter_$side $::vpu_trunk_master [lindex $quarters $side] $spine_y \
      $centre vpu_clock_quarter_$side]
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set x [lindex $columns $index]
      lappend tap_nets [vpu_drive vpu_clock_column_$index $::vpu_trunk_master $x $spine_y \
        $quarter vpu_clock_column_$index]
    }
  }

  # The gated branches are the slowest, so the lanes and the free flops of
  # each column hang on delay chains from the tap, as do the gates, and the
  # chains are trimmed to the measured arrivals after the tree. The lane
  # chain ends at the column centre, so both lane pins get equal wire.
  set clock_nets {}
  foreach index {0 1 2 3} {
    set x [lindex $columns $index]
    foreach kind {lanes flops gates} stages {2 4 1} {
      set ::vpu_chain($index,$kind) {}
      set net [lindex $tap_nets $index]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name vpu_clock_${kind}_${index}_$stage
        set net [vpu_drive $name $::vpu_delay_master $x [expr {$spine_y - round(2 * $dbu)}] $net ${name}_out]
        lappend ::vpu_chain($index,$kind) $name
      }
      set ::vpu_chain_net($index,$kind) $net
      if {$kind ne "lanes"} {
        lappend clock_nets [$net getName]
      }
    }
  }
  foreach pin $lane_pins {
    lassign $pin term x
    $term connect $::vpu_chain_net([lsearch -exact $columns $x],lanes)
  }
  foreach sink $sinks {
    lassign $sink term index
    set inst [$term getInst]
    $term disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $term connect $::vpu_chain_net($index,gates)
      lappend ::vpu_column_gates($index) [$inst getName]
      set gated [[$inst findITerm GCLK] getNet]
      lappend clock_nets [$gated getName]
      set ::vpu_gate_flops([$inst getName]) {}
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          lappend ::vpu_column_gated($index) [[$load getInst] getName]
          lappend ::vpu_gate_flops([$inst getName]) [[$load getInst] getName]
        }
      }
    } else {
      $term connect $::vpu_chain_net($index,flops)
      lappend ::vpu_column_flops($index) [$inst getName]
    }
  }
  foreach index {0 1 2 3} {
    utl::info FLW 905 "column $index: [llength $::vpu_column_flops($index)] flops, [llength $::vpu_column_gates($index)] gates\
      with [llength $::vpu_column_gated($index)] flops"
  }

  # TritonCTS splits -clk_nets at white space, so the names go as one word.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $clock_nets " "]]
}

proc vpu_mean_arrival {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    return [list 0 0 0]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# one stage more or less at the head of a delay chain, which ends on a
# consumer pin or, when it may not go empty, on its last stage
proc vpu_chain_grow {key} {
  set block [ord::get_db_block]
  if {[llength $::vpu_chain($key)] > 0} {
    set front [[$block findInst [lindex $::vpu_chain($key) 0]] findITerm A]
  } else {
    lassign $::vpu_chain_consumer($key) inst_name pin_name
    set front [[$block findInst $inst_name] findITerm $pin_name]
  }
  set feed [$front getNet]
  lassign [[$front getInst] getLocation] x y
  set name vpu_clock_delay_[incr ::vpu_chain_count]
  set net [vpu_drive $name $::vpu_delay_master $x $y $feed ${name}_out]
  $front disconnect
  $front connect $net
  set ::vpu_chain($key) [linsert $::vpu_chain($key) 0 $name]
}

proc vpu_chain_shrink {key} {
  set block [ord::get_db_block]
  set head [$block findInst [lindex $::vpu_chain($key) 0]]
  if {[llength $::vpu_chain($key)] > 1} {
    set next [[$block findInst [lindex $::vpu_chain($key) 1]] findITerm A]
  } else {
    lassign $::vpu_chain_consumer($key) inst_name pin_name
    set next [[$block findInst $inst_name] findITerm $pin_name]
  }
  set feed [[$head findITerm A] getNet]
  set net [[$head findITerm Y] getNet]
  $next disconnect
  $next connect $feed
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  set ::vpu_chain($key) [lrange $::vpu_chain($key) 1 end]
}

proc vpu_chain_trim {key steps least} {
  for {set step 0} {$step < $steps} {incr step} {
    vpu_chain_grow $key
  }
  for {set step 0} {$step > $steps && [llength $::vpu_chain($key)] > $least} {incr step -1} {
    vpu_chain_shrink $key
  }
  return [expr {$steps != 0}]
}

proc vpu_clock_after_tree {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # the lanes' flops sit between the slow view's shortest and longest
  # internal insertion, so the mean of the two is their centre
  set file [open $::env(VPU_INPUTS)/vpu_lane_WC.lib]
  set text [read $file]
  close $file
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set internal {}
  foreach kind {min max} {
    if {![regexp $kind$pattern $text -> value]} {
      error "clock: no $kind clock tree path in the lane's slow view"
    }
    lappend internal $value
  }
  set lane_centre [expr {([lindex $internal 0] + [lindex $internal 1]) / 2.0}]

  # Every branch is trimmed to the latest column's gated flops, less the
  # lanes' internal centre for the lane pins. Gated groups later than that
  # (wide ones, such as the scale file) stay late.
  set stage 30.0
  set target 0
  foreach index {0 1 2 3} {
    set target [expr {max($target, [lindex [vpu_mean_arrival $::vpu_column_gated($index)] 0])}]
  }
  foreach gate [array names ::vpu_gate_flops] {
    set ::vpu_chain($gate) {}
    set ::vpu_chain_consumer($gate) [list $gate CLK]
  }
  set ::vpu_chain_count 0
  foreach round {1 2 3 4} {
    set changed 0
    foreach index {0 1 2 3} {
      set lanes {}
      foreach term [$::vpu_chain_net($index,lanes) getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "vpu_lane"} {
          lappend lanes [get_property [get_pins "[[$term getInst] getName]/clk"] arrival_max_rise]
        }
      }
      set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
      set free [vpu_mean_arrival $::vpu_column_flops($index)]
      set gated [vpu_mean_arrival $::vpu_column_gated($index)]
      set lane_steps [expr {round(($target - $lane_centre - $lane_mean) / $stage)}]
      set flop_steps [expr {round(($target - [lindex $free 0]) / $stage)}]
      utl::info FLW 906 [format "round %d column %d: lane pins %s (%d stages), free flops %.1f to %.1f\
        (mean %.1f, %d stages), gated flops %.1f to %.1f (mean %.1f), wanted %.1f at the flops" \
        $round $index [join [lmap lane $lanes {format %.1f $lane}] /] [llength $::vpu_chain($index,lanes)] \
        [lindex $free 1] [lindex $free 2] [lindex $free 0] [llength $::vpu_chain($index,flops)] \
        [lindex $gated 1] [lindex $gated 2] [lindex $gated 0] $target]
      if {$round < 4} {
        incr changed [vpu_chain_trim $index,lanes $lane_steps 1]
        incr changed [vpu_chain_trim $index,flops $flop_steps 1]
      }
    }
    foreach gate [lsort [array names ::vpu_gate_flops]] {
      set mean [lindex [vpu_mean_arrival $::vpu_gate_flops($gate)] 0]
      set steps [expr {round(($target - $mean) / $stage)}]
      if {$round < 4} {
        incr changed [vpu_chain_trim $gate $steps 0]
      }
      if {$round == 1 || $round == 4} {
        utl::info FLW 909 [format "round %d %s: flops at %.1f, %d delay stages" $round $gate $mean \
          [llength $::vpu_chain($gate)]]
      }
    }
    if {$changed == 0 || $round == 4} {
      break
    }
    estimate_parasitics -placement
  }

  # summary over the hierarchy
  set top {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "vpu_lane"} {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set lanes {}
  foreach index {0 1 2 3} {
    foreach term [$::vpu_chain_net($index,lanes) getITerms] {
      if {[[[$term getInst] getMaster] getName] eq "vpu_lane"} {
        lappend lanes [get_property [get_pins "[[$term getInst] getName]/clk"] arrival_max_rise]
      }
    }
  }
  set lane_low [expr {[tcl::mathfunc::min {*}$lanes] + [lindex $internal 0]}]
  set lane_high [expr {[tcl::mathfunc::max {*}$lanes] + [lindex $internal 1]}]
  set low [expr {min([tcl::mathfunc::min {*}$top], $lane_low)}]
  set high [expr {max([tcl::mathfunc::max {*}$top], $lane_high)}]
  utl::info FLW 907 [format "top flops %.1f to %.1f ps over %d, lane pins %.1f to %.1f, lane flops %.1f to %.1f,\
    skew across the hierarchy %.1f ps" [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [llength $top] \
    [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] $lane_low $lane_high [expr {$high - $low}]]

  set gate [$block findInst u_cfg_clock.u_gate.u_icg]
  set names [lmap term [[[$gate findITerm GCLK] getNet] getITerms] {[$term getInst] getName}]
  lassign [vpu_mean_arrival $names] mean low high
  utl::info FLW 908 [format "cfg_clk flops %.1f to %.1f ps (mean %.1f)" $low $high $mean]
}
