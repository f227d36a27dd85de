source $::env(VPU_INPUTS)/setup.tcl
