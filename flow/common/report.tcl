source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VPU_REPORT_SOURCE).odb

# sign-off's view of the constraints, with scan_en held low
unset -nocomplain ::env(VPU_FLOW)
if {[string index $::env(VPU_REPORT_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VPU_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances 0
set area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  regsub {_ASAP7_75t_\w+$} [$master getName] {} kind
  regsub {x[0-9p]+(f|DC)?$} $kind {} kind
  dict incr counts $kind
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set wns [expr {min(0, $setup)}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

puts "report: instances $instances, area [format %.1f $area] um2"
foreach kind {TAPCELL BUF INV HB ICG SDFH DFFHQN fakeregfile_64x64} {
  if {[dict exists $counts $kind]} {
    puts "report: $kind [dict get $counts $kind]"
  }
}
puts [format "report: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" $setup $tns $hold]
puts [format "csv: %s,%.0f,%.0f,%.0f,,,%.0f,%d" $::env(VPU_REPORT_SOURCE) $wns $tns $hold $area $instances]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format end -group_path_count 5
