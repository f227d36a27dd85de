# Second post-route repair of the top: the edits.
#
# The first repair (route_eco.tcl) routes every signal net again after its
# hold pass, and that route moved the clock wires: on try 17 it left 22 hold
# misses at FF (worst -23.8 ps, column 3's load stages into the scale file)
# that its hold pass, on estimates, had met. This round holds every wire
# that it does not change: this script makes the edits and takes up the
# wires of the changed nets only, held_def.py turns every other routed net
# into fixed special wiring, held_route.tcl routes the changed nets among
# them, and held_apply.tcl writes their wires into this database.
#
# One session loads WC and BC, so that a hold buffer is sized against the
# setup at WC and the hold at BC at once. The first repair's hold pass, with
# BC alone, put a HB4xp67 on ld_valid for 10 ps of margin and never saw the
# setup miss at SS that it made (-28.2 ps on try 17).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_2_eco_in.odb
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)

# parasitics: a placement estimate under the flow's SPEF of the routed
# block, as in the first repair (EST-0027 without the estimate)
remove_fillers
estimate_parasitics -placement
set ::vpu_spef $::env(RESULTS_DIR)/6_2_eco_in.spef
proc vpu_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::vpu_spef
  }
}
vpu_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_2_eco_project.sdc
set_propagated_clock [all_clocks]
vpu_read_parasitics

# With WC and BC in one session, cfg_clk takes WC latency up to its gate at
# BC too (see the tree stage in eco.tcl), so its hold at BC reads up to
# 155 ps worse than with BC alone. Hold into cfg_clk is not repaired here:
# the sign-off of try 17's repair reads it met at every corner (worst
# +9.1 ps at FF). Paths from cfg_clk read better than they are at BC and
# are left as they are, for the same reason.
set_false_path -hold -to [get_clocks cfg_clk]

