# ECO stage of the top, held route: the route of the listed nets.
# A scratch session from the held DEF (held_def.py hold), in which every
# net that the edits did not change is special wiring of its routed shapes:
# the global and detailed routers route the listed nets only and take
# every other wire as fixed. The listed trunk nets' guides are lifted onto
# M6 and M7 away from their pins, as in the flow (trunk_lift.tcl, which
# passes over special nets). Only the listed nets' routing is taken from
# its output (held_def.py splice).
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_5_eco_held.def
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr regular
  }
}
utl::info FLW 930 "$regular regular nets to route among held wires"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_5_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(VPU_INPUTS)/trunk_lift.tcl
set drc $::env(REPORTS_DIR)/6_5_eco_route_drc.rpt
set arguments [list -output_drc $drc -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# The router writes its report only when violations are left.
set violations 0
if {[file exists $drc] && [file size $drc] > 0} {
  set in [open $drc]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
}
utl::info FLW 931 "$violations routing violations left among the held wires, see $drc"
write_def $::env(RESULTS_DIR)/6_5_eco_routed.def
