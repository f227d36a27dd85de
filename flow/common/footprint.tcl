source $::env(VPU_INPUTS)/setup.tcl
source $::env(VPU_INPUTS)/floorplan.tcl
