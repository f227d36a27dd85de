# ECO stage of the top, held route: the result. The edit's DEF with the
# listed nets' routing spliced in (held_def.py splice), or that block
# routed again whole within the gcells of its wiring (eco_reroute.tcl,
# with VPU_ECO_REROUTE = 1), is read into a new database, checked against the edit's database, checked by the router's
# own rule check, filled and written as the stage's 6_1_fill.odb.
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/[expr {$::env(VPU_ECO_REROUTE) ? "6_5_eco_rerouted.def" : "6_5_eco_spliced.def"}]

# The supply connections are the grid's rules, which a DEF does not carry:
# its add_global_connection lines are read from the grid's script.
set in [open $::env(PDN_TCL)]
set rules [regexp -all -inline -line {^add_global_connection .*$} [read $in]]
close $in
if {[llength $rules] < 2} {
  utl::error FLW 932 "no supply connection rules in $::env(PDN_TCL)"
}
foreach rule $rules {
  eval $rule
}
set block [ord::get_db_block]
set edit [odb::dbDatabase_create]
odb::read_db $edit $::env(RESULTS_DIR)/6_5_eco_edit.odb
set reference [[$edit getChip] getBlock]
foreach {what count} [list instances [llength [$block getInsts]] nets [llength [$block getNets]]] {
  set expected [llength [$reference [expr {$what eq "instances" ? "getInsts" : "getNets"}]]]
  if {$count != $expected} {
    utl::error FLW 933 "the DEF has $count $what, the edit's database $expected"
  }
}
# the non-default rules of the edit's nets, which the DEF carries by name
foreach net [$reference getNets] {
  set rule [$net getNonDefaultRule]
  set other [$block findNet [$net getName]]
  if {$rule ne "NULL" && [$other getNonDefaultRule] eq "NULL"} {
    utl::error FLW 934 "[$net getName] lost its rule [$rule getName] in the DEF"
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
  utl::error FLW 935 "$unrouted nets with more than one pin have no wires"
}

# The router's own rule check of the whole block, as a record of the
# route; sign-off judges the result on its own.
drt::check_drc -output_file $::env(REPORTS_DIR)/6_5_eco_check.rpt -marker_name eco
set category [$block findMarkerCategory eco]
utl::info FLW 936 "eco: [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] markers in the whole block, see $::env(REPORTS_DIR)/6_5_eco_check.rpt"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
