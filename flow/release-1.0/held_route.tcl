# Second post-route repair of the top: the route of the changed nets.
# A scratch session from the held DEF (held_def.py hold), in which every
# net that the repair did not change is special wiring of its routed
# shapes: the global and detailed routers route the changed nets only and
# take every other wire as fixed. Only the changed nets' routing is taken
# from its output (held_def.py splice).
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_2_eco_held.def
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr regular
  }
}
utl::info FLW 970 "$regular regular nets to route among held wires"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_2_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set drc $::env(REPORTS_DIR)/6_2_eco_route_drc.rpt
set arguments [list -output_drc $drc -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# The router writes its report only when violations are left. They are
# not final: the whole block is routed again after the splice
# (held_reroute.tcl).
if {[file exists $drc] && [file size $drc] > 0} {
  set in [open $drc]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
  utl::warn FLW 971 "$violations routing violations left among the held wires, see $drc"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_2_eco_antennas.log
write_def $::env(RESULTS_DIR)/6_2_eco_routed.def
