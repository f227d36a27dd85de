# Second post-route repair of the top: the repaired database.
# The repair's DEF, routed again whole within the gcells of the held route
# (held_reroute.tcl), is read into a new database. The cells' and the
# lane's LEF are the flow's.
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_2_eco_rerouted.def

# The supply connections are the grid's rules, which a DEF does not carry:
# its add_global_connection lines are read from the grid's script.
set in [open $::env(PDN_TCL)]
set rules [regexp -all -inline -line {^add_global_connection .*$} [read $in]]
close $in
if {[llength $rules] < 2} {
  utl::error FLW 975 "no supply connection rules in $::env(PDN_TCL)"
}
foreach rule $rules {
  eval $rule
}
set block [ord::get_db_block]
set edit [odb::dbDatabase_create]
odb::read_db $edit $::env(RESULTS_DIR)/6_2_eco_edit.odb
set reference [[$edit getChip] getBlock]
foreach {what count} [list instances [llength [$block getInsts]] nets [llength [$block getNets]]] {
  set expected [llength [$reference [expr {$what eq "instances" ? "getInsts" : "getNets"}]]]
  if {$count != $expected} {
    utl::error FLW 972 "the rerouted DEF has $count $what, the repair's database $expected"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 973 "$unrouted nets with more than one pin have no wires"
}

# The router's own rule check of the whole block, as a record of the
# route; sign-off judges the result on its own. This check reads more than
# sign-off's routing check: on the first repair's routed database, which
# passed sign-off's routing check, it found 404 markers, 371 of them of a
# net against itself.
drt::check_drc -output_file $::env(REPORTS_DIR)/6_2_eco_check.rpt -marker_name held_eco
set markers [[$block findMarkerCategory held_eco] getMarkerCount]
if {$markers > 0} {
  utl::info FLW 976 "$markers markers in the whole block, see $::env(REPORTS_DIR)/6_2_eco_check.rpt"
} else {
  utl::info FLW 976 "no marker in the whole block"
}

foreach step [list [list filler_placement $::env(FILL_CELLS)] global_connect check_placement] {
  if {[catch {{*}$step} message]} {
    utl::warn FLW 974 "[lindex $step 0]: $message\n$::errorInfo"
    error $message
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