set block [ord::get_db_block]
proc vpu_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 960 [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
vpu_state "before"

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

# The guides of the last global route are dropped, as in the first repair:
# with them in the database, the resizer's first resize stopped in the
# global router's callback (signal 11 in GlobalRouter::addDirtyNet). The
# changed nets get new guides in held_route.tcl.
foreach net [$block getNets] {
  $net clearGuides
}
# 0. Clock latency. On try 17 the latest registers are the scale file's
# (618.0 ps at SS against the specification's 595 ps insertion); the next
# latest, column 1's entry 4 at 597.6 ps, is behind a BUFx4 of the flow's
# delay chain (46 ps, on a long wire to its gate). A BUFx3 there read its
# latest register at 574.8 ps on the routed result of the first try of
# this repair. That try also took out the scale file's root buffer
# (clkbuf_0_u_scale_file.clk_file) so that its gate drove the next level
# itself: the estimate read 589.0 ps, but the routed gate, an ICGx2 on 40 um
# of wire each way, put the scale file at 638.6 ps and its hold at BC at
# -14.8 ps, so that edit is not made.
replace_cell vpu_clock_delay_10 BUFx3_ASAP7_75t_L
# A gate's clock pin may also be moved to another net of the tree
# (VPU_ECO2_GATE_CLOCK: the pin and the net). On the second repair's third
# round the scale file's gate took its clock from a buffer 80 um west
# (clkbuf_1_0_0_vpu_clock_gates_0_0_out) and reached its latest register at
# 613.8 ps at SS; the other buffer of that level stands 16 um from the gate.
# Both nets lose their wires and are routed again, and their SPEF entries
# are left out, so that both are timed on estimates until then.
if {[info exists ::env(VPU_ECO2_GATE_CLOCK)] && $::env(VPU_ECO2_GATE_CLOCK) ne ""} {
  lassign $::env(VPU_ECO2_GATE_CLOCK) gate_pin gate_net
  set term [$block findITerm $gate_pin]
  set to_net [$block findNet $gate_net]
  if {$term eq "NULL" || $to_net eq "NULL"} {
    utl::error FLW 970 "VPU_ECO2_GATE_CLOCK names no pin $gate_pin or no net $gate_net"
  }
  set from_net [$term getNet]
  if {$from_net eq "NULL" || $from_net eq $to_net || [$to_net getSigType] ne "CLOCK"} {
    utl::error FLW 971 "$gate_pin cannot move from its net to the clock net $gate_net"
  }
  set moved_nets [list [$from_net getName] [$to_net getName]]
  $term disconnect
  $term connect $to_net
  foreach net [list $from_net $to_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the SPEF without the two nets: its name map gives each net a number
  set in [open $::env(RESULTS_DIR)/6_2_eco_in.spef r]
  set ::vpu_spef $::env(RESULTS_DIR)/6_2_eco_in_gate.spef
  set out [open $::vpu_spef w]
  set plain [lmap name $moved_nets {string map {\\ ""} $name}]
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
  if {$dropped != 2} {
    utl::error FLW 972 "$dropped of the 2 nets [join $moved_nets] found in the SPEF"
  }
  utl::info FLW 973 "$gate_pin moved from [lindex $moved_nets 0] to [lindex $moved_nets 1]"
}
estimate_parasitics -placement
vpu_read_parasitics
vpu_state "after the clock edit"

# 1. Hold buffers on setup misses are sized down, each to the cell that
# gives its worst path through the best setup while its hold stays above
# the margin, or taken out where even the smallest cell is not needed.
# slacks of paths are in the library unit, ps
set hold_margin $::env(VPU_ECO2_HOLD_MARGIN)
set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
proc vpu_through {inst side} {
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}
set sized 0
set holds [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/[^/]+$} $pin -> name]} {
      dict set holds $name 1
    }
  }
}
foreach name [dict keys $holds] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  set best $master
  set best_setup [vpu_through $inst max]
  set start_setup $best_setup
  set start_hold [vpu_through $inst min]
  foreach cell $ladder {
    set candidate ${cell}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $candidate] eq "NULL" || $candidate eq $master} {
      continue
    }
    replace_cell [$inst getName] $candidate
    set setup [vpu_through $inst max]
    set hold [vpu_through $inst min]
    if {$hold >= $hold_margin && $setup > $best_setup} {
      set best $candidate
      set best_setup $setup
    }
  }
  replace_cell [$inst getName] $best
  utl::info FLW 961 [format "%s on a setup miss: %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $name $master $best $start_setup $best_setup $start_hold [vpu_through $inst min]]
  if {$best ne $master} {
    incr sized
  }
}
utl::info FLW 962 "$sized of [dict size $holds] hold buffers on setup misses sized down"

# 2. Setup misses that are left (st_ready into column 3's head data on try
# 17, -16.5 ps at SS) are mended by sizing up cells on the worst path, one
# cell a round, each time the cell and size that give the path through it
# the best setup while the hold through it stays above the margin. This is
# done here with replace_cell rather than by repair_timing: after the SPEF
# is read, the resizer's setup repair works through the global router's
# incremental mode, which stopped on its first resize without a global
# route (signal 11 in GlobalRouter::addDirtyNet), and with one it took its
# parasitics from the global routes (a setup repair read +16.6 ps that the
# routed result did not have).
set setup_margin $::env(VPU_ECO2_SETUP_MARGIN)
proc vpu_sizes {master} {
  # the same function at every other drive strength, in the same Vt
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
set upsized 0
for {set round 0} {$round < 20} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set worst [get_property $path slack]
  if {$worst >= $setup_margin} {
    break
  }
  set best {}
  set best_slack $worst
  # the cells are listed first: a path object is stale once a cell changes
  set names {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> name] && ![regexp {^hold[0-9]+$} $name] && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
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
    utl::warn FLW 967 [format "no size on the worst path mends its setup (%.1f ps)" $worst]
    break
  }
  lassign $best name candidate master
  replace_cell $name $candidate
  incr upsized
  utl::info FLW 968 [format "setup %.1f ps: %s %s -> %s, %.1f ps through it" $worst $name $master $candidate $best_slack]
}
utl::info FLW 969 "$upsized cells sized for setup"
# replace_cell leaves the estimator out of step (EST-0104 in repair_design):
# the estimate and the SPEF are read again
estimate_parasitics -placement
vpu_read_parasitics
vpu_state "after sizing hold buffers"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# 3. slew and capacitance, at the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
vpu_state "after repair_design"

