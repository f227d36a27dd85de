# ECO stage of the top, on the post-route stage's routed database: the
# misses that its last round leaves are mended by edits that move, size
# or add a few cells, and only the nets on those cells are routed again,
# among the wires of every other net, which stay as they are.
#
# 1. Clock slew. A leaf buffer whose register clock pins read over the
#    stage's clock slew target at TC goes to the middle of its loads.
# 2. Trunk wire. On a trunk net with wire below M6 longer than a stub,
#    each load that shares a column with another pin of the net steps
#    sideways, as in the tree stage's rule for stacked loads.
# 3. Slew and capacitance by repair_design, on the extraction.
# 4. Hold, where the moves of 1 and 2 left a miss.
# The edited cells are legalised with every other cell held, the nets on
# them lose their wires, the global router routes them incrementally, their
# trunk guides are lifted as in the flow, and the detailed router routes
# them among the wires that it keeps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_5_eco_in.odb
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# targets, ps: the clock slew limit at TC less a margin for the difference
# of the edit's estimate and the routed leaf; hold as in the post-route
# stage
set clock_slew_target $::env(VPU_ECO_CLOCK_SLEW)
set hold_guard 3
set hold_margin 12
set hold_setup_margin 12

remove_fillers

# parasitics: the post-route stage's final extraction of this very route
# (6_5_eco_in.spef), over a placement estimate for the nets that the edits
# add. The nets whose pins move are dropped from the extraction before it
# is read again (vpu_spef_without), so that they are timed on estimates.
set ::vpu_spef $::env(RESULTS_DIR)/6_5_eco_in.spef
proc vpu_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::vpu_spef
  }
}
proc vpu_spef_without {names out_path} {
  set in [open $::env(RESULTS_DIR)/6_5_eco_in.spef r]
  set out [open $out_path w]
  set plain [lmap name $names {string map {\\ ""} $name}]
  set ids {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set skip [expr {[lindex $line 1] in $ids}]
      incr dropped $skip
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [string map {\\ ""} $name] in $plain} {
      lappend ids $id
    }
    if {!$skip} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  if {$dropped != [llength $names]} {
    utl::error FLW 940 "$dropped of the [llength $names] moved nets found in the extraction"
  }
  set ::vpu_spef $out_path
}
estimate_parasitics -placement
vpu_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(VPU_SDC)
set_propagated_clock [all_clocks]
vpu_read_parasitics
# hold into cfg_clk at BC reads WC latency up to its gate with both corners
# loaded, as in the post-route stage's first session
set_false_path -hold -to [get_clocks cfg_clk]

proc vpu_clock_slews {} {
  set pins [dict create]
  # register clock pins, as sign-off counts them: clock gates are not
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isSequential] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set pins [get_full_name $pin] $slew
  }
  return $pins
}
proc vpu_state {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set worst 0
  set over 0
  dict for {pin slew} [vpu_clock_slews] {
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::clock_slew_target} {
      incr over
    }
  }
  utl::info FLW 941 [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses; register clock slew at TC %.1f ps, %d pins over %.1f" \
    $label $setup $hold $slews $caps $worst $over $::clock_slew_target]
  return [list $setup $hold $slews $caps $over]
}
lassign [vpu_state "input"] in_setup in_hold in_slews in_caps in_clock

# state before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
source $::env(VPU_INPUTS)/trunk_room.tcl
global_route -start_incremental

