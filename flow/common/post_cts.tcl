source $::env(VPU_INPUTS)/setup.tcl
source $::env(VPU_INPUTS)/clock.tcl
source $::env(VPU_INPUTS)/eco.tcl
vpu_clock_after_tree

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(VPU_SDC)
estimate_parasitics -placement

vpu_repair_timing