# 4. hold, with a small margin: every changed net is routed by itself
# among held wires, so its delay is known to within the difference of the
# estimate and the routed wire of a few short nets
# Flat timing of the whole unit read hold into a lane's scan inputs up to
# 15 ps worse than the lane's Liberty view (scan_in[15] into lane 0:
# -1.2 ps at FF flat, +13.5 ps on the view), since the view is written
# with an ideal edge at the lane's clock pin, where the top's tree gives
# about 38 ps of slew at FF. VPU_ECO2_LANE_HOLD_EXTRA adds that much hold
# uncertainty at the lanes' clock pins in this session only, so that the
# repair leaves the margin at the lanes' inputs too.
if {[info exists ::env(VPU_ECO2_LANE_HOLD_EXTRA)] && $::env(VPU_ECO2_LANE_HOLD_EXTRA) > 0} {
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name==vpu_lane" *] -filter "name==clk"]
  if {[llength $lane_pins] == 0} {
    utl::error FLW 974 "no lane clock pins for VPU_ECO2_LANE_HOLD_EXTRA"
  }
  set_clock_uncertainty -hold [expr {8 + $::env(VPU_ECO2_LANE_HOLD_EXTRA)}] $lane_pins
  utl::info FLW 975 "hold uncertainty at [llength $lane_pins] lane clock pins raised by $::env(VPU_ECO2_LANE_HOLD_EXTRA) ps"
  vpu_state "with the lanes' extra hold uncertainty"
}
repair_timing -hold -hold_margin $::env(VPU_ECO2_HOLD_MARGIN) -verbose
# New hold buffers on input port nets go to their port buffers, as in the
# flow (vpu_port_hold_buffers); the ones that the earlier stages placed and
# routed stay where they are.
vpu_port_hold_buffers
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      incr restored
    }
  }
}
utl::info FLW 966 "$restored placed hold buffers left where they were"
vpu_state "after hold repair"

# Legalise the new and resized cells only: every other cell is LOCKED
# around detailed_placement and gets its status back after it.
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

set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
  } elseif {[$inst getLocation] ne $location} {
    lappend changed $inst
    incr moved
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
# A removed buffer leaves its merged net with a wire to pins that it no
# longer has, and nothing here should remove one.
if {$removed > 0} {
  utl::error FLW 965 "$removed cells removed by the repair"
}

# nets to route: those that lost their wires, and every net on a changed cell
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    dict set reroute [$net getName] 1
  }
}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
utl::info FLW 963 "[llength $changed] cells new, resized or moved ($moved moved), $removed removed, [dict size $reroute] nets to route"
if {[dict size $reroute] == 0} {
  utl::error FLW 964 "the repair changed nothing"
}

set out [open $::env(RESULTS_DIR)/6_2_eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $out $name
}
close $out
set out [open $::env(RESULTS_DIR)/6_2_eco_cells.txt w]
foreach inst $changed {
  puts $out [$inst getName]
}
close $out
write_db $::env(RESULTS_DIR)/6_2_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_2_eco_edit.def

# Trunk nets and their pins, for lift_guides.py (VPU_ECO2_TRUNK_FILE): a
# trunk net is a clock net whose loads are all buffers or inverters, as in
# the rule report, and the specification puts its wire on M6 and M7.
if {[info exists ::env(VPU_ECO2_TRUNK_FILE)] && $::env(VPU_ECO2_TRUNK_FILE) ne ""} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 976 "no gcell grid for the trunk list"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set out [open $::env(VPU_ECO2_TRUNK_FILE) w]
  puts $out [format "grid %d %d %d %d %d %d %d %d" [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
    [llength $xs] [$die xMax] [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}] [llength $ys] [$die yMax]]
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set trunk 1
    foreach term [$net getITerms] {
      if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$term getInst] getMaster] getName]]} {
          set trunk 0
          break
        }
      }
    }
    if {!$trunk} {
      continue
    }
    incr trunks
    puts $out "net [$net getName]"
    foreach term [$net getITerms] {
      set box [$term getBBox]
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $out
  utl::info FLW 979 "$trunks trunk nets listed in $::env(VPU_ECO2_TRUNK_FILE)"
}
