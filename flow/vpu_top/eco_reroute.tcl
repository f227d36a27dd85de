# ECO stage of the top, held route: the whole route again, within the
# held route's gcells.
# The changed nets were routed among held wires (eco_route.tcl), which the
# router takes as special wiring: it keeps only their minimum spacing, and
# on the first build of this stage (run top-eco-1) the router's rule check
# found 44 corner-spacing markers on M2 and M3 away from its windows' edges
# between routed nets and held wires, against none in the stage's input. Here every net is regular again, without wires, and
# has guides of exactly the gcells and layers that its spliced wiring used
# (held_def.py guides): the router routes the whole block again, weighing
# every rule between all nets, while each net keeps to the gcells and
# layers it had, so that its wire, and the timing that the repair met on
# it, change little.
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_5_eco_unrouted.def
source $::env(FASTROUTE_TCL)
read_guides $::env(RESULTS_DIR)/6_5_eco_guides.txt

set block [ord::get_db_block]
set arguments [list -output_drc $::env(REPORTS_DIR)/6_5_eco_reroute_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router can stop on a pin without an access point (DRT-1231), as
# release 1.0's first repair's route did twice. The wires of every net on that
# pin's cell are then taken up and the route goes on, up to four times.
set log $::env(REPORTS_DIR)/6_5_eco_reroute.log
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
  utl::warn FLW 937 "no access point on $pin: its cell's nets are routed again (try $attempt)"
}

set drc $::env(REPORTS_DIR)/6_5_eco_reroute_drc.rpt
if {[file exists $drc] && [file size $drc] > 0} {
  set in [open $drc]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
  utl::warn FLW 938 "$violations routing violations left, see $drc"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_5_eco_reroute_antennas.log
write_def $::env(RESULTS_DIR)/6_5_eco_rerouted.def