# 1. clock slew: leaf buffers to the middle of their loads
# The register clock pins over the target at TC, by the net that drives
# them; a net's driver goes to the middle of the bounding box of its loads.
set leaf_nets [dict create]
dict for {pin slew} [vpu_clock_slews] {
  if {$slew > $clock_slew_target} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict set leaf_nets [$net getName] $net
  }
}
set moved_nets {}
dict for {name net} $leaf_nets {
  set driver {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    utl::warn FLW 942 "clock slew: $name has no buffer to move"
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [[$driver getMaster] getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [[$driver getMaster] getHeight] / 2}]
  lassign [$driver getLocation] x0 y0
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  utl::info FLW 943 [format "clock slew: %s from (%.2f, %.2f) to (%.2f, %.2f), the middle of its %d loads" \
    [$driver getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}

# 2. trunk wire below M6: loads that share a column step sideways
# A trunk net is a clock net whose loads are buffers, inverters or the
# lanes' clk pins, as in the rule report. Its straight runs below M6 are
# measured whole, as the rule report measures them.
proc vpu_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
      set master [[$term getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] &&
          !([$master isBlock] && [$master getName] eq "vpu_lane")} {
        return 0
      }
    }
  }
  return 1
}
proc vpu_low_run {net} {
  set tech [ord::get_db_tech]
  set stub [expr {round($::env(VPU_TRUNK_STUB) * $::dbu)}]
  set level [[$tech findLayer M6] getRoutingLevel]
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set runs [dict create]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $level} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[$shape getDX] >= [$shape getDY]} {
        dict lappend runs [list $layer h [$shape yMin] [$shape yMax]] [list [$shape xMin] [$shape xMax]]
      } else {
        dict lappend runs [list $layer v [$shape xMin] [$shape xMax]] [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  set longest 0
  dict for {track spans} $runs {
    set end {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {$end ne {} && $a <= $end} {
        set end [expr {max($end, $b)}]
      } else {
        set start $a
        set end $b
      }
      set longest [expr {max($longest, $end - $start)}]
    }
  }
  return [expr {$longest > $stub ? $longest : 0}]
}
set low_trunk {}
foreach net [$block getNets] {
  if {[vpu_trunk_net $net]} {
    set run [vpu_low_run $net]
    if {$run > 0} {
      lappend low_trunk $net
      utl::info FLW 944 [format "trunk: %s has %.2f um below M6" [$net getName] [expr {$run / double($dbu)}]]
    }
  }
}
set column [expr {round(1.2 * $dbu)}]
set reach [expr {round(2 * $::env(VPU_TRUNK_STUB) * $dbu)}]
foreach net $low_trunk {
  set pins {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend pins [list [$term getInst] $x $y [$term isInputSignal]]
  }
  set step 0
  foreach pin [lsort -integer -index 2 $pins] {
    lassign $pin inst x y load
    if {!$load || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other $pins {
      lassign $other other_inst other_x other_y
      if {$other_inst ne $inst && abs($other_x - $x) <= $column && abs($other_y - $y) < $reach} {
        incr step
        set pitch [expr {[[$inst getMaster] getWidth] + $dbu}]
        lassign [$inst getLocation] x0 y0
        $inst setLocation [expr {$x0 + $step * $pitch}] $y0
        utl::info FLW 945 [format "trunk: %s stepped %.2f um sideways" [$inst getName] [expr {$step * $pitch / double($dbu)}]]
        break
      }
    }
  }
}

# legalise the moved cells with every other cell held
proc vpu_legalise {before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status in {PLACED LOCKED}} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  check_placement -verbose
}
vpu_legalise $before
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# the nets on moved cells are timed on estimates from here on
proc vpu_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}
proc vpu_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set moved [vpu_changed $before]
set moved_nets [dict keys [vpu_nets_of $moved]]
foreach net $low_trunk {
  if {[$net getName] ni $moved_nets} {
    lappend moved_nets [$net getName]
  }
}
utl::info FLW 946 "[llength $moved] cells moved, [llength $moved_nets] nets on them timed on estimates"
if {[llength $moved_nets] > 0} {
  vpu_spef_without $moved_nets $::env(RESULTS_DIR)/6_5_eco_moved.spef
  estimate_parasitics -placement
  vpu_read_parasitics
}
vpu_state "after the moves"

# 3. slew and capacitance
repair_design -slew_margin $::env(VPU_ECO_SLEW_MARGIN) -cap_margin $::env(VPU_ECO_SLEW_MARGIN) -verbose
vpu_state "after repair_design"

# 4. hold
if {[sta::worst_slack_cmd min] * 1e12 < $hold_guard} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
  vpu_port_hold_buffers
}
# the hold repair moves no placed cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
  }
}
vpu_state "after hold repair"
vpu_legalise $placed

# nets to route: those on new, resized or moved cells, and the trunk nets
# with wire below M6
set changed [vpu_changed $before]
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 947 "eco: the repair removed $name"
  }
}
set reroute [vpu_nets_of $changed]
foreach net $low_trunk {
  dict set reroute [$net getName] $net
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 948 "eco: [llength $changed] cells new, resized or moved, [dict size $reroute] nets to route"
set out [open $::env(RESULTS_DIR)/6_5_eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $out $name
}
close $out
if {[dict size $reroute] == 0} {
  utl::warn FLW 949 "eco: nothing to route"
}

# held route (VPU_ECO_ROUTE=held): the edited block goes out as a database
# and a DEF, with the cells that changed, for the route of the listed nets
# among every other net's wires held as fixed shapes (held_def.py hold,
# eco_route.tcl, held_def.py splice, eco_apply.tcl)
if {$::env(VPU_ECO_ROUTE) eq "held"} {
  set out [open $::env(RESULTS_DIR)/6_5_eco_cells.txt w]
  foreach inst $changed {
    puts $out [$inst getName]
  }
  close $out
  write_db $::env(RESULTS_DIR)/6_5_eco_edit.odb
  write_def $::env(RESULTS_DIR)/6_5_eco_edit.def
  exit
}

# route
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(VPU_INPUTS)/trunk_lift.tcl
set arguments [list -output_drc $::env(REPORTS_DIR)/6_5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edits did not touch; that net's wires go too, up to four times.
set log $::env(REPORTS_DIR)/6_5_eco_route.log
set attempt 0
while {[catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
  set in [open $log r]
  set text [read $in]
  close $in
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  incr attempt
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || $attempt > 4} {
    error "no access point on $pin after $attempt tries: $message"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 950 "no access point on $pin: its cell's nets are routed again (try $attempt)"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 951 "eco: $unrouted nets with more than one pin have no wires"
}
foreach net $low_trunk {
  set run [vpu_low_run $net]
  utl::info FLW 952 [format "eco: %s routed with %.2f um below M6 in its longest run over the stub" [$net getName] [expr {$run / double($dbu)}]]
}
# the router's own rule check of the whole block, as a record of the
# route; sign-off judges the result on its own
drt::check_drc -output_file $::env(REPORTS_DIR)/6_5_eco_check.rpt -marker_name eco
set category [$block findMarkerCategory eco]
utl::info FLW 953 "eco: [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] markers in the whole block, see $::env(REPORTS_DIR)/6_5_eco_check.rpt"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
