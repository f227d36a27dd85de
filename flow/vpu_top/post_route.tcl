# One round of the top's post-route repair, first session: the routed
# block is checked by the router, extracted and timed at WC and BC, against
# the SDC's slew limit on every pin too, and repaired where it misses. The
# round's second session (post_route_bc.tcl) times and repairs hold into
# cfg_clk at BC alone and routes the block again from global routing. This
# session's status file says what it found: met, missed (the stage's last
# round, which only times), unchanged (missed, nothing to repair) or
# repaired, with the database written for the second session.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VPU_POST_IN).odb
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set round $::env(VPU_POST_ROUND)
set output $::env(RESULTS_DIR)/$::env(VPU_POST_OUT)

# margins, ps
# The round ends without a repair when the block meets its guards, which
# cover the difference of this extraction and sign-off's (3.7 ps on the
# first build's repair). A repair aims further: a net that a round changes
# is timed on its estimate until it is routed, and on the first build of
# this top such nets routed up to 16 ps worse for setup and 17 ps worse for
# hold at BC than estimated. With a hold margin of 12 ps, the fourth
# attempt's second and third rounds routed to -5.4 and -5.0 ps of hold on a
# few endpoints, so the margin is 20 ps.
set setup_guard 5
set hold_guard 3
set setup_margin 24
set hold_margin 20
# Hold buffers keep setup above this. With none, the fifth attempt's first
# round took setup from +36.0 to +4.0 ps on estimates with 929 of them.
set hold_setup_margin 12
set sizing_steps 20

# trunk wire below the trunk layers
# A trunk net is a clock net whose loads are buffers, inverters or the
# lanes' clk pins, as in the rule report, which allows it stubs of 5 um
# below M6. Where the global router found no room on M6 and M7 for a trunk
# net with the tree's double-spacing rule, it dropped the rule for that
# net and the detailed router, which keeps it, ran the net below M6 (every
# such segment of the first three one-pass routes was on one of those
# nets). Such a net loses the rule for the round's route, so that it takes
# the tracks that the global router finds for it; the coupling that it
# then has is read from the extraction of the stage's result in the run's
# record. The wires are read as the router left them: the extraction below
# splits them where other wires join them, into pieces that can each be
# under the stub.
proc vpu_low_trunk {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set stub [expr {round($::env(VPU_TRUNK_STUB) * $dbu)}]
  set level [[$tech findLayer M6] getRoutingLevel]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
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
    # straight runs on one track are measured whole, as the rule report
    # measures them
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
    set low 0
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
        if {$end - $start > $stub} {
          set low 1
        }
      }
    }
    if {$low} {
      lappend nets $net
    }
  }
  return $nets
}
set low_trunk [vpu_low_trunk]
utl::info FLW 979 "round $round: [llength $low_trunk] trunk nets with wire below M6 over $::env(VPU_TRUNK_STUB) um"

# parasitics
# The block is extracted as the final report extracts it. A placement
# estimate goes in first, so that the resizer has a source for the nets
# that it changes, and the extraction then replaces it on every net that
# it names.
remove_fillers

# the router's own rule check of the whole block, as a record of the
# round's input; sign-off judges the result on its own. It runs before the
# extraction, which rewrites the wires in its own order: a block written
# after it read 71,631 markers, against 391 for the same route before it
# (fourth attempt, round 4), so no round writes its session's wires unless
# it has routed them again.
set report $::env(REPORTS_DIR)/$::env(VPU_POST_OUT)_check.rpt
drt::check_drc -output_file $report -marker_name post_route
set category [$block findMarkerCategory post_route]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
utl::info FLW 988 "round $round: $markers markers in the whole block of the round's input, see $report"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(VPU_POST_OUT).spef
write_spef $spef
estimate_parasitics -placement
proc vpu_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# constraints
# The SDC picks its reference registers from the clock arrivals of the
# moment it is read, so the parasitics go in first, and again after it for
# its port loads. VPU_FLOW stays set, so that scan_en is free and shift
# paths are repaired too.
vpu_read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(VPU_SDC)
set_propagated_clock [all_clocks]
vpu_read_parasitics $spef

# With WC and BC in one session, cfg_clk takes WC latency up to its gate
# at BC too, and its hold at BC reads up to 155 ps worse than with BC
# alone. Hold into cfg_clk is timed and repaired in the round's second
# session, at BC alone (post_route_bc.tcl).
set_false_path -hold -to [get_clocks cfg_clk]

proc vpu_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 990 [format "round %s %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
    $::round $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
}
proc vpu_status {text} {
  set file [open $::env(RESULTS_DIR)/$::env(VPU_POST_OUT).status w]
  puts $file $text
  close $file
}
# a round that routes nothing gives its input on, as it was read
proc vpu_keep_input {} {
  file copy -force $::env(RESULTS_DIR)/$::env(VPU_POST_IN).odb $::output.odb
}


# done when setup, hold, slew and capacitance are met with the stage's
# guard against the difference of this extraction and sign-off's, and the
# trunk keeps to its layers
lassign [vpu_state "routed"] routed_setup routed_hold slews caps
set timing_met [expr {$routed_setup >= $setup_guard && $routed_hold >= $hold_guard &&
  $slews == 0 && $caps == 0}]
