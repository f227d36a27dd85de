source $::env(VPU_INPUTS)/setup.tcl
source $::env(VPU_INPUTS)/clock.tcl
vpu_clock_before_tree
