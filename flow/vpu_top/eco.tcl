# Repair after the tree, at the margins of the configuration, and legalise
# what moved.
proc vpu_repair_timing {} {
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
