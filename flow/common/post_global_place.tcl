source $::env(VPU_INPUTS)/setup.tcl

# chains by location, before the placement is repaired
source $::env(VPU_INPUTS)/scan_stitch.tcl
