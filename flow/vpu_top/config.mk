export PLATFORM = asap7
export DESIGN_NAME = vpu_top
export DESIGN_NICKNAME = vpu_top

# run-time copies of the sources and the lane's views, refreshed by content
# from the root Makefile
export VPU_INPUTS = $(WORK_HOME)/inputs
export VPU_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export VPU_FLOW = 1
export VPU_LEVEL = vpu_top

# synthesis
# The lanes are hardened blocks here, read as the Liberty view of the
# placed lane, so synthesis keeps them as black boxes.
export VERILOG_FILES = $(sort $(filter %.sv %.v,$(wildcard $(VPU_INPUTS)/*)))
export SDC_FILE = $(VPU_INPUTS)/vpu_top.func.sdc
export VPU_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(VPU_INPUTS)/vpu_lane.lef
export ADDITIONAL_LIBS = $(VPU_INPUTS)/vpu_lane_$(CORNER).lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(VPU_INPUTS)/vpu_lane.gds

# floorplan
# The outline follows from the lane outline and is set again by the
# floorplan script, which alone decides it.
export DIE_AREA = 0 0 387.936 153.36
export CORE_AREA = 0 0 387.936 153.36
export FOOTPRINT_TCL = $(VPU_INPUTS)/footprint.tcl
export PDN_TCL = $(VPU_INPUTS)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FASTROUTE_TCL = $(VPU_INPUTS)/vpu_top.fastroute.tcl
export LAYER_PARASITICS_FILE = $(VPU_INPUTS)/vpu_top.setrc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Every port is buffered. The load and store data pins lie under the lanes'
# M7 paths, where no row is left, so their buffers sit at the spine's edge
# of each column, at the end of the M7 wire over the lane.
export DONT_BUFFER_PORTS = 0
# buffer_ports takes the smallest buffer, here a hold cell of 40 to 80 ps
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# electrical repair
# Long M7 wires over the lanes gain slew from placement estimates to the
# routed extraction (37 pins over 0.32 ns at SS in try 14), so repair aims
# 20% inside the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# post-route repair (route_eco.tcl): setup is repaired with room for the
# full detailed route that follows it, which a trial elsewhere found to
# move slack by up to 7 ps
export VPU_ECO_SETUP_MARGIN = 15

# second post-route repair (held_eco.tcl): its changed nets are routed
# alone among held wires and the block is then routed again within the
# same gcells, so hold needs room only for the difference of the estimate
# and the routed wire of short nets, and of the flow's extraction and
# sign-off's. Setup has more: on try 17 a margin of 8 ps in the flow read
# +0.13 ps at sign-off on st_ready, whose long net out of the resized
# place5253 routed 16 ps worse than its estimate.
export VPU_ECO2_HOLD_MARGIN = 8
export VPU_ECO2_SETUP_MARGIN = 24

# global route
# Five rounds of rip-up a pass rather than thirty, and the route is kept if
# it ends congested, for the detailed router to clear. Try 11 ended with no
# overflow in 5 minutes; try 12 with thirty rounds took 36 minutes to the
# same result. The stage's repair is left out: in try 12 its hold repair
# stalled at -216.9 ps on one scan input after 1,000 buffers, on
# global-route parasitics of a tree whose hold the tree stage had met.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
# Try 11 went from 11,501 violations after the first pass to 1,452, 1,047,
# 310, 299, 296 and 293, and then moved little, at about three minutes a
# pass; the stock 64 passes would take three hours more.
export DETAILED_ROUTE_END_ITERATION = 10

# hooks
export POST_FLOORPLAN_TCL = $(VPU_INPUTS)/post_floorplan.tcl
export POST_TAPCELL_TCL = $(VPU_INPUTS)/post_tapcell.tcl
export PRE_GLOBAL_PLACE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export POST_GLOBAL_PLACE_TCL = $(VPU_INPUTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_DETAIL_PLACE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_CTS_TCL = $(VPU_INPUTS)/pre_cts.tcl
export POST_CTS_TCL = $(VPU_INPUTS)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/pre_stage.tcl
# The trunk's guides are written anew on M6 after global routing: see the
# script for the cause.
export POST_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/trunk_guides.tcl
export VPU_TRUNK_GUIDE_MIN_SPAN = 20
export PRE_DETAIL_ROUTE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_FINAL_REPORT_TCL = $(VPU_INPUTS)/pre_final.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common/stages.mk
