# The routed top in one pass: the settings of config.mk, on the lane's
# timed views, with what its repair rounds learned put into the stages
# that own it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# constraints
# The mode's SDC with the slew limit on every pin (flow/sdc/vpu_top.slew.sdc),
# joined by make top-one-inputs into the build folder, so that every stage
# repairs the nets into the lanes and to the ports as well.
export SDC_FILE = $(WORK_HOME)/vpu_top.one.sdc

# placement
# The scan outputs' buffers go beside their ports before the resizer
# (flow/vpu_top/port_buffers.tcl).
export PRE_RESIZE_TCL = $(VPU_INPUTS)/port_buffers.tcl
export VPU_PORT_BUFFER_REACH = 20

# clock tree
# Every clock gate hangs on the nearest buffer of its level of the tree,
# ahead of the trim: the scale file's gate sat 80 um from its buffer at
# 16 um from the other one of its level, and its registers ended 19 ps
# past the insertion limit (release 1.0, third round of its second
# repair).
export POST_CTS_TCL = $(VPU_INPUTS)/clock_gates.tcl
export VPU_GATE_MOVE_MIN = 20
# Tree buffers stay two gcells (1.14 um) or more from the die's side edges.
export VPU_TRUNK_EDGE_CLEAR = 1.2

# Routing moved the tree stage's slack by -46 ps of setup at WC and
# -40 ps of hold at BC on the first build of this top, where the tree stage
# repaired to 0 and 10 ps. The tree stage now keeps room for the route.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# global route
# Before it, the trunk layers lose the platform's derate for pin access
# and the gcell rows and columns under their straps lose their capacity
# (flow/vpu_top/trunk_room.tcl), so that the router finds room for the
# trunk's double-spaced wires on M6 and M7 where the detailed router will.
export PRE_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/trunk_room.tcl
export VPU_TRUNK_ADJUSTMENT = 0
export VPU_TRUNK_MIN_TRACKS = 2
# The trunk's guides go onto M6 and M7 away from their pins, with the two
# layers opened two gcells around them, so that the detailed router keeps
# the trunk off M1 to M5 (65 segments below M6 in release 1.0 before its
# guides were lifted).
export POST_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/trunk_lift.tcl
export VPU_TRUNK_LIFT_ZONE = 1
export VPU_TRUNK_LIFT_ROOM = 2
# the rule report's stub under the trunk layers, for the post-route stage
export VPU_TRUNK_STUB = 5

$(VPU_RESULTS)/1_1_yosys_canonicalize.rtlil: $(VPU_INPUTS)/one_pass.mk
$(VPU_RESULTS)/3_4_place_resized.odb: $(VPU_INPUTS)/port_buffers.tcl
$(VPU_RESULTS)/4_1_cts.odb: $(VPU_INPUTS)/clock_gates.tcl $(SDC_FILE)
$(VPU_RESULTS)/5_1_grt.odb: $(VPU_INPUTS)/trunk_room.tcl $(VPU_INPUTS)/trunk_lift.tcl $(VPU_INPUTS)/lift_guides.py
