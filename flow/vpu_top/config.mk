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
# The mode's SDC with the slew limit on every pin (flow/sdc/vpu_top.slew.sdc),
# joined by the root Makefile, so that every stage repairs the nets into
# the lanes and to the ports as well.
export SDC_FILE = $(VPU_INPUTS)/vpu_top.flow.sdc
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
# The scan outputs' buffers go beside their ports before the resizer.
export VPU_PORT_BUFFER_REACH = 20

# electrical repair
# Long M7 wires over the lanes gain slew from placement estimates to the
# routed extraction (37 pins over 0.32 ns at SS in try 14), so repair aims
# 20% inside the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# Every clock gate hangs on the nearest buffer of its level of the tree,
# ahead of the trim: the scale file's gate sat 80 um from its buffer at
# 16 um from the other one of its level, and its registers ended 19 ps
# past the insertion limit. Tree buffers stay two gcells (1.14 um) or more
# from the die's side edges.
export SKIP_CTS_REPAIR_TIMING = 1
export VPU_GATE_MOVE_MIN = 20
export VPU_TRUNK_EDGE_CLEAR = 1.2
# Routing moved the tree stage's slack by -46 ps of setup at WC and -40 ps
# of hold at BC where the tree stage had repaired to 0 and 10 ps, so the
# tree stage keeps room for the route.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# global route
# Five rounds of rip-up a pass rather than thirty, and the route is kept if
# it ends congested, for the detailed router to clear. Try 11 ended with no
# overflow in 5 minutes; try 12 with thirty rounds took 36 minutes to the
# same result. The stage's repair is left out: in try 12 its hold repair
# stalled at -216.9 ps on one scan input after 1,000 buffers, on
# global-route parasitics of a tree whose hold the tree stage had met.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# Before it, the trunk layers lose the platform's derate for pin access
# and the gcell rows and columns under their straps lose their capacity
# (trunk_room.tcl), so that the router finds room for the trunk's
# double-spaced wires on M6 and M7 where the detailed router will. After
# it, the trunk's guides go onto M6 and M7 away from their pins, with the
# two layers opened two gcells around them (trunk_lift.tcl), so that the
# detailed router keeps the trunk off M1 to M5.
export VPU_TRUNK_ADJUSTMENT = 0
export VPU_TRUNK_MIN_TRACKS = 2
export VPU_TRUNK_LIFT_ZONE = 1
export VPU_TRUNK_LIFT_ROOM = 2
# the rule report's stub under the trunk layers, for the post-route stage
export VPU_TRUNK_STUB = 5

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
export PRE_RESIZE_TCL = $(VPU_INPUTS)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_CTS_TCL = $(VPU_INPUTS)/pre_cts.tcl
export POST_CTS_TCL = $(VPU_INPUTS)/clock_gates.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/trunk_room.tcl
export POST_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/trunk_lift.tcl
export PRE_DETAIL_ROUTE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_FINAL_REPORT_TCL = $(VPU_INPUTS)/pre_final.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common/stages.mk

$(VPU_RESULTS)/3_4_place_resized.odb: $(VPU_INPUTS)/port_buffers.tcl
$(VPU_RESULTS)/4_1_cts.odb: $(VPU_INPUTS)/clock_gates.tcl
$(VPU_RESULTS)/5_1_grt.odb: $(VPU_INPUTS)/trunk_room.tcl $(VPU_INPUTS)/trunk_lift.tcl $(VPU_INPUTS)/lift_guides.py