if {$timing_met && [llength $low_trunk] == 0} {
  vpu_keep_input
  vpu_status "met [format {%.1f %.1f} $routed_setup $routed_hold]"
  utl::info FLW 991 "round $round: timing met, nothing repaired"
  exit
}
if {$::env(VPU_POST_LAST)} {
  vpu_keep_input
  vpu_status "missed [format {%.1f %.1f} $routed_setup $routed_hold]"
  utl::warn FLW 989 "round $round: timing missed after the stage's last repair"
  exit
}

# state before the repair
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

# repairs, when timing misses
if {!$timing_met} {
  # 1. hold buffers on setup misses
  # Each is sized to the cell that gives its worst path through the best
  # setup while its hold stays above the margin.
  proc vpu_through {inst side} {
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      return 1e6
    }
    return [get_property $path slack]
  }
  set holds [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/[^/]+$} $pin -> name]} {
        dict set holds $name 1
      }
    }
  }
  set sized 0
  foreach name [dict keys $holds] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    set best $master
    set best_setup [vpu_through $inst max]
    foreach cell {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2} {
      set candidate ${cell}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $candidate] eq "NULL" || $candidate eq $master} {
        continue
      }
      replace_cell $name $candidate
      set setup [vpu_through $inst max]
      if {[vpu_through $inst min] >= $hold_margin && $setup > $best_setup} {
        set best $candidate
        set best_setup $setup
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      incr sized
    }
  }
  utl::info FLW 992 "round $round: $sized of [dict size $holds] hold buffers on setup misses sized down"

  # 2. setup by sizing on the worst path
  # replace_cell rather than repair_timing: after the extraction is read, the
  # resizer's setup repair works through the global router's incremental
  # mode, which stops on its first resize without a global route (signal 11
  # in GlobalRouter::addDirtyNet). Clock cells are left alone, so that the
  # trunk keeps its wires.
  proc vpu_sizes {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+[a-z]*)_ASAP7_75t_([A-Z]+)$} $master -> base drive vt]} {
      return {}
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {$name ne $master && [regexp "^${base}x\[0-9\]+\[a-z\]*_ASAP7_75t_$vt\$" $name] &&
          [[ord::get_db] findMaster $name] ne "NULL"} {
        lappend sizes $name
      }
    }
    return [lsort -unique $sizes]
  }
  proc vpu_on_clock {inst} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  set upsized 0
  for {set step 0} {$step < $sizing_steps} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set worst [get_property $path slack]
    if {$worst >= $setup_margin} {
      break
    }
    set names {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)/[^/]+$} $pin -> name] && ![regexp {^hold[0-9]+$} $name] && $name ni $names} {
        lappend names $name
      }
    }
    set best {}
    set best_slack $worst
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
          [vpu_on_clock $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach candidate [vpu_sizes $master] {
        replace_cell $name $candidate
        set setup [vpu_through $inst max]
        set global [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
        if {[vpu_through $inst min] >= $hold_margin && $setup > $best_slack && $global >= $worst} {
          set best [list $name $candidate $master]
          set best_slack $setup
        }
      }
      replace_cell $name $master
    }
    if {$best eq {}} {
      utl::warn FLW 993 [format "round %s: no size on the worst path mends its setup (%.1f ps)" $round $worst]
      break
    }
    lassign $best name candidate master
    replace_cell $name $candidate
    incr upsized
    utl::info FLW 994 [format "round %s: setup %.1f ps, %s %s -> %s, %.1f ps through it" $round $worst $name \
      $master $candidate $best_slack]
  }
  utl::info FLW 995 "round $round: $upsized cells sized for setup"

  # replace_cell leaves the estimator out of step (EST-0104 in repair_design)
  estimate_parasitics -placement
  vpu_read_parasitics $spef
  vpu_state "after sizing"

  # 3. slew and capacitance
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

  # 4. hold
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
  vpu_port_hold_buffers
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[$inst getLocation] ne $location} {
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
      }
    }
  }
  vpu_state "after hold repair"

  # legalise the new and resized cells only
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[[$inst getMaster] getName] eq $master && $status in {PLACED LOCKED}} {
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
set changed {}
foreach inst [$block getInsts] {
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
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 996 "round $round: the repair removed $name"
  }
}

utl::info FLW 997 "round $round: [llength $changed] cells new, resized or moved"
# A trunk net that already lost its rule gives the route nothing new: with
# no cell changed, the route would repeat the last one exactly at the same
# thread count (the fifth attempt's third round was stopped for that).
set ruled {}
foreach net $low_trunk {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend ruled $net
    utl::info FLW 978 "round $round: [$net getName] routed without the double-spacing rule"
  }
}
if {[llength $changed] == 0 && [llength $ruled] == 0} {
  vpu_keep_input
  vpu_status "unchanged [format {%.1f %.1f} $routed_setup $routed_hold]"
  if {$timing_met} {
    utl::warn FLW 998 "round $round: trunk wire below M6 on nets without their rule, nothing to route"
  } else {
    utl::warn FLW 998 "round $round: timing missed and nothing repaired"
  }
  exit
}

# 5. the repaired block, for the round's second session
# Its wires are those of the extraction, which rewrites them in its own
# order; the second session routes the whole block again, so none of them
# is kept.
write_db $output.repaired.odb
vpu_status "repaired [format {%.1f %.1f} $routed_setup $routed_hold]"
