# Hold round of the top's ECO stage, on the ECO stage's routed result.
# The ECO stage routes the whole block again within the gcells of its held
# route, and on its first build that route took the worst hold at BC from
# +11.7 ps (held route alone) to +3.5 ps, where the project's flat timing
# reads -0.3 ps in shift at FF (it times the input ports of that mode
# against other reference registers than sign-off does). This round
# repairs hold at WC and BC to VPU_ECO_HOLD_MARGIN where it is below that
# margin, and writes the edited block out for a route of the nets on the
# new cells among every other net's wires held fixed (held_def.py hold,
# eco_route.tcl, held_def.py splice, eco_apply.tcl), with no route of the
# whole block after it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_5_eco_in.odb
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set margin $::env(VPU_ECO_HOLD_MARGIN)

remove_fillers
# parasitics: the ECO stage's final extraction of this very route, over a
# placement estimate for the nets that the repair adds
set spef $::env(RESULTS_DIR)/6_5_eco_in.spef
proc vpu_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
estimate_parasitics -placement
vpu_read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(VPU_SDC)
set_propagated_clock [all_clocks]
vpu_read_parasitics $spef
# hold into cfg_clk at BC reads WC latency up to its gate with both corners
# loaded, as in the post-route stage's first session
set_false_path -hold -to [get_clocks cfg_clk]
proc vpu_state {label} {
  utl::info FLW 920 [format "eco hold %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
vpu_state "input"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
if {[sta::worst_slack_cmd min] * 1e12 < $margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 12 -verbose
  vpu_port_hold_buffers
}
# no placed cell moves
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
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
vpu_state "after the repair"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0] ||
      [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    lappend changed $inst
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 921 "eco hold: the repair removed $name"
  }
}
set reroute [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 922 "eco hold: [llength $changed] cells new, resized or moved, [dict size $reroute] nets to route"
if {[llength $changed] == 0} {
  utl::error FLW 923 "eco hold: nothing to repair at a margin of $margin ps"
}
set out [open $::env(RESULTS_DIR)/6_5_eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $out $name
}
close $out
set out [open $::env(RESULTS_DIR)/6_5_eco_cells.txt w]
foreach inst $changed {
  puts $out [$inst getName]
}
close $out
write_db $::env(RESULTS_DIR)/6_5_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_5_eco_edit.def
