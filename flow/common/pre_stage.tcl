source $::env(VPU_INPUTS)/setup.tcl

# cells added since the grid (buffers, scan repair) need their supply pins
global_connect
