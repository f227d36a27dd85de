export PLATFORM = asap7
export DESIGN_NAME = vpu_lane
export DESIGN_NICKNAME = vpu_lane

# run-time copies of the sources, refreshed by content from the root Makefile
export VPU_INPUTS = $(WORK_HOME)/inputs
export VPU_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export VPU_FLOW = 1
export VPU_LEVEL = vpu_lane

# synthesis
export VERILOG_FILES = $(sort $(filter %.sv %.v,$(wildcard $(VPU_INPUTS)/*)))
export SDC_FILE = $(VPU_INPUTS)/vpu_lane.func.sdc
export VPU_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# 52% of the free area at the synthesized cell area with scan flops; the
# height is 7 x 8.64 um, a common multiple of the row and the M6 track period
export VPU_LANE_WIDTH = 82.944
export VPU_LANE_HEIGHT = 60.48
export DIE_AREA = 0 0 $(VPU_LANE_WIDTH) $(VPU_LANE_HEIGHT)
export CORE_AREA = 0 0 $(VPU_LANE_WIDTH) $(VPU_LANE_HEIGHT)
export FOOTPRINT_TCL = $(VPU_INPUTS)/footprint.tcl
export PDN_TCL = $(VPU_INPUTS)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FASTROUTE_TCL = $(VPU_INPUTS)/vpu_lane.fastroute.tcl
export LAYER_PARASITICS_FILE = $(VPU_INPUTS)/vpu_lane.setrc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TNS_END_PERCENT = 100

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# hooks
export POST_FLOORPLAN_TCL = $(VPU_INPUTS)/post_floorplan.tcl
export PRE_GLOBAL_PLACE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export POST_GLOBAL_PLACE_TCL = $(VPU_INPUTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_DETAIL_PLACE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_CTS_TCL = $(VPU_INPUTS)/pre_cts.tcl
export POST_CTS_TCL = $(VPU_INPUTS)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VPU_INPUTS)/pre_stage.tcl
export PRE_DETAIL_ROUTE_TCL = $(VPU_INPUTS)/pre_stage.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common/stages.mk
