source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VPU_ECO_IN).odb
source $::env(VPU_INPUTS)/setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the routed layout from the flow's extraction
# The placement estimate is made first, so that the resizer has a source
# for the nets that it changes: with the SPEF alone it fell back to wire
# load models (EST-0027), rebuffering failed on every long net of st_ready
# (RSZ-0075) and the setup pass stopped at -3.0 ps on try 16. The SPEF then
# replaces the estimate on every net that it names, and a net that an
# earlier pass changed keeps its placement estimate. (A trial on try 16
# read -52.3 ps of setup at SS with the SPEF alone and with the estimate
# under it, as sign-off does.)
# The fillers are removed ahead of the estimate: removed after it, they
# leave the estimator with stale nets and repair stops on EST-0104.
remove_fillers
estimate_parasitics -placement
proc vpu_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
  }
}

# The project's func constraints, read with the tree built and the
# parasitics in, so that the port budgets count from the routed clock
# arrivals as at sign-off: the SDC picks its reference registers from the
# arrivals of the moment it is read. The SDC that the flow wrote at the tree
# stage holds that stage's budgets as numbers, about 24 ps off sign-off's
# setup on try 15, and the project's SDC read ahead of the parasitics was
# 45 ps off. The parasitics are read again after it for its port loads.
# VPU_FLOW stays set, so that scan_en is free and shift paths are repaired
# too.
vpu_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_0_eco_project.sdc
set_propagated_clock [all_clocks]
vpu_read_parasitics

# Each pass loads one corner, as sign-off does: setup and slew at WC, hold
# at BC. With both loaded, cfg_clk took WC latency up to its gate at BC
# too, and the tree stage's repair put hold buffers on paths that a
# session with one corner shows met (one of 86 ps on ld_valid, whose setup
# then missed).
set pass $::env(VPU_ECO_PASS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(VPU_ECO_OUT).odb

# state before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# The flow's route guides are dropped. With them in the database and a
# placement estimate to work from, the resizer builds its buffer trees on
# the global routes, and stopped on try 16 with GRT-0703 (no route segment
# at a moved pin). The hold pass routes the whole block again, globally
# and in detail, before it writes its database.
foreach net [$block getNets] {
  $net clearGuides
}

# repair
# repair_timing takes up the wires of every net that it touches, also of
# buffers that it tries and takes back, so the nets to reroute are found by
# comparing wires before and after, not from the cells that changed.
if {$pass eq "setup"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  # The margin covers the detailed route that follows the hold pass (every
  # wire is routed again, see below) and the hold buffers' load.
  repair_timing -setup -setup_margin $::env(VPU_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
  vpu_port_hold_buffers
}

# legalise, and take as changed every cell that is new, resized or moved
# Other cells were held LOCKED at first (try 15's rehearsal), but with 810
# hold buffers brought to the port buffers at the spine's edge the
# legaliser left 756 overlaps there; now it may move neighbours, whose nets
# are routed again.
detailed_placement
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
utl::info FLW 954 "$pass pass: $moved cells moved by legalisation"
check_placement -verbose

# nets to reroute: those that lost their wires, and those on changed cells
set reroute [dict create]
foreach net [$block getNets] {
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
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "$pass pass: [llength $changed] cells new or resized, [dict size $reroute] nets changed"
if {$::env(VPU_ECO_ROUTE) == 0} {
  write_db $output
  exit
}

# Every signal wire is taken up ahead of the global route, so that the
# router starts from no wires, as in the flow.
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 955 "$pass pass: wires of $taken nets taken up, every signal net is routed again"

# global route of the whole block, with the flow's settings
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# the flow's own step after global routing (the trunk's guides on M6)
if {[info exists ::env(POST_GLOBAL_ROUTE_TCL)] && $::env(POST_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}

# detailed route
# The placed and globally routed state is kept, so that the route can be
# studied or run again without the repair.
write_db $::env(RESULTS_DIR)/$::env(VPU_ECO_OUT)_placed.odb
# The whole block was routed again from new guides, as the flow's route
# stage does. An incremental route of the
# changed nets alone (5,644 nets after 1,148 hold buffers on try 16) cost
# as much as a full pass and stopped twice on DRT-1231 in its third pass,
# on scan inputs of column 3 that no pass had touched; the flow's own route
# of the same placement density never did.
set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_${pass}_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin without an access point (DRT-1231), on a
# net that no pass touched, as try 15's hold pass did in its third
# iteration. The wires of every net on that pin's cell are then taken up
# and the route is run again, up to four times; after that, every signal
# net is routed again from its guides.
proc vpu_access_failure {log} {
  set in [open $log r]
  set text [read $in]
  close $in
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return $pin
  }
  return ""
}
set log $::env(REPORTS_DIR)/6_0_eco_${pass}_route.log
set attempt 0
# tee takes the command as one list and substitutes nothing in it
while {[catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
  set pin [vpu_access_failure $log]
  if {$pin eq ""} {
    error $message
  }
  incr attempt
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || $attempt > 4} {
    utl::warn FLW 952 "no access point on $pin: every signal net is routed again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$arguments
    break
  }
  set nets 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  utl::warn FLW 953 "no access point on $pin: $nets nets of [$inst getName] taken up, route $attempt again"
}

# the routed state is kept ahead of the fill, since a repair of try 16
# lost its finished route to an error after the fill
write_db $::env(RESULTS_DIR)/$::env(VPU_ECO_OUT)_routed.odb

foreach step [list [list filler_placement $::env(FILL_CELLS)] global_connect check_placement] {
  if {[catch {{*}$step} message]} {
    utl::warn FLW 956 "[lindex $step 0]: $message\n$::errorInfo"
    error $message
  }
}

write_db $output
