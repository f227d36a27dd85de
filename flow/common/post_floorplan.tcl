source $::env(VPU_INPUTS)/setup.tcl

# scan flops in place of plain ones, before the grid and the taps
source $::env(VPU_INPUTS)/scan_replace.tcl
